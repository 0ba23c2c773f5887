Integration notes
=================

Pegomancy-SMMU is delivered as one hard block, ``smmu``, that sits between four
master clusters and the system interconnect. Each cluster connects to a slave
port ``sK_axi_`` and its translated traffic leaves on ``mK_axi_``. The block
reads its tables and writes fault records through a master of its own,
``w_axi_``, is programmed through an APB slave on ``pclk`` and raises ``irq``. The signals
and their rules are given in the interface specification, and this note covers
what the SoC must supply around them.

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
   * - ``clk``
     - 115 MHz
     - 25 MHz
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - 25 MHz

Both clocks enter on the south edge, and each has a tree inside the block.
Each register bank inside is gated by an ``sg13g2_slgcp_1`` clock gate
whose test enable is ``scan_en``, so the SoC gates nothing for the block. The
platform lists this cell as dont-use, so a flow that repairs or resizes the
block's netlist must allow it by name.

Resets
------

``rst_n`` and ``presetn`` are active low and asserted asynchronously, and
their release is synchronized inside the block. Each must stay low for at least
100 ns. ``presetn`` can be asserted alone at any time, and translation
carries on meanwhile.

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

While the core is in reset, APB transfers complete with ``apb_pslverr`` and
have no effect.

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

``irq`` is high while ``CTRL.IRQ_EN`` is set and records are waiting or
``FQ_STATUS.OVERFLOW`` is set. Software reads ``FQ_PROD``, reads the records
from ``FQ_CONS`` up to the one before ``FQ_PROD`` (modulo the ring size),
writes ``FQ_CONS`` = ``FQ_PROD``, and clears ``FQ_STATUS`` by writing 1 to the
bits that it read as 1. The ring holds one record fewer than its size, and a
fault that finds it full is dropped, with ``OVERFLOW`` set.

Scan
----

The block has full scan with 21 chains, none of which mixes clocks. For a
scan test the SoC holds ``test_mode`` at 1 and ``scan_en`` at 1 during shift,
runs both clocks at 25 MHz and holds ``rst_n`` and ``presetn`` high. With
``test_mode`` at 1 the reset synchronizers are bypassed, so a reset would act
on the flops at once and disturb the chains. In functional use ``scan_en`` and
``test_mode`` are held at 0.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
   * - 3:0
     - partition ``u_tu0``
     - ``clk``
   * - 7:4
     - partition ``u_tu1``
     - ``clk``
   * - 11:8
     - partition ``u_tu2``
     - ``clk``
   * - 15:12
     - partition ``u_tu3``
     - ``clk``
   * - 19:16
     - top level
     - ``clk``
   * - 20
     - top level
     - ``pclk``

Port timing
-----------

The block's timing is closed against the budgets below, which the SoC can
rely on. Each is the time outside the block, counted from the mean arrival of
the port's clock at the block's registers as the block's timing model gives it,
and applies to inputs and outputs alike. An input may arrive up to that time
after the clock edge and must not change before the edge. An output is valid
that time before the next edge. The block assumes that each input is driven by
a cell as strong as ``sg13g2_buf_4`` and that each output sees at most 15 fF,
so the SoC places a buffer near each pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Time outside (ns)
   * - ``sK_axi_``
     - ``clk``
     - 3.5
   * - ``mK_axi_``
     - ``clk``
     - 4.3
   * - ``w_axi_``
     - ``clk``
     - 3.9
   * - ``apb_``
     - ``pclk``
     - 8.0

The SoC's ``clk`` tree must deliver the clock to the block's pin early by the
block's insertion delay, so that the block's registers and the neighbours'
registers are clocked together. ``rst_n`` and ``presetn`` are asynchronous and
are not timed. ``scan_en`` and ``test_mode`` are static in functional mode.

Power
-----

The block's grid is on Metal5, TopMetal1 and TopMetal2, and the SoC connects to
its TopMetal2 straps. The block is closed for a static IR drop of 3% on each
rail inside it, and the drop in the SoC's grid comes on top of that.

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
     - netlist, with the antenna diodes and without the fill cells, so that it
       matches the layout for LVS. The block's netlist instantiates
       ``smmu_tu`` and the SRAM macros.
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typ.spef``
     - parasitics of the level's own wires
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``MANIFEST``
     - the commit that the set was built from, then the SHA-256 of each file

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

The files are checked against the manifest with
``tail -n +2 MANIFEST | sha256sum --check``.
