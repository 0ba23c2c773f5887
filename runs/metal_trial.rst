Metal-only ECO trial
====================

Release 1.2's layouts
---------------------

The metal-only stage ran on the layouts of release 1.2 after the kit update,
as the working checkout built them from commit 1ad345d with six threads, with
the flow's own spare cells (``make smmu_tu-metal smmu-metal``, four threads).
The trial takes the first cluster whose inverter pair is free and stands
within 40 um of a gate input with 2 ns of setup slack (commit 3a91256: the
top's first cluster stands in the core's corner, with no such input, where
the first version stopped). Each patch puts the pair in front of that input::

    # inverter pair in front of _19210_/A2, with 5.529 ns of setup slack
    spare spare_c000_inv0 spare_c000_inv1
    net spare_c000_pair spare_c000_pair_out
    connect spare_c000_inv0/A fanout100_0_5_out
    connect spare_c000_inv0/Y spare_c000_pair
    connect spare_c000_inv1/A spare_c000_pair
    connect spare_c000_inv1/Y spare_c000_pair_out
    connect _19210_/A2 spare_c000_pair_out

At the top the pair of ``spare_c001`` went in front of ``rebuffer15787/A`` on
``net15783``, 29.6 um away, with 5.058 ns of setup slack.

.. list-table:: Stage report (``build/metal/LEVEL/summary.txt``), worst of every mode and corner in the stage's own timing
   :header-rows: 1

   * - Figure
     - ``smmu_tu``
     - ``smmu``
   * - spare cells used
     - 2 (``spare_c000_inv0``, ``spare_c000_inv1``)
     - 2 (``spare_c001_inv0``, ``spare_c001_inv1``)
   * - nets touched by the patch, routed again (of them neighbours)
     - 4, 4 (0)
     - 4, 23 (19)
   * - setup slack before, after (ns)
     - +0.300, +0.300
     - +0.590, +0.590
   * - hold slack before, after (ns)
     - +0.049, +0.049
     - +0.085, +0.085
   * - router, antenna and wiring faults, base-layer changes
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Sign-off of the metal variants, each started from the post-update layout
with ``[frozen]`` keeping base layers, pins and outline, and with the kit
update's reference netlist in the equivalence check (``signoff run --record
signoff/smmu_tu-metal.toml``, and ``signoff/smmu-metal.toml``, in the working
checkout's build, out folders ``build/signoff_w/smmu_tu-metal`` and
``build/signoff_w/smmu-metal``)::

    PASS  equiv        5 of 5 items passed, 56 s
    PASS  frozen       3 of 3 items passed, 81 s
    SIGNOFF PASS smmu_tu-metal: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  frozen       3 of 3 items passed, 125 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS smmu-metal: 31 passed; not applicable: rebuilt, faults, record

The partition's sign-off reads setup +0.397 ns and hold +0.047 ns, as after
the kit update, and the top's +0.588 ns and +0.084 ns, against +0.588 ns and
+0.084 ns after the kit update (0.1 ps apart). These runs renewed the rows of both configurations in the
sign-off record. The working checkout's layouts are those that the release
run rebuilt, figure for figure (record Sign-off build from a clean checkout,
section Release 1.2).

First trial on scratch layouts
------------------------------

The metal-only stage (``make smmu_tu-metal``, ``make smmu-metal``, commit
7b07873) was tried on both levels before any layout held spare cells. Its
start was therefore a copy of each level's layout after the kit update
(``build/eco/LEVEL/final``) into which two spare clusters had been put by a
script outside the repository: every member of a cluster and its three
``sg13g2_tielo`` ties in place of fill cells next to a chosen point, fixed and
dont_touch, inputs tied, the fill gaps filled again and the tie nets routed.
The clusters stand at (600, 220) and (1300, 220) um in the partition and at
(2000, 800) and (2100, 1300) um at the top, in the band between partitions
and SRAMs. At the top the tie nets were dont_touch as well. The runs used six
threads::

    make smmu_tu-metal METAL_TU_FROM=build/metal/scratch/smmu_tu/smmu_tu
    make smmu-metal METAL_TOP_FROM=build/metal/scratch/smmu/smmu
    make metal-bad-patches METAL_TU_FROM=build/metal/scratch/smmu_tu/smmu_tu
    signoff run -j 6 signoff/smmu_tu-metal.toml --out build/signoff/smmu_tu-metal -D start=build/metal/scratch/smmu_tu/smmu_tu.def
    signoff run -j 6 signoff/smmu-metal.toml --out build/signoff/smmu-metal -D start=build/metal/scratch/smmu/smmu.def

Trial patches
~~~~~~~~~~~~~

Each level's trial put the inverter pair of ``spare_c000`` in front of the
nearest gate input with 2 ns of functional setup slack. The first rule took
every input pin and picked the scan input ``SCD`` of a register in the
partition, whose change the equivalence check does not compare. Gates with a
clock pin are now left out::

    # inverter pair in front of fanout12362/A, with 6.708 ns of setup slack
    spare spare_c000_inv0 spare_c000_inv1
    net spare_c000_pair spare_c000_pair_out
    connect spare_c000_inv0/A fanout190_0_1_out
    connect spare_c000_inv0/Y spare_c000_pair
    connect spare_c000_inv1/A spare_c000_pair
    connect spare_c000_inv1/Y spare_c000_pair_out
    connect fanout12362/A spare_c000_pair_out

At the top the pair went in front of ``rebuffer12255/A`` on
``u_lookup.g_fill[0].held_ppn[5]`` (5.992 ns of slack, 9 um from the pair).
Each patch touched four nets, the input net, the two new nets and one tie
net. The router took 0.5 s in the partition and 3.4 s at the top, and each
level's whole target under 40 s.

Results
~~~~~~~

.. list-table:: Stage report (``build/metal/LEVEL/summary.txt``), worst of every mode and corner
   :header-rows: 1

   * - Figure
     - ``smmu_tu``
     - ``smmu``
   * - nets routed again (of them outside the patch)
     - 4 (0)
     - 17 (13)
   * - setup slack before, after (ns)
     - +0.288, +0.288
     - +0.576, +0.579
   * - hold slack before, after (ns)
     - +0.048, +0.048
     - +0.064, +0.062
   * - router, antenna and wiring faults
     - 0
     - 0
   * - cells added, removed, resized or moved (sign-off's frozen check)
     - 0
     - 0

At the top the router moved 13 neighbouring nets to make way, which moved
the worst slack of every scene by up to 3 ps. Sign-off passed on both levels
with frozen base layers, pins and outline, and with the kit update's
reference netlists in the equivalence check. Its slack lies within 0.2 ps of
the kit update's own sign-off runs, +0.380 ns setup and +0.063 ns hold in the
partition and +0.604 ns and +0.061 ns at the top::

    PASS  equiv        5 of 5 items passed, 80 s
    PASS  frozen       3 of 3 items passed, 86 s
    SIGNOFF PASS smmu_tu-metal: 30 passed; not applicable: macros, rebuilt, levels, faults
    PASS  frozen       3 of 3 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 245 s
    SIGNOFF PASS smmu-metal: 32 passed; not applicable: rebuilt, faults

The pair costs its path 0.080 ns in the partition (6.708 to 6.628 ns at the
slow corner) and 0.100 ns at the top (5.992 to 5.892 ns). The first run of
each configuration had no row in ``runs/signoff.csv`` and was made with
``--record``, so the rows of ``smmu_tu-metal`` and ``smmu-metal`` hold the
figures of these starts, spare cells included, and the runs above compared
with them. They must be recorded again once the layouts hold the flow's own
spares.

``make metal-bad-patches`` derives four faulty patches from the partition's
trial, and the stage's check stopped on each with its own message (an input
left open, a net with two drivers, an unknown pin, a spare that no ``spare``
line names), while the trial itself passed.

Not checked
-----------

- The stage's checks after routing (base layers unchanged, router, antenna
  and wiring faults) were never seen to fail, since no route broke them.
- Functional patches with the other kinds of spare, a spare flip-flop and a
  patch that needs the router's longer run were not tried.
