module tu_utlb #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [8:0]  key_stream,
  input  logic [15:0] key_asid,
  input  logic [26:0] key_vpn,
  input  logic        use_stream,
  input  logic        use_asid,
  input  logic        use_vpn,
  input  logic        key_write,
  input  logic        key_instruction,
  input  logic        key_privileged,

  input  logic        lookup,
  input  logic        fill,
  input  logic        invalidate,
  input  logic [27:0] fill_ppn,
  input  logic [3:0]  fill_perm,

  output logic        hit,
  output logic        hit_allowed,
  output logic [27:0] hit_ppn
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0][8:0]   tag_stream;
  logic [ENTRIES-1:0][15:0]  tag_asid;
  logic [ENTRIES-1:0][26:0]  tag_vpn;
  logic [ENTRIES-1:0][27:0]  ppn;
  logic [ENTRIES-1:0][3:0]   perm;

  logic [ENTRIES-1:0]        match;
  logic [ENTRIES-1:0]        entry_allowed;
  logic [ENTRIES-1:0]        victim;
  logic [ENTRIES-1:0]        write_select;
  logic [POINTER_BITS-1:0]   pointer;

  // masked compare
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        stream_equal;
    logic        asid_equal;
    logic        vpn_equal;
    logic        entry_clk;
    logic [8:0]  entry_stream;
    logic [15:0] entry_asid;
    logic [26:0] entry_vpn;
    logic [27:0] entry_ppn;
    logic [3:0]  entry_perm;

    assign stream_equal = tag_stream[e] == key_stream;
    assign asid_equal   = tag_asid[e] == key_asid;
    assign vpn_equal    = tag_vpn[e] == key_vpn;
    assign match[e]     = valid[e] && (stream_equal || !use_stream) && (asid_equal || !use_asid) && (vpn_equal || !use_vpn);

    tu_permission_check u_check (
      .perm        (perm[e]),
      .write       (key_write),
      .instruction (key_instruction),
      .privileged  (key_privileged),
      .allowed     (entry_allowed[e])
    );

    assign victim[e]       = pointer == POINTER_BITS'(e);
    assign write_select[e] = fill && ((|match) ? match[e] : victim[e]);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_stream <= key_stream;
      entry_asid   <= key_asid;
      entry_vpn    <= key_vpn;
      entry_ppn    <= fill_ppn;
      entry_perm   <= fill_perm;
    end

    assign tag_stream[e] = entry_stream;
    assign tag_asid[e]   = entry_asid;
    assign tag_vpn[e]    = entry_vpn;
    assign ppn[e]        = entry_ppn;
    assign perm[e]       = entry_perm;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
      end else if (write_select[e]) begin
        valid[e] <= 1'b1;
      end else if (invalidate && match[e]) begin
        valid[e] <= 1'b0;
      end
    end
  end

  // replacement pointer, advanced when a fill takes the victim
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (fill && !(|match)) begin
      pointer <= (pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
    end
  end

  // one-hot select
  always_comb begin
    hit_ppn = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_ppn = hit_ppn | (ppn[e] & {28{match[e]}});
    end
  end

  assign hit         = |match;
  assign hit_allowed = |(match & entry_allowed);

`ifndef SYNTHESIS
  one_hit : assert property (@(posedge clk) disable iff (!rst_n) (lookup || fill) |-> $onehot0(match))
    else $error("utlb: more than one entry matches the key");
`endif

endmodule
