module smmu (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out,

  // master-side slave port 0
  input  logic [7:0]  s0_axi_awid,
  input  logic [38:0] s0_axi_awaddr,
  input  logic [7:0]  s0_axi_awlen,
  input  logic [2:0]  s0_axi_awsize,
  input  logic [1:0]  s0_axi_awburst,
  input  logic        s0_axi_awlock,
  input  logic [3:0]  s0_axi_awcache,
  input  logic [2:0]  s0_axi_awprot,
  input  logic [3:0]  s0_axi_awqos,
  input  logic [8:0]  s0_axi_awuser,
  input  logic        s0_axi_awvalid,
  output logic        s0_axi_awready,
  input  logic [63:0] s0_axi_wdata,
  input  logic [7:0]  s0_axi_wstrb,
  input  logic        s0_axi_wlast,
  input  logic        s0_axi_wvalid,
  output logic        s0_axi_wready,
  output logic [7:0]  s0_axi_bid,
  output logic [1:0]  s0_axi_bresp,
  output logic        s0_axi_bvalid,
  input  logic        s0_axi_bready,
  input  logic [7:0]  s0_axi_arid,
  input  logic [38:0] s0_axi_araddr,
  input  logic [7:0]  s0_axi_arlen,
  input  logic [2:0]  s0_axi_arsize,
  input  logic [1:0]  s0_axi_arburst,
  input  logic        s0_axi_arlock,
  input  logic [3:0]  s0_axi_arcache,
  input  logic [2:0]  s0_axi_arprot,
  input  logic [3:0]  s0_axi_arqos,
  input  logic [8:0]  s0_axi_aruser,
  input  logic        s0_axi_arvalid,
  output logic        s0_axi_arready,
  output logic [7:0]  s0_axi_rid,
  output logic [63:0] s0_axi_rdata,
  output logic [1:0]  s0_axi_rresp,
  output logic        s0_axi_rlast,
  output logic        s0_axi_rvalid,
  input  logic        s0_axi_rready,

  // master-side slave port 1
  input  logic [7:0]  s1_axi_awid,
  input  logic [38:0] s1_axi_awaddr,
  input  logic [7:0]  s1_axi_awlen,
  input  logic [2:0]  s1_axi_awsize,
  input  logic [1:0]  s1_axi_awburst,
  input  logic        s1_axi_awlock,
  input  logic [3:0]  s1_axi_awcache,
  input  logic [2:0]  s1_axi_awprot,
  input  logic [3:0]  s1_axi_awqos,
  input  logic [8:0]  s1_axi_awuser,
  input  logic        s1_axi_awvalid,
  output logic        s1_axi_awready,
  input  logic [63:0] s1_axi_wdata,
  input  logic [7:0]  s1_axi_wstrb,
  input  logic        s1_axi_wlast,
  input  logic        s1_axi_wvalid,
  output logic        s1_axi_wready,
  output logic [7:0]  s1_axi_bid,
  output logic [1:0]  s1_axi_bresp,
  output logic        s1_axi_bvalid,
  input  logic        s1_axi_bready,
  input  logic [7:0]  s1_axi_arid,
  input  logic [38:0] s1_axi_araddr,
  input  logic [7:0]  s1_axi_arlen,
  input  logic [2:0]  s1_axi_arsize,
  input  logic [1:0]  s1_axi_arburst,
  input  logic        s1_axi_arlock,
  input  logic [3:0]  s1_axi_arcache,
  input  logic [2:0]  s1_axi_arprot,
  input  logic [3:0]  s1_axi_arqos,
  input  logic [8:0]  s1_axi_aruser,
  input  logic        s1_axi_arvalid,
  output logic        s1_axi_arready,
  output logic [7:0]  s1_axi_rid,
  output logic [63:0] s1_axi_rdata,
  output logic [1:0]  s1_axi_rresp,
  output logic        s1_axi_rlast,
  output logic        s1_axi_rvalid,
  input  logic        s1_axi_rready,

  // master-side slave port 2
  input  logic [7:0]  s2_axi_awid,
  input  logic [38:0] s2_axi_awaddr,
  input  logic [7:0]  s2_axi_awlen,
  input  logic [2:0]  s2_axi_awsize,
  input  logic [1:0]  s2_axi_awburst,
  input  logic        s2_axi_awlock,
  input  logic [3:0]  s2_axi_awcache,
  input  logic [2:0]  s2_axi_awprot,
  input  logic [3:0]  s2_axi_awqos,
  input  logic [8:0]  s2_axi_awuser,
  input  logic        s2_axi_awvalid,
  output logic        s2_axi_awready,
  input  logic [63:0] s2_axi_wdata,
  input  logic [7:0]  s2_axi_wstrb,
  input  logic        s2_axi_wlast,
  input  logic        s2_axi_wvalid,
  output logic        s2_axi_wready,
  output logic [7:0]  s2_axi_bid,
  output logic [1:0]  s2_axi_bresp,
  output logic        s2_axi_bvalid,
  input  logic        s2_axi_bready,
  input  logic [7:0]  s2_axi_arid,
  input  logic [38:0] s2_axi_araddr,
  input  logic [7:0]  s2_axi_arlen,
  input  logic [2:0]  s2_axi_arsize,
  input  logic [1:0]  s2_axi_arburst,
  input  logic        s2_axi_arlock,
  input  logic [3:0]  s2_axi_arcache,
  input  logic [2:0]  s2_axi_arprot,
  input  logic [3:0]  s2_axi_arqos,
  input  logic [8:0]  s2_axi_aruser,
  input  logic        s2_axi_arvalid,
  output logic        s2_axi_arready,
  output logic [7:0]  s2_axi_rid,
  output logic [63:0] s2_axi_rdata,
  output logic [1:0]  s2_axi_rresp,
  output logic        s2_axi_rlast,
  output logic        s2_axi_rvalid,
  input  logic        s2_axi_rready,

  // master-side slave port 3
  input  logic [7:0]  s3_axi_awid,
  input  logic [38:0] s3_axi_awaddr,
  input  logic [7:0]  s3_axi_awlen,
  input  logic [2:0]  s3_axi_awsize,
  input  logic [1:0]  s3_axi_awburst,
  input  logic        s3_axi_awlock,
  input  logic [3:0]  s3_axi_awcache,
  input  logic [2:0]  s3_axi_awprot,
  input  logic [3:0]  s3_axi_awqos,
  input  logic [8:0]  s3_axi_awuser,
  input  logic        s3_axi_awvalid,
  output logic        s3_axi_awready,
  input  logic [63:0] s3_axi_wdata,
  input  logic [7:0]  s3_axi_wstrb,
  input  logic        s3_axi_wlast,
  input  logic        s3_axi_wvalid,
  output logic        s3_axi_wready,
  output logic [7:0]  s3_axi_bid,
  output logic [1:0]  s3_axi_bresp,
  output logic        s3_axi_bvalid,
  input  logic        s3_axi_bready,
  input  logic [7:0]  s3_axi_arid,
  input  logic [38:0] s3_axi_araddr,
  input  logic [7:0]  s3_axi_arlen,
  input  logic [2:0]  s3_axi_arsize,
  input  logic [1:0]  s3_axi_arburst,
  input  logic        s3_axi_arlock,
  input  logic [3:0]  s3_axi_arcache,
  input  logic [2:0]  s3_axi_arprot,
  input  logic [3:0]  s3_axi_arqos,
  input  logic [8:0]  s3_axi_aruser,
  input  logic        s3_axi_arvalid,
  output logic        s3_axi_arready,
  output logic [7:0]  s3_axi_rid,
  output logic [63:0] s3_axi_rdata,
  output logic [1:0]  s3_axi_rresp,
  output logic        s3_axi_rlast,
  output logic        s3_axi_rvalid,
  input  logic        s3_axi_rready,

  // interconnect-side master port 0
  output logic [7:0]  m0_axi_awid,
  output logic [39:0] m0_axi_awaddr,
  output logic [7:0]  m0_axi_awlen,
  output logic [2:0]  m0_axi_awsize,
  output logic [1:0]  m0_axi_awburst,
  output logic        m0_axi_awlock,
  output logic [3:0]  m0_axi_awcache,
  output logic [2:0]  m0_axi_awprot,
  output logic [3:0]  m0_axi_awqos,
  output logic        m0_axi_awvalid,
  input  logic        m0_axi_awready,
  output logic [63:0] m0_axi_wdata,
  output logic [7:0]  m0_axi_wstrb,
  output logic        m0_axi_wlast,
  output logic        m0_axi_wvalid,
  input  logic        m0_axi_wready,
  input  logic [7:0]  m0_axi_bid,
  input  logic [1:0]  m0_axi_bresp,
  input  logic        m0_axi_bvalid,
  output logic        m0_axi_bready,
  output logic [7:0]  m0_axi_arid,
  output logic [39:0] m0_axi_araddr,
  output logic [7:0]  m0_axi_arlen,
  output logic [2:0]  m0_axi_arsize,
  output logic [1:0]  m0_axi_arburst,
  output logic        m0_axi_arlock,
  output logic [3:0]  m0_axi_arcache,
  output logic [2:0]  m0_axi_arprot,
  output logic [3:0]  m0_axi_arqos,
  output logic        m0_axi_arvalid,
  input  logic        m0_axi_arready,
  input  logic [7:0]  m0_axi_rid,
  input  logic [63:0] m0_axi_rdata,
  input  logic [1:0]  m0_axi_rresp,
  input  logic        m0_axi_rlast,
  input  logic        m0_axi_rvalid,
  output logic        m0_axi_rready,

  // interconnect-side master port 1
  output logic [7:0]  m1_axi_awid,
  output logic [39:0] m1_axi_awaddr,
  output logic [7:0]  m1_axi_awlen,
  output logic [2:0]  m1_axi_awsize,
  output logic [1:0]  m1_axi_awburst,
  output logic        m1_axi_awlock,
  output logic [3:0]  m1_axi_awcache,
  output logic [2:0]  m1_axi_awprot,
  output logic [3:0]  m1_axi_awqos,
  output logic        m1_axi_awvalid,
  input  logic        m1_axi_awready,
  output logic [63:0] m1_axi_wdata,
  output logic [7:0]  m1_axi_wstrb,
  output logic        m1_axi_wlast,
  output logic        m1_axi_wvalid,
  input  logic        m1_axi_wready,
  input  logic [7:0]  m1_axi_bid,
  input  logic [1:0]  m1_axi_bresp,
  input  logic        m1_axi_bvalid,
  output logic        m1_axi_bready,
  output logic [7:0]  m1_axi_arid,
  output logic [39:0] m1_axi_araddr,
  output logic [7:0]  m1_axi_arlen,
  output logic [2:0]  m1_axi_arsize,
  output logic [1:0]  m1_axi_arburst,
  output logic        m1_axi_arlock,
  output logic [3:0]  m1_axi_arcache,
  output logic [2:0]  m1_axi_arprot,
  output logic [3:0]  m1_axi_arqos,
  output logic        m1_axi_arvalid,
  input  logic        m1_axi_arready,
  input  logic [7:0]  m1_axi_rid,
  input  logic [63:0] m1_axi_rdata,
  input  logic [1:0]  m1_axi_rresp,
  input  logic        m1_axi_rlast,
  input  logic        m1_axi_rvalid,
  output logic        m1_axi_rready,

  // interconnect-side master port 2
  output logic [7:0]  m2_axi_awid,
  output logic [39:0] m2_axi_awaddr,
  output logic [7:0]  m2_axi_awlen,
  output logic [2:0]  m2_axi_awsize,
  output logic [1:0]  m2_axi_awburst,
  output logic        m2_axi_awlock,
  output logic [3:0]  m2_axi_awcache,
  output logic [2:0]  m2_axi_awprot,
  output logic [3:0]  m2_axi_awqos,
  output logic        m2_axi_awvalid,
  input  logic        m2_axi_awready,
  output logic [63:0] m2_axi_wdata,
  output logic [7:0]  m2_axi_wstrb,
  output logic        m2_axi_wlast,
  output logic        m2_axi_wvalid,
  input  logic        m2_axi_wready,
  input  logic [7:0]  m2_axi_bid,
  input  logic [1:0]  m2_axi_bresp,
  input  logic        m2_axi_bvalid,
  output logic        m2_axi_bready,
  output logic [7:0]  m2_axi_arid,
  output logic [39:0] m2_axi_araddr,
  output logic [7:0]  m2_axi_arlen,
  output logic [2:0]  m2_axi_arsize,
  output logic [1:0]  m2_axi_arburst,
  output logic        m2_axi_arlock,
  output logic [3:0]  m2_axi_arcache,
  output logic [2:0]  m2_axi_arprot,
  output logic [3:0]  m2_axi_arqos,
  output logic        m2_axi_arvalid,
  input  logic        m2_axi_arready,
  input  logic [7:0]  m2_axi_rid,
  input  logic [63:0] m2_axi_rdata,
  input  logic [1:0]  m2_axi_rresp,
  input  logic        m2_axi_rlast,
  input  logic        m2_axi_rvalid,
  output logic        m2_axi_rready,

  // interconnect-side master port 3
  output logic [7:0]  m3_axi_awid,
  output logic [39:0] m3_axi_awaddr,
  output logic [7:0]  m3_axi_awlen,
  output logic [2:0]  m3_axi_awsize,
  output logic [1:0]  m3_axi_awburst,
  output logic        m3_axi_awlock,
  output logic [3:0]  m3_axi_awcache,
  output logic [2:0]  m3_axi_awprot,
  output logic [3:0]  m3_axi_awqos,
  output logic        m3_axi_awvalid,
  input  logic        m3_axi_awready,
  output logic [63:0] m3_axi_wdata,
  output logic [7:0]  m3_axi_wstrb,
  output logic        m3_axi_wlast,
  output logic        m3_axi_wvalid,
  input  logic        m3_axi_wready,
  input  logic [7:0]  m3_axi_bid,
  input  logic [1:0]  m3_axi_bresp,
  input  logic        m3_axi_bvalid,
  output logic        m3_axi_bready,
  output logic [7:0]  m3_axi_arid,
  output logic [39:0] m3_axi_araddr,
  output logic [7:0]  m3_axi_arlen,
  output logic [2:0]  m3_axi_arsize,
  output logic [1:0]  m3_axi_arburst,
  output logic        m3_axi_arlock,
  output logic [3:0]  m3_axi_arcache,
  output logic [2:0]  m3_axi_arprot,
  output logic [3:0]  m3_axi_arqos,
  output logic        m3_axi_arvalid,
  input  logic        m3_axi_arready,
  input  logic [7:0]  m3_axi_rid,
  input  logic [63:0] m3_axi_rdata,
  input  logic [1:0]  m3_axi_rresp,
  input  logic        m3_axi_rlast,
  input  logic        m3_axi_rvalid,
  output logic        m3_axi_rready,

  // walk and fault-record master
  output logic [3:0]  w_axi_awid,
  output logic [39:0] w_axi_awaddr,
  output logic [7:0]  w_axi_awlen,
  output logic [2:0]  w_axi_awsize,
  output logic [1:0]  w_axi_awburst,
  output logic        w_axi_awlock,
  output logic [3:0]  w_axi_awcache,
  output logic [2:0]  w_axi_awprot,
  output logic [3:0]  w_axi_awqos,
  output logic        w_axi_awvalid,
  input  logic        w_axi_awready,
  output logic [63:0] w_axi_wdata,
  output logic [7:0]  w_axi_wstrb,
  output logic        w_axi_wlast,
  output logic        w_axi_wvalid,
  input  logic        w_axi_wready,
  input  logic [3:0]  w_axi_bid,
  input  logic [1:0]  w_axi_bresp,
  input  logic        w_axi_bvalid,
  output logic        w_axi_bready,
  output logic [3:0]  w_axi_arid,
  output logic [39:0] w_axi_araddr,
  output logic [7:0]  w_axi_arlen,
  output logic [2:0]  w_axi_arsize,
  output logic [1:0]  w_axi_arburst,
  output logic        w_axi_arlock,
  output logic [3:0]  w_axi_arcache,
  output logic [2:0]  w_axi_arprot,
  output logic [3:0]  w_axi_arqos,
  output logic        w_axi_arvalid,
  input  logic        w_axi_arready,
  input  logic [3:0]  w_axi_rid,
  input  logic [63:0] w_axi_rdata,
  input  logic [1:0]  w_axi_rresp,
  input  logic        w_axi_rlast,
  input  logic        w_axi_rvalid,
  output logic        w_axi_rready,

  // register file
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        irq
);

  // resets, each of which also reaches the other clock domain as data
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  logic p_rst_n;
  // verilator lint_on SYNCASYNCNET

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (p_rst_n)
  );

  // links to the units
  logic [3:0]       miss_valid;
  logic [3:0]       miss_ready;
  logic [3:0]       miss_fault;
  logic [3:0][8:0]  miss_stream;
  logic [3:0][38:0] miss_addr;
  logic [3:0]       miss_write;
  logic [3:0][2:0]  miss_prot;
  logic [3:0][7:0]  miss_id;
  logic [3:0]       miss_idle;
  logic [3:0]       fill_valid;
  logic [3:0]       fill_ready;
  logic [3:0][1:0]  fill_kind;
  logic [3:0][8:0]  fill_stream;
  logic [3:0][15:0] fill_asid;
  logic [3:0][26:0] fill_vpn;
  logic [3:0][27:0] fill_ppn;
  logic [3:0][3:0]  fill_perm;
  logic [3:0][1:0]  fill_inv_type;
  logic [3:0]       fill_ack;
  logic             ctrl_enable;

  smmu_tu u_tu0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .s_axi_awid    (s0_axi_awid),
    .s_axi_awaddr  (s0_axi_awaddr),
    .s_axi_awlen   (s0_axi_awlen),
    .s_axi_awsize  (s0_axi_awsize),
    .s_axi_awburst (s0_axi_awburst),
    .s_axi_awlock  (s0_axi_awlock),
    .s_axi_awcache (s0_axi_awcache),
    .s_axi_awprot  (s0_axi_awprot),
    .s_axi_awqos   (s0_axi_awqos),
    .s_axi_awuser  (s0_axi_awuser),
    .s_axi_awvalid (s0_axi_awvalid),
    .s_axi_awready (s0_axi_awready),
    .s_axi_wdata   (s0_axi_wdata),
    .s_axi_wstrb   (s0_axi_wstrb),
    .s_axi_wlast   (s0_axi_wlast),
    .s_axi_wvalid  (s0_axi_wvalid),
    .s_axi_wready  (s0_axi_wready),
    .s_axi_bid     (s0_axi_bid),
    .s_axi_bresp   (s0_axi_bresp),
    .s_axi_bvalid  (s0_axi_bvalid),
    .s_axi_bready  (s0_axi_bready),
    .s_axi_arid    (s0_axi_arid),
    .s_axi_araddr  (s0_axi_araddr),
    .s_axi_arlen   (s0_axi_arlen),
    .s_axi_arsize  (s0_axi_arsize),
    .s_axi_arburst (s0_axi_arburst),
    .s_axi_arlock  (s0_axi_arlock),
    .s_axi_arcache (s0_axi_arcache),
    .s_axi_arprot  (s0_axi_arprot),
    .s_axi_arqos   (s0_axi_arqos),
    .s_axi_aruser  (s0_axi_aruser),
    .s_axi_arvalid (s0_axi_arvalid),
    .s_axi_arready (s0_axi_arready),
    .s_axi_rid     (s0_axi_rid),
    .s_axi_rdata   (s0_axi_rdata),
    .s_axi_rresp   (s0_axi_rresp),
    .s_axi_rlast   (s0_axi_rlast),
    .s_axi_rvalid  (s0_axi_rvalid),
    .s_axi_rready  (s0_axi_rready),
    .m_axi_awid    (m0_axi_awid),
    .m_axi_awaddr  (m0_axi_awaddr),
    .m_axi_awlen   (m0_axi_awlen),
    .m_axi_awsize  (m0_axi_awsize),
    .m_axi_awburst (m0_axi_awburst),
    .m_axi_awlock  (m0_axi_awlock),
    .m_axi_awcache (m0_axi_awcache),
    .m_axi_awprot  (m0_axi_awprot),
    .m_axi_awqos   (m0_axi_awqos),
    .m_axi_awvalid (m0_axi_awvalid),
    .m_axi_awready (m0_axi_awready),
    .m_axi_wdata   (m0_axi_wdata),
    .m_axi_wstrb   (m0_axi_wstrb),
    .m_axi_wlast   (m0_axi_wlast),
    .m_axi_wvalid  (m0_axi_wvalid),
    .m_axi_wready  (m0_axi_wready),
    .m_axi_bid     (m0_axi_bid),
    .m_axi_bresp   (m0_axi_bresp),
    .m_axi_bvalid  (m0_axi_bvalid),
    .m_axi_bready  (m0_axi_bready),
    .m_axi_arid    (m0_axi_arid),
    .m_axi_araddr  (m0_axi_araddr),
    .m_axi_arlen   (m0_axi_arlen),
    .m_axi_arsize  (m0_axi_arsize),
    .m_axi_arburst (m0_axi_arburst),
    .m_axi_arlock  (m0_axi_arlock),
    .m_axi_arcache (m0_axi_arcache),
    .m_axi_arprot  (m0_axi_arprot),
    .m_axi_arqos   (m0_axi_arqos),
    .m_axi_arvalid (m0_axi_arvalid),
    .m_axi_arready (m0_axi_arready),
    .m_axi_rid     (m0_axi_rid),
    .m_axi_rdata   (m0_axi_rdata),
    .m_axi_rresp   (m0_axi_rresp),
    .m_axi_rlast   (m0_axi_rlast),
    .m_axi_rvalid  (m0_axi_rvalid),
    .m_axi_rready  (m0_axi_rready),
    .miss_valid    (miss_valid[0]),
    .miss_ready    (miss_ready[0]),
    .miss_fault    (miss_fault[0]),
    .miss_stream   (miss_stream[0]),
    .miss_addr     (miss_addr[0]),
    .miss_write    (miss_write[0]),
    .miss_prot     (miss_prot[0]),
    .miss_id       (miss_id[0]),
    .miss_idle     (miss_idle[0]),
    .fill_valid    (fill_valid[0]),
    .fill_ready    (fill_ready[0]),
    .fill_kind     (fill_kind[0]),
    .fill_stream   (fill_stream[0]),
    .fill_asid     (fill_asid[0]),
    .fill_vpn      (fill_vpn[0]),
    .fill_ppn      (fill_ppn[0]),
    .fill_perm     (fill_perm[0]),
    .fill_inv_type (fill_inv_type[0]),
    .fill_enable   (ctrl_enable),
    .fill_ack      (fill_ack[0])
  );

  smmu_tu u_tu1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .s_axi_awid    (s1_axi_awid),
    .s_axi_awaddr  (s1_axi_awaddr),
    .s_axi_awlen   (s1_axi_awlen),
    .s_axi_awsize  (s1_axi_awsize),
    .s_axi_awburst (s1_axi_awburst),
    .s_axi_awlock  (s1_axi_awlock),
    .s_axi_awcache (s1_axi_awcache),
    .s_axi_awprot  (s1_axi_awprot),
    .s_axi_awqos   (s1_axi_awqos),
    .s_axi_awuser  (s1_axi_awuser),
    .s_axi_awvalid (s1_axi_awvalid),
    .s_axi_awready (s1_axi_awready),
    .s_axi_wdata   (s1_axi_wdata),
    .s_axi_wstrb   (s1_axi_wstrb),
    .s_axi_wlast   (s1_axi_wlast),
    .s_axi_wvalid  (s1_axi_wvalid),
    .s_axi_wready  (s1_axi_wready),
    .s_axi_bid     (s1_axi_bid),
    .s_axi_bresp   (s1_axi_bresp),
    .s_axi_bvalid  (s1_axi_bvalid),
    .s_axi_bready  (s1_axi_bready),
    .s_axi_arid    (s1_axi_arid),
    .s_axi_araddr  (s1_axi_araddr),
    .s_axi_arlen   (s1_axi_arlen),
    .s_axi_arsize  (s1_axi_arsize),
    .s_axi_arburst (s1_axi_arburst),
    .s_axi_arlock  (s1_axi_arlock),
    .s_axi_arcache (s1_axi_arcache),
    .s_axi_arprot  (s1_axi_arprot),
    .s_axi_arqos   (s1_axi_arqos),
    .s_axi_aruser  (s1_axi_aruser),
    .s_axi_arvalid (s1_axi_arvalid),
    .s_axi_arready (s1_axi_arready),
    .s_axi_rid     (s1_axi_rid),
    .s_axi_rdata   (s1_axi_rdata),
    .s_axi_rresp   (s1_axi_rresp),
    .s_axi_rlast   (s1_axi_rlast),
    .s_axi_rvalid  (s1_axi_rvalid),
    .s_axi_rready  (s1_axi_rready),
    .m_axi_awid    (m1_axi_awid),
    .m_axi_awaddr  (m1_axi_awaddr),
    .m_axi_awlen   (m1_axi_awlen),
    .m_axi_awsize  (m1_axi_awsize),
    .m_axi_awburst (m1_axi_awburst),
    .m_axi_awlock  (m1_axi_awlock),
    .m_axi_awcache (m1_axi_awcache),
    .m_axi_awprot  (m1_axi_awprot),
    .m_axi_awqos   (m1_axi_awqos),
    .m_axi_awvalid (m1_axi_awvalid),
    .m_axi_awready (m1_axi_awready),
    .m_axi_wdata   (m1_axi_wdata),
    .m_axi_wstrb   (m1_axi_wstrb),
    .m_axi_wlast   (m1_axi_wlast),
    .m_axi_wvalid  (m1_axi_wvalid),
    .m_axi_wready  (m1_axi_wready),
    .m_axi_bid     (m1_axi_bid),
    .m_axi_bresp   (m1_axi_bresp),
    .m_axi_bvalid  (m1_axi_bvalid),
    .m_axi_bready  (m1_axi_bready),
    .m_axi_arid    (m1_axi_arid),
    .m_axi_araddr  (m1_axi_araddr),
    .m_axi_arlen   (m1_axi_arlen),
    .m_axi_arsize  (m1_axi_arsize),
    .m_axi_arburst (m1_axi_arburst),
    .m_axi_arlock  (m1_axi_arlock),
    .m_axi_arcache (m1_axi_arcache),
    .m_axi_arprot  (m1_axi_arprot),
    .m_axi_arqos   (m1_axi_arqos),
    .m_axi_arvalid (m1_axi_arvalid),
    .m_axi_arready (m1_axi_arready),
    .m_axi_rid     (m1_axi_rid),
    .m_axi_rdata   (m1_axi_rdata),
    .m_axi_rresp   (m1_axi_rresp),
    .m_axi_rlast   (m1_axi_rlast),
    .m_axi_rvalid  (m1_axi_rvalid),
    .m_axi_rready  (m1_axi_rready),
    .miss_valid    (miss_valid[1]),
    .miss_ready    (miss_ready[1]),
    .miss_fault    (miss_fault[1]),
    .miss_stream   (miss_stream[1]),
    .miss_addr     (miss_addr[1]),
    .miss_write    (miss_write[1]),
    .miss_prot     (miss_prot[1]),
    .miss_id       (miss_id[1]),
    .miss_idle     (miss_idle[1]),
    .fill_valid    (fill_valid[1]),
    .fill_ready    (fill_ready[1]),
    .fill_kind     (fill_kind[1]),
    .fill_stream   (fill_stream[1]),
    .fill_asid     (fill_asid[1]),
    .fill_vpn      (fill_vpn[1]),
    .fill_ppn      (fill_ppn[1]),
    .fill_perm     (fill_perm[1]),
    .fill_inv_type (fill_inv_type[1]),
    .fill_enable   (ctrl_enable),
    .fill_ack      (fill_ack[1])
  );

  smmu_tu u_tu2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .s_axi_awid    (s2_axi_awid),
    .s_axi_awaddr  (s2_axi_awaddr),
    .s_axi_awlen   (s2_axi_awlen),
    .s_axi_awsize  (s2_axi_awsize),
    .s_axi_awburst (s2_axi_awburst),
    .s_axi_awlock  (s2_axi_awlock),
    .s_axi_awcache (s2_axi_awcache),
    .s_axi_awprot  (s2_axi_awprot),
    .s_axi_awqos   (s2_axi_awqos),
    .s_axi_awuser  (s2_axi_awuser),
    .s_axi_awvalid (s2_axi_awvalid),
    .s_axi_awready (s2_axi_awready),
    .s_axi_wdata   (s2_axi_wdata),
    .s_axi_wstrb   (s2_axi_wstrb),
    .s_axi_wlast   (s2_axi_wlast),
    .s_axi_wvalid  (s2_axi_wvalid),
    .s_axi_wready  (s2_axi_wready),
    .s_axi_bid     (s2_axi_bid),
    .s_axi_bresp   (s2_axi_bresp),
    .s_axi_bvalid  (s2_axi_bvalid),
    .s_axi_bready  (s2_axi_bready),
    .s_axi_arid    (s2_axi_arid),
    .s_axi_araddr  (s2_axi_araddr),
    .s_axi_arlen   (s2_axi_arlen),
    .s_axi_arsize  (s2_axi_arsize),
    .s_axi_arburst (s2_axi_arburst),
    .s_axi_arlock  (s2_axi_arlock),
    .s_axi_arcache (s2_axi_arcache),
    .s_axi_arprot  (s2_axi_arprot),
    .s_axi_arqos   (s2_axi_arqos),
    .s_axi_aruser  (s2_axi_aruser),
    .s_axi_arvalid (s2_axi_arvalid),
    .s_axi_arready (s2_axi_arready),
    .s_axi_rid     (s2_axi_rid),
    .s_axi_rdata   (s2_axi_rdata),
    .s_axi_rresp   (s2_axi_rresp),
    .s_axi_rlast   (s2_axi_rlast),
    .s_axi_rvalid  (s2_axi_rvalid),
    .s_axi_rready  (s2_axi_rready),
    .m_axi_awid    (m2_axi_awid),
    .m_axi_awaddr  (m2_axi_awaddr),
    .m_axi_awlen   (m2_axi_awlen),
    .m_axi_awsize  (m2_axi_awsize),
    .m_axi_awburst (m2_axi_awburst),
    .m_axi_awlock  (m2_axi_awlock),
    .m_axi_awcache (m2_axi_awcache),
    .m_axi_awprot  (m2_axi_awprot),
    .m_axi_awqos   (m2_axi_awqos),
    .m_axi_awvalid (m2_axi_awvalid),
    .m_axi_awready (m2_axi_awready),
    .m_axi_wdata   (m2_axi_wdata),
    .m_axi_wstrb   (m2_axi_wstrb),
    .m_axi_wlast   (m2_axi_wlast),
    .m_axi_wvalid  (m2_axi_wvalid),
    .m_axi_wready  (m2_axi_wready),
    .m_axi_bid     (m2_axi_bid),
    .m_axi_bresp   (m2_axi_bresp),
    .m_axi_bvalid  (m2_axi_bvalid),
    .m_axi_bready  (m2_axi_bready),
    .m_axi_arid    (m2_axi_arid),
    .m_axi_araddr  (m2_axi_araddr),
    .m_axi_arlen   (m2_axi_arlen),
    .m_axi_arsize  (m2_axi_arsize),
    .m_axi_arburst (m2_axi_arburst),
    .m_axi_arlock  (m2_axi_arlock),
    .m_axi_arcache (m2_axi_arcache),
    .m_axi_arprot  (m2_axi_arprot),
    .m_axi_arqos   (m2_axi_arqos),
    .m_axi_arvalid (m2_axi_arvalid),
    .m_axi_arready (m2_axi_arready),
    .m_axi_rid     (m2_axi_rid),
    .m_axi_rdata   (m2_axi_rdata),
    .m_axi_rresp   (m2_axi_rresp),
    .m_axi_rlast   (m2_axi_rlast),
    .m_axi_rvalid  (m2_axi_rvalid),
    .m_axi_rready  (m2_axi_rready),
    .miss_valid    (miss_valid[2]),
    .miss_ready    (miss_ready[2]),
    .miss_fault    (miss_fault[2]),
    .miss_stream   (miss_stream[2]),
    .miss_addr     (miss_addr[2]),
    .miss_write    (miss_write[2]),
    .miss_prot     (miss_prot[2]),
    .miss_id       (miss_id[2]),
    .miss_idle     (miss_idle[2]),
    .fill_valid    (fill_valid[2]),
    .fill_ready    (fill_ready[2]),
    .fill_kind     (fill_kind[2]),
    .fill_stream   (fill_stream[2]),
    .fill_asid     (fill_asid[2]),
    .fill_vpn      (fill_vpn[2]),
    .fill_ppn      (fill_ppn[2]),
    .fill_perm     (fill_perm[2]),
    .fill_inv_type (fill_inv_type[2]),
    .fill_enable   (ctrl_enable),
    .fill_ack      (fill_ack[2])
  );

  smmu_tu u_tu3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .s_axi_awid    (s3_axi_awid),
    .s_axi_awaddr  (s3_axi_awaddr),
    .s_axi_awlen   (s3_axi_awlen),
    .s_axi_awsize  (s3_axi_awsize),
    .s_axi_awburst (s3_axi_awburst),
    .s_axi_awlock  (s3_axi_awlock),
    .s_axi_awcache (s3_axi_awcache),
    .s_axi_awprot  (s3_axi_awprot),
    .s_axi_awqos   (s3_axi_awqos),
    .s_axi_awuser  (s3_axi_awuser),
    .s_axi_awvalid (s3_axi_awvalid),
    .s_axi_awready (s3_axi_awready),
    .s_axi_wdata   (s3_axi_wdata),
    .s_axi_wstrb   (s3_axi_wstrb),
    .s_axi_wlast   (s3_axi_wlast),
    .s_axi_wvalid  (s3_axi_wvalid),
    .s_axi_wready  (s3_axi_wready),
    .s_axi_bid     (s3_axi_bid),
    .s_axi_bresp   (s3_axi_bresp),
    .s_axi_bvalid  (s3_axi_bvalid),
    .s_axi_bready  (s3_axi_bready),
    .s_axi_arid    (s3_axi_arid),
    .s_axi_araddr  (s3_axi_araddr),
    .s_axi_arlen   (s3_axi_arlen),
    .s_axi_arsize  (s3_axi_arsize),
    .s_axi_arburst (s3_axi_arburst),
    .s_axi_arlock  (s3_axi_arlock),
    .s_axi_arcache (s3_axi_arcache),
    .s_axi_arprot  (s3_axi_arprot),
    .s_axi_arqos   (s3_axi_arqos),
    .s_axi_aruser  (s3_axi_aruser),
    .s_axi_arvalid (s3_axi_arvalid),
    .s_axi_arready (s3_axi_arready),
    .s_axi_rid     (s3_axi_rid),
    .s_axi_rdata   (s3_axi_rdata),
    .s_axi_rresp   (s3_axi_rresp),
    .s_axi_rlast   (s3_axi_rlast),
    .s_axi_rvalid  (s3_axi_rvalid),
    .s_axi_rready  (s3_axi_rready),
    .m_axi_awid    (m3_axi_awid),
    .m_axi_awaddr  (m3_axi_awaddr),
    .m_axi_awlen   (m3_axi_awlen),
    .m_axi_awsize  (m3_axi_awsize),
    .m_axi_awburst (m3_axi_awburst),
    .m_axi_awlock  (m3_axi_awlock),
    .m_axi_awcache (m3_axi_awcache),
    .m_axi_awprot  (m3_axi_awprot),
    .m_axi_awqos   (m3_axi_awqos),
    .m_axi_awvalid (m3_axi_awvalid),
    .m_axi_awready (m3_axi_awready),
    .m_axi_wdata   (m3_axi_wdata),
    .m_axi_wstrb   (m3_axi_wstrb),
    .m_axi_wlast   (m3_axi_wlast),
    .m_axi_wvalid  (m3_axi_wvalid),
    .m_axi_wready  (m3_axi_wready),
    .m_axi_bid     (m3_axi_bid),
    .m_axi_bresp   (m3_axi_bresp),
    .m_axi_bvalid  (m3_axi_bvalid),
    .m_axi_bready  (m3_axi_bready),
    .m_axi_arid    (m3_axi_arid),
    .m_axi_araddr  (m3_axi_araddr),
    .m_axi_arlen   (m3_axi_arlen),
    .m_axi_arsize  (m3_axi_arsize),
    .m_axi_arburst (m3_axi_arburst),
    .m_axi_arlock  (m3_axi_arlock),
    .m_axi_arcache (m3_axi_arcache),
    .m_axi_arprot  (m3_axi_arprot),
    .m_axi_arqos   (m3_axi_arqos),
    .m_axi_arvalid (m3_axi_arvalid),
    .m_axi_arready (m3_axi_arready),
    .m_axi_rid     (m3_axi_rid),
    .m_axi_rdata   (m3_axi_rdata),
    .m_axi_rresp   (m3_axi_rresp),
    .m_axi_rlast   (m3_axi_rlast),
    .m_axi_rvalid  (m3_axi_rvalid),
    .m_axi_rready  (m3_axi_rready),
    .miss_valid    (miss_valid[3]),
    .miss_ready    (miss_ready[3]),
    .miss_fault    (miss_fault[3]),
    .miss_stream   (miss_stream[3]),
    .miss_addr     (miss_addr[3]),
    .miss_write    (miss_write[3]),
    .miss_prot     (miss_prot[3]),
    .miss_id       (miss_id[3]),
    .miss_idle     (miss_idle[3]),
    .fill_valid    (fill_valid[3]),
    .fill_ready    (fill_ready[3]),
    .fill_kind     (fill_kind[3]),
    .fill_stream   (fill_stream[3]),
    .fill_asid     (fill_asid[3]),
    .fill_vpn      (fill_vpn[3]),
    .fill_ppn      (fill_ppn[3]),
    .fill_perm     (fill_perm[3]),
    .fill_inv_type (fill_inv_type[3]),
    .fill_enable   (ctrl_enable),
    .fill_ack      (fill_ack[3])
  );

  assign scan_out[20:16] = 5'd0;

  // held misses
  logic [3:0]       unit_valid;
  logic [3:0][60:0] unit_data;
  logic [3:0]       unit_take;
  logic             miss_hold;

  for (genvar k = 0; k < 4; k++) begin : g_miss
    smmu_miss_input u_miss_input (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .hold_next  (miss_hold),
      .miss_valid (miss_valid[k]),
      .miss_ready (miss_ready[k]),
      .miss_data  ({miss_fault[k], miss_stream[k], miss_id[k], miss_prot[k], miss_write[k], miss_addr[k]}),
      .out_valid  (unit_valid[k]),
      .out_data   (unit_data[k]),
      .take       (unit_take[k])
    );
  end

  // clear and invalidation
  logic        clear_active;
  logic [8:0]  clear_index;
  logic        inv_write;
  logic [1:0]  inv_type_write;
  logic [15:0] inv_asid_reg;
  logic [26:0] inv_vpn_reg;
  logic        inv_busy;
  logic        inv_done;
  logic        inv_start;
  logic        inv_send;
  logic [1:0]  inv_type;
  logic [15:0] inv_asid;
  logic [26:0] inv_vpn;

  smmu_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .inv_write    (inv_write),
    .inv_type_in  (inv_type_write),
    .inv_asid_in  (inv_asid_reg),
    .inv_vpn_in   (inv_vpn_reg),
    .fill_ack     (fill_ack),
    .clear_active (clear_active),
    .clear_index  (clear_index),
    .inv_busy     (inv_busy),
    .inv_done     (inv_done),
    .inv_start    (inv_start),
    .inv_send     (inv_send),
    .inv_type     (inv_type),
    .inv_asid     (inv_asid),
    .inv_vpn      (inv_vpn),
    .hold_next    (miss_hold)
  );

  // arbitration and macro pins
  logic [3:0]           slot_request;
  logic [3:0][1:0]      slot_request_kind;
  logic [3:0][64:0]     slot_record;
  logic [3:0][15:0]     slot_asid;
  logic [3:0][27:0]     slot_table;
  logic [3:0][3:0]      slot_perm;
  logic [3:0][1:0]      slot_way;
  logic [3:0]           slot_grant;
  logic [3:0]           slot_busy;
  logic [3:0]           slot_joinable;
  logic [3:0][3:0]      slot_joined;
  logic [3:0][3:0][8:0] slot_joined_stream;
  logic                 record_room;
  logic                 record_valid;
  logic [64:0]          record_data;
  logic                 s5_valid;
  logic [1:0]           s5_kind;
  logic [1:0]           s5_slot;
  logic [1:0]           s5_unit;
  logic [59:0]          s5_miss;
  logic [8:0]           stlb_addr;
  logic [3:0]           tag_enable;
  logic [3:0]           data_enable;
  logic                 stlb_write;
  logic [34:0]          tag_wdata;
  logic [31:0]          data_wdata;
  logic [7:0]           stream_addr;
  logic                 stream_enable;
  logic                 stream_write;
  logic [45:0]          stream_wdata;

  smmu_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .clear_active      (clear_active),
    .clear_index       (clear_index),
    .inv_busy          (inv_busy),
    .unit_valid        (unit_valid),
    .unit_data         (unit_data),
    .unit_take         (unit_take),
    .slot_request      (slot_request),
    .slot_request_kind (slot_request_kind),
    .slot_record       (slot_record),
    .slot_asid         (slot_asid),
    .slot_table        (slot_table),
    .slot_perm         (slot_perm),
    .slot_way          (slot_way),
    .slot_grant        (slot_grant),
    .record_room       (record_room),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .s5_valid          (s5_valid),
    .s5_kind           (s5_kind),
    .s5_slot           (s5_slot),
    .s5_unit           (s5_unit),
    .s5_miss           (s5_miss),
    .stlb_addr         (stlb_addr),
    .tag_enable        (tag_enable),
    .data_enable       (data_enable),
    .stlb_write        (stlb_write),
    .tag_wdata         (tag_wdata),
    .data_wdata        (data_wdata),
    .stream_addr       (stream_addr),
    .stream_enable     (stream_enable),
    .stream_write      (stream_write),
    .stream_wdata      (stream_wdata)
  );

  // shared TLB and stream-table cache
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][63:0] tag_rdata;
  logic [63:0]      stream_rdata;
  logic [63:0]      wc1_rdata;
  logic [63:0]      wc2_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][31:0] data_rdata;

  sram_512x64 u_stlb_tag0 (
    .clk    (clk),
    .enable (tag_enable[0]),
    .write  (stlb_write),
    .addr   (stlb_addr),
    .wdata  ({29'd0, tag_wdata}),
    .rdata  (tag_rdata[0])
  );

  sram_512x64 u_stlb_tag1 (
    .clk    (clk),
    .enable (tag_enable[1]),
    .write  (stlb_write),
    .addr   (stlb_addr),
    .wdata  ({29'd0, tag_wdata}),
    .rdata  (tag_rdata[1])
  );

  sram_512x64 u_stlb_tag2 (
    .clk    (clk),
    .enable (tag_enable[2]),
    .write  (stlb_write),
    .addr   (stlb_addr),
    .wdata  ({29'd0, tag_wdata}),
    .rdata  (tag_rdata[2])
  );

  sram_512x64 u_stlb_tag3 (
    .clk    (clk),
    .enable (tag_enable[3]),
    .write  (stlb_write),
    .addr   (stlb_addr),
    .wdata  ({29'd0, tag_wdata}),
    .rdata  (tag_rdata[3])
  );

  sram_512x32 u_stlb_data0 (
    .clk    (clk),
    .enable (data_enable[0]),
    .write  (stlb_write),
    .addr   (stlb_addr),
    .wdata  (data_wdata),
    .rdata  (data_rdata[0])
  );

  sram_512x32 u_stlb_data1 (
    .clk    (clk),
    .enable (data_enable[1]),
    .write  (stlb_write),
    .addr   (stlb_addr),
    .wdata  (data_wdata),
    .rdata  (data_rdata[1])
  );

  sram_512x32 u_stlb_data2 (
    .clk    (clk),
    .enable (data_enable[2]),
    .write  (stlb_write),
    .addr   (stlb_addr),
    .wdata  (data_wdata),
    .rdata  (data_rdata[2])
  );

  sram_512x32 u_stlb_data3 (
    .clk    (clk),
    .enable (data_enable[3]),
    .write  (stlb_write),
    .addr   (stlb_addr),
    .wdata  (data_wdata),
    .rdata  (data_rdata[3])
  );

  sram_256x64 u_stream_cache (
    .clk    (clk),
    .enable (stream_enable),
    .write  (stream_write),
    .addr   (stream_addr),
    .wdata  ({18'd0, stream_wdata}),
    .rdata  (stream_rdata)
  );

  // lookup pipeline and fills
  logic        free_valid;
  logic [1:0]  free_slot;
  logic        join_valid;
  logic [1:0]  join_slot;
  logic [1:0]  join_unit;
  logic [8:0]  join_stream;
  logic        start_valid;
  logic [1:0]  start_slot;
  logic        start_new;
  logic        start_fetch;
  logic [1:0]  start_unit;
  logic [59:0] start_miss;
  logic [15:0] start_asid;
  logic [27:0] start_table;
  logic [3:0]  start_ways;
  logic        pipeline_busy;

  smmu_lookup u_lookup (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s5_valid           (s5_valid),
    .s5_kind            (s5_kind),
    .s5_slot            (s5_slot),
    .s5_unit            (s5_unit),
    .s5_miss            (s5_miss),
    .stlb_addr          (stlb_addr),
    .tag_enable         (tag_enable),
    .stlb_write         (stlb_write),
    .tag_wdata          (tag_wdata[33:0]),
    .data_wdata         (data_wdata),
    .tag_rdata          ({tag_rdata[3][34:0], tag_rdata[2][34:0], tag_rdata[1][34:0], tag_rdata[0][34:0]}),
    .data_rdata         (data_rdata),
    .stream_rdata       (stream_rdata[45:0]),
    .slot_busy          (slot_busy),
    .slot_joinable      (slot_joinable),
    .slot_record        (slot_record),
    .slot_asid          (slot_asid),
    .slot_table         (slot_table),
    .slot_perm          (slot_perm),
    .slot_joined        (slot_joined),
    .slot_joined_stream (slot_joined_stream),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .join_valid         (join_valid),
    .join_slot          (join_slot),
    .join_unit          (join_unit),
    .join_stream        (join_stream),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .start_new          (start_new),
    .start_fetch        (start_fetch),
    .start_unit         (start_unit),
    .start_miss         (start_miss),
    .start_asid         (start_asid),
    .start_table        (start_table),
    .start_ways         (start_ways),
    .inv_start          (inv_start),
    .inv_send           (inv_send),
    .inv_type           (inv_type),
    .inv_asid           (inv_asid),
    .inv_vpn            (inv_vpn),
    .fill_valid         (fill_valid),
    .fill_kind          (fill_kind),
    .fill_stream        (fill_stream),
    .fill_asid          (fill_asid),
    .fill_vpn           (fill_vpn),
    .fill_ppn           (fill_ppn),
    .fill_perm          (fill_perm),
    .fill_inv_type      (fill_inv_type),
    .pipeline_busy      (pipeline_busy)
  );

  // walker and walk caches
  logic        stlb_fill;
  logic [27:0] strtab_base;
  logic        wc1_enable;
  logic        wc1_write;
  logic [7:0]  wc1_addr;
  logic [45:0] wc1_wdata;
  logic        wc2_enable;
  logic        wc2_write;
  logic [7:0]  wc2_addr;
  logic [54:0] wc2_wdata;

  assign stlb_fill = s5_valid && stlb_write;

  smmu_walker u_walker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .clear_active       (clear_active),
    .clear_index        (clear_index),
    .inv_start          (inv_start),
    .strtab_base        (strtab_base),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .join_valid         (join_valid),
    .join_slot          (join_slot),
    .join_unit          (join_unit),
    .join_stream        (join_stream),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .start_new          (start_new),
    .start_fetch        (start_fetch),
    .start_unit         (start_unit),
    .start_miss         (start_miss),
    .start_asid         (start_asid),
    .start_table        (start_table),
    .start_ways         (start_ways),
    .written            (stlb_fill),
    .written_slot       (s5_slot),
    .written_set        (stlb_addr),
    .written_way        (tag_enable),
    .slot_grant         (slot_grant),
    .slot_busy          (slot_busy),
    .slot_joinable      (slot_joinable),
    .slot_request       (slot_request),
    .slot_request_kind  (slot_request_kind),
    .slot_record        (slot_record),
    .slot_asid          (slot_asid),
    .slot_table         (slot_table),
    .slot_perm          (slot_perm),
    .slot_way           (slot_way),
    .slot_joined        (slot_joined),
    .slot_joined_stream (slot_joined_stream),
    .wc1_enable         (wc1_enable),
    .wc1_write          (wc1_write),
    .wc1_addr           (wc1_addr),
    .wc1_wdata          (wc1_wdata),
    .wc1_rdata          (wc1_rdata[45:0]),
    .wc2_enable         (wc2_enable),
    .wc2_write          (wc2_write),
    .wc2_addr           (wc2_addr),
    .wc2_wdata          (wc2_wdata),
    .wc2_rdata          (wc2_rdata[54:0]),
    .w_axi_arid         (w_axi_arid),
    .w_axi_araddr       (w_axi_araddr),
    .w_axi_arvalid      (w_axi_arvalid),
    .w_axi_arready      (w_axi_arready),
    .w_axi_rid          (w_axi_rid[1:0]),
    .w_axi_rdata        (w_axi_rdata[59:0]),
    .w_axi_rresp        (w_axi_rresp),
    .w_axi_rvalid       (w_axi_rvalid),
    .w_axi_rready       (w_axi_rready)
  );

  sram_256x64 u_walk_cache_l1 (
    .clk    (clk),
    .enable (wc1_enable),
    .write  (wc1_write),
    .addr   (wc1_addr),
    .wdata  ({18'd0, wc1_wdata}),
    .rdata  (wc1_rdata)
  );

  sram_256x64 u_walk_cache_l2 (
    .clk    (clk),
    .enable (wc2_enable),
    .write  (wc2_write),
    .addr   (wc2_addr),
    .wdata  ({9'd0, wc2_wdata}),
    .rdata  (wc2_rdata)
  );

  // fault queue
  logic [27:0] fq_base;
  logic [3:0]  fq_size;
  logic [7:0]  fq_cons;
  logic [7:0]  fq_prod;
  logic        ctrl_irq_enable;
  logic [1:0]  fq_status_clear;
  logic        fq_overflow;
  logic        fq_write_error;
  logic        fault_busy;

  smmu_fault_writer u_fault_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_room   (record_room),
    .fq_base       (fq_base),
    .fq_size       (fq_size),
    .fq_cons       (fq_cons),
    .irq_enable    (ctrl_irq_enable),
    .status_clear  (fq_status_clear),
    .fq_prod       (fq_prod),
    .overflow      (fq_overflow),
    .write_error   (fq_write_error),
    .busy          (fault_busy),
    .irq           (irq),
    .w_axi_awaddr  (w_axi_awaddr),
    .w_axi_awvalid (w_axi_awvalid),
    .w_axi_awready (w_axi_awready),
    .w_axi_wdata   (w_axi_wdata),
    .w_axi_wlast   (w_axi_wlast),
    .w_axi_wvalid  (w_axi_wvalid),
    .w_axi_wready  (w_axi_wready),
    .w_axi_bresp   (w_axi_bresp),
    .w_axi_bvalid  (w_axi_bvalid),
    .w_axi_bready  (w_axi_bready)
  );

  // fixed fields of the walk master
  assign w_axi_awid    = 4'd0;
  assign w_axi_awlen   = 8'd1;
  assign w_axi_awsize  = 3'd3;
  assign w_axi_awburst = 2'b01;
  assign w_axi_awlock  = 1'b0;
  assign w_axi_awcache = 4'b0011;
  assign w_axi_awprot  = 3'b001;
  assign w_axi_awqos   = 4'd0;
  assign w_axi_wstrb   = 8'hff;
  assign w_axi_arlen   = 8'd0;
  assign w_axi_arsize  = 3'd3;
  assign w_axi_arburst = 2'b01;
  assign w_axi_arlock  = 1'b0;
  assign w_axi_arcache = 4'b0011;
  assign w_axi_arprot  = 3'b001;
  assign w_axi_arqos   = 4'd0;

  // registers
  logic        access;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        status_idle;

  smmu_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .p_rst_n      (p_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr[11:2]),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_strb  (access_strb),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  smmu_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_strb     (access_strb),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .idle            (status_idle),
    .clear_busy      (clear_active),
    .fq_prod         (fq_prod),
    .fq_overflow     (fq_overflow),
    .fq_write_error  (fq_write_error),
    .inv_busy        (inv_busy),
    .inv_done        (inv_done),
    .ctrl_enable     (ctrl_enable),
    .ctrl_irq_enable (ctrl_irq_enable),
    .strtab_base     (strtab_base),
    .fq_base         (fq_base),
    .fq_size         (fq_size),
    .fq_cons         (fq_cons),
    .fq_status_clear (fq_status_clear),
    .inv_write       (inv_write),
    .inv_type        (inv_type_write),
    .inv_asid        (inv_asid_reg),
    .inv_vpn         (inv_vpn_reg)
  );

  // idle status
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= &miss_idle && unit_valid == 4'd0 && !pipeline_busy && slot_busy == 4'd0 && !record_valid && !fault_busy
                     && !clear_active && !inv_busy;
    end
  end

  // ignored inputs, and the scan inputs of chains stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{apb_penable, apb_paddr[1:0], apb_pprot, w_axi_bid, w_axi_rid[3:2], w_axi_rdata[63:60],
                           w_axi_rlast, scan_in[20:16]};
  // verilator lint_on UNUSEDSIGNAL

`ifndef SYNTHESIS
  // sampled mid-cycle, so that a random start state before the first reset edge is not flagged
  always @(negedge clk) begin
    if (core_rst_n) begin
      assert ((fill_valid & ~fill_ready) == 4'd0) else $error("unit refused a fill");
    end
  end
`endif

endmodule
