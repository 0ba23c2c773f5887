Top sign-off
============

Release 1.2
-----------

Release 1.2 (commit 4f77425) signs off the top on the original kit with
``signoff/smmu.toml`` and after the kit update with ``signoff/smmu-eco.toml``.
Both runs were made by ``make signoff`` on a fresh clone with an empty build
folder and six threads, under the release bars (``--release``) (record
Sign-off build from a clean checkout, section Release 1.2). The verdict on the
original kit::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  crossings    7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  placement    3 of 3 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 296 s
    PASS  corners      12 of 12 items passed, 297 s
    PASS  electrical   19 of 19 items passed, 297 s
    PASS  slack        45 of 45 items passed, 297 s
    PASS  bench        16 of 16 items passed, 351 s
    PASS  rtl          6 of 6 items passed, 357 s
    PASS  gatesim      24 of 24 items passed, 410 s
    PASS  coverage     3 of 3 items passed, 418 s
    PASS  routing      6 of 6 items passed, 420 s
    PASS  power        4 of 4 items passed, 422 s
    PASS  clocks       16 of 16 items passed, 501 s
    PASS  constrained  19 of 19 items passed, 502 s
    PASS  exceptions   3 of 3 items passed, 502 s
    PASS  sdc          23 of 23 items passed, 504 s
    PASS  macros       19 of 19 items passed, 573 s
    PASS  ir           2 of 2 items passed, 603 s
    PASS  drc          3 of 3 items passed, 679 s
    PASS  lvs          13 of 13 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 765 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_hit_translations_per_cycle=1 bench_workload_from_ns=8283 bench_workload_to_ns=16979 bench_utlb_hit_cycles=3 bench_stlb_hit_cycles=7 synth_cells=10196 die_area_um2=6.5613e+06 core_area_um2=6.3715e+06 cell_area_um2=4.3499e+05 wire_length_um=4.6184e+06 power_mw=64.239 period_ns=8.695 setup_slack_ns=0.63387 hold_slack_ns=0.091952 timed_endpoints=21118 exceptions=16 excepted_endpoints=1358 max_delays_ns=48.695
    SIGNOFF PASS smmu: 31 passed; not applicable: frozen, rebuilt, faults

After the kit update the run ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 236 s
    PASS  slack        45 of 45 items passed, 259 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS smmu-eco: 32 passed; not applicable: rebuilt, faults

with setup +0.588 ns and hold +0.084 ns, 66.897 mW on the workload run and 474,881 um2 of cells.

Release 1.1
-----------

Release 1.1 (commit 87a5a75) signs off the top on the original kit with
``signoff/smmu.toml`` and after the kit update with ``signoff/smmu-eco.toml``.
Both runs were made by ``make signoff`` on a fresh clone with an empty build
folder and six threads, under the release bars (``--release``), and took
18 and 16 minutes (record Sign-off build from a clean checkout, section
Release 1.1). The verdict on the original kit::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  placement    3 of 3 items passed, 266 s
    PASS  grid         7 of 7 items passed, 300 s
    PASS  antenna      1 of 1 items passed, 323 s
    PASS  bench        16 of 16 items passed, 337 s
    PASS  parasitics   3 of 3 items passed, 337 s
    PASS  electrical   19 of 19 items passed, 339 s
    PASS  crossings    7 of 7 items passed, 339 s
    PASS  slack        45 of 45 items passed, 340 s
    PASS  corners      12 of 12 items passed, 340 s
    PASS  clocks       16 of 16 items passed, 563 s
    PASS  exceptions   3 of 3 items passed, 567 s
    PASS  constrained  19 of 19 items passed, 577 s
    PASS  coverage     3 of 3 items passed, 602 s
    PASS  sdc          23 of 23 items passed, 606 s
    PASS  routing      6 of 6 items passed, 627 s
    PASS  power        4 of 4 items passed, 652 s
    PASS  rtl          6 of 6 items passed, 652 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  lvs          13 of 13 items passed, 839 s
    PASS  macros       19 of 19 items passed, 844 s
    PASS  gatesim      24 of 24 items passed, 848 s
    PASS  drc          3 of 3 items passed, 922 s
    PASS  mutants      2 of 2 items passed, 1090 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS smmu: 31 passed; not applicable: frozen, rebuilt, faults

After the kit update the same checks pass, and ``frozen`` with them::

    SIGNOFF PASS smmu-eco: 32 passed; not applicable: rebuilt, faults

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - Original kit
     - After the kit update
   * - setup slack, slow corner
     - +0.468 ns
     - +0.604 ns
   * - hold slack, fast corner
     - +0.072 ns
     - +0.061 ns
   * - clock latency (mean arrival, slow corner)
     - 2.46 ns
     - 2.44 ns
   * - clock skew, and skew at port registers
     - 0.32 and 0.13 ns
     - 0.35 and 0.15 ns
   * - utilization as the command counts it
     - 78.3%
     - 78.7%
   * - routed cells
     - 24,000
     - 25,992
   * - standard-cell area
     - 391,018 um2
     - 419,856 um2
   * - power on the workload run
     - 62.783 mW
     - 65.461 mW
   * - static IR drop, worst rail, against 2%
     - 0.17% (1.98 mV)
     - 0.17% (2.09 mV)
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants caught, of all and in control
     - 93.3%, 90%
     - 93.3%, 90%

The command times the top by the partition's Liberty views, not flat. Flat
timing of both levels' netlists and parasitics is the project's own check
``smmu-flat-timing``, which gave setup +0.715 / +0.341 ns and hold +0.063 /
+0.062 ns in the same build, the first below release 1.0's +0.064 ns (record
Target checks and flat timing, section Release 1.1). The DRC run leaves out
the kit's extra rules, as the release bars do above 10,000 cells, and these
ran on the same layouts with no marker (record The kit's extra DRC rules,
section Release 1.1). Four mutants survive, numbers 1, 11, 101 and 104, of
the draw since the clear change, whose reasons are in the record of the
mutant survivors. ``lock`` and ``record`` pass, so
the locked limits compare and every figure equals the sign-off record, which
the working checkout's whole runs renewed from the same sources.

Release 1.0
-----------

Release 1.0 (commit 563542f) signs off the top on the original kit with
``signoff/smmu.toml`` and after the kit update with ``signoff/smmu-eco.toml``.
Both runs were made by ``make signoff`` on a fresh clone with an empty build
folder and four threads, under the release bars (``--release``), and each took
23 minutes (record Sign-off build from a clean checkout, section Release 1.0).
The verdict on the original kit::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed
    SIGNOFF PASS smmu: 31 passed; not applicable: frozen, rebuilt, faults

After the kit update the same checks pass, and ``frozen`` with them::

    SIGNOFF PASS smmu-eco: 32 passed; not applicable: rebuilt, faults

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - Original kit
     - After the kit update
   * - setup slack, slow corner
     - +1.031 ns
     - +1.306 ns
   * - hold slack, fast corner
     - +0.060 ns
     - +0.049 ns
   * - static IR drop, worst rail, against 2%
     - 0.17% (2.04 mV)
     - 0.18% (2.14 mV)
   * - power on the workload run
     - 69.1 mW
     - 71.7 mW
   * - clock latency, skew and skew at port registers, slow corner
     - 2.46, 0.38 and 0.15 ns
     - 2.46, 0.36 and 0.14 ns
   * - utilization as the command counts it (cells, taps, macros and partitions over the core)
     - 78.9%
     - 79.4%
   * - routed cells of the top
     - 29,046
     - 31,432
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants caught, of all and in control
     - 96.7%, 90%
     - 96.7%, 90%

The command times the top by the partition's Liberty views, not flat. Flat
timing of both levels' netlists and parasitics is the project's own check
``smmu-flat-timing``, which gave setup +0.548 / +0.248 ns and hold +0.064 /
+0.033 ns in the same build (record Target checks and flat timing). The DRC
run leaves out the kit's extra rules, as the release bars do above 10,000
cells, and these ran on the same layouts with no marker (record The kit's
extra DRC rules). Three mutants survive, numbers 10, 101 and 104, whose
reasons are in the record of the mutants. ``lock`` and ``record`` pass, so
the locked limits compare and every figure equals the sign-off record
(``runs/signoff.csv``).

History
-------

The runs below came before the release, and their figures are superseded by
those above.

First run
~~~~~~~~~

The first whole sign-off run of the top was made on the routed top and the
routed partition at commit d16eca7, with twelve threads. Its verdict is SIGNOFF
PASS, and its figures are recorded in the project's sign-off record
(``runs/signoff.csv``). The partition's own run on the same RTL and GDS also
gave SIGNOFF PASS, which the check ``levels`` requires.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smmu: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.267 ns
   * - hold slack, fast corner
     - +0.008 ns
   * - static IR drop
     - 0.17% against 2%
   * - power on the workload run
     - 70.2 mW
   * - clock skew at port registers
     - 0.36 ns
   * - utilization as the command counts it (cells, taps, macros and partitions over the core)
     - 78.6%

The top was timed by the partition's Liberty views as the command does for a
hardened block, not flat. The hold margin of +0.008 ns was on the
``scan_in[18]`` input port path. A flat check across the hierarchy had not yet
been scripted, and was the next run to make. The DRC run left out the extra
rules, as a release of this size does.

Later runs
~~~~~~~~~~

After the partitions' registers were aligned with the top's and the hold and
slew margins raised (commit f033ff6), the top was rebuilt and passed a whole
run again in ``make signoff`` from a clean checkout at commit a0c051a: setup
+0.246 ns, hold +0.028 ns, IR drop 0.17%, power 70.0 mW (record Sign-off build
from a clean checkout). That run renewed the sign-off record.
