package smmu_ref_pkg;

  // fault codes
  localparam int FAULT_NONE       = 0;
  localparam int FAULT_STREAM     = 1;
  localparam int FAULT_LEVEL1     = 2;
  localparam int FAULT_LEVEL2     = 3;
  localparam int FAULT_LEVEL3     = 4;
  localparam int FAULT_PERMISSION = 5;
  localparam int FAULT_BUS        = 6;

  // permission bits as the fill link carries them
  localparam bit [3:0] PERM_R = 4'b0001;
  localparam bit [3:0] PERM_W = 4'b0010;
  localparam bit [3:0] PERM_X = 4'b0100;
  localparam bit [3:0] PERM_U = 4'b1000;

  typedef struct {
    int        code;
    bit [15:0] asid;
    bit [27:0] ppn;
    bit [3:0]  perm;
  } translation_t;

  typedef struct {
    bit [38:0] addr;
    bit [8:0]  stream;
    bit [1:0]  unit;
    bit        write;
    bit [7:0]  id;
    bit [2:0]  prot;
    bit [3:0]  code;
  } fault_record_t;

  typedef struct {
    longint    start_cycle;
    longint    done_cycle;
    int        kind;
    bit [15:0] asid;
    bit [26:0] vpn;
  } invalidation_t;

  function automatic bit allowed(bit [3:0] perm, bit write, bit [2:0] prot);
    bit ok;
    if (write)
      ok = perm[1];
    else if (prot[2])
      ok = perm[2];
    else
      ok = perm[0];
    if (!prot[0])
      ok = ok & perm[3];
    return ok;
  endfunction

  function automatic bit [63:0] record_word0(fault_record_t record);
    return {25'b0, record.addr};
  endfunction

  function automatic bit [63:0] record_word1(fault_record_t record);
    return {32'b0, record.code, 1'b0, record.prot, record.id, 1'b0, record.write, record.unit, 3'b0, record.stream};
  endfunction

  function automatic fault_record_t decode_record(bit [63:0] word0, bit [63:0] word1, output bit reserved_clear);
    fault_record_t record;
    record.addr   = word0[38:0];
    record.stream = word1[8:0];
    record.unit   = word1[13:12];
    record.write  = word1[14];
    record.id     = word1[23:16];
    record.prot   = word1[26:24];
    record.code   = word1[31:28];
    reserved_clear = (word0[63:39] == 0) && (word1[11:9] == 0) && !word1[15] && !word1[27] && (word1[63:32] == 0);
    return record;
  endfunction

  function automatic string record_text(fault_record_t record);
    return $sformatf("unit %0d stream %03h addr %010h %s id %02h prot %0d code %0d",
                     record.unit, record.stream, record.addr, record.write ? "write" : "read",
                     record.id, record.prot, record.code);
  endfunction

  // fault queue: a record that memory refuses is dropped
  function automatic int fq_prod_after(int prod, int entries, bit [1:0] bresp);
    if (bresp != 2'b00)
      return prod;
    return (prod + 1) % entries;
  endfunction

  // FQ_PROD is taken modulo the ring size after FQ_SIZE changes
  function automatic int fq_prod_resized(int prod, int entries);
    return prod % entries;
  endfunction

  function automatic bit fq_irq(bit irq_enable, int prod, int cons, int entries, bit overflow, bit write_error);
    return irq_enable && (prod != cons % entries || overflow || write_error);
  endfunction

  class sparse_memory;
    bit [63:0] words [bit [36:0]];
    bit        bus_error [bit [36:0]];

    function bit [63:0] read(bit [39:0] addr);
      if (words.exists(addr[39:3]))
        return words[addr[39:3]];
      return 64'h0;
    endfunction

    function bit is_error(bit [39:0] addr);
      return bus_error.exists(addr[39:3]);
    endfunction

    function void write(bit [39:0] addr, bit [63:0] data, bit [7:0] strobe = 8'hff);
      bit [63:0] word;
      word = read(addr);
      for (int i = 0; i < 8; i++)
        if (strobe[i])
          word[8*i +: 8] = data[8*i +: 8];
      words[addr[39:3]] = word;
    endfunction

    function sparse_memory copy();
      sparse_memory other = new();
      other.words = words;
      other.bus_error = bus_error;
      return other;
    endfunction
  endclass

  class smmu_ref;
    sparse_memory  memory;
    bit [39:0]     strtab_base;
    bit [27:0]     next_table_ppn;

    // table history and invalidations that the bench saw complete
    sparse_memory  history [$];
    longint        history_cycle [$];
    invalidation_t invalidations [$];
    longint        reset_cycle;

    function new(bit [39:0] base, bit [27:0] first_table_ppn);
      memory = new();
      strtab_base = base;
      next_table_ppn = first_table_ppn;
      reset_cycle = 0;
      history.push_back(memory.copy());
      history_cycle.push_back(0);
    endfunction

    // Every table change is kept. Changes within one cycle count as one.
    function void commit(longint now);
      if (history_cycle[$] == now)
        history[$] = memory.copy();
      else begin
        history.push_back(memory.copy());
        history_cycle.push_back(now);
      end
    endfunction

    function void write_word(bit [39:0] addr, bit [63:0] data, longint now);
      if (memory.words.exists(addr[39:3]) && memory.words[addr[39:3]] == data)
        return;
      memory.write(addr, data);
      commit(now);
    endfunction

    function void set_bus_error(bit [39:0] addr, bit on, longint now);
      if (on)
        memory.bus_error[addr[39:3]] = 1'b1;
      else if (memory.bus_error.exists(addr[39:3]))
        memory.bus_error.delete(addr[39:3]);
      commit(now);
    endfunction

    // table construction
    function bit [27:0] new_table();
      bit [27:0] ppn = next_table_ppn;
      next_table_ppn++;
      return ppn;
    endfunction

    function bit [39:0] stream_entry_addr(bit [8:0] stream);
      return strtab_base + 40'(stream) * 8;
    endfunction

    function void set_stream(bit [8:0] stream, bit valid, bit [15:0] asid, bit [27:0] level1_ppn, longint now);
      bit [63:0] entry = {4'b0, level1_ppn, asid, 15'b0, valid};
      write_word(stream_entry_addr(stream), entry, now);
    endfunction

    function bit [63:0] descriptor(bit valid, bit [27:0] ppn, bit [3:0] perm);
      return {26'b0, ppn, 5'b0, perm, valid};
    endfunction

    function bit [39:0] entry_addr(bit [27:0] table_ppn, bit [8:0] index);
      return {table_ppn, index, 3'b000};
    endfunction

    function bit [8:0] level_index(bit [26:0] vpn, int level);
      case (level)
        1: return vpn[26:18];
        2: return vpn[17:9];
        default: return vpn[8:0];
      endcase
    endfunction

    // address of the level-L descriptor of a page, or 0 where a table above is missing
    function bit [39:0] descriptor_addr(bit [27:0] level1_ppn, bit [26:0] vpn, int level);
      bit [27:0] table_ppn = level1_ppn;
      for (int l = 1; l < level; l++) begin
        bit [63:0] word = memory.read(entry_addr(table_ppn, level_index(vpn, l)));
        if (!word[0])
          return 40'h0;
        table_ppn = word[37:10];
      end
      return entry_addr(table_ppn, level_index(vpn, level));
    endfunction

    function void map_page(bit [27:0] level1_ppn, bit [26:0] vpn, bit [27:0] ppn, bit [3:0] perm, longint now);
      bit [27:0] table_ppn = level1_ppn;
      for (int level = 1; level < 3; level++) begin
        bit [39:0] addr = entry_addr(table_ppn, level_index(vpn, level));
        bit [63:0] word = memory.read(addr);
        if (!word[0]) begin
          bit [27:0] next = new_table();
          write_word(addr, descriptor(1'b1, next, 4'b0), now);
          table_ppn = next;
        end else
          table_ppn = word[37:10];
      end
      write_word(entry_addr(table_ppn, level_index(vpn, 3)), descriptor(1'b1, ppn, perm), now);
    endfunction

    function void unmap_page(bit [27:0] level1_ppn, bit [26:0] vpn, longint now);
      bit [39:0] addr = descriptor_addr(level1_ppn, vpn, 3);
      if (addr != 0)
        write_word(addr, 64'h0, now);
    endfunction

    // three-level walk
    function translation_t translate_in(sparse_memory image, bit [8:0] stream, bit [38:0] vaddr, bit write, bit [2:0] prot);
      translation_t result;
      bit [39:0] addr;
      bit [63:0] word;
      bit [27:0] table_ppn;
      result.code = FAULT_NONE;
      result.asid = 0;
      result.ppn = 0;
      result.perm = 0;

      addr = stream_entry_addr(stream);
      if (image.is_error(addr)) begin
        result.code = FAULT_BUS;
        return result;
      end
      word = image.read(addr);
      if (!word[0]) begin
        result.code = FAULT_STREAM;
        return result;
      end
      result.asid = word[31:16];
      table_ppn = word[59:32];

      for (int level = 1; level <= 3; level++) begin
        addr = entry_addr(table_ppn, level_index(vaddr[38:12], level));
        if (image.is_error(addr)) begin
          result.code = FAULT_BUS;
          return result;
        end
        word = image.read(addr);
        if (!word[0]) begin
          result.code = level + 1;
          return result;
        end
        table_ppn = word[37:10];
      end

      result.ppn = table_ppn;
      result.perm = word[4:1];
      if (!allowed(result.perm, write, prot))
        result.code = FAULT_PERMISSION;
      return result;
    endfunction

    function translation_t translate(bit [8:0] stream, bit [38:0] vaddr, bit write, bit [2:0] prot);
      return translate_in(memory, stream, vaddr, write, prot);
    endfunction

    // invalidation and reset bookkeeping
    function void note_reset(longint now);
      reset_cycle = now;
    endfunction

    function void note_invalidation(longint start_cycle, longint done_cycle, int kind, bit [15:0] asid, bit [26:0] vpn);
      invalidation_t entry;
      entry.start_cycle = start_cycle;
      entry.done_cycle = done_cycle;
      entry.kind = kind;
      entry.asid = asid;
      entry.vpn = vpn;
      invalidations.push_back(entry);
    endfunction

    function bit covers(invalidation_t entry, bit [15:0] asid, bit [26:0] vpn);
      case (entry.kind)
        0: return 1'b1;
        1: return entry.asid == asid;
        2: return entry.asid == asid && entry.vpn == vpn;
        default: return 1'b0;
      endcase
    endfunction

    // Earliest cycle from which a translation of this page may have been read,
    // given the invalidations that had completed by the cycle of use.
    function longint oldest_valid_read(bit [15:0] asid, bit [26:0] vpn, longint now);
      longint limit = reset_cycle;
      foreach (invalidations[i])
        if (invalidations[i].done_cycle <= now && covers(invalidations[i], asid, vpn))
          if (invalidations[i].start_cycle > limit)
            limit = invalidations[i].start_cycle;
      return limit;
    endfunction

    // Every outcome that a use at cycle now may show, from the table states that
    // held at some time between the oldest valid read and now.
    function void outcomes(bit [8:0] stream, bit [38:0] vaddr, bit write, bit [2:0] prot, longint now,
                           ref translation_t results [$]);
      longint floor = reset_cycle;
      results.delete();
      foreach (invalidations[i])
        if (invalidations[i].kind == 0 && invalidations[i].done_cycle <= now && invalidations[i].start_cycle > floor)
          floor = invalidations[i].start_cycle;
      for (int i = history.size() - 1; i >= 0; i--) begin
        translation_t result;
        longint limit;
        if (i + 1 < history.size() && history_cycle[i + 1] <= floor)
          break;
        if (history_cycle[i] > now)
          continue;
        result = translate_in(history[i], stream, vaddr, write, prot);
        limit = oldest_valid_read(result.asid, vaddr[38:12], now);
        if (i + 1 < history.size() && history_cycle[i + 1] <= limit)
          continue;
        results.push_back(result);
      end
    endfunction

    function bit may_translate(bit [8:0] stream, bit [38:0] vaddr, bit write, bit [2:0] prot, longint now, bit [27:0] ppn);
      translation_t results [$];
      outcomes(stream, vaddr, write, prot, now, results);
      foreach (results[i])
        if (results[i].code == FAULT_NONE && results[i].ppn == ppn)
          return 1'b1;
      return 1'b0;
    endfunction

    // bit c set where fault code c is a possible outcome
    function bit [7:0] fault_codes(bit [8:0] stream, bit [38:0] vaddr, bit write, bit [2:0] prot, longint now);
      translation_t results [$];
      bit [7:0] codes = 0;
      outcomes(stream, vaddr, write, prot, now, results);
      foreach (results[i])
        if (results[i].code != FAULT_NONE)
          codes[results[i].code] = 1'b1;
      return codes;
    endfunction

    function string outcome_text(bit [8:0] stream, bit [38:0] vaddr, bit write, bit [2:0] prot, longint now);
      translation_t results [$];
      string text = "";
      outcomes(stream, vaddr, write, prot, now, results);
      foreach (results[i])
        if (results[i].code == FAULT_NONE)
          text = {text, $sformatf(" ppn %07h", results[i].ppn)};
        else
          text = {text, $sformatf(" fault %0d", results[i].code)};
      return text;
    endfunction
  endclass

endpackage
