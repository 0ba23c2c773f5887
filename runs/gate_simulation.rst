Gate-level scan shift and reset checks
======================================

The routed netlists of both levels were simulated in four states at commit
33a2096, the partition alone and the top with its four partition netlists and
the memories' untimed kit models. Two checks ran on each level: a scan shift
through every chain, and a reset from an unknown state after which no control
output may be unknown. The reset check also ran on the RTL of both levels.
Every run used one simulation thread and three build threads, and is started by
its make target (``smmu_tu-scan-shift``, ``smmu-scan-shift``,
``smmu_tu-xcheck``, ``smmu-xcheck``, and ``-rtl`` for the RTL).

Simulation models
-----------------

Cells come from the kit's Verilog models without timing, so every cell and
every clock buffer has zero delay. The scan flops (``sg13g2_sdfrbpq_1`` and
``_2``) are replaced by models of the project that use the kit's own primitives
and give Q a delay of 0.1 ns. A flop then cannot change in the same time step
as a clock edge that reaches a neighbour through more buffers, which would
shift a bit twice. In this simulator the same runs also pass with the kit's
flop models (``GATE_FLOP_MODELS=`` empty), so the trap was not seen here, and
the delayed models keep the result independent of event order.

The clock gate ``sg13g2_slgcp_1`` has a model in the kit (a latch open while
the clock is low, then an AND). A directed run, which is not kept as a test,
showed it behaving as a gate should: no pulse with GATE and SCE low, every pulse with either high, no pulse
from a GATE change while the clock is high, and an unknown clock while the
latch holds an unknown. The memories use the kit's ``FUNCTIONAL`` model.

Scan chains
-----------

A script reads the netlist, follows each ``scan_in`` bit through buffers to
the SCD pin of a scan flop, then from its Q to the next SCD pin, until a
``scan_out`` bit is reached. At the top it steps into a partition instance by
the partition's own trace. It fails on a break, a fork, an inverted link, a
chain that ends on another ``scan_out`` bit, a flop on no chain, a scan enable
that does not come from ``scan_en``, and a chain whose flops are clocked from
more than one clock port. Every flop of both levels lies on a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Length (flops)
   * - ``smmu_tu``
     - 0, 1, 2
     - ``clk``
     - 1,307 each
   * - ``smmu_tu``
     - 3
     - ``clk``
     - 1,305
   * - ``smmu``
     - 0 to 15 (partition K on bits 4K+3 to 4K)
     - ``clk``
     - as the partition
   * - ``smmu``
     - 16, 17, 18
     - ``clk``
     - 797 each
   * - ``smmu``
     - 19
     - ``clk``
     - 796
   * - ``smmu``
     - 20
     - ``pclk``
     - 91

The partition holds 5,226 scan flops and the whole top 24,182. In shift mode
``scan_en`` and ``test_mode`` are held high and both resets held off. Each chain
gets its own random pattern, 256 bits longer than the longest chain, at 25 MHz.
Every bit that leaves ``scan_out`` after the traced length is compared, and the
length is also measured as the delay at which the first 64 pattern bits come
out. At the top, ``clk`` shifts alone and then ``pclk`` alone, and the chains
of the stopped clock must keep their output.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Make wall time (s)
   * - ``smmu_tu-scan-shift``
     - 4 chains, measured lengths equal to the traced ones, 2,870 shift cycles, 0 wrong, 0 unknown
     - 1.2
   * - ``smmu-scan-shift``
     - 21 chains, measured lengths equal to the traced ones, 3,308 shift cycles, 0 wrong, 0 unknown
     - 2.6
   * - ``smmu_tu-xcheck``
     - 14 control outputs known in each of 1,000 cycles
     - 0.2
   * - ``smmu-xcheck``
     - 48 control outputs known at every ``clk`` and ``pclk`` edge for 1,000 ``clk`` cycles
     - 0.7
   * - ``smmu_tu-xcheck-rtl``
     - as the netlist
     - 0.1
   * - ``smmu-xcheck-rtl``
     - as the netlist
     - 0.2

::

    SCAN SHIFT PASS smmu_tu: 4 chains of 1305 to 1307 flops, 2870 shift cycles
    SCAN SHIFT PASS smmu: 21 chains of 91 to 1307 flops, 3308 shift cycles on clk and pclk in turn
    RESET CHECK PASS smmu_tu: 14 control outputs known in each of 1000 cycles after a 100 ns reset
    RESET CHECK PASS smmu: 48 control outputs known at each clk and pclk edge for 1000 clk cycles after a 100 ns reset

The scan runs were repeated with seed 7, and all four netlist runs with the
kit's flop models, with the same verdicts.

Reset check
-----------

The reset check starts every register unknown, with no random start state.
The reset is held for its minimum length of 100 ns while the clocks run
(``clk`` at 115 MHz, ``pclk`` at 50 MHz with a 3.1 ns offset), and every input
is held at an idle value: valid signals low, payload zero, ready signals from
the neighbours high, ``fill_enable`` high and APB idle. The partition's
``rst_n`` is released at the first ``clk`` edge after 100 ns, as its
synchronizer at the top would release it. The top releases ``rst_n`` and ``presetn`` together,
asynchronously. The check window of 1,000 ``clk`` cycles covers the
clear sequencer's 512 cycles, which a probe of the top netlist saw run and end.

The control outputs are every AXI valid and ready signal of both directions,
``miss_valid``, ``miss_idle``, ``fill_ready`` and ``fill_ack`` in the
partition, and ``apb_pready``, ``apb_pslverr`` and ``irq`` at the top.
Payload qualified by a valid, and ``scan_out``, which in functional mode shows
the last flop of each chain, are not checked.

Faulty inputs
-------------

Each check was seen to fail on a faulty input. A script writes a copy of a
netlist with one fault into the build folder, and ``make gate-sim-faults``
runs every case and passes only when each is rejected by its check's own
failure line. It took 18 s.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Caught by
   * - ``smmu_tu-scan-shift-fault-swap``
     - ``scan_in[0]`` and ``scan_in[1]`` swapped at their loads
     - trace
   * - ``smmu_tu-scan-shift-fault-cut``
     - the SCD pin of one chain flop tied low
     - trace
   * - ``smmu_tu-scan-shift-fault-gate``
     - test enable of the clock gate ahead of the most flops (165) tied low
     - simulation
   * - ``smmu_tu-scan-shift-fault-length``
     - chain list with chain 2 one flop short (``tests/cases/gate_sim``)
     - simulation
   * - ``smmu-scan-shift-fault-swap``
     - ``scan_in[16]`` and ``scan_in[17]`` swapped
     - trace
   * - ``smmu-scan-shift-fault-clocks``
     - SCD pins of a ``clk`` flop and a ``pclk`` flop traded
     - trace
   * - ``smmu-scan-shift-fault-gate``
     - test enable of the top's largest clock gate tied low
     - simulation
   * - ``smmu_tu-xcheck-fault-reset``
     - reset of the outstanding-read counter ``u_issue_control.reads`` tied off
     - simulation
   * - ``smmu_tu-xcheck-fault-input``
     - ``m_axi_bvalid`` left unknown
     - simulation
   * - ``smmu-xcheck-fault-reset``
     - reset of the APB request toggle ``u_apb_bridge.request`` tied off
     - simulation
   * - ``smmu-xcheck-fault-input``
     - ``apb_psel`` left unknown
     - simulation

::

    smmu_tu-scan-shift-fault-swap: SCAN SHIFT FAIL smmu_tu: chain trace: chain 0 ends at scan_out[1]
    smmu_tu-scan-shift-fault-cut: SCAN SHIFT FAIL smmu_tu: chain trace: smmu_tu: chain from scan_in[1] breaks after \u_s_aw.spare_data[70]$_DFF_P_
    smmu_tu-scan-shift-fault-gate: SCAN SHIFT FAIL smmu_tu: 4 of 4 chains failed, first: chain 0 length disagrees: traced 1307, measured none
    smmu_tu-scan-shift-fault-length: SCAN SHIFT FAIL smmu_tu: 1 of 4 chains failed, first: chain 2 length disagrees: traced 1306, measured 1307
    smmu-scan-shift-fault-swap: SCAN SHIFT FAIL smmu: chain trace: chain 16 ends at scan_out[17]
    smmu-scan-shift-fault-clocks: SCAN SHIFT FAIL smmu: chain trace: chain 16 mixes clocks clk and pclk
    smmu-scan-shift-fault-gate: SCAN SHIFT FAIL smmu: 2 chains failed with clk alone, 0 with pclk alone, first: chain 18 length disagrees: traced 797, measured none
    smmu_tu-xcheck-fault-reset: RESET CHECK FAIL smmu_tu: 999 unknown samples of control outputs, first miss_idle is x at 113.048 ns
    smmu_tu-xcheck-fault-input: RESET CHECK FAIL smmu_tu: 1993 unknown samples of control outputs, first s_axi_bvalid is x at 130.440 ns
    smmu-xcheck-fault-reset: RESET CHECK FAIL smmu: 12818 unknown samples of control outputs, first irq is x at 163.100 ns
    smmu-xcheck-fault-input: RESET CHECK FAIL smmu: 15542 unknown samples of control outputs, first irq is x at 223.100 ns

The netlist with the traded ``clk`` and ``pclk`` links was also simulated with
the good chain list. Chain 16 came out unknown with ``clk`` alone and chain 20
wrong in 159 of 347 bits with ``pclk`` alone, so the shift run finds a mixed
chain without the trace.

Two faults were not seen, and both are expected. Removing the reset from only
the flop that drives a control output (each of the 14 partition outputs, and
``apb_pready`` and ``irq`` at the top) leaves the check passing, because the
running clock loads that flop with a known value during the reset. The fault
has to reach state that holds its value, such as a counter or a toggle. On the
RTL of the top, ``apb_psel`` left unknown also passes, because the RTL's ``if``
takes an unknown condition as false, while the netlist spreads the unknown to
``irq`` and the ready signals of all four slave ports. The RTL partition fails
on an unknown ``m_axi_bvalid`` like its netlist.

Release 1.2
-----------

The spare flops are scan flops off the chains, so the trace leaves out
instances named ``spare_`` when it counts scan flops on no chain (commit
51b4ac5). The release run of commit 4f77425 passed every shift and reset
check on the original layouts and again on those after the kit update, and
every faulty input was caught::

    SCAN SHIFT PASS smmu_tu: 4 chains of 1305 to 1307 flops, 2870 shift cycles
    SCAN SHIFT PASS smmu: 21 chains of 91 to 1307 flops, 3308 shift cycles on clk and pclk in turn
    RESET CHECK PASS smmu_tu: 14 control outputs known in each of 1000 cycles after a 100 ns reset
    RESET CHECK PASS smmu: 48 control outputs known at each clk and pclk edge for 1000 clk cycles after a 100 ns reset
    GATE SIM FAULTS PASS: all 11 faulty inputs rejected

Not checked
-----------

- Capture, since no test patterns were generated, and shift at speed, since
  the runs have no timing.
- Each reset alone, resets in mid-traffic, a random start state and a reset of
  another length. The check covers only both resets together, idle, at the
  minimum length, and one seed.
- Outputs during the reset itself, payload outputs and ``scan_out`` in
  functional mode.
- The test enables of clock gates in the trace. The shift run covers them.
