module smmu_tb;
  import smmu_ref_pkg::*;
  import smmu_tb_pkg::*;

  localparam string NAMES_S [UNITS] = '{"s0_axi", "s1_axi", "s2_axi", "s3_axi"};
  localparam string NAMES_M [UNITS] = '{"m0_axi", "m1_axi", "m2_axi", "m3_axi"};

  localparam bit [39:0] STRTAB_BASE = 40'h12_3400_0000;
  localparam bit [39:0] FQ_BASE     = 40'h12_3500_0000;
  localparam bit [27:0] TABLE_PPN   = 28'h123_4100;
  localparam bit [3:0]  PERM_ALL    = PERM_R | PERM_W | PERM_X | PERM_U;
  localparam real       PCLK_PERIOD_NS = 20.0;
  localparam real       RESET_MIN_NS   = 100.0;
  localparam int        APB_WAIT_LIMIT = 8;
  localparam int        APB_RELEASE_CYCLES = 3;
  localparam int        UTLB_ENTRIES = 17;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real  clk_period_ns = 8.695;
  real  pclk_phase_ns = 0.0;
  string test_name;
  int unsigned seed = 1;

  // master-side ports
  logic [7:0]   s_awid [UNITS];
  logic [38:0]  s_awaddr [UNITS];
  logic [7:0]   s_awlen [UNITS];
  logic [2:0]   s_awsize [UNITS];
  logic [1:0]   s_awburst [UNITS];
  logic         s_awlock [UNITS];
  logic [3:0]   s_awcache [UNITS];
  logic [2:0]   s_awprot [UNITS];
  logic [3:0]   s_awqos [UNITS];
  logic [8:0]   s_awuser [UNITS];
  logic         s_awvalid [UNITS];
  logic         s_awready [UNITS];
  logic [63:0]  s_wdata [UNITS];
  logic [7:0]   s_wstrb [UNITS];
  logic         s_wlast [UNITS];
  logic         s_wvalid [UNITS];
  logic         s_wready [UNITS];
  logic [7:0]   s_bid [UNITS];
  logic [1:0]   s_bresp [UNITS];
  logic         s_bvalid [UNITS];
  logic         s_bready [UNITS];
  logic [7:0]   s_arid [UNITS];
  logic [38:0]  s_araddr [UNITS];
  logic [7:0]   s_arlen [UNITS];
  logic [2:0]   s_arsize [UNITS];
  logic [1:0]   s_arburst [UNITS];
  logic         s_arlock [UNITS];
  logic [3:0]   s_arcache [UNITS];
  logic [2:0]   s_arprot [UNITS];
  logic [3:0]   s_arqos [UNITS];
  logic [8:0]   s_aruser [UNITS];
  logic         s_arvalid [UNITS];
  logic         s_arready [UNITS];
  logic [7:0]   s_rid [UNITS];
  logic [63:0]  s_rdata [UNITS];
  logic [1:0]   s_rresp [UNITS];
  logic         s_rlast [UNITS];
  logic         s_rvalid [UNITS];
  logic         s_rready [UNITS];

  // interconnect-side ports
  logic [7:0]   m_awid [UNITS];
  logic [39:0]  m_awaddr [UNITS];
  logic [7:0]   m_awlen [UNITS];
  logic [2:0]   m_awsize [UNITS];
  logic [1:0]   m_awburst [UNITS];
  logic         m_awlock [UNITS];
  logic [3:0]   m_awcache [UNITS];
  logic [2:0]   m_awprot [UNITS];
  logic [3:0]   m_awqos [UNITS];
  logic         m_awvalid [UNITS];
  logic         m_awready [UNITS];
  logic [63:0]  m_wdata [UNITS];
  logic [7:0]   m_wstrb [UNITS];
  logic         m_wlast [UNITS];
  logic         m_wvalid [UNITS];
  logic         m_wready [UNITS];
  logic [7:0]   m_bid [UNITS];
  logic [1:0]   m_bresp [UNITS];
  logic         m_bvalid [UNITS];
  logic         m_bready [UNITS];
  logic [7:0]   m_arid [UNITS];
  logic [39:0]  m_araddr [UNITS];
  logic [7:0]   m_arlen [UNITS];
  logic [2:0]   m_arsize [UNITS];
  logic [1:0]   m_arburst [UNITS];
  logic         m_arlock [UNITS];
  logic [3:0]   m_arcache [UNITS];
  logic [2:0]   m_arprot [UNITS];
  logic [3:0]   m_arqos [UNITS];
  logic         m_arvalid [UNITS];
  logic         m_arready [UNITS];
  logic [7:0]   m_rid [UNITS];
  logic [63:0]  m_rdata [UNITS];
  logic [1:0]   m_rresp [UNITS];
  logic         m_rlast [UNITS];
  logic         m_rvalid [UNITS];
  logic         m_rready [UNITS];

  // walk port
  logic [3:0]   w_awid;
  logic [39:0]  w_awaddr;
  logic [7:0]   w_awlen;
  logic [2:0]   w_awsize;
  logic [1:0]   w_awburst;
  logic         w_awlock;
  logic [3:0]   w_awcache;
  logic [2:0]   w_awprot;
  logic [3:0]   w_awqos;
  logic         w_awvalid;
  logic         w_awready;
  logic [63:0]  w_wdata;
  logic [7:0]   w_wstrb;
  logic         w_wlast;
  logic         w_wvalid;
  logic         w_wready;
  logic [3:0]   w_bid;
  logic [1:0]   w_bresp;
  logic         w_bvalid;
  logic         w_bready;
  logic [3:0]   w_arid;
  logic [39:0]  w_araddr;
  logic [7:0]   w_arlen;
  logic [2:0]   w_arsize;
  logic [1:0]   w_arburst;
  logic         w_arlock;
  logic [3:0]   w_arcache;
  logic [2:0]   w_arprot;
  logic [3:0]   w_arqos;
  logic         w_arvalid;
  logic         w_arready;
  logic [3:0]   w_rid;
  logic [63:0]  w_rdata;
  logic [1:0]   w_rresp;
  logic         w_rlast;
  logic         w_rvalid;
  logic         w_rready;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [20:0] scan_out;

  smmu dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (21'b0),
    .scan_out    (scan_out),
    .s0_axi_awid    (s_awid[0]),
    .s0_axi_awaddr  (s_awaddr[0]),
    .s0_axi_awlen   (s_awlen[0]),
    .s0_axi_awsize  (s_awsize[0]),
    .s0_axi_awburst (s_awburst[0]),
    .s0_axi_awlock  (s_awlock[0]),
    .s0_axi_awcache (s_awcache[0]),
    .s0_axi_awprot  (s_awprot[0]),
    .s0_axi_awqos   (s_awqos[0]),
    .s0_axi_awuser  (s_awuser[0]),
    .s0_axi_awvalid (s_awvalid[0]),
    .s0_axi_awready (s_awready[0]),
    .s0_axi_wdata   (s_wdata[0]),
    .s0_axi_wstrb   (s_wstrb[0]),
    .s0_axi_wlast   (s_wlast[0]),
    .s0_axi_wvalid  (s_wvalid[0]),
    .s0_axi_wready  (s_wready[0]),
    .s0_axi_bid     (s_bid[0]),
    .s0_axi_bresp   (s_bresp[0]),
    .s0_axi_bvalid  (s_bvalid[0]),
    .s0_axi_bready  (s_bready[0]),
    .s0_axi_arid    (s_arid[0]),
    .s0_axi_araddr  (s_araddr[0]),
    .s0_axi_arlen   (s_arlen[0]),
    .s0_axi_arsize  (s_arsize[0]),
    .s0_axi_arburst (s_arburst[0]),
    .s0_axi_arlock  (s_arlock[0]),
    .s0_axi_arcache (s_arcache[0]),
    .s0_axi_arprot  (s_arprot[0]),
    .s0_axi_arqos   (s_arqos[0]),
    .s0_axi_aruser  (s_aruser[0]),
    .s0_axi_arvalid (s_arvalid[0]),
    .s0_axi_arready (s_arready[0]),
    .s0_axi_rid     (s_rid[0]),
    .s0_axi_rdata   (s_rdata[0]),
    .s0_axi_rresp   (s_rresp[0]),
    .s0_axi_rlast   (s_rlast[0]),
    .s0_axi_rvalid  (s_rvalid[0]),
    .s0_axi_rready  (s_rready[0]),
    .s1_axi_awid    (s_awid[1]),
    .s1_axi_awaddr  (s_awaddr[1]),
    .s1_axi_awlen   (s_awlen[1]),
    .s1_axi_awsize  (s_awsize[1]),
    .s1_axi_awburst (s_awburst[1]),
    .s1_axi_awlock  (s_awlock[1]),
    .s1_axi_awcache (s_awcache[1]),
    .s1_axi_awprot  (s_awprot[1]),
    .s1_axi_awqos   (s_awqos[1]),
    .s1_axi_awuser  (s_awuser[1]),
    .s1_axi_awvalid (s_awvalid[1]),
    .s1_axi_awready (s_awready[1]),
    .s1_axi_wdata   (s_wdata[1]),
    .s1_axi_wstrb   (s_wstrb[1]),
    .s1_axi_wlast   (s_wlast[1]),
    .s1_axi_wvalid  (s_wvalid[1]),
    .s1_axi_wready  (s_wready[1]),
    .s1_axi_bid     (s_bid[1]),
    .s1_axi_bresp   (s_bresp[1]),
    .s1_axi_bvalid  (s_bvalid[1]),
    .s1_axi_bready  (s_bready[1]),
    .s1_axi_arid    (s_arid[1]),
    .s1_axi_araddr  (s_araddr[1]),
    .s1_axi_arlen   (s_arlen[1]),
    .s1_axi_arsize  (s_arsize[1]),
    .s1_axi_arburst (s_arburst[1]),
    .s1_axi_arlock  (s_arlock[1]),
    .s1_axi_arcache (s_arcache[1]),
    .s1_axi_arprot  (s_arprot[1]),
    .s1_axi_arqos   (s_arqos[1]),
    .s1_axi_aruser  (s_aruser[1]),
    .s1_axi_arvalid (s_arvalid[1]),
    .s1_axi_arready (s_arready[1]),
    .s1_axi_rid     (s_rid[1]),
    .s1_axi_rdata   (s_rdata[1]),
    .s1_axi_rresp   (s_rresp[1]),
    .s1_axi_rlast   (s_rlast[1]),
    .s1_axi_rvalid  (s_rvalid[1]),
    .s1_axi_rready  (s_rready[1]),
    .s2_axi_awid    (s_awid[2]),
    .s2_axi_awaddr  (s_awaddr[2]),
    .s2_axi_awlen   (s_awlen[2]),
    .s2_axi_awsize  (s_awsize[2]),
    .s2_axi_awburst (s_awburst[2]),
    .s2_axi_awlock  (s_awlock[2]),
    .s2_axi_awcache (s_awcache[2]),
    .s2_axi_awprot  (s_awprot[2]),
    .s2_axi_awqos   (s_awqos[2]),
    .s2_axi_awuser  (s_awuser[2]),
    .s2_axi_awvalid (s_awvalid[2]),
    .s2_axi_awready (s_awready[2]),
    .s2_axi_wdata   (s_wdata[2]),
    .s2_axi_wstrb   (s_wstrb[2]),
    .s2_axi_wlast   (s_wlast[2]),
    .s2_axi_wvalid  (s_wvalid[2]),
    .s2_axi_wready  (s_wready[2]),
    .s2_axi_bid     (s_bid[2]),
    .s2_axi_bresp   (s_bresp[2]),
    .s2_axi_bvalid  (s_bvalid[2]),
    .s2_axi_bready  (s_bready[2]),
    .s2_axi_arid    (s_arid[2]),
    .s2_axi_araddr  (s_araddr[2]),
    .s2_axi_arlen   (s_arlen[2]),
    .s2_axi_arsize  (s_arsize[2]),
    .s2_axi_arburst (s_arburst[2]),
    .s2_axi_arlock  (s_arlock[2]),
    .s2_axi_arcache (s_arcache[2]),
    .s2_axi_arprot  (s_arprot[2]),
    .s2_axi_arqos   (s_arqos[2]),
    .s2_axi_aruser  (s_aruser[2]),
    .s2_axi_arvalid (s_arvalid[2]),
    .s2_axi_arready (s_arready[2]),
    .s2_axi_rid     (s_rid[2]),
    .s2_axi_rdata   (s_rdata[2]),
    .s2_axi_rresp   (s_rresp[2]),
    .s2_axi_rlast   (s_rlast[2]),
    .s2_axi_rvalid  (s_rvalid[2]),
    .s2_axi_rready  (s_rready[2]),
    .s3_axi_awid    (s_awid[3]),
    .s3_axi_awaddr  (s_awaddr[3]),
    .s3_axi_awlen   (s_awlen[3]),
    .s3_axi_awsize  (s_awsize[3]),
    .s3_axi_awburst (s_awburst[3]),
    .s3_axi_awlock  (s_awlock[3]),
    .s3_axi_awcache (s_awcache[3]),
    .s3_axi_awprot  (s_awprot[3]),
    .s3_axi_awqos   (s_awqos[3]),
    .s3_axi_awuser  (s_awuser[3]),
    .s3_axi_awvalid (s_awvalid[3]),
    .s3_axi_awready (s_awready[3]),
    .s3_axi_wdata   (s_wdata[3]),
    .s3_axi_wstrb   (s_wstrb[3]),
    .s3_axi_wlast   (s_wlast[3]),
    .s3_axi_wvalid  (s_wvalid[3]),
    .s3_axi_wready  (s_wready[3]),
    .s3_axi_bid     (s_bid[3]),
    .s3_axi_bresp   (s_bresp[3]),
    .s3_axi_bvalid  (s_bvalid[3]),
    .s3_axi_bready  (s_bready[3]),
    .s3_axi_arid    (s_arid[3]),
    .s3_axi_araddr  (s_araddr[3]),
    .s3_axi_arlen   (s_arlen[3]),
    .s3_axi_arsize  (s_arsize[3]),
    .s3_axi_arburst (s_arburst[3]),
    .s3_axi_arlock  (s_arlock[3]),
    .s3_axi_arcache (s_arcache[3]),
    .s3_axi_arprot  (s_arprot[3]),
    .s3_axi_arqos   (s_arqos[3]),
    .s3_axi_aruser  (s_aruser[3]),
    .s3_axi_arvalid (s_arvalid[3]),
    .s3_axi_arready (s_arready[3]),
    .s3_axi_rid     (s_rid[3]),
    .s3_axi_rdata   (s_rdata[3]),
    .s3_axi_rresp   (s_rresp[3]),
    .s3_axi_rlast   (s_rlast[3]),
    .s3_axi_rvalid  (s_rvalid[3]),
    .s3_axi_rready  (s_rready[3]),
    .m0_axi_awid    (m_awid[0]),
    .m0_axi_awaddr  (m_awaddr[0]),
    .m0_axi_awlen   (m_awlen[0]),
    .m0_axi_awsize  (m_awsize[0]),
    .m0_axi_awburst (m_awburst[0]),
    .m0_axi_awlock  (m_awlock[0]),
    .m0_axi_awcache (m_awcache[0]),
    .m0_axi_awprot  (m_awprot[0]),
    .m0_axi_awqos   (m_awqos[0]),
    .m0_axi_awvalid (m_awvalid[0]),
    .m0_axi_awready (m_awready[0]),
    .m0_axi_wdata   (m_wdata[0]),
    .m0_axi_wstrb   (m_wstrb[0]),
    .m0_axi_wlast   (m_wlast[0]),
    .m0_axi_wvalid  (m_wvalid[0]),
    .m0_axi_wready  (m_wready[0]),
    .m0_axi_bid     (m_bid[0]),
    .m0_axi_bresp   (m_bresp[0]),
    .m0_axi_bvalid  (m_bvalid[0]),
    .m0_axi_bready  (m_bready[0]),
    .m0_axi_arid    (m_arid[0]),
    .m0_axi_araddr  (m_araddr[0]),
    .m0_axi_arlen   (m_arlen[0]),
    .m0_axi_arsize  (m_arsize[0]),
    .m0_axi_arburst (m_arburst[0]),
    .m0_axi_arlock  (m_arlock[0]),
    .m0_axi_arcache (m_arcache[0]),
    .m0_axi_arprot  (m_arprot[0]),
    .m0_axi_arqos   (m_arqos[0]),
    .m0_axi_arvalid (m_arvalid[0]),
    .m0_axi_arready (m_arready[0]),
    .m0_axi_rid     (m_rid[0]),
    .m0_axi_rdata   (m_rdata[0]),
    .m0_axi_rresp   (m_rresp[0]),
    .m0_axi_rlast   (m_rlast[0]),
    .m0_axi_rvalid  (m_rvalid[0]),
    .m0_axi_rready  (m_rready[0]),
    .m1_axi_awid    (m_awid[1]),
    .m1_axi_awaddr  (m_awaddr[1]),
    .m1_axi_awlen   (m_awlen[1]),
    .m1_axi_awsize  (m_awsize[1]),
    .m1_axi_awburst (m_awburst[1]),
    .m1_axi_awlock  (m_awlock[1]),
    .m1_axi_awcache (m_awcache[1]),
    .m1_axi_awprot  (m_awprot[1]),
    .m1_axi_awqos   (m_awqos[1]),
    .m1_axi_awvalid (m_awvalid[1]),
    .m1_axi_awready (m_awready[1]),
    .m1_axi_wdata   (m_wdata[1]),
    .m1_axi_wstrb   (m_wstrb[1]),
    .m1_axi_wlast   (m_wlast[1]),
    .m1_axi_wvalid  (m_wvalid[1]),
    .m1_axi_wready  (m_wready[1]),
    .m1_axi_bid     (m_bid[1]),
    .m1_axi_bresp   (m_bresp[1]),
    .m1_axi_bvalid  (m_bvalid[1]),
    .m1_axi_bready  (m_bready[1]),
    .m1_axi_arid    (m_arid[1]),
    .m1_axi_araddr  (m_araddr[1]),
    .m1_axi_arlen   (m_arlen[1]),
    .m1_axi_arsize  (m_arsize[1]),
    .m1_axi_arburst (m_arburst[1]),
    .m1_axi_arlock  (m_arlock[1]),
    .m1_axi_arcache (m_arcache[1]),
    .m1_axi_arprot  (m_arprot[1]),
    .m1_axi_arqos   (m_arqos[1]),
    .m1_axi_arvalid (m_arvalid[1]),
    .m1_axi_arready (m_arready[1]),
    .m1_axi_rid     (m_rid[1]),
    .m1_axi_rdata   (m_rdata[1]),
    .m1_axi_rresp   (m_rresp[1]),
    .m1_axi_rlast   (m_rlast[1]),
    .m1_axi_rvalid  (m_rvalid[1]),
    .m1_axi_rready  (m_rready[1]),
    .m2_axi_awid    (m_awid[2]),
    .m2_axi_awaddr  (m_awaddr[2]),
    .m2_axi_awlen   (m_awlen[2]),
    .m2_axi_awsize  (m_awsize[2]),
    .m2_axi_awburst (m_awburst[2]),
    .m2_axi_awlock  (m_awlock[2]),
    .m2_axi_awcache (m_awcache[2]),
    .m2_axi_awprot  (m_awprot[2]),
    .m2_axi_awqos   (m_awqos[2]),
    .m2_axi_awvalid (m_awvalid[2]),
    .m2_axi_awready (m_awready[2]),
    .m2_axi_wdata   (m_wdata[2]),
    .m2_axi_wstrb   (m_wstrb[2]),
    .m2_axi_wlast   (m_wlast[2]),
    .m2_axi_wvalid  (m_wvalid[2]),
    .m2_axi_wready  (m_wready[2]),
    .m2_axi_bid     (m_bid[2]),
    .m2_axi_bresp   (m_bresp[2]),
    .m2_axi_bvalid  (m_bvalid[2]),
    .m2_axi_bready  (m_bready[2]),
    .m2_axi_arid    (m_arid[2]),
    .m2_axi_araddr  (m_araddr[2]),
    .m2_axi_arlen   (m_arlen[2]),
    .m2_axi_arsize  (m_arsize[2]),
    .m2_axi_arburst (m_arburst[2]),
    .m2_axi_arlock  (m_arlock[2]),
    .m2_axi_arcache (m_arcache[2]),
    .m2_axi_arprot  (m_arprot[2]),
    .m2_axi_arqos   (m_arqos[2]),
    .m2_axi_arvalid (m_arvalid[2]),
    .m2_axi_arready (m_arready[2]),
    .m2_axi_rid     (m_rid[2]),
    .m2_axi_rdata   (m_rdata[2]),
    .m2_axi_rresp   (m_rresp[2]),
    .m2_axi_rlast   (m_rlast[2]),
    .m2_axi_rvalid  (m_rvalid[2]),
    .m2_axi_rready  (m_rready[2]),
    .m3_axi_awid    (m_awid[3]),
    .m3_axi_awaddr  (m_awaddr[3]),
    .m3_axi_awlen   (m_awlen[3]),
    .m3_axi_awsize  (m_awsize[3]),
    .m3_axi_awburst (m_awburst[3]),
    .m3_axi_awlock  (m_awlock[3]),
    .m3_axi_awcache (m_awcache[3]),
    .m3_axi_awprot  (m_awprot[3]),
    .m3_axi_awqos   (m_awqos[3]),
    .m3_axi_awvalid (m_awvalid[3]),
    .m3_axi_awready (m_awready[3]),
    .m3_axi_wdata   (m_wdata[3]),
    .m3_axi_wstrb   (m_wstrb[3]),
    .m3_axi_wlast   (m_wlast[3]),
    .m3_axi_wvalid  (m_wvalid[3]),
    .m3_axi_wready  (m_wready[3]),
    .m3_axi_bid     (m_bid[3]),
    .m3_axi_bresp   (m_bresp[3]),
    .m3_axi_bvalid  (m_bvalid[3]),
    .m3_axi_bready  (m_bready[3]),
    .m3_axi_arid    (m_arid[3]),
    .m3_axi_araddr  (m_araddr[3]),
    .m3_axi_arlen   (m_arlen[3]),
    .m3_axi_arsize  (m_arsize[3]),
    .m3_axi_arburst (m_arburst[3]),
    .m3_axi_arlock  (m_arlock[3]),
    .m3_axi_arcache (m_arcache[3]),
    .m3_axi_arprot  (m_arprot[3]),
    .m3_axi_arqos   (m_arqos[3]),
    .m3_axi_arvalid (m_arvalid[3]),
    .m3_axi_arready (m_arready[3]),
    .m3_axi_rid     (m_rid[3]),
    .m3_axi_rdata   (m_rdata[3]),
    .m3_axi_rresp   (m_rresp[3]),
    .m3_axi_rlast   (m_rlast[3]),
    .m3_axi_rvalid  (m_rvalid[3]),
    .m3_axi_rready  (m_rready[3]),
    .w_axi_awid     (w_awid),
    .w_axi_awaddr   (w_awaddr),
    .w_axi_awlen    (w_awlen),
    .w_axi_awsize   (w_awsize),
    .w_axi_awburst  (w_awburst),
    .w_axi_awlock   (w_awlock),
    .w_axi_awcache  (w_awcache),
    .w_axi_awprot   (w_awprot),
    .w_axi_awqos    (w_awqos),
    .w_axi_awvalid  (w_awvalid),
    .w_axi_awready  (w_awready),
    .w_axi_wdata    (w_wdata),
    .w_axi_wstrb    (w_wstrb),
    .w_axi_wlast    (w_wlast),
    .w_axi_wvalid   (w_wvalid),
    .w_axi_wready   (w_wready),
    .w_axi_bid      (w_bid),
    .w_axi_bresp    (w_bresp),
    .w_axi_bvalid   (w_bvalid),
    .w_axi_bready   (w_bready),
    .w_axi_arid     (w_arid),
    .w_axi_araddr   (w_araddr),
    .w_axi_arlen    (w_arlen),
    .w_axi_arsize   (w_arsize),
    .w_axi_arburst  (w_arburst),
    .w_axi_arlock   (w_arlock),
    .w_axi_arcache  (w_arcache),
    .w_axi_arprot   (w_arprot),
    .w_axi_arqos    (w_arqos),
    .w_axi_arvalid  (w_arvalid),
    .w_axi_arready  (w_arready),
    .w_axi_rid      (w_rid),
    .w_axi_rdata    (w_rdata),
    .w_axi_rresp    (w_rresp),
    .w_axi_rlast    (w_rlast),
    .w_axi_rvalid   (w_rvalid),
    .w_axi_rready   (w_rready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq         (irq)
  );

  for (genvar k = 0; k < UNITS; k++) begin : g_unit
    axi_master_model #(.UNIT(k)) u_master (
      .clk     (clk),
      .rst_n   (rst_n),
      .awid    (s_awid[k]),
      .awaddr  (s_awaddr[k]),
      .awlen   (s_awlen[k]),
      .awsize  (s_awsize[k]),
      .awburst (s_awburst[k]),
      .awlock  (s_awlock[k]),
      .awcache (s_awcache[k]),
      .awprot  (s_awprot[k]),
      .awqos   (s_awqos[k]),
      .awuser  (s_awuser[k]),
      .awvalid (s_awvalid[k]),
      .awready (s_awready[k]),
      .wdata   (s_wdata[k]),
      .wstrb   (s_wstrb[k]),
      .wlast   (s_wlast[k]),
      .wvalid  (s_wvalid[k]),
      .wready  (s_wready[k]),
      .bid     (s_bid[k]),
      .bresp   (s_bresp[k]),
      .bvalid  (s_bvalid[k]),
      .bready  (s_bready[k]),
      .arid    (s_arid[k]),
      .araddr  (s_araddr[k]),
      .arlen   (s_arlen[k]),
      .arsize  (s_arsize[k]),
      .arburst (s_arburst[k]),
      .arlock  (s_arlock[k]),
      .arcache (s_arcache[k]),
      .arprot  (s_arprot[k]),
      .arqos   (s_arqos[k]),
      .aruser  (s_aruser[k]),
      .arvalid (s_arvalid[k]),
      .arready (s_arready[k]),
      .rid     (s_rid[k]),
      .rdata   (s_rdata[k]),
      .rresp   (s_rresp[k]),
      .rlast   (s_rlast[k]),
      .rvalid  (s_rvalid[k]),
      .rready  (s_rready[k])
    );

    axi_memory_model #(.UNIT(k)) u_memory (
      .clk     (clk),
      .rst_n   (rst_n),
      .awid    (m_awid[k]),
      .awaddr  (m_awaddr[k]),
      .awlen   (m_awlen[k]),
      .awsize  (m_awsize[k]),
      .awburst (m_awburst[k]),
      .awlock  (m_awlock[k]),
      .awcache (m_awcache[k]),
      .awprot  (m_awprot[k]),
      .awqos   (m_awqos[k]),
      .awvalid (m_awvalid[k]),
      .awready (m_awready[k]),
      .wdata   (m_wdata[k]),
      .wstrb   (m_wstrb[k]),
      .wlast   (m_wlast[k]),
      .wvalid  (m_wvalid[k]),
      .wready  (m_wready[k]),
      .bid     (m_bid[k]),
      .bresp   (m_bresp[k]),
      .bvalid  (m_bvalid[k]),
      .bready  (m_bready[k]),
      .arid    (m_arid[k]),
      .araddr  (m_araddr[k]),
      .arlen   (m_arlen[k]),
      .arsize  (m_arsize[k]),
      .arburst (m_arburst[k]),
      .arlock  (m_arlock[k]),
      .arcache (m_arcache[k]),
      .arprot  (m_arprot[k]),
      .arqos   (m_arqos[k]),
      .arvalid (m_arvalid[k]),
      .arready (m_arready[k]),
      .rid     (m_rid[k]),
      .rdata   (m_rdata[k]),
      .rresp   (m_rresp[k]),
      .rlast   (m_rlast[k]),
      .rvalid  (m_rvalid[k]),
      .rready  (m_rready[k])
    );

    axi_protocol_check #(.NAME(NAMES_S[k]), .ID_WIDTH(8), .ADDR_WIDTH(39), .USER_WIDTH(9)) u_check_s (
      .clk     (clk),
      .rst_n   (rst_n),
      .awid    (s_awid[k]),
      .awaddr  (s_awaddr[k]),
      .awlen   (s_awlen[k]),
      .awsize  (s_awsize[k]),
      .awburst (s_awburst[k]),
      .awlock  (s_awlock[k]),
      .awcache (s_awcache[k]),
      .awprot  (s_awprot[k]),
      .awqos   (s_awqos[k]),
      .awuser  (s_awuser[k]),
      .awvalid (s_awvalid[k]),
      .awready (s_awready[k]),
      .wdata   (s_wdata[k]),
      .wstrb   (s_wstrb[k]),
      .wlast   (s_wlast[k]),
      .wvalid  (s_wvalid[k]),
      .wready  (s_wready[k]),
      .bid     (s_bid[k]),
      .bresp   (s_bresp[k]),
      .bvalid  (s_bvalid[k]),
      .bready  (s_bready[k]),
      .arid    (s_arid[k]),
      .araddr  (s_araddr[k]),
      .arlen   (s_arlen[k]),
      .arsize  (s_arsize[k]),
      .arburst (s_arburst[k]),
      .arlock  (s_arlock[k]),
      .arcache (s_arcache[k]),
      .arprot  (s_arprot[k]),
      .arqos   (s_arqos[k]),
      .aruser  (s_aruser[k]),
      .arvalid (s_arvalid[k]),
      .arready (s_arready[k]),
      .rid     (s_rid[k]),
      .rdata   (s_rdata[k]),
      .rresp   (s_rresp[k]),
      .rlast   (s_rlast[k]),
      .rvalid  (s_rvalid[k]),
      .rready  (s_rready[k])
    );

    axi_protocol_check #(.NAME(NAMES_M[k]), .ID_WIDTH(8), .ADDR_WIDTH(40), .USER_WIDTH(1)) u_check_m (
      .clk     (clk),
      .rst_n   (rst_n),
      .awid    (m_awid[k]),
      .awaddr  (m_awaddr[k]),
      .awlen   (m_awlen[k]),
      .awsize  (m_awsize[k]),
      .awburst (m_awburst[k]),
      .awlock  (m_awlock[k]),
      .awcache (m_awcache[k]),
      .awprot  (m_awprot[k]),
      .awqos   (m_awqos[k]),
      .awuser  (1'b0),
      .awvalid (m_awvalid[k]),
      .awready (m_awready[k]),
      .wdata   (m_wdata[k]),
      .wstrb   (m_wstrb[k]),
      .wlast   (m_wlast[k]),
      .wvalid  (m_wvalid[k]),
      .wready  (m_wready[k]),
      .bid     (m_bid[k]),
      .bresp   (m_bresp[k]),
      .bvalid  (m_bvalid[k]),
      .bready  (m_bready[k]),
      .arid    (m_arid[k]),
      .araddr  (m_araddr[k]),
      .arlen   (m_arlen[k]),
      .arsize  (m_arsize[k]),
      .arburst (m_arburst[k]),
      .arlock  (m_arlock[k]),
      .arcache (m_arcache[k]),
      .arprot  (m_arprot[k]),
      .arqos   (m_arqos[k]),
      .aruser  (1'b0),
      .arvalid (m_arvalid[k]),
      .arready (m_arready[k]),
      .rid     (m_rid[k]),
      .rdata   (m_rdata[k]),
      .rresp   (m_rresp[k]),
      .rlast   (m_rlast[k]),
      .rvalid  (m_rvalid[k]),
      .rready  (m_rready[k])
    );
  end

  walk_memory_model u_walk (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (w_awid),
    .awaddr  (w_awaddr),
    .awlen   (w_awlen),
    .awsize  (w_awsize),
    .awburst (w_awburst),
    .awlock  (w_awlock),
    .awcache (w_awcache),
    .awprot  (w_awprot),
    .awqos   (w_awqos),
    .awvalid (w_awvalid),
    .awready (w_awready),
    .wdata   (w_wdata),
    .wstrb   (w_wstrb),
    .wlast   (w_wlast),
    .wvalid  (w_wvalid),
    .wready  (w_wready),
    .bid     (w_bid),
    .bresp   (w_bresp),
    .bvalid  (w_bvalid),
    .bready  (w_bready),
    .arid    (w_arid),
    .araddr  (w_araddr),
    .arlen   (w_arlen),
    .arsize  (w_arsize),
    .arburst (w_arburst),
    .arlock  (w_arlock),
    .arcache (w_arcache),
    .arprot  (w_arprot),
    .arqos   (w_arqos),
    .arvalid (w_arvalid),
    .arready (w_arready),
    .rid     (w_rid),
    .rdata   (w_rdata),
    .rresp   (w_rresp),
    .rlast   (w_rlast),
    .rvalid  (w_rvalid),
    .rready  (w_rready)
  );

  axi_protocol_check #(.NAME("w_axi"), .ID_WIDTH(4), .ADDR_WIDTH(40), .USER_WIDTH(1)) u_check_w (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (w_awid),
    .awaddr  (w_awaddr),
    .awlen   (w_awlen),
    .awsize  (w_awsize),
    .awburst (w_awburst),
    .awlock  (w_awlock),
    .awcache (w_awcache),
    .awprot  (w_awprot),
    .awqos   (w_awqos),
    .awuser  (1'b0),
    .awvalid (w_awvalid),
    .awready (w_awready),
    .wdata   (w_wdata),
    .wstrb   (w_wstrb),
    .wlast   (w_wlast),
    .wvalid  (w_wvalid),
    .wready  (w_wready),
    .bid     (w_bid),
    .bresp   (w_bresp),
    .bvalid  (w_bvalid),
    .bready  (w_bready),
    .arid    (w_arid),
    .araddr  (w_araddr),
    .arlen   (w_arlen),
    .arsize  (w_arsize),
    .arburst (w_arburst),
    .arlock  (w_arlock),
    .arcache (w_arcache),
    .arprot  (w_arprot),
    .arqos   (w_arqos),
    .aruser  (1'b0),
    .arvalid (w_arvalid),
    .arready (w_arready),
    .rid     (w_rid),
    .rdata   (w_rdata),
    .rresp   (w_rresp),
    .rlast   (w_rlast),
    .rvalid  (w_rvalid),
    .rready  (w_rready)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.695;
    forever begin
      #(clk_period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    #1ps;
    #(pclk_phase_ns * 1ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0 * 1ns);
      pclk = ~pclk;
    end
  end

  always @(negedge clk)
    cycle++;

  // the APB master is reset with presetn
  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // ports in reset, and acceptance while disabled
  bit accept_allowed = 1'b0;
  int reset_edges = 0;
  int apb_reset_edges = 0;
  int apb_release_edges = 0;

  // outputs are judged only once the asynchronous reset has acted
  always @(posedge clk)
    reset_edges <= rst_n ? 0 : reset_edges + 1;

  always @(posedge pclk)
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;

  always @(posedge pclk)
    apb_release_edges <= presetn ? apb_release_edges + 1 : 0;

  always @(posedge clk) begin
    if (!rst_n && (reset_edges > 0 || cycle > 8)) begin
      for (int k = 0; k < UNITS; k++) begin
        if (s_awready[k] || s_wready[k] || s_arready[k] || s_bvalid[k] || s_rvalid[k])
          fail($sformatf("s%0d_axi_ ready or response valid high while rst_n is low", k));
        if (m_awvalid[k] || m_wvalid[k] || m_arvalid[k] || m_bready[k] || m_rready[k])
          fail($sformatf("m%0d_axi_ valid or response ready high while rst_n is low", k));
      end
      if (w_awvalid || w_wvalid || w_arvalid || w_bready || w_rready)
        fail("w_axi_ valid or response ready high while rst_n is low");
      if (irq)
        fail("irq high while rst_n is low");
    end else
      for (int k = 0; k < UNITS; k++)
        if (!accept_allowed && ((s_arvalid[k] && s_arready[k]) || (s_awvalid[k] && s_awready[k])))
          fail($sformatf("s%0d_axi_ accepted a request while CTRL.ENABLE is 0", k));
  end

  always @(posedge pclk)
    if (!presetn && (apb_reset_edges > 0 || cycle > 8) && apb_pready)
      fail("apb_pready high while presetn is low");

  always @(posedge clk)
    if (rst_n && cycle % 64 == 0)
      check_timeouts();

  // APB master
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                              output bit [31:0] rdata, output bit error, output bit cut, output int waits);
    int limit;
    rdata = 0;
    error = 0;
    cut = 0;
    waits = 0;
    @(posedge pclk);
    while (!presetn)
      @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    apb_pstrb <= write ? strobe : 4'h0;
    apb_pprot <= 3'(random32());
    @(posedge pclk);
    if (!presetn) begin
      cut = 1;
      return;
    end
    apb_penable <= 1'b1;

    // an access that starts while the APB end leaves reset counts its bound from then
    limit = APB_WAIT_LIMIT;
    if (apb_release_edges < APB_RELEASE_CYCLES)
      limit += APB_RELEASE_CYCLES - apb_release_edges;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        cut = 1;
        return;
      end
      waits++;
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (waits == limit + 1)
        fail($sformatf("apb_pready not within %0d pclk cycles of the access phase (%s %03h)",
                       limit, write ? "write" : "read", addr));
      if (waits > 64) begin
        cut = 1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe = 4'hf,
                           input bit expect_error = 1'b0);
    bit [31:0] rdata;
    bit error;
    bit cut;
    int waits;
    if (addr == REG_CTRL && strobe[0] && data[0])
      accept_allowed = 1'b1;
    if (addr == REG_FQ_CONS && strobe[0])
      ring_consume(int'(data[7:0]));
    if (addr == REG_FQ_SIZE && strobe[0])
      ring_resize(int'(data[3:0]));
    apb_transfer(1'b1, addr, data, strobe, rdata, error, cut, waits);
    if (cut)
      fail($sformatf("APB write %03h did not complete", addr));
    else if (error != expect_error)
      fail($sformatf("APB write %03h = %08h: pslverr %0d, expected %0d", addr, data, error, expect_error));
    if (addr == REG_CTRL && strobe[0] && !data[0]) begin
      repeat (2) @(posedge clk);
      accept_allowed = 1'b0;
    end
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit cut;
    int waits;
    apb_transfer(1'b0, addr, 32'h0, 4'h0, data, error, cut, waits);
    if (cut)
      fail($sformatf("APB read %03h did not complete", addr));
    else if (error != expect_error)
      fail($sformatf("APB read %03h: pslverr %0d, expected %0d", addr, error, expect_error));
    else if (addr == REG_FQ_PROD && int'(data) >= fq_entries)
      fail($sformatf("FQ_PROD reads %0d, outside a ring of %0d records", data, fq_entries));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, value, expected, mask));
  endtask

  // tables
  bit [8:0]  unit_stream   [UNITS] = '{9'h010, 9'h011, 9'h012, 9'h013};
  bit [15:0] unit_asid     [UNITS] = '{16'h0100, 16'h0101, 16'h0102, 16'h0103};
  bit [8:0]  shared_stream [UNITS] = '{9'h020, 9'h021, 9'h022, 9'h023};
  bit [8:0]  alias_stream  [2]     = '{9'h040, 9'h140};
  bit [15:0] alias_asid    [2]     = '{16'h0300, 16'h0301};
  localparam bit [15:0] SHARED_ASID = 16'h0200;
  localparam bit [8:0]  UNCONFIGURED_STREAM = 9'h1ff;
  bit [27:0] unit_table [UNITS];
  bit [27:0] alias_table [2];
  bit [27:0] shared_table;

  function automatic bit [26:0] vpn_of(int region, int index);
    return {9'(region), 18'(index)};
  endfunction

  function automatic bit [27:0] ppn_for(bit [15:0] asid, bit [26:0] vpn, int version);
    return {4'h2, asid[3:0], 4'(version), vpn[15:0] ^ {vpn[24:18], 9'b0}};
  endfunction

  function automatic bit [38:0] page_addr(bit [26:0] vpn, int offset = 0);
    return {vpn, 12'(offset)};
  endfunction

  function automatic void map(bit [27:0] table_ppn, bit [15:0] asid, bit [26:0] vpn,
                              bit [3:0] perm = PERM_ALL, int version = 0);
    model.map_page(table_ppn, vpn, ppn_for(asid, vpn, version), perm, cycle);
  endfunction

  function automatic void build_world();
    for (int k = 0; k < UNITS; k++) begin
      unit_table[k] = model.new_table();
      model.set_stream(unit_stream[k], 1'b1, unit_asid[k], unit_table[k], cycle);
    end
    shared_table = model.new_table();
    for (int k = 0; k < UNITS; k++)
      model.set_stream(shared_stream[k], 1'b1, SHARED_ASID, shared_table, cycle);
    for (int i = 0; i < 2; i++) begin
      alias_table[i] = model.new_table();
      model.set_stream(alias_stream[i], 1'b1, alias_asid[i], alias_table[i], cycle);
    end
  endfunction

  // requests
  function automatic int random_offset(bit [7:0] len, bit [2:0] size);
    int bytes = 1 << size;
    int slots = 4096 / bytes - (int'(len) + 1);
    return random_range(0, slots) * bytes;
  endfunction

  function automatic axi_txn request(int unit, bit write, bit [8:0] stream, bit [38:0] addr, bit [7:0] id,
                                     bit [7:0] len = 0, bit [2:0] prot = 3'b001, longint start = 0);
    axi_txn txn = make_txn(unit, write, stream, addr, id, len, prot);
    if (start > cycle)
      txn.start_cycle = start;
    send(txn);
    return txn;
  endfunction

  function automatic axi_txn random_request(int unit, bit write, bit [8:0] stream, bit [26:0] vpn, bit [7:0] id,
                                            longint start = 0, int max_len = 3);
    bit [7:0] len = chance(60) ? 8'd0 : 8'(random_range(1, max_len));
    bit [2:0] size = chance(80) ? 3'd3 : 3'(random_range(0, 3));
    return request(unit, write, stream, page_addr(vpn, random_offset(len, size)), id, len, 3'b001, start);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(axi_txn txn, int limit = 3000);
    int waited = 0;
    while (!txn.done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!txn.done)
      fail($sformatf("%s not done after %0d cycles", txn_text(txn), limit));
  endtask

  function automatic bit models_idle();
    for (int k = 0; k < UNITS; k++)
      if (slave_reads_pending[k] != 0 || slave_writes_pending[k] != 0)
        return 1'b0;
    return open_count() == 0;
  endfunction

  task automatic wait_quiet(int limit = 4000);
    int waited = 0;
    while (!models_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!models_idle())
      fail($sformatf("traffic not finished after %0d cycles (%0d transactions open)", limit, open_count()));
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_walk_read(bit [39:0] addr, int limit = 300);
    for (int waited = 0; waited < limit && !walk_hold_seen.exists(addr); waited++)
      @(posedge clk);
    if (!walk_hold_seen.exists(addr))
      fail($sformatf("walk read of %010h not seen on w_axi_ within %0d cycles", addr, limit));
    walk_hold_seen.delete(addr);
  endtask

  function automatic int walked(bit [39:0] addr);
    return walk_reads.exists(addr) ? walk_reads[addr] : 0;
  endfunction

  function automatic void expect_page(axi_txn txn, bit [27:0] ppn);
    txn.expect_ppn_valid = 1'b1;
    txn.expect_ppn = ppn;
  endfunction

  function automatic void uncontended();
    for (int k = 0; k < UNITS; k++) begin
      slave_ready_pct[k] = 100;
      master_ready_pct[k] = 100;
    end
    slave_latency_min = 1;
    slave_latency_max = 6;
  endfunction

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    accept_allowed = 1'b0;
    drop_traffic();
    records.delete();
    ring_restart();
    model.note_reset(cycle);
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    presetn = 1'b0;
    #(length_ns * 1ns);
    presetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    bit error;
    bit cut;
    int waits;
    int tries = 0;
    do begin
      apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0, status, error, cut, waits);
      tries++;
    end while ((error || cut || status[1]) && tries < 200);
    if (error || cut || status[1])
      fail($sformatf("clear sequencer still busy (STATUS %08h pslverr %0d)", status, error));
  endtask

  task automatic expect_idle(string when, int limit = 400);
    bit [31:0] status;
    longint deadline = cycle + limit;
    do
      reg_read(REG_STATUS, status);
    while (!status[0] && cycle < deadline);
    if (!status[0])
      fail($sformatf("STATUS.IDLE still 0 %0d cycles %s (STATUS %08h)", limit, when, status));
  endtask

  task automatic configure(int fq_size_field = 4, bit irq_enable = 1'b1);
    wait_core_ready();
    fq_base = FQ_BASE;
    fq_entries = fq_entries_of(fq_size_field);
    ring_restart();
    reg_write(REG_STRTAB_BASE_LO, STRTAB_BASE[31:0]);
    reg_write(REG_STRTAB_BASE_HI, 32'(STRTAB_BASE[39:32]));
    reg_write(REG_FQ_BASE_LO, FQ_BASE[31:0]);
    reg_write(REG_FQ_BASE_HI, 32'(FQ_BASE[39:32]));
    reg_write(REG_FQ_SIZE, 32'(fq_size_field));
    reg_write(REG_FQ_CONS, 32'h0);
    reg_write(REG_CTRL, {30'b0, irq_enable, 1'b1});
  endtask

  task automatic start_block(int fq_size_field = 4, bit setup_registers = 1'b1);
    rst_n = 1'b0;
    presetn = 1'b0;
    #((RESET_MIN_NS + 20.0) * 1ns);
    #(random_range(0, 20000) * 1ps);
    presetn = 1'b1;
    #(random_range(0, 20000) * 1ps);
    rst_n = 1'b1;
    model.note_reset(cycle);
    if (setup_registers)
      configure(fq_size_field);
  endtask

  // invalidation
  longint    inv_start_cycle = 0;
  int        inv_kind = 0;
  bit [15:0] inv_asid = '0;
  bit [26:0] inv_vpn = '0;

  task automatic invalidation_start(int kind, bit [15:0] asid = 0, bit [26:0] vpn = 0);
    inv_kind = kind;
    inv_asid = asid;
    inv_vpn = vpn;
    reg_write(REG_INV_ASID, 32'(asid));
    reg_write(REG_INV_VPN, 32'(vpn));
    inv_start_cycle = cycle;
    reg_write(REG_INV_CMD, 32'(kind));
  endtask

  task automatic invalidation_wait(int limit = 4000);
    bit [31:0] status;
    longint deadline = cycle + limit;
    do
      reg_read(REG_INV_STATUS, status);
    while ((!status[0] || status[1]) && cycle < deadline);
    if (!status[0] || status[1]) begin
      fail($sformatf("invalidation type %0d not done after %0d cycles (INV_STATUS %08h)", inv_kind, limit, status));
      return;
    end
    model.note_invalidation(inv_start_cycle, cycle, inv_kind, inv_asid, inv_vpn);

    // nothing translated before the start may still be outstanding downstream
    for (int k = 0; k < UNITS; k++) begin
      foreach (reads_open[k][i])
        if (reads_open[k][i].issued && !reads_open[k][i].downstream_done && reads_open[k][i].issue_cycle < inv_start_cycle)
          fail($sformatf("%s issued before the invalidation is still outstanding downstream at DONE", txn_text(reads_open[k][i])));
      foreach (writes_open[k][i])
        if (writes_open[k][i].issued && !writes_open[k][i].downstream_done && writes_open[k][i].issue_cycle < inv_start_cycle)
          fail($sformatf("%s issued before the invalidation is still outstanding downstream at DONE", txn_text(writes_open[k][i])));
    end
  endtask

  task automatic invalidate(int kind, bit [15:0] asid = 0, bit [26:0] vpn = 0);
    invalidation_start(kind, asid, vpn);
    invalidation_wait();
  endtask

  // fault queue
  // FQ_PROD is sampled somewhere inside the transfer, so it may lag the records seen by its end
  task automatic consume_ring();
    bit [31:0] prod;
    int written = ring_writes;
    int lag;
    reg_read(REG_FQ_PROD, prod);
    lag = (fq_prod - int'(prod[7:0]) + fq_entries) % fq_entries;
    if (lag > ring_writes - written)
      fail($sformatf("FQ_PROD reads %0d, %0d records were written", prod[7:0], fq_prod));
    for (int slot = fq_cons % fq_entries; slot != int'(prod[7:0]) % fq_entries; slot = (slot + 1) % fq_entries)
      if (!ring_fresh.exists(slot)) begin
        fail($sformatf("FQ_PROD reads %0d, past slot %0d, which holds no record written since FQ_CONS last passed it",
                       prod[7:0], slot));
        break;
      end
    reg_write(REG_FQ_CONS, prod);
  endtask

  task automatic check_irq(bit expected);
    wait_cycles(24);
    if (irq !== expected)
      fail($sformatf("irq is %0d, expected %0d", irq, expected));
  endtask

  function automatic fault_record_t expected_record(axi_txn txn, int code);
    fault_record_t expected;
    expected.addr = txn.addr;
    expected.stream = txn.stream;
    expected.unit = 2'(txn.unit);
    expected.write = txn.write;
    expected.id = txn.id;
    expected.prot = txn.prot;
    expected.code = 4'(code);
    return expected;
  endfunction

  task automatic expect_record(axi_txn txn, int code);
    fault_record_t expected = expected_record(txn, code);
    int waited = 0;
    wait_done(txn);
    while (records.size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!txn.local_error)
      fail($sformatf("%s was not answered with a local SLVERR (fault code %0d expected)", txn_text(txn), code));
    if (records.size() != 1)
      fail($sformatf("%0d fault records for %s, expected one", records.size(), txn_text(txn)));
    else if (record_word1(records[0]) != record_word1(expected) || record_word0(records[0]) != record_word0(expected))
      fail($sformatf("fault record %s, expected %s", record_text(records[0]), record_text(expected)));
    reconcile_faults(1'b1);
  endtask

  task automatic expect_slot(int slot, axi_txn txn, int code);
    fault_record_t expected = expected_record(txn, code);
    bit clean;
    if (!ring_fresh.exists(slot))
      fail($sformatf("ring slot %0d holds no new record, expected %s", slot, record_text(expected)));
    else if (ring_word0[slot] != record_word0(expected) || ring_word1[slot] != record_word1(expected))
      fail($sformatf("ring slot %0d holds %s, expected %s", slot,
                     record_text(decode_record(ring_word0[slot], ring_word1[slot], clean)), record_text(expected)));
  endtask

  // end of a run
  task automatic finish_checks(int limit = 4000);
    bit [31:0] value;
    bit [31:0] ctrl;
    int waited = 0;
    wait_quiet(limit);
    wait_cycles(20);
    for (int k = 0; k < UNITS; k++)
      if (slave_w_beats_queued[k] != 0)
        fail($sformatf("m%0d_axi_ carried %0d W beats with no write address", k, slave_w_beats_queued[k]));
    do begin
      reg_read(REG_STATUS, value);
      waited++;
    end while (!value[0] && waited < 50);
    if (!value[0])
      fail($sformatf("STATUS.IDLE not set at the end of traffic (STATUS %08h)", value));
    reg_read(REG_FQ_PROD, value);
    if (int'(value[7:0]) != fq_prod)
      fail($sformatf("FQ_PROD reads %0d, %0d records were written", value[7:0], fq_prod));
    reg_read(REG_FQ_STATUS, value);
    reconcile_faults(!value[0]);
    reg_read(REG_CTRL, ctrl);
    check_irq(fq_irq(ctrl[1], fq_prod, fq_cons, fq_entries, value[0], value[1]));
  endtask

  // sustained micro-TLB hits on all four units
  task automatic test_workload();
    localparam int PAGES = 8;
    localparam int LOAD = 700;
    localparam int WINDOW = 1000;
    bit [26:0] pages [UNITS][PAGES];
    int unsigned first_count [UNITS];
    longint from_cycle;
    real from_ns;
    real lowest;

    start_block();
    for (int k = 0; k < UNITS; k++)
      for (int p = 0; p < PAGES; p++) begin
        pages[k][p] = vpn_of(1 + k, 5 + 37 * p);
        map(unit_table[k], unit_asid[k], pages[k][p]);
      end

    // warm-up fills every micro-TLB
    for (int k = 0; k < UNITS; k++)
      for (int p = 0; p < PAGES; p++)
        void'(request(k, 1'b0, unit_stream[k], page_addr(pages[k][p]), 8'(p)));
    wait_quiet();

    slave_latency_min = 1;
    slave_latency_max = 4;
    for (int n = 0; n < LOAD; n++)
      for (int k = 0; k < UNITS; k++) begin
        void'(random_request(k, 1'b0, unit_stream[k], pages[k][random_range(0, PAGES - 1)], 8'(random_range(0, 3)), 0, 1));
        void'(random_request(k, 1'b1, unit_stream[k], pages[k][random_range(0, PAGES - 1)], 8'(random_range(4, 7)), 0, 1));
      end

    from_cycle = cycle + 100;
    wait_until(from_cycle);
    from_ns = $realtime / 1ns;
    for (int k = 0; k < UNITS; k++)
      first_count[k] = issue_count[k];
    wait_until(from_cycle + WINDOW);
    lowest = 2.0;
    for (int k = 0; k < UNITS; k++) begin
      real rate = real'(issue_count[k] - first_count[k]) / real'(WINDOW);
      note($sformatf("unit %0d: %0.3f translations per cycle", k, rate));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE hit_translations_per_cycle %0.3f", lowest);
    $display("FIGURE workload_from_ns %0d", longint'(from_ns));
    $display("FIGURE workload_to_ns %0d", longint'($realtime / 1ns));
    finish_checks();
  endtask

  // register behaviour
  task automatic check_registers();
    bit [11:0] rw_addr [8] = '{REG_STRTAB_BASE_LO, REG_STRTAB_BASE_HI, REG_FQ_BASE_LO, REG_FQ_BASE_HI,
                               REG_FQ_SIZE, REG_FQ_CONS, REG_INV_ASID, REG_INV_VPN};
    bit [31:0] rw_mask [8] = '{32'hffff_f000, 32'h0000_00ff, 32'hffff_f000, 32'h0000_00ff,
                               32'h0000_000f, 32'h0000_00ff, 32'h0000_ffff, 32'h07ff_ffff};
    bit [11:0] all_addr [13] = '{REG_CTRL, REG_STATUS, REG_STRTAB_BASE_LO, REG_STRTAB_BASE_HI, REG_FQ_BASE_LO,
                                 REG_FQ_BASE_HI, REG_FQ_SIZE, REG_FQ_PROD, REG_FQ_CONS, REG_FQ_STATUS,
                                 REG_INV_CMD, REG_INV_ASID, REG_INV_VPN};
    bit [11:0] unlisted [6] = '{12'h008, 12'h00c, 12'h038, 12'h050, 12'h100, 12'hffc};
    bit [31:0] value;

    // reset values
    foreach (all_addr[i])
      if (all_addr[i] != REG_STATUS)
        reg_expect(all_addr[i], 32'h0);
    reg_expect(REG_INV_STATUS, 32'h0);

    // writable bits and byte strobes
    foreach (rw_addr[i]) begin
      reg_write(rw_addr[i], 32'hffff_ffff);
      reg_expect(rw_addr[i], rw_mask[i]);
      reg_write(rw_addr[i], 32'h0);
      reg_write(rw_addr[i], 32'h5a5a_5a5a, 4'b0101);
      reg_expect(rw_addr[i], 32'h005a_005a & rw_mask[i]);
      reg_write(rw_addr[i], 32'ha5a5_a5a5, 4'b1010);
      reg_expect(rw_addr[i], 32'ha55a_a55a & rw_mask[i]);
      reg_write(rw_addr[i], 32'h0);
    end

    // address bits 1:0 are ignored
    reg_write(REG_INV_ASID | 12'h3, 32'h0000_1234);
    reg_expect(REG_INV_ASID | 12'h2, 32'h0000_1234);
    reg_write(REG_INV_ASID, 32'h0);

    // read-only registers keep their value
    reg_write(REG_FQ_PROD, 32'hffff_ffff);
    reg_expect(REG_FQ_PROD, 32'h0);
    reg_write(REG_INV_STATUS, 32'hffff_ffff);
    reg_expect(REG_INV_STATUS, 32'h0);
    reg_expect(REG_INV_CMD, 32'h0);

    // unlisted addresses
    foreach (unlisted[i]) begin
      bit error;
      bit cut;
      int waits;
      apb_transfer(1'b1, unlisted[i], 32'hffff_ffff, 4'hf, value, error, cut, waits);
      if (!error)
        fail($sformatf("APB write to unlisted %03h without pslverr", unlisted[i]));
      apb_transfer(1'b0, unlisted[i], 32'h0, 4'h0, value, error, cut, waits);
      if (!error || value != 0)
        fail($sformatf("APB read of unlisted %03h: %08h pslverr %0d, expected zero with pslverr", unlisted[i], value, error));
    end
    foreach (all_addr[i])
      if (all_addr[i] != REG_STATUS)
        reg_expect(all_addr[i], 32'h0);

    // a second command while one runs is refused
    reg_write(REG_INV_CMD, 32'h0);
    reg_read(REG_INV_STATUS, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("INV_STATUS %08h just after INV_CMD, expected BUSY without DONE", value));
    reg_write(REG_INV_CMD, 32'h1, 4'hf, 1'b1);
    inv_start_cycle = cycle;
    inv_kind = 0;
    invalidation_wait();
    reg_write(REG_INV_CMD, 32'h0);
    reg_read(REG_INV_STATUS, value);
    if (value[0])
      fail($sformatf("INV_STATUS.DONE still set after a new INV_CMD (%08h)", value));
    invalidation_wait();
  endtask

  // single uncontended requests and their latencies
  task automatic test_directed();
    bit [26:0] page [UNITS];
    bit [26:0] warm [UNITS];
    bit [26:0] shared_page;
    axi_txn txn;
    longint utlb_cycles = 0;
    longint stlb_cycles = 0;

    start_block(4, 1'b0);
    wait_core_ready();
    check_registers();
    configure();

    for (int k = 0; k < UNITS; k++) begin
      page[k] = vpn_of(2 + k, 100 + k);
      map(unit_table[k], unit_asid[k], page[k]);
      warm[k] = vpn_of(9, 10 + k);
      map(shared_table, SHARED_ASID, warm[k]);
    end
    shared_page = vpn_of(9, 300);
    map(shared_table, SHARED_ASID, shared_page);

    // walk, then micro-TLB hits of reads, writes and bursts
    for (int k = 0; k < UNITS; k++) begin
      txn = request(k, 1'b0, unit_stream[k], page_addr(page[k], 8), 8'h11);
      wait_done(txn);
      wait_quiet();
      for (int n = 0; n < 6; n++) begin
        bit [7:0] len = (n >= 4) ? 8'd3 : 8'd0;
        txn = request(k, n[0], unit_stream[k], page_addr(page[k], random_offset(len, 3)), 8'(n), len);
        wait_done(txn);
        wait_quiet();
        if (!txn.issued)
          fail($sformatf("%s was not issued", txn_text(txn)));
        else if (txn.issue_cycle - txn.accept_cycle > utlb_cycles)
          utlb_cycles = txn.issue_cycle - txn.accept_cycle;
      end
    end

    // shared-TLB hits on a page that unit 0 walked
    for (int k = 0; k < UNITS; k++) begin
      txn = request(k, 1'b0, shared_stream[k], page_addr(warm[k]), 8'h20);
      wait_done(txn);
    end
    wait_quiet();
    txn = request(0, 1'b0, shared_stream[0], page_addr(shared_page, 16), 8'h21);
    wait_done(txn);
    wait_quiet();
    for (int k = 1; k < UNITS; k++) begin
      txn = request(k, k == 2, shared_stream[k], page_addr(shared_page, 64 * k), 8'h22);
      wait_done(txn);
      wait_quiet();
      if (!txn.issued)
        fail($sformatf("%s was not issued", txn_text(txn)));
      else if (txn.issue_cycle - txn.accept_cycle > stlb_cycles)
        stlb_cycles = txn.issue_cycle - txn.accept_cycle;
    end

    note($sformatf("micro-TLB hit %0d cycles, shared-TLB hit %0d cycles port to port", utlb_cycles, stlb_cycles));
    if (utlb_cycles > 0)
      $display("FIGURE utlb_hit_cycles %0d", utlb_cycles);
    if (utlb_cycles > 0 && stlb_cycles > 0)
      $display("FIGURE stlb_hit_cycles %0d", stlb_cycles - utlb_cycles);
    finish_checks();
  endtask

  // per-ID order across pages, reversed fills, writes in AW order
  task automatic check_prompt(axi_txn txn, string what);
    wait_cycles(12);
    if (!txn.issued || txn.issue_cycle - txn.accept_cycle > 4)
      fail($sformatf("%s: %s did not issue at once", what, txn_text(txn)));
  endtask

  task automatic test_order();
    bit [26:0] hot;
    bit [26:0] cold [6];
    bit [39:0] hold [6];
    axi_txn first;
    axi_txn second;
    axi_txn passing;
    int unit;

    start_block();
    for (int k = 0; k < UNITS; k++) begin
      hot = vpn_of(3, 7 + k);
      map(unit_table[k], unit_asid[k], hot);
    end
    for (int round = 0; round < 2; round++) begin
      unit = 2 * round;
      hot = vpn_of(3, 7 + unit);
      for (int i = 0; i < 6; i++) begin
        cold[i] = vpn_of(4 + round, 20 + 3 * i);
        map(unit_table[unit], unit_asid[unit], cold[i]);
        hold[i] = model.descriptor_addr(unit_table[unit], cold[i], 3);
      end
      first = request(unit, 1'b0, unit_stream[unit], page_addr(hot), 8'h01);
      wait_done(first);

      // a hit behind a miss of its ID waits, a hit of another ID passes
      walk_hold[hold[0]] = 1'b1;
      first = request(unit, 1'b0, unit_stream[unit], page_addr(cold[0], 8), 8'h01);
      wait_cycles(3);
      second = request(unit, 1'b0, unit_stream[unit], page_addr(hot, 16), 8'h01);
      passing = request(unit, 1'b0, unit_stream[unit], page_addr(hot, 24), 8'h02, 8'd3);
      check_prompt(passing, "read hit of another ID behind a miss");
      wait_cycles(40);
      if (second.issued)
        fail($sformatf("%s issued before the older miss of its ID", txn_text(second)));
      walk_hold.delete(hold[0]);
      wait_done(second);

      // fills in reverse order
      walk_hold[hold[1]] = 1'b1;
      first = request(unit, 1'b0, unit_stream[unit], page_addr(cold[1]), 8'h03, 8'd1);
      wait_cycles(2);
      second = request(unit, 1'b0, unit_stream[unit], page_addr(cold[2]), 8'h03);
      wait_cycles(60);
      if (second.issued)
        fail($sformatf("%s issued before the older miss of its ID", txn_text(second)));
      walk_hold.delete(hold[1]);
      wait_done(second);

      // writes keep AW order across IDs, and a read of the same ID may pass
      walk_hold[hold[3]] = 1'b1;
      first = request(unit, 1'b1, unit_stream[unit], page_addr(cold[3]), 8'h04, 8'd2);
      wait_cycles(3);
      second = request(unit, 1'b1, unit_stream[unit], page_addr(hot, 32), 8'h05);
      passing = request(unit, 1'b0, unit_stream[unit], page_addr(hot, 40), 8'h04);
      check_prompt(passing, "read of the ID of a waiting write");
      wait_cycles(40);
      if (second.issued)
        fail($sformatf("%s issued before an older write", txn_text(second)));
      walk_hold.delete(hold[3]);
      wait_done(second);
      wait_quiet();
    end

    // in every unit, eight reads made ready at once by one walk, against a stream of hits of other IDs
    // that keeps taking the lowest free pending entries
    for (int k = 0; k < UNITS; k++) begin
      hot = vpn_of(3, 7 + k);
      first = request(k, 1'b0, unit_stream[k], page_addr(hot), 8'h01);
      wait_done(first);
      cold[k] = vpn_of(10, 60 + k);
      map(unit_table[k], unit_asid[k], cold[k]);
      hold[k] = model.descriptor_addr(unit_table[k], cold[k], 3);
      walk_hold[hold[k]] = 1'b1;
    end
    for (int k = 0; k < UNITS; k++)
      for (int i = 0; i < 8; i++)
        void'(request(k, 1'b0, unit_stream[k], page_addr(cold[k], 8 * i), 8'(8'h40 + i)));
    for (int k = 0; k < UNITS; k++)
      wait_walk_read(hold[k]);
    for (int k = 0; k < UNITS; k++)
      for (int n = 0; n < 64; n++)
        pick_watched[k].push_back(request(k, 1'b0, unit_stream[k], page_addr(vpn_of(3, 7 + k), 8 * n), 8'(8'h80 + n), 8'd0,
                                          3'b001, cycle + 1 + n));
    wait_cycles(16);
    for (int k = 0; k < UNITS; k++)
      walk_hold.delete(hold[k]);
    wait_quiet();
    for (int k = 0; k < UNITS; k++)
      pick_watched[k].delete();

    // same-ID mixes over cold and hot pages with reordering downstream
    slave_latency_min = 1;
    slave_latency_max = 24;
    for (int k = 0; k < UNITS; k++)
      slave_ready_pct[k] = 70;
    for (int k = 0; k < UNITS; k++) begin
      bit [26:0] pages [6];
      for (int i = 0; i < 6; i++) begin
        pages[i] = (i < 2) ? vpn_of(3, 7 + k) : vpn_of(6 + k, 40 + 5 * i);
        if (i >= 2)
          map(unit_table[k], unit_asid[k], pages[i]);
      end
      for (int n = 0; n < 48; n++)
        void'(random_request(k, chance(40), unit_stream[k], pages[random_range(0, 5)], 8'(random_range(0, 2)), cycle + n * 3, 7));
    end
    wait_quiet();
    order_mixed_pick();
    finish_checks();
  endtask

  // Each unit alone makes five reads and three writes ready at once by one walk, while read hits of
  // new IDs arrive every cycle and write hits every fourth cycle.
  task automatic order_mixed_pick();
    bit [26:0] hot;
    bit [26:0] cold;
    bit [39:0] hold;
    axi_txn txn;

    uncontended();
    for (int k = 0; k < UNITS; k++) begin
      hot = vpn_of(3, 7 + k);
      txn = request(k, 1'b1, unit_stream[k], page_addr(hot), 8'h10);
      wait_done(txn);
      cold = vpn_of(10, 70 + k);
      map(unit_table[k], unit_asid[k], cold);
      hold = model.descriptor_addr(unit_table[k], cold, 3);
      walk_hold[hold] = 1'b1;
      for (int i = 0; i < 8; i++)
        void'(request(k, i == 1 || i == 4 || i == 6, unit_stream[k], page_addr(cold, 16 * i), 8'(8'h20 + i)));
      wait_walk_read(hold);
      for (int n = 0; n < 64; n++) begin
        pick_watched[k].push_back(request(k, 1'b0, unit_stream[k], page_addr(hot, 8 * n), 8'(8'hc0 + n), 8'd0,
                                          3'b001, cycle + 1 + n));
        if (n % 4 == 2)
          void'(request(k, 1'b1, unit_stream[k], page_addr(hot, 2048 + 8 * n), 8'(8'h10 + n % 3), 8'd0, 3'b001, cycle + 1 + n));
      end
      wait_cycles(16);
      walk_hold.delete(hold);
      wait_quiet();
      pick_watched[k].delete();
    end
  endtask

  // misses meeting fills, joins, aliasing stream IDs
  task automatic test_collide();
    bit [26:0] page;
    bit [39:0] hold;
    axi_txn txns [$];
    longint release_cycle;

    start_block();
    for (int k = 0; k < UNITS; k++) begin
      page = vpn_of(10, k);
      map(shared_table, SHARED_ASID, page);
      txns.push_back(request(k, 1'b0, shared_stream[k], page_addr(page), 8'h30));
    end
    foreach (txns[i])
      wait_done(txns[i]);
    wait_quiet();

    // a second unit's miss, and a run of hits in the first unit, moved across the fill
    for (int offset = -10; offset <= 10; offset++) begin
      page = vpn_of(11, 64 + offset);
      map(shared_table, SHARED_ASID, page);
      hold = model.descriptor_addr(shared_table, page, 3);
      walk_hold[hold] = 1'b1;
      txns.delete();
      txns.push_back(request(0, 1'b0, shared_stream[0], page_addr(page), 8'h31));
      while (!walk_hold_seen.exists(hold) && !txns[0].done)
        @(posedge clk);
      release_cycle = cycle + 12;
      txns.push_back(request(1, offset[0], shared_stream[1], page_addr(page, 8), 8'h32, 0, 3'b001, release_cycle + offset));
      for (int n = -2; n <= 2; n++)
        txns.push_back(request(0, 1'b0, shared_stream[0], page_addr(page, 32 + 8 * n), 8'(8'h40 + n + 2), 0, 3'b001, release_cycle + offset + n));
      wait_until(release_cycle);
      walk_hold.delete(hold);
      foreach (txns[i])
        wait_done(txns[i]);
      if (!walk_reads.exists(hold) || walk_reads[hold] != 1)
        fail($sformatf("page %07h walked %0d times, expected once (offset %0d)", page, walk_reads.exists(hold) ? walk_reads[hold] : 0, offset));
    end

    // all four units miss one page in the same cycle
    for (int round = 0; round < 4; round++) begin
      page = vpn_of(12, 5 + round);
      map(shared_table, SHARED_ASID, page);
      hold = model.descriptor_addr(shared_table, page, 3);
      txns.delete();
      for (int k = 0; k < UNITS; k++)
        txns.push_back(request(k, chance(50), shared_stream[k], page_addr(page, 8 * k), 8'h50, 0, 3'b001, cycle + 4 + (round == 3 ? k : 0)));
      foreach (txns[i])
        wait_done(txns[i]);
      if (!walk_reads.exists(hold) || walk_reads[hold] != 1)
        fail($sformatf("page %07h walked %0d times by four units, expected once", page, walk_reads.exists(hold) ? walk_reads[hold] : 0));
    end

    // one unit, two stream IDs of one ASID
    page = vpn_of(12, 40);
    map(shared_table, SHARED_ASID, page);
    hold = model.descriptor_addr(shared_table, page, 3);
    txns.delete();
    txns.push_back(request(2, 1'b0, shared_stream[2], page_addr(page), 8'h60));
    txns.push_back(request(2, 1'b0, shared_stream[3], page_addr(page, 8), 8'h61));
    foreach (txns[i])
      wait_done(txns[i]);
    if (!walk_reads.exists(hold) || walk_reads[hold] != 1)
      fail($sformatf("page %07h walked %0d times for two streams of one ASID, expected once", page, walk_reads.exists(hold) ? walk_reads[hold] : 0));

    // streams that share a stream-table cache word
    for (int i = 0; i < 4; i++) begin
      page = vpn_of(13, 3 + i);
      map(alias_table[0], alias_asid[0], page, PERM_ALL, 1);
      map(alias_table[1], alias_asid[1], page, PERM_ALL, 2);
    end
    txns.delete();
    for (int n = 0; n < 24; n++) begin
      int which = n % 2;
      int unit = (n / 2) % 2;
      txns.push_back(request(unit, chance(30), alias_stream[which], page_addr(vpn_of(13, 3 + (n / 4) % 4), 8 * n), 8'(n % 3),
                             0, 3'b001, cycle + n));
    end
    foreach (txns[i])
      wait_done(txns[i]);
    for (int i = 0; i < 4; i++)
      for (int which = 0; which < 2; which++) begin
        hold = model.descriptor_addr(alias_table[which], vpn_of(13, 3 + i), 3);
        if (!walk_reads.exists(hold) || walk_reads[hold] != 1)
          fail($sformatf("aliasing stream %03h page %07h walked %0d times, expected once", alias_stream[which], vpn_of(13, 3 + i),
                         walk_reads.exists(hold) ? walk_reads[hold] : 0));
      end
    wait_quiet();
    collide_stream_bit();
    collide_asid_top_bit();
    collide_streams_one_unit();
    collide_level2_regions();
    collide_walk_caches();
    collide_miss_arbiter();
    finish_checks();
  endtask

  // Each unit walks a page of a new level-1 region, then pages that share its level-2 descriptor or
  // only its level-1 descriptor, one walk at a time and with no invalidation between them. A walk
  // must read on w_axi_ exactly the descriptors that no earlier walk has put in the walk caches.
  // The two level-2 descriptors differ in address bits 29:21 and in their walk-cache index.
  task automatic collide_walk_caches();
    bit [8:0]  level2_index [5] = '{9'h011, 9'h011, 9'h132, 9'h132, 9'h011};
    bit [8:0]  level3_index [5] = '{9'h020, 9'h1c7, 9'h020, 9'h0a5, 9'h0e3};
    int        first_level [5] = '{1, 3, 2, 3, 3};
    bit [26:0] page;
    bit [39:0] expected [$];
    bit [39:0] reads [$];
    string     text;
    axi_txn    txn;

    for (int k = 0; k < UNITS; k++)
      for (int i = 0; i < 5; i++) begin
        page = vpn_of(26, {level2_index[i], 9'(level3_index[i] + 8 * k)});
        map(unit_table[k], unit_asid[k], page);
        expected.delete();
        for (int level = first_level[i]; level <= 3; level++)
          expected.push_back(model.descriptor_addr(unit_table[k], page, level));

        walk_read_order.delete();
        txn = request(k, i[0], unit_stream[k], page_addr(page, 8 * i), 8'h77);
        expect_page(txn, ppn_for(unit_asid[k], page, 0));
        wait_done(txn);
        wait_quiet();

        // the first walk of the region may also fetch the stream-table entry
        reads = walk_read_order;
        if (i == 0 && reads.size() > 0 && reads[0] == model.stream_entry_addr(unit_stream[k]))
          reads.pop_front();
        if (reads != expected) begin
          text = "";
          foreach (walk_read_order[r])
            text = {text, $sformatf(" %010h", walk_read_order[r])};
          text = {text, " on w_axi_, expected"};
          foreach (expected[r])
            text = {text, $sformatf(" %010h", expected[r])};
          fail($sformatf("walk caches: unit %0d page %07h read%s", k, page, text));
        end
      end
  endtask

  // All four units keep misses waiting on their links through a run of shared-TLB hits, so that the
  // arbiter grants in every cycle. Round robin over four links then gives no unit a second grant
  // while another unit's miss waits, so the fill counts of any two units differ by at most one. A
  // filled read may reach mK_axi_ a cycle later in one unit than in another, so the issue counts
  // may differ by two. The case also fails unless the reads issued at nearly one per cycle and
  // every unit kept more reads waiting than its lookups in flight.
  task automatic collide_miss_arbiter();
    localparam int PAGES = 40;
    localparam int LEAD_LIMIT = 2;
    localparam int WAITING_LEAST = 4;
    bit [26:0] page [UNITS][PAGES];
    axi_txn txns [UNITS][$];
    axi_txn txn;
    longint start;
    longint first;
    longint last;
    longint finish [UNITS];
    int count [UNITS];
    int waiting [UNITS];
    int lead = 0;
    int waiting_least = PAGES;
    int total = 0;

    // each unit's pages walked by the next unit
    for (int k = 0; k < UNITS; k++)
      for (int p = 0; p < PAGES; p++) begin
        page[k][p] = vpn_of(27, 100 * (k + 1) + p);
        map(shared_table, SHARED_ASID, page[k][p]);
        void'(request((k + 1) % UNITS, 1'b0, shared_stream[(k + 1) % UNITS], page_addr(page[k][p]), 8'(p)));
      end
    wait_quiet();

    uncontended();
    start = cycle + 8;
    for (int p = 0; p < PAGES; p++)
      for (int k = 0; k < UNITS; k++) begin
        txn = request(k, 1'b0, shared_stream[k], page_addr(page[k][p], 8), 8'(p), 0, 3'b001, start);
        expect_page(txn, ppn_for(SHARED_ASID, page[k][p], 0));
        txns[k].push_back(txn);
      end
    for (int k = 0; k < UNITS; k++)
      foreach (txns[k][i])
        wait_done(txns[k][i]);
    wait_quiet();

    first = cycle;
    last = cycle;
    for (int k = 0; k < UNITS; k++) begin
      finish[k] = 0;
      foreach (txns[k][i]) begin
        if (!txns[k][i].issued) begin
          fail($sformatf("miss arbiter: %s was not issued", txn_text(txns[k][i])));
          return;
        end
        if (txns[k][i].issue_cycle < first)
          first = txns[k][i].issue_cycle;
        if (txns[k][i].issue_cycle > finish[k])
          finish[k] = txns[k][i].issue_cycle;
      end
      if (finish[k] < last)
        last = finish[k];
    end

    // counts up to the cycle in which the first unit issued its last read
    for (longint c = first; c <= last; c++) begin
      int most = 0;
      int least = PAGES;
      for (int k = 0; k < UNITS; k++) begin
        count[k] = 0;
        waiting[k] = 0;
        foreach (txns[k][i]) begin
          if (txns[k][i].issue_cycle <= c)
            count[k]++;
          else if (txns[k][i].accepted && txns[k][i].accept_cycle <= c)
            waiting[k]++;
        end
        most = (count[k] > most) ? count[k] : most;
        least = (count[k] < least) ? count[k] : least;
        if (c < first + (last - first) / 2 && waiting[k] < waiting_least)
          waiting_least = waiting[k];
      end
      if (most - least > lead)
        lead = most - least;
      if (most - least > LEAD_LIMIT) begin
        fail($sformatf("miss arbiter: by cycle %0d units 0 to 3 issued %0d %0d %0d %0d of their %0d reads, a lead of more than %0d",
                       c, count[0], count[1], count[2], count[3], PAGES, LEAD_LIMIT));
        return;
      end
    end
    foreach (count[k])
      total += count[k];
    note($sformatf("miss arbiter: %0d reads issued in cycles %0d to %0d, largest lead %0d, fewest waiting %0d",
                   total, first, last, lead, waiting_least));

    // the links must have been busy
    if (10 * total < 9 * (last - first + 1) || waiting_least < WAITING_LEAST)
      fail($sformatf("miss arbiter: the links were not kept busy, %0d reads issued in %0d cycles and as few as %0d waiting in a unit",
                     total, last - first + 1, waiting_least));
  endtask

  // A level-2 walk-cache word is tagged by the ASID and address bits 38:29 and indexed by bits 28:21
  // XOR the ASID, so the words of one ASID's 2 MB regions in one 512 MB region differ only in their
  // index. Each unit walks a page in each of two such regions, then another page of the first, one
  // walk at a time.
  task automatic collide_level2_regions();
    bit [26:0] page [3];
    bit [39:0] level2 [3];
    axi_txn txn;

    for (int k = 0; k < UNITS; k++) begin
      page[0] = vpn_of(24, {k[0], 8'(2 * k + 1), 9'h003});
      page[1] = vpn_of(24, {k[0], 8'(2 * k + 2), 9'h003});
      page[2] = vpn_of(24, {k[0], 8'(2 * k + 1), 9'h005});
      for (int i = 0; i < 3; i++) begin
        map(unit_table[k], unit_asid[k], page[i]);
        level2[i] = model.descriptor_addr(unit_table[k], page[i], 2);
      end
      for (int i = 0; i < 3; i++) begin
        txn = request(k, i == 1, unit_stream[k], page_addr(page[i], 8), 8'h76);
        expect_page(txn, ppn_for(unit_asid[k], page[i], 0));
        wait_done(txn);
        wait_quiet();
      end
      if (walked(level2[1]) == 0)
        fail($sformatf("unit %0d page %07h translated without a read of its level-2 descriptor %010h, which no walk had read before",
                       k, page[1], level2[1]));
    end
  endtask

  // Each unit fills every micro-TLB entry with pages of its own stream, then
  // looks the same pages up, oldest first, for a stream of another ASID.
  task automatic collide_streams_one_unit();
    bit [26:0] pages [UTLB_ENTRIES];
    axi_txn txn;

    for (int k = 0; k < UNITS; k++) begin
      int next = (k + 1) % UNITS;
      for (int i = 0; i < UTLB_ENTRIES; i++) begin
        pages[i] = vpn_of(16, 32 * k + i);
        map(unit_table[k], unit_asid[k], pages[i], PERM_ALL, 1);
        map(unit_table[next], unit_asid[next], pages[i], PERM_ALL, 2);
      end
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < UTLB_ENTRIES; i++) begin
          int owner = pass ? next : k;
          txn = request(k, i[0], unit_stream[owner], page_addr(pages[i], 8 * pass), 8'h75);
          expect_page(txn, ppn_for(unit_asid[owner], pages[i], pass + 1));
          wait_done(txn);
        end
    end
    wait_quiet();
  endtask

  // Unit 2 walks a page for its own stream while lookups of the stream that
  // differs in bit 0 (another ASID and table) run past the fill, one per cycle.
  task automatic collide_stream_bit();
    bit [8:0] own = unit_stream[2];
    bit [8:0] other = unit_stream[2] ^ 9'h001;
    bit [27:0] other_table = unit_table[3];
    bit [15:0] other_asid = unit_asid[3];
    bit [26:0] page;
    bit [39:0] hold;
    axi_txn txn;
    axi_txn txns [$];
    longint release_cycle;

    for (int round = 0; round < 3; round++) begin
      page = vpn_of(14, 20 + round);
      map(unit_table[2], unit_asid[2], page);
      map(other_table, other_asid, page, PERM_ALL, 1);
      if (round < 2) begin
        txn = request(2, 1'b0, other, page_addr(page), 8'h70);
        expect_page(txn, ppn_for(other_asid, page, 1));
        wait_done(txn);
      end

      hold = model.descriptor_addr(unit_table[2], page, 3);
      walk_hold[hold] = 1'b1;
      txns.delete();
      txn = request(2, 1'b0, own, page_addr(page, 8), 8'h71);
      expect_page(txn, ppn_for(unit_asid[2], page, 0));
      txns.push_back(txn);
      wait_walk_read(hold);
      release_cycle = cycle + 12;
      for (int n = 0; n < 40; n++) begin
        bit mine = (round == 1) && n[0];
        txn = request(2, (round == 2) && n[0], mine ? own : other, page_addr(page, 16 + 8 * n), 8'(8'h80 + n),
                      0, 3'b001, release_cycle - 8 + n);
        expect_page(txn, mine ? ppn_for(unit_asid[2], page, 0) : ppn_for(other_asid, page, 1));
        txns.push_back(txn);
      end
      wait_until(release_cycle);
      walk_hold.delete(hold);
      foreach (txns[i])
        wait_done(txns[i]);
      wait_quiet();
      if (walked(hold) != 1)
        fail($sformatf("stream %03h page %07h walked %0d times, expected once", own, page, walked(hold)));
    end
  endtask

  // ASIDs that differ only in bit 15, with the first stream's pages in every
  // way of one shared-TLB set
  task automatic collide_asid_top_bit();
    bit [8:0]  high_stream = 9'h050;
    bit [8:0]  low_stream = 9'h051;
    bit [15:0] high_asid = 16'h8104;
    bit [15:0] low_asid = 16'h0104;
    bit [27:0] high_table = model.new_table();
    bit [27:0] low_table = model.new_table();
    bit [26:0] page [4];
    bit [39:0] leaf [4];
    axi_txn txn;

    model.set_stream(high_stream, 1'b1, high_asid, high_table, cycle);
    model.set_stream(low_stream, 1'b1, low_asid, low_table, cycle);
    for (int way = 0; way < 4; way++) begin
      page[way] = vpn_of(15 + way, 77);
      map(high_table, high_asid, page[way], PERM_ALL, 1);
      map(low_table, low_asid, page[way], PERM_ALL, 2);
      leaf[way] = model.descriptor_addr(high_table, page[way], 3);
    end

    // one walk each, then shared-TLB hits from another unit
    for (int way = 0; way < 4; way++) begin
      txn = request(0, 1'b0, high_stream, page_addr(page[way], 8), 8'h72);
      expect_page(txn, ppn_for(high_asid, page[way], 1));
      wait_done(txn);
    end
    wait_quiet();
    for (int way = 0; way < 4; way++) begin
      txn = request(2, way[0], high_stream, page_addr(page[way], 16), 8'h73);
      expect_page(txn, ppn_for(high_asid, page[way], 1));
      wait_done(txn);
      if (walked(leaf[way]) != 1)
        fail($sformatf("ASID %04h page %07h walked %0d times, expected a shared-TLB hit after the first walk",
                       high_asid, page[way], walked(leaf[way])));
    end

    // the other ASID must miss in every way
    for (int way = 0; way < 4; way++) begin
      txn = request(1, 1'b0, low_stream, page_addr(page[way], 24), 8'h74);
      expect_page(txn, ppn_for(low_asid, page[way], 2));
      wait_done(txn);
    end
    wait_quiet();
  endtask

  // irq, one sample for each clk edge, and the first clk edge after an APB setup phase
  longint irq_low [$];
  longint irq_high [$];
  longint apb_setup_cycle = 0;
  bit     watching = 1'b0;

  task automatic watch_irq();
    irq_low.delete();
    irq_high.delete();
    while (watching) begin
      @(posedge clk);
      if (irq === 1'b1)
        irq_high.push_back(cycle);
      else
        irq_low.push_back(cycle);
    end
  endtask

  // The setup phase is seen at a falling pclk edge, because the APB master's
  // assignments may act as blocking ones in some simulators. The rising edge
  // after it launches the request into the clk domain.
  task automatic watch_apb_setup();
    apb_setup_cycle = 0;
    do
      @(negedge pclk);
    while (!(apb_psel && !apb_penable));
    @(posedge pclk);
    @(posedge clk);
    apb_setup_cycle = cycle;
  endtask

  // a refused record write whose B response waits for ring_response_from
  task automatic held_refusal(bit [8:0] stream, bit [26:0] page, bit [7:0] id, output axi_txn txn);
    int waited = 0;
    ring_errors_next = 1;
    ring_response_from = 64'h7fff_ffff_ffff_ffff;
    txn = request(0, 1'b1, stream, page_addr(page, 8 * int'(id)), id);
    wait_done(txn);
    while (!ring_response_held && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!ring_response_held)
      fail($sformatf("no record write waits for its B response after %s", txn_text(txn)));
  endtask

  task automatic wait_response(int responses);
    int waited = 0;
    while (ring_responses == responses && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (ring_responses == responses)
      fail("the held B response of a record write was not taken");
  endtask

  // With the ring empty, irq shows WRITE_ERROR alone, so a lone clear and a lone
  // refused write can each be timed from it. The held B response is let go in
  // the cycle of a clear timed that way, and only a try in which irq never falls
  // counts as the two meeting. A miss corrects the lead for the next try.
  task automatic faults_clear_race(bit [8:0] stream, bit [26:0] page);
    int lag;
    int lead;
    int slot = fq_prod;
    int responses;
    bit met = 1'b0;
    bit [7:0] id = 8'h40;
    bit [31:0] value;
    longint response;
    longint acted;
    axi_txn txn;

    // edges from a refused write to irq
    held_refusal(stream, page, id++, txn);
    responses = ring_responses;
    watching = 1'b1;
    fork
      watch_irq();
      begin
        ring_response_from = cycle + 4;
        wait_response(responses);
        wait_cycles(8);
        watching = 1'b0;
      end
    join
    ring_response_from = 0;
    response = ring_response_cycle;
    expect_record(txn, FAULT_PERMISSION);
    if (irq_high.size() == 0 || irq_low.size() == 0 || irq_low[$] > irq_high[0]) begin
      fail($sformatf("irq did not rise and stay high after a refused record write in cycle %0d", response));
      return;
    end
    lag = int'(irq_high[0] - response);
    if (lag < 1 || lag > 4) begin
      fail($sformatf("irq rose %0d cycles after a refused record write", lag));
      return;
    end

    // edges from the APB setup phase to a lone clear
    wait_cycles(20);
    watching = 1'b1;
    fork
      watch_irq();
      begin
        fork
          reg_write(REG_FQ_STATUS, 32'h2);
          watch_apb_setup();
        join
        wait_cycles(8);
        watching = 1'b0;
      end
    join
    if (irq_low.size() == 0 || irq_high.size() == 0 || irq_high[$] > irq_low[0]) begin
      fail("irq did not fall and stay low after WRITE_ERROR was cleared");
      return;
    end
    acted = irq_low[0] - lag;
    lead = int'(acted - apb_setup_cycle);
    if (lead < 2 || lead > 12) begin
      fail($sformatf("a clear of FQ_STATUS acted %0d cycles after its APB setup phase", lead));
      return;
    end

    for (int attempt = 0; attempt < 8 && !met; attempt++) begin
      reg_read(REG_FQ_STATUS, value);
      if (!value[1]) begin
        ring_errors_next = 1;
        txn = request(0, 1'b1, stream, page_addr(page, 8 * int'(id)), id++);
        expect_record(txn, FAULT_PERMISSION);
        check_irq(1'b1);
      end
      held_refusal(stream, page, id++, txn);
      responses = ring_responses;
      watching = 1'b1;
      fork
        watch_irq();
        begin
          fork
            reg_write(REG_FQ_STATUS, 32'h2);
            begin
              watch_apb_setup();
              ring_response_from = apb_setup_cycle + lead;
            end
          join
          wait_response(responses);
          wait_cycles(8);
          watching = 1'b0;
        end
      join
      ring_response_from = 0;
      response = ring_response_cycle;
      expect_record(txn, FAULT_PERMISSION);
      reg_read(REG_FQ_STATUS, value);
      if (response != apb_setup_cycle + lead) begin
        fail($sformatf("the held B response fell in cycle %0d, not %0d", response, apb_setup_cycle + lead));
        break;
      end
      if (irq_low.size() == 0) begin
        met = 1'b1;
        note($sformatf("a clear of WRITE_ERROR met a refused record write in cycle %0d (irq lag %0d, lead %0d, try %0d)",
                       response, lag, lead, attempt + 1));
        if (value[1:0] != 2'b10)
          fail($sformatf("FQ_STATUS reads %08h after a clear met a refused write, expected WRITE_ERROR set", value));
      end else begin
        acted = irq_low[0] - lag;
        if (irq_low[0] <= apb_setup_cycle)
          fail($sformatf("irq low in cycle %0d, before the clear of WRITE_ERROR", irq_low[0]));
        else if (acted < response) begin
          if (irq_low.size() != response - acted || irq_high[$] < irq_low[$] || value[1:0] != 2'b10)
            fail($sformatf("a clear in cycle %0d before a refused write in cycle %0d: irq low %0d cycles, FQ_STATUS %08h",
                           acted, response, irq_low.size(), value));
        end else if (acted > response) begin
          if (irq_high[$] > irq_low[0] || value[1:0] != 2'b00)
            fail($sformatf("a clear in cycle %0d after a refused write in cycle %0d: FQ_STATUS %08h", acted, response, value));
        end else begin
          fail($sformatf("irq fell although the clear and the refused write met in cycle %0d", response));
          met = 1'b1;
        end
        if (!met) begin
          note($sformatf("clear in cycle %0d, refused write in cycle %0d, trying again", acted, response));
          lead = int'(acted - apb_setup_cycle);
        end
      end
      reg_expect(REG_FQ_PROD, 32'(slot));
    end
    if (!met)
      fail("no try put a clear of WRITE_ERROR in the cycle of a refused record write");

    check_irq(1'b1);
    reg_write(REG_FQ_STATUS, 32'h2);
    reg_expect(REG_FQ_STATUS, 32'h0);
    check_irq(1'b0);
  endtask

  // permission and walk faults, records, irq, ring full
  task automatic test_faults();
    bit [26:0] read_only;
    bit [26:0] write_only;
    bit [26:0] privileged;
    bit [26:0] execute;
    bit [26:0] plain;
    bit [26:0] level1_fault;
    bit [26:0] level2_fault;
    bit [26:0] level3_fault;
    bit [26:0] bus_fault;
    bit [8:0]  error_stream;
    bit [26:0] fetch [UTLB_ENTRIES];
    bit [31:0] value;
    int slot;
    int first;
    axi_txn txn;
    axi_txn held [2];
    axi_txn burst [$];

    start_block(2);
    read_only = vpn_of(20, 1);
    write_only = vpn_of(20, 2);
    privileged = vpn_of(20, 3);
    execute = vpn_of(20, 4);
    plain = vpn_of(20, 5);
    map(unit_table[0], unit_asid[0], read_only, PERM_R | PERM_U);
    map(unit_table[0], unit_asid[0], write_only, PERM_W | PERM_U);
    map(unit_table[0], unit_asid[0], privileged, PERM_R | PERM_W | PERM_X);
    map(unit_table[0], unit_asid[0], execute, PERM_X | PERM_U);
    map(unit_table[0], unit_asid[0], plain, PERM_R | PERM_W | PERM_U);
    level1_fault = vpn_of(21, 0);
    level2_fault = vpn_of(20, 1 << 9);
    level3_fault = vpn_of(20, 6);
    bus_fault = vpn_of(22, 9);
    map(unit_table[1], unit_asid[1], bus_fault);
    model.set_bus_error(model.descriptor_addr(unit_table[1], bus_fault, 2), 1'b1, cycle);
    error_stream = 9'h0fe;
    model.set_stream(error_stream, 1'b1, 16'h0777, unit_table[1], cycle);
    model.set_bus_error(model.stream_entry_addr(error_stream), 1'b1, cycle);

    // permission faults, page absent from and present in the micro-TLB
    txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 8), 8'h01);
    expect_record(txn, FAULT_PERMISSION);
    check_irq(1'b1);
    consume_ring();
    check_irq(1'b0);
    txn = request(0, 1'b0, unit_stream[0], page_addr(read_only, 16), 8'h02);
    wait_done(txn);
    txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 24), 8'h03);
    expect_record(txn, FAULT_PERMISSION);
    consume_ring();
    txn = request(0, 1'b0, unit_stream[0], page_addr(write_only, 32), 8'h04);
    expect_record(txn, FAULT_PERMISSION);
    consume_ring();
    txn = request(0, 1'b0, unit_stream[0], page_addr(privileged, 64), 8'h05, 8'd3, 3'b000);
    expect_record(txn, FAULT_PERMISSION);
    consume_ring();
    txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 128), 8'h06, 8'd3);
    expect_record(txn, FAULT_PERMISSION);
    consume_ring();
    txn = request(0, 1'b0, unit_stream[0], page_addr(plain, 8), 8'h07, 8'd0, 3'b101);
    expect_record(txn, FAULT_PERMISSION);
    consume_ring();
    txn = request(0, 1'b0, unit_stream[0], page_addr(execute, 8), 8'h08, 8'd1, 3'b101);
    wait_done(txn);
    if (!txn.issued)
      fail("instruction fetch from an execute-only page was refused");
    txn = request(0, 1'b0, unit_stream[0], page_addr(privileged, 8), 8'h09, 8'd0, 3'b001);
    wait_done(txn);
    if (!txn.issued)
      fail("privileged read of a privileged page was refused");

    // instruction fetches from execute-only pages held in every micro-TLB entry of unit 1
    for (int i = 0; i < UTLB_ENTRIES; i++) begin
      fetch[i] = vpn_of(23, 10 + i);
      map(unit_table[1], unit_asid[1], fetch[i], PERM_X | PERM_U);
    end
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < UTLB_ENTRIES; i++) begin
        txn = request(1, 1'b0, unit_stream[1], page_addr(fetch[i], 8 * round), 8'h18, 8'(round), 3'b101);
        expect_page(txn, ppn_for(unit_asid[1], fetch[i], 0));
        wait_done(txn);
      end
    for (int i = UTLB_ENTRIES - 1; i >= 0; i--) begin
      txn = request(1, 1'b0, unit_stream[1], page_addr(fetch[i], 32), 8'h19, 8'd0, 3'b111);
      expect_page(txn, ppn_for(unit_asid[1], fetch[i], 0));
      wait_done(txn);
    end
    txn = request(1, 1'b0, unit_stream[1], page_addr(fetch[7], 40), 8'h1a);
    expect_record(txn, FAULT_PERMISSION);
    consume_ring();

    // a refused hit while the top takes no misses is answered only with its record
    txn = request(0, 1'b0, unit_stream[0], page_addr(read_only, 48), 8'h1b);
    wait_done(txn);
    invalidation_start(2, unit_asid[3], vpn_of(20, 99));
    wait_cycles(4);
    txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 56), 8'h1c);
    invalidation_wait();
    expect_record(txn, FAULT_PERMISSION);
    consume_ring();

    // translation faults at each level, unconfigured stream, bus errors
    txn = request(0, 1'b0, unit_stream[0], page_addr(level1_fault, 8), 8'h10);
    expect_record(txn, FAULT_LEVEL1);
    consume_ring();
    txn = request(0, 1'b1, unit_stream[0], page_addr(level2_fault, 8), 8'h11, 8'd1);
    expect_record(txn, FAULT_LEVEL2);
    consume_ring();
    txn = request(0, 1'b0, unit_stream[0], page_addr(level3_fault, 8), 8'h12, 8'd2);
    expect_record(txn, FAULT_LEVEL3);
    consume_ring();
    txn = request(1, 1'b0, UNCONFIGURED_STREAM, page_addr(plain, 8), 8'h13);
    expect_record(txn, FAULT_STREAM);
    consume_ring();
    txn = request(1, 1'b1, unit_stream[1], page_addr(bus_fault, 8), 8'h14);
    expect_record(txn, FAULT_BUS);
    consume_ring();
    txn = request(2, 1'b0, error_stream, page_addr(bus_fault, 8), 8'h15);
    expect_record(txn, FAULT_BUS);
    consume_ring();

    // irq follows IRQ_EN
    reg_write(REG_CTRL, 32'h1);
    txn = request(3, 1'b0, UNCONFIGURED_STREAM, page_addr(plain, 8), 8'h16);
    expect_record(txn, FAULT_STREAM);
    check_irq(1'b0);
    reg_write(REG_CTRL, 32'h3);
    check_irq(1'b1);
    consume_ring();
    check_irq(1'b0);

    // a record write answered with an error is dropped, and the next record takes its slot
    slot = fq_prod;
    ring_errors_next = 1;
    txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 8), 8'h17);
    expect_record(txn, FAULT_PERMISSION);
    wait_cycles(10);
    reg_expect(REG_FQ_PROD, 32'(slot));
    reg_expect(REG_FQ_STATUS, 32'h2);
    check_irq(1'b1);
    txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 16), 8'h30);
    expect_record(txn, FAULT_PERMISSION);
    expect_slot(slot, txn, FAULT_PERMISSION);
    reg_expect(REG_FQ_PROD, 32'((slot + 1) % fq_entries));
    reg_expect(REG_FQ_STATUS, 32'h2);
    reg_write(REG_FQ_STATUS, 32'h2);
    reg_expect(REG_FQ_STATUS, 32'h0);
    consume_ring();
    check_irq(1'b0);

    // WRITE_ERROR alone raises irq once IRQ_EN is set
    reg_write(REG_CTRL, 32'h1);
    slot = fq_prod;
    ring_errors_next = 1;
    txn = request(3, 1'b0, UNCONFIGURED_STREAM, page_addr(plain, 16), 8'h31);
    expect_record(txn, FAULT_STREAM);
    check_irq(1'b0);
    reg_expect(REG_FQ_PROD, 32'(slot));
    reg_expect(REG_FQ_STATUS, 32'h2);
    reg_write(REG_CTRL, 32'h3);
    check_irq(1'b1);
    reg_write(REG_FQ_STATUS, 32'h2);
    check_irq(1'b0);
    reg_expect(REG_FQ_STATUS, 32'h0);

    // two refused writes in a row, then the third record lands in their slot
    slot = fq_prod;
    first = ring_refused;
    ring_errors_next = 2;
    for (int n = 0; n < 3; n++)
      burst.push_back(request(0, 1'b1, unit_stream[0], page_addr(read_only, 32 + 8 * n), 8'(8'h32 + n), 0, 3'b001, cycle + 2 * n));
    foreach (burst[i])
      wait_done(burst[i]);
    for (int waited = 0; waited < 600 && records.size() < 3; waited++)
      @(posedge clk);
    wait_cycles(10);
    if (records.size() != 3 || ring_refused - first != 2)
      fail($sformatf("%0d records written and %0d refused for three requests, expected 3 and 2",
                     records.size(), ring_refused - first));
    else begin
      txn = null;
      foreach (burst[i])
        if (record_word0(expected_record(burst[i], FAULT_PERMISSION)) == record_word0(records[2]))
          txn = burst[i];
      if (txn == null)
        fail($sformatf("the record written after two refused writes, %s, is of none of the requests", record_text(records[2])));
      else
        expect_slot(slot, txn, FAULT_PERMISSION);
    end
    reconcile_faults(1'b1);
    burst.delete();
    reg_expect(REG_FQ_PROD, 32'((slot + 1) % fq_entries));
    reg_expect(REG_FQ_STATUS, 32'h2);
    check_irq(1'b1);
    consume_ring();
    check_irq(1'b1);
    reg_write(REG_FQ_STATUS, 32'h2);
    check_irq(1'b0);

    // a refused write while the ring holds two records
    slot = fq_prod;
    held[0] = request(0, 1'b1, unit_stream[0], page_addr(read_only, 64), 8'h35);
    expect_record(held[0], FAULT_PERMISSION);
    held[1] = request(0, 1'b0, unit_stream[0], page_addr(write_only, 64), 8'h36);
    expect_record(held[1], FAULT_PERMISSION);
    ring_errors_next = 1;
    txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 72), 8'h37);
    expect_record(txn, FAULT_PERMISSION);
    wait_cycles(10);
    reg_expect(REG_FQ_PROD, 32'((slot + 2) % fq_entries));
    reg_expect(REG_FQ_STATUS, 32'h2);
    expect_slot(slot, held[0], FAULT_PERMISSION);
    expect_slot((slot + 1) % fq_entries, held[1], FAULT_PERMISSION);
    check_irq(1'b1);
    txn = request(0, 1'b0, unit_stream[0], page_addr(write_only, 72), 8'h38);
    expect_record(txn, FAULT_PERMISSION);
    expect_slot((slot + 2) % fq_entries, txn, FAULT_PERMISSION);
    reg_expect(REG_FQ_PROD, 32'((slot + 3) % fq_entries));
    consume_ring();
    check_irq(1'b1);
    reg_write(REG_FQ_STATUS, 32'h2);
    check_irq(1'b0);

    faults_clear_race(unit_stream[0], read_only);

    // a ring of four records holds three
    for (int n = 0; n < 5; n++)
      burst.push_back(request(0, n[0], unit_stream[0], page_addr(n[0] ? read_only : write_only, 8 * n), 8'(8'h20 + n), 0, 3'b001, cycle + 2 * n));
    foreach (burst[i])
      wait_done(burst[i]);
    wait_cycles(100);
    foreach (burst[i])
      if (!burst[i].local_error)
        fail($sformatf("%s not answered with SLVERR while the ring is full", txn_text(burst[i])));
    if (records.size() != 3)
      fail($sformatf("%0d records written into a ring with room for 3", records.size()));
    reg_expect(REG_FQ_STATUS, 32'h1);
    check_irq(1'b1);
    reconcile_faults(1'b0);
    reg_write(REG_FQ_STATUS, 32'h1);
    reg_expect(REG_FQ_STATUS, 32'h0);
    check_irq(1'b1);
    consume_ring();
    check_irq(1'b0);

    faults_ring_shrink(read_only);
    finish_checks();
  endtask

  // The ring shrinks from 256 records to four while FQ_PROD is 9, so FQ_PROD
  // reads 9 modulo 4 and the next record goes to slot 1.
  task automatic faults_ring_shrink(bit [26:0] read_only);
    bit [31:0] value;
    axi_txn txn;

    wait_quiet();
    #(random_range(500, 8000) * 1ps);
    core_reset_pulse(RESET_MIN_NS);
    configure(8, 1'b0);
    for (int n = 0; n < 9; n++) begin
      txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 8 * n), 8'(8'h50 + n));
      expect_record(txn, FAULT_PERMISSION);
      expect_slot(n, txn, FAULT_PERMISSION);
    end
    reg_expect(REG_FQ_PROD, 32'd9);
    consume_ring();

    // FQ_SIZE from 8 to 2 while disabled and idle
    reg_write(REG_CTRL, 32'h0);
    expect_idle("after CTRL.ENABLE was cleared");
    reg_write(REG_FQ_SIZE, 32'd2);
    reg_expect(REG_FQ_CONS, 32'd9);
    reg_read(REG_FQ_PROD, value);
    if (value != 32'd1)
      fail($sformatf("FQ_PROD reads %0d after FQ_SIZE went from 8 to 2 at producer index 9, expected 1", value));
    reg_write(REG_FQ_CONS, value);
    reg_write(REG_CTRL, 32'h1);

    // slots 1 to 3, then the ring is full
    for (int n = 0; n < 3; n++) begin
      txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 256 + 8 * n), 8'(8'h60 + n));
      expect_record(txn, FAULT_PERMISSION);
      expect_slot(n + 1, txn, FAULT_PERMISSION);
      reg_expect(REG_FQ_PROD, 32'((n + 2) % 4));
    end
    txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 512), 8'h63);
    wait_done(txn);
    wait_cycles(100);
    if (!txn.local_error || records.size() != 0)
      fail($sformatf("%0d records for %s with the shrunk ring full, expected none and SLVERR", records.size(), txn_text(txn)));
    reg_expect(REG_FQ_STATUS, 32'h1);
    reconcile_faults(1'b0);
    reg_write(REG_FQ_STATUS, 32'h1);

    // FQ_CONS beyond the ring counts modulo its size
    reg_write(REG_FQ_CONS, 32'h20);
    reg_expect(REG_FQ_CONS, 32'h20);
    reg_write(REG_CTRL, 32'h3);
    check_irq(1'b0);
    txn = request(0, 1'b1, unit_stream[0], page_addr(read_only, 520), 8'h64);
    expect_record(txn, FAULT_PERMISSION);
    expect_slot(0, txn, FAULT_PERMISSION);
    reg_expect(REG_FQ_PROD, 32'd1);
    check_irq(1'b1);
    consume_ring();
    check_irq(1'b0);
  endtask

  // invalidations in every stage, stream-table changes, remapping
  task automatic test_invalidate();
    bit [26:0] page [4];
    bit [39:0] hold [4];
    bit [27:0] fresh [4];
    axi_txn txns [$];
    axi_txn txn;
    bit [26:0] target;
    int version = 1;

    start_block();
    for (int kind = 0; kind < 3; kind++)
      model.set_stream(9'h028 + 9'(kind), 1'b1, SHARED_ASID, shared_table, cycle);

    // walks held in the stream-table fetch and at each level while an invalidation starts
    for (int kind = 0; kind < 3; kind++) begin
      bit [8:0] stream [4];
      stream[0] = 9'h028 + 9'(kind);
      for (int stage = 1; stage < 4; stage++)
        stream[stage] = shared_stream[stage];
      txns.delete();
      for (int stage = 3; stage >= 0; stage--) begin
        page[stage] = vpn_of(30 + 4 * kind + stage, 11 + stage);
        map(shared_table, SHARED_ASID, page[stage], PERM_ALL, version);
        hold[stage] = (stage == 0) ? model.stream_entry_addr(stream[0])
                                   : model.descriptor_addr(shared_table, page[stage], stage);
        walk_hold[hold[stage]] = 1'b1;
        txns.push_back(request(stage, 1'b0, stream[stage], page_addr(page[stage], 8), 8'h01));
        txns.push_back(request(stage, 1'b1, stream[stage], page_addr(page[stage], 16), 8'h02, 8'd1));
        for (int waited = 0; waited < 300 && !walk_hold_seen.exists(hold[stage]); waited++)
          @(posedge clk);
        if (!walk_hold_seen.exists(hold[stage]))
          note($sformatf("stage %0d read never reached w_axi_ before the invalidation", stage));
        walk_hold_seen.delete(hold[stage]);
      end
      version++;
      target = page[kind];
      for (int stage = 0; stage < 4; stage++) begin
        map(shared_table, SHARED_ASID, page[stage], PERM_ALL, version);
        fresh[stage] = ppn_for(SHARED_ASID, page[stage], version);
      end
      foreach (txns[i])
        if (kind < 2 || txns[i].addr[38:12] == target) begin
          txns[i].expect_ppn_valid = 1'b1;
          txns[i].expect_ppn = ppn_for(SHARED_ASID, txns[i].addr[38:12], version);
        end
      invalidation_start(kind, SHARED_ASID, target);
      wait_cycles(random_range(0, 24));
      for (int stage = 0; stage < 4; stage++)
        walk_hold.delete(hold[stage]);
      invalidation_wait();
      foreach (txns[i])
        wait_done(txns[i]);
      wait_quiet();
    end

    // a stream-table change followed by invalidate-all
    begin
      bit [27:0] second_table = model.new_table();
      bit [8:0] stream = 9'h030;
      page[0] = vpn_of(50, 3);
      model.set_stream(stream, 1'b1, 16'h0400, unit_table[0], cycle);
      map(unit_table[0], 16'h0400, page[0], PERM_ALL, 1);
      txn = request(0, 1'b0, stream, page_addr(page[0]), 8'h03);
      wait_done(txn);
      map(second_table, 16'h0401, page[0], PERM_ALL, 2);
      model.set_stream(stream, 1'b1, 16'h0401, second_table, cycle);
      txn = request(0, 1'b0, stream, page_addr(page[0], 8), 8'h03);
      wait_done(txn);
      invalidate(0);
      txns.delete();
      for (int k = 0; k < UNITS; k++) begin
        txn = request(k, k[0], stream, page_addr(page[0], 16 * k), 8'h04);
        txn.expect_ppn_valid = 1'b1;
        txn.expect_ppn = ppn_for(16'h0401, page[0], 2);
        txns.push_back(txn);
      end
      foreach (txns[i])
        wait_done(txns[i]);
    end

    // remapping while requests are pending and outstanding
    slave_latency_min = 4;
    slave_latency_max = 40;
    for (int k = 0; k < UNITS; k++) begin
      slave_ready_pct[k] = 70;
      master_ready_pct[k] = 80;
    end
    for (int k = 0; k < UNITS; k++) begin
      bit [26:0] pages [4];
      for (int i = 0; i < 4; i++) begin
        pages[i] = vpn_of(60 + k, 4 + i);
        map(unit_table[k], unit_asid[k], pages[i], PERM_ALL, 1);
      end
      for (int n = 0; n < 80; n++)
        void'(random_request(k, chance(40), unit_stream[k], pages[n % 4], 8'(random_range(0, 3)), cycle + 5 * n));
    end
    wait_cycles(120);
    map(unit_table[0], unit_asid[0], vpn_of(60, 4), PERM_ALL, 2);
    invalidate(2, unit_asid[0], vpn_of(60, 4));
    wait_cycles(30);
    map(unit_table[1], unit_asid[1], vpn_of(61, 5), PERM_ALL, 2);
    map(unit_table[1], unit_asid[1], vpn_of(61, 6), PERM_R | PERM_U, 2);
    invalidate(1, unit_asid[1]);
    wait_quiet();

    // an unmapped page mapped later
    slave_latency_max = 8;
    page[1] = vpn_of(70, 1);
    page[2] = vpn_of(70, 2);
    map(unit_table[2], unit_asid[2], page[1]);
    txn = request(2, 1'b0, unit_stream[2], page_addr(page[2], 8), 8'h05);
    txn.expect_fault = 1'b1;
    expect_record(txn, FAULT_LEVEL3);
    consume_ring();
    map(unit_table[2], unit_asid[2], page[2], PERM_ALL, 3);
    invalidate(2, unit_asid[2], page[2]);
    txn = request(2, 1'b1, unit_stream[2], page_addr(page[2], 16), 8'h05);
    txn.expect_ppn_valid = 1'b1;
    txn.expect_ppn = ppn_for(unit_asid[2], page[2], 3);
    wait_done(txn);
    wait_quiet();

    uncontended();
    begin
      bit [27:0] table7 = model.new_table();
      bit [27:0] table9 = model.new_table();
      for (int pass = 0; pass < 2; pass++)
        invalidate_stream_fetch(pass, table7, table9);
      for (int pass = 0; pass < 2; pass++)
        invalidate_joined_walk(pass, table7, table9);
    end
    invalidate_keeps_others();
    invalidate_every_entry();
    invalidate_refill();
    invalidate_held_reports();
    finish_checks();
  endtask

  // A stream-table fetch of stream S (ASID 7) is held on w_axi_ while S moves
  // to ASID 9 and an invalidate-all runs. The read is released during the
  // clear, then in a second pass after DONE.
  task automatic invalidate_stream_fetch(int pass, bit [27:0] table7, bit [27:0] table9);
    bit [8:0]  stream = 9'h0a0 + 9'(pass);
    bit [26:0] page = vpn_of(74, 2 * pass);
    bit [26:0] second = vpn_of(74, 2 * pass + 1);
    bit [26:0] old_only = vpn_of(76, pass);
    bit [39:0] entry = model.stream_entry_addr(stream);
    axi_txn    txn;
    axi_txn    txns [$];

    map(table7, 16'd7, page, PERM_ALL, 1);
    map(table7, 16'd7, second, PERM_ALL, 1);
    map(table7, 16'd7, old_only, PERM_ALL, 1);
    map(table9, 16'd9, page, PERM_ALL, 2);
    map(table9, 16'd9, second, PERM_ALL, 2);
    model.set_stream(stream, 1'b1, 16'd7, table7, cycle);

    walk_hold[entry] = 1'b1;
    txns.push_back(request(0, 1'b0, stream, page_addr(page, 8), 8'h21));
    wait_walk_read(entry);
    txns.push_back(request(1, 1'b1, stream, page_addr(page, 16), 8'h22));
    txns.push_back(request(2, 1'b0, stream, page_addr(second, 24), 8'h23));
    wait_cycles(8);
    model.set_stream(stream, 1'b1, 16'd9, table9, cycle);
    foreach (txns[i])
      expect_page(txns[i], ppn_for(16'd9, txns[i].addr[38:12], 2));

    invalidation_start(0);
    if (pass == 0) begin
      wait_cycles(random_range(20, 300));
      walk_hold.delete(entry);
      invalidation_wait();
    end else begin
      invalidation_wait();
      wait_cycles(random_range(0, 40));
      walk_hold.delete(entry);
    end
    foreach (txns[i])
      wait_done(txns[i]);
    wait_quiet();

    // after DONE only ASID 9's tables apply, on every unit
    txns.delete();
    for (int k = 0; k < UNITS; k++) begin
      txn = request(k, k[0], stream, page_addr(k < 2 ? page : second, 32 + 8 * k), 8'h24);
      expect_page(txn, ppn_for(16'd9, txn.addr[38:12], 2));
      txns.push_back(txn);
    end
    txn = request(3, 1'b0, stream, page_addr(old_only, 8), 8'h25);
    txn.expect_fault = 1'b1;
    txns.push_back(txn);
    foreach (txns[i])
      wait_done(txns[i]);
    wait_quiet();
    consume_ring();
  endtask

  // Streams A (unit 0) and B (unit 1) share ASID 7. Unit 1 joins the walk of
  // unit 0, which is held at level 2 (first pass) or 3 (second pass) while B
  // moves to ASID 9 and ASID 7's page moves. The invalidation is by ASID 7,
  // then all.
  task automatic invalidate_joined_walk(int pass, bit [27:0] table7, bit [27:0] table9);
    bit [8:0]  stream_a = 9'h0b0 + 9'(2 * pass);
    bit [8:0]  stream_b = 9'h0b1 + 9'(2 * pass);
    bit [26:0] page = vpn_of(75 + pass, 3);
    int        level = 2 + pass;
    bit [39:0] hold;
    bit [27:0] page7;
    bit [27:0] page9;
    axi_txn    first;
    axi_txn    joined;
    axi_txn    txn;
    axi_txn    txns [$];

    map(table7, 16'd7, page, PERM_ALL, 1);
    map(table9, 16'd9, page, PERM_ALL, 2);
    model.set_stream(stream_a, 1'b1, 16'd7, table7, cycle);
    model.set_stream(stream_b, 1'b1, 16'd7, table7, cycle);
    hold = model.descriptor_addr(table7, page, level);

    walk_hold[hold] = 1'b1;
    first = request(0, 1'b0, stream_a, page_addr(page, 8), 8'h31);
    wait_walk_read(hold);
    joined = request(1, 1'b0, stream_b, page_addr(page, 16), 8'h32);
    wait_cycles(60);
    if (walked(hold) != 1)
      fail($sformatf("level-%0d descriptor of page %07h read %0d times with unit 1 joined, expected one walk",
                     level, page, walked(hold)));
    if (first.issued || joined.issued)
      fail("a request of the held walk issued before its walk completed");

    model.set_stream(stream_b, 1'b1, 16'd9, table9, cycle);
    map(table7, 16'd7, page, PERM_ALL, 3);
    page7 = ppn_for(16'd7, page, 3);
    page9 = ppn_for(16'd9, page, 2);
    expect_page(first, page7);
    expect_page(joined, page9);

    invalidation_start(pass == 0 ? 1 : 0, 16'd7);
    wait_cycles(random_range(10, 200));
    walk_hold.delete(hold);
    invalidation_wait();
    wait_done(first);
    wait_done(joined);
    wait_quiet();

    // each stream on each unit after DONE
    for (int k = 0; k < 2; k++) begin
      txn = request(k, 1'b0, stream_a, page_addr(page, 24 + 8 * k), 8'h33);
      expect_page(txn, page7);
      txns.push_back(txn);
      txn = request(k, 1'b1, stream_b, page_addr(page, 40 + 8 * k), 8'h34);
      expect_page(txn, page9);
      txns.push_back(txn);
    end
    foreach (txns[i])
      wait_done(txns[i]);
    wait_quiet();
  endtask

  task automatic expect_utlb_hit(int unit, bit [8:0] stream, bit [26:0] vpn, bit [27:0] table_ppn, bit [27:0] ppn, string what);
    bit [39:0] leaf = model.descriptor_addr(table_ppn, vpn, 3);
    int reads_before = walked(leaf);
    axi_txn txn = request(unit, 1'b0, stream, page_addr(vpn, 48), 8'h0c);
    expect_page(txn, ppn);
    wait_done(txn);
    wait_quiet();
    if (!txn.issued || txn.issue_cycle - txn.accept_cycle > 4 || walked(leaf) != reads_before)
      fail($sformatf("%s: %s took %0d cycles and %0d walk reads, expected a micro-TLB hit",
                     what, txn_text(txn), txn.issue_cycle - txn.accept_cycle, walked(leaf) - reads_before));
  endtask

  task automatic fill_page(int unit, bit [8:0] stream, bit [26:0] vpn, bit [27:0] ppn);
    axi_txn txn = request(unit, 1'b1, stream, page_addr(vpn, 64), 8'h0b);
    expect_page(txn, ppn);
    wait_done(txn);
  endtask

  // Refused hits fill the pending buffer of unit 0 while the top takes no
  // misses. Each must send its report before its SLVERR.
  task automatic invalidate_held_reports();
    bit [26:0] page = vpn_of(77, 1);
    axi_txn txn;
    axi_txn txns [$];

    map(unit_table[0], unit_asid[0], page, PERM_W | PERM_U);
    txn = request(0, 1'b1, unit_stream[0], page_addr(page), 8'h40);
    wait_done(txn);
    wait_quiet();
    consume_ring();
    reconcile_faults(1'b1);
    invalidation_start(2, unit_asid[3], vpn_of(77, 9));
    wait_cycles(4);
    for (int n = 0; n < 15; n++)
      txns.push_back(request(0, 1'b0, unit_stream[0], page_addr(page, 8 * n), 8'(8'h41 + n)));
    invalidation_wait();
    foreach (txns[i])
      wait_done(txns[i]);
    wait_quiet();
    for (int waited = 0; waited < 1000 && records.size() < txns.size(); waited++)
      @(posedge clk);
    wait_cycles(50);
    foreach (txns[i])
      if (!txns[i].local_error)
        fail($sformatf("%s was not answered with SLVERR", txn_text(txns[i])));
    if (records.size() != txns.size())
      fail($sformatf("%0d fault records for %0d refused reads", records.size(), txns.size()));
    reconcile_faults(1'b1);
    consume_ring();
  endtask

  // entries of unit 2 outside an invalidation's ASID or page still hit,
  // with each type following one of another type
  task automatic invalidate_keeps_others();
    bit [26:0] own = vpn_of(71, 1);
    bit [26:0] other = vpn_of(71, 2);
    bit [26:0] neighbour = vpn_of(71, 3);
    bit [27:0] own_ppn;

    map(unit_table[2], unit_asid[2], own, PERM_ALL, 1);
    map(unit_table[2], unit_asid[2], neighbour, PERM_ALL, 1);
    map(shared_table, SHARED_ASID, other, PERM_ALL, 1);
    own_ppn = ppn_for(unit_asid[2], own, 1);

    invalidate(0);
    fill_page(2, unit_stream[2], own, own_ppn);
    fill_page(2, shared_stream[2], other, ppn_for(SHARED_ASID, other, 1));
    invalidate(1, SHARED_ASID);
    expect_utlb_hit(2, unit_stream[2], own, unit_table[2], own_ppn, "after an invalidation by another ASID");

    fill_page(2, shared_stream[2], other, ppn_for(SHARED_ASID, other, 1));
    fill_page(2, unit_stream[2], neighbour, ppn_for(unit_asid[2], neighbour, 1));
    invalidate(2, unit_asid[2], neighbour);
    expect_utlb_hit(2, unit_stream[2], own, unit_table[2], own_ppn, "after an invalidation of another page");
    expect_utlb_hit(2, shared_stream[2], other, shared_table, ppn_for(SHARED_ASID, other, 1), "after an invalidation of another ASID's page");

    // an invalidate-all after one by page must clear every entry
    fill_page(2, unit_stream[2], neighbour, ppn_for(unit_asid[2], neighbour, 1));
    map(unit_table[2], unit_asid[2], own, PERM_ALL, 2);
    invalidate(0);
    fill_page(2, unit_stream[2], own, ppn_for(unit_asid[2], own, 2));

    // and one by ASID after an invalidate-all clears that ASID
    fill_page(2, shared_stream[2], other, ppn_for(SHARED_ASID, other, 1));
    map(shared_table, SHARED_ASID, other, PERM_ALL, 2);
    invalidate(1, SHARED_ASID);
    fill_page(2, shared_stream[2], other, ppn_for(SHARED_ASID, other, 2));
    expect_utlb_hit(2, unit_stream[2], own, unit_table[2], ppn_for(unit_asid[2], own, 2), "after an invalidation by another ASID");
  endtask

  // an invalidation by ASID reaches every micro-TLB entry of unit 3
  task automatic invalidate_every_entry();
    bit [26:0] pages [UTLB_ENTRIES];
    axi_txn txn;

    for (int i = 0; i < UTLB_ENTRIES; i++) begin
      pages[i] = vpn_of(72, 5 * i);
      map(unit_table[3], unit_asid[3], pages[i], PERM_ALL, 1);
    end
    for (int i = 0; i < UTLB_ENTRIES; i++) begin
      txn = request(3, 1'b0, unit_stream[3], page_addr(pages[i]), 8'h0a);
      expect_page(txn, ppn_for(unit_asid[3], pages[i], 1));
      wait_done(txn);
    end
    for (int i = 0; i < UTLB_ENTRIES; i++)
      expect_utlb_hit(3, unit_stream[3], pages[i], unit_table[3], ppn_for(unit_asid[3], pages[i], 1),
                      "one of the last 17 pages filled");
    for (int i = 0; i < UTLB_ENTRIES; i++)
      map(unit_table[3], unit_asid[3], pages[i], PERM_ALL, 2);
    invalidate(1, unit_asid[3]);
    for (int i = 0; i < UTLB_ENTRIES; i++) begin
      txn = request(3, i[0], unit_stream[3], page_addr(pages[i], 8), 8'h0a);
      expect_page(txn, ppn_for(unit_asid[3], pages[i], 2));
      wait_done(txn);
    end
    wait_quiet();
  endtask

  // A hit waits in unit 3 behind a held miss of its ID when an invalidation of
  // another ASID's page returns it to untranslated. Its page has a new mapping
  // by then that the invalidation does not cover, so either mapping may be
  // used afterwards, but never a mix of the two.
  task automatic invalidate_refill();
    bit [26:0] page = vpn_of(73, 1);
    bit [26:0] cold = vpn_of(73, 2);
    bit [39:0] hold = 0;
    axi_txn    first;
    axi_txn    second;
    axi_txn    txn;

    for (int round = 0; round < 2; round++) begin
      page = vpn_of(73, 4 * round + 1);
      cold = vpn_of(73, 4 * round + 2);
      map(unit_table[3], unit_asid[3], page, PERM_ALL, 1);
      map(unit_table[3], unit_asid[3], cold, PERM_ALL, 1);
      txn = request(3, 1'b0, unit_stream[3], page_addr(page), 8'h0d);
      expect_page(txn, ppn_for(unit_asid[3], page, 1));
      wait_done(txn);

      hold = model.descriptor_addr(unit_table[3], cold, 3);
      walk_hold[hold] = 1'b1;
      first = request(3, round[0], unit_stream[3], page_addr(cold), 8'h0d);
      wait_walk_read(hold);
      second = request(3, round[0], unit_stream[3], page_addr(page, 8), 8'h0d);
      wait_cycles(10);
      if (second.issued)
        fail($sformatf("%s issued before the older miss of its ID", txn_text(second)));
      map(unit_table[3], unit_asid[3], page, PERM_ALL, 2);
      invalidation_start(2, unit_asid[0], vpn_of(73, 9));
      wait_cycles(20);
      walk_hold.delete(hold);
      invalidation_wait();
      wait_done(first);
      wait_done(second);
      for (int n = 0; n < 4; n++) begin
        txn = request(3, n[0], unit_stream[3], page_addr(page, 16 * n + 16), 8'(8'h0e + n));
        wait_done(txn);
      end
      wait_quiet();
    end
  endtask

  // traffic on every unit from its own stream over hot and cold pages
  function automatic void queue_traffic(int count, int spread, int region);
    for (int k = 0; k < UNITS; k++)
      for (int n = 0; n < count; n++) begin
        bit [26:0] vpn = chance(50) ? vpn_of(region, k) : vpn_of(region + 1 + k, random_range(0, 63));
        map(unit_table[k], unit_asid[k], vpn);
        void'(random_request(k, chance(40), unit_stream[k], vpn, 8'(random_range(0, 3)), cycle + random_range(0, spread)));
      end
  endfunction

  // the core reset alone, with the AXI neighbours reset with it
  task automatic test_reset_core();
    bit [31:0] value;
    bit error;
    bit cut;
    int waits;
    axi_txn txn;

    start_block();
    slave_latency_max = 30;
    queue_traffic(60, 400, 80);
    wait_cycles(random_range(150, 300));

    // long reset with APB accesses inside it
    #(random_range(0, 8695) * 1ps);
    core_reset_assert();
    #(RESET_MIN_NS * 1ns);
    apb_transfer(1'b1, REG_CTRL, 32'h3, 4'hf, value, error, cut, waits);
    if (cut || !error || waits != 1)
      fail($sformatf("APB write during core reset: pslverr %0d after %0d cycles, expected pslverr in the first access cycle", error, waits));
    apb_transfer(1'b0, REG_INV_ASID, 32'h0, 4'h0, value, error, cut, waits);
    if (cut || !error || waits != 1 || value != 0)
      fail($sformatf("APB read during core reset: %08h pslverr %0d after %0d cycles, expected zero with pslverr in the first access cycle", value, error, waits));
    apb_transfer(1'b1, REG_INV_CMD, 32'h0, 4'hf, value, error, cut, waits);
    if (cut || !error)
      fail("APB write of INV_CMD during core reset completed without pslverr");

    // an AXI request and an APB access in the first cycle after release
    @(posedge clk);
    #(random_range(100, 8000) * 1ps);
    txn = request(0, 1'b0, unit_stream[0], page_addr(vpn_of(80, 0), 8), 8'h01);
    rst_n = 1'b1;
    model.note_reset(cycle);
    apb_transfer(1'b0, REG_CTRL, 32'h0, 4'h0, value, error, cut, waits);
    if (cut || (!error && value != 0))
      fail($sformatf("first APB read after core reset: CTRL %08h pslverr %0d, expected 0", value, error));
    wait_core_ready();
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_INV_STATUS, 32'h0);
    wait_cycles(20);
    if (txn.accepted)
      fail("a request was accepted after core reset before CTRL.ENABLE was set");
    configure();
    wait_done(txn);
    queue_traffic(40, 300, 80);
    wait_cycles(random_range(100, 250));

    // minimum length, mid-traffic
    #(random_range(0, 8695) * 1ps);
    core_reset_pulse(RESET_MIN_NS);
    txn = request(1, 1'b1, unit_stream[1], page_addr(vpn_of(80, 1), 8), 8'h02);
    configure();
    wait_done(txn);
    queue_traffic(30, 200, 80);
    wait_quiet();

    reset_across_fill();
    reset_after_disable();
    finish_checks();
  endtask

  // Software clears CTRL.ENABLE and waits for STATUS.IDLE before the core
  // reset. A master may offer a write's W beats before its AW, and a unit that
  // took them without the AW would never become idle.
  task automatic reset_after_disable();
    bit [26:0] page = vpn_of(82, 0);
    axi_txn txn;
    axi_txn early;

    #(random_range(500, 8000) * 1ps);
    core_reset_pulse(RESET_MIN_NS);
    configure();
    uncontended();
    map(unit_table[0], unit_asid[0], page);
    txn = request(0, 1'b0, unit_stream[0], page_addr(page, 8), 8'h51);
    wait_done(txn);

    // W ahead of AW while enabled
    early = request(0, 1'b1, unit_stream[0], page_addr(page, 64), 8'h52, 8'd3);
    early.data_lead = 40;
    wait_done(early);
    check_write_complete(early);

    // W ahead of AW while disabled
    reg_write(REG_CTRL, 32'h2);
    expect_idle("after CTRL.ENABLE was cleared");
    early = request(0, 1'b1, unit_stream[0], page_addr(page, 128), 8'h53, 8'd3);
    early.data_lead = 100;
    wait_until(early.start_cycle + early.data_lead + 20);
    if (early.accepted)
      fail($sformatf("with CTRL.ENABLE 0, s0_axi_ took the AW of %s", txn_text(early)));
    if (early.beats_written != 0)
      fail($sformatf("with CTRL.ENABLE 0, s0_axi_ took %0d W beats of %s, whose AW it refuses", early.beats_written,
                     txn_text(early)));
    expect_idle("after a write's W beats, then its AW, were offered with CTRL.ENABLE 0", 3000);
    reg_write(REG_CTRL, 32'h3);
    wait_done(early);
    check_write_complete(early);

    // the core reset after the disable, while W beats wait for their AW
    reg_write(REG_CTRL, 32'h2);
    early = request(0, 1'b1, unit_stream[0], page_addr(page, 192), 8'h54, 8'd3);
    early.data_lead = 1000000;
    wait_cycles(20);
    expect_idle("after CTRL.ENABLE was cleared with W beats offered");
    #(random_range(500, 8000) * 1ps);
    core_reset_pulse(RESET_MIN_NS);
    configure();
    txn = request(0, 1'b1, unit_stream[0], page_addr(page, 256), 8'h55, 8'd3);
    expect_page(txn, ppn_for(unit_asid[0], page, 0));
    wait_done(txn);
    check_write_complete(txn);
  endtask

  task automatic check_write_complete(axi_txn txn);
    wait_quiet();
    if (!txn.issued || !txn.downstream_done || txn.beats_written != int'(txn.len) + 1)
      fail($sformatf("%s: issued %0d, %0d of its W beats taken, B on m0_axi_ %0d", txn_text(txn), txn.issued,
                     txn.beats_written, txn.downstream_done));
  endtask

  // The core reset in each cycle around the fill of a walk that all four units
  // wait for. The leaf descriptor changes once the walk has read it, so a
  // translation left over from before the reset would show. The first pass
  // measures the cycles from the leaf's read data to the requests on mK_axi_.
  task automatic reset_across_fill();
    int gap [UNITS];
    int earliest;
    int latest;
    int first;

    uncontended();
    walk_latency_min = 2;
    walk_latency_max = 2;
    reset_at_fill(vpn_of(81, 0), 0, 1'b1, gap);
    earliest = gap[0];
    latest = gap[0];
    foreach (gap[k]) begin
      if (gap[k] < earliest)
        earliest = gap[k];
      if (gap[k] > latest)
        latest = gap[k];
    end
    // the leaf changes one or two cycles after its read data, and the resets come later
    first = earliest > 6 ? earliest - 4 : 2;
    for (int offset = first; offset <= latest + 1; offset++)
      reset_at_fill(vpn_of(81, offset), offset, 1'b0, gap);
    walk_latency_min = 1;
    walk_latency_max = 8;
  endtask

  task automatic reset_at_fill(bit [26:0] page, int offset, bit measure, output int gap [UNITS]);
    bit [39:0] leaf;
    axi_txn txns [UNITS];

    #(random_range(500, 8000) * 1ps);
    core_reset_pulse(RESET_MIN_NS);
    configure();
    map(shared_table, SHARED_ASID, page, PERM_ALL, 1);
    leaf = model.descriptor_addr(shared_table, page, 3);
    walk_answered.delete(leaf);
    foreach (txns[k])
      txns[k] = request(k, 1'b0, shared_stream[k], page_addr(page, 8 * k), 8'h31);
    for (int waited = 0; waited < 400 && !walk_answered.exists(leaf); waited++)
      @(posedge clk);
    if (!walk_answered.exists(leaf)) begin
      fail($sformatf("leaf descriptor of page %07h not read within 400 cycles", page));
      return;
    end
    map(shared_table, SHARED_ASID, page, PERM_ALL, 2);

    if (measure) begin
      foreach (txns[k]) begin
        wait_done(txns[k]);
        gap[k] = int'(txns[k].issue_cycle - walk_answered[leaf]);
      end
      return;
    end

    wait_until(walk_answered[leaf] + offset);
    #(random_range(500, 8000) * 1ps);
    core_reset_pulse(RESET_MIN_NS);
    configure();
    foreach (txns[k]) begin
      txns[k] = request(k, k[0], shared_stream[k], page_addr(page, 16 * k + 64), 8'h32);
      expect_page(txns[k], ppn_for(SHARED_ASID, page, 2));
    end
    foreach (txns[k])
      wait_done(txns[k]);
  endtask

  // the APB reset alone, in every cycle of a transfer
  task automatic test_reset_apb();
    axi_txn txn;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit error;
    bit cut;
    int waits;
    int issued_before;

    start_block();
    slave_latency_max = 20;
    queue_traffic(120, 2200, 90);
    wait_cycles(200);

    // translation goes on while presetn is low
    txn = request(0, 1'b0, unit_stream[0], page_addr(vpn_of(90, 0), 8), 8'h0f);
    wait_done(txn);
    issued_before = issue_count[0] + issue_count[1] + issue_count[2] + issue_count[3];
    #(random_range(0, 20000) * 1ps);
    presetn = 1'b0;
    #(RESET_MIN_NS * 1ns);
    txn = request(0, 1'b0, unit_stream[0], page_addr(vpn_of(90, 0), 16), 8'h0f);
    wait_cycles(40);
    if (!txn.done)
      fail("a micro-TLB hit did not complete while presetn was low");
    if (issue_count[0] + issue_count[1] + issue_count[2] + issue_count[3] == issued_before)
      fail("no translation while presetn was low");
    presetn = 1'b1;
    apb_transfer(1'b0, REG_CTRL, 32'h0, 4'h0, value, error, cut, waits);
    if (cut || error || value[1:0] != 2'b11)
      fail($sformatf("first APB read after presetn: CTRL %08h pslverr %0d, expected 3", value, error));
    txn = request(1, 1'b1, unit_stream[1], page_addr(vpn_of(90, 1), 8), 8'h0e);
    wait_done(txn);

    // presetn at each clk offset of a write
    old_value = 32'h0;
    reg_write(REG_INV_ASID, old_value);
    for (int step = 0; step < 24; step++) begin
      new_value = {16'h0, ~old_value[15:0] ^ 16'(step << 4)};
      fork
        apb_transfer(1'b1, REG_INV_ASID, new_value, 4'hf, value, error, cut, waits);
        begin
          @(posedge pclk);
          #(step * clk_period_ns * 1ns + random_range(0, 2000) * 1ps);
          apb_reset_pulse(RESET_MIN_NS);
        end
      join
      reg_read(REG_INV_ASID, value);
      if (value != old_value && value != new_value)
        fail($sformatf("write cut by presetn at offset %0d left %08h, expected %08h or %08h", step, value, old_value, new_value));
      old_value = value;
    end
    reg_expect(REG_CTRL, 32'h3);
    finish_checks();
  endtask

  // both resets at their minimum length, alone and together
  task automatic test_reset_both();
    bit [31:0] value;
    bit error;
    bit cut;
    int waits;
    axi_txn txn;

    start_block();
    slave_latency_max = 20;
    queue_traffic(40, 300, 100);
    invalidation_start(random_range(0, 2), unit_asid[random_range(0, 3)], vpn_of(100, 0));
    wait_cycles(random_range(0, 200));

    // together from a busy state
    #(random_range(0, 20000) * 1ps);
    presetn = 1'b0;
    core_reset_pulse(RESET_MIN_NS);
    presetn = 1'b1;
    apb_transfer(1'b0, REG_CTRL, 32'h0, 4'h0, value, error, cut, waits);
    if (cut || value != 0)
      fail($sformatf("first APB read after both resets: CTRL %08h, expected 0", value));
    configure();
    queue_traffic(30, 200, 100);
    wait_cycles(random_range(50, 150));

    // presetn alone from a busy state
    apb_reset_pulse(RESET_MIN_NS);
    reg_expect(REG_CTRL, 32'h3);
    wait_quiet();

    // each reset, and both, at every clk offset of an APB transfer
    for (int which = 0; which < 2; which++)
      for (int step = 0; step < 23; step++) begin
        fork
          apb_transfer(step[0], REG_FQ_CONS, 32'h0, 4'hf, value, error, cut, waits);
          begin
            @(posedge pclk);
            #(step * clk_period_ns * 1ns + random_range(0, 2000) * 1ps);
            if (which == 1)
              presetn = 1'b0;
            core_reset_pulse(RESET_MIN_NS);
            #(random_range(0, 10) * 1ns);
            presetn = 1'b1;
          end
        join
        if (which == 0 && cut)
          fail($sformatf("APB transfer cut by rst_n alone at offset %0d", step));
        apb_transfer(1'b0, REG_FQ_CONS, 32'h0, 4'h0, value, error, cut, waits);
        if (cut || value != 0)
          fail($sformatf("APB read in the first cycle after the reset at offset %0d: %08h cut %0d", step, value, cut));
      end

    configure();
    txn = request(3, 1'b0, unit_stream[3], page_addr(vpn_of(100, 3), 8), 8'h07);
    queue_traffic(30, 200, 100);
    wait_done(txn);
    finish_checks();
  endtask

  // A miss that a unit presents while an invalidation runs counts as the new
  // miss of its page, so a request of an unconfigured stream held that way
  // gets exactly one fault record. Hits held by mK_axi_arready stand before it,
  // two in the output registers and the rest in the pending buffer, so that it
  // comes from each pending entry in turn. Three units take part at a time,
  // which leaves a walk slot free for a second fetch.
  task automatic test_held_miss();
    bit [26:0] warm [UNITS];
    int ahead [UNITS] = '{0, 0, 0, 0};
    axi_txn txn;

    start_block();
    uncontended();
    for (int k = 0; k < UNITS; k++) begin
      warm[k] = vpn_of(140, k);
      map(unit_table[k], unit_asid[k], warm[k]);
      txn = request(k, 1'b0, unit_stream[k], page_addr(warm[k]), 8'h00);
      wait_done(txn);
    end

    for (int pass = 0; ahead[0] < 16 || ahead[1] < 16 || ahead[2] < 16 || ahead[3] < 16; pass++) begin
      axi_txn held [$];
      bit taking [UNITS];
      for (int k = 0; k < UNITS; k++) begin
        taking[k] = k != pass % UNITS && ahead[k] < 16;
        if (taking[k])
          slave_ready_pct[k] = 0;
      end
      invalidation_start(2, unit_asid[0], vpn_of(141, pass));
      for (int k = 0; k < UNITS; k++)
        if (taking[k]) begin
          for (int n = 0; n < ahead[k] + 2; n++)
            void'(request(k, 1'b0, unit_stream[k], page_addr(warm[k], 8 * n), 8'(n)));
          txn = request(k, 1'b0, UNCONFIGURED_STREAM, page_addr(vpn_of(142, k), 8 * ahead[k]), 8'h80);
          txn.expect_fault = 1'b1;
          held.push_back(txn);
        end
      foreach (held[i])
        for (int waited = 0; waited < 100 && !held[i].accepted; waited++)
          @(posedge clk);
      wait_cycles(8);
      for (int k = 0; k < UNITS; k++)
        slave_ready_pct[k] = 100;
      invalidation_wait();
      foreach (held[i])
        wait_done(held[i]);
      wait_quiet();
      for (int waited = 0; waited < 600 && records.size() < held.size(); waited++)
        @(posedge clk);
      wait_cycles(60);
      if (records.size() != held.size())
        fail($sformatf("%0d fault records for %0d requests held on their links in pass %0d, expected one each",
                       records.size(), held.size(), pass));
      reconcile_faults(1'b1);
      consume_ring();
      for (int k = 0; k < UNITS; k++)
        if (taking[k])
          ahead[k]++;
    end
    finish_checks();
  endtask

  // mixed traffic with random readies, faults and invalidations
  task automatic test_random();
    localparam int HOT = 6;
    localparam int COLD = 24;
    bit [26:0] hot [UNITS][HOT];
    bit [26:0] cold [UNITS][COLD];
    bit [26:0] read_only [UNITS];
    bit [26:0] unmapped [UNITS];
    bit [26:0] failing [UNITS];
    bit [26:0] shared [8];
    int version [bit [26:0]];

    // a request may wait out several back-to-back invalidations of 540 cycles each
    timeout_cycles = 5000;
    start_block(8);
    for (int k = 0; k < UNITS; k++) begin
      master_valid_pct[k] = random_range(60, 100);
      master_ready_pct[k] = random_range(40, 100);
      slave_ready_pct[k] = random_range(40, 100);
      slave_valid_pct[k] = random_range(60, 100);
    end
    slave_latency_max = random_range(4, 24);
    walk_ready_pct = random_range(50, 100);
    walk_latency_max = random_range(2, 10);

    for (int k = 0; k < UNITS; k++) begin
      for (int i = 0; i < HOT; i++) begin
        hot[k][i] = vpn_of(110 + k, i);
        map(unit_table[k], unit_asid[k], hot[k][i]);
      end
      for (int i = 0; i < COLD; i++) begin
        cold[k][i] = vpn_of(120 + k, 100 + 7 * i);
        map(unit_table[k], unit_asid[k], cold[k][i]);
        version[cold[k][i]] = 0;
      end
      read_only[k] = vpn_of(110 + k, 50);
      map(unit_table[k], unit_asid[k], read_only[k], PERM_R | PERM_U);
      unmapped[k] = vpn_of(110 + k, 51);
      failing[k] = vpn_of(110 + k, 52);
      model.map_page(unit_table[k], failing[k], {4'he, 24'(k)}, PERM_ALL, cycle);
    end
    for (int i = 0; i < 8; i++) begin
      shared[i] = vpn_of(130, 3 * i);
      map(shared_table, SHARED_ASID, shared[i]);
    end

    for (int phase = 0; phase < 8; phase++) begin
      for (int k = 0; k < UNITS; k++)
        for (int n = 0; n < 50; n++) begin
          int pick = random_range(0, 99);
          bit [8:0] stream = unit_stream[k];
          bit [26:0] vpn;
          axi_txn txn;
          if (pick < 60)
            vpn = hot[k][random_range(0, HOT - 1)];
          else if (pick < 75)
            vpn = cold[k][random_range(0, COLD - 1)];
          else if (pick < 85) begin
            vpn = shared[random_range(0, 7)];
            stream = shared_stream[k];
          end else if (pick < 92)
            vpn = read_only[k];
          else if (pick < 96)
            vpn = unmapped[k];
          else
            vpn = failing[k];
          txn = random_request(k, chance(40), stream, vpn, 8'(random_range(0, 5)), cycle + random_range(0, 400), 7);
          if (chance(6))
            txn.prot = 3'(random32());
        end

      wait_cycles(random_range(100, 250));
      case (random_range(0, 3))
        0: begin
          int k = random_range(0, UNITS - 1);
          bit [26:0] vpn = cold[k][random_range(0, COLD - 1)];
          version[vpn]++;
          map(unit_table[k], unit_asid[k], vpn, PERM_ALL, version[vpn]);
          invalidate(2, unit_asid[k], vpn);
        end
        1: begin
          int k = random_range(0, UNITS - 1);
          bit [26:0] vpn = cold[k][random_range(0, COLD - 1)];
          version[vpn]++;
          map(unit_table[k], unit_asid[k], vpn, PERM_ALL, version[vpn]);
          invalidate(1, unit_asid[k]);
        end
        2: invalidate(0);
        default: begin
          reg_write(REG_CTRL, 32'h2);
          wait_cycles(random_range(20, 120));
          reg_write(REG_CTRL, 32'h3);
        end
      endcase
      if (chance(50))
        consume_ring();
      wait_cycles(random_range(0, 200));
    end
    finish_checks(6000);
  endtask

  // watchdog
  initial begin
    #(400us);
    fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    begin
      int unsigned mix;
      mix = seed;
      for (int i = 0; i < test_name.len(); i++)
        mix = mix * 31 + int'(test_name[i]);
      seed_random(mix);
    end
    pclk_phase_ns = real'(random_range(0, 19999)) / 1000.0;
    model = new(STRTAB_BASE, TABLE_PPN);
    build_world();
    $display("test %s seed %0d clk %0.3f ns pclk phase %0.3f ns", test_name, seed, clk_period_ns, pclk_phase_ns);

    case (test_name)
      "workload":   test_workload();
      "directed":   test_directed();
      "order":      test_order();
      "collide":    test_collide();
      "faults":     test_faults();
      "invalidate": test_invalidate();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "held_miss":  test_held_miss();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(4);
    $display("cycles %0d, transactions %0d %0d %0d %0d, walk reads %0d, fault records %0d, refused %0d",
             cycle, done_count[0], done_count[1], done_count[2], done_count[3], walk_reads_total, ring_writes,
             ring_refused);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
