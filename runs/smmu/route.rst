Top clock tree and routing
==========================

The placed top (``3_6_place_repair_setup``) was taken through its own clock
tree script, global route, antenna protection, detailed route, fill and the
GDS merge with the partition's GDS and the SRAM GDS, as the ``route`` flow
variant (``make smmu-final``). The routed top is written to
``build/smmu/final/smmu.{odb,def,v,sdc,gds}``. The partition is read through
the abstract and timing views of its routed database, so every slack at its
pins is an estimate that rests on those views.

.. image:: routed.png

Clock tree
----------

``flow/smmu/cts.tcl`` takes the 11 memory clock pins off ``clk`` and builds
the register tree first. The builder reads each partition's clock-tree path
from its timing view (1.15 to 1.40 ns at the slow corner) and clocks the
partition pins that much ahead of the top's registers. The memories then get
a tree of their own under a ``sg13g2_buf_16`` beside the clock port, and
buffers go in ahead of that root while the advance exceeds 0.9 ns by more
than one buffer's delay (0.13 ns). The builder gave ``pclk`` a tree of its
own (91 registers, 21 buffers), so no root buffer had to be added there.

Arrivals on the routed, extracted top, late at the slow corner and early at
the fast corner:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Fast (ns)
   * - top registers on ``clk``, mean
     - 2.453
     - 0.968
   * - memory clock pins, mean
     - 1.298
     - 0.549
   * - partition ``clk`` pins
     - 1.030 to 1.098
     - 0.418 to 0.433
   * - partition registers, mean (flat run)
     - 2.404 (2.255 to 2.519)
     - 0.950 (0.901 to 0.992)
   * - memory advance
     - 1.155
     - 0.419

The advance was 1.02 ns at the slow corner on placement estimates, when the
trim stopped, and grew on the routed wires. The memories' data inputs then
need little padding. Before hold repair their worst hold slack was +0.034 ns
at the slow corner and -0.020 ns at the fast corner (one pin), and after all
repairs it is +0.342 ns and +0.159 ns. 42 hold buffers sit on memory input
nets, where ideal clocks asked for 0.70 ns of padding.

A flat run of the routed top with the four routed partitions (both netlists,
each partition's extracted parasitics by instance path) closes across the
boundary. The partitions' registers are clocked 49 ps ahead of the top's on
average at the slow corner and 18 ps at the fast corner. From registers on
either side, the worst setup slack is +0.432 ns
at the slow corner and the worst hold slack +0.066 ns at the fast corner. The
only flat miss is a port path, ``scan_in[18]`` to
``u_fault_writer.w_axi_awaddr[10]`` SCD, at -0.012 ns, because the reference
register of the port budget moves once the partitions' registers join the
mean.

Congestion at the channel mouths
--------------------------------

The partitions' abstracts close every routing layer up to Metal5, so each
channel's wires can leave only by its east mouth. The placer had put about
2,400 of the top's cells into the channels between x = 800 and 1,920 um,
mostly the miss input registers and the fill hold registers with their logic,
next to the partitions' link pins. The global route of the first tree then
overflowed along the channels between ``u_tu0`` and ``u_tu1`` and between
``u_tu1`` and ``u_tu2``, worst at the mouths::

    violation type: Horizontal congestion
        srcs: net:g_miss\[1\].u_miss_input.out_data\[14\] ... net:u_lookup.g_fill\[1\].held_asid\[4\] ...
        comment: capacity:21 usage:36 congestion:15
        bbox = (1872.0000, 554.4000) - (1879.2000, 561.6000)

Soft placement blockages over each channel keep the placer out of it. The
next route moved the crowding to the south of the macro field and to the
corridor at the mouths, where the channels' wires turn, so the blockages now
reach 40 um beyond each mouth (``SMMU_CHANNEL_MOUTH``). The horizontal layers
then keep nearly all of their tracks. Partial gcells at the corner of
``u_tu2`` and of ``u_stream_cache`` still read one to three tracks over
after the incremental routes of the repairs, so the detailed route starts
from a complete global route in a session of its own.

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustment, Metal2 to Metal5
     - Overflow (tracks)
     - Worst gcell edge
   * - channels open
     - 0.3 on each
     - 16,403
     - 36 of 21 tracks, channel mouth
   * - channels blocked
     - 0.3 on each
     - 5,539
     - 1.47 times, south of the field
   * - channels and mouths blocked
     - 0.3, 0.1, 0.1, 0.05
     - 1
     - one edge
   * - final, complete route before detailed routing
     - 0.25, 0.05, 0, 0.05
     - 0
     -

The overflow counts tracks over the adjusted capacity on the database after
the tree, before the repairs of the global-route stage.

Antennas and electrical limits
------------------------------

A ``sg13g2_antennanp`` was placed beside each of the 1,712 partition inputs
and beside each of the 1,702 gates that a partition output drives, and
antenna repair at global route added the rest. The detailed router ended with
no antenna violation by the technology LEF's rules.

The first complete run failed the sign-off electrical check::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_lookup.g_fill[0].u_fill_gate.u_cell/SCE 2.806 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_walk_cache_l1.u_macro/A_DOUT[22] 65.59 fF (at most 64), u_tu0/m_axi_araddr[20] 301.6 fF (at most 300)

Both modes hold ``scan_en`` constant, so repair had left a 1.5 mm branch of
its tree on a ``sg13g2_buf_1``. The repair after global route now lifts that
case. Repair had also buffered some memory outputs at the far end of a
265 um wire, so memory outputs whose loads lie more than 150 um away get a
``sg13g2_buf_4`` at the pin (158 nets). A later run still failed on
``u_tu0/m_axi_wdata[53]`` at 637 fF against 600 fF, a translated-bus net that
runs 1.22 mm unbuffered to its east port, so that repair keeps a 40%
capacitance margin.

Hold
----

Hold is repaired after the tree and again on global routes, with a margin of
0.05 ns and delay cells barred. The setup repair after the tree pads hold
with 21 delay cells of its own; barring them there cost 430 buffers more
(7.0% of the cell area against 6.4%). Most hold buffers are ``sg13g2_buf_1``
chains on port paths, whose budgets start at 0 ns, and on scan data inputs
between registers of different clock-gate branches.

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Count
     - Area (um2)
   * - buffers
     - 3,489
     - 26,349
   * - delay cells
     - 21
     - 305
   * - total, share of 414,893 um2 of cells
     - 3,510
     - 26,654 (6.4%, limit 8%)

Results
-------

Setup is at the slow corner, hold at the fast corner. Cell area leaves out
fill and counts the top's own cells only. Utilization is the floorplan
check's figure: cells and macros over the core less the partitions.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - placed, ideal clocks
     - +0.854
     - 0
     - -0.704
     -
     -
     - 340,173 (51.7%)
   * - clock tree and repair
     - +0.624
     - 0
     - +0.050
     -
     -
     - 361,871
   * - global route and repair
     - +0.847
     - 0
     - +0.052
     - 0
     -
     - 408,162
   * - routed, extracted
     - +0.577
     - 0
     - +0.038
     -
     - 0
     - 414,893 (54.2%)
   * - sign-off
     - +0.267
     - 0
     - +0.008
     -
     -
     -

.. list-table::
   :header-rows: 1

   * - Figure
     - First complete run
     - Final run
   * - sign-off setup, hold (ns)
     - +0.652, +0.045
     - +0.267, +0.008
   * - sign-off electrical
     - 15 of 19
     - 19 of 19
   * - global-route overflow before detailed routing
     - 9 tracks on 8 edges
     - 0
   * - router DRC
     - 0
     - 0
   * - hold cells, share of cell area
     - 2,538, 4.7%
     - 3,510, 6.4%
   * - utilization
     - 53.8%
     - 54.2%

Sign-off on the routed DEF and GDS, with ``--only
slack,electrical,clocks``::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8.695 setup_slack_ns=0.26679 hold_slack_ns=0.008133
    SIGNOFF PARTIAL smmu (not signed off): 3 passed

Its worst setup path runs from the walker's slot state to
``u_arbiter.data_wdata[7]``, whose last ``sg13g2_nand2_1`` drives 109 fF with
a 1.01 ns slew. Its worst hold path is the port path from ``scan_in[18]``.
The flow's own extraction reads both about 0.3 ns and 0.03 ns better. The
clock figures are 2.56 ns of mean latency at the slow corner, 0.31 ns of
skew, 0.18 ns of port skew and 87 ps of worst clock-pin slew.

Open items
----------

The sign-off groups placement, routing, antenna, grid, power, IR drop, DRC,
LVS and levels were not run on this layout, nor the stricter antenna deck
that sees the partitions' own wires in the merged GDS. The flat run above is
a one-off session, not a script of the project. Shift mode
was repaired only through the functional constraints, and sign-off passed it.
Utilization rose from 51.7% after placement to 54.2%, within the 3 points
allowed, mostly by hold buffers and the 20,788 um2 of antenna diodes. The
hold repair at global route added between 2,135 and 3,870 buffers from run to
run, with small changes of layer adjustment or of where the diodes start
before legalization, and the 8% limit had less than one point of room in the
worst of those runs.

Partition alignment and margins
-------------------------------

The partition's views were first written on the flow's lowered cut
resistances. Written again on the kit's values (commit f033ff6), their clock
latency rose by 0.05 ns, and the rebuilt top came out with its tree in another
shape. The tree builder took the views' latency into account only roughly,
and the partitions' registers were clocked 0.21 to 0.26 ns ahead of the
top's at the slow corner::

    FAIL  partition registers against the top's, func slow u_tu0 -0.255, u_tu1 -0.250, u_tu2 -0.227, u_tu3 -0.209 ns (within 0.174 ns)
    PASS  hold buffers, smmu                           7.97% of 418667 um2 (under 8%; 4468 hold* buffers ...)

Every path from a partition into the top then needed hold buffers. The tree
script now reads the partition's mean register latency, which the view step
writes beside each view, and puts ``sg13g2_buf_4`` buffers just south of each
partition's clock pin until its registers are within half a buffer of the
top's. Two buffers went ahead of ``u_tu0`` and ``u_tu1`` and one ahead of the
others, and the hold buffers fell to 3.1%. Flat timing and sign-off then read
a hold miss on the ``scan_in`` port paths at the fast corner, 20 endpoints in
all::

    fail hold/func/fast_1p32V_m40C: -0.032292 ns (at least 0), scan_in[18] to u_fault_writer.w_axi_awaddr[10]$_DFF_P_/SCD; 20 of 8826 endpoints miss

The tree step had repaired them to its margin of 0.05 ns on placement
estimates, and routing moved the capturing registers' clocks by up to
0.08 ns. The top's hold margin was raised to 0.1 ns. The next run broke the
slew limit on one macro data input (0.5965 ns against 0.5952 ns), driven
through an antenna diode that came after the repair at global route, so that
repair's slew margin was raised from 20 to 30%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 33a2096)
     - Views on the kit's cut resistances
     - Aligned, margins raised (commit f033ff6)
   * - sign-off setup, slow
     - +0.267 ns
     - not run
     - +0.246 ns
   * - sign-off hold, fast
     - +0.008 ns
     - not run
     - +0.028 ns
   * - flat hold, fast
     - +0.002 ns
     - not run
     - +0.028 ns
   * - partitions' registers against the top's, slow
     - -0.090 to -0.007 ns
     - -0.255 to -0.209 ns
     - -0.029 to +0.060 ns
   * - macro clock advance, slow
     - 1.122 ns
     - 0.997 ns
     - 0.969 ns
   * - hold buffers
     - 3,489 and 21 delay cells, 6.42%
     - 4,468, 7.97%
     - 2,153, 4.02%
   * - utilization, final
     - 54.2%
     - 54.4%
     - 53.8%

Each rebuild of the top from its placement took about 70 s on eight threads.
The sign-off figures of the last column are from ``--only
slack,electrical,clocks``, and the whole runs of both levels on this layout
are recorded in the sign-off records.

The walk caches' band in the recovery towards release 1.1
---------------------------------------------------------

The band between ``u_walk_cache_l1`` and ``u_walk_cache_l2`` (y = 470 to 533
um) is the top's tightest area since the translated buses take Metal4 and
Metal5 (commit ff67318). Both caches' pin edges face it, and the bus of
``u_tu0`` crosses it at the height of its partition pins. Each rebuild of the
top places its logic anew, and the detailed route of the top closed on some
rebuilds and not on others. Each row below is one build with six threads, in
the working checkout or a worktree of the named commit:

.. list-table::
   :header-rows: 1

   * - Build
     - Global route overflow (tracks)
     - Detailed route
   * - commit ff67318, 2 um SRAM straps
     - 603
     - closed over the antenna rounds (70 iterations)
   * - 1 um SRAM straps alone
     - 312
     - closed (41 iterations)
   * - commit 6d8ba6c, partitions kept early
     - 273
     - closed (36 iterations)
   * - ff67318 with the partitions kept early, 2 um straps
     - 488
     - 1,398 violations left, extraction stopped
   * - commit 875a43a, register tree delayed
     - 288
     - 3 violations left after the antenna rounds, extraction stopped
   * - commit 890bd82, split buffer round the macro column
     - 309
     - 1,096 violations left; with 1,200 s of new starts a call, 853, then
       1,065 after an antenna round, and the run was stopped
   * - commit 79e6ff8, 875a43a with 1,200 s of new starts a call
     - 288
     - the same three violations left; the time limit did not extend the
       route, which ended as too slow to gain

A soft placement blockage over the band, tried on the layout of the last row,
left global placement exactly as it was (the same wire length to the tenth
of a micron), and was not kept. The congestion report of the band lists the
walk caches' data and address nets (``u_walker.wc1_wdata``,
``u_walker.wc1_addr``) with repair buffers on the buses, at 25 to 28 tracks
of capacity and 3 over in each gcell at its west end.

The three violations of commits 875a43a and 79e6ff8 are Metal5 shorts at the
north edge of ``u_walk_cache_l1``, all on one net::

    violation type: Short
        srcs: net:net10320 net:net18705
        bbox = (2909.5300, 468.2000) - (2910.1450, 468.4000) on Layer Metal5

Three further calls of the router on that database, with seeds 1 to 3, left
the same three. With the wires of the four nets that the report names
cleared and routed again incrementally, one call closed the route with no
violation. ``flow/smmu/post_detail_route.tcl`` now does this after the
flow's antenna rounds, up to three times (``SMMU_ROUTE_CALLS``). It reads the
router's report and stops on a missing or unreadable one.

The split buffer round the macro column (commit 890bd82) is taken back,
because its layout did not route. The branch that it was for still crosses
``u_walk_cache_l1`` and ``u_stream_cache`` from the band to the leaf south of
them, and reached 0.321 ns at the slow corner on commit 6d8ba6c's layout
against the 0.25 ns clock-path limit.

The layout of commit 840cd0b, built with six threads in a worktree, routed
with this step (three violations on four nets, then none), passed the repair
on extracted wires and the floorplan checks, and was held to the top's own
targets (``make smmu-targets``)::

    PASS  hold buffers, smmu                           3.17% of 395860 um2 (under 8%; 1578 hold* buffers and 0 delay cells, 12563 um2)
    PASS  macro clock advance, func slow               0.944 ns ahead of the top's registers (plan 0.90 to 1.20 ns)
    FAIL  clock-pin slew, func slow                    worst 0.312 ns at clkbuf_leaf_5_memory_clock/A (limit 0.250 ns, ...)
    FAIL  clock-pin slew, func fast                    worst 0.259 ns at clkbuf_leaf_5_memory_clock/A (limit 0.250 ns, ...)

Its top routes 24,198 cells (395,860 um2), so the design holds 113,738. The
kit-update ECO and the sign-off runs were not made on it.

What filled the band, and the fix
---------------------------------

The routed DEF of commit 840cd0b's top was cut across the band at x = 2,400,
2,600, 2,800 and 3,000 um, counting the nets whose wires cross each cut
between y = 470 and 533 um. Metal5 carried 121 to 146 of them at each cut and
Metal3 32 to 125, and most of the Metal5 wires belonged to translated-bus nets
that ran from a repeater in the band to a port buffer on the east edge. The
band held 324 repeaters of the buses: 60 after the placement repair, the rest
from the repair after the clock tree. Cells covered about 9% of the band's
rows, so the band was short of tracks, not of sites. A repeater's ideal point
on a bus lies over the macros, and legalization moved it into the nearest
rows, which are the band's; its wires then ran along the band instead of
over the macros.

``flow/smmu/bus_repeaters.tcl`` (commit 708e063) moves each cell of a
translated bus that stands inside the macro column, between the macros, to
the nearer side of the column at its own height, after the placement repair,
after the repair that follows the clock tree and after the repair on global
routes. A bus cell is a buffer or an inverter of the chains that
``bus_layers.tcl`` follows from the partitions' ``m_axi`` pins; port buffers
stay at their ports. On the layout of commit 7fe8b6d, built with six threads,
the three steps moved 703, 667 and 230 cells (170 mm, 157 mm and 2.1 mm in
all). The band then holds 171 repeaters, nearly all of them on the walk
caches' own read data, and the cuts read:

.. list-table:: Nets crossing the walk caches' band, routed top
   :header-rows: 1

   * - Cut at x (um)
     - Commit 840cd0b, Metal3 / Metal5
     - Commit 7fe8b6d, Metal3 / Metal5
   * - 2,400
     - 125 / 139
     - 111 / 131
   * - 2,600
     - 63 / 121
     - 49 / 115
   * - 2,800
     - 32 / 134
     - 21 / 109
   * - 3,000
     - 95 / 146
     - 57 / 121

The top's global route ends with 72 tracks of overflow against 315, and the
detailed route closes in the flow's own passes, with nothing left for the
step that routes the nets of leftover shorts again. The kit-update ECO's
stand-ins, which had left 786 to 3,677 violations in the band, now route with
none (record Kit-update ECO on the signed-off layouts, section Recovered
layouts of release 1.1).

The split buffer round the macro column came back with this change (commit
f8c7733). On that commit's layout the memory branch that had read 0.312 ns is
no longer over the limit, and the worst clock pin reads 0.232 ns at the slow
corner. On the layout of commit cd18ef0, whose partition has a new clock tree,
the worst clock pin lay on the top's register tree, where one gated clock's
root buffer drove three buffers up to 670 um away and the farthest reached
0.261 ns. Commit
98773e9 splits the register tree's branches between buffers whose estimated
slew is over 0.18 ns, as the memory tree's are. Eight branches were split on
that commit's layout, where the top's worst clock pin read 0.223 ns at the
slow corner, and seven on the layout of commit 7fe8b6d, where it reads
0.188 ns. A bound of
0.12 ns, the memory tree's, split 133 branches and made the register tree
0.8 ns longer, so it was not kept.
