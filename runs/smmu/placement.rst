Top placement
=============

These runs take the top from its synthesized netlist through floorplan, pin
placement, macro placement, power grid, scan stitching and detailed placement.
No signed-off partition views existed yet. The last runs therefore read an
abstract and a timing model that were written from the partition's own placed
database, before its clock tree. All slacks are estimates at the slow corner,
with ideal clocks and placement parasitics, and the congestion figure is the
global router's share of the die that asks for more than 115% of its tracks,
with a third of each layer held back.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Partition view
     - Corridor and tag-data gap (um)
     - Density
     - WNS (ns)
     - TNS (ns)
     - Congestion
     - Utilization
   * - 1
     - stand-in, 3,550 cells
     - stand-in, 1,690 x 431 um
     - 40, 10
     - 0.55
     - +0.39
     - 0
     - 4%
     - 44.5%
   * - 2
     - first top RTL, 10,045 cells
     - stand-in
     - 60, 10
     - 0.55
     - +0.03
     - 0
     - 3%
     - 51.0%
   * - 3
     - first top RTL
     - stand-in
     - 80, 30
     - 0.55
     - -0.01
     - -0.01
     - 2%
     -
   * - 4
     - as 3, read registers fenced at the pin edges
     - stand-in
     - 80, 30
     - 0.55
     - -1.12
     - -33.49
     - 4%
     -
   * - 5
     - as 3, halos in the macro's frame
     - stand-in
     - 80, 30
     - 0.55
     - +0.08
     - 0
     - 2%
     -
   * - 6
     - as 2, halos in the macro's frame
     - stand-in
     - 60, 10
     - 0.55
     - -1.07
     - -2.84
     - 4%
     -
   * - 7
     - top RTL, 10,147 cells
     - stand-in
     - 80, 30
     - 0.55
     - +0.16
     - 0
     - 3%
     - 49.9%
   * - 8
     - top RTL
     - stand-in
     - 80, 30
     - 0.45
     - +0.33
     - 0
     - 2%
     - 49.9%
   * - 9
     - top RTL
     - stand-in
     - 80, 30
     - 0.35
     - +0.13
     - 0
     - 2%
     -
   * - 10
     - top RTL
     - placed abstract, 1,960 x 431 um, stand-in timing
     - 80, 30
     - 0.45
     - +0.06
     - 0
     - 4%
     - 49.2%
   * - 11
     - as 10, link cells fenced at the channel mouths
     - as 10
     - 80, 30
     - 0.45
     - -0.07
     - -0.13
     - 9%
     -
   * - 12
     - top RTL
     - placed abstract and timing model
     - 80, 30
     - 0.45
     - +0.24
     - 0
     - 2%
     - 49.2%
   * - 13
     - as 12, macro grids one micron off the macros, two microns at the pin edge
     - as 12
     - 80, 30
     - 0.45
     - +0.26
     - 0
     - 3%
     - 49.3%
   * - 14
     - current RTL, 10,173 cells
     - partition's own views, placed, 1,842 x 454 um
     - corridor 80 minimum, data gap 30
     - 0.45
     - +1.06
     - 0
     - 1.2%
     - 51.8%

Runs 1 to 13 report slack after detailed placement, run 14 after setup repair.
Each run took under a minute on six threads, of which global placement took
five seconds.

Findings
--------

Vertical wires can cross the macro stack only west of it, in the gap between
each tag and data macro and in the east strip. With a corridor of 60 um and a
gap of 10 um, the router estimate crowded the corridor beside the lower
shared-TLB rows, and the shared-TLB compare missed by 1.07 ns (run 6). A
corridor of 80 um and a gap of 30 um halved the crowded area and closed the
compare (run 5), for about 40 um of die width. The lower placement density of
0.45 spread the top's logic over the south of the field and gained a further
point of congestion and 0.17 ns (runs 7 to 9).

The placer reads a macro's halo in the macro's own frame, while the power grid
generator reads it in the die's. The first halos gave the mirrored macros
10 um on their pin edges, which pushed the read registers away from the pins.
The halo is now set in the macro's frame, and the macro grids carry a halo of
their own of one micron. Without that, the rails at the pin edge of each
mirrored macro had no via up (PDN-0257), and the vectorless drop on VDD was
2.07%. It is now 0.21% on VDD and 0.31% on VSS.

Fencing the read registers into the rows along each pin edge (run 4), or the
link cells into the corridor beside each channel (run 11), only moved the
crowding and lengthened the compare, so neither fence is kept.

The worst paths of run 13 are the shared-TLB read paths, from the tag macros
to their read registers. The macro's clock-to-output at the slow corner takes
6.8 ns of the 8.7 ns period, and the wire to a register in the band takes the
rest::

    u_stlb_tag3.u_macro/A_DOUT[17] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.844
    u_lookup.tag_q[122]$_DFF_P_/D                                       7.832
    slack (MET)                                                         0.263

The plan's early macro clock gives these paths about 0.9 ns more once the
clock tree is built. It also covers hold into the macros, which with ideal
clocks misses by up to 0.65 ns (0.34 ns of data delay against 0.98 ns of hold
at ``u_stream_cache`` A_DIN), 32.1 ns in total. The next paths are the translated buses across the macro
field to the east ports (+0.72 ns) and the scan inputs of the partitions
(+0.79 ns).

Outline of run 14
-----------------

Runs 1 to 13 came out 3.39 x 1.99 mm, 1.70 times as wide as tall, at 49.3%.
With one tag and one data macro to a row, the 1,201 um field set the die's
width, so a taller partition only traded the aspect for the utilization. The
tag macros now take a row each in the north of the field, the data macros two
to a row below them (ways 0 and 1 under the tag of way 0, then ways 2 and 3),
then the walk caches and the stream-table cache. Rows are still mirrored in
pairs, and the macros stand against the east strip, so the corridor west of
the field takes the spare width. The field needs 883 x 1,894 um.

The outline script now solves for the die that meets both targets, from the
netlist's areas and the partition's abstract, and prints the partition height
that this die asks for::

    outline: as placed                   348374 um2 (x 1.27)
    outline: macros                     1198831 um2
    outline: area outside partitions    2975393 um2 at 52.0%
    outline: partition                   835640 um2 (1842.24 x 453.60)
    outline: macro field needs       883.28 x 1894.38 um
    outline: die for both targets    3124.11 x 2082.74 um
    outline: partition it wants      1838.45 x 454.54 um, +0.2 rows against the partition as built
    outline: field left in that die  1111.10 um
    outline: core height by column   2041.20 um
    outline: core width by area      3095.22 um
    outline: field width left        1113.28 um (needs 883.28)
    outline: south of the field      146.82 um
    outline: die                     3130.08 x 2079.00 um, aspect 1.506
    outline: utilization expected    52.0%

The partition was given 116 core rows from this, and the die follows from the
column and the utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - die (mm)
     - 3.39 x 1.99
     - 3.13 x 2.08
   * - aspect
     - 1.70
     - 1.51
   * - utilization
     - 49.3%
     - 51.8%
   * - partition (um)
     - 1,960 x 431
     - 1,842 x 454
   * - WNS, TNS (ns)
     - +0.26, 0
     - +1.06, 0
   * - hold, ideal clocks (ns)
     - -0.65, -32.1 total
     - -0.62, -30.5 total
   * - congestion over 115%
     - 3%
     - 1.2%

Run 14 reads the partition's own abstract and timing views, written from its
placed database, so its slacks at the partition's ports are estimates. The
top's setup repair is its own step, because the stock step also repairs hold,
and with ideal clocks it put 187 delay cells on the macro inputs and into a
scan chain, which the floorplan check then found broken. Setup repair alone
still inserted five hold cells (seven delay cells in all). The worst path is a
tag macro's read into its register::

    u_stlb_tag2.u_macro/A_DOUT[18] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.803
    u_lookup.tag_q[88]$_DFF_P_/D                                        7.021
    slack (MET)                                                         1.059

The top now stitches its chains with the partition's script, which also builds
the scan-enable tree (479 buffers in three levels). The floorplan check passes
all 32 items, at an aspect of 1.51 against 1.45 to 1.6 and 51.8% against
52% with three points either way. On the placement of run 13 it fails the
aspect.

Open
----

The global route still asks up to 2.8 times the free tracks at the east
mouths of the channels beside ``u_tu1`` and ``u_tu2`` (x about 1,880 um),
although only 1.2% of the die is over 115%. Moving the link pins east put the
link's wires into the corridor there, and most of the top's logic sits in the
corridor rather than in the macro bands. Hold into the macros waits for the
early macro clock. Clock tree, routing and the partitions' own current in the
power grid are not covered by these runs.
