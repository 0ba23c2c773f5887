module tu_request_select #(
  parameter int ENTRIES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // read and write requests from the slave skid registers
  input  logic                     ar_valid,
  output logic                     ar_ready,
  input  logic [7:0]               ar_id,
  input  logic [38:0]              ar_addr,
  input  logic [7:0]               ar_len,
  input  logic [2:0]               ar_size,
  input  logic [1:0]               ar_burst,
  input  logic                     ar_lock,
  input  logic [3:0]               ar_cache,
  input  logic [2:0]               ar_prot,
  input  logic [3:0]               ar_qos,
  input  logic [8:0]               ar_user,
  input  logic                     aw_valid,
  output logic                     aw_ready,
  input  logic [7:0]               aw_id,
  input  logic [38:0]              aw_addr,
  input  logic [7:0]               aw_len,
  input  logic [2:0]               aw_size,
  input  logic [1:0]               aw_burst,
  input  logic                     aw_lock,
  input  logic [3:0]               aw_cache,
  input  logic [2:0]               aw_prot,
  input  logic [3:0]               aw_qos,
  input  logic [8:0]               aw_user,
  input  logic                     room,

  // fill register
  input  logic                     fill_valid,
  input  logic [1:0]               fill_kind,
  input  logic [8:0]               fill_stream,
  input  logic [15:0]              fill_asid,
  input  logic [26:0]              fill_vpn,
  input  logic [27:0]              fill_ppn,
  input  logic [3:0]               fill_perm,
  input  logic [1:0]               fill_inv_type,

  // pending entry that needs a miss or a fault report sent
  input  logic                     replay_valid,
  input  logic [ENTRIES-1:0]       replay_select,
  input  logic                     replay_is_report,
  input  logic [8:0]               replay_stream,
  input  logic [38:0]              replay_addr,
  input  logic [7:0]               replay_id,
  input  logic                     replay_write,
  input  logic [2:0]               replay_prot,
  input  logic                     link_free,

  // pending buffer state and this cycle's changes
  input  logic [ENTRIES-1:0]       entry_valid,
  input  logic [ENTRIES-1:0]       entry_write,
  input  logic [ENTRIES-1:0][7:0]  entry_id,
  input  logic [ENTRIES-1:0]       issue_select,
  input  logic [ENTRIES-1:0]       alloc_select,

  // key register
  output logic                     key_new,
  output logic                     key_replay_miss,
  output logic                     key_replay_report,
  output logic                     key_fill,
  output logic                     key_invalidate,
  output logic                     key_write,
  output logic [7:0]               key_id,
  output logic [38:0]              key_addr,
  output logic [7:0]               key_len,
  output logic [2:0]               key_size,
  output logic [1:0]               key_burst,
  output logic                     key_lock,
  output logic [3:0]               key_cache,
  output logic [2:0]               key_prot,
  output logic [3:0]               key_qos,
  output logic [8:0]               key_stream,
  output logic [15:0]              key_asid,
  output logic [27:0]              key_ppn,
  output logic [3:0]               key_perm,
  output logic                     key_use_stream,
  output logic                     key_use_asid,
  output logic                     key_use_vpn,
  output logic [ENTRIES-1:0]       key_replay_entry,
  output logic [ENTRIES-1:0]       key_blockers
);

  logic take_fill;
  logic take_replay;
  logic take_new;
  logic take_ar;
  logic take_aw;
  logic take_any;
  logic prefer_ar;
  logic fill_is_invalidate;
  logic key_clk;

  logic [ENTRIES-1:0] ar_blockers;
  logic [ENTRIES-1:0] aw_blockers;
  logic [ENTRIES-1:0] blockers;
  logic               ar_behind_key;
  logic               aw_behind_key;
  logic               behind_key;

  // fill or invalidation first, then replay, then AR and AW in turn
  assign fill_is_invalidate = fill_kind == 2'd2;
  assign take_fill          = fill_valid && (fill_kind == 2'd0 || fill_is_invalidate);
  assign take_replay        = !take_fill && replay_valid && link_free;
  assign take_new           = !take_fill && !take_replay && room;
  assign take_ar            = take_new && ar_valid && (!aw_valid || prefer_ar);
  assign take_aw            = take_new && aw_valid && (!ar_valid || !prefer_ar);
  assign take_any           = take_fill || take_replay || take_ar || take_aw;

  assign ar_ready = take_ar;
  assign aw_ready = take_aw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_ar <= 1'b1;
    end else if (take_ar) begin
      prefer_ar <= 1'b0;
    end else if (take_aw) begin
      prefer_ar <= 1'b1;
    end
  end

  // older unissued requests of the same ID and direction, or any older write
  for (genvar e = 0; e < ENTRIES; e++) begin : g_blockers
    assign ar_blockers[e] = entry_valid[e] && !entry_write[e] && entry_id[e] == ar_id;
    assign aw_blockers[e] = entry_valid[e] && entry_write[e];
  end

  // the request in the lookup stage allocates at the end of this cycle
  assign ar_behind_key = key_new && !key_write && key_id == ar_id;
  assign aw_behind_key = key_new && key_write;
  assign behind_key    = take_aw ? aw_behind_key : ar_behind_key;
  assign blockers      = (take_aw ? aw_blockers : ar_blockers) & ~issue_select | (behind_key ? alloc_select : '0);

  // operation flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_new           <= 1'b0;
      key_replay_miss   <= 1'b0;
      key_replay_report <= 1'b0;
      key_fill          <= 1'b0;
      key_invalidate    <= 1'b0;
    end else begin
      key_new           <= take_ar || take_aw;
      key_replay_miss   <= take_replay && !replay_is_report;
      key_replay_report <= take_replay && replay_is_report;
      key_fill          <= take_fill && !fill_is_invalidate;
      key_invalidate    <= take_fill && fill_is_invalidate;
    end
  end

  // key and payload
  clock_gate u_key_gate (
    .clk       (clk),
    .enable    (take_any),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (take_fill) begin
      key_addr   <= {fill_vpn, 12'd0};
      key_stream <= fill_stream;
    end else if (take_replay) begin
      key_addr   <= replay_addr;
      key_stream <= replay_stream;
    end else if (take_aw) begin
      key_addr   <= aw_addr;
      key_stream <= aw_user;
    end else begin
      key_addr   <= ar_addr;
      key_stream <= ar_user;
    end
    key_write        <= take_replay ? replay_write : take_aw;
    key_id           <= take_replay ? replay_id : (take_aw ? aw_id : ar_id);
    key_prot         <= take_replay ? replay_prot : (take_aw ? aw_prot : ar_prot);
    key_len          <= take_aw ? aw_len : ar_len;
    key_size         <= take_aw ? aw_size : ar_size;
    key_burst        <= take_aw ? aw_burst : ar_burst;
    key_lock         <= take_aw ? aw_lock : ar_lock;
    key_cache        <= take_aw ? aw_cache : ar_cache;
    key_qos          <= take_aw ? aw_qos : ar_qos;
    key_use_stream   <= !(take_fill && fill_is_invalidate);
    key_use_asid     <= take_fill && fill_is_invalidate && fill_inv_type != 2'd0;
    key_use_vpn      <= !(take_fill && fill_is_invalidate) || fill_inv_type == 2'd2;
    key_asid         <= fill_asid;
    key_ppn          <= fill_ppn;
    key_perm         <= fill_perm;
    key_replay_entry <= replay_select;
    key_blockers     <= blockers;
  end

endmodule
