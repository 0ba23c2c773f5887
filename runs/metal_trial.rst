Metal-only ECO trial
====================

The metal-only stage (``make smmu_tu-metal``, ``make smmu-metal``, commit
0b67c2e) was tried on both levels before any layout held spare cells. Its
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
-------------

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
-------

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

- The spares of the layout flow, their places and names, and a start from
  ``build/eco/LEVEL/final`` as it will be built with them.
- The stage's checks after routing (base layers unchanged, router, antenna
  and wiring faults) were never seen to fail, since no route broke them.
- Functional patches with the other kinds of spare, and a patch that needs
  the router's longer run.
