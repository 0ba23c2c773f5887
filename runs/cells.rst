Cells by class
==============

Release 1.2's counts are in the last section, and those of the recovery
towards release 1.1 in the three before it, the last of them release 1.1's
own. The sections before them record how release 1.0's counts came about.

The placed and routed layouts of both levels, from commit 60a22f6 on the
original kit, were counted by class with ``flow/check/cell_classes.py``. The
placed layouts are those after setup repair (``3_6_place_repair_timing`` in
the partition, ``3_6_place_repair_setup`` at the top), the routed ones the
final layouts. The script names each instance's class by the name that its
step of the flow gives it or by its master, and checks the synthesized class
against the level's synthesized netlist and ``counts.txt``: every instance
kept from synthesis must carry a name of the netlist. Repair buffers are
grouped by the signal that their net carries, traced through buffers and
inverters to the first driver and the last loads, and hold cells by the
endpoints that they pad.

The levels were being rebuilt with later changes while this ran, so the
layouts were copied first. The placed DEFs were written from the databases of
the commit's build and match the levels' ``def`` copies byte for byte. The
top's final DEF is the one of that build. The partition's final DEF is the copy
that the ECO starts from, which has the same size and the same counts in every
class as the final DEF of the commit's build.

Partition
---------

::

    class                                                           placed                routed
                                                        cells          um2    cells          um2
    synthesized registers and clock gates               5,318      334,733    5,318      334,804
    synthesized gates                                   9,488       94,296    8,948       89,593
    gates rebuilt by timing repair                      1,074       10,054    1,514       14,849
    scan-enable tree                                      633        5,362      625        5,282
    tie cells                                             714        5,182      714        5,182
    port buffers                                          800        6,027      799        6,376
    setup and electrical repair                         2,558       18,824    2,862       22,382
        scan enable                                       355        2,321      363        2,411
        resets                                             57          562       79          838
        interconnect AXI ports                             17          210       13          196
        miss and fill link                                  1            7        2           15
        scan chains                                        11           87       16          123
        clock-gate enables                                  0            0       12           98
        other logic                                     2,117       15,636    2,377       18,701
    clock tree                                              0            0    1,000       22,691
        tree buffers                                        0            0    1,000       22,691
    hold cells                                              0            0      827        6,185
        scan data between registers                         0            0      198        1,495
        input ports                                         0            0      614        4,581
        register data                                       0            0       15          109
    antenna diodes                                          0            0      205        1,116
        router repair                                       0            0      205        1,116
    tap and end cells                                       0            0        0            0
    unclassified                                            0            0        0            0
    total                                              20,585      474,478   22,812      508,460
    fill and decap (apart)                                  0            0   33,365      305,639
    SRAM macros (apart)                                     0            0        0            0
    partitions (apart)                                      0            0        0            0

    resized synthesized cells, by net                   cells    um2 added    cells    um2 added
        master AXI ports                                    1            2        1            2
        interconnect AXI ports                              2            4        9           16
        miss and fill link                                  2           -5        2           -5
        clock-gate enables                                  0            0       11           31
        other logic                                       667          635      686          880
    total                                                 672          635      709          924

    placed: 14,806 of the 15,949 synthesized cells kept, 1,141 taken out or rebuilt (tie cells apart, 2), 1,074 gates rebuilt; registers 5,226 of 5,226
    PASS  cell classes, smmu_tu                        placed: 0 unclassified of 20585 instances
    routed: 14,266 of the 15,949 synthesized cells kept, 1,681 taken out or rebuilt (tie cells apart, 2), 1,514 gates rebuilt; registers 5,226 of 5,226
    PASS  cell classes, smmu_tu                        routed: 0 unclassified of 22812 instances

Top
---

::

    class                                                           placed                routed
                                                        cells          um2    cells          um2
    synthesized registers and clock gates               3,345      210,389    3,345      210,773
    synthesized gates                                   5,900       56,479    5,875       56,506
    gates rebuilt by timing repair                         95        1,045      106        1,183
    scan-enable tree                                        0            0        0            0
    tie cells                                           2,618       19,000    2,618       19,000
    port buffers                                        2,873       22,036    2,873       22,286
    setup and electrical repair                         4,035       31,500    4,703       37,740
        scan enable                                       684        4,763      756        5,238
        resets                                             57          486       73          655
        test mode                                           0            0        1           15
        translated buses to the east ports                541        5,372      687        6,887
        miss and fill link                                390        3,061      454        3,627
        memory buses                                      925        7,475    1,039        8,867
        walk, APB and interrupt ports                      59          486       59          494
        scan chains                                        76          740       70          657
        clock-gate enables                                  0            0        2           18
        other logic                                     1,303        9,116    1,562       11,282
    clock tree                                              0            0      812       18,037
        tree buffers                                        0            0      802       17,861
        memory tree and its delays                          0            0        4           89
        partition clock delays                              0            0        6           87
    hold cells                                             24          187    2,153       16,195
        scan data between registers                         0            0      300        2,263
        scan ports and registers                            0            0        2           15
        memory inputs                                      24          187      185        1,501
        partition inputs                                    0            0       41          298
        output ports                                        0            0    1,328        9,907
        input ports                                         0            0      261        1,949
        register data                                       0            0       36          265
    antenna diodes                                          0            0    3,842       20,913
        router repair                                       0            0      418        2,275
        partition pins                                      0            0    3,424       18,638
    tap and end cells                                       0            0        0            0
    unclassified                                            0            0        0            0
    total                                              18,890      340,635   26,327      402,634
    fill and decap (apart)                                  0            0   95,879    1,167,213
    SRAM macros (apart)                                    11    1,198,831       11    1,198,831
    partitions (apart)                                      4    3,396,557        4    3,396,557

    resized synthesized cells, by net                   cells    um2 added    cells    um2 added
        resets                                              1           -2        2           -4
        miss and fill link                                 46           87       51           96
        memory buses                                       16           33       49          103
        walk, APB and interrupt ports                       5            9        5            9
        clock-gate enables                                  0            0        1            4
        other logic                                       115          256      335          780
    total                                                 183          383      443          989

    placed: 9,245 of the 10,153 synthesized cells kept, 906 taken out or rebuilt (tie cells apart, 2), 95 gates rebuilt; registers 3,278 of 3,278
    PASS  cell classes, smmu                           placed: 0 unclassified of 18890 instances
    routed: 9,220 of the 10,153 synthesized cells kept, 931 taken out or rebuilt (tie cells apart, 2), 106 gates rebuilt; registers 3,278 of 3,278
    PASS  cell classes, smmu                           routed: 0 unclassified of 26327 instances

Every instance falls in a class at both levels and stages. The placed totals
are the 20,585 and 18,890 cells of the plan, and the routed ones 22,812 and
26,327, which make 101,230 and 117,575 with four partitions. Every register
is kept, as its scan twin, and timing repair rebuilds about 1,100 of the
partition's gates in place of as many.

Drivers in the partition
------------------------

Repair buffers on the partition's own logic sit on 539 nets. 1,831 of the
2,117 placed sit on nets with 16 to 164 loads, once their buffers are traced
through. The lookup key registers of
``u_request_select`` (address, stream, ASID, page and request fields) carry
748 of them placed and 844 routed. Their loads are the registers of the
pending entries and the comparators (``xnor2``, ``xor2``) of the micro-TLB
entries. Select lines driven by gates carry 1,175 placed and 1,306 routed,
most of whose loads are AND-OR gates (``a22oi``, ``a221oi``) of the entry
multiplexers. On the 554 nets that carry repair buffers outside the scan
enable, a tree at the kit's fanout limit of 8 would need 1,561 buffers,
against the 2,203 that repair placed, so timing adds about 40% to what the
fanout alone asks for.

The scan enable drives 5,226 flops and 92 clock gates. The stitch builds a
tree of 762 ``sg13g2_buf_4`` at a fanout of 8 in four levels, which is the
least that the limit allows. Setup repair then takes 129 of its buffers out
and puts in 355 inverters and buffers, and the net ends 12 levels deep with
988 cells (13 levels routed). Both modes hold ``scan_en`` constant, so these
226 cells are more than the net needs.

The 714 tie cells drive the reset pins of the 5,030 flops that have no reset,
which the kit's scan flops still carry, 603 of them with eight loads. The
port buffers are one on each switching port (800 placed). The clock tree has
761 leaf buffers and 239 above them for 5,318 sinks, with the 92 clock gates
as branch points.

614 of the 827 hold cells pad paths from the master-side inputs to their
registers, in chains of one to four buffers (``s_axi_wdata`` 243,
``s_axi_awaddr`` 72, ``s_axi_araddr`` 69, ``fill_`` inputs 16). The budget of
these inputs has a minimum input delay of 0 ns at the mean clock arrival.
Another 198 pad scan data between registers.

Drivers at the top
------------------

The top holds 2,618 tie cells. 2,051 of them each tie one pin of an SRAM:
the BIST inputs (1,303 pins), the bit masks (576), the unused data bits (161)
and the delay selects (11). Eight pins to a tie cell, the fanout that the
flops' reset pins get, would need about 260, so about 1,790
tie cells (13,000 um2, 3.2% of the top's routed cell area) are more than these
pins need. 496 tie cells serve the reset pins of flops without reset, 62 the
constant outputs and 9 constant register inputs.

The port buffers are one on each switching port. 2,560 of the 2,873 sit on
the AXI buses between the west and east edges and the partitions (960 on
master-side inputs, 360 on master-side outputs, 880 on translated outputs,
360 on interconnect-side inputs), and the rest on the walk master, APB, scan
and reset ports.

The scan enable has no tree of the stitch left. Global placement at the top
runs timing-driven, which starts by removing every buffer (1,134, the 479 of
the scan-enable tree among them), and the partition turns that mode off for
this reason. Repair then buffers the net for fanout and slew with 684 cells
as placed and 756 as routed, 23 and 31 levels deep, against the 479 that the
stitch builds for its 3,349 sinks (3,278 flops, 67 clock gates and the four
partitions).

Repair on the translated buses, from the partitions' ``m_axi_`` outputs and
back from the east ports, is 687 buffers on 593 nets, about one repeater on
each 1.2 mm run, as the buses' length asks. The memory buses take 1,039
buffers on 545 nets, 599 from registers to the macros' inputs and 440 on
their outputs, 136 of them at the pins. The miss and fill link takes 454 on
339 nets, 325 of them on nets from the top's registers to the four
partitions.

1,304 of the 2,153 hold cells sit between the partitions' master-side outputs
(read data and write responses) and the west ports, 1 to 6 to a port. A
re-timing of the routed DEF at the fast corner, on placement estimates with
the commit's constraints and the partition's fast view, gives these 360 ports
a hold slack of +0.22 to +0.48 ns. Without the hold cells' own delay (0.18 ns
on average) that is +0.03 to +0.26 ns, and 122 ports stay under the repair's
margin of 0.1 ns, so on this estimate most of these cells are more than the
0 ns budget asks. The repair saw the paths on its own global-route estimate,
which this re-timing does not reproduce. The rest pad the walk master's read
data (202) and the APB inputs (261 from input ports in all), scan data between
registers (300), the memory inputs (185), the partition inputs (41), register
data (36) and the walk master's outputs (24). Setup repair at placement added
24 hold buffers at the memory inputs, although that step repairs setup only.

The 3,424 partition-pin diodes are one at each partition input and one at
each gate that a partition output drives, against 418 that the router's
antenna repair adds. They cover the merged GDS, which the top's own antenna
check does not see, and whether each crossing needs its diode was not
checked.

Classes larger than their cause
-------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Cells
     - Needed
     - Cause
   * - ``smmu``
     - tie cells on SRAM pins
     - 2,051
     - about 260
     - one tie cell to each tied pin
   * - ``smmu``
     - scan enable
     - 756 routed
     - 479
     - timing-driven global placement removes the stitch's tree
   * - ``smmu_tu``
     - scan enable
     - 988
     - 762
     - setup repair rebuffers a constant net
   * - ``smmu``
     - hold cells at the west outputs
     - 1,304
     - not measured
     - on the re-timing most paths hold without them

Checks of the script
--------------------

The script fails on a DEF with an instance that no class takes, on a cut DEF,
on a DEF whose component count does not match its section, on a missing LEF
master and on a netlist whose count differs from ``counts.txt``::

    FAIL  cell classes, smmu_tu                        placed: 1 instances unclassified, such as mystery_cell
    FAIL  cell classes, smmu_tu                        Unreadable: bad/cut.def has no NETS section
    FAIL  cell classes, smmu_tu                        Unreadable: bad/dropped.def declares 20585 components, 20584 read
    FAIL  cell classes, smmu                           Unreadable: no LEF for master smmu_tu
    FAIL  cell classes, smmu_tu                        Unreadable: the netlist holds 15949 cells, counts.txt 15950

Not checked: the cause of the scan-enable rebuffering in the partition, the
hold slack of the top's port paths on the router's own parasitics, and
whether each partition-pin diode is needed. The synthesized netlists were
read as synthesis wrote them after the commit, since no copy of the commit's
own was kept, and every synthesized name of both layouts was found in them.

After the slew limits
---------------------

The layouts built from commit 9938a7d, with the 1.0 ns data and 0.25 ns
clock slew limits, diodes at the partition inputs and the top's repair on
extracted wires, were counted again by ``make smmu-cells``. Every instance
falls in a class at both levels and stages.

.. list-table:: Totals and the classes that moved
   :header-rows: 1

   * - Class
     - ``smmu_tu`` placed, before and after
     - ``smmu_tu`` routed
     - ``smmu`` placed
     - ``smmu`` routed
   * - setup and electrical repair
     - 2,558 to 2,966
     - 2,862 to 3,339
     - 4,035 to 7,636
     - 4,703 to 8,224
   * - of which the translated buses
     - none
     - none
     - 541 to 2,342
     - 687 to 2,400
   * - port buffers
     - 800 to 663
     - 799 to 638
     - 2,873 to 2,341
     - 2,873 to 2,334
   * - hold cells
     - none
     - 827 to 528
     - 24 to 48
     - 2,153 to 2,674
   * - antenna diodes
     - none
     - 205 to 428
     - none
     - 3,842 to 3,523
   * - total
     - 20,585 to 20,678
     - 22,812 to 22,843
     - 18,890 to 21,989
     - 26,327 to 29,547

With four partitions the design holds 104,701 cells placed and 120,919
routed. The slew limit adds repeaters on the long nets at the top, about four
to each translated bus bit instead of one. The partition's 428 diodes are the
new ones at its inputs, and its router no longer adds diodes of its own.

After the memory-tree split
---------------------------

The top rebuilt from commit e00eb51, whose memory clock tree has one long
branch split by a buffer, was counted again by ``make smmu-cells``. The
placed layouts and the partition are unchanged. The top's routed layout holds
29,046 cells (433,228 um2), 501 fewer than before, because the rebuilt tree
moved the memories' clock and hold repair needed fewer cells:

.. list-table:: Top, routed, classes that moved
   :header-rows: 1

   * - Class
     - Before
     - After
   * - hold cells
     - 2,674
     - 2,094
   * - of which on the memory inputs
     - 380
     - 109
   * - setup and electrical repair
     - 8,224
     - 8,249
   * - antenna diodes
     - 3,523
     - 3,579
   * - memory tree and its delays
     - 4
     - 5
   * - total
     - 29,547
     - 29,046

With four partitions the design holds 104,701 cells placed and 120,418
routed.

Release 1.1 recovery, working build
-----------------------------------

The layouts of commit ff67318 on the original kit were counted by ``make
smmu-cells`` in the working checkout (THREADS=6). These are working figures:
the ECO, the whole sign-off runs and the release run of this state have not
been made yet. The slack and electrical checks of the sign-off command passed
on both levels.

.. list-table:: Routed cells against release 1.0
   :header-rows: 1

   * - Level
     - Release 1.0
     - Working build
   * - ``smmu_tu``
     - 22,843 (506,976 um2)
     - 22,385 (505,407 um2)
   * - ``smmu``
     - 29,046 (433,228 um2)
     - 25,085 (402,488 um2)
   * - design (four partitions and the top)
     - 120,418
     - 114,625

The target of release 1.1 is 114,397 routed cells, so 228 remain.

.. list-table:: Classes that moved, routed
   :header-rows: 1

   * - Level
     - Class
     - Release 1.0
     - Working build
     - Cause and change
   * - ``smmu_tu``
     - tie cells
     - 714
     - 657
     - reset-pin ties shared up to the fanout limit of 8 within 100 um
   * - ``smmu_tu``
     - hold cells
     - 528
     - 286
     - lookup fanout built as planned trees before repair
   * - ``smmu``
     - tie cells
     - 2,632
     - 829
     - SRAM pins share ties (2,051 pins on 270 ties)
   * - ``smmu``
     - translated buses to the east ports (repair)
     - 2,405
     - 2,210
     - the buses take Metal4 and Metal5 before the timed placement
   * - ``smmu``
     - scan enable (repair)
     - 836
     - 261
     - leaf buffers built after global placement and kept through it
   * - ``smmu``
     - hold cells
     - 2,094
     - 2,559
     - port reference chosen again on the global routes; hold repaired on
       extracted wires in both modes
   * - ``smmu``
     - antenna diodes
     - 3,579
     - 1,461
     - no second diode at partition inputs; gates on partition outputs get one
       only where the partition's wire climbs to Metal4 or Metal5

Of the top's 2,559 hold cells, 769 still pad output ports, mostly the
master-side read data of the partitions at the west ports. The reference
register of the port budgets was found 0.09 ns late at the fast corner on
the tree's estimated wires, and choosing it again on the global routes cut
the hold cells placed there from 2,709 to 1,636; the rest of that padding was
not traced. Per bit, the translated buses carry 2,210 repeaters on their 1,256
nets (1.8 a bit) against 2,405 in release 1.0 (1.9 a bit), port buffers
apart. A partition load of 0.12 pF on its interconnect-side outputs, tried so
that the partition's own drivers would carry the bus, cut the top's bus
repeaters to 1,496 but added 230 cells and 4,200 um2 to each partition, over
release 1.0's area, so it was not kept.

The kit-update ECO does not yet pass on this top. ``make eco`` on the
working build stopped in the stand-in stage of the top: the detailed route of
the stand-ins left 1,069 violations (699 shorts on Metal5, 164 on Metal4),
most of them at the north edge of ``u_walk_cache_l1`` between x = 2,300 and
2,810 um, where the walker's band between the two walk caches meets the
bus of ``u_tu0`` over the macros ("more nets than tracks"). The same band is
the tightest area of the top's global route in every run with the buses on
Metal4 and Metal5 (603 tracks of overflow on this build, which the detailed
router still cleared). The partition's ECO passed (0 banned instances, cell
area 528,310 um2 against 530,868 in release 1.0, hold +0.062 ns in the ECO's
own timing).

Attempts that did not hold:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - a 0.12 pF load on the partition's interconnect-side outputs, so that
       its own drivers carry the bus
     - top bus repeaters 2,584 to 1,496, but 230 more cells and 4,200 um2 in
       each partition, above release 1.0's area
   * - register reset pins at the top sharing ties within 30 or 100 um
     - 497 ties to 423, and the top's global route overflowed by 367 to 707
       tracks in the walker's band
   * - hold margin 0.05 ns at the tree and on global routes, 0.1 ns on the
       extracted wires
     - hold cells 443 to 153 at the tree and 1,636 to 1,142 on global
       routes; the detailed route had 3,473 violations at its ninth iteration
       and the run was stopped
   * - Metal4 and Metal5 for the buses of ``u_tu1`` to ``u_tu3`` only
     - global route failed with 746 tracks of overflow in the same band
   * - Metal3 to Metal5 for the buses
     - global route failed with 849 tracks of overflow
   * - tied SRAM pins sharing ties within 30 um again, as before
     - global route failed with 707 tracks of overflow
   * - hold on extracted wires mended with buffers alone, since the final
       top holds 203 delay cells for which the kit update stands in about
       five buffers each
     - 664 hold buffers in the first round, whose detailed route left 42
       faults, so extraction stopped

The overflow moves from run to run between 48 and 849 tracks with changes
that do not touch the band, so the band is near its capacity whenever the
buses keep to the upper layers. Its cause was not settled: the shared SRAM
ties along the walk caches' pin edges, which face this band, and the walker's
own logic were not taken apart from the buses.

Release 1.1, working build of commit 6d8ba6c
--------------------------------------------

The layouts of commit 6d8ba6c on the original kit, built with six threads in
the working checkout, were counted by ``make smmu-cells``. They are working
figures: release 1.1 is not declared, the kit-update ECO does not pass on this
top (record Kit-update ECO on the signed-off layouts, section Recovered
layouts of release 1.1), and the top's own checks failed the macro clock
advance and the clock-pin slew on it, which the next commit addresses. Three
changes followed the working build above, each at a cause found in its
reports:

* The SRAM straps on Metal5 are 1 um wide instead of 2 um, at the same 20 um
  pitch. The translated buses cross the macros on Metal5, and the walk
  caches' edges had more nets than tracks. The top's global route ends at 273
  tracks of overflow against 603, and its detailed route closes in 36
  iterations against 70.
* The partitions' registers are kept 0.05 ns ahead of the top's. Each
  master-side port brings its partition 240 inputs and takes 90 outputs, and
  whichever side the alignment leaves short of hold is padded bit by bit. The
  alignment's 0.13 ns steps had left all four partitions 0.04 to 0.08 ns late
  in a run with the narrow straps, which padded the partition inputs with
  1,643 hold cells. The partitions now stand 0.077 to 0.093 ns early and take
  no delay buffer.
* The repair on extracted wires keeps 0.08 ns of hold instead of 0.1 ns.
  Sign-off read hold about 0.01 ns below the repair's own figure, so the
  margin stays above release 1.0's +0.060 ns. On the working build's layout
  the first round took 181 hold buffers instead of 365.

.. list-table:: Routed cells, release 1.0 and commit 6d8ba6c
   :header-rows: 1

   * - Level
     - Release 1.0
     - Commit 6d8ba6c
   * - ``smmu_tu``
     - 22,843 (506,976 um2)
     - 22,385 (505,407 um2)
   * - ``smmu``
     - 29,046 (433,228 um2)
     - 24,265 (394,666 um2)
   * - design (four partitions and the top)
     - 120,418
     - 113,805

The design routes 5.5% fewer cells than release 1.0, against the target of
5% (114,397). Each rebuild of the top places its logic anew, so these counts
hold for this commit's layout only.

.. list-table:: Classes that moved, routed
   :header-rows: 1

   * - Level
     - Class
     - Release 1.0
     - Commit 6d8ba6c
     - Cause and change
   * - ``smmu_tu``
     - tie cells
     - 714
     - 657
     - reset-pin ties shared up to the fanout limit of 8 within 100 um
   * - ``smmu_tu``
     - hold cells
     - 528
     - 286
     - lookup fanout built as planned trees before repair
   * - ``smmu``
     - tie cells
     - 2,632
     - 830
     - SRAM pins share ties within 100 um
   * - ``smmu``
     - translated buses to the east ports (repair)
     - 2,405
     - 2,165
     - the buses take Metal4 and Metal5 before the timed placement
   * - ``smmu``
     - scan enable (repair)
     - 836
     - 257
     - leaf buffers built after global placement and kept through it
   * - ``smmu``
     - hold cells
     - 2,094
     - 1,573
     - partitions kept early, port reference chosen on global routes, 0.08 ns
       on extracted wires
   * - ``smmu``
     - antenna diodes
     - 3,579
     - 1,452
     - no second diode at partition inputs; gates on partition outputs get one
       only where the partition's wire climbs to Metal4 or Metal5

Of the top's 1,573 hold cells, 557 pad SRAM inputs, 321 input ports, 305
scan data between registers, 213 partition inputs and 166 output ports. The
alignment moves the padding between the two sides of the master-side ports:

.. list-table:: Hold cells on the master-side paths, routed top
   :header-rows: 1

   * - Build
     - Partitions against the top's registers, slow corner
     - Partition inputs
     - Output ports
   * - working build (commit ff67318)
     - 0.025 ns late to 0.062 ns early
     - 473
     - 769
   * - narrow straps alone
     - 0.043 to 0.077 ns late
     - 1,643
     - 36
   * - commit 6d8ba6c
     - 0.077 to 0.093 ns early
     - 213
     - 166

On the working build's routed layout, before its repair on extracted wires,
444 of the 468 endpoints under the 0.1 ns margin at the fast corner were
partition inputs from these ports, with hold slack from +0.024 ns. Clocking
a partition earlier adds hold slack to every path from these input ports into
it and takes as much from every path out of it to the output ports, so the
side that the alignment leaves short is padded bit by bit. The output ports
are the smaller side, and the budgets stay as specified.

Per bit, the translated buses carry 2,165 repeaters on their 1,256 nets (1.7
a bit) against 2,405 in release 1.0 (1.9 a bit), port buffers apart.

Release 1.1
-----------

The layouts of release 1.1, built from commit 0f3da08 with six threads on the
original kit, were counted by ``make smmu-cells``. The script counts the
register tree's split buffers among the tree buffers since commit 5e135d2.
Every instance falls in a class at both levels and stages::

    PASS  cell classes, smmu_tu                        placed: 0 unclassified of 19986 instances
    PASS  cell classes, smmu_tu                        routed: 0 unclassified of 22386 instances
    PASS  cell classes, smmu                           placed: 0 unclassified of 19774 instances
    PASS  cell classes, smmu                           routed: 0 unclassified of 24000 instances

Five changes after the working build of commit 6d8ba6c bear on the layouts:

* Commit 708e063 moves the translated buses' repeaters out of the macro
  column to its sides after each repair (record Top clock tree and routing,
  section What filled the band, and the fix).
* Commit cd18ef0 roots the partition's gated clock subtrees on
  ``sg13g2_buf_8`` instead of ``sg13g2_buf_16`` and lets the tree use
  ``sg13g2_buf_2``. The partition's clock tree has 1,014 buffers against
  1,056 in the working build.
* Commit 98773e9 puts split buffers on the long branches of the top's
  register tree, seven on this layout.
* Commit 7fe8b6d keeps the top's core at the frozen 3,121.44 x 2,041.20 um.
  The RTL of release 1.1 widens the derived core by two sites (0.96 um), and
  the die of commit 98773e9, 3,156.96 um wide, failed the die-area goal of
  sign-off. The partition is the same in both.
* Commit 0f3da08 raises the hold margin of the top's repair on extracted
  wires from 0.08 ns to 0.09 ns. At 0.08 ns, flat timing read +0.063 ns of
  hold at the fast corner on the layout of commit 7fe8b6d, below release
  1.0's +0.064 ns. The partition, the top's placement and clock tree, and its
  route up to that repair are those of commit 7fe8b6d. The top routes 9 more
  cells than on commit 7fe8b6d, with 18 more hold cells (1,367 to 1,385) and
  10 fewer in setup and electrical repair.

.. list-table:: Routed cells, release 1.0 and release 1.1
   :header-rows: 1

   * - Level
     - Release 1.0
     - Release 1.1
   * - ``smmu_tu``
     - 22,843 (506,976 um2)
     - 22,386 (499,069 um2)
   * - ``smmu``
     - 29,046 (433,228 um2)
     - 24,000 (391,018 um2)
   * - design (four partitions and the top)
     - 120,418 (2,461,132 um2)
     - 113,544 (2,387,294 um2)

The design routes 6,874 fewer cells than release 1.0 (5.7%), 853 under the
target of 114,397. Placed, it holds 99,718 cells against 104,701. Each
rebuild of the top places its logic anew, so these counts hold for this
commit's layout only.

.. list-table:: Classes that moved, routed
   :header-rows: 1

   * - Level
     - Class
     - Release 1.0
     - Release 1.1
     - Cause and change
   * - ``smmu_tu``
     - synthesized gates
     - 9,109
     - 8,442
     - synthesis's buffers on the nets over the fanout limit give way to
       lookup fanout trees planned before repair
   * - ``smmu_tu``
     - scan-enable tree and its repair
     - 990 (571 and 419)
     - 776 (776 and 0)
     - the stitch's tree grouped again on the placement and kept through
       repair
   * - ``smmu_tu``
     - tie cells
     - 714
     - 653
     - reset-pin ties shared up to the fanout limit of 8 within 100 um
   * - ``smmu_tu``
     - clock tree
     - 1,043
     - 1,014
     - subtrees rooted on ``sg13g2_buf_8``, with ``sg13g2_buf_2`` allowed
   * - ``smmu_tu``
     - hold cells
     - 528
     - 450
     - lookup fanout built as planned trees (286 on the working build), then
       164 more with the new clock tree, not traced
   * - ``smmu``
     - tie cells
     - 2,632
     - 839
     - SRAM pins share ties within 100 um
   * - ``smmu``
     - scan-enable tree and its repair
     - 836 (0 and 836)
     - 735 (495 and 240)
     - leaf buffers built after global placement and kept through it
   * - ``smmu``
     - translated buses to the east ports (repair)
     - 2,405
     - 2,101
     - the buses take Metal4 and Metal5 before the timed placement, and
       their repeaters leave the macro column after each repair
   * - ``smmu``
     - clock tree
     - 831
     - 818
     - seven split buffers on the register tree and no partition clock
       delay, the rest not traced
   * - ``smmu``
     - hold cells
     - 2,094
     - 1,385
     - port reference chosen on global routes, 0.09 ns on extracted wires,
       padding on the partition inputs instead of the output ports
   * - ``smmu``
     - antenna diodes
     - 3,579
     - 1,538
     - no second diode at partition inputs; gates on partition outputs get one
       only where the partition's wire climbs to Metal4 or Metal5

Of the classes not in the table, the largest moves are the partition's gates
rebuilt by timing repair (1,155 to 1,560) and its repair on other logic
(2,425 to 2,595), and at the top the port buffers (2,330 to 2,529) and the
memory buses' repair (1,347 to 1,155). None of these was traced to a cause.

Per bit, the translated buses carry 2,101 repeaters on their 1,256 nets (1.7
a bit) against 2,405 in release 1.0 (1.9 a bit), port buffers apart.

Of the top's 1,385 hold cells, 545 pad partition inputs, 282 memory inputs,
225 input ports, 160 scan data between registers, 126 output ports and 47
register data. In release 1.0, 861 of 2,094 padded output ports and 266
partition inputs. The check ``partition registers against the top's`` gives
each partition's mean register clock arrival minus the top's at the slow
corner, so a positive figure is a partition clocked later than the top's
registers:

.. list-table:: Hold cells on the master-side paths, routed top
   :header-rows: 1

   * - Layout
     - ``u_tu0``, ``u_tu1``, ``u_tu2``, ``u_tu3`` against the top (ns)
     - Partition inputs
     - Output ports
   * - commit 6d8ba6c
     - -0.093 to -0.077
     - 213
     - 166
   * - commit 98773e9
     - -0.044, +0.066, -0.058, -0.018
     - 67
     - 794
   * - commit 0f3da08 (release 1.1)
     - +0.031, -0.094, +0.044, +0.033
     - 545
     - 126

On the release layout three partitions stand late, which leaves the paths
from the master-side input ports into them short of hold, and the partition
inputs take the padding. This agrees with the section before. On the layout
of commit 98773e9, which is not the release, three partitions stood early and
the output ports took it instead.

The partition's 450 hold cells pad 387 input ports, 32 scan data between
registers and 31 register data. The clock tree of commit cd18ef0 is the
partition's only change since the working build, whose 286 hold cells were
not counted by endpoint, so which endpoints took the 164 more was not
compared.

Release 1.2
-----------

The layouts of release 1.2, built from commit 9a6171b with six threads on the
original kit, were counted by ``make smmu-cells``. Spare cells and their tie
cells have a class of their own since commit 51b4ac5. Every instance falls in
a class at both levels and stages::

    PASS  cell classes, smmu_tu                        placed: 0 unclassified of 20894 instances
    PASS  cell classes, smmu_tu                        routed: 0 unclassified of 23449 instances
    PASS  cell classes, smmu                           placed: 0 unclassified of 22622 instances
    PASS  cell classes, smmu                           routed: 0 unclassified of 26968 instances

.. list-table:: Routed cells, release 1.1 and release 1.2
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2, spares apart
     - Spares and their tie cells
     - Release 1.2
   * - ``smmu_tu``
     - 22,386 (499,069 um2)
     - 22,489
     - 960
     - 23,449 (514,417 um2)
   * - ``smmu``
     - 24,000 (391,018 um2)
     - 24,103
     - 2,865
     - 26,968 (434,986 um2)
   * - design (four partitions and the top)
     - 113,544
     - 114,059
     - 6,705
     - 120,764

Besides the spares, each level routes 103 cells more than release 1.1. The
spares take 13,450 um2 of the partition's rows and 40,100 um2 of the top's,
and the placement, clock trees and repairs of both levels differ from
release 1.1's with them. The classes that moved by more than 1% are these,
with the step of the flow at which the counts part. The steps' counts are the
buffers that each repair reports in its log, against those of release 1.1's
build.

.. list-table:: Classes that moved by more than 1%, routed
   :header-rows: 1

   * - Level
     - Class
     - Release 1.1
     - Release 1.2
     - Step and cause
   * - ``smmu_tu``
     - setup and electrical repair
     - 3,110
     - 3,395
     - setup repair after placement (net +346 buffers against +199) and
       after the clock tree (net +573 against +321), on the placement with
       spares. The repair on routed wires (commit 034a28e) changed no cell
       for setup, since the routed partition already met its 0.3 ns margin.
   * - ``smmu_tu``
     - gates rebuilt by timing repair
     - 1,560
     - 1,413
     - the same repairs, which buffered where release 1.1's rebuilt gates
   * - ``smmu_tu``
     - synthesized gates
     - 8,442
     - 8,546
     - fewer synthesized gates replaced by rebuilt ones, as above
   * - ``smmu_tu``
     - hold cells
     - 450
     - 307
     - the repair on global routes inserted 141 against 376; the repair on
       routed wires added 42
   * - ``smmu``
     - hold cells
     - 1,385
     - 1,545
     - the repair on extracted wires at 0.12 ns with the kit's cut
       resistances inserted 204 against 24 (commits b39bcaf and 9a6171b);
       the earlier repairs inserted 1,321 against 1,384
   * - ``smmu``
     - clock tree
     - 818
     - 835
     - drivers of their own for 55 long branches and 19 buffers for far
       registers (commits b30b0ae and 9a6171b), on a tree that the builder
       made with fewer buffers of its own
   * - ``smmu``
     - port buffers
     - 2,529
     - 2,478
     - setup repair after placement, not traced further
   * - ``smmu``
     - scan-enable tree, gates rebuilt, tie cells, antenna diodes
     - 495, 142, 839, 1,538
     - 481, 116, 827, 1,515
     - placement with spares, not traced further

Of the top's 1,545 hold cells, 415 pad scan data between registers, 271 input
ports, 270 memory inputs, 231 partition inputs, 230 output ports and 128
register data. The partition's 307 pad 241 input ports, 60 scan data between
registers and 6 register data.

