Synthesis and cell counts
=========================

Both levels are synthesized at full size from commit f161cc5 with the project's
synthesis script, registers kept one to one and the instantiated clock gates
kept. The top is synthesized with the four partitions as hardened blocks and
the eleven memories as macros. Counts come from ``counts.txt`` beside each
netlist.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - First synthesis, cells (without buffers)
     - Now, cells (without buffers)
     - Registers
     - Planned
   * - ``smmu_tu``
     - 17,860 (17,117)
     - 15,949 (15,398)
     - 5,140
     - 16,000
   * - ``smmu``, own logic
     - 10,138 (9,398)
     - 10,173 (9,460)
     - 3,276
     - 14,000
   * - all, four partitions and the top
     - 81,578 (77,866)
     - 73,969 (71,052)
     -
     - 78,000

The first synthesis ran on the first complete RTL. The partition then lost
about 1,900 cells when each pending-buffer entry's page comparator was shared
between the fill and the lookup stage and the pending buffer's translation
input was narrowed. The top's own logic is about 3,800 cells below its plan:
its macros hold the shared TLB, the walk caches and the stream-table cache,
and the four walk slots share one walk-cache port.

Placed counts are larger. The partition places at 20,585 instances and the
top's own level at 19,075 (macros and partitions aside), which adds scan
flops, the scan-enable trees, one tie cell for each flop without a reset, and
setup repair. That is about 101,400 in all against the 78,000 estimated as
placed. The clock trees and hold repair are still to come.

Micro-TLB entries
-----------------

``UTLB_ENTRIES`` was swept over its accepted range on the same RTL. Each entry
costs about 200 cells. Seventeen entries bring the partition nearest 16,000
cells, so the parameter's default is 17.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Without buffers
     - Cell area (um2)
   * - 12
     - 14,890
     - 14,378
     - 334,828
   * - 15
     - 15,600
     - 15,071
     - 352,177
   * - 16
     - 15,765
     - 15,232
     - 357,468
   * - 17
     - 15,949
     - 15,398
     - 363,229
   * - 18
     - 16,100
     - 15,565
     - 368,697
   * - 22
     - 16,909
     - 16,408
     - 390,495

Long paths
----------

Synthesis estimates wires from the technology's layers, so its slack is a
guide only. At the top, two paths were mended in the RTL before placement:
the fault writer's record-queue fullness feeding the record write, and the
walker's join check. The top then met the period at synthesis with +1.12 ns.
The partition's changes before placement were for area (the shared page
comparator and the narrower translation input above).

The partition's worst synthesis path is still the lookup key through the page
compare into the issue pick's priority chain (``u_pending.u_issue_pick``),
-0.85 ns at synthesis::

    Endpoint u_pending.u_issue_pick.above[15]$_DFF_PN1_/D, slack -0.8467
    Startpoint u_request_select.key_addr[34]$_DFF_P_/CLK, rising edge of clk

Placement and setup repair close it (+0.54 ns, see the partition's placement
record). The issue pick ripples through sixteen AND gates and is the first
candidate for a look-ahead form if the clock tree or routing take that margin.
