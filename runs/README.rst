Runs
====

Each row is a run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with ideal clocks and placement parasitics, and hold is the
worst of the slow and fast corners, until the clock tree is built. Overflow is
the global router's share of the die that asks for more than 115% of its
tracks. Area is the placed standard-cell area. A dash means that the stage
was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `synthesis <synthesis.rst>`_
     - f161cc5
     - both
     - synthesis
     - see record
     - see record
     - -
     - -
     - -
     - 363,229 / 226,689
   * - `partition placement <smmu_tu/placement.rst>`_, first
     - 5c03299
     - ``smmu_tu``
     - placement, setup repair
     - +0.87
     - 0
     - +0.28
     - not run
     - -
     - 468,948
   * - partition placement, 116 rows
     - 624e2d5
     - ``smmu_tu``
     - placement, setup repair
     - +0.61
     - 0
     - +0.09
     - 1.9%
     - -
     - at 58.1% utilization
   * - partition placement, 17 micro-TLB entries
     - f161cc5
     - ``smmu_tu``
     - placement, setup repair
     - +0.54
     - 0
     - +0.09
     - not run
     - -
     - 474,478
   * - `top placement <smmu/placement.rst>`_, run 13
     - b7973b4
     - ``smmu``
     - placement, setup repair
     - +0.26
     - 0
     - -0.65
     - 3%
     - -
     - 357,834
   * - top placement, run 14 (new macro field)
     - 624e2d5
     - ``smmu``
     - placement, setup repair
     - +1.06
     - 0
     - -0.62
     - 1.2%
     - -
     - at 51.8% utilization
   * - top placement, run 15 (17 micro-TLB entries)
     - f161cc5
     - ``smmu``
     - placement, setup repair
     - +0.56
     - 0
     - -0.62
     - not run
     - -
     - 342,942

The top's hold misses are on the macros' data inputs, which the clock tree
meets by clocking the macros early. No run has reached the clock tree,
routing or DRC yet.
