module axi_memory_model #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  awid,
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
  output logic [7:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [7:0]  arid,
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
  output logic [7:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);
  import smmu_tb_pkg::*;

  typedef struct {
    bit [7:0]  id;
    bit [39:0] addr;
    bit [7:0]  len;
    longint    due;
    axi_txn    txn;
  } response_t;

  typedef struct {
    bit [63:0] data;
    bit [7:0]  strobe;
    bit        last;
  } beat_t;

  response_t reads [$];
  response_t writes [$];
  axi_txn    write_txns [$];
  int        write_beat;
  beat_t     beats [$];
  response_t responses [$];
  response_t read_current;
  bit        read_active;
  int        read_beat_index;
  axi_txn    b_current;

  // oldest due entry of a randomly chosen ID, so IDs overtake each other
  function automatic int pick(ref response_t list [$]);
    int candidates [$];
    foreach (list[i]) begin
      bit older = 1'b0;
      for (int j = 0; j < i; j++)
        if (list[j].id == list[i].id)
          older = 1'b1;
      if (!older && list[i].due <= cycle)
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random32() % candidates.size()];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      reads.delete();
      writes.delete();
      write_txns.delete();
      beats.delete();
      responses.delete();
      read_active = 1'b0;
      write_beat = 0;
    end else begin
      axi_txn txn;

      // requests
      if (arvalid && arready) begin
        response_t entry;
        issue(UNIT, 1'b0, arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, txn);
        entry.id = arid;
        entry.addr = araddr;
        entry.len = arlen;
        entry.due = cycle + random_range(slave_latency_min, slave_latency_max);
        entry.txn = txn;
        reads.push_back(entry);
      end
      if (awvalid && awready) begin
        response_t entry;
        issue(UNIT, 1'b1, awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, txn);
        entry.id = awid;
        entry.addr = awaddr;
        entry.len = awlen;
        entry.due = 0;
        entry.txn = txn;
        writes.push_back(entry);
        write_txns.push_back(txn);
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        beats.push_back(beat);
      end

      // W beats belong to the AWs in their order
      while (writes.size() > 0 && beats.size() > 0) begin
        beat_t beat;
        beat = beats.pop_front();
        txn = write_txns[0];
        if (txn != null && (beat.data != write_data(txn, write_beat) || beat.strobe != txn.strobe))
          fail($sformatf("unit %0d: W beat %0d on mK_axi_ of %s: data %016h strobe %02h, expected %016h strobe %02h",
                         UNIT, write_beat, txn_text(txn), beat.data, beat.strobe, write_data(txn, write_beat), txn.strobe));
        if (beat.last != (write_beat == int'(writes[0].len)))
          fail($sformatf("unit %0d: WLAST %0d on beat %0d of a %0d-beat write on mK_axi_", UNIT, beat.last, write_beat, writes[0].len + 1));
        write_beat++;
        if (beat.last || write_beat > int'(writes[0].len)) begin
          response_t entry;
          entry = writes.pop_front();
          void'(write_txns.pop_front());
          entry.due = cycle + random_range(slave_latency_min, slave_latency_max);
          responses.push_back(entry);
          write_beat = 0;
        end
      end

      // read data
      if (rvalid && rready) begin
        read_beat_index++;
        if (read_beat_index > int'(read_current.len)) begin
          read_active = 1'b0;
          if (read_current.txn != null)
            read_current.txn.downstream_done = 1'b1;
        end
      end
      if (!read_active) begin
        int index;
        index = pick(reads);
        if (index >= 0) begin
          read_current = reads[index];
          reads.delete(index);
          read_active = 1'b1;
          read_beat_index = 0;
        end
      end
      if (!(rvalid && !rready)) begin
        if (read_active && chance(slave_valid_pct[UNIT])) begin
          rid <= read_current.id;
          rdata <= read_data(read_current.addr, read_beat_index);
          rresp <= downstream_resp(read_current.addr);
          rlast <= (read_beat_index == int'(read_current.len));
          rvalid <= 1'b1;
        end else
          rvalid <= 1'b0;
      end

      // write responses
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        if (b_current != null)
          b_current.downstream_done = 1'b1;
      end
      if (!(bvalid && !bready)) begin
        int index;
        index = pick(responses);
        if (index >= 0 && chance(slave_valid_pct[UNIT])) begin
          bid <= responses[index].id;
          bresp <= downstream_resp(responses[index].addr);
          bvalid <= 1'b1;
          b_current = responses[index].txn;
          responses.delete(index);
        end else
          bvalid <= 1'b0;
      end

      arready <= chance(slave_ready_pct[UNIT]);
      awready <= chance(slave_ready_pct[UNIT]);
      wready <= chance(slave_ready_pct[UNIT]);

      slave_reads_pending[UNIT] = reads.size() + int'(read_active);
      slave_writes_pending[UNIT] = writes.size() + responses.size() + int'(bvalid);
      slave_w_beats_queued[UNIT] = beats.size();
    end
  end

endmodule
