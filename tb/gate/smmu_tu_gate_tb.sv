`timescale 1ns/1ps
`include "gate_axi_ports.svh"

module smmu_tu_gate_tb;

  localparam real CLK_PERIOD_NS   = 8.695;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS    = 100.0;
  localparam int  CHAINS          = 4;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  real  period_ns = CLK_PERIOD_NS;

  `GATE_AXI_SLAVE(s)
  `GATE_AXI_MASTER(m, 8)

  // miss and fill link, with the top ready and silent
  logic        miss_valid;
  logic        miss_ready = 1'b1;
  logic        miss_fault;
  logic [8:0]  miss_stream;
  logic [38:0] miss_addr;
  logic        miss_write;
  logic [2:0]  miss_prot;
  logic [7:0]  miss_id;
  logic        miss_idle;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [1:0]  fill_kind = '0;
  logic [8:0]  fill_stream = '0;
  logic [15:0] fill_asid = '0;
  logic [26:0] fill_vpn = '0;
  logic [27:0] fill_ppn = '0;
  logic [3:0]  fill_perm = '0;
  logic [1:0]  fill_inv_type = '0;
  logic        fill_enable = 1'b1;
  logic        fill_ack;

  always #(period_ns / 2.0) clk = ~clk;

  smmu_tu dut (.*);

  scan_shifter #(.CHAINS(CHAINS)) u_shift (
    .shift_clk (clk),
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
    `GATE_AXI_SLAVE_CONTROL(s)
    `GATE_AXI_MASTER_CONTROL(m)
    `GATE_CHECK(miss_valid)
    `GATE_CHECK(miss_idle)
    `GATE_CHECK(fill_ready)
    `GATE_CHECK(fill_ack)
  endfunction

  // scan shift, with the reset held off and the synchronizers bypassed
  task automatic scan_check();
    string chain_list;
    int    failed;

    if (!$value$plusargs("chains=%s", chain_list)) begin
      $display("SCAN SHIFT FAIL smmu_tu: no chain list given (+chains=FILE)");
      $error("no chain list");
      return;
    end
    period_ns = SHIFT_PERIOD_NS;
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    if (u_shift.read_chains(chain_list) != 0) begin
      $display("SCAN SHIFT FAIL smmu_tu: %s", u_shift.first_error);
      $error("chain list");
      return;
    end
    u_shift.shift("clk", failed);
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL smmu_tu: %0d of %0d chains failed, first: %s", failed, CHAINS, u_shift.first_error);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS smmu_tu: %0d chains of %0d to %0d flops, %0d shift cycles",
               CHAINS, u_shift.shortest_chain, u_shift.longest_chain, u_shift.cycles_run);
    end
  endtask

  // Reset for the minimum length from an unknown state, with the clock running
  // and every input idle, then no control output may be unknown.
  task automatic reset_check();
    int window = 100;

    void'($value$plusargs("window=%d", window));
    if ($test$plusargs("x_input")) begin
      $display("note: m_axi_bvalid is left unknown");
      m_axi_bvalid = 1'bx;
    end
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    @(posedge clk);
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < window; cycle++) begin
      @(negedge clk);
      check_controls();
    end
    if (unknown_samples != 0) begin
      foreach (unknown_outputs[name]) $display("unknown after reset: %s in %0d samples", name, unknown_outputs[name]);
      $display("RESET CHECK FAIL smmu_tu: %0d unknown samples of control outputs, first %s",
               unknown_samples, first_unknown);
      $error("control output unknown after reset");
    end else begin
      $display("RESET CHECK PASS smmu_tu: %0d control outputs known in each of %0d cycles after a %0.0f ns reset",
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
        $display("GATE CHECK FAIL smmu_tu: unknown check '%s' (+check=scan or +check=reset)", check_name);
        $error("no check");
      end
    endcase
    $finish;
  end

endmodule
