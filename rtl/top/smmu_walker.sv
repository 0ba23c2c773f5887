module smmu_walker (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 clear_active,
  input  logic [8:0]           clear_index,
  input  logic                 inv_start,
  input  logic [27:0]          strtab_base,

  // commands from the way compare
  input  logic                 free_valid,
  input  logic [1:0]           free_slot,
  input  logic                 join_valid,
  input  logic [1:0]           join_slot,
  input  logic [1:0]           join_unit,
  input  logic [8:0]           join_stream,
  input  logic                 start_valid,
  input  logic [1:0]           start_slot,
  input  logic                 start_new,
  input  logic                 start_fetch,
  input  logic [1:0]           start_unit,
  input  logic [59:0]          start_miss,
  input  logic [15:0]          start_asid,
  input  logic [27:0]          start_table,
  input  logic [3:0]           start_ways,

  // shared-TLB write of the cycle
  input  logic                 written,
  input  logic [1:0]           written_slot,
  input  logic [8:0]           written_set,
  input  logic [3:0]           written_way,

  // slot state
  input  logic [3:0]           slot_grant,
  output logic [3:0]           slot_busy,
  output logic [3:0]           slot_joinable,
  output logic [3:0]           slot_request,
  output logic [3:0][1:0]      slot_request_kind,
  output logic [3:0][64:0]     slot_record,
  output logic [3:0][15:0]     slot_asid,
  output logic [3:0][27:0]     slot_table,
  output logic [3:0][3:0]      slot_perm,
  output logic [3:0][1:0]      slot_way,
  output logic [3:0][3:0]      slot_joined,
  output logic [3:0][3:0][8:0] slot_joined_stream,

  // walk caches
  output logic                 wc1_enable,
  output logic                 wc1_write,
  output logic [7:0]           wc1_addr,
  output logic [45:0]          wc1_wdata,
  input  logic [45:0]          wc1_rdata,
  output logic                 wc2_enable,
  output logic                 wc2_write,
  output logic [7:0]           wc2_addr,
  output logic [54:0]          wc2_wdata,
  input  logic [54:0]          wc2_rdata,

  // read channels of the walk master
  output logic [3:0]           w_axi_arid,
  output logic [39:0]          w_axi_araddr,
  output logic                 w_axi_arvalid,
  input  logic                 w_axi_arready,
  input  logic [1:0]           w_axi_rid,
  // reserved bits 9:5 of a descriptor are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [59:0]          w_axi_rdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]           w_axi_rresp,
  input  logic                 w_axi_rvalid,
  output logic                 w_axi_rready
);

  localparam logic [3:0] IDLE       = 4'd0;
  localparam logic [3:0] FETCH      = 4'd1;
  localparam logic [3:0] FETCH_WAIT = 4'd2;
  localparam logic [3:0] RERUN_REQ  = 4'd3;
  localparam logic [3:0] RERUN_SENT = 4'd4;
  localparam logic [3:0] WC_REQ     = 4'd5;
  localparam logic [3:0] WC_WAIT    = 4'd6;
  localparam logic [3:0] READ       = 4'd7;
  localparam logic [3:0] READ_WAIT  = 4'd8;
  localparam logic [3:0] FILL_REQ   = 4'd9;
  localparam logic [3:0] FAULT_REQ  = 4'd10;
  localparam logic [3:0] DONE_SENT  = 4'd11;

  localparam logic [1:0] KIND_RERUN = 2'd1;
  localparam logic [1:0] KIND_FILL  = 2'd2;
  localparam logic [1:0] KIND_FAULT = 2'd3;

  localparam logic [2:0] CODE_STREAM = 3'd1;
  localparam logic [2:0] CODE_BUS    = 3'd6;

  logic [3:0][3:0]      state;
  logic [3:0]           stale;
  logic [3:0]           walking;
  logic [3:0][3:0]      joined;
  logic [3:0][1:0]      unit;
  logic [3:0][59:0]     miss;
  logic [3:0][15:0]     asid;
  logic [3:0][27:0]     table_ppn;
  logic [3:0][1:0]      level;
  logic [3:0][3:0]      perm;
  logic [3:0][2:0]      code;
  logic [3:0][3:0]      ways;
  logic [3:0][3:0][8:0] joined_stream;
  logic [1:0]           replace_way;

  // slot views
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_busy[s]     = state[s] != IDLE;
      slot_joinable[s] = walking[s] && !stale[s];
      slot_request[s]  = !stale[s] && (state[s] == RERUN_REQ || state[s] == FILL_REQ || state[s] == FAULT_REQ);
      case (state[s])
        RERUN_REQ: slot_request_kind[s] = KIND_RERUN;
        FILL_REQ:  slot_request_kind[s] = KIND_FILL;
        default:   slot_request_kind[s] = KIND_FAULT;
      endcase
      slot_record[s]        = {code[s], unit[s], miss[s]};
      slot_asid[s]          = asid[s];
      slot_table[s]         = table_ppn[s];
      slot_perm[s]          = perm[s];
      slot_joined[s]        = joined[s];
      slot_joined_stream[s] = joined_stream[s];

      // an invalid way first, else the replacement pointer
      slot_way[s] = replace_way;
      for (int w = 3; w >= 0; w--) begin
        if (!ways[s][w]) begin
          slot_way[s] = 2'(w);
        end
      end
    end
  end

  // read address and response registers
  logic         ar_free;
  logic [3:0]   ar_candidate;
  logic         ar_load;
  logic [1:0]   ar_pick;
  logic [39:0]  ar_address;
  logic         ar_clk;
  logic         r_valid;
  logic [1:0]   r_slot;
  logic         r_error;
  logic [4:0]   r_flags;
  logic [59:10] r_upper;
  logic         r_clk;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ar_candidate[s] = state[s] == FETCH || state[s] == READ;
    end
    ar_free = !w_axi_arvalid || w_axi_arready;
    ar_load = ar_free && !inv_start && |ar_candidate;
    ar_pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (ar_candidate[s]) begin
        ar_pick = 2'(s);
      end
    end
    case (level[ar_pick])
      2'd1:    ar_address = {table_ppn[ar_pick], miss[ar_pick][38:30], 3'b000};
      2'd2:    ar_address = {table_ppn[ar_pick], miss[ar_pick][29:21], 3'b000};
      default: ar_address = {table_ppn[ar_pick], miss[ar_pick][20:12], 3'b000};
    endcase
    if (state[ar_pick] == FETCH) begin
      ar_address = {strtab_base, miss[ar_pick][59:51], 3'b000};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_axi_arvalid <= 1'b0;
      w_axi_rready  <= 1'b0;
      r_valid       <= 1'b0;
    end else begin
      if (ar_free) begin
        w_axi_arvalid <= ar_load;
      end
      w_axi_rready <= 1'b1;
      r_valid      <= w_axi_rvalid && w_axi_rready;
    end
  end

  clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (ar_load),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    w_axi_arid   <= {2'b00, ar_pick};
    w_axi_araddr <= ar_address;
  end

  clock_gate u_r_gate (
    .clk       (clk),
    .enable    (w_axi_rvalid && w_axi_rready),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_slot  <= w_axi_rid;
    r_error <= w_axi_rresp != 2'b00;
    r_flags <= w_axi_rdata[4:0];
    r_upper <= w_axi_rdata[59:10];
  end

  // response decode
  logic        r_take;
  logic        r_fetch;
  logic        r_stale;
  logic        r_valid_descriptor;
  logic [1:0]  r_level;
  logic [27:0] r_ppn;

  assign r_take             = r_valid && (state[r_slot] == FETCH_WAIT || state[r_slot] == READ_WAIT);
  assign r_fetch            = state[r_slot] == FETCH_WAIT;
  assign r_stale            = stale[r_slot];
  assign r_valid_descriptor = !r_error && r_flags[0];
  assign r_level            = level[r_slot];
  assign r_ppn              = r_upper[37:10];

  // walk-cache port: descriptor writes first, then lookups
  logic       wc_write1;
  logic       wc_write2;
  logic [3:0] wc_candidate;
  logic       wc_read;
  logic [1:0] wc_pick;
  logic       wc_read_p1;
  logic       wc_read_p2;
  logic       wc_eval;
  logic [1:0] wc_slot_p1;
  logic [1:0] wc_slot_p2;
  logic [1:0] wc_eval_slot;
  logic [7:0] index1;
  logic [7:0] index2;
  logic       port_load;
  logic       port_clk;

  always_comb begin
    wc_write1 = !clear_active && !inv_start && r_take && !r_fetch && !r_stale && r_valid_descriptor && r_level == 2'd1;
    wc_write2 = !clear_active && !inv_start && r_take && !r_fetch && !r_stale && r_valid_descriptor && r_level == 2'd2;
    for (int s = 0; s < 4; s++) begin
      wc_candidate[s] = state[s] == WC_REQ;
    end
    wc_read = !clear_active && !inv_start && !wc_write1 && !wc_write2 && |wc_candidate;
    wc_pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (wc_candidate[s]) begin
        wc_pick = 2'(s);
      end
    end
  end

  logic [1:0] index_slot;

  logic       clear_write;

  // both caches are clear after the first 256 cycles of the pass
  assign clear_write = clear_active && !clear_index[8];
  assign index_slot  = wc_read ? wc_pick : r_slot;
  assign index1      = miss[index_slot][37:30] ^ asid[index_slot][7:0];
  assign index2      = miss[index_slot][28:21] ^ asid[index_slot][7:0];
  assign port_load   = clear_write || wc_write1 || wc_write2 || wc_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc1_enable <= 1'b0;
      wc1_write  <= 1'b0;
      wc2_enable <= 1'b0;
      wc2_write  <= 1'b0;
      wc_read_p1 <= 1'b0;
      wc_read_p2 <= 1'b0;
      wc_eval    <= 1'b0;
    end else begin
      wc1_enable <= clear_write || wc_write1 || wc_read;
      wc1_write  <= clear_write || wc_write1;
      wc2_enable <= clear_write || wc_write2 || wc_read;
      wc2_write  <= clear_write || wc_write2;
      wc_read_p1 <= wc_read;
      wc_read_p2 <= wc_read_p1 && !inv_start;
      wc_eval    <= wc_read_p2 && !inv_start;
    end
  end

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    wc_slot_p1 <= wc_pick;
    if (clear_active) begin
      wc1_addr  <= clear_index[7:0];
      wc2_addr  <= clear_index[7:0];
      wc1_wdata <= 46'd0;
      wc2_wdata <= 55'd0;
    end else begin
      wc1_addr  <= index1;
      wc2_addr  <= index2;
      wc1_wdata <= {1'b1, miss[r_slot][38], asid[r_slot], r_ppn};
      wc2_wdata <= {1'b1, miss[r_slot][38:29], asid[r_slot], r_ppn};
    end
  end

  always_ff @(posedge clk) begin
    wc_slot_p2   <= wc_slot_p1;
    wc_eval_slot <= wc_slot_p2;
  end

  logic [45:0] wc1_q;
  logic [54:0] wc2_q;
  logic        wc_data_clk;

  clock_gate u_wc_data_gate (
    .clk       (clk),
    .enable    (wc_read_p2),
    .scan_en   (scan_en),
    .gated_clk (wc_data_clk)
  );

  always_ff @(posedge wc_data_clk) begin
    wc1_q <= wc1_rdata;
    wc2_q <= wc2_rdata;
  end

  logic wc_act;
  logic wc1_hit;
  logic wc2_hit;

  assign wc_act  = wc_eval && state[wc_eval_slot] == WC_WAIT;
  assign wc1_hit = wc1_q[45] && wc1_q[43:28] == asid[wc_eval_slot] && wc1_q[44] == miss[wc_eval_slot][38];
  assign wc2_hit = wc2_q[54] && wc2_q[43:28] == asid[wc_eval_slot] && wc2_q[53:44] == miss[wc_eval_slot][38:29];

  // replacement pointer steps past each way that it gave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replace_way <= 2'd0;
    end else if (written && written_way[replace_way]) begin
      replace_way <= replace_way + 2'd1;
    end
  end

  // walk slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [3:0]      state_q;
    logic            stale_q;
    logic            walking_q;
    logic [3:0]      joined_q;
    logic [1:0]      unit_q;
    logic [59:0]     miss_q;
    logic [15:0]     asid_q;
    logic [27:0]     table_ppn_q;
    logic [1:0]      level_q;
    logic [3:0]      perm_q;
    logic [2:0]      code_q;
    logic [3:0]      ways_q;
    logic [3:0][8:0] joined_stream_q;
    logic            this_r;
    logic            this_wc;
    logic            this_free;
    logic            this_start;
    logic            this_join;
    logic            key_clk;
    logic            asid_load;
    logic            asid_clk;
    logic            table_load;
    logic            table_clk;

    assign this_r     = r_take && r_slot == 2'(s);
    assign this_wc    = wc_act && wc_eval_slot == 2'(s);
    assign this_free  = free_valid && free_slot == 2'(s);
    assign this_start = start_valid && start_slot == 2'(s);
    assign this_join  = join_valid && join_slot == 2'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q   <= IDLE;
        stale_q   <= 1'b0;
        walking_q <= 1'b0;
        joined_q  <= 4'd0;
      end else if (inv_start) begin
        // a stale slot waits only for the read already on the bus
        if ((state_q == FETCH_WAIT || state_q == READ_WAIT) && !this_r) begin
          stale_q <= 1'b1;
        end else begin
          state_q <= IDLE;
        end
        walking_q <= 1'b0;
        joined_q  <= 4'd0;
      end else begin
        if (this_r) begin
          if (stale_q) begin
            state_q <= IDLE;
          end else if (r_error || !r_flags[0]) begin
            state_q <= FAULT_REQ;
          end else if (r_fetch) begin
            state_q <= RERUN_REQ;
          end else if (r_level == 2'd3) begin
            state_q <= FILL_REQ;
          end else begin
            state_q <= READ;
          end
        end else if (this_wc) begin
          state_q <= READ;
        end else if (ar_load && ar_pick == 2'(s)) begin
          state_q <= state_q == FETCH ? FETCH_WAIT : READ_WAIT;
        end else if (wc_read && wc_pick == 2'(s)) begin
          state_q <= WC_WAIT;
        end else if (slot_grant[s]) begin
          state_q <= state_q == RERUN_REQ ? RERUN_SENT : DONE_SENT;
        end else if (this_free) begin
          state_q <= IDLE;
        end else if (this_start) begin
          state_q <= start_fetch ? FETCH : WC_REQ;
        end

        if (this_r && stale_q) begin
          stale_q <= 1'b0;
        end

        if (this_free || this_r && stale_q) begin
          walking_q <= 1'b0;
        end else if (this_start && !start_fetch) begin
          walking_q <= 1'b1;
        end

        if (this_free || this_r && stale_q) begin
          joined_q <= 4'd0;
        end else if (this_start && start_new) begin
          joined_q <= 4'b0001 << start_unit;
        end else if (this_join) begin
          joined_q[join_unit] <= 1'b1;
        end
      end
    end

    // level, permissions, code and ways are small and load in place
    always_ff @(posedge clk) begin
      if (this_r && !stale_q) begin
        if (r_error) begin
          code_q <= CODE_BUS;
        end else if (!r_flags[0]) begin
          code_q <= r_fetch ? CODE_STREAM : 3'(r_level) + 3'd1;
        end
        if (!r_fetch) begin
          level_q <= r_level + 2'd1;
        end
        perm_q <= r_flags[4:1];
      end else if (this_wc) begin
        level_q <= wc2_hit ? 2'd3 : wc1_hit ? 2'd2 : 2'd1;
      end

      if (this_start) begin
        ways_q <= start_ways;
      end else if (written && written_slot != 2'(s) && written_set == miss_q[20:12]) begin
        ways_q <= ways_q | written_way;
      end
    end

    clock_gate u_key_gate (
      .clk       (clk),
      .enable    (this_start && start_new),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      unit_q <= start_unit;
      miss_q <= start_miss;
    end

    assign asid_load = this_start && !start_fetch || this_r && r_fetch;

    clock_gate u_asid_gate (
      .clk       (clk),
      .enable    (asid_load),
      .scan_en   (scan_en),
      .gated_clk (asid_clk)
    );

    always_ff @(posedge asid_clk) begin
      asid_q <= this_r ? r_upper[31:16] : start_asid;
    end

    assign table_load = this_start && start_new && !start_fetch || this_r || this_wc && (wc1_hit || wc2_hit);

    clock_gate u_table_gate (
      .clk       (clk),
      .enable    (table_load),
      .scan_en   (scan_en),
      .gated_clk (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (this_r) begin
        table_ppn_q <= r_fetch ? r_upper[59:32] : r_ppn;
      end else if (this_wc) begin
        table_ppn_q <= wc2_hit ? wc2_q[27:0] : wc1_q[27:0];
      end else begin
        table_ppn_q <= start_table;
      end
    end

    // the new stream is the same for a start and a join
    for (genvar u = 0; u < 4; u++) begin : g_stream
      logic       stream_load;
      logic       stream_clk;
      logic [8:0] stream_q;

      assign stream_load = this_start && start_new && start_unit == 2'(u) || this_join && join_unit == 2'(u);

      clock_gate u_stream_gate (
        .clk       (clk),
        .enable    (stream_load),
        .scan_en   (scan_en),
        .gated_clk (stream_clk)
      );

      always_ff @(posedge stream_clk) begin
        stream_q <= join_stream;
      end

      assign joined_stream_q[u] = stream_q;
    end

    assign state[s]         = state_q;
    assign stale[s]         = stale_q;
    assign walking[s]       = walking_q;
    assign joined[s]        = joined_q;
    assign unit[s]          = unit_q;
    assign miss[s]          = miss_q;
    assign asid[s]          = asid_q;
    assign table_ppn[s]     = table_ppn_q;
    assign level[s]         = level_q;
    assign perm[s]          = perm_q;
    assign code[s]          = code_q;
    assign ways[s]          = ways_q;
    assign joined_stream[s] = joined_stream_q;
  end

endmodule
