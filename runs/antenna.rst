Strict antenna check of the top
===============================

The top's merged GDS holds the four partition copies and the SRAMs, so a net
that crosses a partition edge is judged there with the partition's own wires
for the first time. The kit's antenna deck counts a net as protected as soon
as any diffusion joins it, on whatever layer. A top gate driven by a partition
output whose driver reaches the pin only through Metal4 is then held to the
protected limit (Ant.e, 20,000), although its Metal1 to Metal3 are etched
before the driver joins.

``flow/check/antenna_strict.py`` derives a stricter form of that deck from the
installed kit at run time. A layer counts as protected only where a diffusion
of more than 0.16 um2 has joined the net by that layer, and every net is held
to Ant.b (200). The derived deck is written to the work folder and never
committed. The check stops if any of its edits does not match the installed
deck exactly once, and it fails on any marker, a missing GDS, a KLayout error
or time-out, an unreadable report, or a layout without gates. Each run below
took one KLayout process on two threads in deep mode, with about 2.7 GB::

    python3 -B flow/check/antenna_strict.py --gds GDS --top smmu --work DIR --threads 2

Results
-------

The layouts in ``build/smmu/final`` and ``build/eco/smmu/final`` were built
again while the runs went on, so each version was checked as it stood. Every
passing run reported all 31 rules of the deck with no marker. The
rebuilt partition has a diode beside each input, and the rebuilt top repairs
slew and load on extracted wires.

.. list-table::
   :header-rows: 1

   * - Top GDS
     - Partition diodes at the top
     - Input diodes in each partition copy
     - Markers
     - Run (min)
   * - original, first build
     - 3,424
     - none at inputs
     - 0
     - 17.1
   * - its kit-update ECO
     - 3,424
     - none at inputs
     - 0
     - 18.4
   * - original, rebuilt
     - 3,241
     - 428
     - 0
     - 15.6
   * - original, rebuilt again
     - 3,241
     - 428
     - 0
     - 18.2
   * - its kit-update ECO
     - 3,241
     - 428
     - 20 (2 nets)
     - 19.8
   * - original, with diodes after the last repair
     - 3,339
     - 428
     - 0
     - 17.9
   * - its kit-update ECO
     - 3,498
     - 428
     - 0
     - 19.9

Every marker of the last run is an Ant.b marker at Metal3 and above, on four
gate shapes just east of the partitions' east edge::

    Ant.b_Metal3              4
        ratio    229.0  smmu (1926.125 631.950) to (1926.255 632.590)
        ratio    229.0  smmu (1926.125 633.395) to (1926.255 634.395)
        ratio    227.6  smmu (1924.685 121.605) to (1924.815 122.605)
        ratio    227.6  smmu (1924.685 123.410) to (1924.815 124.050)
    ...
    FAIL  strict antenna: build/antenna/snapshot2/after/smmu.gds, smmu: 20 markers in 5 rules (19.8 min, ...)

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Top gate
     - Ratio
     - Partition's Metal1 to Metal3
   * - ``net6978``
     - ``u_tu1`` ``m_axi_awaddr[21]``
     - ``load_slew24809`` (buf_2)
     - 229.0
     - 47.0 um2
   * - ``net6754``
     - ``u_tu0`` ``m_axi_awaddr[21]``
     - ``load_slew24842`` (buf_2)
     - 227.6
     - 47.0 um2

The kit's own deck passes the same GDS with no marker (21.1 min).

Cause
-----

Both markers are the same partition output, into a top gate with no diode. The
repair on extracted wires placed ``load_slew24809`` and ``load_slew24842``
between the partition pin and the gates that the diodes before global routing
were placed for (``partition_antenna_989`` and ``partition_antenna_179``
remain on the far side of the new buffers). The net is therefore not covered
by the diodes before global routing. In the original layout the partition's
wire on this pin has 8.0 um2 of Metal3 and the check passes. The partition's
ECO replaced its driver (``output5552``, a banned buf_1 497 um west of its
east-edge pin) by a buf_2 and routed it again, with 47.0 um2 of Metal3 that
reaches the driver only through Metal4. A buf_2 input (0.2132 um2 of gate)
allows 42.6 um2 of Metal1 to Metal3 before a diffusion joins, so the
partition's wire alone is over the limit.

The top's last repair and the ECO now put an ``sg13g2_antennanp`` (2.0154 um2
of diffusion) within 10 um of every gate that a partition output drives,
wherever that gate came from. That added 98 diodes to the original top and 159
in the ECO, among them ``partition_antenna_3255`` and ``partition_antenna_3291``
on these two nets, and both layouts then pass (last two rows above). A fix
inside the partition would also serve: each output's last wire kept short, or
its driver joined on Metal3 or below. A driver within about 100 um of its
Metal3 pin stays under 20 um2.

Diodes removed
--------------

To see what the diodes cover, the top's ``partition_antenna_*`` diodes were
removed from two GDS files by location from the DEF, and both decks were run
on the result.

.. list-table::
   :header-rows: 1

   * - GDS without the top's partition diodes
     - Strict markers
     - Gates, nets
     - Worst ratio
     - Kit's deck
   * - first ECO (3,424 removed, partition without input diodes)
     - 1,610
     - 324, 162
     - 1,082.0
     - 0 markers (17.6 min)
   * - original rebuilt (3,241 removed, partition with input diodes)
     - 675
     - 135, 63
     - 769.5
     - not run

In the first case 141 nets run from a partition output to a top gate (135
``m_axi_*`` outputs on the east edge, five ``miss_*`` and ``fill_ack``), 16 run
from the top into a link input (``fill_ppn``, ``fill_asid``) whose gate is the
partition's input buffer, and 5 are top nets that repair had split from a
partition net after the diodes were placed. Of the 141 partition drivers, 139
join their pin only through Metal4, at a median of 513 um from it (up to
1,783 um), with up to 229.4 um2 of the partition's own Metal3. The worst is
``u_tu2`` ``m_axi_wstrb[2]``, whose driver sits 1,648 um west of its pin. The
partition's input diodes clear every input net (none is left in the second
case). Every flagged net had a diode placed before global routing, so those
diodes cover them, and the kit's deck passes all of them without the diodes.

Bad input
---------

``tests/cases/checks/antenna_bad_gds.py`` draws two gates of 0.104 um2 on the
kit's layers, each on a Metal2 wire of 50 um2. The first has no diffusion on
its net. The second reaches a 1 um2 diffusion only through Metal3, as a top
wire does at a partition input. The check fails on both, at a ratio of 483.2,
while the kit's deck gives six markers, all on the first gate. A missing GDS
fails too::

    FAIL  strict antenna: build/antenna/bad/antenna_bad.gds, antenna_bad: 12 markers in 6 rules (0.0 min, ...)
    FAIL  strict antenna: no GDS build/antenna/bad/missing.gds

The check also failed, as it must, on an installed deck whose diode test had
been changed (the edit matched no line), on a top cell missing from the GDS,
on a truncated GDS, on a GDS with no gates, on a truncated report and on a
time-out of 0 s.

Not checked
-----------

Markers are mapped to nets from the DEFs by the gate's position, and the input
pin of a cell with several inputs is taken as the one nearest to the gate. The
partition's own GDS was not run alone.

Fix and final runs
------------------

Commit e4b8c32 gives every gate on a partition output a diode within 10 um,
in the top's repair on extracted wires (98 diodes) and in the ECO (159). On
the layouts of that commit the check passed on both tops: original kit 0
markers (19.1 min), after the kit update 0 markers (20.2 min).

Layouts with the split memory tree
----------------------------------

On the layouts of commit e00eb51, whose top has a rebuilt memory clock tree,
the check passed again on both tops: original kit 0 markers (18.9 min, in
``make signoff``), after the kit update 0 markers (20.6 min, in
``make eco-checks``)::

    PASS  strict antenna: .../build/smmu/final/smmu.gds, smmu: 0 markers in 0 rules (18.9 min, ...)
    PASS  strict antenna: .../build/eco/smmu/final/smmu.gds, smmu: 0 markers in 0 rules (20.6 min, ...)

Release 1.1
-----------

Release 1.1 keeps one protection where a net needs it. The top no longer puts
a diode beside each of the 1,712 partition inputs, because every partition
input already has its own diode inside the partition, 428 in each copy. A
gate that a partition output drives gets a diode only where the partition's
wire for that output climbs to Metal4 or Metal5 between its driver and its
pin (``flow/common/partition_diodes.tcl``, from the partition's wire table).
Such a wire joins the driver's diffusion only through the upper layer, so
while Metal3 is etched the top gate sees the partition's lower metal with no
diode, which is the case that the markers of the section Cause showed. An
output wired below Metal4 reaches its driver through the pin's own layer, and
its gates need no diode for the partition's sake. Of release 1.0's 1,702
diodes beside such gates, the ones on outputs wired below Metal4 were dropped.

On the layouts of commit 0f3da08, built with six threads, the top holds 1,538
diodes against 3,579 in release 1.0: 1,143 beside gates on partition outputs
(982 before global routing, 124, 24 and 13 added in the rounds of repair on
extracted wires) and 395 from the router's own repair. Both decks ran on the
merged GDS of both tops, before and after the kit update:

.. list-table:: Antenna markers, layouts of commit 0f3da08
   :header-rows: 1

   * - Merged top GDS
     - Stricter deck (``make smmu-antenna-strict``)
     - The kit's deck
   * - original kit
     - 0 markers, 31 rules run, 0 with markers (20.1 min)
     - 0 markers, 31 rules run (22.3 min)
   * - after the kit update
     - 0 markers, 31 rules run, 0 with markers (19.4 min)
     - 0 markers, 31 rules run (23.5 min)

The kit's deck ran as installed, with two threads, beside the working
checkout's other runs::

    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc \
        -rd input=smmu.gds -rd topcell=smmu -rd report=orig.lyrdb -rd threads=2

No diode was lost: neither deck finds a marker on either top.

Release 1.2
-----------

The spare cells' inputs are short tie nets inside their clusters, and no
spare output is connected, so they add no antenna case. The release run of
commit 4f77425 ran the stricter deck on both merged tops (``make
smmu-antenna-strict`` in ``make signoff`` and in ``eco-checks``)::

    PASS  strict antenna: .../build/smmu/final/smmu.gds, smmu: 0 markers, 31 rules run, 0 with markers (15.6 min, ...)
    PASS  strict antenna: .../build/eco/smmu/final/smmu.gds, smmu: 0 markers, 31 rules run, 0 with markers (14.7 min, ...)

The kit's own deck was not run on release 1.2's GDS.

