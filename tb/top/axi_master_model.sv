module axi_master_model #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic [7:0]  awid,
  output logic [38:0] awaddr,
  output logic [7:0]  awlen,
  output logic [2:0]  awsize,
  output logic [1:0]  awburst,
  output logic        awlock,
  output logic [3:0]  awcache,
  output logic [2:0]  awprot,
  output logic [3:0]  awqos,
  output logic [8:0]  awuser,
  output logic        awvalid,
  input  logic        awready,
  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  output logic        wlast,
  output logic        wvalid,
  input  logic        wready,
  input  logic [7:0]  bid,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  arid,
  output logic [38:0] araddr,
  output logic [7:0]  arlen,
  output logic [2:0]  arsize,
  output logic [1:0]  arburst,
  output logic        arlock,
  output logic [3:0]  arcache,
  output logic [2:0]  arprot,
  output logic [3:0]  arqos,
  output logic [8:0]  aruser,
  output logic        arvalid,
  input  logic        arready,
  input  logic [7:0]  rid,
  input  logic [63:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rlast,
  input  logic        rvalid,
  output logic        rready
);
  import smmu_tb_pkg::*;

  axi_txn ar_current;
  axi_txn aw_current;
  axi_txn w_current;
  int     w_beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid <= 1'b0;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      wlast <= 1'b0;
      rready <= 1'b0;
      bready <= 1'b0;
      ar_current = null;
      aw_current = null;
      w_current = null;
      w_beat = 0;
    end else begin
      // read address
      if (arvalid && arready) begin
        ar_current.accepted = 1'b1;
        ar_current.accept_cycle = cycle;
        reads_open[UNIT].push_back(ar_current);
        ar_current = null;
      end
      if (ar_current == null) begin
        if (ar_queue[UNIT].size() > 0 && ar_queue[UNIT][0].start_cycle <= cycle && chance(master_valid_pct[UNIT])) begin
          ar_current = ar_queue[UNIT].pop_front();
          arid <= ar_current.id;
          araddr <= ar_current.addr;
          arlen <= ar_current.len;
          arsize <= ar_current.size;
          arburst <= ar_current.burst;
          arlock <= ar_current.lock;
          arcache <= ar_current.cache;
          arprot <= ar_current.prot;
          arqos <= ar_current.qos;
          aruser <= ar_current.stream;
          arvalid <= 1'b1;
        end else
          arvalid <= 1'b0;
      end

      // write address
      if (awvalid && awready) begin
        aw_current.accepted = 1'b1;
        aw_current.accept_cycle = cycle;
        writes_open[UNIT].push_back(aw_current);
        if (!aw_current.data_offered)
          w_queue[UNIT].push_back(aw_current);
        aw_current = null;
      end
      if (aw_current == null) begin
        // a write with a data lead offers its W beats that many cycles before its AW
        if (aw_queue[UNIT].size() > 0 && aw_queue[UNIT][0].data_lead > 0 && !aw_queue[UNIT][0].data_offered &&
            aw_queue[UNIT][0].start_cycle <= cycle) begin
          aw_queue[UNIT][0].data_offered = 1'b1;
          w_queue[UNIT].push_back(aw_queue[UNIT][0]);
        end
        if (aw_queue[UNIT].size() > 0 && aw_queue[UNIT][0].start_cycle + aw_queue[UNIT][0].data_lead <= cycle &&
            chance(master_valid_pct[UNIT])) begin
          aw_current = aw_queue[UNIT].pop_front();
          awid <= aw_current.id;
          awaddr <= aw_current.addr;
          awlen <= aw_current.len;
          awsize <= aw_current.size;
          awburst <= aw_current.burst;
          awlock <= aw_current.lock;
          awcache <= aw_current.cache;
          awprot <= aw_current.prot;
          awqos <= aw_current.qos;
          awuser <= aw_current.stream;
          awvalid <= 1'b1;
        end else
          awvalid <= 1'b0;
      end

      // write data, in AW order
      if (wvalid && wready) begin
        if (!w_current.accepted)
          fail($sformatf("s%0d_axi_ took W beat %0d of %s before its AW handshake", UNIT, w_beat, txn_text(w_current)));
        w_current.beats_written++;
        w_beat++;
        if (w_beat > int'(w_current.len)) begin
          void'(w_queue[UNIT].pop_front());
          w_current = null;
          w_beat = 0;
        end
      end
      if (w_current == null && w_queue[UNIT].size() > 0)
        w_current = w_queue[UNIT][0];
      if (!(wvalid && !wready)) begin
        if (w_current != null && chance(master_valid_pct[UNIT])) begin
          wdata <= write_data(w_current, w_beat);
          wstrb <= w_current.strobe;
          wlast <= (w_beat == int'(w_current.len));
          wvalid <= 1'b1;
        end else
          wvalid <= 1'b0;
      end

      // responses
      if (rvalid && rready)
        read_beat(UNIT, rid, rdata, rresp, rlast);
      if (bvalid)
        write_response_offered(UNIT, bid);
      if (bvalid && bready)
        write_response(UNIT, bid, bresp);
      rready <= chance(master_ready_pct[UNIT]);
      bready <= chance(master_ready_pct[UNIT]);
    end
  end

endmodule
