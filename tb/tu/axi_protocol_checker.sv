module axi_protocol_checker #(
  parameter int    ADDR_WIDTH = 40,
  parameter string NAME = "axi"
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            awid,
  input  logic [ADDR_WIDTH-1:0] awaddr,
  input  logic [7:0]            awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,
  input  logic                  awlock,
  input  logic [3:0]            awcache,
  input  logic [2:0]            awprot,
  input  logic [3:0]            awqos,
  input  logic [8:0]            awuser,
  input  logic                  awvalid,
  input  logic                  awready,
  input  logic [63:0]           wdata,
  input  logic [7:0]            wstrb,
  input  logic                  wlast,
  input  logic                  wvalid,
  input  logic                  wready,
  input  logic [7:0]            bid,
  input  logic [1:0]            bresp,
  input  logic                  bvalid,
  input  logic                  bready,
  input  logic [7:0]            arid,
  input  logic [ADDR_WIDTH-1:0] araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  input  logic                  arlock,
  input  logic [3:0]            arcache,
  input  logic [2:0]            arprot,
  input  logic [3:0]            arqos,
  input  logic [8:0]            aruser,
  input  logic                  arvalid,
  input  logic                  arready,
  input  logic [7:0]            rid,
  input  logic [63:0]           rdata,
  input  logic [1:0]            rresp,
  input  logic                  rlast,
  input  logic                  rvalid,
  input  logic                  rready,

  output int                    errors
);

  localparam int REQUEST_WIDTH = 8 + ADDR_WIDTH + 8 + 3 + 2 + 1 + 4 + 3 + 4 + 9;

  logic [REQUEST_WIDTH-1:0] aw_payload;
  logic [REQUEST_WIDTH-1:0] ar_payload;
  logic [72:0]              w_payload;
  logic [9:0]               b_payload;
  logic [74:0]              r_payload;

  assign aw_payload = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awuser};
  assign ar_payload = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, aruser};
  assign w_payload = {wdata, wstrb, wlast};
  assign b_payload = {bid, bresp};
  assign r_payload = {rid, rdata, rresp, rlast};

  // previous sample of every channel
  bit                     was_running;
  bit                     aw_valid_q, aw_ready_q, w_valid_q, w_ready_q, b_valid_q, b_ready_q;
  bit                     ar_valid_q, ar_ready_q, r_valid_q, r_ready_q;
  bit [REQUEST_WIDTH-1:0] aw_payload_q, ar_payload_q;
  bit [72:0]              w_payload_q;
  bit [9:0]               b_payload_q;
  bit [74:0]              r_payload_q;

  // burst tracking
  int aw_presented_len[$];
  bit w_last_waiting[$];
  int w_beat;
  int aw_handshakes;
  int writes_with_data;
  int write_number_by_id[256][$];
  int read_len_by_id[256][$];
  int read_beat_by_id[256];

  initial begin
    errors = 0;
    was_running = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("%0t BENCH ERROR %s: %s", $time, NAME, message);
  endfunction

  function automatic void clear_state();
    aw_presented_len.delete();
    w_last_waiting.delete();
    w_beat = 0;
    aw_handshakes = 0;
    writes_with_data = 0;
    for (int id = 0; id < 256; id++) begin
      write_number_by_id[id].delete();
      read_len_by_id[id].delete();
      read_beat_by_id[id] = 0;
    end
  endfunction

  function automatic void check_hold(string channel, bit valid_q, bit ready_q, bit valid, bit payload_changed);
    if (valid_q && !ready_q) begin
      if (!valid)
        fail($sformatf("%s valid dropped without ready", channel));
      else if (payload_changed)
        fail($sformatf("%s payload changed while waiting for ready", channel));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_state();
      was_running = 0;
    end else begin
      if (was_running) begin
        check_hold("AW", aw_valid_q, aw_ready_q, awvalid, aw_payload != aw_payload_q);
        check_hold("W", w_valid_q, w_ready_q, wvalid, w_payload != w_payload_q);
        check_hold("B", b_valid_q, b_ready_q, bvalid, b_payload != b_payload_q);
        check_hold("AR", ar_valid_q, ar_ready_q, arvalid, ar_payload != ar_payload_q);
        check_hold("R", r_valid_q, r_ready_q, rvalid, r_payload != r_payload_q);
      end

      // a transfer may not be wider than the 64-bit data bus
      if (awvalid && awsize > 3)
        fail($sformatf("AWSIZE %0d wider than the data bus", awsize));
      if (arvalid && arsize > 3)
        fail($sformatf("ARSIZE %0d wider than the data bus", arsize));

      // responses are judged against requests of earlier cycles
      if (bvalid && bready) begin
        if (write_number_by_id[bid].size() == 0)
          fail($sformatf("B for ID %0d with no write outstanding", bid));
        else begin
          if (write_number_by_id[bid][0] >= writes_with_data)
            fail($sformatf("B for ID %0d before the last W beat of its write", bid));
          void'(write_number_by_id[bid].pop_front());
        end
      end
      if (rvalid && rready) begin
        if (read_len_by_id[rid].size() == 0)
          fail($sformatf("R for ID %0d with no read outstanding", rid));
        else begin
          read_beat_by_id[rid]++;
          if (rlast != (read_beat_by_id[rid] == read_len_by_id[rid][0] + 1))
            fail($sformatf("RLAST %0d on beat %0d of a %0d-beat read, ID %0d", rlast,
                           read_beat_by_id[rid], read_len_by_id[rid][0] + 1, rid));
          if (rlast || read_beat_by_id[rid] == read_len_by_id[rid][0] + 1) begin
            void'(read_len_by_id[rid].pop_front());
            read_beat_by_id[rid] = 0;
          end
        end
      end

      // requests
      if (awvalid && (!was_running || !aw_valid_q || aw_ready_q))
        aw_presented_len.push_back(int'(awlen));
      if (awvalid && awready) begin
        write_number_by_id[awid].push_back(aw_handshakes);
        aw_handshakes++;
      end
      if (arvalid && arready)
        read_len_by_id[arid].push_back(int'(arlen));

      // write data in AW order, possibly ahead of its AW
      if (wvalid && wready)
        w_last_waiting.push_back(wlast);
      while (w_last_waiting.size() != 0 && aw_presented_len.size() != 0) begin
        bit last;
        last = w_last_waiting.pop_front();
        w_beat++;
        if (last != (w_beat == aw_presented_len[0] + 1))
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat write", last, w_beat, aw_presented_len[0] + 1));
        if (last || w_beat == aw_presented_len[0] + 1) begin
          void'(aw_presented_len.pop_front());
          w_beat = 0;
          writes_with_data++;
        end
      end

      was_running = 1;
    end

    aw_valid_q = awvalid;
    aw_ready_q = awready;
    w_valid_q = wvalid;
    w_ready_q = wready;
    b_valid_q = bvalid;
    b_ready_q = bready;
    ar_valid_q = arvalid;
    ar_ready_q = arready;
    r_valid_q = rvalid;
    r_ready_q = rready;
    aw_payload_q = aw_payload;
    ar_payload_q = ar_payload;
    w_payload_q = w_payload;
    b_payload_q = b_payload;
    r_payload_q = r_payload;
  end

endmodule
