Partition placement
===================

The partition was placed again from the current RTL (15,765 cells as
synthesized, 5,140 flops) with a core of 116 rows in place of 110, its link
pins moved to the east of its south edge, and the scan stitching shared with
the top. Figures are at the slow corner with ideal clocks and placement
parasitics, after setup repair and legal placement
(``3_6_place_repair_timing``).

Outline
-------

The outline script sizes the core from the netlist's cell area, the scan flops
and the growth that placement showed::

    outline: netlist cells 357540.2 um2, scan flops add 74608.1 um2
    outline: placed estimate (357540.2 + 74608.1) x 1.075 = 464559.5 um2
    outline: core 464559.5 / 0.58 = 800964.6 um2
    outline: core 116 rows x 3.78 = 438.48 um high, 3806 sites x 0.48 = 1826.88 um wide
    outline: die 1842.24 x 453.60 um, utilization 58.0%

The row count comes from the top's outline, which solves for the die that
meets the aspect and the utilization at once and prints the partition height
that this die wants. With this netlist it asks for 0.2 rows more than 116.

Pins
----

The ``miss_`` and ``fill_`` pins (156) lie in the east 600 um of the south
edge, and the clock, reset, test and scan pins in the 200 um west of them.
The top's link then leaves each channel at its east end, beside the corridor.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Congestion
   * - first placement, 110 rows
     - 1,960.32 x 430.92
     - 20,045
     - 58.0%
     - +0.87
     - 0
     - +0.28 / not run
     - not run
   * - 116 rows, link pins east
     - 1,842.24 x 453.60
     - 20,134
     - 58.1%
     - +0.61
     - 0
     - +0.29 / +0.09
     - 1.9%

The congestion figure is the share of the die whose global route asks for more
than 115% of its tracks. The worst spot is 1.31 times capacity, in the middle
of the partition near its south edge. The repair inserted no hold cells. The
worst setup path is a read-data input through the master skid register::

    Startpoint: m_axi_rdata[29] (input port clocked by clk)
    Endpoint: u_m_r.out_data[32]$_DFF_P_
                                         7.464   data arrival time
                                         0.608   slack (MET)

Views for the top
-----------------

``make smmu_tu-views`` writes the abstract and one Liberty view per corner
(slow, fast and typical) from the placed database, each corner in a session
of its own and from the constraints without the ports' driving cells. The
supply pins are the Metal5 straps. The partition is not routed yet, so the
views rest on placement parasitics and ideal clocks, and every top figure that
uses them is an estimate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - slow
     - +0.656
     - +0.266
   * - fast
     - +1.493
     - +0.081
   * - typical
     - +1.215
     - +0.146

Checks
------

The floorplan check passes on the placed partition, at 58.1% against 58% and
with all 156 link pins east of x = 1,105 um. Run on the first placement, whose
link pins were spread over the whole edge, it fails with 133 of 156 pins west
of that line. Clock tree, routing and the early sign-off run were not run on
this placement.
