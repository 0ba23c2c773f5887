`timescale 1ns/1ps

module smmu_enable_count (
  input logic             clk,
  input logic             rst_n,
  input logic             clear_active,

  // macro pins
  input logic [3:0]       tag_enable,
  input logic [3:0]       data_enable,
  input logic             stlb_write,
  input logic [8:0]       stlb_addr,
  input logic             stream_enable,
  input logic             stream_write,
  input logic [7:0]       stream_addr,
  input logic             wc1_enable,
  input logic             wc1_write,
  input logic [7:0]       wc1_addr,
  input logic             wc2_enable,
  input logic             wc2_write,
  input logic [7:0]       wc2_addr,

  // lookups at the way compare
  input logic             act,
  input logic             is_lookup,
  input logic             is_rerun,
  input logic             is_walk_item,
  input logic             stream_hit,
  input logic [3:0]       way_hit,
  input logic             forward5_hit,
  input logic             forward6_hit,

  // walks
  input logic             start_valid,
  input logic             start_fetch,
  input logic             join_valid,
  input logic             wc_act,
  input logic             wc2_hit,

  // fills to the units
  input logic [3:0]       fill_valid,
  input logic [3:0][1:0]  fill_kind
);

  localparam int MACROS = 11;
  localparam int TAG = 0;
  localparam int DATA = 4;
  localparam int STREAM = 8;
  localparam int WC1 = 9;
  localparam int WC2 = 10;
  localparam int NONE = 0;
  localparam int BY_CLEAR = 1;
  localparam int BY_WRITE = 2;

  string names [MACROS] = '{"u_stlb_tag0", "u_stlb_tag1", "u_stlb_tag2", "u_stlb_tag3",
                            "u_stlb_data0", "u_stlb_data1", "u_stlb_data2", "u_stlb_data3",
                            "u_stream_cache", "u_walk_cache_l1", "u_walk_cache_l2"};

  // per macro
  longint reads [MACROS];
  longint reads_used [MACROS];
  longint used_clear_word [MACROS];
  longint used_written_word [MACROS];
  longint clear_writes [MACROS];
  longint clear_repeats [MACROS];
  longint other_writes [MACROS];
  int     source [MACROS][512];
  int     clear_pass [MACROS][512];

  // reads of this cycle and of the one before, which the compare uses a cycle later
  bit     read_now [MACROS];
  int     address_now [MACROS];
  bit     read_2 [MACROS];
  int     address_2 [MACROS];

  // events
  longint cycles;
  longint clear_cycles;
  longint lookups;
  longint reruns;
  longint stream_misses;
  longint lookup_hits;
  longint walk_items;
  longint walks;
  longint fetches;
  longint joins;
  longint walk_cache_lookups;
  longint translations;
  longint misaligned;
  int     pass;
  bit     clear_before;
  bit     counting;

  initial begin
    counting = 1'b0;
    pass = 0;
    clear_before = 1'b0;
    foreach (source[m, a]) begin
      source[m][a] = NONE;
      clear_pass[m][a] = -1;
    end
  end

  function automatic void take_read(int m, bit enable, bit write, int address);
    read_now[m] = enable && !write;
    address_now[m] = address;
    if (enable && !write) begin
      reads[m]++;
    end
    if (enable && write) begin
      if (clear_before) begin
        if (clear_pass[m][address] == pass) begin
          clear_repeats[m]++;
        end else begin
          clear_writes[m]++;
        end
        clear_pass[m][address] = pass;
        source[m][address] = BY_CLEAR;
      end else begin
        other_writes[m]++;
        source[m][address] = BY_WRITE;
      end
    end
  endfunction

  function automatic void take_use(int m);
    if (!read_2[m]) begin
      misaligned++;
      return;
    end
    reads_used[m]++;
    case (source[m][address_2[m]])
      BY_CLEAR: used_clear_word[m]++;
      BY_WRITE: used_written_word[m]++;
      default: ;
    endcase
  endfunction

  // sampled mid-cycle, with the pins as the macros take them at the next edge
  always @(negedge clk) begin
    if (rst_n) begin
      counting = 1'b1;
    end
    if (counting) begin
      cycles++;
      if (clear_active) begin
        clear_cycles++;
      end

      // uses of the reads two cycles before
      if (act && (is_lookup || is_rerun)) begin
        automatic int pick = -1;
        automatic bit stream_ok = is_rerun || stream_hit;
        if (is_lookup) begin
          lookups++;
          take_use(STREAM);
          if (!stream_hit) begin
            stream_misses++;
          end
        end else begin
          reruns++;
        end
        for (int w = 0; w < 4; w++) begin
          if (stream_ok) begin
            take_use(TAG + w);
          end else if (!read_2[TAG + w]) begin
            misaligned++;
          end
          if (way_hit[w] && pick < 0) begin
            pick = w;
          end
        end
        if (stream_ok && pick >= 0 && !forward5_hit && !forward6_hit) begin
          take_use(DATA + pick);
        end
        if (stream_ok && (pick >= 0 || forward5_hit || forward6_hit)) begin
          lookup_hits++;
        end
      end
      if (act && is_walk_item) begin
        walk_items++;
      end
      if (wc_act) begin
        walk_cache_lookups++;
        take_use(WC2);
        if (!wc2_hit) begin
          take_use(WC1);
        end else if (!read_2[WC1]) begin
          misaligned++;
        end
      end
      if (start_valid && start_fetch) begin
        fetches++;
      end
      if (start_valid && !start_fetch) begin
        walks++;
      end
      if (join_valid) begin
        joins++;
      end
      for (int u = 0; u < 4; u++) begin
        if (fill_valid[u] && fill_kind[u] == 2'd0) begin
          translations++;
        end
      end

      // pins of this cycle
      if (clear_active && !clear_before) begin
        pass++;
      end
      read_2 = read_now;
      address_2 = address_now;
      for (int w = 0; w < 4; w++) begin
        take_read(TAG + w, tag_enable[w], stlb_write, int'(stlb_addr));
        take_read(DATA + w, data_enable[w], stlb_write, int'(stlb_addr));
      end
      take_read(STREAM, stream_enable, stream_write, int'(stream_addr));
      take_read(WC1, wc1_enable, wc1_write, int'(wc1_addr));
      take_read(WC2, wc2_enable, wc2_write, int'(wc2_addr));
    end
    clear_before = clear_active && rst_n;
  end

  final begin
    $display("ENABLES cycles %0d, clear %0d, lookups %0d (%0d stream-table misses, %0d hits), reruns %0d, walk items %0d",
             cycles, clear_cycles, lookups, stream_misses, lookup_hits, reruns, walk_items);
    $display("ENABLES walks %0d, joins %0d, stream-table fetches %0d, walk-cache lookups %0d, translation fills to units %0d",
             walks, joins, fetches, walk_cache_lookups, translations);
    $display("ENABLES %-16s %8s %8s %10s %10s %8s %8s %8s", "macro", "reads", "used",
             "of_clear", "of_write", "clear", "again", "writes");
    for (int m = 0; m < MACROS; m++) begin
      $display("ENABLES %-16s %8d %8d %10d %10d %8d %8d %8d", names[m], reads[m], reads_used[m],
               used_clear_word[m], used_written_word[m], clear_writes[m], clear_repeats[m], other_writes[m]);
    end
    if (misaligned != 0) begin
      $display("ENABLES FAIL %0d uses found no read two cycles before", misaligned);
    end
  end

endmodule

bind smmu smmu_enable_count u_enable_count (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .clear_active  (clear_active),
  .tag_enable    (tag_enable),
  .data_enable   (data_enable),
  .stlb_write    (stlb_write),
  .stlb_addr     (stlb_addr),
  .stream_enable (stream_enable),
  .stream_write  (stream_write),
  .stream_addr   (stream_addr),
  .wc1_enable    (wc1_enable),
  .wc1_write     (wc1_write),
  .wc1_addr      (wc1_addr),
  .wc2_enable    (wc2_enable),
  .wc2_write     (wc2_write),
  .wc2_addr      (wc2_addr),
  .act           (u_lookup.act),
  .is_lookup     (u_lookup.is_lookup),
  .is_rerun      (u_lookup.is_rerun),
  .is_walk_item  (u_lookup.is_walk_item),
  .stream_hit    (u_lookup.stream_hit),
  .way_hit       (u_lookup.way_hit),
  .forward5_hit  (u_lookup.forward5_hit),
  .forward6_hit  (u_lookup.forward6_hit),
  .start_valid   (start_valid),
  .start_fetch   (start_fetch),
  .join_valid    (join_valid),
  .wc_act        (u_walker.wc_act),
  .wc2_hit       (u_walker.wc2_hit),
  .fill_valid    (fill_valid),
  .fill_kind     (fill_kind)
);
