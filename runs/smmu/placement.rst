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

Open
----

The partition came out at 1,960 x 431 um, against the 1,690 x 431 um of the
plan's first estimate, so the die is 3.39 x 1.99 mm and 1.70 times as wide as
tall. The floorplan check fails the aspect ratio for that reason. A partition of
about 1,785 x 473 um would bring the aspect to 1.5, but the top's utilization
would then fall to about 46%, because the macro field and the corridor set the
top's width. The partition's channels carry its link wires to their east
mouth, where the congestion estimate peaks at three times the free tracks
beside ``u_tu1``. Clock tree, hold repair, routing and the partitions' own current in
the power grid are not covered by these runs.
