module walk_memory_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  awid,
  input  logic [39:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awlock,
  input  logic [3:0]  awcache,
  input  logic [2:0]  awprot,
  input  logic [3:0]  awqos,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [3:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [3:0]  arid,
  input  logic [39:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arlock,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  input  logic [3:0]  arqos,
  input  logic        arvalid,
  output logic        arready,
  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);
  import smmu_ref_pkg::*;
  import smmu_tb_pkg::*;

  typedef struct {
    bit [3:0]  id;
    bit [39:0] addr;
    bit [63:0] data;
    bit        error;
    longint    due;
  } read_t;

  read_t     reads [$];
  bit [39:0] answer_addr;
  bit        slot_busy [16];
  bit        record_open;
  bit        record_addressed;
  bit [39:0] record_addr;
  int        record_beat;
  bit [63:0] record_words [2];
  bit        record_response;
  bit        record_error;
  longint    record_due;
  int        candidates [$];
  int        index;
  bit        clean;
  fault_record_t record;

  function automatic bit ring_full();
    return ((fq_prod + 1) % fq_entries) == (fq_cons % fq_entries);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      reads.delete();
      foreach (slot_busy[i])
        slot_busy[i] = 1'b0;
      record_open = 1'b0;
      record_addressed = 1'b0;
      record_response = 1'b0;
      record_beat = 0;
      ring_response_held = 1'b0;
    end else begin
      // Descriptor and stream-table reads take their data when accepted, so that
      // a table change after the read is not seen.
      if (arvalid && arready) begin
        read_t entry;
        if (arlen != 0 || arsize != 3 || arburst != 2'b01 || arcache != 4'b0011 || arprot != 3'b001 || arlock || arqos != 0)
          fail($sformatf("w_axi_ read %010h: len %0d size %0d burst %0d cache %b prot %b lock %0d qos %0d",
                         araddr, arlen, arsize, arburst, arcache, arprot, arlock, arqos));
        if (arid > 3)
          fail($sformatf("w_axi_ read with ARID %0d, slots are 0 to 3", arid));
        if (slot_busy[arid])
          fail($sformatf("w_axi_ read on slot %0d while its previous read is outstanding", arid));
        if (araddr[2:0] != 0)
          fail($sformatf("w_axi_ read of unaligned address %010h", araddr));
        slot_busy[arid] = 1'b1;
        entry.id = arid;
        entry.addr = araddr;
        entry.data = model.memory.read(araddr);
        entry.error = model.memory.is_error(araddr);
        entry.due = cycle + random_range(walk_latency_min, walk_latency_max);
        if (walk_extra.exists(araddr))
          entry.due += walk_extra[araddr];
        if (walk_reads.exists(araddr))
          walk_reads[araddr]++;
        else
          walk_reads[araddr] = 1;
        walk_reads_total++;
        walk_read_order.push_back(araddr);
        if (walk_hold.exists(araddr))
          walk_hold_seen[araddr] = cycle;
        reads.push_back(entry);
      end

      if (rvalid && rready) begin
        slot_busy[rid] = 1'b0;
        walk_answered[answer_addr] = cycle;
        rvalid <= 1'b0;
      end
      if (!(rvalid && !rready)) begin
        candidates.delete();
        foreach (reads[i])
          if (reads[i].due <= cycle && !walk_hold.exists(reads[i].addr))
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          index = candidates[random32() % candidates.size()];
          answer_addr = reads[index].addr;
          rid <= reads[index].id;
          rdata <= reads[index].error ? 64'h0 : reads[index].data;
          rresp <= reads[index].error ? RESP_SLVERR : RESP_OKAY;
          rlast <= 1'b1;
          rvalid <= 1'b1;
          reads.delete(index);
        end else
          rvalid <= 1'b0;
      end

      // fault records
      if (awvalid && awready) begin
        if (awlen != 1 || awsize != 3 || awburst != 2'b01 || awid != 0 || awcache != 4'b0011 || awprot != 3'b001 || awlock || awqos != 0)
          fail($sformatf("w_axi_ write %010h: id %0d len %0d size %0d burst %0d cache %b prot %b lock %0d qos %0d",
                         awaddr, awid, awlen, awsize, awburst, awcache, awprot, awlock, awqos));
        if (record_addressed)
          fail("w_axi_ write address while a fault record is still open");
        if (awaddr < fq_base || awaddr >= fq_base + 40'(16 * fq_entries))
          fail($sformatf("fault record written to %010h, outside the ring of %0d records at %010h", awaddr, fq_entries, fq_base));
        if (awaddr != fq_base + 40'(16 * fq_prod))
          fail($sformatf("fault record written to %010h, expected record %0d at %010h", awaddr, fq_prod, fq_base + 40'(16 * fq_prod)));
        if (ring_full())
          fail($sformatf("fault record written to a full ring (prod %0d cons %0d of %0d)", fq_prod, fq_cons, fq_entries));
        record_addressed = 1'b1;
        record_addr = awaddr;
      end
      if (wvalid && wready) begin
        if (record_beat > 1)
          fail("w_axi_ write with more than two beats");
        else
          record_words[record_beat] = wdata;
        if (wstrb != 8'hff)
          fail($sformatf("w_axi_ write strobe %02h", wstrb));
        if (wlast != (record_beat == 1))
          fail($sformatf("w_axi_ WLAST %0d on beat %0d", wlast, record_beat));
        record_beat++;
      end
      if (record_addressed && record_beat == 2 && !record_response) begin
        record_response = 1'b1;
        record_error = ring_errors_next > 0;
        if (ring_errors_next > 0)
          ring_errors_next--;
        record_due = cycle + random_range(walk_latency_min, walk_latency_max);
      end

      if (bvalid && bready) begin
        record = decode_record(record_words[0], record_words[1], clean);
        if (!clean)
          fail($sformatf("fault record %016h %016h has reserved bits set", record_words[0], record_words[1]));
        records.push_back(record);
        if (record_error)
          ring_refused++;
        else begin
          ring_word0[fq_prod] = record_words[0];
          ring_word1[fq_prod] = record_words[1];
          ring_fresh[fq_prod] = 1'b1;
          ring_writes++;
        end
        fq_prod = fq_prod_after(fq_prod, fq_entries, bresp);
        ring_responses++;
        ring_response_cycle = cycle;
        bvalid <= 1'b0;
        record_addressed = 1'b0;
        record_response = 1'b0;
        record_beat = 0;
      end else if (record_response && !bvalid && record_due <= cycle) begin
        // a held response is presented so that its handshake falls in cycle ring_response_from
        ring_response_held = cycle + 1 < ring_response_from;
        if (!ring_response_held) begin
          bid <= 4'd0;
          bresp <= record_error ? RESP_SLVERR : RESP_OKAY;
          bvalid <= 1'b1;
        end
      end

      arready <= chance(walk_ready_pct);
      awready <= chance(walk_ready_pct);
      wready <= chance(walk_ready_pct);
    end
  end

endmodule
