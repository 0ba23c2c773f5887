module smmu_tu_tb;
  import smmu_tu_tb_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  logic [7:0]  s_axi_awid;
  logic [38:0] s_axi_awaddr;
  logic [7:0]  s_axi_awlen;
  logic [2:0]  s_axi_awsize;
  logic [1:0]  s_axi_awburst;
  logic        s_axi_awlock;
  logic [3:0]  s_axi_awcache;
  logic [2:0]  s_axi_awprot;
  logic [3:0]  s_axi_awqos;
  logic [8:0]  s_axi_awuser;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [63:0] s_axi_wdata;
  logic [7:0]  s_axi_wstrb;
  logic        s_axi_wlast;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [7:0]  s_axi_bid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [7:0]  s_axi_arid;
  logic [38:0] s_axi_araddr;
  logic [7:0]  s_axi_arlen;
  logic [2:0]  s_axi_arsize;
  logic [1:0]  s_axi_arburst;
  logic        s_axi_arlock;
  logic [3:0]  s_axi_arcache;
  logic [2:0]  s_axi_arprot;
  logic [3:0]  s_axi_arqos;
  logic [8:0]  s_axi_aruser;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [7:0]  s_axi_rid;
  logic [63:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rlast;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic [7:0]  m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awlock;
  logic [3:0]  m_axi_awcache;
  logic [2:0]  m_axi_awprot;
  logic [3:0]  m_axi_awqos;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [7:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [7:0]  m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arlock;
  logic [3:0]  m_axi_arcache;
  logic [2:0]  m_axi_arprot;
  logic [3:0]  m_axi_arqos;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [7:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;

  logic        miss_valid;
  logic        miss_ready;
  logic        miss_fault;
  logic [8:0]  miss_stream;
  logic [38:0] miss_addr;
  logic        miss_write;
  logic [2:0]  miss_prot;
  logic [7:0]  miss_id;
  logic        miss_idle;

  logic        fill_valid;
  logic        fill_ready;
  logic [1:0]  fill_kind;
  logic [8:0]  fill_stream;
  logic [15:0] fill_asid;
  logic [26:0] fill_vpn;
  logic [27:0] fill_ppn;
  logic [3:0]  fill_perm;
  logic [1:0]  fill_inv_type;
  logic        fill_enable;
  logic        fill_ack;

  // model settings
  bit          memory_random_ready;
  bit          memory_ar_hold;
  int          memory_latency_min;
  int          memory_latency_max;
  bit          memory_slow_enable;
  bit [7:0]    memory_slow_id;
  int          memory_slow_latency;
  int          memory_error_percent;
  int          scoreboard_timeout;
  bit          scoreboard_measure;
  bit          scoreboard_final;
  int          scoreboard_errors;
  int          scoreboard_alive;
  int          scoreboard_misses;
  int          measured_count;
  int          measured_max_latency;
  int          s_checker_errors;
  int          m_checker_errors;

  smmu_tu dut (.*);

  axi_memory_model memory (.*);

  smmu_tu_scoreboard scoreboard (.*);

  axi_protocol_checker #(.ADDR_WIDTH(39), .NAME("s_axi")) s_checker (
    .clk, .rst_n,
    .awid(s_axi_awid), .awaddr(s_axi_awaddr), .awlen(s_axi_awlen), .awsize(s_axi_awsize),
    .awburst(s_axi_awburst), .awlock(s_axi_awlock), .awcache(s_axi_awcache), .awprot(s_axi_awprot),
    .awqos(s_axi_awqos), .awuser(s_axi_awuser), .awvalid(s_axi_awvalid), .awready(s_axi_awready),
    .wdata(s_axi_wdata), .wstrb(s_axi_wstrb), .wlast(s_axi_wlast), .wvalid(s_axi_wvalid), .wready(s_axi_wready),
    .bid(s_axi_bid), .bresp(s_axi_bresp), .bvalid(s_axi_bvalid), .bready(s_axi_bready),
    .arid(s_axi_arid), .araddr(s_axi_araddr), .arlen(s_axi_arlen), .arsize(s_axi_arsize),
    .arburst(s_axi_arburst), .arlock(s_axi_arlock), .arcache(s_axi_arcache), .arprot(s_axi_arprot),
    .arqos(s_axi_arqos), .aruser(s_axi_aruser), .arvalid(s_axi_arvalid), .arready(s_axi_arready),
    .rid(s_axi_rid), .rdata(s_axi_rdata), .rresp(s_axi_rresp), .rlast(s_axi_rlast), .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .errors(s_checker_errors)
  );

  axi_protocol_checker #(.ADDR_WIDTH(40), .NAME("m_axi")) m_checker (
    .clk, .rst_n,
    .awid(m_axi_awid), .awaddr(m_axi_awaddr), .awlen(m_axi_awlen), .awsize(m_axi_awsize),
    .awburst(m_axi_awburst), .awlock(m_axi_awlock), .awcache(m_axi_awcache), .awprot(m_axi_awprot),
    .awqos(m_axi_awqos), .awuser(9'd0), .awvalid(m_axi_awvalid), .awready(m_axi_awready),
    .wdata(m_axi_wdata), .wstrb(m_axi_wstrb), .wlast(m_axi_wlast), .wvalid(m_axi_wvalid), .wready(m_axi_wready),
    .bid(m_axi_bid), .bresp(m_axi_bresp), .bvalid(m_axi_bvalid), .bready(m_axi_bready),
    .arid(m_axi_arid), .araddr(m_axi_araddr), .arlen(m_axi_arlen), .arsize(m_axi_arsize),
    .arburst(m_axi_arburst), .arlock(m_axi_arlock), .arcache(m_axi_arcache), .arprot(m_axi_arprot),
    .arqos(m_axi_arqos), .aruser(9'd0), .arvalid(m_axi_arvalid), .arready(m_axi_arready),
    .rid(m_axi_rid), .rdata(m_axi_rdata), .rresp(m_axi_rresp), .rlast(m_axi_rlast), .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .errors(m_checker_errors)
  );

  // clock from +period_ns
  real period_ns;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle;
  int     bench_errors;
  bit [31:0] rng;

  function automatic bit [31:0] random();
    rng = xorshift(rng);
    return rng;
  endfunction

  function automatic bit chance(int percent);
    return (random() % 100) < percent;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(random() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("%0t BENCH ERROR test: %s", $time, message);
  endfunction

  // reset release on a falling edge
  bit rst_n_next;
  bit rst_release;

  always @(posedge clk)
    rst_release <= rst_n_next;

  always @(negedge clk)
    if (rst_release && !rst_n)
      rst_n <= 1;

  // master on s_axi_
  request_t    ar_plan[$];
  request_t    aw_plan[$];
  write_beat_t aw_beats[$];
  write_beat_t w_plan[$];
  int          master_gap_percent;
  bit          master_random_ready;
  bit          master_aw_hold;
  bit          master_w_hold;
  int          leading_writes;

  request_t    ar_next, aw_next;
  bit          ar_valid_next, aw_valid_next, w_valid_next, r_ready_next, b_ready_next;
  write_beat_t w_next;

  function automatic void step_master();
    if (!rst_n) begin
      ar_valid_next = 0;
      aw_valid_next = 0;
      w_valid_next = 0;
      w_plan.delete();
      leading_writes = 0;
    end else begin
      if (s_axi_arvalid && s_axi_arready)
        ar_valid_next = 0;
      if (s_axi_awvalid && s_axi_awready)
        aw_valid_next = 0;
      if (s_axi_wvalid && s_axi_wready)
        w_valid_next = 0;
    end

    if (rst_n_next) begin
      if (!ar_valid_next && ar_plan.size() != 0 && !chance(master_gap_percent)) begin
        ar_next = ar_plan.pop_front();
        ar_valid_next = 1;
      end
      if (!aw_valid_next && !master_aw_hold && aw_plan.size() != 0 && !chance(master_gap_percent)) begin
        aw_next = aw_plan.pop_front();
        aw_valid_next = 1;
        if (leading_writes != 0)
          leading_writes--;
        else
          for (int beat = 0; beat <= aw_next.len; beat++)
            w_plan.push_back(aw_beats.pop_front());
      end
      if (!w_valid_next && !master_w_hold && w_plan.size() != 0 && !chance(master_gap_percent)) begin
        w_next = w_plan.pop_front();
        w_valid_next = 1;
      end
      r_ready_next = master_random_ready ? chance(70) : 1'b1;
      b_ready_next = master_random_ready ? chance(70) : 1'b1;
    end else begin
      r_ready_next = 0;
      b_ready_next = 0;
    end
  endfunction

  always @(negedge clk) begin
    s_axi_arvalid <= ar_valid_next;
    s_axi_arid <= ar_next.id;
    s_axi_araddr <= ar_next.addr;
    s_axi_arlen <= ar_next.len;
    s_axi_arsize <= ar_next.size;
    s_axi_arburst <= ar_next.burst;
    s_axi_arlock <= ar_next.lock;
    s_axi_arcache <= ar_next.cache;
    s_axi_arprot <= ar_next.prot;
    s_axi_arqos <= ar_next.qos;
    s_axi_aruser <= ar_next.stream;
    s_axi_awvalid <= aw_valid_next;
    s_axi_awid <= aw_next.id;
    s_axi_awaddr <= aw_next.addr;
    s_axi_awlen <= aw_next.len;
    s_axi_awsize <= aw_next.size;
    s_axi_awburst <= aw_next.burst;
    s_axi_awlock <= aw_next.lock;
    s_axi_awcache <= aw_next.cache;
    s_axi_awprot <= aw_next.prot;
    s_axi_awqos <= aw_next.qos;
    s_axi_awuser <= aw_next.stream;
    s_axi_wvalid <= w_valid_next;
    s_axi_wdata <= w_next.data;
    s_axi_wstrb <= w_next.strb;
    s_axi_wlast <= w_next.last;
    s_axi_rready <= r_ready_next;
    s_axi_bready <= b_ready_next;
  end

  // top side of the link: page map, fills, invalidations
  typedef struct packed {
    bit [27:0] ppn;
    bit [3:0]  perm;
  } map_entry_t;

  typedef struct {
    fill_t  fill;
    longint due;
  } scheduled_t;

  map_entry_t  page_map[bit [42:0]];
  bit [15:0]   stream_asid[int];
  int          page_delay[int];
  scheduled_t  scheduled[$];
  int          fill_delay_min;
  int          fill_delay_max;
  int          retry_percent;
  bit          link_random_ready;
  bit          link_hold;
  bit          link_miss_block;
  int          clear_cycles;
  longint      clear_until;
  bit          inv_pending;
  fill_t       inv_fill;
  int          ack_count;
  int          ppn_counter;

  bit          fill_valid_next, miss_ready_next, link_in_reset;
  fill_t       fill_next;

  function automatic bit [27:0] fresh_ppn();
    ppn_counter++;
    return {random() % 12'hfff + 12'h1, ppn_counter[15:0]};
  endfunction

  function automatic void map_page(bit [15:0] asid, bit [26:0] vpn, bit [3:0] perm);
    map_entry_t entry;
    entry.ppn = fresh_ppn();
    entry.perm = perm;
    page_map[map_key(asid, vpn)] = entry;
  endfunction

  function automatic fill_t answer(bit [8:0] stream, bit [26:0] vpn);
    fill_t fill;
    fill = '0;
    fill.stream = stream;
    fill.vpn = vpn;
    if (chance(retry_percent))
      fill.kind = KIND_RETRY;
    else if (stream_asid.exists(int'(stream)) && page_map.exists(map_key(stream_asid[int'(stream)], vpn))) begin
      fill.kind = KIND_TRANSLATION;
      fill.asid = stream_asid[int'(stream)];
      fill.ppn = page_map[map_key(fill.asid, vpn)].ppn;
      fill.perm = page_map[map_key(fill.asid, vpn)].perm;
    end else
      fill.kind = KIND_FAULT;
    return fill;
  endfunction

  function automatic void schedule(fill_t fill, int delay);
    scheduled_t entry;
    entry.fill = fill;
    entry.due = cycle + delay;
    scheduled.push_back(entry);
  endfunction

  function automatic void step_link();
    if (!rst_n) begin
      scheduled.delete();
      fill_valid_next = 0;
      miss_ready_next = 0;
      inv_pending = 0;
      link_in_reset = 1;
    end else begin
      if (link_in_reset)
        clear_until = cycle + clear_cycles;
      link_in_reset = 0;

      if (miss_valid && miss_ready && !miss_fault)
        schedule(answer(miss_stream, vpn_of(miss_addr)),
                 page_delay.exists(int'(vpn_of(miss_addr))) ? page_delay[int'(vpn_of(miss_addr))]
                                                             : range(fill_delay_min, fill_delay_max));
      if (fill_ack)
        ack_count++;

      // the top drops every miss that it holds once an invalidation starts
      if (link_hold)
        scheduled.delete();

      if (fill_valid && fill_ready)
        fill_valid_next = 0;
      if (!fill_valid_next) begin
        if (inv_pending) begin
          fill_next = inv_fill;
          fill_valid_next = 1;
          inv_pending = 0;
        end else if (!link_hold) begin
          int earliest;
          earliest = -1;
          foreach (scheduled[index])
            if (scheduled[index].due <= cycle && (earliest < 0 || scheduled[index].due < scheduled[earliest].due))
              earliest = index;
          if (earliest >= 0) begin
            fill_next = scheduled[earliest].fill;
            fill_valid_next = 1;
            scheduled.delete(earliest);
          end
        end
      end
      miss_ready_next = !link_hold && !link_miss_block && cycle >= clear_until &&
                        (link_random_ready ? chance(60) : 1'b1);
    end
  endfunction

  always @(negedge clk) begin
    fill_valid <= fill_valid_next;
    fill_kind <= fill_next.kind;
    fill_stream <= fill_next.stream;
    fill_asid <= fill_next.asid;
    fill_vpn <= fill_next.vpn;
    fill_ppn <= fill_next.ppn;
    fill_perm <= fill_next.perm;
    fill_inv_type <= fill_next.inv_type;
    miss_ready <= miss_ready_next;
  end

  // cycle counts
  longint m_translations;
  longint s_accepted;
  longint s_beats;
  longint s_ar_cycle;
  longint fill_cycle;
  longint miss_cycle;
  longint ack_cycle;
  longint inv_handshake_cycle;
  longint m_rlast_cycle[int];
  int     open_writes;
  int     open_writes_max;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      open_writes = 0;
    else
      open_writes += int'(s_axi_awvalid && s_axi_awready) - int'(s_axi_wvalid && s_axi_wready && s_axi_wlast);
    if (open_writes > open_writes_max)
      open_writes_max = open_writes;
    if (rst_n && s_axi_arvalid && s_axi_arready)
      s_ar_cycle = cycle;
    if (rst_n && fill_valid && fill_ready)
      fill_cycle = cycle;
    if (rst_n && miss_valid && miss_ready)
      miss_cycle = cycle;
    if (rst_n && fill_valid && fill_ready && fill_kind == KIND_INVALIDATE)
      inv_handshake_cycle = cycle;
    if (rst_n && fill_ack)
      ack_cycle = cycle;
    if (rst_n && m_axi_rvalid && m_axi_rready && m_axi_rlast)
      m_rlast_cycle[int'(m_axi_rid)] = cycle;
    if (rst_n && m_axi_arvalid && m_axi_arready)
      m_translations++;
    if (rst_n && m_axi_awvalid && m_axi_awready)
      m_translations++;
    if (rst_n && s_axi_arvalid && s_axi_arready)
      s_accepted++;
    if (rst_n && s_axi_awvalid && s_axi_awready)
      s_accepted++;
    if (rst_n && s_axi_wvalid && s_axi_wready)
      s_beats++;
    check_pick();
    check_beats_ahead();
    step_master();
    step_link();
  end

  // beats held ahead of their AW, sampled at the clock edge so that the first cycle of the offer counts
  bit    lead_watch;
  string lead_label;
  int    lead_w_offered;
  int    lead_aw_offered;
  bit    lead_reported;

  function automatic void check_beats_ahead();
    string fault;
    if (!lead_watch || !rst_n || lead_reported)
      return;
    fault = "";
    if (s_axi_wvalid && s_axi_wready)
      fault = "s_axi_wready high";
    else if (s_axi_awvalid && s_axi_awready)
      fault = "s_axi_awready high";
    else if (!miss_idle)
      fault = "miss_idle low";
    if (fault != "") begin
      fail($sformatf("W beat ahead of its AW (%s): %s after %0d cycles of the offer", lead_label, fault,
                     lead_w_offered));
      lead_reported = 1;
    end
    lead_w_offered += int'(s_axi_wvalid);
    lead_aw_offered += int'(s_axi_awvalid);
  endfunction

  // issue pick bound. while a test arms the check, it sends only read hits of distinct IDs and keeps
  // m_axi_arready high, so that a read that does not issue at once is pending and ready from the cycle
  // whose issue reaches m_axi_ four cycles after its handshake. every later AR is then an issue of
  // another entry that it sees. while writes are counted too, m_axi_awready stays high and no write
  // faults, so writes issue in the order of their handshakes on s_axi_, and one that issues four or
  // more cycles after its handshake is another entry's issue.
  bit     pick_armed;
  bit     pick_watched [256];
  longint pick_accept [256];
  int     pick_others [256];
  bit     pick_writes;
  longint pick_write_accept [$];

  function automatic void count_pick_issue();
    foreach (pick_watched[id])
      if (pick_watched[id] && cycle >= pick_accept[id] + 4) begin
        pick_others[id]++;
        if (pick_others[id] == PENDING_ENTRIES) begin
          fail($sformatf("issue pick: read ID %02h ready through %0d issues of other entries, more than %0d",
                         id, pick_others[id], PENDING_ENTRIES - 1));
          pick_watched[id] = 0;
        end
      end
  endfunction

  function automatic void check_pick();
    if (!rst_n) begin
      pick_armed = 0;
      pick_watched = '{default: 0};
      pick_writes = 0;
      pick_write_accept.delete();
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        pick_watched[m_axi_arid] = 0;
        count_pick_issue();
      end
      if (pick_writes && m_axi_awvalid && m_axi_awready && pick_write_accept.size() != 0) begin
        longint accepted = pick_write_accept.pop_front();
        if (cycle >= accepted + 4)
          count_pick_issue();
      end
      if (pick_writes && s_axi_awvalid && s_axi_awready)
        pick_write_accept.push_back(cycle);
      if (pick_armed && s_axi_arvalid && s_axi_arready) begin
        pick_watched[s_axi_arid] = 1;
        pick_accept[s_axi_arid] = cycle;
        pick_others[s_axi_arid] = 0;
      end
    end
  endfunction

  // outputs come from flops and hold between clock edges
  logic [382:0] outputs_early;
  logic [382:0] outputs_late;
  bit           rst_early;

  assign outputs_late = {s_axi_awready, s_axi_wready, s_axi_bid, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                         s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast, s_axi_rvalid,
                         m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                         m_axi_awcache, m_axi_awprot, m_axi_awqos, m_axi_awvalid, m_axi_wdata, m_axi_wstrb,
                         m_axi_wlast, m_axi_wvalid, m_axi_bready, m_axi_arid, m_axi_araddr, m_axi_arlen,
                         m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos,
                         m_axi_arvalid, m_axi_rready, miss_valid, miss_fault, miss_stream, miss_addr, miss_write,
                         miss_prot, miss_id, miss_idle, fill_ready, fill_ack, scan_out};

  always @(posedge clk) begin
    #(period_ns * 0.25);
    outputs_early = outputs_late;
    rst_early = rst_n;
    #(period_ns * 0.5);
    if (rst_n && rst_early && outputs_late !== outputs_early)
      fail($sformatf("outputs changed between clock edges (changed bits %0h)", outputs_late ^ outputs_early));
  end

  // test steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic request_t make_request(bit write, bit [7:0] id, bit [8:0] stream, bit [26:0] vpn,
                                            bit [11:0] offset, bit [7:0] len, bit [2:0] prot);
    request_t req;
    int bytes;
    req.write = write;
    req.id = id;
    req.len = len;
    req.size = 3;
    req.burst = 2'd1;
    req.lock = 0;
    req.cache = random() % 16;
    req.prot = prot;
    req.qos = random() % 16;
    req.stream = stream;
    // keep the burst inside its 4 KB page
    bytes = (int'(len) + 1) * 8;
    offset = offset & 12'hff8;
    if (int'(offset) + bytes > 4096)
      offset = 12'(4096 - bytes);
    req.addr = {vpn, offset};
    return req;
  endfunction

  // requests and write beats that the tests have queued, against those taken on s_axi_
  longint queued_requests;
  longint queued_beats;

  task automatic push_request(request_t req);
    queued_requests++;
    if (req.write) begin
      queued_beats += req.len + 1;
      aw_plan.push_back(req);
      for (int beat = 0; beat <= req.len; beat++) begin
        write_beat_t data;
        data.data = {random(), random()};
        data.strb = random() % 256;
        data.last = beat == req.len;
        aw_beats.push_back(data);
      end
    end else
      ar_plan.push_back(req);
  endtask

  task automatic read(bit [7:0] id, bit [8:0] stream, bit [26:0] vpn, bit [11:0] offset, bit [7:0] len,
                      bit [2:0] prot = 3'b001);
    push_request(make_request(0, id, stream, vpn, offset, len, prot));
  endtask

  task automatic write(bit [7:0] id, bit [8:0] stream, bit [26:0] vpn, bit [11:0] offset, bit [7:0] len,
                       bit [2:0] prot = 3'b001);
    push_request(make_request(1, id, stream, vpn, offset, len, prot));
  endtask

  // the beats go on offer at once and the AW follows once master_aw_hold clears. no other write may
  // wait in the plan, because its beats would then come after these.
  task automatic write_data_first(bit [7:0] id, bit [8:0] stream, bit [26:0] vpn, bit [11:0] offset,
                                  bit [7:0] len);
    if (aw_plan.size() != 0)
      fail("W beats ahead of their AW queued behind planned writes");
    write(id, stream, vpn, offset, len);
    repeat (int'(len) + 1)
      w_plan.push_back(aw_beats.pop_front());
    leading_writes++;
  endtask

  // watches beats held ahead of their AW, and the AW too when the test offers it
  task automatic watch_beats_ahead(string label, int cycles, bit aw_offered);
    lead_label = label;
    lead_w_offered = 0;
    lead_aw_offered = 0;
    lead_reported = 0;
    lead_watch = 1;
    wait_cycles(cycles);
    lead_watch = 0;
    if (!lead_reported && (lead_w_offered < cycles - 4 || aw_offered && lead_aw_offered < cycles - 4))
      fail($sformatf("W beat ahead of its AW (%s): W offered in %0d and AW in %0d of %0d cycles", label,
                     lead_w_offered, lead_aw_offered, cycles));
  endtask

  // cycles from the first to the last handshake of the next W beats on s_axi_, or -1
  task automatic time_w_beats(int beats, output int span);
    longint start;
    longint first;
    int waited;
    start = s_beats;
    waited = 0;
    while (s_beats == start && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    first = cycle;
    while (s_beats - start < beats && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    span = s_beats - start < beats ? -1 : int'(cycle - first) + 1;
  endtask

  task automatic preload(bit [8:0] stream, bit [26:0] vpn);
    fill_t fill;
    int saved;
    saved = retry_percent;
    retry_percent = 0;
    fill = answer(stream, vpn);
    retry_percent = saved;
    schedule(fill, 0);
  endtask

  // counts rather than the plan queues and valid signals, because a request is in neither while it
  // waits in the master's next-state for the falling edge
  function automatic bit master_idle();
    return s_accepted == queued_requests && s_beats == queued_beats;
  endfunction

  task automatic drain(int limit = 3000);
    int waited;
    waited = 0;
    while (!(master_idle() && scoreboard_alive == 0 && scheduled.size() == 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain within %0d cycles", limit));
    wait_cycles(4);
  endtask

  // the page map changes together with the invalidation
  task automatic begin_invalidation(bit [1:0] inv_type, bit [15:0] asid, bit [26:0] vpn);
    link_hold = 1;
    foreach (page_map[key])
      if (inv_type == INVALIDATE_ALL || (key[42:27] == asid && (inv_type == INVALIDATE_ASID || key[26:0] == vpn)))
        page_map[key].ppn = fresh_ppn();
    wait_cycles(clear_cycles > 40 ? 40 : clear_cycles + 2);
    send_invalidation(inv_type, asid, vpn);
  endtask

  task automatic await_ack(int acks, bit [1:0] inv_type);
    int waited;
    waited = 0;
    while (ack_count == acks && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (ack_count == acks)
      fail($sformatf("no fill_ack within %0d cycles of invalidation type %0d", waited, inv_type));
    link_hold = 0;
  endtask

  task automatic invalidate(bit [1:0] inv_type, bit [15:0] asid, bit [26:0] vpn);
    int acks;
    acks = ack_count;
    begin_invalidation(inv_type, asid, vpn);
    await_ack(acks, inv_type);
  endtask

  // sends the invalidation at once, for tests that place it against a request
  function automatic void send_invalidation(bit [1:0] inv_type, bit [15:0] asid, bit [26:0] vpn);
    inv_fill = '0;
    inv_fill.kind = KIND_INVALIDATE;
    inv_fill.asid = asid;
    inv_fill.vpn = vpn;
    inv_fill.inv_type = inv_type;
    inv_pending = 1;
  endfunction

  // makes the answer to a page's miss due now
  function automatic void release_fill(bit [8:0] stream, bit [26:0] vpn);
    foreach (scheduled[index])
      if (scheduled[index].fill.stream == stream && scheduled[index].fill.vpn == vpn)
        scheduled[index].due = cycle;
  endfunction

  task automatic assert_reset(real length_ns);
    real fraction;
    @(posedge clk);
    fraction = 0.1 + 0.8 * real'(random() % 1000) / 1000.0;
    if (fraction > 0.45 && fraction < 0.55)
      fraction = 0.3;
    #(period_ns * fraction);
    assert_reset_now(length_ns);
  endtask

  task automatic assert_reset_now(real length_ns);
    real start;
    start = $realtime;
    rst_n_next = 0;
    rst_release = 0;
    rst_n = 0;
    ar_plan.delete();
    aw_plan.delete();
    aw_beats.delete();
    queued_requests = s_accepted;
    queued_beats = s_beats;
    inv_pending = 0;
    link_hold = 0;
    while ($realtime - start < length_ns - period_ns)
      @(negedge clk);
  endtask

  task automatic release_reset();
    rst_n_next = 1;
    @(posedge rst_n);
    @(negedge clk);
  endtask

  // random traffic over a page set
  bit [8:0]  random_streams[$];
  bit [26:0] random_pages[$];
  int        random_burst_max;

  function automatic request_t random_request(bit write);
    request_t req;
    bit [7:0] len;
    len = chance(80) ? 8'(range(0, random_burst_max)) : 8'(range(0, 15));
    req = make_request(write, 8'(range(0, 7)), random_streams[range(0, random_streams.size() - 1)],
                       random_pages[range(0, random_pages.size() - 1)], 12'(random()), len, 3'(random()));
    req.lock = chance(5);
    req.burst = chance(90) ? 2'd1 : 2'd0;
    req.size = chance(70) ? 3'd3 : 3'(range(0, 2));
    return req;
  endfunction

  task automatic random_traffic(int cycles, int intensity);
    repeat (cycles) begin
      @(negedge clk);
      if (ar_plan.size() < 3 && chance(intensity))
        push_request(random_request(0));
      if (aw_plan.size() < 3 && chance(intensity))
        push_request(random_request(1));
    end
  endtask

  // figures
  task automatic measure_hit_latency();
    int misses;
    wait_cycles(4);
    misses = scoreboard_misses;
    scoreboard_measure = 1;
    for (int id = 0; id < 4; id++)
      for (int direction = 0; direction < 2; direction++) begin
        push_request(make_request(direction[0], 8'(id), 9'h011, 27'h00100 + 27'(id), 12'(id * 64), 0, 3'b001));
        drain();
      end
    scoreboard_measure = 0;
    if (measured_count == 8 && scoreboard_misses == misses)
      $display("FIGURE utlb_hit_cycles %0d", measured_max_latency);
    else
      fail($sformatf("hit latency not measured: %0d of 8 requests, %0d misses", measured_count, scoreboard_misses - misses));
  endtask

  task automatic measure_throughput();
    longint first, window;
    master_gap_percent = 0;
    for (int index = 0; index < 700; index++) begin
      push_request(make_request(0, 8'(index % 4), 9'h011, 27'h00100 + 27'(range(0, 3)), 12'(random()), 0, 3'b001));
      push_request(make_request(1, 8'((index + 1) % 4), 9'h011, 27'h00100 + 27'(range(0, 3)), 12'(random()), 0, 3'b001));
    end
    wait_cycles(150);
    first = m_translations;
    window = 1000;
    wait_cycles(int'(window));
    if (ar_plan.size() == 0 || aw_plan.size() == 0)
      fail("throughput window ran out of requests");
    else
      $display("FIGURE hit_translations_per_cycle %0.3f", real'(m_translations - first) / real'(window));
    drain(6000);
  endtask

  // runs
  task automatic run_workload();
    stream_asid[9'h011] = 16'h0042;
    for (int page = 0; page < 4; page++) begin
      map_page(16'h0042, 27'h00100 + 27'(page), 4'hf);
      preload(9'h011, 27'h00100 + 27'(page));
    end
    wait_cycles(10);
    for (int page = 0; page < 4; page++)
      read(8'(page), 9'h011, 27'h00100 + 27'(page), 0, 0);
    drain();
    measure_hit_latency();
    measure_throughput();
  endtask

  task automatic run_order();
    int accepted_before;
    int misses;
    longint filled;
    bit [8:0] stream;
    stream = 9'h022;
    stream_asid[stream] = 16'h0100;
    for (int page = 0; page < 16; page++)
      map_page(16'h0100, 27'h00200 + 27'(page), 4'hf);
    preload(stream, 27'h00201);
    wait_cycles(10);

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        memory_random_ready = 1;
        master_random_ready = 1;
        master_gap_percent = 20;
        memory_latency_max = 12;
      end

      // same ID, second page present
      page_delay[32'h200 + pass * 8] = 40;
      read(1, stream, 27'h00200 + 27'(pass * 8), 0, 1);
      read(1, stream, 27'h00201, 8, 0);
      drain();
      page_delay[32'h202 + pass * 8] = 40;
      write(1, stream, 27'h00202 + 27'(pass * 8), 0, 1);
      write(1, stream, 27'h00201, 16, 0);
      drain();

      // fills in reverse order of their misses
      page_delay[32'h203 + pass * 8] = 60;
      page_delay[32'h204 + pass * 8] = 15;
      read(2, stream, 27'h00203 + 27'(pass * 8), 0, 0);
      read(2, stream, 27'h00204 + 27'(pass * 8), 0, 2);
      read(2, stream, 27'h00201, 32, 0);
      write(3, stream, 27'h00203 + 27'(pass * 8), 64, 0);
      write(3, stream, 27'h00204 + 27'(pass * 8), 64, 1);
      drain();

      // writes of other IDs keep AW order behind a miss
      page_delay[32'h205 + pass * 8] = 40;
      write(4, stream, 27'h00205 + 27'(pass * 8), 0, 0);
      write(5, stream, 27'h00201, 128, 1);
      read(5, stream, 27'h00201, 128, 0);
      write(6, stream, 27'h00201, 256, 0);
      drain();
    end

    // a full pending buffer stops the AR channel and loses nothing
    for (int page = 0; page < 24; page++) begin
      map_page(16'h0100, 27'h00280 + 27'(page), 4'hf);
      page_delay[32'h280 + page] = 80;
      read(8'(page), stream, 27'h00280 + 27'(page), 0, 0);
    end
    accepted_before = s_accepted;
    wait_cycles(60);
    if (s_accepted - accepted_before > 16 + 4)
      fail($sformatf("%0d reads accepted with 16 pending entries", s_accepted - accepted_before));
    drain();

    // sixteen reads that miss on sixteen pages take all 16 entries, so every page gets its miss while
    // the top holds the answers
    memory_random_ready = 0;
    master_random_ready = 0;
    master_gap_percent = 0;
    memory_latency_max = 4;
    for (int page = 0; page < PENDING_ENTRIES; page++) begin
      map_page(16'h0100, 27'h002a0 + 27'(page), 4'hf);
      page_delay[32'h2a0 + page] = 2000;
    end
    misses = scoreboard_misses;
    accepted_before = s_accepted;
    filled = fill_cycle;
    for (int page = 0; page < PENDING_ENTRIES; page++)
      read(8'(page), stream, 27'h002a0 + 27'(page), 0, 0);
    wait_cycles(150);
    if (s_accepted - accepted_before != PENDING_ENTRIES || scoreboard_misses - misses != PENDING_ENTRIES)
      fail($sformatf("full buffer of misses: %0d of 16 reads accepted and %0d of 16 misses sent in 150 cycles",
                     s_accepted - accepted_before, scoreboard_misses - misses));
    if (fill_cycle != filled)
      fail("full buffer of misses: a fill arrived while the top held every answer");
    for (int page = 0; page < PENDING_ENTRIES; page++) begin
      release_fill(stream, 27'h002a0 + 27'(page));
      page_delay.delete(32'h2a0 + page);
    end
    drain();

    // hits of other IDs and directions pass a miss at once
    preload(stream, 27'h00201);
    wait_cycles(6);
    page_delay[32'h20e] = 80;
    page_delay[32'h20f] = 80;
    read(7, stream, 27'h0020e, 0, 3);
    write(10, stream, 27'h0020f, 0, 0);
    wait_cycles(10);
    scoreboard_measure = 1;
    read(8, stream, 27'h00201, 0, 0);
    read(9, stream, 27'h00201, 8, 0);
    read(10, stream, 27'h00201, 16, 0);
    wait_cycles(6);
    scoreboard_measure = 0;
    wait_cycles(20);
    if (measured_count != 3 || measured_max_latency > 4)
      fail($sformatf("hits behind a miss of another ID: %0d of 3 issued within 20 cycles, longest %0d cycles",
                     measured_count, measured_max_latency));
    drain();

    // hits pass at once while the last entries of a full buffer wait for their fills
    page_delay[32'h20a] = 60;
    page_delay[32'h20b] = 300;
    page_delay[32'h20c] = 300;
    for (int index = 0; index < 16; index++)
      read(8'(index), stream, index == 13 ? 27'h0020b : index == 15 ? 27'h0020c : 27'h0020a, 12'(index * 8), 0);
    wait_cycles(100);
    preload(stream, 27'h00201);
    wait_cycles(6);
    scoreboard_measure = 1;
    for (int index = 0; index < 3; index++)
      read(8'(20 + index), stream, 27'h00201, 12'(index * 8), 0);
    wait_cycles(8);
    for (int index = 0; index < 3; index++)
      write(8'(20 + index), stream, 27'h00201, 12'(index * 8), 0);
    wait_cycles(8);
    scoreboard_measure = 0;
    wait_cycles(20);
    if (measured_count != 6 || measured_max_latency > 4)
      fail($sformatf("hits beside two waiting entries: %0d of 6 issued within 20 cycles, longest %0d cycles",
                     measured_count, measured_max_latency));
    drain();

    // eight reads made ready at once by one fill, against a stream of hits of other IDs that keeps
    // taking the lowest free entries
    map_page(16'h0100, 27'h00240, 4'hf);
    preload(stream, 27'h00201);
    wait_cycles(6);
    page_delay[32'h240] = 2000;
    for (int index = 0; index < 8; index++)
      read(8'(8'h40 + index), stream, 27'h00240, 12'(index * 8), 0);
    wait_cycles(20);
    pick_armed = 1;
    for (int index = 0; index < 64; index++)
      read(8'(8'h80 + index), stream, 27'h00201, 12'(index * 8), 0);
    wait_cycles(16);
    release_fill(stream, 27'h00240);
    drain();
    pick_armed = 0;

    // five reads and three writes made ready at once by one fill, while read hits of new IDs arrive
    // every cycle and write hits every fourth cycle
    map_page(16'h0100, 27'h00241, 4'hf);
    preload(stream, 27'h00201);
    wait_cycles(6);
    page_delay[32'h241] = 2000;
    pick_writes = 1;
    for (int index = 0; index < 8; index++)
      if (index == 1 || index == 4 || index == 6)
        write(8'(8'h20 + index), stream, 27'h00241, 12'(index * 16), 0);
      else
        read(8'(8'h20 + index), stream, 27'h00241, 12'(index * 16), 0);
    wait_cycles(20);
    pick_armed = 1;
    for (int index = 0; index < 64; index++) begin
      read(8'(8'hc0 + index), stream, 27'h00201, 12'(index * 8), 0);
      if (index % 4 == 2)
        write(8'(8'h10 + index % 3), stream, 27'h00201, 12'(2048 + index * 8), 0);
      if (index == 16)
        release_fill(stream, 27'h00241);
      wait_cycles(1);
    end
    drain();
    pick_armed = 0;
    pick_writes = 0;
    page_delay.delete();

    // W beats offered ahead of their AW wait with s_axi_wready low until the AW is accepted. a
    // disabled unit takes neither the beats nor the AW and holds nothing meanwhile.
    map_page(16'h0100, 27'h002c0, 4'hf);
    preload(stream, 27'h002c0);
    wait_cycles(6);
    master_aw_hold = 1;
    write_data_first(8'h31, stream, 27'h002c0, 0, 3);
    watch_beats_ahead("enabled", 40, 0);
    master_aw_hold = 0;
    drain();

    fill_enable = 0;
    wait_cycles(4);
    master_aw_hold = 1;
    write_data_first(8'h32, stream, 27'h002c0, 64, 3);
    watch_beats_ahead("disabled", 30, 0);
    master_aw_hold = 0;
    watch_beats_ahead("disabled, AW offered", 30, 1);
    fill_enable = 1;
    drain();

    // beats several cycles behind their AW, then those of two issued writes back to back. the second
    // pair waits until both have issued, because until then the unit may hold beats back.
    begin
      int span;
      master_w_hold = 1;
      write(8'h33, stream, 27'h002c0, 128, 3);
      wait_cycles(12);
      master_w_hold = 0;
      time_w_beats(4, span);
      if (span != 4)
        fail($sformatf("W beats behind their AW: 4 beats over %0d cycles", span));
      drain();

      open_writes_max = 0;
      master_w_hold = 1;
      write(8'h34, stream, 27'h002c0, 256, 3);
      write(8'h35, stream, 27'h002c0, 512, 3);
      wait_cycles(12);
      master_w_hold = 0;
      time_w_beats(8, span);
      if (span != 8 || open_writes_max != 2)
        fail($sformatf("back-to-back writes: 8 beats over %0d cycles, at most %0d writes open", span,
                       open_writes_max));
      drain();
    end
  endtask

  task automatic run_fill_race();
    bit [8:0] stream;
    stream = 9'h033;
    stream_asid[stream] = 16'h0200;
    for (int page = 0; page < 64; page++)
      map_page(16'h0200, 27'h00300 + 27'(page), 4'hf);
    master_gap_percent = 0;

    // a translation of a present page overwrites its entry
    preload(stream, 27'h0033f);
    wait_cycles(6);
    read(1, stream, 27'h0033f, 0, 0);
    drain();
    map_page(16'h0200, 27'h0033f, 4'hf);
    preload(stream, 27'h0033f);
    wait_cycles(6);
    for (int index = 0; index < 4; index++)
      read(8'(index), stream, 27'h0033f, 12'(index * 8), 0);
    drain();

    for (int offset = 0; offset < 4; offset++) begin
      int misses;

      // one page, a request every cycle
      misses = scoreboard_misses;
      page_delay[32'h300 + offset] = 4 + offset;
      for (int index = 0; index < 16; index++)
        read(8'(index % 3), stream, 27'h00300 + 27'(offset), 12'(index * 8), 0);
      drain();
      check_misses("one page", misses, 1);

      // four pages in turn
      misses = scoreboard_misses;
      for (int page = 0; page < 4; page++)
        page_delay[32'h310 + offset * 4 + page] = 3 + offset;
      for (int index = 0; index < 16; index++)
        read(8'(index % 4), stream, 27'h00310 + 27'(offset * 4 + index % 4), 12'(index * 8), 0);
      drain();
      check_misses("four pages", misses, 4);

      // reads and writes of one page
      misses = scoreboard_misses;
      page_delay[32'h330 + offset] = 5 + offset;
      for (int index = 0; index < 10; index++) begin
        read(8'(4 + index % 2), stream, 27'h00330 + 27'(offset), 12'(index * 16), 0);
        write(8'(6 + index % 2), stream, 27'h00330 + 27'(offset), 12'(index * 16), 0);
      end
      drain();
      check_misses("reads and writes", misses, 1);

      // a fault fill, then a translation that denies writes
      page_delay[32'h340 + offset] = 4 + offset;
      for (int index = 0; index < 12; index++)
        read(8'(index % 3), stream, 27'h00340 + 27'(offset), 12'(index * 8), 0);
      drain();
      map_page(16'h0200, 27'h00350 + 27'(offset), PERM_READ | PERM_USER);
      misses = scoreboard_misses;
      page_delay[32'h350 + offset] = 4 + offset;
      for (int index = 0; index < 8; index++) begin
        write(8'(index % 2), stream, 27'h00350 + 27'(offset), 12'(index * 8), 0);
        read(8'(2 + index % 2), stream, 27'h00350 + 27'(offset), 12'(index * 8), 0);
      end
      drain();
      check_misses("denied writes", misses, 1);
    end

    // a read handshaken from three cycles before to two cycles after the fill of its page. from the
    // cycle before the fill on, its lookup meets the fill or the micro-TLB, so it counts as a hit.
    for (int offset = -3; offset <= 2; offset++) begin
      bit [26:0] page;
      int misses;
      longint request_cycle;
      page = 27'h00360 + 27'(offset + 3);
      map_page(16'h0200, page, 4'hf);
      page_delay[int'(page)] = 2000;
      misses = scoreboard_misses;
      read(1, stream, page, 0, 0);
      wait_cycles(12);
      scoreboard_measure = 1;
      if (offset < 0) begin
        read(2, stream, page, 64, 0);
        wait_cycles(-offset);
        release_fill(stream, page);
      end else begin
        release_fill(stream, page);
        wait_cycles(offset);
        read(2, stream, page, 64, 0);
      end
      wait_cycles(4);
      request_cycle = s_ar_cycle;
      scoreboard_measure = 0;
      drain();
      check_misses("read meeting the fill", misses, 1);
      if (request_cycle - fill_cycle != offset)
        fail($sformatf("read at offset %0d handshaken %0d cycles from the fill", offset, request_cycle - fill_cycle));
      if (offset >= -1 && (measured_count != 1 || measured_max_latency > 4))
        fail($sformatf("read %0d cycles from the fill of its page: %0d issued, longest %0d cycles", offset,
                       measured_count, measured_max_latency));
    end

    // a read hit handshaken in the cycle before the translation of another page yields its slot to
    // that page's read and enters the pending buffer. it must issue within 19 cycles of its handshake
    // (the three of a direct hit and 16 of being ready) while miss_ready is held low for 150 cycles
    // under the miss of a third page.
    begin
      bit [26:0] hit_page;
      bit [26:0] filled_page;
      bit [26:0] held_page;
      int misses;
      longint request_cycle;
      hit_page = 27'h00370;
      filled_page = 27'h00371;
      held_page = 27'h00372;
      map_page(16'h0200, hit_page, 4'hf);
      map_page(16'h0200, filled_page, 4'hf);
      map_page(16'h0200, held_page, 4'hf);
      preload(stream, hit_page);
      wait_cycles(6);
      page_delay[int'(filled_page)] = 2000;
      read(4, stream, filled_page, 0, 0);
      wait_cycles(12);
      misses = scoreboard_misses;
      link_miss_block = 1;
      read(2, stream, held_page, 0, 0);
      wait_cycles(12);
      scoreboard_measure = 1;
      read(3, stream, hit_page, 0, 0);
      wait_cycles(1);
      release_fill(stream, filled_page);
      wait_cycles(4);
      request_cycle = s_ar_cycle;
      scoreboard_measure = 0;
      wait_cycles(150);
      if (fill_cycle - request_cycle != 1)
        fail($sformatf("hit meeting another page's fill: fill handshaken %0d cycles after the read, not 1",
                       fill_cycle - request_cycle));
      if (!miss_valid || scoreboard_misses != misses)
        fail("hit meeting another page's fill: the third page's miss was not held on miss_");
      if (measured_count != 1 || measured_max_latency > 19)
        fail($sformatf("hit meeting another page's fill: %0d issued in 150 cycles with miss_ready low, longest %0d cycles",
                       measured_count, measured_max_latency));
      link_miss_block = 0;
      page_delay.delete(int'(filled_page));
      drain();
    end

    // the micro-TLB keeps the pages of its last 17 translations of new pages, and the next new page
    // replaces the oldest. the second pass starts two entries further on.
    for (int pass = 0; pass < 2; pass++) begin
      bit [26:0] base;
      int misses;
      base = 27'h00380 + 27'(pass * 32);
      for (int page = 0; page <= UTLB_ENTRIES; page++)
        map_page(16'h0200, base + 27'(page), 4'hf);
      for (int page = 0; page < UTLB_ENTRIES; page++)
        preload(stream, base + 27'(page));
      wait_cycles(UTLB_ENTRIES + 6);
      misses = scoreboard_misses;
      for (int page = 0; page < UTLB_ENTRIES; page++)
        read(8'(page % 4), stream, base + 27'(page), 12'(page * 8), 0);
      drain();
      check_misses("last 17 pages", misses, 0);

      preload(stream, base + 27'(UTLB_ENTRIES));
      wait_cycles(6);
      misses = scoreboard_misses;
      for (int page = UTLB_ENTRIES; page > 0; page--)
        read(8'(page % 4), stream, base + 27'(page), 12'(page * 8), 0);
      drain();
      check_misses("last 17 pages after one more", misses, 0);
      read(0, stream, base, 0, 0);
      drain();
      check_misses("oldest page after one more", misses, 1);
    end
  endtask

  task automatic check_misses(string name, int start, int expected);
    if (scoreboard_misses - start != expected)
      fail($sformatf("%s: %0d misses, expected %0d", name, scoreboard_misses - start, expected));
  endtask

  task automatic run_faults();
    bit [8:0] stream;
    stream = 9'h044;
    stream_asid[stream] = 16'h0300;
    map_page(16'h0300, 27'h00400, PERM_READ | PERM_USER);
    map_page(16'h0300, 27'h00401, PERM_WRITE | PERM_USER);
    map_page(16'h0300, 27'h00402, PERM_EXECUTE);
    map_page(16'h0300, 27'h00403, PERM_READ | PERM_WRITE);
    map_page(16'h0300, 27'h00405, 4'hf);

    // write hits in the cycles around a fault fill of a read's page keep the uncontended latency
    preload(stream, 27'h00405);
    wait_cycles(6);
    for (int offset = -3; offset <= 2; offset++) begin
      page_delay[32'h406 + offset + 3] = 2000;
      read(1, stream, 27'h00406 + 27'(offset + 3), 0, 0);
      wait_cycles(12);
      scoreboard_measure = 1;
      if (offset < 0) begin
        write(7, stream, 27'h00405, 0, 0);
        wait_cycles(-offset);
        release_fill(stream, 27'h00406 + 27'(offset + 3));
      end else begin
        release_fill(stream, 27'h00406 + 27'(offset + 3));
        wait_cycles(offset);
        write(7, stream, 27'h00405, 0, 0);
      end
      wait_cycles(2);
      scoreboard_measure = 0;
      drain();
      if (measured_count != 1 || measured_max_latency > 3)
        fail($sformatf("write hit %0d cycles from a fault fill: %0d issued, longest %0d cycles", offset,
                       measured_count, measured_max_latency));
    end
    page_delay.delete();

    // data read of a write-only page, absent then present
    read(1, stream, 27'h00401, 0, 0, 3'b000);
    drain();
    read(1, stream, 27'h00401, 64, 3, 3'b000);
    drain();

    // write of a read-only page, absent then present
    write(2, stream, 27'h00400, 0, 0, 3'b000);
    drain();
    write(2, stream, 27'h00400, 64, 3, 3'b000);
    drain();

    // instruction fetch needs execute, unprivileged needs the user bit
    read(3, stream, 27'h00400, 0, 0, 3'b100);
    read(3, stream, 27'h00402, 0, 1, 3'b101);
    read(3, stream, 27'h00402, 0, 0, 3'b000);
    read(4, stream, 27'h00403, 0, 0, 3'b000);
    read(4, stream, 27'h00403, 8, 2, 3'b001);
    write(4, stream, 27'h00403, 8, 1, 3'b011);
    write(4, stream, 27'h00403, 8, 0, 3'b010);
    drain();

    // fault fills
    read(5, stream, 27'h00404, 0, 2);
    write(5, stream, 27'h00404, 0, 1);
    read(6, stream, 27'h00404, 256, 0);
    read(6, 9'h1ff, 27'h00405, 0, 0);
    drain();

    // a local SLVERR waits for an older response of its ID
    memory_slow_enable = 1;
    memory_slow_id = 9;
    memory_slow_latency = 120;
    read(9, stream, 27'h00405, 0, 3);
    wait_cycles(10);
    read(9, stream, 27'h00401, 0, 0, 3'b000);
    drain();
    memory_slow_id = 10;
    write(10, stream, 27'h00405, 0, 1);
    wait_cycles(10);
    write(10, stream, 27'h00400, 0, 0, 3'b000);
    drain();
    memory_slow_enable = 0;

    // refused requests between allowed ones of one ID, with backpressure
    master_random_ready = 1;
    memory_random_ready = 1;
    for (int index = 0; index < 6; index++) begin
      read(11, stream, 27'h00405, 12'(index * 32), 1);
      read(11, stream, 27'h00401, 12'(index * 32), 1, 3'b000);
      write(12, stream, 27'h00405, 12'(index * 32), 1);
      write(12, stream, 27'h00400, 12'(index * 32), 2, 3'b000);
    end
    drain();
  endtask

  task automatic run_invalidate();
    bit [26:0] pages[$];
    stream_asid[9'h051] = 16'h0401;
    stream_asid[9'h052] = 16'h0402;
    stream_asid[9'h053] = 16'h0401;
    for (int page = 0; page < 8; page++) begin
      map_page(16'h0401, 27'h00500 + 27'(page), 4'hf);
      map_page(16'h0402, 27'h00500 + 27'(page), 4'hf);
    end

    for (int inv_type = 0; inv_type < 3; inv_type++) begin
      preload(9'h051, 27'h00500);
      preload(9'h051, 27'h00501);
      preload(9'h052, 27'h00500);
      preload(9'h053, 27'h00501);
      wait_cycles(10);

      memory_slow_enable = 1;
      memory_slow_id = 12;
      memory_slow_latency = 80;
      page_delay[32'h506] = 400;
      page_delay[32'h507] = 400;
      // issued and outstanding downstream
      read(12, 9'h051, 27'h00500, 0, 3);
      write(12, 9'h051, 27'h00500, 64, 1);
      // translated, waiting behind its ID or behind an older write
      read(12, 9'h051, 27'h00501, 0, 0);
      write(14, 9'h051, 27'h00506, 0, 0);
      write(13, 9'h052, 27'h00500, 0, 0);
      // untranslated
      read(15, 9'h051, 27'h00507, 0, 0);
      read(16, 9'h053, 27'h00501, 0, 1);
      wait_cycles(15);
      invalidate(2'(inv_type), 16'h0401, 27'h00501);
      page_delay.delete();
      memory_slow_enable = 0;

      // every page again after the invalidation
      for (int page = 0; page < 3; page++) begin
        read(17, 9'h051, 27'h00500 + 27'(page), 0, 0);
        read(17, 9'h052, 27'h00500 + 27'(page), 0, 0);
        write(18, 9'h053, 27'h00500 + 27'(page), 0, 0);
      end
      drain();

      // hits in the pipeline when the invalidation arrives
      preload(9'h051, 27'h00501);
      preload(9'h052, 27'h00501);
      wait_cycles(10);
      master_gap_percent = 0;
      for (int index = 0; index < 40; index++) begin
        read(8'(index % 4), index % 2 ? 9'h052 : 9'h051, 27'h00501, 12'(index * 8), 0);
        if (index % 3 == 0)
          write(8'(4 + index % 2), 9'h051, 27'h00501, 12'(index * 8), 0);
      end
      wait_cycles(2);
      invalidate(2'(inv_type), 16'h0401, 27'h00501);
      drain();
    end

    // a miss held on miss_ across an invalidation counts as the new miss
    link_miss_block = 1;
    read(19, 9'h052, 27'h00505, 0, 0);
    read(20, 9'h052, 27'h00505, 8, 0);
    wait_cycles(12);
    invalidate(INVALIDATE_ASID, 16'h0402, 0);
    link_miss_block = 0;
    drain();

    // a translated read behind a held miss of its ID returns to waiting at an invalidation of another
    // page and takes its translation from the micro-TLB again once the miss link frees. a translation
    // of an unrelated page arrives from the cycle of the held miss's handshake to three cycles later,
    // so that one pass meets the read's second lookup, which must keep its own page.
    for (int offset = 0; offset < 4; offset++) begin
      bit [26:0] hit_page;
      bit [26:0] filled_page;
      bit [26:0] held_page;
      hit_page = 27'h005a0 + 27'(offset * 4);
      filled_page = hit_page + 27'd1;
      held_page = hit_page + 27'd2;
      map_page(16'h0402, hit_page, 4'hf);
      map_page(16'h0402, filled_page, 4'hf);
      map_page(16'h0402, held_page, 4'hf);
      page_delay[int'(held_page)] = 30;
      preload(9'h052, hit_page);
      wait_cycles(6);
      link_miss_block = 1;
      read(27, 9'h052, held_page, 0, 0);
      wait_cycles(12);
      read(27, 9'h052, hit_page, 64, 0);
      wait_cycles(8);
      link_miss_block = 0;
      invalidate(INVALIDATE_PAGE, 16'h0402, hit_page + 27'd3);
      wait_cycles(offset);
      preload(9'h052, filled_page);
      wait_cycles(6);
      if (fill_cycle - miss_cycle != offset)
        fail($sformatf("translation of another page %0d cycles after the held miss, not %0d",
                       fill_cycle - miss_cycle, offset));
      drain();
      page_delay.delete(int'(held_page));
    end

    // a miss held on miss_ across an invalidation behind 0 to 15 reads that wait for another page, so
    // that it comes from each pending entry in turn. with 15 ahead the last waiting read comes right
    // before the held one, so that the held read is taken while two entries are still free.
    for (int ahead = 0; ahead < 16; ahead++) begin
      bit [26:0] waiting;
      bit [26:0] held;
      int early;
      waiting = 27'h00560 + 27'(ahead);
      held = 27'h00580 + 27'(ahead);
      map_page(16'h0402, waiting, 4'hf);
      map_page(16'h0402, held, 4'hf);
      page_delay[int'(waiting)] = 400;
      page_delay[int'(held)] = 40;
      early = ahead == 15 ? 14 : ahead;
      for (int index = 0; index < early; index++)
        read(8'(index), 9'h052, waiting, 12'(index * 8), 0);
      wait_cycles(25);
      link_miss_block = 1;
      for (int index = early; index < ahead; index++)
        read(8'(index), 9'h052, waiting, 12'(index * 8), 0);
      read(8'(ahead), 9'h052, held, 0, 0);
      wait_cycles(12);
      invalidate(INVALIDATE_ASID, 16'h0402, 0);
      page_delay[int'(waiting)] = 20;
      link_miss_block = 0;
      drain();
    end
    page_delay.delete();

    // translated reads held back by m_axi_arready while their page is remapped, then made to fault
    for (int pass = 0; pass < 2; pass++) begin
      bit [26:0] page;
      int acks;
      page = 27'h00508 + 27'(pass);
      map_page(16'h0401, page, 4'hf);
      preload(9'h051, page);
      wait_cycles(10);
      memory_ar_hold = 1;
      for (int index = 0; index < 4; index++)
        read(8'(21 + index % 2), 9'h051, page, 12'(index * 8), 0);
      wait_cycles(12);
      if (pass == 1)
        page_map.delete(map_key(16'h0401, page));
      acks = ack_count;
      begin_invalidation(INVALIDATE_PAGE, 16'h0401, page);
      wait_cycles(8);
      memory_ar_hold = 0;
      await_ack(acks, INVALIDATE_PAGE);
      drain();
    end

    // an issued burst whose R beats are held well past the invalidation
    memory_slow_enable = 1;
    memory_slow_id = 24;
    memory_slow_latency = 300;
    m_rlast_cycle.delete(24);
    read(24, 9'h052, 27'h00500, 0, 7);
    wait_cycles(40);
    invalidate(INVALIDATE_ALL, 0, 0);
    if (!m_rlast_cycle.exists(24) || m_rlast_cycle[24] >= ack_cycle || m_rlast_cycle[24] < inv_handshake_cycle + 200)
      fail($sformatf("fill_ack at cycle %0d against the held read's last R beat at %0d and the invalidation at %0d",
                     ack_cycle, m_rlast_cycle.exists(24) ? m_rlast_cycle[24] : 0, inv_handshake_cycle));
    memory_slow_enable = 0;
    drain();

    // a read handshaken from three cycles before to two cycles after the invalidation of its page
    map_page(16'h0401, 27'h00518, 4'hf);
    for (int offset = -3; offset <= 2; offset++) begin
      bit [26:0] page;
      int acks;
      longint request_cycle;
      page = 27'h00510 + 27'(offset + 3);
      map_page(16'h0401, page, 4'hf);
      preload(9'h051, page);
      memory_slow_enable = 1;
      memory_slow_id = 25;
      memory_slow_latency = 40;
      read(25, 9'h051, 27'h00518, 0, 0);
      wait_cycles(30);
      acks = ack_count;
      link_hold = 1;
      page_map[map_key(16'h0401, page)].ppn = fresh_ppn();
      wait_cycles(4);
      if (offset < 0) begin
        read(26, 9'h051, page, 0, 0);
        wait_cycles(-offset);
        send_invalidation(INVALIDATE_PAGE, 16'h0401, page);
      end else begin
        send_invalidation(INVALIDATE_PAGE, 16'h0401, page);
        wait_cycles(offset);
        read(26, 9'h051, page, 0, 0);
      end
      wait_cycles(6);
      request_cycle = s_ar_cycle;
      await_ack(acks, INVALIDATE_PAGE);
      memory_slow_enable = 0;
      drain();
      if (request_cycle - inv_handshake_cycle != offset)
        fail($sformatf("read at offset %0d handshaken %0d cycles from the invalidation", offset,
                       request_cycle - inv_handshake_cycle));
    end

    // a translated read waits behind its ID while its page loses the read permission, and an invalidation
    // of another page then makes it translate again
    map_page(16'h0402, 27'h00530, 4'hf);
    map_page(16'h0402, 27'h00531, 4'hf);
    map_page(16'h0402, 27'h00532, 4'hf);
    preload(9'h052, 27'h00530);
    preload(9'h052, 27'h00532);
    wait_cycles(6);
    page_delay[32'h531] = 300;
    read(30, 9'h052, 27'h00531, 0, 0);
    read(30, 9'h052, 27'h00530, 0, 0);
    for (int index = 0; index < 6; index++)
      read(8'(31 + index), 9'h052, 27'h00531, 12'(index * 8), 0);
    wait_cycles(10);
    page_map[map_key(16'h0402, 27'h00530)].perm = PERM_WRITE | PERM_USER;
    preload(9'h052, 27'h00530);
    wait_cycles(10);
    invalidate(INVALIDATE_PAGE, 16'h0402, 27'h00532);
    page_delay[32'h531] = 10;
    drain();
    page_delay.delete();

    // with nothing pending
    invalidate(INVALIDATE_ALL, 0, 0);
    drain();
  endtask

  task automatic setup_random_map();
    stream_asid[9'h061] = 16'h0501;
    stream_asid[9'h062] = 16'h0502;
    stream_asid[9'h063] = 16'h0501;
    random_streams = '{9'h061, 9'h062, 9'h063, 9'h064};
    random_pages.delete();
    for (int page = 0; page < 12; page++) begin
      bit [3:0] perm;
      random_pages.push_back(27'h00600 + 27'(page));
      perm = page < 8 ? 4'hf : 4'(random());
      if (page != 10)
        map_page(16'h0501, 27'h00600 + 27'(page), perm);
      if (page != 11)
        map_page(16'h0502, 27'h00600 + 27'(page), perm);
    end
    random_burst_max = 3;
  endtask

  task automatic run_reset();
    setup_random_map();
    memory_random_ready = 1;
    master_random_ready = 1;
    master_gap_percent = 30;
    fill_delay_max = 20;
    random_traffic(300, 60);

    // mid-traffic reset at the minimum length, then an access in the first cycle
    assert_reset(100.0);
    clear_cycles = 512;
    push_request(make_request(0, 3, 9'h061, 27'h00600, 0, 1, 3'b001));
    push_request(make_request(1, 4, 9'h062, 27'h00601, 0, 0, 3'b001));
    release_reset();
    drain(1500);
    clear_cycles = 8;

    // reset during an invalidation with requests outstanding downstream
    random_traffic(150, 60);
    memory_slow_enable = 1;
    memory_slow_id = 2;
    memory_slow_latency = 60;
    begin_invalidation(INVALIDATE_ALL, 0, 0);
    wait_cycles(6);
    assert_reset(100.0);
    memory_slow_enable = 0;
    read(5, 9'h061, 27'h00602, 0, 0);
    release_reset();
    random_traffic(200, 60);

    // a long reset with ready held high, then no AR or AW while fill_enable is low
    memory_random_ready = 0;
    master_random_ready = 0;
    random_traffic(100, 80);
    assert_reset(20 * period_ns);
    fill_enable = 0;
    read(6, 9'h062, 27'h00603, 0, 0);
    write(7, 9'h062, 27'h00603, 0, 0);
    release_reset();
    wait_cycles(30);
    if (scoreboard_alive != 0)
      fail("request accepted while fill_enable was low after reset");
    fill_enable = 1;
    random_traffic(200, 50);
    drain();

    // a reset from the handshake of a fill to four cycles after it leaves nothing of the fill in the
    // micro-TLB, so the page misses again and takes its new mapping
    memory_random_ready = 0;
    master_random_ready = 0;
    master_gap_percent = 0;
    for (int offset = 0; offset < 5; offset++) begin
      bit [26:0] page;
      longint seen;
      int misses;
      page = 27'h00620 + 27'(offset);
      map_page(16'h0501, page, 4'hf);
      seen = fill_cycle;
      preload(9'h061, page);
      while (fill_cycle == seen)
        @(negedge clk);
      repeat (offset)
        @(negedge clk);
      assert_reset_now(100.0);
      release_reset();
      map_page(16'h0501, page, 4'hf);
      misses = scoreboard_misses;
      read(8'(offset), 9'h061, page, 0, 0);
      drain();
      check_misses("first read of a page filled as the reset came", misses, 1);
    end
  endtask

  task automatic run_random(int seed);
    setup_random_map();
    memory_random_ready = seed != 2;
    master_random_ready = seed != 2;
    link_random_ready = seed == 3;
    master_gap_percent = seed == 2 ? 0 : 30;
    memory_latency_max = 20;
    memory_error_percent = 5;
    fill_delay_min = 2;
    fill_delay_max = 40;
    retry_percent = 10;
    random_burst_max = seed == 2 ? 1 : 4;
    for (int segment = 0; segment < 3; segment++) begin
      random_traffic(500, 70);
      invalidate(2'(range(0, 2)), random() % 2 ? 16'h0501 : 16'h0502, 27'h00600 + 27'(range(0, 11)));
      random_traffic(200, 70);
      fill_enable = 0;
      random_traffic(40, 70);
      fill_enable = 1;
    end
    drain();
  endtask

  initial begin
    string test;
    int seed;
    int total;

    seed = 1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = xorshift(32'h2545_f491 ^ seed);

    bench_errors = 0;
    cycle = 0;
    m_translations = 0;
    s_accepted = 0;
    s_beats = 0;
    pick_armed = 0;
    pick_writes = 0;
    queued_requests = 0;
    queued_beats = 0;
    ack_count = 0;
    ppn_counter = 0;
    s_ar_cycle = 0;
    fill_cycle = 0;
    miss_cycle = 0;
    ack_cycle = 0;
    inv_handshake_cycle = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    fill_enable = 1;
    rst_n = 0;
    rst_n_next = 0;
    rst_release = 0;
    ar_valid_next = 0;
    aw_valid_next = 0;
    w_valid_next = 0;
    master_aw_hold = 0;
    master_w_hold = 0;
    leading_writes = 0;
    lead_watch = 0;
    open_writes = 0;
    open_writes_max = 0;
    r_ready_next = 0;
    b_ready_next = 0;
    ar_next = '0;
    aw_next = '0;
    w_next = '0;
    fill_valid_next = 0;
    miss_ready_next = 0;
    fill_next = '0;
    link_in_reset = 1;
    link_hold = 0;
    link_miss_block = 0;
    link_random_ready = 0;
    inv_pending = 0;
    clear_until = 0;
    clear_cycles = 8;
    fill_delay_min = 3;
    fill_delay_max = 12;
    retry_percent = 0;
    master_gap_percent = 0;
    master_random_ready = 0;
    memory_random_ready = 0;
    memory_ar_hold = 0;
    memory_latency_min = 1;
    memory_latency_max = 4;
    memory_slow_enable = 0;
    memory_slow_id = 0;
    memory_slow_latency = 0;
    memory_error_percent = 0;
    scoreboard_timeout = 1500;
    scoreboard_measure = 0;
    scoreboard_final = 0;
    random_burst_max = 3;

    wait_cycles(12);
    release_reset();
    wait_cycles(2);

    case (test)
      "workload": begin
        memory_latency_min = 2;
        memory_latency_max = 2;
        run_workload();
      end
      "order":
        run_order();
      "fill_race":
        run_fill_race();
      "faults":
        run_faults();
      "invalidate":
        run_invalidate();
      "reset": begin
        scoreboard_timeout = 2500;
        run_reset();
      end
      "random":
        run_random(seed);
      default:
        fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(20);
    @(negedge clk);
    scoreboard_final = 1;
    @(negedge clk);
    scoreboard_final = 0;
    wait_cycles(2);
    total = bench_errors + scoreboard_errors + s_checker_errors + m_checker_errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  end

  // watchdog
  initial begin
    wait (cycle >= 15000);
    $display("BENCH ERROR test: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
