Power
=====

The sign-off power check takes the activity of the testbench's workload run
(``test=workload``), times it on the final netlist with its parasitics at the
typical corner (1.20 V, 25 C) and writes the power of every instance. At the top
the run lasts 20.6 us, from reset through the 512-cycle clear, the warm-up
misses and the 1,000-cycle window of sustained hits to the end of traffic. The
four partitions are not timed there. Each one is counted with the power of the
partition's own run, so the top's figure is its own logic, the 11 SRAMs and
four times the partition.

``make power-groups`` reads each configuration's instance table and report
(``flow/check/power_groups.py``) and sums the instances in these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
   * - clock tree
     - buffers and inverters that the tree builder and the memory tree put in
       (``clkbuf_*``, ``memory_clock_*``, ``u_tuK_clock_delay*``)
   * - registers and clock gates
     - flip-flops and clock-gate cells, by master
   * - SRAMs
     - the 11 macros
   * - partitions
     - the four ``smmu_tu`` instances at the top, from the partition run's
       report, split into dynamic and leakage power as that run splits it
   * - other logic
     - every other instance, including repair, hold, port, tie, fill and
       antenna cells

The script fails on a missing or unreadable file, a row that it can't parse and
a total, a dynamic or leakage sum, or an SRAM and partition sum that differs
from the report by more than 0.1%. The target also writes two faulty tables
from the top's (``tests/cases/checks/power_bad_tables.py``), one with an SRAM
at twice its power and one with a row cut short, and reads a missing report.
Each of the three must fail::

    caught  power_total: FAIL  power groups, smmu: total 70.1341 mW against 69.0785 mW in the report, off by more than 0.1%
    caught  power_row: FAIL  power groups, smmu: Unreadable: .../cut_row.tsv line 62445 has 4 fields: FILLER_407_2205	sg13g2_fill_8	0.0	0.0
    caught  power_missing: FAIL  power groups, .../missing.json: FileNotFoundError: [Errno 2] No such file or directory

Release 1.0
-----------

The figures below are from the sign-off runs of release 1.0 (commit 563542f),
read with ``make power-groups POWER_RUNS=... POWER_TABLE=instances.tsv`` from
the copies of those runs' instance tables and reports. Every check of the
script passed on all four configurations.

.. list-table:: Dynamic power (internal and switching), mW
   :header-rows: 1

   * - Group
     - ``smmu_tu``
     - ``smmu``
     - ``smmu_tu-eco``
     - ``smmu-eco``
   * - clock tree
     - 2.330
     - 2.627
     - 2.433
     - 2.728
   * - registers and clock gates
     - 6.428
     - 1.744
     - 6.447
     - 1.747
   * - SRAMs
     - -
     - 16.234
     - -
     - 16.234
   * - partitions
     - -
     - 46.685
     - -
     - 48.909
   * - other logic
     - 2.913
     - 1.754
     - 3.347
     - 2.023
   * - total
     - 11.671
     - 69.044
     - 12.227
     - 71.640

.. list-table:: Leakage power, uW
   :header-rows: 1

   * - Group
     - ``smmu_tu``
     - ``smmu``
     - ``smmu_tu-eco``
     - ``smmu-eco``
   * - clock tree
     - 0.6
     - 0.5
     - 0.6
     - 0.5
   * - registers and clock gates
     - 3.6
     - 2.3
     - 3.6
     - 2.3
   * - SRAMs
     - -
     - 3.0
     - -
     - 3.0
   * - partitions
     - -
     - 25.5
     - -
     - 27.9
   * - other logic
     - 2.1
     - 3.0
     - 2.8
     - 4.0
   * - total
     - 6.4
     - 34.3
     - 7.0
     - 37.6

The totals are 11.678, 69.079, 12.234 and 71.678 mW, as the reports give them.
Leakage is below 0.1% at both levels, because the run is at 25 C. At the top
the partitions take 67.6% and the SRAMs 16.24 mW (23.5%), while the top's own
clock tree, registers and logic take 6.1 mW together. In the partition the
registers and clock gates take 55%. The kit update adds 0.56 mW to each
partition and 0.37 mW to the top's own logic, mostly in other logic and the
clock tree, where banned cells were replaced by larger ones.

Each SRAM's power is almost all from the cycles in which it is enabled. A tag
macro takes 2.00 mW, a data macro 1.06 mW, the stream-table cache 1.48 mW and
each walk cache 1.27 mW. The clear after reset enables each of them on 512 of
the run's 2,372 cycles, against 129 lookup reads of each shared-TLB macro and
32 reads of each walk cache. The four macros of each kind are therefore within
0.1% of each other, and the stream-table cache is above the walk caches by its
125 lookup reads.
