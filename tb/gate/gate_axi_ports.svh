`ifndef GATE_AXI_PORTS_SVH
`define GATE_AXI_PORTS_SVH

// AXI slave port of the design, driven idle by the testbench
`define GATE_AXI_SLAVE(P) \
  logic [7:0]  P``_axi_awid    = '0; \
  logic [38:0] P``_axi_awaddr  = '0; \
  logic [7:0]  P``_axi_awlen   = '0; \
  logic [2:0]  P``_axi_awsize  = '0; \
  logic [1:0]  P``_axi_awburst = '0; \
  logic        P``_axi_awlock  = 1'b0; \
  logic [3:0]  P``_axi_awcache = '0; \
  logic [2:0]  P``_axi_awprot  = '0; \
  logic [3:0]  P``_axi_awqos   = '0; \
  logic [8:0]  P``_axi_awuser  = '0; \
  logic        P``_axi_awvalid = 1'b0; \
  logic        P``_axi_awready; \
  logic [63:0] P``_axi_wdata   = '0; \
  logic [7:0]  P``_axi_wstrb   = '0; \
  logic        P``_axi_wlast   = 1'b0; \
  logic        P``_axi_wvalid  = 1'b0; \
  logic        P``_axi_wready; \
  logic [7:0]  P``_axi_bid; \
  logic [1:0]  P``_axi_bresp; \
  logic        P``_axi_bvalid; \
  logic        P``_axi_bready  = 1'b1; \
  logic [7:0]  P``_axi_arid    = '0; \
  logic [38:0] P``_axi_araddr  = '0; \
  logic [7:0]  P``_axi_arlen   = '0; \
  logic [2:0]  P``_axi_arsize  = '0; \
  logic [1:0]  P``_axi_arburst = '0; \
  logic        P``_axi_arlock  = 1'b0; \
  logic [3:0]  P``_axi_arcache = '0; \
  logic [2:0]  P``_axi_arprot  = '0; \
  logic [3:0]  P``_axi_arqos   = '0; \
  logic [8:0]  P``_axi_aruser  = '0; \
  logic        P``_axi_arvalid = 1'b0; \
  logic        P``_axi_arready; \
  logic [7:0]  P``_axi_rid; \
  logic [63:0] P``_axi_rdata; \
  logic [1:0]  P``_axi_rresp; \
  logic        P``_axi_rlast; \
  logic        P``_axi_rvalid; \
  logic        P``_axi_rready  = 1'b1;

// AXI master port of the design, answered by an idle interconnect
`define GATE_AXI_MASTER(P, ID) \
  logic [ID-1:0] P``_axi_awid; \
  logic [39:0]   P``_axi_awaddr; \
  logic [7:0]    P``_axi_awlen; \
  logic [2:0]    P``_axi_awsize; \
  logic [1:0]    P``_axi_awburst; \
  logic          P``_axi_awlock; \
  logic [3:0]    P``_axi_awcache; \
  logic [2:0]    P``_axi_awprot; \
  logic [3:0]    P``_axi_awqos; \
  logic          P``_axi_awvalid; \
  logic          P``_axi_awready = 1'b1; \
  logic [63:0]   P``_axi_wdata; \
  logic [7:0]    P``_axi_wstrb; \
  logic          P``_axi_wlast; \
  logic          P``_axi_wvalid; \
  logic          P``_axi_wready  = 1'b1; \
  logic [ID-1:0] P``_axi_bid     = '0; \
  logic [1:0]    P``_axi_bresp   = '0; \
  logic          P``_axi_bvalid  = 1'b0; \
  logic          P``_axi_bready; \
  logic [ID-1:0] P``_axi_arid; \
  logic [39:0]   P``_axi_araddr; \
  logic [7:0]    P``_axi_arlen; \
  logic [2:0]    P``_axi_arsize; \
  logic [1:0]    P``_axi_arburst; \
  logic          P``_axi_arlock; \
  logic [3:0]    P``_axi_arcache; \
  logic [2:0]    P``_axi_arprot; \
  logic [3:0]    P``_axi_arqos; \
  logic          P``_axi_arvalid; \
  logic          P``_axi_arready = 1'b1; \
  logic [ID-1:0] P``_axi_rid     = '0; \
  logic [63:0]   P``_axi_rdata   = '0; \
  logic [1:0]    P``_axi_rresp   = '0; \
  logic          P``_axi_rlast   = 1'b0; \
  logic          P``_axi_rvalid  = 1'b0; \
  logic          P``_axi_rready;

// control outputs, given to a function check(name, value) of the testbench
`define GATE_CHECK(NAME) check(`"NAME`", NAME);

`define GATE_AXI_SLAVE_CONTROL(P) \
  `GATE_CHECK(P``_axi_awready) \
  `GATE_CHECK(P``_axi_wready) \
  `GATE_CHECK(P``_axi_bvalid) \
  `GATE_CHECK(P``_axi_arready) \
  `GATE_CHECK(P``_axi_rvalid)

`define GATE_AXI_MASTER_CONTROL(P) \
  `GATE_CHECK(P``_axi_awvalid) \
  `GATE_CHECK(P``_axi_wvalid) \
  `GATE_CHECK(P``_axi_bready) \
  `GATE_CHECK(P``_axi_arvalid) \
  `GATE_CHECK(P``_axi_rready)

`endif
