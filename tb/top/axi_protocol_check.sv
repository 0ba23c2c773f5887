module axi_protocol_check #(
  parameter string NAME       = "axi",
  parameter int    ID_WIDTH   = 8,
  parameter int    ADDR_WIDTH = 40,
  parameter int    USER_WIDTH = 1
) (
  input logic                  clk,
  input logic                  rst_n,

  input logic [ID_WIDTH-1:0]   awid,
  input logic [ADDR_WIDTH-1:0] awaddr,
  input logic [7:0]            awlen,
  input logic [2:0]            awsize,
  input logic [1:0]            awburst,
  input logic                  awlock,
  input logic [3:0]            awcache,
  input logic [2:0]            awprot,
  input logic [3:0]            awqos,
  input logic [USER_WIDTH-1:0] awuser,
  input logic                  awvalid,
  input logic                  awready,
  input logic [63:0]           wdata,
  input logic [7:0]            wstrb,
  input logic                  wlast,
  input logic                  wvalid,
  input logic                  wready,
  input logic [ID_WIDTH-1:0]   bid,
  input logic [1:0]            bresp,
  input logic                  bvalid,
  input logic                  bready,
  input logic [ID_WIDTH-1:0]   arid,
  input logic [ADDR_WIDTH-1:0] araddr,
  input logic [7:0]            arlen,
  input logic [2:0]            arsize,
  input logic [1:0]            arburst,
  input logic                  arlock,
  input logic [3:0]            arcache,
  input logic [2:0]            arprot,
  input logic [3:0]            arqos,
  input logic [USER_WIDTH-1:0] aruser,
  input logic                  arvalid,
  input logic                  arready,
  input logic [ID_WIDTH-1:0]   rid,
  input logic [63:0]           rdata,
  input logic [1:0]            rresp,
  input logic                  rlast,
  input logic                  rvalid,
  input logic                  rready
);
  import smmu_tb_pkg::fail;

  localparam int IDS = 1 << ID_WIDTH;

  typedef struct {
    bit [ID_WIDTH-1:0] id;
    int                beats;
  } burst_t;

  logic [ID_WIDTH+ADDR_WIDTH+USER_WIDTH+27:0] aw_payload, ar_payload, aw_held, ar_held;
  logic [72:0]                                w_payload, w_held;
  logic [ID_WIDTH+1:0]                        b_payload, b_held;
  logic [ID_WIDTH+66:0]                       r_payload, r_held;
  logic aw_waiting, w_waiting, b_waiting, ar_waiting, r_waiting;

  assign aw_payload = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awuser};
  assign ar_payload = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, aruser};
  assign w_payload  = {wdata, wstrb, wlast};
  assign b_payload  = {bid, bresp};
  assign r_payload  = {rid, rdata, rresp, rlast};

  int     read_beats [IDS][$];
  int     read_count [IDS];
  burst_t aw_bursts [$];
  int     w_bursts [$];
  int     w_count;
  int     b_allowed [IDS];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      b_waiting <= 1'b0;
      ar_waiting <= 1'b0;
      r_waiting <= 1'b0;
      for (int i = 0; i < IDS; i++) begin
        read_beats[i].delete();
        read_count[i] = 0;
        b_allowed[i] = 0;
      end
      aw_bursts.delete();
      w_bursts.delete();
      w_count = 0;
    end else begin
      // valid held with a stable payload until ready
      if (aw_waiting && (!awvalid || aw_payload != aw_held))
        fail($sformatf("%s: AW valid dropped or payload changed before AWREADY", NAME));
      if (w_waiting && (!wvalid || w_payload != w_held))
        fail($sformatf("%s: W valid dropped or payload changed before WREADY", NAME));
      if (b_waiting && (!bvalid || b_payload != b_held))
        fail($sformatf("%s: B valid dropped or payload changed before BREADY", NAME));
      if (ar_waiting && (!arvalid || ar_payload != ar_held))
        fail($sformatf("%s: AR valid dropped or payload changed before ARREADY", NAME));
      if (r_waiting && (!rvalid || r_payload != r_held))
        fail($sformatf("%s: R valid dropped or payload changed before RREADY", NAME));
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      b_waiting <= bvalid && !bready;
      ar_waiting <= arvalid && !arready;
      r_waiting <= rvalid && !rready;
      aw_held <= aw_payload;
      w_held <= w_payload;
      b_held <= b_payload;
      ar_held <= ar_payload;
      r_held <= r_payload;

      // read bursts
      if (arvalid && arready)
        read_beats[arid].push_back(int'(arlen) + 1);
      if (rvalid && rready) begin
        if (read_beats[rid].size() == 0)
          fail($sformatf("%s: R for ID %0h with no read outstanding", NAME, rid));
        else begin
          read_count[rid]++;
          if (rlast != (read_count[rid] == read_beats[rid][0]))
            fail($sformatf("%s: RLAST %0d on beat %0d of a %0d-beat read, ID %0h", NAME, rlast, read_count[rid], read_beats[rid][0], rid));
          if (rlast || read_count[rid] >= read_beats[rid][0]) begin
            void'(read_beats[rid].pop_front());
            read_count[rid] = 0;
          end
        end
      end

      // write bursts and their responses
      if (awvalid && awready) begin
        burst_t burst;
        burst.id = awid;
        burst.beats = int'(awlen) + 1;
        aw_bursts.push_back(burst);
      end
      if (wvalid && wready) begin
        w_count++;
        if (wlast) begin
          w_bursts.push_back(w_count);
          w_count = 0;
        end
      end
      while (aw_bursts.size() > 0 && w_bursts.size() > 0) begin
        burst_t burst;
        int beats;
        burst = aw_bursts.pop_front();
        beats = w_bursts.pop_front();
        if (beats != burst.beats)
          fail($sformatf("%s: write of %0d beats ended by WLAST after %0d", NAME, burst.beats, beats));
        b_allowed[burst.id]++;
      end
      if (bvalid && bready) begin
        if (b_allowed[bid] == 0)
          fail($sformatf("%s: B for ID %0h with no write outstanding or before its last W beat", NAME, bid));
        else
          b_allowed[bid]--;
      end
    end
  end

endmodule
