Sign-off build from a clean checkout
====================================

Release 1.4
-----------

``make signoff`` was run on a fresh clone of commit d81ac3f, the release
commit, in the project's folder beside the locked limits, with an empty
``build/`` folder, six threads and an empty home folder::

    make THREADS=6 signoff SIGNOFF_FLAGS=--release
    make THREADS=6 handoff-eco
    make THREADS=6 handoff

It synthesized the mended RTL at both levels, took both to GDS, applied the
kit update, ran the sign-off command under the release bars on the four
configurations, and ran every own check before and after the update::

    SIGNOFF PASS smmu_tu: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS smmu: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS smmu_tu-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS smmu-eco: 32 passed; not applicable: rebuilt, faults
    SCAN SHIFT PASS smmu_tu: 4 chains of 1308 to 1308 flops, 2872 shift cycles
    SCAN SHIFT PASS smmu: 21 chains of 91 to 1308 flops, 3310 shift cycles on clk and pclk in turn
    RESET CHECK PASS smmu_tu: 14 control outputs known in each of 1000 cycles after a 100 ns reset
    RESET CHECK PASS smmu: 48 control outputs known at each clk and pclk edge for 1000 clk cycles after a 100 ns reset
    GATE SIM FAULTS PASS: all 11 faulty inputs rejected
    PASS  flat setup, func slow                        WNS +0.379 ns, TNS 0.000 ns
    PASS  flat hold, func fast                         worst +0.053 ns, TNS 0.000 ns
    PASS  utilization, smmu_tu placed                  61.0% (plan 58% +- 3 points; cells 496284 um2, ...)
    PASS  clock-pin slew, func slow                    worst 0.209 ns at u_tu0/u_s_aw.spare_valid$_DFFE_PN0P_/CLK ...
    PASS  strict antenna: .../build/smmu/final/smmu.gds, smmu: 0 markers, 31 rules run, 0 with markers (19.7 min, ...)
    PASS  strict antenna: .../build/eco/smmu/final/smmu.gds, smmu: 0 markers, 31 rules run, 0 with markers (17.9 min, ...)
    PASS  spares kept from the start layout, smmu      2865 spares at the start, 0 missing, 0 moved or changed, 0 added
    eco checks passed
    make signoff passed

It ended with ``make signoff passed`` after 114 minutes, and ``make
handoff-eco`` and ``make handoff`` then built both sets, whose manifest
checks passed. Every bad-input case of the checks was caught. Under the
release bars nothing may be open, and no row is pending. ``lock`` and
``record`` pass in each run: every recorded figure equals that of the
working checkout's ``--record`` runs of commit 359e438. The merged GDS of
the top before and after the kit update are byte for byte those of the
working build, on which the kit's extra DRC rules found 0 markers (record
The kit's extra DRC rules, section The layout of the mended RTL).

Commit f2af052, after the release commit, adds two cases to the top's
``test=collide`` and changes no layout.

Release 1.3
-----------

``make signoff`` was run on a fresh clone of commit ccfeea1, the release
commit, in the project's folder beside the locked limits, with an empty
``build/`` folder, six threads and an empty home folder::

    make THREADS=6 signoff SIGNOFF_FLAGS=--release
    make THREADS=6 handoff-fix

It synthesized both levels, release 1.2's fault-queue writer for the top's
base layers, took them to GDS, applied the kit update, checked the rebuilt
top's base layers against release 1.2's digest, synthesized the fixed RTL on
the updated kit and made the metal-only fix. It then ran the sign-off command
under the release bars on ``smmu_tu``, ``smmu_tu-eco`` and ``smmu-fix``, and
the partition's own checks before and after the update, the counts of the
kit update, and every own check on the fixed top, with the base digest, the
changed registers, paths and masks, the spare checks and the bad inputs of
the new checks among them::

    SIGNOFF PASS smmu_tu: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS smmu_tu-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS smmu-fix: 33 passed; not applicable: rebuilt
    SCAN SHIFT PASS smmu_tu: 4 chains of 1305 to 1307 flops, 2870 shift cycles
    SCAN SHIFT PASS smmu: 21 chains of 91 to 1307 flops, 3308 shift cycles on clk and pclk in turn
    RESET CHECK PASS smmu_tu: 14 control outputs known in each of 1000 cycles after a 100 ns reset
    RESET CHECK PASS smmu: 48 control outputs known at each clk and pclk edge for 1000 clk cycles after a 100 ns reset
    GATE SIM FAULTS PASS: all 11 faulty inputs rejected
    PASS  base layers against release-1.2-base.txt     125136 components (fill 94852, spare 2865, macro 15, other 27404), 1460 rows
    PASS  changed registers                          9, as the patch names: u_fault_writer.fq_prod[0] ... u_fault_writer.irq
    PASS changed paths meet setup and hold in every scene
    PASS  changed masks, smmu                          masks Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 changed, on 7 layer/datatype pairs, all allowed
    PASS  strict antenna: .../build/fix/smmu/final/smmu.gds, smmu: 0 markers, 31 rules run, 0 with markers (16.3 min, ...)
    figure: spares used by the fix, smmu: 4 members: spare_c017_nor2 spare_c017_mux2 spare_c017_inv0 spare_c017_a21oi
    PASS  spare reach, smmu                            89.5 um at (3138.7, 1914.6), ...
    PASS  spares kept from the start layout, smmu      2865 spares at the start, 0 missing, 0 moved or changed, 0 added
    result PASS
    eco checks passed
    fix checks passed
    make signoff passed
    smmu: 14 files and 3 sources match the manifest, commit ccfeea1
    smmu: smmu.gds undated, 4 smmu_tu, 4 RM_IHPSG13_1P_512x64_c2_bm_bist, 4 RM_IHPSG13_1P_512x32_c2_bm_bist, 3 RM_IHPSG13_1P_256x64_c2_bm_bist, no empty cell but the 8 of the kit's GDS

It ended with ``make signoff passed`` after 65 minutes, and ``make
handoff-fix`` then built the release 1.3 set in under a minute. Both levels'
folders matched their manifests, the top's with the patch and the mask list
among its 14 files. Every bad-input case of the checks was caught, those of
the base digest, the changed registers and the changed masks among them
(``make fix-bad-inputs``). The partition's spare checks and the counts of the
kit update (0 banned left, 0.46% and 4.29% changed) ran as at release 1.2.

The fixed top's merged GDS of this run is byte for byte the one on which the
kit's extra DRC rules found 0 markers (sha256 ``57cfc17e36621134``...,
record The kit's extra DRC rules, section Release 1.3's fixed top). Under
the release bars nothing may be open, and no row is pending. ``lock`` and
``record`` pass in each run: every recorded figure equals that of the
working checkout's ``--record`` runs.

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - ``smmu_tu``
     - ``smmu_tu-eco``
     - ``smmu-fix``
   * - setup slack, slow corner (ns)
     - +0.291
     - +0.397
     - +0.588
   * - hold slack, worst corner (ns)
     - +0.044
     - +0.047
     - +0.084
   * - cell area (um2)
     - 514,417
     - 537,369
     - 474,881
   * - power on the workload run (mW)
     - 11.643
     - 12.197
     - 66.897

Release 1.2
-----------

``make signoff`` was run on a fresh clone of commit 4f77425, the release
commit, in the project's folder beside the locked limits, with an empty
``build/`` folder, six threads and an empty home folder::

    make THREADS=6 signoff SIGNOFF_FLAGS=--release
    make THREADS=6 handoff-eco
    make THREADS=6 handoff

It synthesized both levels, took them to GDS with their spare cells, applied
the kit update to them, ran the sign-off command under the release bars on the
four configurations, then every own check on the original layouts and on the
ECO's, the spare checks among them, and ended with ``make signoff passed``
after 86 minutes. Both hand-off sets then built with their manifests (``make
handoff-eco`` in 37 s and ``make handoff`` in 25 s), and each set's check
against its manifest passed, the count of partitions and SRAMs in each merged
GDS with it. Both netlists of each set hold the spares: 960 in the
partition's and 2,865 in the top's own::

    SIGNOFF PASS smmu_tu: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS smmu: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS smmu_tu-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS smmu-eco: 32 passed; not applicable: rebuilt, faults
    SCAN SHIFT PASS smmu_tu: 4 chains of 1305 to 1307 flops, 2870 shift cycles
    SCAN SHIFT PASS smmu: 21 chains of 91 to 1307 flops, 3308 shift cycles on clk and pclk in turn
    RESET CHECK PASS smmu_tu: 14 control outputs known in each of 1000 cycles after a 100 ns reset
    RESET CHECK PASS smmu: 48 control outputs known at each clk and pclk edge for 1000 clk cycles after a 100 ns reset
    GATE SIM FAULTS PASS: all 11 faulty inputs rejected
    PASS  strict antenna: .../build/smmu/final/smmu.gds, smmu: 0 markers, 31 rules run, 0 with markers (15.6 min, ...)
    PASS  strict antenna: .../build/eco/smmu/final/smmu.gds, smmu: 0 markers, 31 rules run, 0 with markers (14.7 min, ...)
    PASS  spare reach, smmu_tu                         82.0 um at (7.7, 444.1), ...
    PASS  spare reach, smmu                            89.5 um at (3138.7, 1914.6), ...
    PASS  spares kept from the start layout, smmu_tu   960 spares at the start, 0 missing, 0 moved or changed, 0 added
    PASS  spares kept from the start layout, smmu      2865 spares at the start, 0 missing, 0 moved or changed, 0 added
    result PASS   (counts of both levels: 0 banned left, 0.46% and 4.29% changed)
    eco checks passed
    make signoff passed
    smmu: smmu.gds undated, 4 smmu_tu, 4 RM_IHPSG13_1P_512x64_c2_bm_bist, 4 RM_IHPSG13_1P_512x32_c2_bm_bist, 3 RM_IHPSG13_1P_256x64_c2_bm_bist, no empty cell but the 8 of the kit's GDS

Each check line above came out of the original layouts' checks and again out
of the ECO's, except the antenna, spare-place and count lines, and every
bad-input case of the checks was caught. Under the release bars nothing may
be open, and no row is pending. ``lock`` and ``record`` pass in each run, so
every recorded figure of the four reports equals that of the working
checkout's runs of commits 9a6171b and 1ad345d, which renewed the record: the
layouts rebuilt the same with six threads.

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - ``smmu_tu``
     - ``smmu``
     - ``smmu_tu-eco``
     - ``smmu-eco``
   * - setup slack, slow corner (ns)
     - +0.291
     - +0.634
     - +0.397
     - +0.588
   * - hold slack, worst corner (ns)
     - +0.044
     - +0.092
     - +0.047
     - +0.084
   * - cell area (um2)
     - 514,417
     - 434,986
     - 537,369
     - 474,881
   * - power on the workload run (mW)
     - 11.643
     - 64.239
     - 12.197
     - 66.897

The metal-only trial is not part of ``make signoff``. It ran on the working
checkout's layouts, whose runs renewed the record (record Metal-only ECO
trial), and again in the release build after the hand-off sets::

    make THREADS=6 smmu_tu-metal smmu-metal
    signoff run -j 6 --out build/signoff/smmu_tu-metal signoff/smmu_tu-metal.toml
    signoff run -j 8 --out build/signoff/smmu-metal signoff/smmu-metal.toml

Both trials took the same spares and inputs as in the working checkout::

    trial: spare_c000 inverter pair in front of _19210_/A2 on fanout100_0_5_out, setup slack 5.529 ns, 7.1 um away
    trial: spare_c001 inverter pair in front of rebuffer15787/A on net15783, setup slack 5.058 ns, 29.6 um away
    PASS  frozen       3 of 3 items passed, 82 s
    SIGNOFF PASS smmu_tu-metal: 30 passed; not applicable: macros, rebuilt, levels, faults
    PASS  frozen       3 of 3 items passed, 120 s
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 4.7488e+05, recorded as 4.2026e+05 (within 8.41e+03)
            fail power_mw: 66.897, recorded as 65.461 (within 1.31)
    SIGNOFF FAIL smmu-metal (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The release commit's record still held the rows of the top's first trial, on
the scratch layouts, because the working run of ``smmu-metal`` renewed them
only after that commit (commit 9c92150). Every figure of the release build's
``smmu-metal`` run equals the renewed rows (setup +0.588 ns, hold +0.084 ns,
474,881 um2, 66.897 mW), and every other check passed, ``frozen`` and
``equiv`` among them.

Release 1.1
-----------

``make signoff`` was run on a fresh clone of commit 87a5a75, the release
commit, in the project's folder beside the locked limits, with an empty
``build/`` folder, six threads and an empty home folder::

    make THREADS=6 signoff SIGNOFF_FLAGS=--release
    make THREADS=6 handoff-eco
    make THREADS=6 handoff

It synthesized both levels, took them to GDS, applied the kit update to them,
ran the sign-off command under the release bars on the four configurations,
then every own check on the original layouts and on the ECO's, and ended with
``make signoff passed`` after 105 minutes. Both hand-off sets then built with
their manifests (``make handoff-eco`` in 38 s and ``make handoff`` in 23 s),
and each set's check against its manifest passed, the count of partitions and
SRAMs in each merged GDS with it::

    SIGNOFF PASS smmu_tu: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS smmu: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS smmu_tu-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS smmu-eco: 32 passed; not applicable: rebuilt, faults
    SCAN SHIFT PASS smmu_tu: 4 chains of 1305 to 1307 flops, 2870 shift cycles
    SCAN SHIFT PASS smmu: 21 chains of 91 to 1307 flops, 3308 shift cycles on clk and pclk in turn
    RESET CHECK PASS smmu_tu: 14 control outputs known in each of 1000 cycles after a 100 ns reset
    RESET CHECK PASS smmu: 48 control outputs known at each clk and pclk edge for 1000 clk cycles after a 100 ns reset
    GATE SIM FAULTS PASS: all 11 faulty inputs rejected
    PASS  strict antenna: .../build/smmu/final/smmu.gds, smmu: 0 markers, 31 rules run, 0 with markers (17.9 min, ...)
    PASS  strict antenna: .../build/eco/smmu/final/smmu.gds, smmu: 0 markers, 31 rules run, 0 with markers (16.0 min, ...)
    result PASS   (counts of both levels: 0 banned left, 0.52% and 0.76% changed)
    eco checks passed
    make signoff passed
    smmu: smmu.gds undated, 4 smmu_tu, 4 RM_IHPSG13_1P_512x64_c2_bm_bist, 4 RM_IHPSG13_1P_512x32_c2_bm_bist, 3 RM_IHPSG13_1P_256x64_c2_bm_bist, no empty cell but the 8 of the kit's GDS

Each check line above came out of the original layouts' checks and again out
of the ECO's, except the antenna and count lines, and every bad-input case of
the checks was caught. Under the release bars nothing may be open, and no row
is pending. ``lock`` and ``record`` pass in each run. Every figure of the four
reports equals that of the working checkout's runs of the same sources, which
renewed the record (the partition's on the build of commit 98773e9, the
top's on that of commit 0f3da08), so the layouts rebuilt the same with six
threads.

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - ``smmu_tu``
     - ``smmu``
     - ``smmu_tu-eco``
     - ``smmu-eco``
   * - setup slack, slow corner (ns)
     - +0.100
     - +0.468
     - +0.380
     - +0.604
   * - hold slack, worst corner (ns)
     - +0.058
     - +0.072
     - +0.063
     - +0.061
   * - static IR drop, worst rail
     - 0.06%
     - 0.17%
     - 0.08%
     - 0.17%
   * - routed cells
     - 22,386
     - 24,000
     - 24,408
     - 25,992
   * - cell area (um2)
     - 499,069
     - 391,018
     - 522,241
     - 419,856
   * - power, typical corner (mW)
     - 11.356
     - 62.783
     - 11.945
     - 65.461

The flat-timing check passed in the same build with hold +0.063 ns on the
original kit, which is above 0 but below release 1.0's +0.064 ns, a target of
release 1.1 that stays open (record Target checks and flat timing, section
Release 1.1).

Release 1.0
-----------

``make signoff`` was run on a fresh clone of commit 563542f, the release
commit, in the project's folder beside the locked limits, with an empty
``build/`` folder, four threads and an empty home folder::

    make THREADS=4 signoff SIGNOFF_FLAGS=--release
    make THREADS=4 handoff-eco
    make THREADS=4 handoff

It synthesized both levels, took them to GDS, applied the kit update to them,
ran the sign-off command under the release bars on the four configurations,
then every own check on the original layouts and on the ECO's, and ended with
``make signoff passed`` after 114 minutes. Both hand-off sets then
built with their manifests (``make handoff-eco`` in 31 s and ``make handoff``
in 21 s), and each set's check against its manifest passed. The extra DRC rules of the tops ran
in the working checkout on the same layouts (record The kit's extra DRC rules).

::

    SIGNOFF PASS smmu_tu: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS smmu: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS smmu_tu-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS smmu-eco: 32 passed; not applicable: rebuilt, faults
    SCAN SHIFT PASS smmu_tu: 4 chains of 1305 to 1307 flops, 2870 shift cycles
    SCAN SHIFT PASS smmu: 21 chains of 91 to 1307 flops, 3308 shift cycles on clk and pclk in turn
    RESET CHECK PASS smmu_tu: 14 control outputs known in each of 1000 cycles after a 100 ns reset
    RESET CHECK PASS smmu: 48 control outputs known at each clk and pclk edge for 1000 clk cycles after a 100 ns reset
    GATE SIM FAULTS PASS: all 11 faulty inputs rejected
    PASS  strict antenna: .../build/smmu/final/smmu.gds, smmu: 0 markers in 0 rules (18.6 min, ...)
    PASS  strict antenna: .../build/eco/smmu/final/smmu.gds, smmu: 0 markers in 0 rules (18.9 min, ...)
    result PASS   (counts of both levels: 0 banned left, 0.23% and 2.57% changed)
    eco checks passed
    make signoff passed

Each line above came out of the original layouts' checks and again out of
the ECO's, except the antenna and count lines, and every bad-input case of
the checks was caught.

Under the release bars nothing may be open, and no row is pending. ``lock``
and ``record`` pass in each run: the locked limits compare, and every recorded
figure equals the record that the working checkout renewed from the same
sources. Every figure of the four reports equals that of the working
checkout's runs, and every file of both hand-off sets has the digest of the
working checkout's sets but the two GDS files, whose headers carry the date of
their writing. The release bars leave the kit's extra DRC rules out at the
top, as for any release of over 10,000 cells::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - ``smmu_tu``
     - ``smmu``
     - ``smmu_tu-eco``
     - ``smmu-eco``
   * - setup slack, slow corner (ns)
     - +0.353
     - +1.031
     - +0.364
     - +1.306
   * - hold slack, worst corner (ns)
     - +0.044
     - +0.060
     - +0.060
     - +0.049
   * - static IR drop, worst rail
     - 0.06%
     - 0.17%
     - 0.07%
     - 0.18%
   * - routed cells
     - 22,843
     - 29,046
     - 24,877
     - 31,432
   * - power, typical corner (mW)
     - 11.7
     - 69.1
     - 12.2
     - 71.7

Run with the slew limits
------------------------

A clean-checkout ``make signoff`` of commit 92cbb28, the first with the slew
limits, gave SIGNOFF PASS on all four configurations, but failed in the own
checks after the ECO: the clock-slew check found the memory tree's pin
``clkbuf_leaf_8_memory_clock/A`` at 0.280 ns against the 0.25 ns limit. The
memory tree was rebuilt for it (record Slew limits, section Memory clock
tree). That run's log was not kept.


Second run, with the kit-update ECO
-----------------------------------

``make signoff`` was run again on a fresh clone of commit 257faba, which adds
the ECO to it, with an empty ``build/`` folder and eight threads. It built
both levels, applied the kit update to them (``make eco``), ran the sign-off
command on the four configurations, then every own check on the original
layouts and on the ECO's, and ended with ``make signoff passed`` after
53 minutes::

    SIGNOFF PASS smmu_tu: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS smmu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS smmu_tu-eco: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    SIGNOFF PASS smmu-eco: 30 passed; not applicable: lock, rebuilt, faults, record
    result PASS   (counts of smmu_tu: 0 banned left, 0.24% changed)
    result PASS   (counts of smmu: 0 banned left, 1.61% changed)
    make signoff passed

Every figure equals that of the build in the working checkout, where the
locked limits compare (LOCK PASS) and the ECO's runs are recorded in the
record of the ECO. The run renewed the sign-off record with the same values.

First run
---------

``make signoff`` was run on a fresh clone of commit a0c051a, with an empty
``build/`` folder, eight threads and an empty home folder::

    make THREADS=8 signoff SIGNOFF_FLAGS=--record

It synthesized both levels, took the partition and then the top to GDS, wrote
the partition's views between them, ran the sign-off command on the partition
and then on the top, and ran the project's own checks with their bad-input
cases. Every step passed, and the run ended with ``make signoff passed`` after
24 minutes. ``--record`` renewed the sign-off record (``runs/signoff.csv``),
because the top's cell area had moved by 3% since the first record, so the
check ``record`` reports the figures as written. The clone has no locked
limits beside it, so ``lock`` was not applicable there. It passes in the
working checkout (``signoff lock``: LOCK PASS). The layouts and every figure
equal those of the build in the working checkout from the same sources.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after (min)
     - Result
   * - synthesis of both levels
     - 0.1
     - 15,949 and 10,153 cells
   * - partition to GDS, its floorplan check and views
     - 1.2
     - router DRC 0
   * - top to GDS and its floorplan check
     - 2.4
     - router DRC 0
   * - sign-off of ``smmu_tu``
     - 9.8
     - SIGNOFF PASS
   * - sign-off of ``smmu``
     - 22.0
     - SIGNOFF PASS
   * - own checks and their bad-input cases
     - 24.3
     - all pass, 28 bad inputs rejected

Verdict lines of the partition::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    N/A   macros       the layout holds no macro
    PASS  structure    7 of 7 items passed, 14 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  equiv        5 of 5 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  crossings    2 of 2 items passed, 47 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  bench        14 of 14 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  corners      12 of 12 items passed, 80 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        42 of 42 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  lvs          8 of 8 items passed, 222 s
    PASS  rtl          5 of 5 items passed, 222 s
    PASS  clocks       10 of 10 items passed, 240 s
    PASS  exceptions   3 of 3 items passed, 240 s
    PASS  constrained  19 of 19 items passed, 240 s
    PASS  sdc          20 of 20 items passed, 241 s
    PASS  routing      6 of 6 items passed, 306 s
    PASS  power        3 of 3 items passed, 328 s
    PASS  gatesim      22 of 22 items passed, 349 s
    PASS  ir           2 of 2 items passed, 361 s
    PASS  mutants      2 of 2 items passed, 409 s
    PASS  drc          3 of 3 items passed, 437 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.c
    SIGNOFF PASS smmu_tu: 27 passed; not applicable: lock, froze

Verdict lines of the top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  crossings    7 of 7 items passed, 59 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  placement    3 of 3 items passed, 145 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  bench        15 of 15 items passed, 220 s
    PASS  parasitics   3 of 3 items passed, 228 s
    PASS  electrical   19 of 19 items passed, 229 s
    PASS  corners      12 of 12 items passed, 229 s
    PASS  slack        45 of 45 items passed, 229 s
    PASS  rtl          6 of 6 items passed, 256 s
    PASS  gatesim      22 of 22 items passed, 351 s
    PASS  clocks       16 of 16 items passed, 440 s
    PASS  constrained  19 of 19 items passed, 441 s
    PASS  exceptions   3 of 3 items passed, 442 s
    PASS  power        4 of 4 items passed, 444 s
    PASS  sdc          21 of 21 items passed, 460 s
    PASS  coverage     3 of 3 items passed, 461 s
    PASS  routing      6 of 6 items passed, 463 s
    PASS  macros       19 of 19 items passed, 465 s
    PASS  ir           2 of 2 items passed, 482 s
    PASS  drc          3 of 3 items passed, 622 s
    PASS  lvs          13 of 13 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 729 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.c
    SIGNOFF PASS smmu: 29 passed; not applicable: lock, frozen, 

Own checks::

    SCAN SHIFT PASS smmu_tu: 4 chains of 1305 to 1307 flops, 2870 shift cycles
    SCAN SHIFT PASS smmu: 21 chains of 91 to 1307 flops, 3308 shift cycles on clk and pclk in turn
    RESET CHECK PASS smmu_tu: 14 control outputs known in each of 1000 cycles after a 100 ns reset
    RESET CHECK PASS smmu: 48 control outputs known at each clk and pclk edge for 1000 clk cycles after a 100 ns reset
    PASS  flat setup, func slow                        WNS +0.345 ns, TNS 0.000 ns
    PASS  flat hold, func fast                         worst +0.028 ns, TNS 0.000 ns
    PASS  utilization, smmu_tu placed                  58.3% (plan 58% +- 3 points; ...)
    PASS  utilization, smmu placed                     51.7% (plan 52% +- 3 points; ...)
    PASS  channels between partitions                  u_tu0-u_tu1 56.70, u_tu1-u_tu2 56.70, u_tu2-u_tu3 56.70 um (at most 60), widest 56.70 um
    PASS  hold buffers, smmu_tu                        1.22% of 508460 um2 (under 8%; 827 hold* buffers and 0 delay cells, 6185 um2)
    PASS  hold buffers, smmu                           4.02% of 402634 um2 (under 8%; 2153 hold* buffers and 0 delay cells, 16195 um2)
    PASS  macro clock advance, func slow               0.969 ns ahead of the top's registers (plan 0.90 to 1.20 ns)
    PASS  partition registers against the top's, func slow u_tu0 +0.055, u_tu1 +0.060, u_tu2 -0.029, u_tu3 -0.028 ns (within 0.174 ns)
    GATE SIM FAULTS PASS: all 11 faulty inputs rejected

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``smmu_tu``
     - ``smmu``
   * - setup slack, slow corner
     - +0.183 ns
     - +0.246 ns
   * - hold slack, worst corner
     - +0.046 ns
     - +0.028 ns
   * - flat timing of the top, setup / hold
     - -
     - +0.345 / +0.028 ns
   * - static IR drop
     - 0.07% (limit 1%)
     - 0.17% (limit 2%)
   * - power on the workload run
     - 11.9 mW
     - 70.0 mW
   * - lines / branches covered
     - 99.7% / 99.4%
     - 99.5% / 99.1%
   * - clock latency, skew, port skew (sign-off's figures)
     - 1.46, 0.21, 0.07 ns
     - 2.64, 0.29, 0.15 ns

Not run here: the stricter antenna deck of the kit with diodes counted only
where they stand (see the top's route record), the kit's extra DRC rules at
the top, which the configuration leaves out above 10,000 cells, and any
check of the typical corner beyond what the sign-off command runs.
