Spare cells
===========

Release 1.2 puts spare cells into the base layers of both levels (design
specification, section Spare cells). The flow creates them after global
placement (``flow/common/spares.tcl``), and ``flow/check/spares.py`` checks
them on the final layouts before and after the kit update (``make
smmu_tu-spares smmu-spares smmu_tu-eco-spares smmu-eco-spares``, all four in
``make signoff``).

Placement
---------

The first run placed 60 clusters on the partition's grid and 4 by its pending
buffer and link port, and no row point was left beyond 90 um. At the top, a
first version skipped every grid point inside a partition, a macro or any
placement blockage. The soft blockages that keep the placer out of the
channels and the macro field then hid those rows from the script's own reach
test, and it placed 118 clusters. With soft blockages counted as rows, 87
grid points stood on rows and 111 clusters filled the gaps off the grid. Grid
points inside a block now move to the nearest row within half a pitch, and
the top takes 185 clusters from the grid, 4 by the register file and the
fault-queue writer and 2 to fill gaps, 191 in all.

The spare flops are scan flops off the chains with a tied clock, which three
scripts first took for faults. The floorplan check counted 64 scan flops off
the chains, the partition's timing view averaged the clock arrival over their
unclocked pins (``-inf``), and the top's tree script stopped on a register
without a clock (``STA-2200``). All three, and the scan trace, the clock
arrival check and flat timing, now leave out instances named ``spare_``.

Check
-----

On the layouts of release 1.2 (commit 9a6171b), on the original kit::

    PASS  spare clusters, smmu_tu                      64 clusters, 960 spare cells (768 members, 192 input ties)
    PASS  spare share, smmu_tu                         4.09% (960 spare cells of 23449 standard cells in the layout (class CORE, fill, decap and taps left out), at least 1%)
    PASS  spare reach, smmu_tu                         82.0 um at (7.7, 444.1), nearest cluster c045 at (70.0, 390.9); at most 100 um over 107880 row points every 2 um, 0 under blocks and blockages left out
    PASS  spare clusters, smmu                         191 clusters, 2865 spare cells (2292 members, 573 input ties)
    PASS  spare share, smmu                            10.62% (2865 spare cells of 26968 standard cells in the layout (class CORE, fill, decap and taps left out), at least 1%)
    PASS  spare reach, smmu                            89.5 um at (3138.7, 1914.6), nearest cluster c178 at (3081.7, 1845.6); at most 100 um over 209723 row points every 2 um, 0 under blocks and blockages left out

The mix, masters, fixed status, open outputs, tied inputs and tie fanout pass
at both levels, and after the kit update every spare is where the signed-off
layout had it (``spares kept from the start layout``: 0 missing, 0 moved or
changed, 0 added at both levels). Four clusters stand within 100 um of the
pending buffer's centre and two of the link port's, and at the top four of the
register file's and three of the fault-queue writer's.

The check failed on each of its five bad inputs in ``make checks-bad-inputs``:
a top with the clusters within 150 um of one corner removed (reach 299.0 um),
a moved spare, a spare on a banned master, an open spare input and a spare
output joined to a net.

Cost
----

A cluster takes about 210 um2 of row. The partition's placed utilization
rose from 58.2% to 59.8% and the top's from 52.2% to 53.5%, both inside the
3-point band of the targets. The spares add 13,450 um2 to the partition's cell area and 40,100 um2 to the
top's. The partition's power on the workload run rose from 11.356 to
11.643 mW. The spares do not switch, and how much of the rise is their
leakage and how much the repair that changed with the placement was not
separated.
