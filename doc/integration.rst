Integration notes
=================

Pegomancy-SMMU is delivered as one hard block, ``smmu``, that sits between four
master clusters and the system interconnect. Each cluster connects to a slave
port ``sK_axi_`` and its translated traffic leaves on ``mK_axi_``. The block
reads its tables and writes fault records through a master of its own,
``w_axi_``, is programmed through an APB slave on ``pclk`` and raises ``irq``. The signals
and their rules are given in the interface specification, and this note covers
what the SoC must supply around them. Each figure names the run that made it,
and unless a table says otherwise it is that of the release set, the layouts
after the kit update (`Kit update`_).

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Connect to
     - Notes
   * - ``sK_axi_`` (west edge)
     - master cluster K
     - ``awuser`` and ``aruser`` carry the 9-bit stream ID of each request
   * - ``mK_axi_`` (east edge)
     - an interconnect slave port for cluster K
     - IDs are copied through from the cluster
   * - ``w_axi_`` (south edge)
     - an interconnect slave port that reaches the tables and the fault ring
     - 4-bit ID
   * - ``apb_`` (south edge)
     - the APB bridge, on ``pclk``
     - 12-bit address
   * - ``irq`` (south edge)
     - the interrupt controller
     - level, on ``clk``, so it needs a synchronizer in a controller on
       another clock

Tie-offs
--------

None of the block's AXI4 ports has AxREGION, so the interconnect's AxREGION
inputs on the ports that face ``mK_axi_`` and ``w_axi_`` are tied to 0, and the
clusters' AxREGION outputs are left open. ``mK_axi_`` and ``w_axi_`` carry no
user signals, and any user input that the interconnect has on those ports is
tied to 0. A cluster that issues a single stream ties its AxUSER to that stream
ID. ``apb_pprot`` is ignored and can be tied.

The macros' BIST inputs are tied inactive, their bit masks high and ``A_DLY``
to 1 inside the block. None of them reaches a port, and the SoC has nothing to
connect for them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Pin capacitance, slow corner
   * - ``clk``
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - 23.9 fF
   * - ``pclk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 25 MHz (40 ns)
     - 27.0 fF

Both clocks enter on the south edge, and each has a tree inside the block.
Each register bank inside is gated by an ``sg13g2_slgcp_1`` clock gate
whose test enable is ``scan_en``, so the SoC gates nothing for the block. The
platform lists this cell as dont-use, so a flow that repairs or resizes the
block's netlist must allow it by name. ``pclk`` needs no phase relation to
``clk``, because every crossing between them is synchronized inside.

The table below gives the insertion delay from each clock pin to the block's
earliest and latest sinks, for a sharp rising edge at the pin, as the timing
models of the release set state it (``make handoff-eco``). The earliest ``clk``
sinks are the SRAM clock pins, which the tree clocks about 1 ns ahead of the
registers (design specification, section Clock tree). A slower edge at the
pin makes every figure later, and the models carry that dependence.

.. list-table:: Insertion delay at the pin (ns)
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - slow, 1.08 V, 125 C
     - 1.595
     - 3.048
     - 0.670
     - 0.685
   * - typical, 1.20 V, 25 C
     - 1.047
     - 2.071
     - 0.430
     - 0.447
   * - fast, 1.32 V, -40 C
     - 0.741
     - 1.505
     - 0.298
     - 0.311

The port budgets count from the mean arrival of the clock at the registers
behind the ports. The post-ECO sign-off run of the top, which drives each
clock pin through an ``sg13g2_buf_4`` as it does every input, measured that
mean and how far from it the farthest port register is clocked. For ``clk``
that register is ``u_walker.w_axi_rready``, clocked before the mean, and
sign-off allows 0.5 ns.

.. list-table:: Port registers, post-ECO sign-off run of the top
   :header-rows: 1

   * - Corner
     - ``clk`` mean (ns)
     - ``clk`` farthest from the mean (ns)
     - ``pclk`` mean (ns)
     - ``pclk`` farthest from the mean (ns)
   * - slow
     - 2.747
     - 0.467
     - 0.753
     - 0.009
   * - typical
     - 1.846
     - 0.313
     - 0.486
     - 0.012
   * - fast
     - 1.327
     - 0.219
     - 0.333
     - 0.009

The SoC's trees must deliver the two clocks as follows.

- Each clock reaches the block's pin early by the block's insertion delay to
  the registers behind the ports, so that those and the neighbours' registers
  are clocked together. Any offset between the two comes out of the time
  outside the block, from setup on one side and from hold on the other.
- The transition at each clock pin stays within 0.25 ns at the slow corner,
  the limit that the constraints set on every clock path of the block, its
  pins included.
- The block was closed with a setup uncertainty of 0.26 ns and a hold
  uncertainty of 0.05 ns on both clocks, which must cover the SoC's clock
  jitter.

Resets
------

``rst_n`` and ``presetn`` are active low and asserted asynchronously, and
their release is synchronized inside the block by two flops on the domain's
clock. A reset of one domain reaches the other domain through a synchronizer
of that domain as a synchronous clear. The minimum length of each reset is set
by that clear, five periods of the other domain's clock (design specification,
section Resets). The lengths apply in functional mode.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it clears
     - Alone, it leaves running
   * - ``rst_n``
     - 100 ns (5 ``pclk`` periods)
     - every flop with a reset in the units, walker, fault-queue writer,
       register file and the core end of the APB handshake, at once. The
       clear sequencer runs after the release.
     - the APB end, which is cleared synchronously and then completes its
       transfers with ``apb_pslverr`` and no effect
   * - ``presetn``
     - 100 ns (5 x 8.695 ns = 43.5 ns needed)
     - the APB end of the handshake at once, with ``apb_pready`` low, and the
       core end of it synchronously
     - translation, walks and every register. A write that the reset cuts
       leaves its register at either the old or the new value.
   * - both
     - 100 ns
     - everything, at once
     -

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` rises, the AXI ports stay closed until the core synchronizer
releases at the second ``clk`` edge, and the slave ports then accept no AR or
AW until ``CTRL.ENABLE`` is set. An APB transfer that starts before the APB end
has seen the release, two ``pclk`` edges later, still ends with
``apb_pslverr``. After ``presetn`` rises, the APB end leaves reset at the
second ``pclk`` edge and waits two more ``pclk`` cycles, with ``apb_pready``
low, before it starts a transfer, which then completes normally. The top
testbench runs ``test=reset_core``, ``test=reset_apb`` and ``test=reset_both``
apply each reset alone and both together at 100 ns, in mid-traffic and in each
``clk`` cycle of an APB transfer, with an access in the first cycle after each
release. They pass (Design review).

``rst_n`` is asserted only together with the resets of the block's AXI
neighbours, that is the clusters on ``sK_axi_`` and the interconnect ports on
``mK_axi_`` and ``w_axi_``. Otherwise a response still outstanding downstream
would be matched to a new request after the release. Where the core reset must
be applied alone, software first disables the block and waits for idle.

#. Write ``CTRL.ENABLE`` = 0. The units accept no new AR or AW, and the
   transactions already accepted complete.
#. Read ``STATUS`` until ``IDLE`` is 1. All units are then empty, and no walk,
   fetch, record write, clear or invalidation is in progress.
#. Assert ``rst_n`` for at least 100 ns and release it.
#. Bring the block up again as below, because the core reset clears all
   registers.

Bring-up
--------

After the core reset the clear sequencer runs for 512 ``clk`` cycles and
``STATUS.CLEAR_BUSY`` is set. Registers can be written meanwhile, and misses
wait until the clear has ended.

#. Write the stream table and the page tables in memory. The stream table holds
   one 8-byte entry for each of the 512 stream IDs and is 4 KB aligned.
#. Write ``STRTAB_BASE_HI`` and ``STRTAB_BASE_LO``.
#. Write ``FQ_BASE_HI``, ``FQ_BASE_LO`` and ``FQ_SIZE``. ``FQ_PROD`` and
   ``FQ_CONS`` are both 0 after reset.
#. Write ``CTRL`` = 3 to set ``ENABLE`` and ``IRQ_EN``.

``STRTAB_BASE``, ``FQ_BASE`` and ``FQ_SIZE`` may be changed later only with
``CTRL.ENABLE`` at 0 and ``STATUS.IDLE`` at 1.

Table changes
-------------

The block keeps stream-table entries and descriptors in its caches and TLBs
until an invalidation. After software changes a stream-table entry, a
descriptor or ``STRTAB_BASE``, it writes ``INV_ASID`` and ``INV_VPN`` as the
type needs, writes ``INV_CMD`` and reads ``INV_STATUS`` until ``DONE`` is 1.
Each type clears the shared caches whole, and the type selects only which
micro-TLB entries are cleared. A changed level-3 descriptor needs type 2 for
its ASID and page. A changed level-1 or level-2 descriptor, or a changed
stream-table entry, needs type 1 for the ASID that used it, because it can
change many pages. For a stream-table entry that ASID is the stream's old one,
and type 0 serves as well. A new ``STRTAB_BASE`` needs type 0. Software changes
no mapping while ``INV_STATUS.BUSY`` is set. Once ``DONE`` is set, no
transaction that uses the old mapping is outstanding.

Faults
------

``irq`` is high while ``CTRL.IRQ_EN`` is set and records are waiting, or
``FQ_STATUS.OVERFLOW`` or ``WRITE_ERROR`` is set. ``WRITE_ERROR`` means that a
record was lost because memory refused its write. Software clears it like
``OVERFLOW``. Software reads ``FQ_PROD``, reads the records
from ``FQ_CONS`` up to the one before ``FQ_PROD`` (modulo the ring size),
writes ``FQ_CONS`` = ``FQ_PROD``, and clears ``FQ_STATUS`` by writing 1 to the
bits that it read as 1. The ring holds one record fewer than its size, and a
fault that finds it full is dropped, with ``OVERFLOW`` set.

Port timing
-----------

The block's timing is closed against the budgets below, which the SoC can
rely on. Each is the time outside the block, counted from the mean arrival of
the port's clock at the registers behind the ports (`Clocks`_), and applies to
inputs and outputs alike. An input may arrive up to that time after the clock
edge and must not change before the edge. An output is valid that time before
the next edge. The block assumes that each input is driven by a cell as strong
as ``sg13g2_buf_4`` and that each output sees at most 15 fF, so the SoC places
a buffer near each pin. The constraints limit transitions on data paths to
1.0 ns, so the SoC's edge at every data input stays within that.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Time outside, functional (ns)
     - Time outside, scan shift (ns)
   * - ``sK_axi_``
     - ``clk``
     - 3.5
     - 3.5
   * - ``mK_axi_``
     - ``clk``
     - 4.3
     - 4.3
   * - ``w_axi_``
     - ``clk``
     - 3.9
     - 3.9
   * - ``irq``
     - ``clk``
     - 4.35
     - 4.35
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 4.35
     - 20.0
   * - ``apb_``
     - ``pclk``
     - 8.0
     - 8.0
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``pclk``
     - 10.0
     - 20.0

``rst_n`` and ``presetn`` are asynchronous and are not timed against a clock.
Inside the block their paths to the synchronizers are bounded to one period.
``scan_en`` and ``test_mode`` are static in each mode.

Scan
----

The block has full scan with 21 chains, none of which mixes clocks. For a
scan test the SoC holds ``test_mode`` at 1 and ``scan_en`` at 1 during shift,
runs both clocks at 25 MHz and holds ``rst_n`` and ``presetn`` high. With
``test_mode`` at 1 the reset synchronizers are bypassed, so a reset would act
on the flops at once and disturb the chains. In functional use ``scan_en`` and
``test_mode`` are held at 0.

The chain lengths below were traced on the routed netlists of both levels after
the kit update, and the post-ECO scan shift simulation measured the same
lengths by shifting a pattern through every chain, first the ``clk`` chains
and then the ``pclk`` chain (records Gate-level scan shift and reset checks,
section Scan chains, and Kit-update ECO on the signed-off layouts, section Own
checks). A full load takes 1,307 shift cycles, 52.3 us at 25 MHz.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
     - Flops in each chain
   * - 4K to 4K+2, for K = 0 to 3
     - partition ``u_tuK``, chains 0 to 2
     - ``clk``
     - 1,307
   * - 4K+3
     - partition ``u_tuK``, chain 3
     - ``clk``
     - 1,305
   * - 18:16
     - top level
     - ``clk``
     - 797
   * - 19
     - top level
     - ``clk``
     - 796
   * - 20
     - top level
     - ``pclk``
     - 91

The chains hold 24,182 flops in all, every flop of the block.

Pins
----

All signal pins lie on the west, east and south edges, and the north edge has
none. The figures come from the final layout of the top after the kit update,
which keeps the pins of the frozen layout. Coordinates are pin centres, from
the south-west corner of the die (3,156.00 x 2,079.00 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Groups
   * - west
     - Metal3
     - 1,320
     - ``s0_axi_`` to ``s3_axi_``, 330 each, at the height of their partition:
       y = 77.70 to 527.10 um for ``s0_axi_``, then each group 510.30 um
       further north, up to 1,608.60 to 2,058.00 um for ``s3_axi_``
   * - east
     - Metal3
     - 1,256
     - ``m0_axi_`` to ``m3_axi_``, 314 each, at the same heights as
       ``sK_axi_``
   * - south
     - Metal2
     - 435
     - from x = 1,939.68 to 2,981.28 um at a pitch of 2.40 um, from west to
       east: ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``,
       ``test_mode``, ``clk``, ``rst_n``, ``w_axi_`` (298), ``irq``,
       ``apb_`` (88), ``pclk``, ``presetn``, ``scan_in[20]``,
       ``scan_out[20]``
   * - north
     - none
     - 0
     -

The west and east pins are 1.0 um long and 0.2 um wide, and the south pins
0.2 um wide and 1.0 um long. The abstract gives the antenna figures of every
pin, which the SoC's router counts into its own wires.

Power
-----

The block's grid is on Metal5, TopMetal1 and TopMetal2. A ring of 5.0 um on
TopMetal1 and TopMetal2 runs 4.5 um outside the core, and straps of 2.2 um at
a pitch of 75.6 um for each net cross the block, north to south on TopMetal1
and west to east on TopMetal2. VDD and VSS straps alternate 37.8 um apart.

The supply pins are on TopMetal2 alone: 29 shapes for each net, the 27
straps and the ring's south and north sides, each running the width of the
block to 0.78 um from its west and east edges (7.78 um for the VSS ring).
TopMetal2 is the kit's top layer, and every layer of the block is blocked
over its outline, so the SoC's grid joins the block on TopMetal2 at those
shapes, with horizontal straps that land on them or continue them at the west
and east edges.

The specification allows a static IR drop of 3% on each rail and shares it out
as 1% in the partition and 2% at the top. Sign-off analyses each level with
ideal supplies at every one of its pin shapes, so the SoC must feed every
strap.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1

   * - Level
     - Limit
     - Original kit
     - After the kit update
   * - ``smmu_tu``
     - 1%
     - 0.06% (0.76 mV)
     - 0.07% (0.89 mV)
   * - ``smmu``, its grid down to the partitions' pins
     - 2%
     - 0.18% (2.12 mV)
     - 0.19% (2.23 mV)
   * - block, sum of the two
     - 3%
     - 0.24%
     - 0.26%

The figures are those of the four sign-off configurations on the release's
layouts (sign-off record). The block thus uses 0.26% of its 3%, and the drop
in the SoC's grid comes on top of that. The post-ECO sign-off run of the top
gives 69.1 mW for the whole block at the typical corner on the sustained
workload, without glitch power.

Kit update
----------

After both levels had signed off, the kit was updated, and the update was
applied as an ECO on the signed-off layouts (``make eco``). The update bans
the delay cells, the four-input AND-OR-invert gates and the drive-1 buffers and
inverters (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_a22oi_1``, ``sg13g2_buf_1`` and
``sg13g2_inv_1``), and raises the unit capacitance of Metal2 to Metal5 by 10%.
The ECO replaced each banned instance in place, repaired what the new
capacitance broke and routed the touched nets again. The outline, pins, macros
and partition placements did not change, and the abstracts keep their size and
pin shapes. Only the antenna figures of the pins changed.

.. list-table:: Kit update, from the sign-off runs and the ECO's counts
   :header-rows: 1

   * - Figure
     - ``smmu_tu``
     - ``smmu``
   * - banned instances before, after
     - 7,792, 0
     - 9,253, 0
   * - instances added or resized beyond the replacements
     - 0.75%
     - 3.48%
   * - setup slack at sign-off, slow corner, before and after (ns)
     - +0.155, +0.303
     - +0.519, +0.573
   * - hold slack at sign-off, worst corner, before and after (ns)
     - +0.081, +0.076
     - +0.103, +0.100

The release set is timed with the updated libraries and extracted with the
updated rules, and the SoC's timing of the block's surroundings must use the
same. It replaces the views of the original kit (``make handoff``).

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late fix can be
made in metal alone. The design specification (section Spare cells) gives the
mix of a cluster and how the clusters are placed. Every point of every row
lies within 100 um of a cluster's centre, the mean position of its cells, in
the top's channels and the rows between its memories too. Every spare is
fixed, its outputs are open and its inputs are tied low by the cluster's own
tie cells, and the kit update left each one with its master, place and
orientation. The partition is one layout placed four times, so its spares
stand in every ``u_tuK``, and a fix that uses them changes all four alike.

.. list-table:: Members of a spare cluster ``spare_cNNN_KIND``
   :header-rows: 1

   * - Kind
     - Cell
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
   * - ``xor2``, ``mux2``
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_2``
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
   * - ``inv0``, ``inv1``, ``buf``
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
   * - ``dff``
     - ``sg13g2_sdfrbpq_1``

.. list-table:: Spare cells of the release layouts (``make smmu_tu-spares smmu-spares``)
   :header-rows: 1

   * - Figure
     - ``smmu_tu``
     - ``smmu``
   * - clusters
     - 64
     - 191
   * - spare cells, members and input ties
     - 960 (768 and 192)
     - 2,865 (2,292 and 573)
   * - share of the level's standard cells, before and after the kit update
     - 3.84%, 3.51%
     - 10.82%, 9.74%
   * - farthest row point from a cluster's centre
     - 82.0 um
     - 89.5 um

Both hand-off netlists of each level, ``LEVEL.v`` and ``LEVEL_physical.v``,
hold every spare and tie under its name: 960 in the partition's and 2,865 in
the block's own. The clusters and their centres, in um from the level's
origin, are those of the release layouts after the kit update:

.. include:: spare_clusters.inc

A spare flip-flop is a scan flop with its clock, reset, data and scan pins
tied low, so it is held in reset and stands on no scan chain. A fix that uses
it takes ``CLK`` from the nearest leaf buffer (``clkbuf_leaf_*``) of the
register's own clock that drives fewer than eight sinks, because the kit's
fanout limit of 8 holds on clock nets and the tree's leaves take up to eight.
``RESET_B`` moves to the nearest net of the synchronized reset of the same
domain, or to the cluster's ``spare_cNNN_tiehi`` for a register without reset.
``SCE`` and ``SCD`` stay tied, so the new register and the logic in front of
it are not covered by scan test, and the fix must say so. The clock pin adds
one sink to a leaf, so the fix is timed with the tree as routed, and hold at
the new register is judged at sign-off like any other.

Metal-only changes
------------------

``make smmu_tu-metal`` and ``make smmu-metal`` start from the level's layout
after the kit update and connect spares as a patch file says. The inputs of
every spare that the patch takes leave their tie nets, only the patch's
connections are made, and only the touched nets, tie nets included, are
routed again. The result goes through the flow's final report and GDS merge
on the updated kit into ``build/metal/LEVEL/final``, and the partition's
views into ``build/metal/smmu_tu/views``. The top's variant reads the
partition's release views and GDS. A patch has one command a line, and ``#``
starts a comment.

.. list-table:: Patch commands
   :header-rows: 1

   * - Line
     - Effect
   * - ``spare NAME ...``
     - takes the spare cells, whose inputs leave their tie nets
   * - ``net NAME ...``
     - creates new nets
   * - ``connect INSTANCE/PIN NET``
     - moves the pin onto the net
   * - ``disconnect INSTANCE/PIN``
     - leaves the pin open

The stage stops before routing if a taken spare is in use already or keeps an
open input, if a touched net has other than one driver, or if a net other
than a tie net loses its last load. It stops after routing on any router,
antenna or wiring fault, and if any cell, place or fill cell differs from the
start, because a metal-only change can add no diode. ``make
metal-bad-patches`` shows the first kind on four faulty patches.

``METAL_TU_PATCH`` and ``METAL_TOP_PATCH`` name the patches. Without them each
level takes a trial that keeps the function: the inverter pair of the first
free cluster goes in front of the nearest input within 40 um that has 2 ns of
functional setup slack, on a gate without a clock pin. The trial is not
shipped. ``build/metal/LEVEL/summary.txt`` lists the spares taken, the nets
routed again and the worst setup and hold slack of every scene before and
after. ``signoff/smmu_tu-metal.toml`` and ``signoff/smmu-metal.toml`` sign
the result off against the kit update's reference netlists, and hold the base
layers, pins and outline to the start, which their ``start`` variable names.

The stage drops the flow's per-net layer requests before it routes, because
the router otherwise routes again every net that misses them. A touched net
that only gains pins keeps its wire and gets branches, and every other
touched net is routed anew on the layers that ``METAL_NET_LAYERS`` gives.

Views
-----

The block is handed over as one folder for each level, ``smmu`` for the block
itself and ``smmu_tu`` for the translation-unit partition that it contains
four times. ``make handoff`` builds both from the signed-off layouts on the
original kit into ``build/handoff``. The release set comes from the layouts
after the kit-update ECO, with that update's libraries and extraction rules,
and ``make handoff-eco`` builds it into ``build/handoff/eco``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout. The block's file also holds the partition, the SRAM macros and
       the standard cells, so it is complete for DRC and LVS.
   * - ``LEVEL.lef``
     - abstract with the signal pins, their antenna figures and the supply
       pins (on TopMetal2 for the block, on Metal5 for the partition). Every
       layer that the level uses is blocked over its whole outline.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - timing model of the functional mode at 1.08 V and 125 C, at 1.32 V and
       -40 C, and at 1.20 V and 25 C
   * - ``LEVEL.v``
     - netlist without the fill cells, for simulation and static timing. It
       keeps the antenna diodes, whose pins the parasitics name. The block's
       netlist instantiates ``smmu_tu`` and the SRAM macros.
   * - ``LEVEL_physical.v``
     - netlist with every instance and its supply pins, fill included, for LVS
       against the layout
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typ.spef``
     - parasitics of the level's own wires
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``MANIFEST``
     - every file of the folder with its SHA-256 digest and the run that made
       it

Each timing model is written at one corner, with only that corner's libraries
loaded, because with several corners loaded a fast model would take the slow
clock-to-output. The model is written from the functional constraints without
the input drivers, which it would otherwise count into every arc, and with the
built clock tree, so that its arcs carry the insertion delay. The block's model
times each partition by the partition's model of the same corner. The SRAMs'
fast view is characterized at -55 C, the kit's nearest corner. The models carry
no exception between ``clk`` and ``pclk``, since those paths lie inside the
block.

The parasitics are extracted with the kit's rules and the via resistances of
its technology LEF. The kit has one set of extraction rules, so the three files
of a level are the same until a corner is given rules of its own. For timing
across the hierarchy, the partition's parasitics are read once for each
instance ``u_tu0`` to ``u_tu3``.

The constraints are written from the routed level. Each port budget is placed
against the clock pin of the register whose arrival is nearest the mean at all
three corners, and that pin is named in the file, so the file reads in any
timing tool together with the netlist. The files keep the ``sg13g2_buf_4``
drivers and the 15 fF loads of `Port timing`_, and they name no library, so
that they read at every corner.

``make handoff`` and ``make handoff-eco`` check every file against its digest
in the manifest before they finish.

Known limits
------------

- The hold margin is thin: +0.081 ns in the partition and +0.103 ns at the
  top on the original kit at sign-off, +0.076 and +0.100 ns after the kit
  update, and +0.040 ns after the update in flat timing of both levels, all
  at the fast corner. Port inputs are closed with a minimum delay of 0 at
  the mean arrival, so a ``clk`` that reaches the block later than the
  neighbours' registers takes hold margin from the input paths.
- Only scan shift is constrained and simulated. No test patterns are
  delivered, capture was not simulated, and shift ran without timing
  (record Gate-level scan shift and reset checks, section Not checked).
- The gate-level reset check covers both resets together, from idle, at the
  minimum length. Each reset alone, in mid-traffic and at each offset of a
  transfer, is covered by the top testbench on the RTL only.
- Four mutants survive sign-off's draw: top 11, 101 and 104, and partition 15.
  Mutant 101 is equivalent, and the others change nothing that legal traffic
  can show at the ports of the level where they survive (record Mutant
  survivors).
- The top's scan-enable tree is larger than its fanout asks for (record
  Cells by class, section Classes larger than their cause).
- No crosstalk analysis was run. The data slew limit of 1.0 ns was set with
  the long translated buses and the link in mind (design specification,
  section Slew limits).
- The three parasitic files of a level are one extraction, and the SRAMs' fast
  model is characterized at -55 C instead of -40 C (`Views`_).
