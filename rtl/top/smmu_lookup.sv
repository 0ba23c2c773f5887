module smmu_lookup (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // first stage and its macro pins
  input  logic                 s5_valid,
  input  logic [1:0]           s5_kind,
  input  logic [1:0]           s5_slot,
  input  logic [1:0]           s5_unit,
  input  logic [59:0]          s5_miss,
  input  logic [8:0]           stlb_addr,
  input  logic [3:0]           tag_enable,
  input  logic                 stlb_write,
  input  logic [33:0]          tag_wdata,
  input  logic [31:0]          data_wdata,

  // macro read data
  input  logic [3:0][34:0]     tag_rdata,
  input  logic [3:0][31:0]     data_rdata,
  input  logic [45:0]          stream_rdata,

  // walk slots
  input  logic [3:0]           slot_busy,
  input  logic [3:0]           slot_joinable,
  input  logic [3:0][64:0]     slot_record,
  input  logic [3:0][15:0]     slot_asid,
  input  logic [3:0][27:0]     slot_table,
  input  logic [3:0][3:0]      slot_perm,
  input  logic [3:0][3:0]      slot_joined,
  input  logic [3:0][3:0][8:0] slot_joined_stream,

  output logic                 free_valid,
  output logic [1:0]           free_slot,
  output logic                 join_valid,
  output logic [1:0]           join_slot,
  output logic [1:0]           join_unit,
  output logic [8:0]           join_stream,
  output logic                 start_valid,
  output logic [1:0]           start_slot,
  output logic                 start_new,
  output logic                 start_fetch,
  output logic [1:0]           start_unit,
  output logic [59:0]          start_miss,
  output logic [15:0]          start_asid,
  output logic [27:0]          start_table,
  output logic [3:0]           start_ways,

  // invalidation
  input  logic                 inv_start,
  input  logic                 inv_send,
  input  logic [1:0]           inv_type,
  input  logic [15:0]          inv_asid,
  input  logic [26:0]          inv_vpn,

  // fills to the units
  output logic [3:0]           fill_valid,
  output logic [3:0][1:0]      fill_kind,
  output logic [3:0][8:0]      fill_stream,
  output logic [3:0][15:0]     fill_asid,
  output logic [3:0][26:0]     fill_vpn,
  output logic [3:0][27:0]     fill_ppn,
  output logic [3:0][3:0]      fill_perm,
  output logic [3:0][1:0]      fill_inv_type,

  output logic                 pipeline_busy
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_RERUN  = 2'd1;
  localparam logic [1:0] KIND_FILL   = 2'd2;
  localparam logic [1:0] KIND_FAULT  = 2'd3;

  localparam logic [1:0] FILL_TRANSLATION  = 2'd0;
  localparam logic [1:0] FILL_FAULT        = 2'd1;
  localparam logic [1:0] FILL_INVALIDATION = 2'd2;
  localparam logic [1:0] FILL_RETRY        = 2'd3;

  logic        s6_valid;
  logic [1:0]  s6_kind;
  logic [1:0]  s6_slot;
  logic [1:0]  s6_unit;
  logic [59:0] s6_miss;
  logic        s6_forward;
  logic [8:0]  s6_forward_set;
  logic [3:0]  s6_forward_way;
  logic [33:0] s6_forward_tag;
  logic [31:0] s6_forward_data;

  logic        s7_valid;
  logic [1:0]  s7_kind;
  logic        s7_lookup;
  logic        s7_rerun;
  logic        s7_walk_item;
  logic [3:0]  s7_own;
  logic [1:0]  s7_slot;
  logic [1:0]  s7_unit;
  logic [59:0] s7_miss;
  logic [15:0] s7_asid;
  logic [27:0] s7_table;
  logic [3:0]  s7_perm;

  logic [3:0][34:0] tag_q;
  logic [3:0][31:0] data_q;
  logic [45:0]      stream_q;

  logic s5_forward;
  logic s6_read;
  logic s6_clk;
  logic forward_clk;
  logic s7_clk;
  logic read_clk;

  // second stage
  assign s5_forward = s5_valid && s5_kind == KIND_FILL && stlb_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid   <= 1'b0;
      s6_forward <= 1'b0;
      s7_valid   <= 1'b0;
    end else begin
      s6_valid   <= s5_valid && !inv_start;
      s6_forward <= s5_forward && !inv_start;
      s7_valid   <= s6_valid && !inv_start;
    end
  end

  clock_gate u_s6_gate (
    .clk       (clk),
    .enable    (s5_valid),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_kind <= s5_kind;
    s6_slot <= s5_slot;
    s6_unit <= s5_unit;
    s6_miss <= s5_miss;
  end

  clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (s5_forward),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    s6_forward_set  <= stlb_addr;
    s6_forward_way  <= tag_enable;
    s6_forward_tag  <= tag_wdata;
    s6_forward_data <= data_wdata;
  end

  // read data registered at the macro pins
  assign s6_read = s6_valid && (s6_kind == KIND_LOOKUP || s6_kind == KIND_RERUN);

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (s6_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int w = 0; w < 4; w++) begin
      tag_q[w]  <= tag_rdata[w];
      data_q[w] <= data_rdata[w];
    end
    stream_q <= stream_rdata;
  end

  // third stage, slot items read their slot here
  clock_gate u_s7_gate (
    .clk       (clk),
    .enable    (s6_valid),
    .scan_en   (scan_en),
    .gated_clk (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_kind      <= s6_kind;
    s7_lookup    <= s6_kind == KIND_LOOKUP;
    s7_rerun     <= s6_kind == KIND_RERUN;
    s7_walk_item <= s6_kind == KIND_FILL || s6_kind == KIND_FAULT;
    s7_own       <= s6_kind == KIND_RERUN ? 4'b0001 << s6_slot : 4'b0000;
    s7_slot  <= s6_slot;
    s7_asid  <= slot_asid[s6_slot];
    s7_table <= slot_table[s6_slot];
    s7_perm  <= slot_perm[s6_slot];
    if (s6_kind == KIND_LOOKUP) begin
      s7_unit <= s6_unit;
      s7_miss <= s6_miss;
    end else begin
      s7_unit <= slot_record[s6_slot][61:60];
      s7_miss <= slot_record[s6_slot][59:0];
    end
  end

  // way compare and select
  logic        is_lookup;
  logic        is_rerun;
  logic        is_walk_item;
  logic        act;
  logic [26:0] key_vpn;
  logic [8:0]  key_stream;
  logic [1:0]  key_unit;
  logic [15:0] key_asid;
  logic        stream_hit;
  logic        stream_ok;
  logic [3:0]  way_hit;
  logic        forward5_hit;
  logic        forward6_hit;
  logic        hit;
  logic [27:0] hit_ppn;
  logic [3:0]  hit_perm;
  logic [3:0]  join_match;
  logic [3:0]  stream_conflict;
  logic        join_found;
  logic [1:0]  join_pick;
  logic        join_conflict;
  logic [3:0]  slot_free;
  logic        free_any;
  logic [1:0]  free_pick;
  logic [3:0]  ways_seen;

  assign is_lookup    = s7_lookup;
  assign is_rerun     = s7_rerun;
  assign is_walk_item = s7_walk_item;
  assign act          = s7_valid && !inv_start;

  assign key_vpn    = s7_miss[38:12];
  assign key_stream = s7_miss[59:51];
  assign key_unit   = s7_unit;
  assign key_asid   = is_rerun ? s7_asid : stream_q[43:28];
  assign stream_hit = stream_q[45] && stream_q[44] == key_stream[8];
  assign stream_ok  = is_rerun || stream_hit;

  // writes that this read could not see are matched as well
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = tag_q[w][34] && tag_q[w][33:0] == {key_asid, key_vpn[26:9]};
    end
    forward5_hit = s5_forward && stlb_addr == key_vpn[8:0] && tag_wdata == {key_asid, key_vpn[26:9]};
    forward6_hit = s6_forward && s6_forward_set == key_vpn[8:0] && s6_forward_tag == {key_asid, key_vpn[26:9]};
    hit          = stream_ok && (|way_hit || forward5_hit || forward6_hit);
  end

  // one way wins even if two match
  always_comb begin
    hit_ppn  = data_q[3][27:0];
    hit_perm = data_q[3][31:28];
    for (int w = 2; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_ppn  = data_q[w][27:0];
        hit_perm = data_q[w][31:28];
      end
    end
    if (forward5_hit) begin
      hit_ppn  = data_wdata[27:0];
      hit_perm = data_wdata[31:28];
    end
    if (forward6_hit) begin
      hit_ppn  = s6_forward_data[27:0];
      hit_perm = s6_forward_data[31:28];
    end
  end

  always_comb begin
    ways_seen = 4'd0;
    for (int w = 0; w < 4; w++) begin
      ways_seen[w] = tag_q[w][34]
                     || s5_forward && stlb_addr == key_vpn[8:0] && tag_enable[w]
                     || s6_forward && s6_forward_set == key_vpn[8:0] && s6_forward_way[w];
    end
  end

  // walks in flight
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      join_match[j] = slot_joinable[j] && slot_asid[j] == key_asid && slot_record[j][38:12] == key_vpn
                      && !s7_own[j];
      slot_free[j]  = !slot_busy[j];
      // checked for every slot so that the compare runs beside the page match
      stream_conflict[j] = slot_joined[j][key_unit] && slot_joined_stream[j][key_unit] != key_stream;
    end
    join_found  = |join_match;
    join_pick = 2'd0;
    free_any  = |slot_free;
    free_pick = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (join_match[j]) begin
        join_pick = 2'(j);
      end
      if (slot_free[j]) begin
        free_pick = 2'(j);
      end
    end
    join_conflict = |(join_match & stream_conflict);
  end

  // outcome
  logic       answer;
  logic [1:0] answer_kind;

  always_comb begin
    answer      = 1'b0;
    answer_kind = FILL_RETRY;
    free_valid  = 1'b0;
    free_slot   = s7_slot;
    join_valid  = 1'b0;
    join_slot   = join_pick;
    join_unit   = key_unit;
    join_stream = key_stream;
    start_valid = 1'b0;
    start_slot  = is_rerun ? s7_slot : free_pick;
    start_new   = !is_rerun;
    start_fetch = 1'b0;
    start_unit  = key_unit;
    start_miss  = s7_miss;
    start_asid  = key_asid;
    start_table = stream_q[27:0];
    start_ways  = ways_seen;

    if (act && is_walk_item) begin
      free_valid = 1'b1;
    end else if (act && is_lookup && !stream_hit) begin
      if (free_any) begin
        start_valid = 1'b1;
        start_fetch = 1'b1;
      end else begin
        answer = 1'b1;
      end
    end else if (act && hit) begin
      answer      = 1'b1;
      answer_kind = FILL_TRANSLATION;
      free_valid  = is_rerun;
    end else if (act && join_found) begin
      free_valid = is_rerun;
      if (join_conflict) begin
        answer = 1'b1;
      end else begin
        join_valid = 1'b1;
      end
    end else if (act) begin
      if (is_rerun || free_any) begin
        start_valid = 1'b1;
      end else begin
        answer = 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && act && stream_ok && !is_walk_item) begin
      assert ($onehot0({way_hit, forward5_hit, forward6_hit}))
        else $error("shared TLB holds page %h twice", key_vpn);
    end
  end
`endif

  // fill registers
  logic [3:0] fill_load;
  logic [3:0] fill_clk;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      fill_load[u] = inv_send
                     || answer && key_unit == 2'(u)
                     || act && is_walk_item && slot_joined[s7_slot][u];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 4'd0;
    end else begin
      fill_valid <= fill_load;
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_fill
    logic [1:0]  held_kind;
    logic [8:0]  held_stream;
    logic [15:0] held_asid;
    logic [26:0] held_vpn;
    logic [27:0] held_ppn;
    logic [3:0]  held_perm;
    logic [1:0]  held_inv_type;

    clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (fill_load[u]),
      .scan_en   (scan_en),
      .gated_clk (fill_clk[u])
    );

    always_ff @(posedge fill_clk[u]) begin
      if (inv_send) begin
        held_kind     <= FILL_INVALIDATION;
        held_asid     <= inv_asid;
        held_vpn      <= inv_vpn;
        held_inv_type <= inv_type;
      end else if (is_walk_item) begin
        held_kind   <= s7_kind == KIND_FILL ? FILL_TRANSLATION : FILL_FAULT;
        held_stream <= slot_joined_stream[s7_slot][u];
        held_asid   <= s7_asid;
        held_vpn    <= key_vpn;
        held_ppn    <= s7_table;
        held_perm   <= s7_perm;
      end else begin
        held_kind   <= answer_kind;
        held_stream <= key_stream;
        held_asid   <= key_asid;
        held_vpn    <= key_vpn;
        held_ppn    <= hit_ppn;
        held_perm   <= hit_perm;
      end
    end

    assign fill_kind[u]     = held_kind;
    assign fill_stream[u]   = held_stream;
    assign fill_asid[u]     = held_asid;
    assign fill_vpn[u]      = held_vpn;
    assign fill_ppn[u]      = held_ppn;
    assign fill_perm[u]     = held_perm;
    assign fill_inv_type[u] = held_inv_type;
  end

  assign pipeline_busy = s5_valid || s6_valid || s7_valid;

endmodule
