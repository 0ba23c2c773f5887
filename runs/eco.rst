Kit-update ECO on the signed-off layouts
========================================

The kit update was applied as an ECO to the layouts that signed off at commit
89460b9, as ``make layouts`` left them in ``build/smmu_tu/final`` and
``build/smmu/final``. Both levels reached a routed, filled database and a
merged GDS with no banned instance left, no router, antenna or wiring fault,
the outline, pins and blocks unchanged, and setup and hold met in both modes
at all three corners under the new capacitance. The changes beyond the
stand-ins are 0.24% of the partition's instances and 1.61% of the top's,
against the 5% limit. Whole sign-off runs of both ECO levels
(``signoff/smmu_tu-eco.toml`` and ``signoff/smmu-eco.toml``) gave SIGNOFF
PASS.

The run used six threads pinned to six cores, with the frozen layouts held
back from remaking::

    make -o build/smmu_tu/final/smmu_tu.odb ... eco eco-reports eco-counts
    make eco-checks

Flow
----

Each level's ECO starts from a copy of its signed-off database and keeps to
the flow's variant ``eco``, in stages that each save a database:

1. ``eco_1_standins.odb``: every banned instance is replaced at its place,
   timed on the kit's own libraries, so that each four-input gate can be split
   by the slack at its inputs. Only the stand-ins are legalized, and their
   nets are routed again.
2. ``6_1_fill.odb``: repair of slew, capacitance, setup and hold on the
   derived libraries and the new wires, with one timing scene for each of the
   modes ``func`` and ``shift`` at the slow and fast corners, so that hold is
   repaired in the shift mode too. Unchanged cells are locked, and the
   touched nets are routed again, with antennas repaired, until the margins
   hold. Fill follows.
3. The flow's final report, on the derived libraries and the new wires, and
   its GDS merge. At the top the merge takes the partition's GDS after its own
   ECO.
4. The partition's views, from the frozen flow's own rule, on the new wires,
   the derived libraries and the derived technology LEF. The top's ECO is
   timed with these views.

The derived libraries lack the banned cells, so an instance of one that the
first stage missed stops the second stage, the final report and every timing
report at the link.

Kit update
----------

The derivation found the same six cells as the trial, with the same
stand-ins, and the same wire models. The Liberty copies of the three corners
keep 78 of the kit's 84 cells. The router's timer read each copy and the kit's
library, and the check compared the cell lists::

    sg13g2_stdcell_slow_1p08V_125C: 78 of 84 cells, lost sg13g2_a22oi_1 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_inv_1
    KIT CHECK PASS: 3 libraries, each without exactly the 6 banned cells

Counts
------

Instances are compared by name with the frozen DEF, fill left out and
antenna diodes counted. A stand-in is at its place when it has the planned
cells and each of them lies within 20 um (x and y distances added) of the
banned instance's origin after legalization, which is about five rows. A
stand-in that lies farther off counts as a change, and so does one that repair
resized afterwards.

.. list-table::
   :header-rows: 1

   * - Count
     - ``smmu_tu``
     - ``smmu``
   * - instances in the frozen layout
     - 22,812
     - 26,342
   * - banned, ``sg13g2_a22oi_1`` (replaced at place)
     - 2,002 (1,991)
     - 1,859 (1,857)
   * - banned, ``sg13g2_buf_1`` (replaced at place)
     - 3,119 (3,108)
     - 6,606 (6,303)
   * - banned, ``sg13g2_inv_1`` (replaced at place)
     - 2,269 (2,268)
     - 1,919 (1,919)
   * - banned, delay cells
     - 0
     - 0
   * - banned after the ECO
     - 0
     - 0
   * - stand-ins beyond 20 um (farthest)
     - 22 (29.4 um)
     - 305 (52.7 um)
   * - added (hold and repair buffers, diodes, parts of far stand-ins)
     - 23 (10, 2, 11)
     - 116 (104, 10, 2)
   * - removed
     - 0
     - 0
   * - resized (repair, far stand-ins)
     - 31 (9, 22)
     - 307 (2, 305)
   * - changes as a share of instances
     - 0.24%
     - 1.61%
   * - unchanged cells moved
     - 0
     - 0
   * - outline, rows, pins, macros and partitions changed
     - none
     - none (15 blocks)

As in the trial, the top's far stand-ins are the buffers of the full strip
along the west edge, which grow by a site and are pushed past the locked
cells.

Timing
------

The first three columns come from the ECO's own sessions, which extract with
the flow's cut resistances. The last is the sign-off command's slack check on
the ECO's result, with the derived libraries and extraction rules named as
its corners' libraries and rules.

.. list-table:: ``smmu_tu``, worst slack (ns)
   :header-rows: 1

   * - Mode, check, corner
     - frozen, kit wires
     - frozen, new wires
     - after ECO
     - after ECO, sign-off
   * - func setup, slow
     - +0.415
     - +0.222
     - +0.199
     - +0.239
   * - func setup, typical
     - +1.141
     - +1.053
     - +1.195
     - +1.023
   * - func setup, fast
     - +1.577
     - +1.521
     - +1.598
     - +1.346
   * - func hold, slow
     - +0.138
     - +0.135
     - +0.159
     - +0.177
   * - func hold, typical
     - +0.078
     - +0.077
     - +0.093
     - +0.109
   * - func hold, fast
     - +0.040
     - +0.041
     - +0.051
     - +0.063
   * - shift setup, slow
     - +17.332
     - +17.263
     - +17.368
     - +17.454
   * - shift hold, slow
     - +0.138
     - +0.135
     - +0.159
     - +0.177
   * - shift hold, typical
     - +0.078
     - +0.077
     - +0.093
     - +0.109
   * - shift hold, fast
     - +0.040
     - +0.041
     - +0.051
     - +0.063

.. list-table:: ``smmu``, worst slack (ns), with the partition's views of the same column
   :header-rows: 1

   * - Mode, check, corner
     - frozen, kit wires
     - frozen, new wires
     - after ECO
     - after ECO, sign-off
   * - func setup, slow
     - +0.282
     - +0.221
     - +0.329
     - +0.602
   * - func setup, typical
     - +1.663
     - +1.627
     - +1.593
     - +1.792
   * - func setup, fast
     - +2.369
     - +2.339
     - +2.247
     - +2.362
   * - func hold, slow
     - +0.249
     - +0.250
     - +0.267
     - +0.248
   * - func hold, typical
     - +0.140
     - +0.139
     - +0.150
     - +0.118
   * - func hold, fast
     - +0.070
     - +0.069
     - +0.070
     - +0.032
   * - shift setup, slow
     - +16.326
     - +16.304
     - +16.384
     - +16.586
   * - shift hold, slow
     - +0.249
     - +0.250
     - +0.267
     - +0.248
   * - shift hold, typical
     - +0.140
     - +0.139
     - +0.150
     - +0.118
   * - shift hold, fast
     - +0.070
     - +0.069
     - +0.070
     - +0.032

Total negative slack is 0 in every cell of both tables, and no limit of slew,
capacitance or fanout is broken. The frozen top is timed with the frozen
partition's views, which were written on the kit's wires. The sign-off
command read 0.183 and 0.046 ns of setup and hold on the frozen partition and
0.246 and 0.028 ns on the frozen top.

Under the new wires the partition's worst setup slack fell from +0.415 to
+0.222 ns, and the micro-TLB compare from ``u_request_select.key_addr`` to
the ``m_axi_`` request registers became the worst path. The stand-ins took it
to +0.091 ns, and repair won it back to +0.199 ns with 9 resized cells and 10
hold buffers in two rounds. The same path, to ``u_m_aw.out_data[37]``, is the
worst at sign-off. The top needed no setup repair, because its drive-2
stand-ins drive the long translated buses faster than the drive-1 buffers
did. Its worst setup path at sign-off runs from ``u_tu0`` to
``m0_axi_wdata[53]``, and its worst hold end lies between two walker stream
registers (+0.032 ns at the fast corner). At the top, hold repair added 98
buffers at ends that met hold narrowly (+0.035 ns at the fast corner after
the stand-ins), and design repair added 6 buffers and resized 2 cells for one
capacitance miss that the swaps left.

The ECO's sessions and the sign-off do not agree on setup by a fixed amount.
They differ in the cut resistances and in the register that each places the
port budgets on, since the sign-off times each corner in a session of its
own. On the frozen partition the sign-off read 0.23 ns less than the ECO's
sessions, and on the ECO's result 0.04 ns more.

Layout and targets
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smmu_tu`` frozen
     - ``smmu_tu`` after ECO
     - ``smmu`` frozen
     - ``smmu`` after ECO
   * - standard-cell area, fill and decap left out (um2)
     - 508,460
     - 532,897
     - 402,634
     - 432,635
   * - utilization, final layout
     - 62.5%
     - 65.5%
     - 53.8%
     - 54.8%
   * - hold buffer share of cell area
     - 1.22%
     - 1.44%
     - 4.02%
     - 4.74%
   * - router violations, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - partition view latency, slow corner (ns)
     - 0.624
     - 0.642
     - -
     - -

Utilization is judged on the placed design, which the ECO keeps, so it stays
at 58.3% and 51.7% within the plan's three points. The partition's abstract
has the same size and pin shapes as the frozen one. Only the antenna figures
of its pins changed.

Own checks
----------

``make eco-checks`` ran every check of ``make signoff`` on the ECO's netlists,
layouts, views, derived libraries and new wires, and all passed in under
three minutes::

    SCAN SHIFT PASS smmu_tu: 4 chains of 1305 to 1307 flops, 2870 shift cycles
    SCAN SHIFT PASS smmu: 21 chains of 91 to 1307 flops, 3308 shift cycles on clk and pclk in turn
    RESET CHECK PASS smmu_tu: 14 control outputs known in each of 1000 cycles after a 100 ns reset
    RESET CHECK PASS smmu: 48 control outputs known at each clk and pclk edge for 1000 clk cycles after a 100 ns reset
    PASS  flat setup, func slow                        WNS +0.134 ns, TNS 0.000 ns
    PASS  flat hold, func fast                         worst +0.035 ns, TNS 0.000 ns
    PASS  channels between partitions                  u_tu0-u_tu1 56.70, u_tu1-u_tu2 56.70, u_tu2-u_tu3 56.70 um (at most 60), widest 56.70 um
    PASS  hold buffers, smmu                           4.74% of 432635 um2 (under 8%; 2251 hold* buffers and 0 delay cells, 20519 um2)
    PASS  macro clock advance, func slow               0.994 ns ahead of the top's registers (plan 0.90 to 1.20 ns)
    PASS  partition registers against the top's, func slow u_tu0 +0.060, u_tu1 +0.070, u_tu2 -0.021, u_tu3 -0.019 ns (within 0.174 ns)
    PASS  macro input hold, func fast                  worst +0.208 ns at u_stream_cache.u_macro/A_DIN[34] over 544 timed pins
    GATE SIM FAULTS PASS: all 11 faulty inputs rejected

Flat timing passed in both modes at both corners, and the clock checks, the
utilization of both levels and the hold share of the partition passed too.
The 17 bad inputs of the timing and layout checks were each rejected by the
check that they name.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - ``smmu_tu`` (s)
     - ``smmu`` (s)
   * - kit update and the check of its libraries, once
     - 6
     -
   * - stand-ins, with their routing
     - 37
     - 22
   * - repair, routing and fill
     - 9
     - 7
   * - final report and GDS merge
     - 9
     - 12
   * - partition views
     - 6
     -
   * - timing reports of both levels, counts
     - 27
     -
   * - own checks of both levels
     - 159
     -
   * - sign-off slack and electrical checks
     - 39
     - 43

Sign-off
--------

The first whole run of the partition's ECO failed three checks, because the
configuration named the signed-off synthesized netlist, which holds banned
cells that the derived libraries lack::

    FAIL  size         1 of 2 items passed
            fail mapped: 3 cell types with no Liberty and no [[macro]] entry: sg13g2_a22oi_1, sg13g2_buf_1, sg13g2_inv_1
    ERROR equiv        0 of 1 items passed
    ERROR gatesim      11 of 12 items passed

An earlier run of the ``frozen`` check alone had stopped on the netlist, where
a stand-in's net and its second cell shared a name. The stand-ins' nets now
take names of their own, and the frozen RTL is synthesized again on the
derived library (``make eco-synth``, 15,475 and 9,520 cells) as the
reference. Both levels then passed whole runs on the sources of commit
cee6018, on twelve threads::

    SIGNOFF PASS smmu_tu-eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS smmu-eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``smmu_tu-eco``
     - ``smmu-eco``
   * - setup slack, slow corner
     - +0.229 ns
     - +0.602 ns
   * - hold slack, worst corner
     - +0.063 ns
     - +0.032 ns
   * - static IR drop
     - 0.07%
     - 0.18%
   * - power on the workload run
     - 12.5 mW
     - 72.8 mW
   * - frozen: cells added, resized, moved
     - 2,012, 7,398, 3,320
     - 1,963, 10,386, 4,994

The ``frozen`` check held ports, pins, their order and the outline to the
signed-off layouts. Its counts include the stand-ins, which the project's
count script sets apart.

Failed and unchecked
--------------------

Each new check was seen to fail on a bad input. The library check failed on a
slow copy that kept ``sg13g2_inv_1`` and on a fast copy that also lost
``sg13g2_nand2_1``, and the timer stopped on a typical copy cut short
(``STA-0164``). The count script failed on the frozen DEF given as the result
(``7390 banned instances remain``), on a top DEF with one pin moved by a site
(``pins differ from the frozen layout``), on one with a shared-TLB macro moved
by 4.8 um (``1 macros or partitions changed``), and on a partition with every
``sg13g2_sdfrbpq_1`` resized (``22.92% of instances changed, over 5.00%``).
The timing report failed on the frozen partition under the limits
(``ECO TIMING FAIL frozen_limits: banned_instances 7390``) and, on the derived
libraries, at the link (``instances of cells that the libraries lack``).

These were not run or not checked:

- the router's stop on a pin without access (``DRT-1231``), whose handling
  in the ECO never ran, because the router did not stop
- the antenna rule across the partition's edge in the merged GDS with the
  stricter deck, since the diode step for new gates on partition outputs
  found none

Recovered layouts of release 1.1
--------------------------------

On the layouts of commit 0f3da08, built with six threads, ``make eco``
passes at both levels, and its counts are:

.. list-table:: Kit-update ECO on the layouts of commit 0f3da08
   :header-rows: 1

   * - Level
     - Banned before
     - Banned after
     - Replaced
     - Added, resized, moved
     - Changed beyond the replacements
   * - ``smmu_tu``
     - 6,704
     - 0
     - 6,616
     - 27, 89, 80
     - 116 (0.52%)
   * - ``smmu``
     - 9,807
     - 0
     - 9,780
     - 145, 37, 23
     - 182 (0.76%)

The stand-ins of the top, which reroute about 19,000 nets, route with no
violation, and the repair stage's route too. The sign-off runs and own checks
of this ECO are in the sign-off records.

Before that commit the top's stand-ins did not route. The earlier attempts
follow. On the working builds of the recovery the partition's ECO passed
(0 banned instances, cell area 528,310 um2 against 530,868 in release 1.0,
hold +0.062 ns in the ECO's own timing). At the top the stand-ins stage
stopped: it replaces about 10,000 banned cells (6,102
``sg13g2_buf_1``, 2,391 ``sg13g2_inv_1``, 1,834 ``sg13g2_a22oi_1`` and about
200 delay cells on the working build of commit ff67318), every one of which
has other pins than its stand-in, so about 19,300 nets are routed again, and
the router cannot close the route along the walk caches' edges. Its own
diagnosis names the wires over ``u_walk_cache_l1``::

    Violations left: 2942 Short on Metal5, 196 Short on Metal2, 170 Short on Metal4, ...
      250 at ( 2857.24 532.88 ) - ( 3098.55 535.18 ): more nets than tracks
      205 at ( 2836.49 469.88 ) - ( 3088.59 479.92 ): more nets than tracks
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (25707 to 8515 in 9 passes).
    Cure: fewer wires over blocks (most over u_walk_cache_l1.u_macro) ...

The walker's band between the two walk caches (y = 470 to 533 um) takes the
pins of both caches, whose pin edges face it, the walker's logic and the
translated bus of ``u_tu0``, which crosses the macro column at the height of
its partition pins.

.. list-table:: Stand-ins stage of the top, router violations
   :header-rows: 1

   * - Layout
     - Route of the stand-ins
     - Violations left
   * - working build of commit ff67318 (2 um SRAM straps)
     - incremental route, then a second call after the antenna repair
     - 3,677, then 1,069
   * - the same layout
     - incremental route, then four more calls with seeds 1 to 4
     - 3,220, 3,049, 2,942, 2,878
   * - the same layout
     - every signal net routed again from a whole global route
     - 3,892 at the fifth iteration, stopped
   * - 1 um SRAM straps alone
     - incremental route, then four calls with new seeds
     - 175 after each call
   * - commit 6d8ba6c (1 um straps, partitions kept early)
     - incremental route, then up to 900 s of new starts
     - 1,826, then 786
   * - the same layout
     - then every signal net routed again, with up to 900 s of new starts
     - 2,883, then 1,295

New seeds change nothing once the router has stopped, and a whole route of
the stand-ins' layout does no better than the incremental one. Narrower
straps helped on one layout and not on the next, because each rebuild of the
top places the band's logic anew. The stage now goes on with new starts and
then a whole route before it gives up (``eco/session.tcl``), which is kept,
but it does not close this route.

The cause lay in the original layout: the band held 324 repeaters of the
translated buses, whose wires filled its Metal5 and much of its Metal3, so
the band had no tracks left for the stand-ins' new pins. Commit 708e063 moves
the buses' repeaters out of the macro column after each repair, and the band
then carries its caches' nets and the buses' wires with room to spare (record
Top clock tree and routing, section What filled the band, and the fix).

Release 1.2
-----------

On the layouts of release 1.2 (commits 9a6171b and 1ad345d, six threads) the
spare cells stay where they were at both levels, since none uses a banned
master and all are kept from repair (own checks ``smmu_tu-eco-spares`` and
``smmu-eco-spares``: 0 missing, 0 moved or changed, 0 added). The ECO's
session now extracts with the kit's cut resistances (commit b39bcaf) and
repairs slew 10% inside the limit (commit 1ad345d).

.. list-table:: Kit-update ECO on the layouts of release 1.2
   :header-rows: 1

   * - Level
     - Banned before
     - Banned after
     - Replaced
     - Added, resized, moved
     - Changed beyond the replacements
   * - ``smmu_tu``
     - 6,638
     - 0
     - 6,555
     - 26, 83, 72
     - 109 (0.46%)
   * - ``smmu``
     - 9,839
     - 0
     - 9,832
     - 1,140, 18, 12
     - 1,158 (4.29%)

The top's additions are 987 ``sg13g2_buf_2`` and 65 ``sg13g2_buf_4``, 87
diodes and one gate. Its repair stage reported 1,049 hold buffers (release
1.1's about 180) on the derived libraries and the new wires, with no hold
margin. Their ends are traced in the next section. With no slew margin, the
first ECO of these layouts had left a partition net at 0.970 ns on the
project's extraction; with the 10% margin the partition's worst net reads
0.740 ns and the top's 0.890 ns (slew record). Sign-off after the update:
partition setup +0.397 ns, hold +0.047 ns; top setup +0.588 ns, hold
+0.084 ns.

Hold buffers of the top in release 1.2
--------------------------------------

The figures of this section come from the clean build of release 1.2 (commit
4f77425). The top's repair stage inserted 1,049 hold buffers (985
``sg13g2_buf_2`` and 64 ``sg13g2_buf_4``, 9,865 um2 or 2.1% of the top's cell
area), which make up 1,049 of its 1,158 changes beyond the replacements. Each
buffer pads exactly one end, the same end in both modes, and the 454 padded
ends fall into three groups. None of them missed hold when the repair began,
as its log shows::

    [INFO RSZ-0033] No hold violations found.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   0.064 |   0.000 | u_tu3/s_axi_awaddr[28]
        final |       0 |    1049 |            0 |    +0.2% |   0.088 |   0.000 | u_tu0/s_axi_araddr[22]
    [INFO RSZ-0032] Inserted 1049 hold buffers.

Between the first two lines the router reported 460 ends that met hold too
narrowly by its own allowance for coupling and variation, and padded them. By
default the router's hold repair keeps that allowance in hand even at a margin
of 0. The top's hold repairs in the frozen flow (``flow/smmu/cts.tcl``,
``post_global_route.tcl`` and ``routed_eco.tcl``) turn it off with the hold
setting of the tools include (``PNR_HOLD_ARGS``), but the ECO's repair in
``eco/eco.tcl`` does not pass that setting. The ECO's own margin was 0
(``ECO_HOLD_MARGIN`` in ``eco/eco.mk``). The 0.12 ns of
``SMMU_ECO_HOLD_MARGIN`` belongs to the frozen top's routed repair, which is
why every padded end stood at +0.120 ns or more on the original kit.

Padded ends
~~~~~~~~~~~

The slack is the worst (and median) hold slack of each group at the fast
corner. The modes agree within 0.001 ns, so one figure stands for both. The
first three columns time the frozen top: on the kit's libraries, wires and
frozen partition views, then on the new wires, then also with the partition's
views after its own ECO. The fourth times the stand-ins layout on the derived
libraries, which is where the repair began, and the last the ECO's result.

.. list-table:: Padded ends of the top, hold slack at the fast corner (ns)
   :header-rows: 1

   * - Group
     - Ends
     - Buffers
     - Original kit
     - New wires
     - New partition views
     - Stand-ins
     - After repair
   * - master-side outputs (``sN_axi_r*``, ``sN_axi_b*``, ``sN_axi_*ready``), from partition outputs
     - 360
     - 955
     - +0.120 (+0.144)
     - +0.095 (+0.121)
     - +0.108 (+0.148)
     - +0.104 (+0.144)
     - +0.195 (+0.263)
   * - partition inputs of the address channels (``u_tuN/s_axi_ar*``, ``u_tuN/s_axi_aw*``), from input ports
     - 83
     - 83
     - +0.122 (+0.133)
     - +0.144 (+0.156)
     - +0.099 (+0.126)
     - +0.063 (+0.083)
     - +0.106 (+0.128)
   * - ``u_fault_writer.w_axi_wdata`` registers, from the writer's entry registers
     - 11
     - 11
     - +0.126 (+0.143)
     - +0.122 (+0.134)
     - +0.122 (+0.134)
     - +0.096 (+0.136)
     - +0.147 (+0.175)

The update took no padded end below +0.063 ns. The partition inputs lost
most, 0.045 ns to the partition's new fast view and 0.036 ns to the stand-ins.
The new view asks 0.02 to 0.06 ns more hold at these pins (first point of
its tables), because the partition's mean clock latency at the fast corner
rose from 0.674 to 0.698 ns and its input paths became faster. At the top, the
input buffers are now stand-ins of drive 2, which are faster at the fast
corner. The master-side outputs hardly moved, since the new view also delays
the partitions' outputs. The fault writer's registers lost 0.026 ns to the
stand-ins on the top's own paths. Two of the ends, before the update, at the start of the repair and
after it::

    original kit   0.838    1.446 ^ u_tu3/s_axi_rdata[10] (smmu_tu)
                   0.104    1.550 ^ output7848/X (sg13g2_dlygate4sd1_1)
                            0.147   slack (MET)
    stand-ins      0.883    1.509 v u_tu3/s_axi_rdata[10] (smmu_tu)
                   0.043    1.552 v output7848/X (sg13g2_buf_2)
                   0.053    1.605 v output7848_standin_1/X (sg13g2_buf_2)
                            0.161   slack (MET)
    after repair   0.042    1.637 v hold22998/X (sg13g2_buf_2)
                   0.054    1.692 v hold22473/X (sg13g2_buf_2)
                            0.248   slack (MET)

    original kit   0.108    1.358 v input6408/X (sg13g2_buf_1)
                   0.506    1.228   library hold time
                            0.132   slack (MET)
    stand-ins      0.075    1.362 v input6408/X (sg13g2_buf_2)
                   0.559    1.301   library hold time
                            0.063   slack (MET)
    after repair   0.075    1.405 v hold23111/X (sg13g2_buf_2)
                            0.106   slack (MET)

The router's allowance is not a slack threshold. Every master-side output of
the four units (90 a unit) got one to four buffers at +0.103 to +0.219 ns,
while the ``apb_prdata`` outputs at +0.115 ns got none, and of the 353
partition inputs of the address channels under +0.12 ns, 83 were padded.

The partition's views that the top's ECO reads were written one corner per
session. ``eco/eco.mk`` runs the rule of ``flow/smmu_tu/smmu_tu.mk`` with the
three corners of the derived libraries, and that rule starts
``flow/smmu_tu/views.tcl`` once per corner with that corner's library alone
(``fast.log`` of the views reads the derived fast library, the partition's
database, its fast extraction and the functional constraints, nothing else).
The stand-ins and repair stages read these views, and the frozen reports read
the frozen partition's. The repair's own session, with both modes at the slow
and fast corners, gives every padded end the same slack as a session of one
corner, within 0.001 ns at each corner.

Fix for the next base-layer release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's hold repair should take the tools include's hold setting, as the
frozen top's repairs do::

    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves {*}$::env(PNR_HOLD_ARGS)

``PNR_HOLD_ARGS`` then also belongs in the settings of the ECO's step digests,
so that the repair runs again, and the comment on ``ECO_HOLD_MARGIN`` should
say that a margin of 0 alone still pads. The margin can stay at 0. The
repair's first round, up to its hold repair, was run again on the stand-ins
layout with other options (``eco/hold_trial.tcl``, in the repair's scenes,
without routing):

.. list-table:: Hold repair of the top's first round on the stand-ins layout
   :header-rows: 1

   * - Hold options
     - Hold buffers
     - Worst hold, fast corner (ns)
   * - margin 0, as run
     - 1,049
     - +0.088
   * - margin 0 with ``PNR_HOLD_ARGS``
     - 0
     - +0.064
   * - margin 0.05 ns with ``PNR_HOLD_ARGS``
     - 0
     - +0.064
   * - margin 0.12 ns with ``PNR_HOLD_ARGS``
     - 625
     - +0.120

The stand-ins layout, without one hold buffer of the ECO, passes flat timing
(``flow/check/flat_timing.tcl``) at the fast corner with the partition after
its ECO, where the ECO's result reads +0.074 ns::

    PASS  flat hold, func fast                         worst +0.051 ns, TNS 0.000 ns
    PASS  flat hold, shift fast                        worst +0.051 ns, TNS 0.000 ns

Its worst hold path runs from ``s3_axi_awaddr[28]`` to
``u_tu3/u_s_aw.spare_data[36]``. With the fix, the top's changes beyond the
replacements would come to at most 109 (0.40%) instead of 1,158 (4.29%).

The trace runs in the ECO's timing session (``eco/session.tcl``) with the
settings that ``eco_report`` in ``eco/eco.mk`` gives, for one corner at a
time, and with ``ECO_TRACE_DB`` and ``ECO_TRACE_NAME``. The first session, on
the ECO's final database with ``ECO_TRACE_FROZEN_DEF`` naming the frozen DEF,
writes ``hold_buffers.txt`` (each new hold buffer, its cell, scene and end).
Every session writes the worst hold path of each padded end to
``NAME_ends.txt``, and whole paths of the ends in ``ECO_TRACE_PATHS``::

    ECO_TRACE_DB=... ECO_TRACE_NAME=final ECO_TRACE_FROZEN_DEF=... $(PNR_CMD) eco/hold_trace.tcl
    python3 eco/hold_trace.py --buffers OUT/hold_buffers.txt --ends original=OUT/frozen_kit_ends.txt ... after_repair=OUT/final_ends.txt

``eco/hold_trial.tcl`` takes the settings of the repair stage with
``ECO_HOLD_OPTIONS``. The trace stops where it finds no new hold buffer or no
padded end, as it did on the frozen database, and the grouping script stops on
an empty list of buffers, on an end that a session did not time and on a line
that it cannot read.

These were not run or not traced:

- the fix itself, and a routed, filled layout without the padding, and the
  sign-off command on one (the trial stops after the hold repair)
- release 1.1's ECO, of which no build was at hand, so why its top changed
  only about 180 instances is not known
- the router's allowance beyond its message, and the 6 of its 460 narrow ends
  that got no buffer
- the typical corner, and flat timing of the stand-ins layout at the slow
  corner (the repair's session read +0.200 ns there)
