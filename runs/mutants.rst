Mutant survivors
================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic at each level, the same ones from run to run. Top numbers are those of
the draw since the clear change (commit f41fa01), in which the micro-TLB write
select is mutant 11 and no longer 10.

The latest runs are those of commit 1323f9a, which adds the level-2 walk-cache
case to the top's ``test=collide`` and a second issue-pick case to
``test=order`` at both levels::

    signoff run signoff/smmu.toml --only design,bench,mutants -j 4 --out build/signoff/smmu-mutants
    signoff run signoff/smmu_tu.toml --only design,bench,mutants -j 4 --out build/signoff/smmu_tu-mutants

Both pass their bars. Neither needs a layout file, so the top's run reads no
partition views. The bench figures that ``runs/signoff.csv`` records are
unchanged (top ``bench_workload_from_ns`` 8283, ``bench_workload_to_ns``
16979, ``bench_utlb_hit_cycles`` 3, ``bench_stlb_hit_cycles`` 7, partition
``bench_cycles`` 1596), because the new cases run in ``test=collide`` and
``test=order`` and the figures come from ``test=workload``. The two runs
now take 2,386 cycles (``test=order``) and 8,627 cycles (``test=collide``) at
the top, and 1,537 cycles (``test=order``) at the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Proved equivalent and replaced
     - Survivors
   * - top, before
     - 28 of 30
     - 18 of 20
     - 100
     - 1, 11, 101, 104
   * - top, commit 1323f9a
     - 29 of 30
     - 18 of 20
     - 100
     - 11, 101, 104
   * - partition, before
     - 29 of 30
     - 20 of 20
     - 1, 105, 107
     - 15
   * - partition, commit 1323f9a
     - 29 of 30
     - 20 of 20
     - 1, 105, 107
     - 15

Four survivors of the first runs were caught by new tests, and top mutant 1
by the walk-cache case. Four are left.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Verdict and test
   * - top 93 (control)
     - ``miss_out`` after an invalidation stuck at 0 in ``u_tu3``
     - caught by ``test=held_miss``, which holds a miss of every pending
       entry on the link through an invalidation and expects one fault record
       per request
   * - top 105 (control)
     - ``on_link[5]`` stuck at 0 in ``u_tu2``
     - caught by ``test=held_miss``
   * - partition 106 (control)
     - ``victim[15]`` stuck at 1
     - caught by the micro-TLB capacity case of ``test=fill_race``, which
       fills 17 new pages and one more, and expects the oldest replaced
   * - top 1 (all)
     - ``wc_read`` inverted in the enable of the level-2 walk cache
       (``u_walker.wc2_enable``)
     - caught by ``test=collide``, whose last case walks two pages of one
       ASID that share address bits 38:29 and differ in bits 28:21 (see
       below)
   * - top 11 (all)
     - ``|match`` stuck at 0 in ``u_tu3.u_utlb.write_select``
     - survives. It differs only when a translation arrives for a page that
       the micro-TLB already holds. At the top a unit gets a translation only
       as the one answer to its own miss, and it sends a miss only after its
       lookup, which also checks the fill of the same cycle, has missed. The
       partition's bench, which sends fills itself, catches the same fault.
   * - top 20 (all)
     - ``grant[4]`` stuck at 0 in the pointer update of ``u_tu2``'s issue pick
     - caught by both issue-pick cases of ``test=order`` (see below). After
       every issue from entry 4 the pointer returns to entry 0, so entries 0
       to 4 take every issue while new hits refill them, and a ready entry
       above them waits. The bench counts for each watched read hit the
       issues of other entries from the first cycle in which it can be
       picked, and fails above the bound of 15 that the Interface
       specification gives under Ordering. The partition's draw has no
       mutant in the pick's pointer update, and both cases of its
       ``test=order`` fail on this fault put in by hand.
   * - top 101 (control)
     - ``probe_fill`` stuck at 1 in ``fill_match``
     - survives, and is equivalent. ``fill_match`` is used only together with
       ``fill_translation``, ``fill_fault`` or ``fill_retry``, each of which
       already requires the fill to be valid.
   * - top 104 (control)
     - ``key_fill`` loses its asynchronous reset
     - survives. The register is loaded from the held fill register at the
       first clock edge of a reset, and the partition's reset comes through a
       two-stage synchronizer, so every reset spans that edge. Until then,
       everything it drives is held in reset or lies behind a cleared valid
       bit. The reset tests catch a register that keeps its value through
       reset, a related fault.
   * - partition 15 (all)
     - bit 2 of the issued AxSIZE stuck at 0
     - survives. It affects only AxSIZE of 4 or more, which AXI4 forbids on a
       64-bit bus. The bench's protocol checker rejects such a request.

Level-2 walk-cache enable
-------------------------

With the term inverted, the level-2 walk cache is enabled in every idle cycle,
where it reads the word at the address of the port's last access, and not in
the cycle of a walk's lookup. Clears and descriptor writes are unchanged. The
lookup therefore compares the word of the previous lookup or descriptor write.
Its tag holds the ASID and address bits 38:29, while bits 28:21 are given only
by the word's address. When the previous access was to another 2 MB region of
the same ASID and the same 512 MB region, the compare hits, and the walk reads
its level-3 descriptor from the other region's table. Otherwise the compare
misses, and the walk reads the level-2 descriptor from memory.

Before commit 7c751b3 the testbench never made the first case. In each ASID
and level-1 region its pages lay in one 2 MB region, except the level-2 fault
page of ``test=faults``, whose walk follows an invalidation that has cleared
both walk caches. Every translation stayed right, and the mutant only added
level-2 reads on ``w_axi_`` (44 to 68 on ``test=workload``), which the
testbench does not count.

The last case of ``test=collide`` now makes it in every unit, one walk at a
time: a page in each of two 2 MB regions of one 512 MB region, then another
page of the first region (pages 0600203, 0600403 and 0600205 on unit 0). Each
request expects its own physical page, and the second page's level-2
descriptor must have been read from memory. The second page shares its
level-3 index with the first, so the mutant gives the first page's physical
page rather than a fault. In a scratch copy of the RTL with the term inverted,
outside the repository, the design passes and the mutant fails::

    BENCH FAIL cycle 8109: unit 0: unit 0 write #468 id 76 stream 010 addr 0600403008 len 0 prot 1 issued to 2003203008, expected page 2003403
    BENCH FAIL cycle 8168: unit 0 page 0600403 translated without a read of its level-2 descriptor 123412f010, which no walk had read before

The sign-off draw catches mutant 1 in the same run and place (cycle 8020 in
its own build). ``test=collide`` also passes in the four-state simulator.

Before the case was written, other seeds were tried in the sign-off command's
own build with the mutant on, for seeds 1 to 60 of each of the eleven tests.
653 of the 660 runs passed. The seven that failed (``test=invalidate`` seeds
21, 35, 36 and 44, ``test=reset_apb`` seeds 2, 34 and 59) pass without the
mutant, and failed only through checks that are bound to walk timing and do
not look at the walk caches, so none of them was added. The design file holds
twelve runs, the most that the sign-off command takes. The same check of
``test=reset_apb`` is timing-bound without the mutant too. Its seed 19 fails
on the design in the four-state simulator, though it passes in the sign-off
command's build.

Second issue-pick case
----------------------

The first issue-pick case of ``test=order`` makes eight reads of every unit
ready at once on one walk while read hits of new IDs arrive one per cycle, in
all four units together. Since it already covers every unit, the second case
differs in its traffic instead. At the top it runs each unit alone, one after
another, and at the partition it runs once. Five reads and three writes
(IDs 20 to 27) wait on one walk or fill. Read hits with IDs C0 to FF arrive
one per cycle, and write hits every fourth cycle, and the walk or fill is
released 16 cycles after the hits begin. The watched requests are still the
read hits. The pick check now also counts each write issued four or more
cycles after its handshake as an issue of another entry, because only a
pending entry can issue that late with ``mK_axi_awready`` high. A write that
issues at once, three cycles after its handshake, may share a cycle with an
entry's issue and is not counted.

On the design, a scratch copy of the testbench that printed the counts gave
at most 14 issues of other entries for a watched read at the top (7 in the
first case) and 13 at the partition (7 in the first case), against the bound
of 15. Four-state runs of both ``test=order`` runs pass too.

Both cases fail on top mutant 20. In the sign-off draw of commit 1323f9a the
first fails at cycle 1489 and the second at cycle 2107, on unit 2::

    BENCH FAIL cycle 2107: issue pick: unit 2  read #714 id d3 stream 012 addr 00c0009098 len 0 prot 1 ready through 16 issues of other entries, more than 15

To show the second case alone, a scratch copy of each testbench watched no
request in the first case. At the top, with the fault in a scratch copy of
``u_tu2`` only, it fails at cycle 2083 with the same request (``read #714 id
d3``). At the partition, with the fault in a scratch copy of the issue pick,
it fails with::

    BENCH ERROR test: issue pick: read ID d1 ready through 16 issues of other entries, more than 15

Draw of the mended RTL
----------------------

The mends of commit d47918a moved the draw at both levels, since it comes
from each expression's text. The first runs on the mended RTL, in the
working checkout with ``--only design,bench,mutants``, left three new
survivors, and each got a case that catches it:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Verdict and test
   * - partition 1 (all)
     - ``write_credit[5]`` inverted in the unit's count of writes whose AW
       was accepted
     - caught by the last case of ``test=order``, which offers W beats ahead
       of their AW with ``fill_enable`` high and low and checks
       ``s_axi_wready`` in every cycle. The count never reaches 32, so the
       inverted bit keeps the W channel open, as before the mend.
   * - top 13 (all)
     - ``u_arbiter.last_unit[1]`` stuck at 0 in the miss arbiter's pointer
     - caught by a new case of ``test=collide``: all four units get 40 reads
       each to pages that the shared TLB holds, at once, and the issue counts
       of any two units may not differ by more than 2 until the first unit
       is done. Round-robin over four links never grants one link twice
       while another waits, so the counts of links that always wait differ
       by at most 1, and one more covers a fill that reaches ``mK_axi_`` a
       cycle later in one unit. The case fails unless the reads issue at 0.9
       per cycle or more and every unit keeps at least four reads waiting
       in the first half of the window. With the mutant, units 0 and 3
       starve (``by cycle 10169 units 0 to 3 issued 0 3 2 0 of their 40
       reads``).
   * - top 25 (all)
     - the level-2 walk cache's model never returns read data
       (``u_walk_cache_l2.write`` stuck at 1 in ``~write``)
     - caught by a new case of ``test=collide``: each unit walks five pages
       of a new level-1 region one at a time, and the case checks the exact
       reads on ``w_axi_`` of each walk (level 1, 2 and 3 for the first,
       level 3 alone for a page under a cached level-2 descriptor, level 2
       and 3 under a cached level-1 descriptor only). With the mutant every
       walk reads its level-2 descriptor again (``walk caches: unit 0 page
       06823c7 read 123413b088 123413ce38 on w_axi_, expected
       123413ce38``).

With the cases, the partition's draw leaves survivor 15 (29 of 30, control
20 of 20) and the top's draw survivors 11, 101 and 104 (29 of 30, control 18
of 20 with one more proved equivalent), whose reasons are given above. Under
the arbiter case's load each unit held only 6 to 10 accepted, unissued
reads, not 16; the cause was not traced.
