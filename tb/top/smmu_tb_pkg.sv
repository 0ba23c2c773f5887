package smmu_tb_pkg;
  import smmu_ref_pkg::*;

  // register map
  localparam bit [11:0] REG_CTRL           = 12'h000;
  localparam bit [11:0] REG_STATUS         = 12'h004;
  localparam bit [11:0] REG_STRTAB_BASE_LO = 12'h010;
  localparam bit [11:0] REG_STRTAB_BASE_HI = 12'h014;
  localparam bit [11:0] REG_FQ_BASE_LO     = 12'h020;
  localparam bit [11:0] REG_FQ_BASE_HI     = 12'h024;
  localparam bit [11:0] REG_FQ_SIZE        = 12'h028;
  localparam bit [11:0] REG_FQ_PROD        = 12'h02C;
  localparam bit [11:0] REG_FQ_CONS        = 12'h030;
  localparam bit [11:0] REG_FQ_STATUS      = 12'h034;
  localparam bit [11:0] REG_INV_CMD        = 12'h040;
  localparam bit [11:0] REG_INV_ASID       = 12'h044;
  localparam bit [11:0] REG_INV_VPN        = 12'h048;
  localparam bit [11:0] REG_INV_STATUS     = 12'h04C;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  localparam int UNITS = 4;

  // run state
  longint cycle = 0;
  int     errors = 0;
  int     error_limit = 20;
  smmu_ref model;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // xorshift generator, so that a run depends on its seed alone
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'h5851F42D, seed};
    for (int i = 0; i < 8; i++)
      void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // traffic settings, changed by the tests
  int master_valid_pct [UNITS] = '{100, 100, 100, 100};
  int master_ready_pct [UNITS] = '{100, 100, 100, 100};
  int slave_ready_pct  [UNITS] = '{100, 100, 100, 100};
  int slave_valid_pct  [UNITS] = '{100, 100, 100, 100};
  int slave_latency_min = 1;
  int slave_latency_max = 6;
  int walk_ready_pct = 100;
  int walk_latency_min = 1;
  int walk_latency_max = 8;
  int timeout_cycles = 2500;

  // transactions on the master-side ports
  class axi_txn;
    int unsigned serial;
    int          unit;
    bit          write;
    bit [7:0]    id;
    bit [38:0]   addr;
    bit [7:0]    len;
    bit [2:0]    size;
    bit [1:0]    burst;
    bit          lock;
    bit [3:0]    cache;
    bit [2:0]    prot;
    bit [3:0]    qos;
    bit [8:0]    stream;
    bit [7:0]    strobe;
    longint      start_cycle;
    longint      accept_cycle;
    longint      issue_cycle;
    longint      done_cycle;
    bit          accepted;
    bit          issued;
    bit          done;
    bit          downstream_done;
    bit          timed_out;
    bit          bresp_offered;
    bit          local_error;
    bit [39:0]   paddr;
    bit [1:0]    resp;
    int          beats;
    int          beats_written;
    bit [7:0]    codes;
    bit          expect_ppn_valid;
    bit [27:0]   expect_ppn;
    bit          expect_fault;
    int          pick_others;
    int          data_lead;
    bit          data_offered;
  endclass

  int unsigned next_serial = 1;

  axi_txn ar_queue      [UNITS][$];
  axi_txn aw_queue      [UNITS][$];
  axi_txn w_queue       [UNITS][$];
  axi_txn reads_open    [UNITS][$];
  axi_txn writes_open   [UNITS][$];
  axi_txn local_errors  [$];
  int unsigned issue_count [UNITS] = '{0, 0, 0, 0};
  int unsigned done_count  [UNITS] = '{0, 0, 0, 0};
  longint      latency_max [UNITS] = '{0, 0, 0, 0};

  // downstream model state that the end-of-run checks read
  int slave_reads_pending  [UNITS] = '{0, 0, 0, 0};
  int slave_writes_pending [UNITS] = '{0, 0, 0, 0};
  int slave_w_beats_queued [UNITS] = '{0, 0, 0, 0};

  function automatic axi_txn make_txn(int unit, bit write, bit [8:0] stream, bit [38:0] addr,
                                      bit [7:0] id, bit [7:0] len = 0, bit [2:0] prot = 3'b001,
                                      bit [2:0] size = 3);
    axi_txn txn = new();
    txn.serial = next_serial++;
    txn.unit = unit;
    txn.write = write;
    txn.stream = stream;
    txn.addr = addr;
    txn.id = id;
    txn.len = len;
    txn.size = size;
    txn.burst = 2'b01;
    txn.lock = 1'b0;
    txn.cache = 4'(random32());
    txn.prot = prot;
    txn.qos = 4'(random32());
    txn.strobe = chance(70) ? 8'hff : 8'(random32() | 1);
    txn.start_cycle = cycle;
    return txn;
  endfunction

  function automatic void send(axi_txn txn);
    if (txn.write)
      aw_queue[txn.unit].push_back(txn);
    else
      ar_queue[txn.unit].push_back(txn);
  endfunction

  function automatic string txn_text(axi_txn txn);
    return $sformatf("unit %0d %s #%0d id %02h stream %03h addr %010h len %0d prot %0d",
                     txn.unit, txn.write ? "write" : "read", txn.serial, txn.id, txn.stream,
                     txn.addr, txn.len, txn.prot);
  endfunction

  // data patterns
  function automatic bit [63:0] read_data(bit [39:0] paddr, int beat);
    return {paddr, 8'(beat), 16'hA55A};
  endfunction

  function automatic bit [63:0] write_data(axi_txn txn, int beat);
    return {txn.serial, 8'(beat), 8'(txn.unit), 16'h3CC3};
  endfunction

  // pages placed at these physical pages answer with an error downstream
  function automatic bit [1:0] downstream_resp(bit [39:0] paddr);
    case (paddr[39:36])
      4'hE: return RESP_SLVERR;
      4'hD: return RESP_DECERR;
      default: return RESP_OKAY;
    endcase
  endfunction

  function automatic int open_count();
    int count = 0;
    for (int unit = 0; unit < UNITS; unit++)
      count += ar_queue[unit].size() + aw_queue[unit].size() + reads_open[unit].size() + writes_open[unit].size();
    return count;
  endfunction

  // issue pick bound, one check for each unit. while a test watches read hits of distinct IDs, it keeps
  // mK_axi_arready and mK_axi_awready high, so that a request that does not issue at once is pending
  // and ready from the cycle whose issue reaches mK_axi_ four cycles after its handshake. every later
  // AR is then an issue of another entry that it sees, and so is every AW issued four or more cycles
  // after its handshake. a write that issues at once can share a cycle with an entry's issue and is
  // not counted.
  localparam int PENDING_ENTRIES = 16;
  axi_txn pick_watched [UNITS][$];

  function automatic void check_pick(int unit, axi_txn issued);
    if (issued.write && cycle < issued.accept_cycle + 4)
      return;
    for (int i = pick_watched[unit].size() - 1; i >= 0; i--) begin
      axi_txn txn = pick_watched[unit][i];
      if (txn == issued) begin
        pick_watched[unit].delete(i);
      end else if (txn.accepted && cycle >= txn.accept_cycle + 4) begin
        txn.pick_others++;
        if (txn.pick_others == PENDING_ENTRIES) begin
          fail($sformatf("issue pick: %s ready through %0d issues of other entries, more than %0d",
                         txn_text(txn), txn.pick_others, PENDING_ENTRIES - 1));
          pick_watched[unit].delete(i);
        end
      end
    end
  endfunction

  // request seen on mK_axi_
  function automatic void issue(int unit, bit write, bit [7:0] id, bit [39:0] addr, bit [7:0] len,
                                bit [2:0] size, bit [1:0] burst, bit lock, bit [3:0] cache,
                                bit [2:0] prot, bit [3:0] qos, output axi_txn matched);
    axi_txn txn = null;
    matched = null;
    if (write) begin
      foreach (writes_open[unit][i])
        if (!writes_open[unit][i].issued && !writes_open[unit][i].done) begin
          txn = writes_open[unit][i];
          break;
        end
      if (txn == null) begin
        fail($sformatf("unit %0d: write id %02h addr %010h on mK_axi_ with no write waiting", unit, id, addr));
        return;
      end
      if (txn.id != id) begin
        fail($sformatf("unit %0d: write id %02h issued out of AW order, oldest waiting is %s", unit, id, txn_text(txn)));
        return;
      end
    end else begin
      foreach (reads_open[unit][i])
        if (reads_open[unit][i].id == id && !reads_open[unit][i].issued && !reads_open[unit][i].done) begin
          txn = reads_open[unit][i];
          break;
        end
      if (txn == null) begin
        fail($sformatf("unit %0d: read id %02h addr %010h on mK_axi_ with no read of that id waiting", unit, id, addr));
        return;
      end
    end

    if (write) begin
      foreach (writes_open[unit][i])
        if (writes_open[unit][i].bresp_offered && !writes_open[unit][i].done)
          fail($sformatf("unit %0d: write id %02h issued while the error response of %s is not yet accepted", unit, id, txn_text(writes_open[unit][i])));
    end else begin
      foreach (reads_open[unit][i])
        if (!reads_open[unit][i].issued && reads_open[unit][i].beats > 0 && !reads_open[unit][i].done)
          fail($sformatf("unit %0d: read id %02h issued while the error response of %s is not yet accepted", unit, id, txn_text(reads_open[unit][i])));
    end

    if (len != txn.len || size != txn.size || burst != txn.burst || lock != txn.lock ||
        cache != txn.cache || prot != txn.prot || qos != txn.qos)
      fail($sformatf("unit %0d: fields changed on mK_axi_ for %s: len %0d size %0d burst %0d lock %0d cache %0h prot %0d qos %0h",
                     unit, txn_text(txn), len, size, burst, lock, cache, prot, qos));
    if (addr[11:0] != txn.addr[11:0])
      fail($sformatf("unit %0d: page offset changed for %s: %010h", unit, txn_text(txn), addr));
    if (!model.may_translate(txn.stream, txn.addr, txn.write, txn.prot, cycle, addr[39:12]))
      fail($sformatf("unit %0d: %s issued to %010h, the tables allow%s",
                     unit, txn_text(txn), addr, model.outcome_text(txn.stream, txn.addr, txn.write, txn.prot, cycle)));
    if (txn.expect_fault)
      fail($sformatf("unit %0d: %s issued to %010h but must fault", unit, txn_text(txn), addr));
    if (txn.expect_ppn_valid && addr[39:12] != txn.expect_ppn)
      fail($sformatf("unit %0d: %s issued to %010h, expected page %07h", unit, txn_text(txn), addr, txn.expect_ppn));

    txn.issued = 1'b1;
    txn.issue_cycle = cycle;
    txn.paddr = addr;
    issue_count[unit]++;
    check_pick(unit, txn);
    if (cycle - txn.accept_cycle > latency_max[unit])
      latency_max[unit] = cycle - txn.accept_cycle;
    matched = txn;
  endfunction

  function automatic void finish_txn(axi_txn txn);
    txn.done = 1'b1;
    txn.done_cycle = cycle;
    done_count[txn.unit]++;
    if (txn.write) begin
      foreach (writes_open[txn.unit][i])
        if (writes_open[txn.unit][i] == txn) begin
          writes_open[txn.unit].delete(i);
          break;
        end
    end else begin
      foreach (reads_open[txn.unit][i])
        if (reads_open[txn.unit][i] == txn) begin
          reads_open[txn.unit].delete(i);
          break;
        end
    end
  endfunction

  // a local error is answered only once the direction has drained downstream
  function automatic void check_drained(axi_txn txn);
    if (txn.write) begin
      foreach (writes_open[txn.unit][i])
        if (writes_open[txn.unit][i].issued && !writes_open[txn.unit][i].downstream_done)
          fail($sformatf("error response of %s while %s is still outstanding downstream", txn_text(txn), txn_text(writes_open[txn.unit][i])));
    end else begin
      foreach (reads_open[txn.unit][i])
        if (reads_open[txn.unit][i].issued && !reads_open[txn.unit][i].downstream_done)
          fail($sformatf("error response of %s while %s is still outstanding downstream", txn_text(txn), txn_text(reads_open[txn.unit][i])));
    end
  endfunction

  function automatic void check_local_error(axi_txn txn);
    txn.local_error = 1'b1;
    txn.codes = model.fault_codes(txn.stream, txn.addr, txn.write, txn.prot, cycle);
    if (txn.codes == 0)
      fail($sformatf("%s answered SLVERR without being issued, the tables allow%s",
                     txn_text(txn), model.outcome_text(txn.stream, txn.addr, txn.write, txn.prot, cycle)));
    if (txn.expect_ppn_valid)
      fail($sformatf("%s answered SLVERR, expected page %07h", txn_text(txn), txn.expect_ppn));
    local_errors.push_back(txn);
  endfunction

  // R beat seen on sK_axi_
  function automatic void read_beat(int unit, bit [7:0] id, bit [63:0] data, bit [1:0] resp, bit last);
    axi_txn txn = null;
    foreach (reads_open[unit][i])
      if (reads_open[unit][i].id == id && !reads_open[unit][i].done) begin
        txn = reads_open[unit][i];
        break;
      end
    if (txn == null) begin
      fail($sformatf("unit %0d: R beat for id %02h with no read outstanding", unit, id));
      return;
    end
    if (txn.beats == 0 && !txn.issued) begin
      check_local_error(txn);
      check_drained(txn);
    end
    if (txn.issued) begin
      if (data != read_data(txn.paddr, txn.beats) || resp != downstream_resp(txn.paddr))
        fail($sformatf("unit %0d: R beat %0d of %s: data %016h resp %0d, expected %016h resp %0d (order or routing)",
                       unit, txn.beats, txn_text(txn), data, resp, read_data(txn.paddr, txn.beats), downstream_resp(txn.paddr)));
    end else if (resp != RESP_SLVERR || data != 0)
      fail($sformatf("unit %0d: R beat %0d of unissued %s: data %016h resp %0d, expected zero data and SLVERR",
                     unit, txn.beats, txn_text(txn), data, resp));
    if (last != (txn.beats == txn.len))
      fail($sformatf("unit %0d: RLAST %0d on beat %0d of %s", unit, last, txn.beats, txn_text(txn)));
    txn.beats++;
    if (last || txn.beats > txn.len)
      finish_txn(txn);
  endfunction

  // B offered on sK_axi_, before its handshake
  function automatic void write_response_offered(int unit, bit [7:0] id);
    foreach (writes_open[unit][i])
      if (writes_open[unit][i].id == id && !writes_open[unit][i].done) begin
        if (!writes_open[unit][i].issued && !writes_open[unit][i].bresp_offered) begin
          writes_open[unit][i].bresp_offered = 1'b1;
          check_drained(writes_open[unit][i]);
        end
        break;
      end
  endfunction

  // B seen on sK_axi_
  function automatic void write_response(int unit, bit [7:0] id, bit [1:0] resp);
    axi_txn txn = null;
    foreach (writes_open[unit][i])
      if (writes_open[unit][i].id == id && !writes_open[unit][i].done) begin
        txn = writes_open[unit][i];
        break;
      end
    if (txn == null) begin
      fail($sformatf("unit %0d: B for id %02h with no write outstanding", unit, id));
      return;
    end
    if (txn.beats_written != int'(txn.len) + 1)
      fail($sformatf("unit %0d: B for %s after %0d of its W beats", unit, txn_text(txn), txn.beats_written));
    if (txn.issued) begin
      if (resp != downstream_resp(txn.paddr))
        fail($sformatf("unit %0d: B of %s resp %0d, downstream gave %0d", unit, txn_text(txn), resp, downstream_resp(txn.paddr)));
    end else begin
      check_local_error(txn);
      if (resp != RESP_SLVERR)
        fail($sformatf("unit %0d: B of unissued %s resp %0d, expected SLVERR", unit, txn_text(txn), resp));
    end
    finish_txn(txn);
  endfunction

  function automatic void check_timeouts();
    for (int unit = 0; unit < UNITS; unit++) begin
      foreach (reads_open[unit][i])
        if (!reads_open[unit][i].timed_out && cycle - reads_open[unit][i].accept_cycle > timeout_cycles) begin
          fail($sformatf("time-out: %s accepted at cycle %0d has no response (issued %0d)", txn_text(reads_open[unit][i]), reads_open[unit][i].accept_cycle, reads_open[unit][i].issued));
          reads_open[unit][i].timed_out = 1'b1;
        end
      foreach (writes_open[unit][i])
        if (!writes_open[unit][i].timed_out && cycle - writes_open[unit][i].accept_cycle > timeout_cycles) begin
          fail($sformatf("time-out: %s accepted at cycle %0d has no response (issued %0d, %0d W beats sent)", txn_text(writes_open[unit][i]), writes_open[unit][i].accept_cycle, writes_open[unit][i].issued, writes_open[unit][i].beats_written));
          writes_open[unit][i].timed_out = 1'b1;
        end
    end
  endfunction

  // the AXI neighbours are reset with rst_n, so everything in flight is dropped
  function automatic void drop_traffic();
    for (int unit = 0; unit < UNITS; unit++) begin
      ar_queue[unit].delete();
      aw_queue[unit].delete();
      w_queue[unit].delete();
      reads_open[unit].delete();
      writes_open[unit].delete();
    end
    local_errors.delete();
  endfunction

  // walk memory settings and observations
  bit        walk_hold      [bit [39:0]];
  longint    walk_hold_seen [bit [39:0]];
  longint    walk_answered  [bit [39:0]];
  int        walk_extra     [bit [39:0]];
  int        walk_reads     [bit [39:0]];
  int        walk_reads_total = 0;
  bit [39:0] walk_read_order [$];
  bit [39:0] fq_base = '0;
  int        fq_entries = 16;
  int        fq_prod = 0;
  int        fq_cons = 0;
  int        ring_writes = 0;
  int        ring_refused = 0;
  fault_record_t records [$];

  // record writes that memory refuses, and B responses held back
  int        ring_errors_next = 0;
  longint    ring_response_from = 0;
  bit        ring_response_held = 1'b0;
  int        ring_responses = 0;
  longint    ring_response_cycle = 0;

  // the ring as memory holds it, and the slots written since software last read them
  bit [63:0] ring_word0 [int];
  bit [63:0] ring_word1 [int];
  bit        ring_fresh [int];

  function automatic void ring_restart();
    fq_prod = 0;
    fq_cons = 0;
    ring_fresh.delete();
  endfunction

  function automatic void ring_consume(int cons);
    for (int slot = fq_cons % fq_entries; slot != cons % fq_entries; slot = (slot + 1) % fq_entries)
      ring_fresh.delete(slot);
    fq_cons = cons;
  endfunction

  function automatic int fq_entries_of(int size_field);
    if (size_field == 0)
      return 1;
    if (size_field > 8)
      return 256;
    return 1 << size_field;
  endfunction

  // a new FQ_SIZE, written while the block is idle
  function automatic void ring_resize(int size_field);
    fq_entries = fq_entries_of(size_field);
    fq_prod = fq_prod_resized(fq_prod, fq_entries);
    ring_fresh.delete();
  endfunction

  function automatic int invalidations_during(longint from_cycle, longint to_cycle);
    int count = 0;
    foreach (model.invalidations[i])
      if (model.invalidations[i].start_cycle <= to_cycle && model.invalidations[i].done_cycle >= from_cycle)
        count++;
    return count;
  endfunction

  // Fault records against SLVERR responses. A permission record stands for
  // one request. A walk fault is recorded once, with the first miss's details.
  function automatic void reconcile_faults(bit complete);
    bit used [$];
    foreach (local_errors[i])
      used.push_back(1'b0);

    foreach (records[r]) begin
      fault_record_t record = records[r];
      bit found = 1'b0;
      foreach (local_errors[i]) begin
        axi_txn txn = local_errors[i];
        if (txn.unit == record.unit && txn.stream == record.stream && txn.addr == record.addr &&
            txn.write == record.write && txn.id == record.id && txn.prot == record.prot &&
            txn.codes[record.code] && (record.code != FAULT_PERMISSION || !used[i])) begin
          used[i] = 1'b1;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        axi_txn earlier = null;
        foreach (local_errors[i])
          if (local_errors[i].unit == record.unit && local_errors[i].addr == record.addr &&
              local_errors[i].id == record.id && local_errors[i].write == record.write)
            earlier = local_errors[i];
        if (earlier == null)
          fail($sformatf("fault record with no matching SLVERR response: %s", record_text(record)));
        else
          fail($sformatf("second fault record for one request: %s (accepted %0d, answered %0d, %0d invalidations meanwhile)",
                         record_text(record), earlier.accept_cycle, earlier.done_cycle,
                         invalidations_during(earlier.accept_cycle, earlier.done_cycle)));
      end
    end

    if (complete)
      foreach (local_errors[i])
        if (!used[i]) begin
          bit covered = 1'b0;
          foreach (records[r])
            if (records[r].code != FAULT_PERMISSION && local_errors[i].codes[records[r].code] &&
                records[r].addr[38:12] == local_errors[i].addr[38:12])
              covered = 1'b1;
          if (!covered)
            fail($sformatf("no fault record for %s (codes %b)", txn_text(local_errors[i]), local_errors[i].codes));
        end

    records.delete();
    local_errors.delete();
  endfunction

endpackage
