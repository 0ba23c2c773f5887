module smmu_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             clear_active,
  input  logic [8:0]       clear_index,
  input  logic             inv_busy,

  // held misses and fault reports
  input  logic [3:0]       unit_valid,
  input  logic [3:0][60:0] unit_data,
  output logic [3:0]       unit_take,

  // walker requests
  input  logic [3:0]       slot_request,
  input  logic [3:0][1:0]  slot_request_kind,
  input  logic [3:0][64:0] slot_record,
  input  logic [3:0][15:0] slot_asid,
  input  logic [3:0][27:0] slot_table,
  input  logic [3:0][3:0]  slot_perm,
  input  logic [3:0][1:0]  slot_way,
  output logic [3:0]       slot_grant,

  // fault records
  input  logic             record_room,
  output logic             record_valid,
  output logic [64:0]      record_data,

  // first pipeline stage
  output logic             s5_valid,
  output logic [1:0]       s5_kind,
  output logic [1:0]       s5_slot,
  output logic [1:0]       s5_unit,
  output logic [59:0]      s5_miss,

  // macro pins
  output logic [8:0]       stlb_addr,
  output logic [3:0]       tag_enable,
  output logic [3:0]       data_enable,
  output logic             stlb_write,
  output logic [34:0]      tag_wdata,
  output logic [31:0]      data_wdata,
  output logic [7:0]       stream_addr,
  output logic             stream_enable,
  output logic             stream_write,
  output logic [45:0]      stream_wdata
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_RERUN  = 2'd1;
  localparam logic [1:0] KIND_FILL   = 2'd2;
  localparam logic [1:0] KIND_FAULT  = 2'd3;

  localparam logic [2:0] CODE_PERMISSION = 3'd5;

  logic        blocked;
  logic [3:0]  slot_ok;
  logic        slot_pick_valid;
  logic [1:0]  slot_pick;
  logic [3:0]  unit_ok;
  logic        unit_pick_valid;
  logic [1:0]  unit_pick;
  logic [1:0]  last_unit;
  logic [1:0]  candidate;
  logic [64:0] pick_record;
  logic [60:0] pick_miss;
  logic [1:0]  pick_kind;

  logic        next_valid;
  logic [1:0]  next_kind;
  logic [1:0]  next_slot;
  logic [1:0]  next_unit;
  logic [59:0] next_miss;
  logic [8:0]  next_stlb_addr;
  logic [3:0]  next_tag_enable;
  logic [3:0]  next_data_enable;
  logic        next_stlb_write;
  logic [34:0] next_tag_wdata;
  logic [31:0] next_data_wdata;
  logic [7:0]  next_stream_addr;
  logic        next_stream_enable;
  logic        next_stream_write;
  logic [45:0] next_stream_wdata;
  logic        address_load;
  logic        wdata_load;
  logic        item_clk;
  logic        address_clk;
  logic        wdata_clk;

  assign blocked = clear_active || inv_busy;

  // walker first, lowest slot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_ok[s] = slot_request[s] && (slot_request_kind[s] != KIND_FAULT || record_room);
    end
    slot_pick_valid = !blocked && |slot_ok;
    slot_pick       = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_ok[s]) begin
        slot_pick = 2'(s);
      end
    end
  end

  // units in round robin
  // while the macros are blocked, held misses are dropped and fault reports still go out
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      unit_ok[u] = unit_valid[u] && (!unit_data[u][60] || record_room);
    end
    unit_pick_valid = !slot_pick_valid && |unit_ok;
    unit_pick       = last_unit;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_unit + 2'(step);
      if (unit_ok[candidate]) begin
        unit_pick = candidate;
      end
    end
  end

  always_comb begin
    unit_take  = 4'd0;
    slot_grant = 4'd0;
    if (unit_pick_valid) begin
      unit_take[unit_pick] = 1'b1;
    end
    if (slot_pick_valid) begin
      slot_grant[slot_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_unit <= 2'd0;
    end else if (unit_pick_valid) begin
      last_unit <= unit_pick;
    end
  end

  // fault records, registered on their way to the queue
  logic        next_record;
  logic [64:0] next_record_data;
  logic        record_clk;

  assign pick_record = slot_record[slot_pick];
  assign pick_miss   = unit_data[unit_pick];
  assign pick_kind   = slot_request_kind[slot_pick];

  assign next_record      = slot_pick_valid && pick_kind == KIND_FAULT || unit_pick_valid && pick_miss[60];
  assign next_record_data = slot_pick_valid ? pick_record : {CODE_PERMISSION, unit_pick, pick_miss[59:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= next_record;
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (next_record),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= next_record_data;
  end

  // next stage and macro pins
  always_comb begin
    next_valid         = 1'b0;
    next_kind          = KIND_LOOKUP;
    next_slot          = slot_pick;
    next_unit          = unit_pick;
    next_miss          = pick_miss[59:0];
    next_stlb_addr     = pick_miss[20:12];
    next_tag_enable    = 4'd0;
    next_data_enable   = 4'd0;
    next_stlb_write    = 1'b0;
    next_tag_wdata     = {1'b1, slot_asid[slot_pick], pick_record[38:21]};
    next_data_wdata    = {slot_perm[slot_pick], slot_table[slot_pick]};
    next_stream_addr   = pick_miss[58:51];
    next_stream_enable = 1'b0;
    next_stream_write  = 1'b0;
    next_stream_wdata  = {1'b1, pick_record[59], slot_asid[slot_pick], slot_table[slot_pick]};

    if (clear_active) begin
      // The data macros are left as they are, because a data word is used only
      // under a valid tag, and a fill writes both. The 256 words of the
      // stream-table cache are clear after the first half of the pass.
      next_stlb_addr     = clear_index;
      next_tag_enable    = 4'b1111;
      next_stlb_write    = 1'b1;
      next_tag_wdata     = 35'd0;
      next_data_wdata    = 32'd0;
      next_stream_addr   = clear_index[7:0];
      next_stream_enable = !clear_index[8];
      next_stream_write  = !clear_index[8];
      next_stream_wdata  = 46'd0;
    end else if (slot_pick_valid) begin
      next_valid     = 1'b1;
      next_kind      = pick_kind;
      next_stlb_addr = pick_record[20:12];
      case (pick_kind)
        KIND_RERUN: begin
          next_tag_enable    = 4'b1111;
          next_data_enable   = 4'b1111;
          next_stream_addr   = pick_record[58:51];
          next_stream_enable = 1'b1;
          next_stream_write  = 1'b1;
        end
        KIND_FILL: begin
          next_tag_enable  = 4'b0001 << slot_way[slot_pick];
          next_data_enable = 4'b0001 << slot_way[slot_pick];
          next_stlb_write  = 1'b1;
        end
        default: begin
        end
      endcase
    end else if (unit_pick_valid && !pick_miss[60] && !blocked) begin
      next_valid         = 1'b1;
      next_tag_enable    = 4'b1111;
      next_data_enable   = 4'b1111;
      next_stream_enable = 1'b1;
    end
  end

  assign address_load = |next_tag_enable || next_stream_enable;
  assign wdata_load   = next_stlb_write || next_stream_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid      <= 1'b0;
      tag_enable    <= 4'd0;
      data_enable   <= 4'd0;
      stlb_write    <= 1'b0;
      stream_enable <= 1'b0;
      stream_write  <= 1'b0;
    end else begin
      s5_valid      <= next_valid;
      tag_enable    <= next_tag_enable;
      data_enable   <= next_data_enable;
      stlb_write    <= next_stlb_write;
      stream_enable <= next_stream_enable;
      stream_write  <= next_stream_write;
    end
  end

  clock_gate u_item_gate (
    .clk       (clk),
    .enable    (next_valid),
    .scan_en   (scan_en),
    .gated_clk (item_clk)
  );

  always_ff @(posedge item_clk) begin
    s5_kind <= next_kind;
    s5_slot <= next_slot;
    s5_unit <= next_unit;
    s5_miss <= next_miss;
  end

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    stlb_addr   <= next_stlb_addr;
    stream_addr <= next_stream_addr;
  end

  clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (wdata_load),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    tag_wdata    <= next_tag_wdata;
    data_wdata   <= next_data_wdata;
    stream_wdata <= next_stream_wdata;
  end

endmodule
