module smmu_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        inv_write,
  input  logic [1:0]  inv_type_in,
  input  logic [15:0] inv_asid_in,
  input  logic [26:0] inv_vpn_in,
  input  logic [3:0]  fill_ack,

  output logic        clear_active,
  output logic [8:0]  clear_index,
  output logic        inv_busy,
  output logic        inv_done,
  output logic        inv_start,
  output logic        inv_send,
  output logic [1:0]  inv_type,
  output logic [15:0] inv_asid,
  output logic [26:0] inv_vpn,
  output logic        hold_next
);

  logic       inv_active;
  logic       inv_sent;
  logic [3:0] ack_seen;
  logic       clear_last;
  logic       inv_finish;
  logic       clear_active_next;
  logic       inv_busy_next;
  logic       command_clk;

  assign inv_start  = inv_busy && !inv_active && !clear_active;
  assign inv_send   = inv_active && !clear_active && !inv_sent;
  assign clear_last = clear_active && clear_index == 9'd511;
  assign inv_finish = inv_sent && &ack_seen;

  assign clear_active_next = inv_start || clear_active && !clear_last;
  assign inv_busy_next     = inv_write && !inv_busy || inv_busy && !inv_finish;
  assign hold_next         = clear_active_next || inv_busy_next;

  // clear sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_index  <= 9'd0;
    end else begin
      clear_active <= clear_active_next;
      if (inv_start) begin
        clear_index <= 9'd0;
      end else if (clear_active) begin
        clear_index <= clear_index + 9'd1;
      end
    end
  end

  // invalidation steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_busy   <= 1'b0;
      inv_done   <= 1'b0;
      inv_active <= 1'b0;
      inv_sent   <= 1'b0;
      ack_seen   <= 4'd0;
    end else begin
      inv_busy <= inv_busy_next;
      if (inv_write && !inv_busy) begin
        inv_done <= 1'b0;
      end else if (inv_finish) begin
        inv_done <= 1'b1;
      end
      if (inv_start) begin
        inv_active <= 1'b1;
      end else if (inv_finish) begin
        inv_active <= 1'b0;
      end
      if (inv_send) begin
        inv_sent <= 1'b1;
      end else if (inv_finish) begin
        inv_sent <= 1'b0;
      end
      if (inv_send) begin
        ack_seen <= 4'd0;
      end else if (inv_sent) begin
        ack_seen <= ack_seen | fill_ack;
      end
    end
  end

  // command held for the fill
  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (inv_write && !inv_busy),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    inv_type <= inv_type_in == 2'd3 ? 2'd0 : inv_type_in;
    inv_asid <= inv_asid_in;
    inv_vpn  <= inv_vpn_in;
  end

endmodule
