Slew limits
===========

Both modes' constraints at both levels limit transitions to 1.0 ns on data
paths and 0.25 ns on clock paths, and the sign-off configurations hold the
layouts to 1.0 ns (design specification, section Slew limits). Before the
limits, repair held data nets only to the library's 2.507 ns table edge at the
slow corner.

The distributions below are the worst slew at the loads of each driven net,
func mode, slow corner, on the flow's own extraction of the final layouts
(``make smmu_tu-slews smmu-slews``, and ``make eco-slews`` after the kit
update). The top is read flat with the four partitions, so its counts include
them. Shift mode gives the same counts.

Partition
---------

.. list-table:: ``smmu_tu``, nets by worst load slew (ns)
   :header-rows: 1

   * - Layout (data nets)
     - up to 0.25
     - 0.5
     - 0.75
     - 1.0
     - 1.25
     - 1.5
     - 2.0
     - worst data
     - worst clock
   * - before the limits, commit 60a22f6
     - 19,667
     - 1,574
     - 176
     - 76
     - 20
     - 1
     - 1
     - 1.804
     - 0.185
   * - after, commit e00eb51
     - 19,147
     - 2,075
     - 57
     - 1
     - 0
     - 0
     - 0
     - 0.792
     - 0.217
   * - after the kit update, commit e00eb51
     - 21,513
     - 1,701
     - 99
     - 1
     - 0
     - 0
     - 0
     - 0.811
     - 0.230
   * - release 1.1, commit 0f3da08
     - 18,703
     - 2,065
     - 82
     - 2
     - 0
     - 0
     - 0
     - 0.836
     - 0.184
   * - release 1.1 after the kit update
     - 20,978
     - 1,793
     - 100
     - 3
     - 0
     - 0
     - 0
     - 0.760
     - 0.201
   * - release 1.2, commit 1ad345d
     - 19,758
     - 2,077
     - 78
     - 1
     - 0
     - 0
     - 0
     - 0.886
     - 0.188
   * - release 1.2 after the kit update
     - 22,038
     - 1,776
     - 103
     - 0
     - 0
     - 0
     - 0
     - 0.740
     - 0.214

Every one of the partition's 1,135 clock nets stays under 0.25 ns. Its worst
clock pin is the input of a leaf buffer of a gated branch
(``clkbuf_leaf_1__00098_``).

Top
---

.. list-table:: ``smmu`` with its partitions, nets by worst load slew (ns)
   :header-rows: 1

   * - Layout (data nets)
     - up to 0.25
     - 0.5
     - 0.75
     - 1.0
     - 1.25
     - 1.5
     - 2.0
     - worst clock
   * - before the limits, commit 60a22f6
     - 95,116
     - 9,265
     - 2,176
     - 1,318
     - 317
     - 42
     - 8
     - 0.197
   * - after, commit 9938a7d
     - 95,737
     - 14,352
     - 725
     - 9
     - 0
     - 0
     - 0
     - 0.246
   * - after, commit e00eb51
     - 95,411
     - 14,065
     - 776
     - 13
     - 0
     - 0
     - 0
     - 0.217
   * - after the kit update, commit 9938a7d
     - 108,165
     - 11,884
     - 1,035
     - 14
     - 0
     - 0
     - 0
     - 0.280
   * - after the kit update, commit e00eb51
     - 107,771
     - 11,780
     - 1,068
     - 9
     - 0
     - 0
     - 0
     - 0.230
   * - release 1.1, commit 0f3da08
     - 89,887
     - 14,437
     - 1,225
     - 12
     - 0
     - 0
     - 0
     - 0.189
   * - release 1.1 after the kit update
     - 102,016
     - 11,981
     - 1,487
     - 80
     - 1
     - 0
     - 0
     - 0.201
   * - release 1.2, commit 1ad345d
     - 91,925
     - 14,349
     - 1,141
     - 4
     - 0
     - 0
     - 0
     - 0.188
   * - release 1.2 after the kit update
     - 105,337
     - 11,774
     - 1,483
     - 51
     - 0
     - 0
     - 0
     - 0.214

Every one of the 5,438 clock nets of the flat top stays under 0.25 ns. The
worst data net of the flat top is 0.818 ns on the original kit and 0.811 ns
after the update, the latter inside a partition.

On the layouts of release 1.1 every clock net of the flat top stays under
0.25 ns, at 0.189 ns on the original kit and 0.201 ns after the update. The
worst data net of the flat top is 0.836 ns on the original kit, inside a
partition. After the update one net of the top, ``net16192`` from
``rebuffer16197`` south of ``u_stream_cache`` to ``rebuffer16198`` at the
west end of the walk caches' band, reads 1.016 ns on this extraction, above
the 1.0 ns limit. Sign-off reads the same load at 0.989 ns and passes it. The
ECO's repair extracts with the platform's 2-ohm vias instead of the kit's cut
resistances, which this extraction uses (record Target checks and flat timing,
section Release 1.1): its parasitics give the net 828 ohm of resistance, this
extraction 1,512 ohm, both with 0.294 pF, so the repair did not see the net
near the limit.

On the layouts of release 1.2 the worst data net of the flat top is 0.887 ns
on the original kit, inside a partition, and 0.890 ns after the update, at the
top (``net10696``). The repair sessions on routed wires now extract with the
kit's cut resistances (commit b39bcaf). With them and no slew margin, the kit
update's repair had left a partition net at 0.970 ns on this extraction and
0.967 ns at sign-off. It now repairs 10% inside the limit (commit 1ad345d),
and the partition's worst net after the update reads 0.740 ns. Every clock
net stays under 0.25 ns, at 0.188 ns and 0.214 ns.

The limit added about 3,100 repeaters to the top as placed, most of them on
the translated buses, whose 1.2 mm to the east ports took about four
repeaters a bit where one had served. The cell counts by class, before and
after, are in the record Cells by class (sections After the slew limits and
After the memory-tree split).

Memory clock tree
-----------------

With the layouts of commit 9938a7d, the top's memory clock tree failed the
project's clock-slew check after the kit update::

    FAIL  clock-pin slew, func slow   ... 1 pins over
    over: clkbuf_leaf_8_memory_clock/A 0.280 ns over 0.250 ns

The branch from ``clkbuf_3_4__f_memory_clock`` (``sg13g2_buf_16``) to that
leaf ran 1.6 mm round the macro field, and read 0.246 ns on the original kit.
The tree builder now splits any branch of the memory tree whose slew it
estimates above 0.12 ns at the slow corner with a buffer halfway along it.
The estimate had read 0.142 ns on that branch, 1.73 times less than the
routed wire, so 0.12 ns leaves room for the same ratio and the update's 10%
more capacitance. One branch was split. On the layouts of commit e00eb51
the memory tree's worst pin reads 0.193 ns at the slow corner after the kit
update, and the worst pin of every clock tree in the design is a partition
leaf buffer's input at 0.230 ns::

    PASS  clock-pin slew, func slow   worst 0.230 ns at u_tu0/clkbuf_leaf_1__00098_/A
          (limit 0.250 ns, constraints 0.25 ns and Liberty), worst register or macro
          clock pin 0.176 ns, 0 pins over

The rebuilt tree also moved the memories' clock, and the top's routed hold
cells fell from 2,674 to 2,094.

Top clock tree with spare cells
------------------------------

The first top with spare cells failed the project's clock-slew check at two
pins, both inputs of second-level buffers of one gated subtree, on the
original kit and after the update alike::

    clkbuf_2_1_0__00859_/A    0.250    0.259   -0.009 (VIOLATED)
    clkbuf_2_0_0__00859_/A    0.250    0.260   -0.010 (VIOLATED)

The builder had spread the subtree's second level over the macro field. Its
root, in the field, drove three buffers 336 to 707 um away, and the router took
the net 1,841 um round the macro column through the west channel, because
vertical wires cannot cross the macros. The root's output read 0.149 ns, the
far ends 0.25 ns, and the placement estimate at most 0.18 ns, under the
split bound. Three changes followed, each judged at sign-off's ``slack``,
``electrical`` and ``clocks`` on a new layout:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - every branch longer than 450 um split halfway (63 splits)
     - the two branches mended, but the root net kept its 1,841 um and its
       other load read 0.308 ns
   * - the nets between the trees' buffers on Metal4 and Metal5 (commit
       b30b0ae, 291 nets)
     - 0.251 ns at the worse pin
   * - and a driver of its own beside the branch's driver for each branch
       longer than 550 um round the macros (55 branches, same commit)
     - 0.144 and 0.177 ns, the root net 0.10 pF instead of 0.34 pF

Sign-off then failed its own clock-slew bar, 150 ps at the typical corner
at register clock pins, on one register that a leaf cluster took 440 um from
the other five (0.167 ns). Buffering every register farther than 250 um from
its leaf halfway mended it, but made that port register 0.67 ns late against
the 0.5 ns port skew bound. Such a register now moves to the nearest leaf of
the same clock net with room under the fanout limit, and only where none is
within reach gets the buffer (commit 9a6171b, 15 moved and 19 buffered of
34). Sign-off's ``clocks`` then passes, and the worst clock pin of the flat
top reads 0.188 ns at the slow corner, 0.214 ns after the update.

Not checked
-----------

The typical corner was not binned, and no crosstalk analysis was run on the
slow edges that remain near 0.8 ns.
