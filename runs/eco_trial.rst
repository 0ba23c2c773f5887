Kit update trial ECO
====================

The kit update was derived from the installed kit and applied as an ECO to the
first routed database of each level, as the routing runs of commits 4d1d3c7
(partition) and 7b9715e (top) left them in ``build/smmu_tu/final`` and
``build/smmu/final``. Both levels reached a routed, filled database and a
merged GDS with no banned instance left, no router or antenna violation, and
setup and hold met under the new capacitance. The changes beyond the stand-ins are 0.36% of the
partition's instances and 2.31% of the top's, against the 5% limit.

The trial was run with six threads pinned to six cores, with the frozen
databases held back from remaking::

    make -o build/smmu_tu/final/smmu_tu.{odb,def,sdc} smmu_tu-eco-trial
    make -o ... smmu-eco-trial

Kit update
----------

The derivation found the six cells that the specification names and nothing
else. The clock gate ``sg13g2_slgcp_1`` is not a buffer by its function, so
it stays. Drive counts in powers of two of the weakest plain cell of each
function, and a delay cell is a buffer whose unloaded delay is over 1.5 times
that of the fastest buffer (0.257 ns against 0.133 ns at the slow corner for
``sg13g2_dlygate4sd1_1``, the quickest delay cell)::

    sg13g2_a22oi_1 (and_or_invert_4) -> pair sg13g2_a21oi_1 sg13g2_and2_1 X B1 ...
    sg13g2_buf_1 (buffer_drive_1) -> swap sg13g2_buf_2
    sg13g2_dlygate4sd1_1 (delay) -> chain sg13g2_buf_2 2 A X A X
    sg13g2_dlygate4sd2_1 (delay) -> chain sg13g2_buf_2 3 A X A X
    sg13g2_dlygate4sd3_1 (delay) -> chain sg13g2_buf_2 5 A X A X
    sg13g2_inv_1 (inverter_drive_1) -> swap sg13g2_inv_2

The wire models raise the coupling and fringe capacitance of every Metal2 to
Metal5 table of the extraction rules, ``CPERSQDIST`` and ``EDGECAPACITANCE`` of
those layers in the technology LEF, and their ``set_layer_rc`` values, by 10%.
The two ``set_wire_rc`` averages rise by 10% too, since the platform fits them
to Metal2 and above. The resistance tables stay as they are.

Stand-in for the four-input gate
--------------------------------

The first trial replaced ``sg13g2_a22oi_1`` by ``sg13g2_a221oi_1`` with its
``C1`` input tied low. Its rising output is slower by about 0.13 ns at the
slow corner (0.32 to 0.34 ns against 0.20 to 0.21 ns at 0.1 ns slew and
10 fF). The partition's worst path, the micro-TLB compare from ``key_addr`` to
``m_aw.out_data``, passes nine ``sg13g2_a221oi_1``, stand-ins and original
gates together::

    0.455    4.824 ^ remap12990/Y (sg13g2_a221oi_1)
    ...
            -0.304   slack (VIOLATED)

The stand-in is now ``sg13g2_a21oi_1`` fed by ``sg13g2_and2_1``. For each gate
the pair of inputs with more setup slack goes through the AND gate, which
chose the B pair 1,248 times and the A pair 754 times in the partition. The
direct pair is then faster than in the banned gate. The partition then met
with +0.044 ns, and the repair margin described below took it to +0.202 ns.

Repair margins
--------------

The sign-off extraction gave 0.19 ns less setup slack than this extraction
on the frozen partition and 0.31 ns less on the frozen top. Repair therefore
keeps 0.2 ns in the partition and 0.32 ns at the top. The partition needed
two rounds. The first repair worked on the old wires of the swapped nets and
lost 0.17 ns in routing, and the second repaired on the extracted wires of the
first.

With the levels' own hold margins (0.03 and 0.05 ns), hold repair added 96
buffers in the partition and 202 at the top, although no end failed hold.
Without a margin of its own, it added 42 and 43.

Counts
------

Instances are compared by name with the frozen DEF. Fillers are left out, and
antenna diodes count as changes. A stand-in counts as a replacement only if
it has the planned cell and lies within 20 um of the banned instance after
legalization. Otherwise it counts as a change, like a stand-in that the
repair resized afterwards.

.. list-table::
   :header-rows: 1

   * - Count
     - ``smmu_tu``
     - ``smmu``
   * - instances in the frozen layout
     - 22,812
     - 27,651
   * - banned, ``sg13g2_a22oi_1``
     - 2,002
     - 1,860
   * - banned, ``sg13g2_buf_1``
     - 3,119
     - 7,617
   * - banned, ``sg13g2_inv_1``
     - 2,269
     - 1,895
   * - banned, ``sg13g2_dlygate4sd1_1``
     - 0
     - 18
   * - banned, ``sg13g2_dlygate4sd2_1``
     - 0
     - 3
   * - banned after the ECO
     - 0
     - 0
   * - replaced by stand-ins at their place
     - 7,367
     - 10,806
   * - stand-ins beyond 20 um (farthest)
     - 22 (29.4 um)
     - 587 (47.5 um)
   * - added (hold buffers, diodes, parts of far stand-ins)
     - 53 (42, 0, 11)
     - 52 (43, 7, 2)
   * - removed
     - 0
     - 0
   * - resized (repair, far stand-ins)
     - 30 (8, 22)
     - 587 (0, 587)
   * - changes as a share of instances
     - 0.36%
     - 2.31%

The top's far stand-ins are the hold, input and output buffers of the 30 um
strip along the west edge. Every one of them grows by a site, and the strip
has no room, so the legalizer pushes them out past the locked cells. With a
reach of 50 um the shares would be 0.22% and 0.18%.

Timing and layout
-----------------

All figures come from the ECO's own extraction of the routed layout with the
rules named in each column, in the functional mode unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smmu_tu`` frozen, kit wires
     - ``smmu_tu`` frozen, new wires
     - ``smmu_tu`` after ECO
     - ``smmu`` frozen, kit wires
     - ``smmu`` frozen, new wires
     - ``smmu`` after ECO
   * - setup WNS, slow (ns)
     - +0.368
     - +0.222
     - +0.202
     - +0.577
     - +0.306
     - +0.827
   * - setup TNS, slow (ns)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - hold WNS, fast (ns)
     - +0.012
     - +0.009
     - +0.057
     - +0.038
     - +0.037
     - +0.050
   * - hold WNS, fast, shift mode (ns)
     - not run
     - +0.009
     - +0.057
     - not run
     - +0.037
     - +0.050
   * - slew, capacitance, fanout violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cell area (um2)
     - 508,460
     - 508,460
     - 533,190
     - 414,893
     - 414,893
     - 446,183
   * - hold buffer share of cell area
     - 1.22%
     - 1.22%
     - 1.49%
     - 6.42%
     - 6.42%
     - 7.31%
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The top gains slack because its drive-1 buffers drive the long translated
buses and port nets, which the drive-2 stand-ins drive faster. Its worst setup
path now runs from ``u_tu0`` to ``m0_axi_wstrb[4]``. The hold share counts
every instance named ``hold*``, the chains that replace delay cells included.
The die area, the pins and, at the top, the places of the 11 macros and 4
partitions are the same in the frozen and the final DEF of each level.

Each whole trial took under a minute of wall time (54 s for the partition and
42 s for the top, with the shift-mode reports and the GDS merge). Detailed
routing took 21 s and 14 s of that. The partition routed 14,629 nets again in
its first round and 25 in its second, and the top 19,690.

Failed and unchecked
--------------------

The count script was seen to fail on three bad inputs. The frozen layout
given as the result failed with ``7390 banned instances remain``. A copy of
the partition's result with every ``sg13g2_sdfrbpq_1`` changed to
``sg13g2_sdfrbpq_2`` failed with ``23.25% of instances changed, over 5.00%``.
A DEF cut short inside its components failed with ``no UNITS or COMPONENTS
section``. The derivation failed on a Liberty file without the delay cells
(``the rule for delay matches no cell``) and on a layer list that named
Metal9.

These were not run or not checked:

- the sign-off command on either ECO result, since no ECO configuration with
  a ``[frozen]`` table exists yet, so DRC, LVS, equivalence, gate simulation
  and the sign-off's own extraction at its slow and fast RC are unchecked
- the typical corner
- repair in the shift mode, which is only timed
- the top against views of the changed partition, since it was timed with the
  frozen partition's views, and flat timing across the hierarchy
- the final report step of the flow extracts with the kit's own rules, so its
  SPEF and report do not show the new capacitance
- the floorplan check's utilization after the ECO, with 4.9% more cell area in
  the partition and 7.5% more at the top
