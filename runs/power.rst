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

SRAM enables
------------

The enables of the 11 macros were counted on the top's workload run with a
module bound into the testbench (``tests/cases/enables/smmu_enable_count.sv``,
``make sram-enables``), in the simulator, with the memories' own models. It
counts the macro pins in each cycle from the release of the core reset, and at
the way compare and the walk-cache compare it marks the reads whose data the
outcome depends on:

* a tag read, when the lookup reaches the compare with a valid stream entry
* a data read, when its way hits and no forwarded write takes its place
* a stream-table cache read, in every lookup that reaches the compare
* a level-2 walk-cache read, in every walk-cache lookup, and a level-1 read
  only when level 2 misses

For each word it also keeps whether it was last written by the clear or by a
fill, so that a used read shows which of the two it read. The module fails
when a use finds no read of its macro two cycles before.

The workload run has 2,363 counted cycles, 512 of them in the clear. The top
looked up 125 misses (14 of them missed in the stream-table cache, none hit in
the shared TLB) and 4 lookups again after stream-table fetches. It ran 32 walks,
whose 32 walk-cache lookups hit at level 2 in 28, and sent 32 translations to
the units. Before the change, at release 1.0's RTL, and after it (commit
f41fa01):

.. list-table:: Enables on the workload run
   :header-rows: 1

   * - Macro
     - Reads
     - Reads used
     - Clear writes, before
     - Clear writes, after
     - Other writes
   * - ``u_stlb_tag0`` to ``u_stlb_tag3``, each
     - 129
     - 115
     - 512
     - 512
     - 8
   * - ``u_stlb_data0`` to ``u_stlb_data3``, each
     - 129
     - 0
     - 512
     - 0
     - 8
   * - ``u_stream_cache``
     - 125
     - 125
     - 512
     - 256
     - 4
   * - ``u_walk_cache_l1``
     - 32
     - 4
     - 512
     - 256
     - 4
   * - ``u_walk_cache_l2``
     - 32
     - 32
     - 512
     - 256
     - 4
   * - all 11
     - 1,221
     - 621
     - 5,632
     - 2,816
     - 76

Two sets of enables were never used. The clear wrote every word of the four
data macros, but a data word is used only under a valid tag, and the only write
that sets a tag valid is a fill, which writes the data word of its way in the
same cycle. Over all twelve bench runs the data macros gave 222 hits, and none
of them read a word that the clear had written last. The clear also wrote each
256-word macro twice, once in each half of its 512 cycles, with no read in
between, because misses wait for the clear to end. In the twelve runs that
made 21,760 second writes to each of the three.

The clear now enables the tag macros in all 512 cycles and the stream-table
cache and the walk caches in the first 256, and leaves the data macros alone
(``smmu_arbiter``, ``smmu_walker``). It still takes 512 cycles with
``STATUS.CLEAR_BUSY`` set, and every lookup, walk and fill is as before. The
same counts over all twelve runs differ only in those clear writes. The
interface specification (section Clear sequencer) gives the new clear and
when each macro is enabled.

What remains unused is read ahead for the latency. Each lookup reads all four
data macros beside the tags, so that a shared-TLB hit reaches ``m_axi_`` seven
cycles after a micro-TLB hit would, and reading one data macro after the
compare would add a cycle to it. Each walk reads both walk caches at once, and
reading level 1 only after a level-2 miss would lengthen those walks for about
0.07 mW. Both stay. The read pin of an idle macro is left high, which is an
open item (below).

Expected power
~~~~~~~~~~~~~~

The layout was not rebuilt, so the change has no sign-off power figure yet.
The power check's SRAM figures of release 1.0 are matched within 1% when each
clock-pin energy of the macros' typical Liberty is weighted by the duty of the
enable pin and of the write pin, taken as independent. With the counts above
that gives these estimates:

.. list-table:: SRAM power on the workload run, estimated, mW
   :header-rows: 1

   * - Macro
     - Release 1.0, power check
     - Release 1.0, estimate
     - After, estimate
   * - tag macro, each
     - 2.000
     - 1.980
     - 1.980
   * - data macro, each
     - 1.056
     - 1.044
     - 0.260
   * - stream-table cache
     - 1.484
     - 1.467
     - 0.924
   * - walk cache, each
     - 1.266
     - 1.264
     - 0.713
   * - all 11
     - 16.237
     - 16.09
     - 11.31

The SRAMs should fall by about 4.8 mW, which takes the top from 69.08 to about
64.3 mW and the post-ECO top from 71.68 to about 66.9 mW. Counted cycle by
cycle with the Liberty energies of each access, the saving is 6.5 mW, so the
sign-off figure may fall by more than the estimate. The top's own logic changes
by little: synthesis gives 10,196 cells against 10,153 at release 1.0, and its
estimated worst slack is +0.48 ns against +0.27 ns.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/smmu.toml --only design,bench,mutants``
     - design 14 of 14, bench 16 of 16 items; mutants 28 of 30 caught (release
       1.0: 29) and 18 of 20 in control logic (as before); figures
       unchanged: one translation per cycle, micro-TLB hit 3 cycles, shared-TLB
       hit 7 more
   * - ``signoff run signoff/smmu.toml --only coverage``
     - lines 99.51% (1,014 of 1,019), branches 99.06% (423 of 427), the same
       points uncovered as at release 1.0
   * - all twelve bench runs in the four-state simulator with the count bound
       in, before and after
     - every run passes
   * - ``make synth-smmu equiv-synth-smmu``
     - the top's synthesized netlist is proved equal to the RTL
   * - ``make power-groups`` on release 1.0
     - every check passes on all four configurations, and the three faulty
       inputs fail

The new survivor is a draw on the changed line: the read enable of the level-2
walk cache inverted (``rtl/top/smmu_walker.sv``, ``wc2_enable``). The cache
is then read in idle cycles and not in a walk's lookup, so the level-2 compare
sees the word of an earlier access. The record of mutant survivors gives what
that changes, why no run of the testbench fails, and the test that catches it.

Open items
~~~~~~~~~~

* The SRAM wrappers in ``rtl/common`` tie ``A_REN`` to the inverse of the
  write pin, so a macro's read pin is high whenever its write pin is low, also
  in the cycles in which the macro is not enabled. By the Liberty energies
  that costs 0.31 to 0.35 pJ a cycle for each macro, an estimated 0.35 mW in
  all on the workload run. The RTL has not been changed for it.
* The layouts were rebuilt later (section Working build of release 1.1), but
  the gate-level simulations, the four-state reset check and the equivalence
  of a final netlist of the rebuilt layouts have not been run.
* In the four-state simulation the data words are unknown until their way is
  first filled, so a retry or fault fill can carry an unknown ``fill_ppn`` and
  ``fill_perm`` (93 fills in the workload run, none of them translations). The
  units read those fields only in translations, and every run passes, but no
  gate-level run with traffic has checked it.
* Top mutant 1 survives, as above.

Working build of release 1.1
----------------------------

The power check ran with ``signoff run --only`` (groups slack, power,
placement, routing, size, exceptions and constrained) on the layouts of
commit 6d8ba6c on the original kit, built with six threads. The partition is
the one of commit f9a1aa7, which later commits leave unchanged.

.. list-table:: ``smmu_tu``, power on the workload run, mW
   :header-rows: 1

   * - Group
     - Release 1.0
     - Working build
   * - clock tree
     - 2.330
     - 2.426
   * - registers and clock gates
     - 6.428
     - 6.482
   * - other logic
     - 2.913
     - 2.872
   * - total, with leakage
     - 11.678
     - 11.786

The partition takes 0.108 mW more than at release 1.0, against the target of
no more. Its clock tree has 1,056 buffers against 1,000, because the planned
fanout trees of the lookup and the shared reset ties moved the registers
before the tree was built; the other logic takes 0.04 mW less. No change has
been tried for it yet.

At the top the power check counts each partition with the power of the
partition's own whole run, which it needs to have passed. That run had not
been made, so this check counted the partitions as zero and gave the top's
own logic and the SRAMs alone:

.. list-table:: ``smmu``, power on the workload run, mW
   :header-rows: 1

   * - Group
     - Release 1.0
     - Working build
   * - SRAMs
     - 16.237
     - 11.454
   * - the top's own logic
     - 6.131
     - 6.002
   * - four partitions
     - 46.711
     - 47.144, four times the partition's run, not from the top's check
   * - total
     - 69.079
     - about 64.60

The SRAMs take 4.78 mW less, as the enable counts above predicted (11.31 mW
estimated). The top's total is an estimate until the power check reads it
with the partition's whole run.

Release 1.1
-----------

The figures below are from the whole sign-off runs that renewed the sign-off
record for release 1.1: the partition's on the build of commit 98773e9, whose
partition and its ECO later commits leave unchanged, and the top's on the
layouts of commit 0f3da08. ``flow/check/power_groups.py`` read each run's
instance table and report, and every check of the script passed on all four
configurations.

.. list-table:: Dynamic power (internal and switching), mW
   :header-rows: 1

   * - Group
     - ``smmu_tu``
     - ``smmu``
     - ``smmu_tu-eco``
     - ``smmu-eco``
   * - clock tree
     - 2.004
     - 2.481
     - 2.101
     - 2.582
   * - registers and clock gates
     - 6.452
     - 1.685
     - 6.482
     - 1.687
   * - SRAMs
     - -
     - 11.451
     - -
     - 11.451
   * - partitions
     - -
     - 45.399
     - -
     - 47.754
   * - other logic
     - 2.893
     - 1.734
     - 3.355
     - 1.951
   * - total
     - 11.350
     - 62.750
     - 11.939
     - 65.425

.. list-table:: Leakage power, uW
   :header-rows: 1

   * - Group
     - ``smmu_tu``
     - ``smmu``
     - ``smmu_tu-eco``
     - ``smmu-eco``
   * - clock tree
     - 0.4
     - 0.5
     - 0.4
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
     - 24.7
     - -
     - 27.0
   * - other logic
     - 2.1
     - 2.5
     - 2.7
     - 3.3
   * - total
     - 6.2
     - 32.8
     - 6.7
     - 36.0

The totals are 11.356, 62.783, 11.945 and 65.461 mW, as the reports give
them, against 11.678, 69.079, 12.234 and 71.678 mW in release 1.0. The SRAMs
take 11.45 mW against 16.23 mW, as the enable counts above predicted, since
the clear no longer enables the macros whose contents nothing reads. The
partition's clock tree takes 2.00 mW against 2.33 mW: the roots of its gated
subtrees are ``sg13g2_buf_8`` instead of ``sg13g2_buf_16`` (83 of them were
``sg13g2_buf_16`` before), and its leaves may use ``sg13g2_buf_2``, which took
0.42 mW off the working build's tree (1,056 buffers, 2.43 mW). The partition's registers and other logic stay
within 0.03 mW of release 1.0. The top's own clock tree, registers and logic
take 5.90 mW against 6.13 mW.

Release 1.2
-----------

The sign-off runs that renewed the record for release 1.2 (layouts of commits
9a6171b and 1ad345d) give these totals on the workload run. The release run's
reports give the same figures.

.. list-table:: Power on the workload run, mW
   :header-rows: 1

   * - Configuration
     - Release 1.1
     - Release 1.2
   * - ``smmu_tu``
     - 11.356
     - 11.643
   * - ``smmu_tu-eco``
     - 11.945
     - 12.197
   * - ``smmu``
     - 62.783
     - 64.239
   * - ``smmu-eco``
     - 65.461
     - 66.897

The spare cells do not switch, since every input is tied. The rise in the
partition, 0.287 mW, is four times over in the top's figure (1.148 of its
1.456 mW). Its split between the spares' leakage and the repair that changed
with the placement was not made, and ``make power-groups`` was not run on
release 1.2's reports.

