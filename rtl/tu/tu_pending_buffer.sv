module tu_pending_buffer #(
  parameter int ENTRIES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // allocation from the lookup stage
  input  logic                     alloc,
  input  logic                     alloc_write,
  input  logic [7:0]               alloc_id,
  input  logic [38:0]              alloc_addr,
  input  logic [7:0]               alloc_len,
  input  logic [2:0]               alloc_size,
  input  logic [1:0]               alloc_burst,
  input  logic                     alloc_lock,
  input  logic [3:0]               alloc_cache,
  input  logic [2:0]               alloc_prot,
  input  logic [3:0]               alloc_qos,
  input  logic [8:0]               alloc_stream,
  input  logic [ENTRIES-1:0]       alloc_wait,
  input  logic                     alloc_translated,
  input  logic                     alloc_faulted,
  input  logic                     alloc_report,
  input  logic                     alloc_out,
  input  logic                     alloc_link,
  output logic [ENTRIES-1:0]       alloc_select,
  input  logic                     lookup_new,
  output logic                     room,
  output logic                     empty,

  // page of the lookup stage
  input  logic [8:0]               lookup_stream,
  input  logic [26:0]              lookup_vpn,
  input  logic                     lookup_miss_sent,
  output logic                     lookup_page_out,
  output logic                     lookup_page_known,

  // replay results from the lookup stage
  input  logic [ENTRIES-1:0]       replay_entry,
  input  logic                     replay_translate,
  input  logic                     replay_fault,
  input  logic                     replay_report,
  input  logic                     replay_out,
  input  logic                     replay_report_sent,
  input  logic [27:0]              lookup_ppn,
  output logic                     replay_needs_miss,
  output logic                     replay_needs_report,

  // fill register
  input  logic                     fill_valid,
  input  logic [1:0]               fill_kind,
  input  logic [8:0]               fill_stream,
  input  logic [26:0]              fill_vpn,
  input  logic [27:0]              fill_ppn,
  input  logic [3:0]               fill_perm,

  input  logic                     invalidate,
  input  logic                     link_busy,

  // issue
  input  logic [1:0]               normal_ok,
  input  logic [1:0]               error_ok,
  output logic                     issue,
  output logic                     issue_write,
  output logic                     issue_error,
  output logic [ENTRIES-1:0]       issue_select,
  output logic [7:0]               issue_id,
  output logic [39:0]              issue_addr,
  output logic [7:0]               issue_len,
  output logic [2:0]               issue_size,
  output logic [1:0]               issue_burst,
  output logic                     issue_lock,
  output logic [3:0]               issue_cache,
  output logic [2:0]               issue_prot,
  output logic [3:0]               issue_qos,
  output logic [1:0]               translated_ready,
  output logic [1:0]               fault_ready,

  // state for ordering in request select
  output logic [ENTRIES-1:0]       entry_valid,
  output logic [ENTRIES-1:0]       entry_write,
  output logic [ENTRIES-1:0][7:0]  entry_id,

  // next miss or fault report to send
  output logic                     replay_valid,
  output logic [ENTRIES-1:0]       replay_select,
  output logic                     replay_is_report,
  output logic [8:0]               replay_stream,
  output logic [38:0]              replay_addr,
  output logic [7:0]               replay_id,
  output logic                     replay_write,
  output logic [2:0]               replay_prot
);

  // request payload, loaded at allocation
  logic [ENTRIES-1:0][38:0]        addr;
  logic [ENTRIES-1:0][7:0]         len;
  logic [ENTRIES-1:0][2:0]         size;
  logic [ENTRIES-1:0][1:0]         burst;
  logic [ENTRIES-1:0]              lock;
  logic [ENTRIES-1:0][3:0]         cache;
  logic [ENTRIES-1:0][2:0]         prot;
  logic [ENTRIES-1:0][3:0]         qos;
  logic [ENTRIES-1:0][8:0]         stream;
  logic [ENTRIES-1:0][27:0]        ppn;
  logic [ENTRIES-1:0][ENTRIES-1:0] wait_on;

  // state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] translated;
  logic [ENTRIES-1:0] faulted;
  logic [ENTRIES-1:0] report;
  logic [ENTRIES-1:0] miss_out;
  logic [ENTRIES-1:0] on_link;

  logic [ENTRIES-1:0] untranslated;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] wait_clear;
  logic [ENTRIES-1:0] page_match;
  logic [ENTRIES-1:0] fill_match;
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] fill_allowed;
  logic [ENTRIES-1:0] forward;
  logic [ENTRIES-1:0] normal_candidate;
  logic [ENTRIES-1:0] error_candidate;
  logic [ENTRIES-1:0] replay_candidate;

  logic               probe_fill;
  logic [8:0]         probe_stream;
  logic [26:0]        probe_vpn;
  logic               fill_translation;
  logic               fill_fault;
  logic               fill_retry;
  logic               issue_forward;

  // one page compare per entry, taken by the fill register whenever it holds one
  assign probe_fill   = fill_valid;
  assign probe_stream = probe_fill ? fill_stream : lookup_stream;
  assign probe_vpn    = probe_fill ? fill_vpn : lookup_vpn;

  assign fill_translation = fill_valid && fill_kind == 2'd0;
  assign fill_fault       = fill_valid && fill_kind == 2'd1;
  assign fill_retry       = fill_valid && fill_kind == 2'd3;

  assign untranslated = valid & ~translated & ~faulted;
  assign free         = ~valid;

  // lowest free entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_select[e] = alloc && free[e] && !taken;
      taken           = taken || free[e];
    end
  end

  // a new request in the lookup stage may take one free entry at the end of this cycle
  assign room  = lookup_new ? $countones(free) >= 2 : |free;
  assign empty = !(|valid);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic               payload_clk;
    logic               ppn_clk;
    logic               wait_clk;
    logic               ppn_load;
    logic               wait_load;
    logic               replayed;
    logic               entry_write_q;
    logic [7:0]         entry_id_q;
    logic [38:0]        addr_q;
    logic [7:0]         len_q;
    logic [2:0]         size_q;
    logic [1:0]         burst_q;
    logic               lock_q;
    logic [3:0]         cache_q;
    logic [2:0]         prot_q;
    logic [3:0]         qos_q;
    logic [8:0]         stream_q;
    logic [27:0]        ppn_q;
    logic [ENTRIES-1:0] wait_q;

    assign page_match[e]   = untranslated[e] && stream[e] == probe_stream && addr[e][38:12] == probe_vpn;
    assign fill_match[e]   = probe_fill && page_match[e];
    assign lookup_match[e] = !probe_fill && page_match[e];

    tu_permission_check u_check (
      .perm        (fill_perm),
      .write       (entry_write[e]),
      .instruction (prot[e][2]),
      .privileged  (prot[e][0]),
      .allowed     (fill_allowed[e])
    );

    assign forward[e]    = fill_translation && fill_match[e] && fill_allowed[e];
    assign wait_clear[e] = !(|wait_on[e]);

    assign normal_candidate[e] = valid[e] && wait_clear[e] && (translated[e] || forward[e]) && normal_ok[entry_write[e]];
    assign error_candidate[e]  = valid[e] && wait_clear[e] && faulted[e] && !report[e] && error_ok[entry_write[e]];
    assign replay_candidate[e] = valid[e] && report[e] || untranslated[e] && !miss_out[e];

    clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (alloc_select[e]),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      entry_write_q <= alloc_write;
      entry_id_q    <= alloc_id;
      addr_q        <= alloc_addr;
      len_q         <= alloc_len;
      size_q        <= alloc_size;
      burst_q       <= alloc_burst;
      lock_q        <= alloc_lock;
      cache_q       <= alloc_cache;
      prot_q        <= alloc_prot;
      qos_q         <= alloc_qos;
      stream_q      <= alloc_stream;
    end

    assign entry_write[e] = entry_write_q;
    assign entry_id[e]    = entry_id_q;
    assign addr[e]        = addr_q;
    assign len[e]         = len_q;
    assign size[e]        = size_q;
    assign burst[e]       = burst_q;
    assign lock[e]        = lock_q;
    assign cache[e]       = cache_q;
    assign prot[e]        = prot_q;
    assign qos[e]         = qos_q;
    assign stream[e]      = stream_q;

    assign replayed = replay_entry[e];
    assign ppn_load = alloc_select[e] || fill_translation && fill_match[e] || replayed && replay_translate;

    clock_gate u_ppn_gate (
      .clk       (clk),
      .enable    (ppn_load),
      .scan_en   (scan_en),
      .gated_clk (ppn_clk)
    );

    always_ff @(posedge ppn_clk) begin
      ppn_q <= fill_translation && fill_match[e] ? fill_ppn : lookup_ppn;
    end

    assign ppn[e] = ppn_q;

    // older entries this one waits for
    assign wait_load = alloc_select[e] || issue;

    clock_gate u_wait_gate (
      .clk       (clk),
      .enable    (wait_load),
      .scan_en   (scan_en),
      .gated_clk (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      if (alloc_select[e]) begin
        wait_q <= alloc_wait & ~issue_select;
      end else begin
        wait_q <= wait_q & ~issue_select;
      end
    end

    assign wait_on[e] = wait_q;

    // entry state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[e]      <= 1'b0;
        translated[e] <= 1'b0;
        faulted[e]    <= 1'b0;
        report[e]     <= 1'b0;
        miss_out[e]   <= 1'b0;
        on_link[e]    <= 1'b0;
      end else if (issue_select[e]) begin
        valid[e]      <= 1'b0;
      end else if (alloc_select[e]) begin
        valid[e]      <= 1'b1;
        translated[e] <= alloc_translated;
        faulted[e]    <= alloc_faulted;
        report[e]     <= alloc_report;
        miss_out[e]   <= alloc_out;
        on_link[e]    <= alloc_link;
      end else if (invalidate) begin
        // a faulted entry keeps its fault and any report still to send, and a miss
        // still waiting on the link counts as the new miss of its page
        translated[e] <= 1'b0;
        if (!faulted[e]) begin
          miss_out[e] <= on_link[e] && link_busy;
        end
        on_link[e]    <= on_link[e] && link_busy;
      end else begin
        if (fill_translation && fill_match[e]) begin
          translated[e] <= fill_allowed[e];
          faulted[e]    <= !fill_allowed[e];
          report[e]     <= !fill_allowed[e];
          miss_out[e]   <= 1'b0;
        end else if (fill_fault && fill_match[e]) begin
          faulted[e]    <= 1'b1;
          miss_out[e]   <= 1'b0;
        end else if (replayed && replay_translate) begin
          translated[e] <= 1'b1;
          miss_out[e]   <= 1'b0;
        end else if (replayed && replay_fault) begin
          faulted[e]    <= 1'b1;
          report[e]     <= replay_report;
          miss_out[e]   <= 1'b0;
        end else if (lookup_miss_sent && lookup_match[e]) begin
          miss_out[e]   <= 1'b1;
        end else if (replayed && replay_out) begin
          miss_out[e]   <= 1'b1;
        end else if (fill_retry && fill_match[e]) begin
          miss_out[e]   <= 1'b0;
        end

        if (replayed && replay_report_sent) begin
          report[e]     <= 1'b0;
        end

        if (lookup_miss_sent && lookup_match[e]) begin
          on_link[e]    <= 1'b1;
        end else if (!link_busy) begin
          on_link[e]    <= 1'b0;
        end
      end
    end
  end

  assign lookup_page_out     = |(lookup_match & miss_out);
  assign lookup_page_known   = !probe_fill;
  assign replay_needs_miss   = |(replay_entry & untranslated & ~miss_out);
  assign replay_needs_report = |(replay_entry & valid & report);

  assign entry_valid = valid;

  // issue pick
  tu_round_robin #(
    .WIDTH (ENTRIES)
  ) u_issue_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (normal_candidate | error_candidate),
    .advance (issue),
    .grant   (issue_select)
  );

  assign issue         = |(normal_candidate | error_candidate);
  assign issue_forward = |(issue_select & ~translated & ~faulted);
  assign issue_write   = |(issue_select & entry_write);
  assign issue_error   = |(issue_select & faulted);

  always_comb begin
    issue_id    = '0;
    issue_addr  = {issue_forward ? fill_ppn : 28'd0, 12'd0};
    issue_len   = '0;
    issue_size  = '0;
    issue_burst = '0;
    issue_lock  = '0;
    issue_cache = '0;
    issue_prot  = '0;
    issue_qos   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (issue_select[e]) begin
        issue_id    = issue_id | entry_id[e];
        issue_addr  = issue_addr | {translated[e] ? ppn[e] : 28'd0, addr[e][11:0]};
        issue_len   = issue_len | len[e];
        issue_size  = issue_size | size[e];
        issue_burst = issue_burst | burst[e];
        issue_lock  = issue_lock | lock[e];
        issue_cache = issue_cache | cache[e];
        issue_prot  = issue_prot | prot[e];
        issue_qos   = issue_qos | qos[e];
      end
    end
  end

  // flop-only summaries for the lookup stage and the error ordering
  always_comb begin
    translated_ready = '0;
    fault_ready      = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && wait_clear[e] && translated[e]) begin
        translated_ready[entry_write[e]] = 1'b1;
      end
      if (valid[e] && wait_clear[e] && faulted[e] && !report[e]) begin
        fault_ready[entry_write[e]] = 1'b1;
      end
    end
  end

  // replay pick, lowest first
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      replay_select[e] = replay_candidate[e] && !taken;
      taken            = taken || replay_candidate[e];
    end
  end

  assign replay_valid     = |replay_candidate;
  assign replay_is_report = |(replay_select & report);

  always_comb begin
    replay_stream = '0;
    replay_addr   = '0;
    replay_id     = '0;
    replay_write  = '0;
    replay_prot   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (replay_select[e]) begin
        replay_stream = replay_stream | stream[e];
        replay_addr   = replay_addr | addr[e];
        replay_id     = replay_id | entry_id[e];
        replay_write  = replay_write | entry_write[e];
        replay_prot   = replay_prot | prot[e];
      end
    end
  end

endmodule
