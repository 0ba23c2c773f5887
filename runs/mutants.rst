Mutant survivors
================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic at each level, the same ones from run to run. The runs with the issue
pick test (``--only design,bench,mutants`` at both levels) pass both bars.
Four survivors of the first runs were caught by new tests, and five are left.
The earlier runs of commit eb9d9f3 caught the first three of them. Top numbers
are those of the draw since the clear change (commit f41fa01), in which the
micro-TLB write select is mutant 11 and no longer 10.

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
     - survives. The testbench maps too few regions to show it, and no run
       that the locked testbench can make holds it (see below).
   * - top 11 (all)
     - ``|match`` stuck at 0 in ``u_tu3.u_utlb.write_select``
     - survives. It differs only when a translation arrives for a page that
       the micro-TLB already holds. At the top a unit gets a translation only
       as the one answer to its own miss, and it sends a miss only after its
       lookup, which also checks the fill of the same cycle, has missed. The
       partition's bench, which sends fills itself, catches the same fault.
   * - top 20 (all)
     - ``grant[4]`` stuck at 0 in the pointer update of ``u_tu2``'s issue pick
     - caught by ``test=order``. After every issue from entry 4 the pointer
       returns to entry 0, so entries 0 to 4 take every issue while new hits
       refill them, and a ready entry above them waits. The test makes eight
       reads of every unit ready at once on one walk while hits of other IDs
       keep arriving, and the bench counts for each hit the AR issues of other
       entries from the first cycle in which it can be picked. It fails above
       the bound of 15 that the Interface specification gives under Ordering
       (``BENCH FAIL cycle 1489: issue pick: unit 2  read #210 id 9b ... ready
       through 16 issues of other entries, more than 15``). The partition's
       draw has no mutant in the pick's pointer update, and its
       ``test=order`` fails in the same way on this fault put in by hand.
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

Caught at the top: 28 of 30 over all modules and 18 of 20 in control logic
since the clear change (29 of 30 before it, 28 of 30 before the issue pick
test). Caught at the partition: 29 of 30 and 20 of 20, as before. At the top
mutant 100 and at the partition mutants 1, 105 and 107 were proved equivalent
and replaced.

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

The testbench never makes the first case. In each ASID and level-1 region its
pages lie in one 2 MB region, except the level-2 fault page of ``test=faults``,
whose walk follows an invalidation that has cleared both walk caches. Every
translation stays right, and the mutant only adds level-2 reads on ``w_axi_``
(44 to 68 on ``test=workload``), which the testbench does not count, because it
counts reads of level-3 descriptors only.

A test needs two mapped pages of one ASID whose addresses share bits 38:29 and
differ in bits 28:21, walked one after the other, each with its expected page.
In a scratch copy of the testbench with such a test added (virtual pages
0140203 and 0140403 on unit 0), the simulator passes the design and fails the
mutant::

    BENCH FAIL cycle 747: unit 0: unit 0 read #2 id 02 stream 010 addr 0140403008 len 0 prot 1 issued to 2000803008, expected page 2000e03

The testbench is locked, so that test is not in the project.

Other seeds were tried in the sign-off command's own build of the testbench,
with the mutant on, for seeds 1 to 60 of each of the eleven tests. 653 of the
660 runs pass. The seven that fail pass without the mutant, from a start of
zeros and of ones:

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - First failure with the mutant
   * - ``test=invalidate``
     - 21, 35, 36, 44
     - ``7 fault records for unit 2 read #351 id 05 ... expected one``
   * - ``test=reset_apb``
     - 2, 34, 59
     - ``a micro-TLB hit did not complete while presetn was low``

Neither check looks at the walk caches. The longer walks only move the
traffic, so that in ``test=invalidate`` more writes meet a page remapped
read-only and their records are still counted when the next fault expects
exactly one, and in ``test=reset_apb`` the request that the test takes for a
micro-TLB hit does not complete in the 40 cycles allowed. Any change of walk
timing could undo such a catch. None of these runs was added, because the
design file already holds twelve runs, the most that the sign-off command
takes (``fail bench/runs: 13 runs (at most 12)`` with a thirteenth).

The same check of ``test=reset_apb`` is timing-bound without the mutant too.
Its seed 19 fails on the design in the four-state simulator, though it passes
in the sign-off command's build, and seeds 1 to 60 of it and of
``test=invalidate`` pass there on the design from both starts.
