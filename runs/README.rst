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

   * - `partition routing <smmu_tu/route.rst>`_
     - 4d1d3c7
     - ``smmu_tu``
     - GDS, sign-off timing checks
     - +0.18
     - 0
     - +0.05
     - 3 tracks
     - 0
     - 508,460
   * - `partition sign-off <smmu_tu/signoff.rst>`_
     - 3e4c6c4
     - ``smmu_tu``
     - whole sign-off, SIGNOFF PASS
     - +0.18
     - 0
     - +0.05
     - -
     - 0
     - 508,460
   * - `top routing <smmu/route.rst>`_
     - 7b9715e
     - ``smmu``
     - GDS, sign-off timing checks
     - +0.27
     - 0
     - +0.008
     - 0
     - 0
     - 414,893
   * - `top sign-off <smmu/signoff.rst>`_
     - d16eca7
     - ``smmu``
     - whole sign-off, SIGNOFF PASS
     - +0.27
     - 0
     - +0.008
     - -
     - 0
     - 414,893
   * - `gate-level scan shift and reset checks <gate_simulation.rst>`_
     - 29a68ff
     - both
     - routed netlists, all checks pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - `trial kit-update ECO <eco_trial.rst>`_, partition
     - 9509ada
     - ``smmu_tu``
     - ECO routed to GDS, own extraction
     - +0.202
     - 0
     - +0.057
     - -
     - 0
     - +4.9%
   * - trial kit-update ECO, top
     - 9509ada
     - ``smmu``
     - ECO routed to GDS, own extraction
     - +0.827
     - 0
     - +0.050
     - -
     - 0
     - +7.5%
   * - `flat timing and target checks <checks.rst>`_
     - 9ab25d0
     - both
     - routed, flat timing of the top
     - +0.407
     - 0
     - +0.002
     - -
     - -
     - -
   * - `top routing, partitions aligned <smmu/route.rst>`_
     - f033ff6
     - ``smmu``
     - GDS, sign-off timing checks
     - +0.25
     - 0
     - +0.028
     - 4 tracks
     - 0
     - 402,634
   * - `make signoff from a clean checkout <make_signoff.rst>`_, partition
     - a0c051a
     - ``smmu_tu``
     - whole sign-off, SIGNOFF PASS
     - +0.18
     - 0
     - +0.046
     - 3 tracks
     - 0
     - 508,460
   * - make signoff from a clean checkout, top
     - a0c051a
     - ``smmu``
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +0.25
     - 0
     - +0.028
     - 4 tracks
     - 0
     - 402,634
   * - `kit-update ECO <eco.rst>`_, partition
     - cee6018
     - ``smmu_tu-eco``
     - whole sign-off, SIGNOFF PASS
     - +0.23
     - 0
     - +0.063
     - -
     - 0
     - 532,897
   * - kit-update ECO, top
     - cee6018
     - ``smmu-eco``
     - whole sign-off, SIGNOFF PASS
     - +0.60
     - 0
     - +0.032
     - -
     - 0
     - 432,635
   * - `make signoff with the ECO <make_signoff.rst>`_
     - 257faba
     - all four
     - whole sign-off of both levels before and after the ECO, SIGNOFF PASS, own checks pass
     - +0.18 to +0.60
     - 0
     - +0.028 to +0.063
     - -
     - 0
     - -

   * - `make signoff from a clean checkout <make_signoff.rst>`_, slew limits
     - 92cbb28
     - all four
     - whole sign-off, SIGNOFF PASS; own check ``clock-pin slew`` failed after the ECO (0.280 ns)
     - +0.353 to +1.12
     - 0
     - +0.032 to +0.060
     - -
     - 0
     - -
   * - `memory-tree split <slew.rst>`_, ``make signoff SIGNOFF_FLAGS=--record``
     - e00eb51 to 563542f
     - all four
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +0.353 to +1.306
     - 0
     - +0.044 to +0.060
     - -
     - 0
     - 506,976 / 433,228
   * - `release 1.0 <make_signoff.rst>`_, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - 563542f
     - all four
     - whole sign-off under the release bars, SIGNOFF PASS, own checks pass, both hand-off sets built (114 min)
     - +0.353 to +1.306
     - 0
     - +0.044 to +0.060
     - -
     - 0
     - 506,976 / 433,228
   * - `metal-only ECO trial <metal_trial.rst>`_, on starts with spare cells put in by script
     - 7b07873
     - ``smmu_tu-metal``, ``smmu-metal``
     - inverter pair on spares routed to GDS, SIGNOFF PASS with frozen base layers
     - +0.380 / +0.604
     - 0
     - +0.063 / +0.061
     - -
     - 0
     - 522,647 / 420,262
   * - `spare cells <spares.rst>`_ and setup repair on the partition's routed wires
     - 034a28e
     - ``smmu_tu``
     - whole sign-off, SIGNOFF PASS but for the record, own target checks pass
     - +0.291
     - 0
     - +0.044
     - -
     - 0
     - 514,417
   * - `top with spare cells <slew.rst>`_, first layout
     - 6a66074
     - ``smmu``
     - sign-off ``slack`` and ``electrical`` pass; own clock-slew check fails at 0.259 and 0.260 ns
     - +0.367
     - 0
     - +0.077
     - -
     - -
     - -
   * - top with clock trunks on Metal4 and Metal5 and long branches driven apart
     - b30b0ae
     - ``smmu``
     - whole sign-off fails ``clocks``: 167 ps at the typical corner at one register
     - +0.484
     - 0
     - +0.079
     - -
     - 0
     - 432,257
   * - top with far registers moved to nearer leaves, hold margin 0.12 ns
     - 9a6171b
     - ``smmu``
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +0.634
     - 0
     - +0.092
     - -
     - 0
     - 434,986
   * - kit update with a 10% slew margin, ``--record`` runs of all four
     - 1ad345d
     - all four
     - whole sign-off, SIGNOFF PASS
     - +0.291 to +0.634
     - 0
     - +0.044 to +0.092
     - -
     - 0
     - 514,417 / 434,986
   * - `metal-only trial <metal_trial.rst>`_ on the post-update layouts
     - 3a91256
     - ``smmu_tu-metal``, ``smmu-metal``
     - whole sign-off with ``frozen`` base layers, pins and outline, SIGNOFF PASS
     - +0.397 / +0.588
     - 0
     - +0.047 / +0.084
     - -
     - 0
     - 537,369 / 474,881
   * - `release 1.2 <make_signoff.rst>`_, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - 4f77425
     - all four
     - whole sign-off under the release bars, SIGNOFF PASS, own checks pass, both hand-off sets built (86 min)
     - +0.291 to +0.634
     - 0
     - +0.044 to +0.092
     - -
     - 0
     - 514,417 / 434,986
   * - `release 1.3 fix <fix.rst>`_, metal-only stage on release 1.2's top after the kit update
     - 37950f7
     - ``smmu-fix``
     - whole sign-off with ``frozen`` base layers, pins, outline and Metal5 up, SIGNOFF PASS; extra DRC rules 0 markers
     - +0.588
     - 0
     - +0.084
     - -
     - 0
     - 474,881
   * - `release 1.3 <make_signoff.rst>`_, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - ccfeea1
     - ``smmu_tu``, ``smmu_tu-eco``, ``smmu-fix``
     - whole sign-off under the release bars, SIGNOFF PASS, own checks pass, hand-off set built (65 min)
     - +0.291 to +0.588
     - 0
     - +0.044 to +0.084
     - -
     - 0
     - 514,417 / 474,881
   * - `mended RTL <mends.rst>`_, first top layout
     - 08ad392
     - ``smmu``
     - floorplan check failed: utilization 55.2% with the partition 1,916.16 um wide
     - -
     - -
     - -
     - -
     - -
     - 398,181
   * - mended RTL, partition's routed repair with the frozen core width
     - 08ad392
     - ``smmu_tu``
     - routed repair stopped on 9 wiring faults (wire loops on spare tie nets)
     - +0.310
     - 0
     - +0.080
     - -
     - 0
     - 496,284
   * - mended RTL, both levels and the kit-update ECO
     - 08ad392
     - all four
     - partition SIGNOFF PASS; the top's own clock-pin slew check failed: 0.255 ns at ``clkbuf_3_5__f_memory_clock/A``, and its sign-off run was stopped
     - +0.155 (partition)
     - 0
     - +0.081 (partition)
     - -
     - 0
     - 526,758 / 434,200
   * - `mended RTL <mends.rst>`_ with long memory trunks split, ``--record`` runs of all four
     - 359e438
     - all four
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +0.155 to +0.573
     - 0
     - +0.076 to +0.103
     - -
     - 0
     - 526,758 / 434,200
   * - `release 1.4 <make_signoff.rst>`_, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - d81ac3f
     - all four
     - whole sign-off under the release bars, SIGNOFF PASS, own checks pass, both hand-off sets built (114 min)
     - +0.155 to +0.573
     - 0
     - +0.076 to +0.103
     - -
     - 0
     - 526,758 / 434,200

Until the clock trees were built, the top's hold misses were on the macros'
data inputs. The top's tree clocks the macros about 1.16 ns early at the slow
corner, which met them by skew. Slack in the routed rows is the sign-off
command's, from its own extraction.
