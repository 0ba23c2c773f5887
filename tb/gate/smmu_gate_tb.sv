`timescale 1ns/1ps
`include "gate_axi_ports.svh"

module smmu_gate_tb;

  localparam real CLK_PERIOD_NS   = 8.695;
  localparam real PCLK_PERIOD_NS  = 20.0;
  localparam real PCLK_PHASE_NS   = 3.1;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS    = 100.0;
  localparam int  CHAINS          = 21;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  real  clk_period_ns = CLK_PERIOD_NS;
  real  pclk_period_ns = PCLK_PERIOD_NS;
  bit   clk_run = 1'b1;
  bit   pclk_run = 1'b1;
  bit   shift_on_pclk = 1'b0;

  `GATE_AXI_SLAVE(s0)
  `GATE_AXI_SLAVE(s1)
  `GATE_AXI_SLAVE(s2)
  `GATE_AXI_SLAVE(s3)
  `GATE_AXI_MASTER(m0, 8)
  `GATE_AXI_MASTER(m1, 8)
  `GATE_AXI_MASTER(m2, 8)
  `GATE_AXI_MASTER(m3, 8)
  `GATE_AXI_MASTER(w, 4)

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  // a stopped clock comes to rest low
  always begin
    #(clk_period_ns / 2.0);
    if (clk_run || clk) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      #(pclk_period_ns / 2.0);
      if (pclk_run || pclk) pclk = ~pclk;
    end
  end

  int clk_cycles = 0;
  always @(negedge clk) clk_cycles++;

  smmu dut (.*);

  logic shift_clk;
  assign shift_clk = shift_on_pclk ? pclk : clk;

  scan_shifter #(.CHAINS(CHAINS)) u_shift (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int    unknown_samples = 0;
  int    controls_checked = 0;
  string first_unknown = "";
  int    unknown_outputs [string];

  function automatic void check(string name, logic value);
    controls_checked++;
    if (!$isunknown(value)) return;
    unknown_samples++;
    unknown_outputs[name] = unknown_outputs.exists(name) ? unknown_outputs[name] + 1 : 1;
    if (first_unknown == "") $sformat(first_unknown, "%s is %b at %0.3f ns", name, value, $realtime);
  endfunction

  function automatic void check_controls();
    controls_checked = 0;
    `GATE_AXI_SLAVE_CONTROL(s0)
    `GATE_AXI_SLAVE_CONTROL(s1)
    `GATE_AXI_SLAVE_CONTROL(s2)
    `GATE_AXI_SLAVE_CONTROL(s3)
    `GATE_AXI_MASTER_CONTROL(m0)
    `GATE_AXI_MASTER_CONTROL(m1)
    `GATE_AXI_MASTER_CONTROL(m2)
    `GATE_AXI_MASTER_CONTROL(m3)
    `GATE_AXI_MASTER_CONTROL(w)
    `GATE_CHECK(apb_pready)
    `GATE_CHECK(apb_pslverr)
    `GATE_CHECK(irq)
  endfunction

  // Scan shift with the resets held off and the synchronizers bypassed. Each
  // clock shifts alone, so a chain that mixed clocks would fail.
  task automatic scan_check();
    string chain_list;
    int    failed_clk;
    int    failed_pclk;

    if (!$value$plusargs("chains=%s", chain_list)) begin
      $display("SCAN SHIFT FAIL smmu: no chain list given (+chains=FILE)");
      $error("no chain list");
      return;
    end
    clk_period_ns = SHIFT_PERIOD_NS;
    pclk_period_ns = SHIFT_PERIOD_NS;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    if (u_shift.read_chains(chain_list) != 0) begin
      $display("SCAN SHIFT FAIL smmu: %s", u_shift.first_error);
      $error("chain list");
      return;
    end

    pclk_run = 1'b0;
    u_shift.shift("clk", failed_clk);
    clk_run = 1'b0;
    #(SHIFT_PERIOD_NS);
    shift_on_pclk = 1'b1;
    pclk_run = 1'b1;
    u_shift.shift("pclk", failed_pclk);

    if (failed_clk + failed_pclk != 0) begin
      $display("SCAN SHIFT FAIL smmu: %0d chains failed with clk alone, %0d with pclk alone, first: %s",
               failed_clk, failed_pclk, u_shift.first_error);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS smmu: %0d chains of %0d to %0d flops, %0d shift cycles on clk and pclk in turn",
               CHAINS, u_shift.shortest_chain, u_shift.longest_chain, u_shift.cycles_run);
    end
  endtask

  // Both resets for the minimum length from an unknown state, with the clocks
  // running and every input idle, then no control output may be unknown.
  task automatic reset_check();
    int window = 100;
    int start;

    void'($value$plusargs("window=%d", window));
    if ($test$plusargs("x_input")) begin
      $display("note: apb_psel is left unknown");
      apb_psel = 1'bx;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;

    start = clk_cycles;
    while (clk_cycles - start < window) begin
      @(negedge clk or negedge pclk);
      check_controls();
    end
    if (unknown_samples != 0) begin
      foreach (unknown_outputs[name]) $display("unknown after reset: %s in %0d samples", name, unknown_outputs[name]);
      $display("RESET CHECK FAIL smmu: %0d unknown samples of control outputs, first %s", unknown_samples, first_unknown);
      $error("control output unknown after reset");
    end else begin
      $display("RESET CHECK PASS smmu: %0d control outputs known at each clk and pclk edge for %0d clk cycles after a %0.0f ns reset",
               controls_checked, window, RESET_MIN_NS);
    end
  endtask

  initial begin
    string check_name;

    void'($value$plusargs("check=%s", check_name));
    case (check_name)
      "scan":  scan_check();
      "reset": reset_check();
      default: begin
        $display("GATE CHECK FAIL smmu: unknown check '%s' (+check=scan or +check=reset)", check_name);
        $error("no check");
      end
    endcase
    $finish;
  end

endmodule
