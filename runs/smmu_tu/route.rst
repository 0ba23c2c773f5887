Partition clock tree and routing
================================

The placed partition (``3_6_place_repair_timing``, 58.3% utilization, WNS
+0.61 ns on ideal clocks) was taken through the clock tree, global route,
antenna repair, detailed route, fill and the GDS merge as the ``route`` flow
variant (``make smmu_tu-final``). The routed database, DEF and GDS are
``build/smmu_tu/final/smmu_tu.{odb,def,gds}``, and ``make smmu_tu-views``
writes the abstract and the three Liberty views from that database.

.. image:: routed.png

Clock tree
----------

The first tree buffered the root every 160 um. On this 1,872 um wide outline
that gave 18 levels and 2,947 buffers, most of them driving one to three
loads, and raised utilization from 58.3% to 64.8%::

    [INFO CTS-0016]     Fanout distribution for the current clock = 1:221, 2:558, 3:526, 4:336, ...
    [INFO CTS-0901]  Latency 2454.7 - 2558.6 ps, skew 103.9 ps, largest slew at a register 82.7 ps

Trials on the same placement built the same tree with a limit of 600 um as
with none, while 200 and 400 um added levels, and a leaf diameter of 60 um
split the clusters further. The tree now takes at most 8 sinks a leaf, root buffers
at 600 um at most, ``sg13g2_buf_4`` to ``sg13g2_buf_16`` and a skew bound of
150 ps. The 92 clock gates remain branch points, each with its own subtree::

    [INFO CTS-0016]     Fanout distribution for the current clock = 1:2, 2:3, 3:12, 4:26, 5:41, 6:100, 7:143, 8:409..
    [INFO CTS-0901]  Latency 1423.7 - 1526.6 ps, skew 102.9 ps, largest slew at a register 103.1 ps

.. list-table::
   :header-rows: 1

   * - Root buffer distance
     - Buffers
     - Levels
     - Latency, slow (ns)
     - Utilization
     - Hold cells after the tree
   * - 160 um, 60 um leaves
     - 2,947
     - 18
     - 2.45 to 2.56
     - 64.8%
     - 256
   * - 600 um
     - 1,000
     - 8
     - 1.42 to 1.53
     - 61.1%
     - 89

On the routed, extracted partition the registers' clock arrivals span 1.22 to
1.54 ns at the slow corner and 0.53 to 0.67 ns at the fast corner, with early
and late derates. ``report_clock_skew`` reads 1.3 ns because it counts the
clock pins of the gates, which are clocked about a nanosecond ahead of their
registers.

Global route
------------

With the adjustments that served on a flat IHP block (Metal2 0.65, Metal3
0.15 without Metal5, 0.15 above, Metal1 0.3), the global route ended 591
tracks over the adjusted capacity, and Metal3 at 0.5 ended 25,218 over.
Metal3 is the only open horizontal layer of the partition, and the traffic of
this wide outline runs east and west, while Metal4 stayed 20% used. The
remaining overflow sat on the south edge near x = 810 um, where the link nets
run west from their pins, and in the middle of the core.
An annealing pass for routability before the global route and lighter
adjustments on the horizontal layers brought it down to a few tracks. Padding
the cells of the crowded gcells only moved the overflow.

.. list-table::
   :header-rows: 1

   * - Adjustments, Metal1 to Metal4
     - Placement spread
     - Overflow (tracks)
   * - 0.3, 0.65, 0.5, 0.15
     - no
     - 25,218
   * - 0.3, 0.65, 0.15, 0.15
     - no
     - 591
   * - 0.3, 0.65, 0.15, 0.15
     - yes
     - 268
   * - 0.2, 0.5, 0.05, 0.15
     - yes
     - 4

The overflow is counted against the adjusted capacity. Every crowded gcell
still had free tracks::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The stage then repairs on global-route parasitics. Setup read -0.39 ns before
that repair and +0.37 ns after it.

Hold and antennas
-----------------

Hold is repaired after the tree with a margin of 0.03 ns and again on the
global routes. Delay cells are barred from both repairs, because the kit
update bans them. With them allowed, the second repair used 95 delay cells
and resized 72 input buffers into delay cells. Buffers alone closed hold, so
no delay cell remains. The partition holds 827 hold buffers (6,185 um2, 1.2%
of the cell area against the 8% target).

The repair on global routes also took out the input buffer of
``m_axi_arready``, which the sign-off electrical check flagged::

    FAIL  electrical   18 of 19 items passed, 48 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_arready

Any switching port that meets logic without a buffer or inverter now gets a
``sg13g2_buf_4`` again after each repair, kept from later repair by
``set_dont_touch``. Antenna repair after the global route added 146 diodes
with a 30% ratio margin, and the detailed router cured the rest.

Results
-------

Figures are at the slow corner for setup and at the fast corner for hold.
Runtimes are wall time on 6 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Utilization
     - Runtime
   * - placed, ideal clocks
     - +0.61
     - 0
     - +0.09
     - 1.9% over 115%
     -
     - 58.3%
     -
   * - clock tree and repair
     - +0.328
     - 0
     - +0.037
     -
     -
     - 61.1%
     - 11 s
   * - global route and repair
     - +0.365
     - 0
     - +0.042
     - 3 tracks
     -
     - 62.3%
     - 10 s
   * - detailed route and fill
     -
     -
     -
     -
     - 0
     - 62.5%
     - 19 s
   * - routed, extracted
     - +0.368
     - 0
     - +0.012
     -
     - 0
     - 62.5%
     - 6 s with GDS
   * - sign-off
     - +0.183
     - 0
     - +0.046
     -
     -
     -
     - 117 s

The routed partition has 22,812 cells without fill (508,460 um2), of which
1,000 are clock buffers and 205 antenna diodes, and 1,856 mm of signal wire.
The flow's static analysis reads 0.12% drop on VDD and 0.14% on VSS.

Sign-off on the routed DEF and GDS, with ``--only
slack,electrical,clocks``, passed all three groups::

    PASS  electrical   19 of 19 items passed, 49 s
    PASS  slack        42 of 42 items passed, 49 s
    PASS  clocks       10 of 10 items passed, 116 s
    figures: period_ns=8.695 setup_slack_ns=0.1828 hold_slack_ns=0.045842

Its worst setup path runs from the micro-TLB key register through the tag
compare to the ``m_axi_`` AR request register. The mean clock arrival is
1.46 ns at the slow corner, the register skew 0.21 ns, the port skew 0.07 ns
and the worst clock-pin slew 70 ps. A second run with ``--only
placement,routing,antenna,grid`` also passed.

Views
-----

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - slow
     - +0.368
     - +0.072
   * - fast
     - +1.621
     - +0.025
   * - typical
     - +1.129
     - +0.051

Each view is written in its own session from the routed database with
extracted parasitics and a propagated clock, so its arcs include the tree's
insertion delay (``m_axi_arvalid`` leaves 2.49 ns after ``clk`` at the slow
corner and 1.05 ns at the fast corner).

Open items
----------

The global-route overflow is 3 tracks against the adjusted capacity, not zero.
The detailed router closed with no violation. DRC and LVS of the GDS, power
and IR drop at sign-off, the crossing, equivalence and gate-level checks, and
flat timing with the top were not run on this layout. The extracted hold
slack of this flow at the fast corner (+0.012 ns) is below the 0.03 ns
margin, while sign-off reads +0.046 ns.
