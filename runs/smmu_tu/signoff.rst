Partition sign-off
==================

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

The sign-off command's utilization counts the clock tree, the repair buffers
and the hold buffers added after placement, so it reads higher than the
placed figure of the floorplan check (58.3%). The IR drop is fed at the
partition's Metal5 supply pins with ideal supplies, as the command does for a
block; the top's own share is judged in its run. Two mutants survive: an
AxSIZE bit that no legal request on a 64-bit bus sets, and a micro-TLB
replacement pointer that leaves every result at the ports unchanged. The DRC
run left out the density rules.

Later runs
----------

The partition's layout was rebuilt from the frozen RTL in a clean checkout by
``make signoff`` at commit a0c051a, with the same figures, and passed a whole
run again (record Sign-off build from a clean checkout).
