Partition sign-off
==================

Release 1.2
-----------

Release 1.2 (commit 4f77425) signs off the partition on the original kit with
``signoff/smmu_tu.toml`` and after the kit update with ``signoff/smmu_tu-eco.toml``.
Both runs were made by ``make signoff`` on a fresh clone with an empty build
folder and six threads, under the release bars (``--release``) (record
Sign-off build from a clean checkout, section Release 1.2). The verdict on the
original kit::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 8 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 19 s
    PASS  equiv        5 of 5 items passed, 59 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    2 of 2 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  corners      12 of 12 items passed, 140 s
    PASS  slack        42 of 42 items passed, 140 s
    PASS  electrical   19 of 19 items passed, 140 s
    PASS  power        3 of 3 items passed, 164 s
    PASS  rtl          5 of 5 items passed, 176 s
    PASS  lvs          8 of 8 items passed, 186 s
    PASS  routing      6 of 6 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  bench        14 of 14 items passed, 213 s
    PASS  gatesim      22 of 22 items passed, 232 s
    PASS  ir           2 of 2 items passed, 240 s
    PASS  drc          3 of 3 items passed, 247 s
    PASS  constrained  19 of 19 items passed, 269 s
    PASS  exceptions   3 of 3 items passed, 269 s
    PASS  clocks       10 of 10 items passed, 269 s
    PASS  sdc          22 of 22 items passed, 270 s
    PASS  mutants      2 of 2 items passed, 281 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_utlb_hit_cycles=3 bench_hit_translations_per_cycle=1 bench_cycles=1596 synth_cells=15949 die_area_um2=8.4914e+05 core_area_um2=8.141e+05 cell_area_um2=5.1442e+05 wire_length_um=1.9031e+06 power_mw=11.643 period_ns=8.695 setup_slack_ns=0.29147 hold_slack_ns=0.04443 timed_endpoints=22242 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS smmu_tu: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

After the kit update the run ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 75 s
    PASS  slack        42 of 42 items passed, 76 s
    PASS  frozen       4 of 4 items passed, 80 s
    PASS  equiv        5 of 5 items passed, 168 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smmu_tu-eco: 30 passed; not applicable: macros, rebuilt, levels, faults

with setup +0.397 ns and hold +0.047 ns, 12.197 mW on the workload run and 537,369 um2 of cells.

Release 1.1
-----------

Release 1.1 (commit 87a5a75) signs off the partition on the original kit with
``signoff/smmu_tu.toml`` and after the kit update with ``signoff/smmu_tu-eco.toml``.
Both runs were made by ``make signoff`` on a fresh clone with an empty build
folder and six threads, under the release bars (``--release``), and took
7 and 7 minutes (record Sign-off build from a clean checkout, section
Release 1.1). The verdict on the original kit::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  equiv        5 of 5 items passed, 39 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  bench        14 of 14 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 100 s
    PASS  crossings    2 of 2 items passed, 100 s
    PASS  corners      12 of 12 items passed, 100 s
    PASS  electrical   19 of 19 items passed, 101 s
    PASS  slack        42 of 42 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  antenna      1 of 1 items passed, 107 s
    PASS  rtl          5 of 5 items passed, 158 s
    PASS  lvs          8 of 8 items passed, 234 s
    PASS  exceptions   3 of 3 items passed, 262 s
    PASS  constrained  19 of 19 items passed, 262 s
    PASS  clocks       10 of 10 items passed, 262 s
    PASS  sdc          22 of 22 items passed, 263 s
    PASS  routing      6 of 6 items passed, 301 s
    PASS  power        3 of 3 items passed, 316 s
    PASS  gatesim      22 of 22 items passed, 316 s
    PASS  ir           2 of 2 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 371 s
    PASS  drc          3 of 3 items passed, 414 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smmu_tu: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

After the kit update the same checks pass, and ``frozen`` with them::

    SIGNOFF PASS smmu_tu-eco: 30 passed; not applicable: macros, rebuilt, levels, faults

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - Original kit
     - After the kit update
   * - setup slack, slow corner
     - +0.100 ns
     - +0.380 ns
   * - hold slack, fast corner
     - +0.058 ns
     - +0.063 ns
   * - clock latency (mean arrival, slow corner)
     - 1.47 ns
     - 1.46 ns
   * - clock skew, and skew at port registers
     - 0.22 and 0.12 ns
     - 0.23 and 0.12 ns
   * - utilization as the command counts it
     - 61.3%
     - 64.1%
   * - routed cells
     - 22,386
     - 24,408
   * - standard-cell area
     - 499,069 um2
     - 522,241 um2
   * - power on the workload run
     - 11.356 mW
     - 11.945 mW
   * - static IR drop, worst rail, against 1%
     - 0.06% (0.77 mV)
     - 0.08% (0.95 mV)
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 99.7%, 99.4%
     - 99.7%, 99.4%
   * - mutants caught, of all and in control
     - 96.7%, 100%
     - 96.7%, 100%

``lock`` and ``record`` pass in both runs: the locked limits compare, and
every recorded figure equals the sign-off record that the working checkout's
whole runs renewed from the same sources. The partition's setup slack is
smaller than in release 1.0 (+0.353 ns), because the gated subtrees of its new
clock tree are rooted on ``sg13g2_buf_8``, which spreads the registers'
arrivals wider (record Power, section Release 1.1).

Release 1.0
-----------

Release 1.0 (commit 563542f) signs off the partition on the original kit with
``signoff/smmu_tu.toml`` and after the kit update with
``signoff/smmu_tu-eco.toml``. Both runs were made by ``make signoff`` on a
fresh clone with an empty build folder and four threads, under the release
bars (``--release``), and each took 9 minutes (record Sign-off build from a
clean checkout, section Release 1.0). The verdict on the original kit::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    N/A   macros       the layout holds no macro
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        5 of 5 items passed
    PASS  placement    3 of 3 items passed
    PASS  lvs          8 of 8 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS smmu_tu: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

After the kit update the same checks pass, and ``frozen`` with them::

    SIGNOFF PASS smmu_tu-eco: 30 passed; not applicable: macros, rebuilt, levels, faults

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - Original kit
     - After the kit update
   * - setup slack, slow corner
     - +0.353 ns
     - +0.364 ns
   * - hold slack, fast corner
     - +0.044 ns
     - +0.060 ns
   * - clock latency (mean arrival, slow corner)
     - 1.42 ns
     - 1.42 ns
   * - clock skew, and skew at port registers
     - 0.26 and 0.10 ns
     - 0.26 and 0.11 ns
   * - utilization as the command counts it (cells and taps over the core)
     - 62.3%
     - 65.2%
   * - routed cells
     - 22,843
     - 24,877
   * - power on the workload run
     - 11.7 mW
     - 12.2 mW
   * - static IR drop, worst rail, against 1%
     - 0.06% (0.73 mV)
     - 0.07% (0.89 mV)
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 99.7%, 99.4%
     - 99.7%, 99.4%
   * - mutants caught, of all and in control
     - 96.7%, 100%
     - 96.7%, 100%

The command's utilization counts the clock tree and the repair and hold
buffers added after placement, so it reads higher than the placed figure of
the floorplan check (58.7%). The IR drop is fed at the partition's Metal5
supply pins with ideal supplies, as the command does for a block, and the
top's own share is judged in its run. One mutant survives, number 15, whose
reason is in the record of the mutants. The DRC run leaves out the kit's extra
rules, as the release bars do above 10,000 cells, and the density rules.
``lock`` and ``record`` pass, so the locked limits compare and every figure
equals the sign-off record (``runs/signoff.csv``).

History
-------

The runs below came before the release, and their figures are superseded by
those above.

First run
~~~~~~~~~

The first whole sign-off run of the partition was made on the routed database
and GDS of the partition flow at commit 3e4c6c4, with four threads in 13 minutes.
Its verdict is SIGNOFF PASS, and its figures are recorded in the project's
sign-off record (``runs/signoff.csv``).

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  grid         7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          20 of 20 items passed
    PASS  crossings    2 of 2 items passed
    PASS  rtl          5 of 5 items passed
    PASS  bench        14 of 14 items passed
    PASS  lvs          8 of 8 items passed
    PASS  power        3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smmu_tu: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.183 ns
   * - hold slack, fast corner
     - +0.046 ns
   * - clock latency (mean arrival, slow)
     - 1.46 ns
   * - clock skew at port registers
     - 0.21 ns
   * - clock slew at register pins (typical)
     - 70 ps
   * - utilization (cells, taps and macros over the core)
     - 62.5%
   * - placed cells
     - 22,812
   * - power on the workload run
     - 11.9 mW
   * - static IR drop
     - 0.07% (0.87 mV), against 1%
   * - router violations, DRC markers
     - 0, 0
   * - coverage
     - 99.7% of lines, 99.4% of branches
   * - mutants caught
     - 96.7% of all, 95% in control

The placed figure of the floorplan check was then 58.3%. Two mutants
survived that run: an AxSIZE bit that no legal request on a 64-bit bus sets,
and a micro-TLB replacement pointer that leaves every result at the ports
unchanged. The DRC run left out the density rules.

Later runs
~~~~~~~~~~

The partition's layout was rebuilt from the frozen RTL in a clean checkout by
``make signoff`` at commit a0c051a, with the same figures, and passed a whole
run again (record Sign-off build from a clean checkout).
