module smmu_tu_scoreboard
  import smmu_tu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  s_axi_awid,
  input  logic [38:0] s_axi_awaddr,
  input  logic [7:0]  s_axi_awlen,
  input  logic [2:0]  s_axi_awsize,
  input  logic [1:0]  s_axi_awburst,
  input  logic        s_axi_awlock,
  input  logic [3:0]  s_axi_awcache,
  input  logic [2:0]  s_axi_awprot,
  input  logic [3:0]  s_axi_awqos,
  input  logic [8:0]  s_axi_awuser,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic [63:0] s_axi_wdata,
  input  logic [7:0]  s_axi_wstrb,
  input  logic        s_axi_wlast,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [7:0]  s_axi_bid,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_arid,
  input  logic [38:0] s_axi_araddr,
  input  logic [7:0]  s_axi_arlen,
  input  logic [2:0]  s_axi_arsize,
  input  logic [1:0]  s_axi_arburst,
  input  logic        s_axi_arlock,
  input  logic [3:0]  s_axi_arcache,
  input  logic [2:0]  s_axi_arprot,
  input  logic [3:0]  s_axi_arqos,
  input  logic [8:0]  s_axi_aruser,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [7:0]  s_axi_rid,
  input  logic [63:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rlast,
  input  logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [7:0]  m_axi_awid,
  input  logic [39:0] m_axi_awaddr,
  input  logic [7:0]  m_axi_awlen,
  input  logic [2:0]  m_axi_awsize,
  input  logic [1:0]  m_axi_awburst,
  input  logic        m_axi_awlock,
  input  logic [3:0]  m_axi_awcache,
  input  logic [2:0]  m_axi_awprot,
  input  logic [3:0]  m_axi_awqos,
  input  logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  input  logic [63:0] m_axi_wdata,
  input  logic [7:0]  m_axi_wstrb,
  input  logic        m_axi_wlast,
  input  logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [7:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  input  logic        m_axi_bready,
  input  logic [7:0]  m_axi_arid,
  input  logic [39:0] m_axi_araddr,
  input  logic [7:0]  m_axi_arlen,
  input  logic [2:0]  m_axi_arsize,
  input  logic [1:0]  m_axi_arburst,
  input  logic        m_axi_arlock,
  input  logic [3:0]  m_axi_arcache,
  input  logic [2:0]  m_axi_arprot,
  input  logic [3:0]  m_axi_arqos,
  input  logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [7:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  input  logic        m_axi_rready,

  input  logic        miss_valid,
  input  logic        miss_ready,
  input  logic        miss_fault,
  input  logic [8:0]  miss_stream,
  input  logic [38:0] miss_addr,
  input  logic        miss_write,
  input  logic [2:0]  miss_prot,
  input  logic [7:0]  miss_id,
  input  logic        miss_idle,

  input  logic        fill_valid,
  input  logic        fill_ready,
  input  logic [1:0]  fill_kind,
  input  logic [8:0]  fill_stream,
  input  logic [15:0] fill_asid,
  input  logic [26:0] fill_vpn,
  input  logic [27:0] fill_ppn,
  input  logic [3:0]  fill_perm,
  input  logic [1:0]  fill_inv_type,
  input  logic        fill_enable,
  input  logic        fill_ack,

  input  int          scoreboard_timeout,
  input  bit          scoreboard_measure,
  input  bit          scoreboard_final,
  output int          scoreboard_errors,
  output int          scoreboard_alive,
  output int          scoreboard_misses,
  output int          measured_count,
  output int          measured_max_latency
);

  typedef struct {
    request_t req;
    longint   accept_cycle;
    bit       measured;
    bit       issued;
    longint   issue_cycle;
    bit       m_complete;
    bit       local_error;
    bit       local_done;
    int       s_beats;
    int       w_beats;
    bit       deny_possible;
    bit       fault_possible;
    bit       inv_crossed;
    int       reports;
    bit       timed_out;
  } record_t;

  typedef struct {
    int          serial;
    int          index;
    write_beat_t beat;
  } logged_beat_t;

  record_t      records[int];
  record_t      refused[int];
  int           next_serial;
  longint       cycle;

  // order queues of serials
  int           read_pending[256][$];
  int           read_open[256][$];
  int           write_pending[$];
  int           write_open[256][$];
  int           m_read_issued[256][$];
  int           m_write_issued[256][$];
  int           m_w_order[$];
  int           m_w_beat;
  write_beat_t  m_w_early[$];
  bit           leading_reported;
  int           s_w_order[$];
  logged_beat_t s_w_log[$];
  write_beat_t  s_w_unassigned[$];
  bit [66:0]    m_r_beats[256][$];
  bit [1:0]     m_b_resps[256][$];
  int           m_outstanding;
  int           local_read_serial;
  int           early_reported;

  // link state as the unit must see it
  fill_t        tlb[bit [35:0]];
  fill_t        tlb_before[bit [35:0]];
  bit           miss_outstanding[bit [35:0]];
  longint       recent_fault[bit [35:0]];
  bit           deferred_valid;
  fill_t        deferred_fill;
  bit           inv_active;
  longint       inv_cycle;

  // output registers of each request channel (0 AR, 1 AW) across an invalidation
  bit           inv_stalled[2];
  bit           inv_stall_live[2];
  longint       inv_release[2];
  int           inv_late[2];

  // previous samples
  bit           reset_seen;
  bit           rst_q;
  bit           m_ar_valid_q, m_ar_ready_q, m_aw_valid_q, m_aw_ready_q;
  bit           fill_ack_q;
  bit           measure_q;
  int           enable_low_run;

  initial begin
    scoreboard_errors = 0;
    scoreboard_alive = 0;
    scoreboard_misses = 0;
    measured_count = 0;
    measured_max_latency = 0;
    next_serial = 0;
    cycle = 0;
    reset_seen = 0;
    rst_q = 0;
    clear();
  end

  function automatic void fail(string message);
    scoreboard_errors++;
    if (scoreboard_errors <= 40)
      $display("%0t BENCH ERROR scoreboard: %s", $time, message);
  endfunction

  function automatic string describe(int serial);
    request_t req;
    if (records.exists(serial))
      req = records[serial].req;
    else
      req = refused[serial].req;
    return $sformatf("%0s #%0d (ID %0d, stream %0h, address %0h, len %0d, prot %0d)",
                     req.write ? "write" : "read", serial, req.id, req.stream, req.addr, req.len, req.prot);
  endfunction

  function automatic void clear();
    records.delete();
    for (int id = 0; id < 256; id++) begin
      read_pending[id].delete();
      read_open[id].delete();
      write_open[id].delete();
      m_read_issued[id].delete();
      m_write_issued[id].delete();
      m_r_beats[id].delete();
      m_b_resps[id].delete();
    end
    write_pending.delete();
    m_w_order.delete();
    m_w_early.delete();
    m_w_beat = 0;
    s_w_order.delete();
    s_w_log.delete();
    s_w_unassigned.delete();
    m_outstanding = 0;
    local_read_serial = -1;
    early_reported = 0;
    leading_reported = 0;
    tlb.delete();
    tlb_before.delete();
    miss_outstanding.delete();
    recent_fault.delete();
    deferred_valid = 0;
    inv_active = 0;
    for (int channel = 0; channel < 2; channel++) begin
      inv_stalled[channel] = 0;
      inv_stall_live[channel] = 0;
      inv_release[channel] = -1;
      inv_late[channel] = 0;
    end
    m_ar_valid_q = 0;
    m_ar_ready_q = 0;
    m_aw_valid_q = 0;
    m_aw_ready_q = 0;
    fill_ack_q = 0;
    enable_low_run = 0;
  endfunction

  function automatic bit unresolved(int serial);
    return !records[serial].issued && !records[serial].local_done;
  endfunction

  // new request from s_axi_
  function automatic void accept(request_t req);
    record_t record;
    bit [35:0] key;
    record = '{default: 0};
    record.req = req;
    record.accept_cycle = cycle;
    record.measured = scoreboard_measure;
    key = page_key(req.stream, vpn_of(req.addr));
    if (tlb.exists(key) && !permitted(req.write, req.prot, tlb[key].perm))
      record.deny_possible = 1;
    if (recent_fault.exists(key) && cycle - recent_fault[key] <= 4)
      record.fault_possible = 1;
    if (enable_low_run >= 4)
      fail($sformatf("%s accepted while fill_enable has been low for %0d cycles",
                     req.write ? "AW" : "AR", enable_low_run));
    records[next_serial] = record;
    if (req.write) begin
      write_pending.push_back(next_serial);
      write_open[req.id].push_back(next_serial);
      s_w_order.push_back(next_serial);
    end else begin
      read_pending[req.id].push_back(next_serial);
      read_open[req.id].push_back(next_serial);
    end
    next_serial++;
  endfunction

  function automatic void retire(int serial);
    if (records[serial].local_error)
      refused[serial] = records[serial];
    records.delete(serial);
  endfunction

  // request presented on m_axi_
  function automatic void issue(bit write, int serial, bit [7:0] id, bit [39:0] addr, bit [7:0] len,
                                bit [2:0] size, bit [1:0] burst, bit lock, bit [3:0] cache,
                                bit [2:0] prot, bit [3:0] qos, bit held);
    request_t req;
    bit [35:0] key;
    bit known;
    fill_t translation;
    req = records[serial].req;
    key = page_key(req.stream, vpn_of(req.addr));
    known = held ? tlb_before.exists(key) : tlb.exists(key);
    if (known)
      translation = held ? tlb_before[key] : tlb[key];
    if (id != req.id || len != req.len || size != req.size || burst != req.burst || lock != req.lock ||
        cache != req.cache || prot != req.prot || qos != req.qos || addr[11:0] != req.addr[11:0])
      fail($sformatf("%s issued with changed fields: ID %0d len %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d address %0h",
                     describe(serial), id, len, size, burst, lock, cache, prot, qos, addr));
    if (!known)
      fail($sformatf("%s issued to %0h with no valid translation of its page", describe(serial), addr));
    else begin
      if (addr[39:12] != translation.ppn)
        fail($sformatf("%s issued to %0h, translation gives page %0h", describe(serial), addr, translation.ppn));
      if (!permitted(req.write, req.prot, translation.perm))
        fail($sformatf("%s issued although permissions %b deny it", describe(serial), translation.perm));
    end
    if (!write && local_read_serial >= 0 && serial > local_read_serial)
      fail($sformatf("%s issued while the SLVERR of older read #%0d is in progress", describe(serial), local_read_serial));
    records[serial].issued = 1;
    records[serial].issue_cycle = cycle;
    m_outstanding++;
    if (records[serial].measured) begin
      measured_count++;
      if (cycle - records[serial].accept_cycle > measured_max_latency)
        measured_max_latency = int'(cycle - records[serial].accept_cycle);
    end
  endfunction

  // W beat on m_axi_ against the master's beat of the oldest issued write
  function automatic void forward_beat(write_beat_t beat);
    int serial;
    int found;
    serial = m_w_order[0];
    found = -1;
    foreach (s_w_log[index])
      if (s_w_log[index].serial == serial && s_w_log[index].index == m_w_beat) begin
        found = index;
        break;
      end
    if (found < 0)
      fail($sformatf("W beat %0d of %s on m_axi_ before the master sent it", m_w_beat, describe(serial)));
    else begin
      if (s_w_log[found].beat != beat)
        fail($sformatf("W beat %0d of %s changed: %0h/%0h/%0d, master sent %0h/%0h/%0d", m_w_beat, describe(serial),
                       beat.data, beat.strb, beat.last, s_w_log[found].beat.data, s_w_log[found].beat.strb,
                       s_w_log[found].beat.last));
      s_w_log.delete(found);
    end
    m_w_beat++;
    if (!records.exists(serial) || m_w_beat == records[serial].req.len + 1) begin
      void'(m_w_order.pop_front());
      m_w_beat = 0;
    end
  endfunction

  // the W skid register may take two beats ahead of the issue. while an AW waits in the output register,
  // the next write may already sit unseen in its skid register, so it is not counted.
  function automatic void check_early_beats();
    int early;
    int skipped;
    string holders;
    early = s_w_unassigned.size();
    skipped = (m_axi_awvalid && write_pending.size() != 0) ? write_pending[0] : -1;
    holders = early != 0 ? $sformatf(" before AW:%0d", early) : "";
    foreach (records[other])
      if (other != skipped && records[other].req.write && !records[other].issued && !records[other].deny_possible &&
          !records[other].fault_possible && records[other].w_beats != 0) begin
        early += records[other].w_beats;
        holders = {holders, $sformatf(" #%0d:%0d", other, records[other].w_beats)};
      end
    if (early > 2 && early > early_reported)
      fail($sformatf("%0d W beats accepted on s_axi_ for writes not yet issued (write:beats%s)", early, holders));
    early_reported = early > 2 ? early : 0;
  endfunction

  // W beats that lead their AW belong to the one write behind a stalled AW
  function automatic void check_leading_beats();
    int lasts;
    lasts = 0;
    foreach (m_w_early[index])
      if (m_w_early[index].last)
        lasts++;
    if (m_w_early.size() != 0 && (!m_axi_awvalid || lasts > 1 || (lasts == 1 && !m_w_early[m_w_early.size() - 1].last))) begin
      if (!leading_reported)
        fail($sformatf("%0d W beats on m_axi_ ahead of their AW with %s", m_w_early.size(),
                       m_axi_awvalid ? "more than one write waiting" : "no AW waiting"));
      leading_reported = 1;
    end else
      leading_reported = 0;
  endfunction

  // a local error response may start only when older issued transactions of its direction have answered
  function automatic void check_error_turn(int serial);
    foreach (records[other]) begin
      if (other != serial && records[other].req.write == records[serial].req.write && records[other].issued &&
          !records[other].m_complete && records[other].issue_cycle <= records[serial].accept_cycle)
        fail($sformatf("SLVERR of %s before older issued %s answered", describe(serial), describe(other)));
    end
    if (!records[serial].deny_possible && !records[serial].fault_possible)
      fail($sformatf("SLVERR for %s, whose page translates and permits it", describe(serial)));
  endfunction

  function automatic void apply_fill(fill_t fill);
    bit [35:0] key;
    key = page_key(fill.stream, fill.vpn);
    case (fill.kind)
      KIND_TRANSLATION: begin
        tlb[key] = fill;
        miss_outstanding.delete(key);
        foreach (records[serial])
          if (unresolved(serial) && page_key(records[serial].req.stream, vpn_of(records[serial].req.addr)) == key &&
              !permitted(records[serial].req.write, records[serial].req.prot, fill.perm))
            records[serial].deny_possible = 1;
      end
      KIND_FAULT: begin
        miss_outstanding.delete(key);
        recent_fault[key] = cycle;
        foreach (records[serial])
          if (unresolved(serial) && page_key(records[serial].req.stream, vpn_of(records[serial].req.addr)) == key)
            records[serial].fault_possible = 1;
      end
      KIND_RETRY:
        miss_outstanding.delete(key);
      default: begin
        bit [35:0] victims[$];
        if (inv_active)
          fail("invalidation sent before fill_ack of the previous one");
        foreach (tlb[entry])
          if (fill.inv_type == INVALIDATE_ALL ||
              (tlb[entry].asid == fill.asid && (fill.inv_type == INVALIDATE_ASID || tlb[entry].vpn == fill.vpn)))
            victims.push_back(entry);
        tlb_before = tlb;
        foreach (victims[index])
          tlb.delete(victims[index]);
        miss_outstanding.delete();
        inv_active = 1;
        inv_cycle = cycle - 1;
        foreach (records[serial])
          if (unresolved(serial))
            records[serial].inv_crossed = 1;
      end
    endcase
  endfunction

  function automatic int find_waiting(bit [8:0] stream, bit [38:0] addr, bit write, bit [2:0] prot, bit [7:0] id);
    foreach (records[serial])
      if (unresolved(serial) && !records[serial].local_error && records[serial].req.stream == stream &&
          records[serial].req.addr == addr && records[serial].req.write == write &&
          records[serial].req.prot == prot && records[serial].req.id == id)
        return serial;
    return -1;
  endfunction

  function automatic bit report_fault(bit [8:0] stream, bit [38:0] addr, bit write, bit [2:0] prot, bit [7:0] id);
    foreach (records[serial])
      if (records[serial].deny_possible && (records[serial].reports == 0 || records[serial].inv_crossed) &&
          records[serial].req.stream == stream && records[serial].req.addr == addr &&
          records[serial].req.write == write && records[serial].req.prot == prot && records[serial].req.id == id) begin
        records[serial].reports++;
        return 1;
      end
    foreach (refused[serial])
      if (refused[serial].deny_possible && (refused[serial].reports == 0 || refused[serial].inv_crossed) &&
          refused[serial].req.stream == stream && refused[serial].req.addr == addr &&
          refused[serial].req.write == write && refused[serial].req.prot == prot && refused[serial].req.id == id) begin
        refused[serial].reports++;
        return 1;
      end
    return 0;
  endfunction

  function automatic void final_check();
    if (records.size() != 0)
      foreach (records[serial])
        fail($sformatf("%s never completed", describe(serial)));
    if (m_outstanding != 0)
      fail($sformatf("%0d transactions still outstanding on m_axi_", m_outstanding));
    if (inv_active)
      fail("invalidation never acknowledged");
    if (!miss_idle)
      fail("miss_idle low with nothing in the unit");
    foreach (refused[number])
      if (refused[number].deny_possible && !refused[number].fault_possible && refused[number].reports == 0)
        fail($sformatf("no fault report for refused %s", describe(number)));
  endfunction

  // a request that the unit's output register took at or before the invalidation's handshake counts as
  // issued. the one behind a stalled request is unseen until that request's handshake, so a late request
  // is allowed only in the cycle after the first handshake of a channel stalled since the invalidation.
  function automatic bit held_back(int channel);
    bit late;
    late = inv_active && !fill_ack && cycle >= inv_cycle + 2;
    if (!late)
      return 0;
    if (inv_stalled[channel] && inv_release[channel] == cycle - 1 && inv_late[channel] < 2) begin
      inv_late[channel]++;
      return 1;
    end
    fail($sformatf("%s issued %0d cycles after an invalidation, before fill_ack, %s", channel ? "AW" : "AR",
                   cycle - inv_cycle, inv_stalled[channel] ? "not straight after the stalled request" :
                                                             "on a channel that was not stalled at its handshake"));
    return 0;
  endfunction

  always @(posedge clk) begin
    bit m_ar_new, m_aw_new;
    bit ar_held, aw_held;
    request_t req;
    cycle++;

    // each measurement window starts its own count
    if (scoreboard_measure && !measure_q) begin
      measured_count = 0;
      measured_max_latency = 0;
    end
    measure_q = scoreboard_measure;

    if (!rst_n || !rst_q) begin
      if (reset_seen) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail("s_axi_ ready high in reset");
        if (s_axi_bvalid || s_axi_rvalid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || miss_valid)
          fail("valid high in reset");
        if (m_axi_bready || m_axi_rready)
          fail("m_axi_ bready or rready high in reset");
        if (fill_ready || fill_ack)
          fail("fill_ready or fill_ack high in reset");
      end
      if (!rst_n) begin
        reset_seen = 1;
        clear();
        refused.delete();
      end
    end

    if (rst_n && rst_q && reset_seen) begin
      enable_low_run = fill_enable ? 0 : enable_low_run + 1;

      if (!fill_ready)
        fail("fill_ready low out of reset");

      // a transaction accepted three cycles ago is held by the unit
      if (miss_idle)
        foreach (records[serial])
          if (records[serial].accept_cycle <= cycle - 3) begin
            fail($sformatf("miss_idle high while %s is in the unit", describe(serial)));
            break;
          end

      // requests on m_axi_ against the translations of two cycles back
      m_ar_new = m_axi_arvalid && (!m_ar_valid_q || m_ar_ready_q);
      m_aw_new = m_axi_awvalid && (!m_aw_valid_q || m_aw_ready_q);
      ar_held = m_ar_new && held_back(0);
      aw_held = m_aw_new && held_back(1);
      if (m_ar_new) begin
        if (read_pending[m_axi_arid].size() == 0)
          fail($sformatf("AR on m_axi_ with ID %0d, no read of that ID waiting", m_axi_arid));
        else begin
          int serial;
          serial = read_pending[m_axi_arid].pop_front();
          if (records[serial].local_error)
            fail($sformatf("AR on m_axi_ with ID %0d ahead of the SLVERR of %s", m_axi_arid, describe(serial)));
          issue(0, serial, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock,
                m_axi_arcache, m_axi_arprot, m_axi_arqos, ar_held);
          m_read_issued[m_axi_arid].push_back(serial);
        end
      end
      if (m_aw_new) begin
        if (write_pending.size() == 0)
          fail($sformatf("AW on m_axi_ with ID %0d, no write waiting", m_axi_awid));
        else begin
          int serial;
          serial = write_pending.pop_front();
          if (records[serial].local_error)
            fail($sformatf("AW on m_axi_ ahead of the SLVERR of %s", describe(serial)));
          issue(1, serial, m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                m_axi_awcache, m_axi_awprot, m_axi_awqos, aw_held);
          m_write_issued[records[serial].req.id].push_back(serial);
          m_w_order.push_back(serial);
          while (m_w_early.size() != 0 && m_w_order.size() != 0)
            forward_beat(m_w_early.pop_front());
        end
      end

      check_early_beats();
      check_leading_beats();

      // the fill of the previous cycle
      if (deferred_valid) begin
        apply_fill(deferred_fill);
        if (deferred_fill.kind == KIND_INVALIDATE) begin
          inv_late[0] = m_ar_new;
          inv_late[1] = m_aw_new;
        end
      end
      deferred_valid = 0;

      // new requests
      if (s_axi_arvalid && s_axi_arready) begin
        req.write = 0;
        req.id = s_axi_arid;
        req.addr = s_axi_araddr;
        req.len = s_axi_arlen;
        req.size = s_axi_arsize;
        req.burst = s_axi_arburst;
        req.lock = s_axi_arlock;
        req.cache = s_axi_arcache;
        req.prot = s_axi_arprot;
        req.qos = s_axi_arqos;
        req.stream = s_axi_aruser;
        accept(req);
      end
      if (s_axi_awvalid && s_axi_awready) begin
        req.write = 1;
        req.id = s_axi_awid;
        req.addr = s_axi_awaddr;
        req.len = s_axi_awlen;
        req.size = s_axi_awsize;
        req.burst = s_axi_awburst;
        req.lock = s_axi_awlock;
        req.cache = s_axi_awcache;
        req.prot = s_axi_awprot;
        req.qos = s_axi_awqos;
        req.stream = s_axi_awuser;
        accept(req);
      end

      // write data from the master, in AW order and possibly ahead of its AW
      if (s_axi_wvalid && s_axi_wready)
        s_w_unassigned.push_back(write_beat_t'{data: s_axi_wdata, strb: s_axi_wstrb, last: s_axi_wlast});
      while (s_w_unassigned.size() != 0 && s_w_order.size() != 0) begin
        int serial;
        logged_beat_t logged;
        serial = s_w_order[0];
        logged.serial = serial;
        logged.index = records[serial].w_beats;
        logged.beat = s_w_unassigned.pop_front();
        s_w_log.push_back(logged);
        records[serial].w_beats++;
        if (records[serial].w_beats == records[serial].req.len + 1)
          void'(s_w_order.pop_front());
      end

      // link
      if (fill_valid && fill_ready) begin
        if (fill_kind == KIND_INVALIDATE) begin
          inv_stalled[0] = m_axi_arvalid && !m_axi_arready;
          inv_stalled[1] = m_axi_awvalid && !m_axi_awready;
          inv_stall_live = inv_stalled;
          inv_release = '{-1, -1};
        end
        deferred_valid = 1;
        deferred_fill = fill_t'{kind: fill_kind, stream: fill_stream, asid: fill_asid, vpn: fill_vpn,
                          ppn: fill_ppn, perm: fill_perm, inv_type: fill_inv_type};
      end
      if (miss_valid && miss_ready) begin
        if (!miss_fault) begin
          bit [35:0] key;
          key = page_key(miss_stream, vpn_of(miss_addr));
          scoreboard_misses++;
          if (miss_outstanding.exists(key))
            fail($sformatf("second miss for stream %0h page %0h while one is outstanding", miss_stream, vpn_of(miss_addr)));
          if (find_waiting(miss_stream, miss_addr, miss_write, miss_prot, miss_id) < 0)
            fail($sformatf("miss (stream %0h, address %0h, write %0d, prot %0d, ID %0d) matches no waiting request",
                           miss_stream, miss_addr, miss_write, miss_prot, miss_id));
          miss_outstanding[key] = 1;
        end else if (!report_fault(miss_stream, miss_addr, miss_write, miss_prot, miss_id))
          fail($sformatf("fault report (stream %0h, address %0h, write %0d, prot %0d, ID %0d) matches no request refused by its permissions",
                         miss_stream, miss_addr, miss_write, miss_prot, miss_id));
      end

      // responses to the master, judged before this cycle's downstream beats
      if (s_axi_rvalid && s_axi_rready) begin
        if (read_open[s_axi_rid].size() == 0)
          fail($sformatf("R on s_axi_ for ID %0d with no read outstanding", s_axi_rid));
        else begin
          int serial;
          serial = read_open[s_axi_rid][0];
          if (records[serial].issued) begin
            if (m_r_beats[s_axi_rid].size() == 0)
              fail($sformatf("R beat for %s before its downstream beat", describe(serial)));
            else begin
              bit [66:0] beat;
              beat = m_r_beats[s_axi_rid].pop_front();
              if ({s_axi_rdata, s_axi_rresp, s_axi_rlast} != beat)
                fail($sformatf("R beat for %s: data %0h resp %0d last %0d, downstream gave %0h %0d %0d",
                               describe(serial), s_axi_rdata, s_axi_rresp, s_axi_rlast, beat[66:3], beat[2:1], beat[0]));
            end
          end else begin
            if (!records[serial].local_error) begin
              records[serial].local_error = 1;
              local_read_serial = serial;
              check_error_turn(serial);
            end
            if (s_axi_rresp != RESP_SLVERR || s_axi_rdata != 0 || s_axi_rlast != (records[serial].s_beats == records[serial].req.len))
              fail($sformatf("local error beat %0d for %s: resp %0d data %0h last %0d", records[serial].s_beats,
                             describe(serial), s_axi_rresp, s_axi_rdata, s_axi_rlast));
          end
          records[serial].s_beats++;
          if (records[serial].s_beats == records[serial].req.len + 1) begin
            void'(read_open[s_axi_rid].pop_front());
            if (!records[serial].issued) begin
              records[serial].local_done = 1;
              local_read_serial = -1;
              if (read_pending[s_axi_rid].size() != 0 && read_pending[s_axi_rid][0] == serial)
                void'(read_pending[s_axi_rid].pop_front());
              else
                fail($sformatf("SLVERR for %s out of its turn", describe(serial)));
            end
            retire(serial);
          end
        end
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (write_open[s_axi_bid].size() == 0)
          fail($sformatf("B on s_axi_ for ID %0d with no write outstanding", s_axi_bid));
        else begin
          int serial;
          serial = write_open[s_axi_bid].pop_front();
          if (records[serial].w_beats != records[serial].req.len + 1)
            fail($sformatf("B for %s after %0d of its W beats", describe(serial), records[serial].w_beats));
          if (records[serial].issued) begin
            if (m_b_resps[s_axi_bid].size() == 0)
              fail($sformatf("B for %s before its downstream B", describe(serial)));
            else begin
              bit [1:0] resp;
              resp = m_b_resps[s_axi_bid].pop_front();
              if (s_axi_bresp != resp)
                fail($sformatf("B for %s: resp %0d, downstream gave %0d", describe(serial), s_axi_bresp, resp));
            end
          end else begin
            records[serial].local_error = 1;
            records[serial].local_done = 1;
            check_error_turn(serial);
            if (s_axi_bresp != RESP_SLVERR)
              fail($sformatf("local B for %s: resp %0d", describe(serial), s_axi_bresp));
            if (write_pending.size() != 0 && write_pending[0] == serial)
              void'(write_pending.pop_front());
            else
              fail($sformatf("SLVERR for %s out of AW order", describe(serial)));
            for (int index = s_w_log.size() - 1; index >= 0; index--)
              if (s_w_log[index].serial == serial)
                s_w_log.delete(index);
          end
          retire(serial);
        end
      end

      // downstream
      if (m_axi_wvalid && m_axi_wready) begin
        // a beat may lead its AW while the AW waits in the output skid register
        if (m_w_order.size() == 0) begin
          m_w_early.push_back(write_beat_t'{data: m_axi_wdata, strb: m_axi_wstrb, last: m_axi_wlast});
        end else
          forward_beat(write_beat_t'{data: m_axi_wdata, strb: m_axi_wstrb, last: m_axi_wlast});
      end
      if (m_axi_rvalid && m_axi_rready) begin
        m_r_beats[m_axi_rid].push_back({m_axi_rdata, m_axi_rresp, m_axi_rlast});
        if (m_axi_rlast) begin
          if (m_read_issued[m_axi_rid].size() == 0)
            fail($sformatf("downstream R for ID %0d with nothing issued", m_axi_rid));
          else begin
            int serial;
            serial = m_read_issued[m_axi_rid].pop_front();
            records[serial].m_complete = 1;
            m_outstanding--;
          end
        end
      end
      if (m_axi_bvalid && m_axi_bready) begin
        m_b_resps[m_axi_bid].push_back(m_axi_bresp);
        if (m_write_issued[m_axi_bid].size() == 0)
          fail($sformatf("downstream B for ID %0d with nothing issued", m_axi_bid));
        else begin
          int serial;
          serial = m_write_issued[m_axi_bid].pop_front();
          records[serial].m_complete = 1;
          m_outstanding--;
        end
      end

      // invalidation completion and the issue stop before it
      if (fill_ack) begin
        if (fill_ack_q)
          fail("fill_ack longer than one cycle");
        else if (!inv_active)
          fail("fill_ack without an invalidation");
        else if (m_outstanding != 0)
          fail($sformatf("fill_ack while %0d issued transactions have not responded", m_outstanding));
        inv_active = 0;
      end

      // per-transaction time-out
      foreach (records[serial])
        if (!records[serial].timed_out && cycle - records[serial].accept_cycle > scoreboard_timeout) begin
          records[serial].timed_out = 1;
          fail($sformatf("%s not complete after %0d cycles", describe(serial), scoreboard_timeout));
        end

      if (scoreboard_final)
        final_check();

      // first handshake of a channel stalled at the invalidation
      if (inv_stall_live[0] && m_axi_arready) begin
        inv_release[0] = cycle;
        inv_stall_live[0] = 0;
      end
      if (inv_stall_live[1] && m_axi_awready) begin
        inv_release[1] = cycle;
        inv_stall_live[1] = 0;
      end

      m_ar_valid_q = m_axi_arvalid;
      m_ar_ready_q = m_axi_arready;
      m_aw_valid_q = m_axi_awvalid;
      m_aw_ready_q = m_axi_awready;
      fill_ack_q = fill_ack;
    end

    rst_q = rst_n;
    scoreboard_alive = records.size();
  end

endmodule
