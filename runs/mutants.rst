Mutant survivors
================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic at each level, the same ones from run to run. The runs with the issue
pick test (``--only design,bench,mutants`` at both levels) pass both bars.
Four survivors of the first runs were caught by new tests, and four are left.
The earlier runs of commit eb9d9f3 caught the first three of them.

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
   * - top 10 (all)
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

Caught at the top: 29 of 30 over all modules and 18 of 20 in control logic
(28 of 30 before the issue pick test). Caught at the partition: 29 of 30 and
20 of 20, as before. At the top mutant 100 and at the partition mutants 1, 105
and 107 were proved equivalent and replaced.
