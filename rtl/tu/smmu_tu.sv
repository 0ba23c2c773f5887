module smmu_tu #(
  parameter int UTLB_ENTRIES = 17
) (
  input  logic        clk,
  input  logic        rst_n,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // master-side slave port
  input  logic [7:0]  s_axi_awid,
  input  logic [38:0] s_axi_awaddr,
  input  logic [7:0]  s_axi_awlen,
  input  logic [2:0]  s_axi_awsize,
  input  logic [1:0]  s_axi_awburst,
  input  logic        s_axi_awlock,
  input  logic [3:0]  s_axi_awcache,
  input  logic [2:0]  s_axi_awprot,
  input  logic [3:0]  s_axi_awqos,
  input  logic [8:0]  s_axi_awuser,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [63:0] s_axi_wdata,
  input  logic [7:0]  s_axi_wstrb,
  input  logic        s_axi_wlast,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [7:0]  s_axi_bid,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_arid,
  input  logic [38:0] s_axi_araddr,
  input  logic [7:0]  s_axi_arlen,
  input  logic [2:0]  s_axi_arsize,
  input  logic [1:0]  s_axi_arburst,
  input  logic        s_axi_arlock,
  input  logic [3:0]  s_axi_arcache,
  input  logic [2:0]  s_axi_arprot,
  input  logic [3:0]  s_axi_arqos,
  input  logic [8:0]  s_axi_aruser,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [7:0]  s_axi_rid,
  output logic [63:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rlast,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // interconnect-side master port
  output logic [7:0]  m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awlock,
  output logic [3:0]  m_axi_awcache,
  output logic [2:0]  m_axi_awprot,
  output logic [3:0]  m_axi_awqos,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [7:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  output logic [7:0]  m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arlock,
  output logic [3:0]  m_axi_arcache,
  output logic [2:0]  m_axi_arprot,
  output logic [3:0]  m_axi_arqos,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [7:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,

  // miss and fault reports to the top
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic        miss_fault,
  output logic [8:0]  miss_stream,
  output logic [38:0] miss_addr,
  output logic        miss_write,
  output logic [2:0]  miss_prot,
  output logic [7:0]  miss_id,
  output logic        miss_idle,

  // fills and invalidations from the top
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [1:0]  fill_kind,
  input  logic [8:0]  fill_stream,
  input  logic [15:0] fill_asid,
  input  logic [26:0] fill_vpn,
  input  logic [27:0] fill_ppn,
  input  logic [3:0]  fill_perm,
  input  logic [1:0]  fill_inv_type,
  input  logic        fill_enable,
  output logic        fill_ack
);


  localparam int PENDING_ENTRIES = 16;

  // scan chains are stitched in layout
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  assign scan_unused = {scan_in, test_mode};
  /* verilator lint_on UNUSEDSIGNAL */

  // control inputs
  logic accept;
  logic fill_q_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept       <= 1'b0;
      fill_ready   <= 1'b0;
      fill_q_valid <= 1'b0;
    end else begin
      accept       <= fill_enable;
      fill_ready   <= 1'b1;
      fill_q_valid <= fill_valid && fill_ready;
    end
  end

  // fill register
  logic [1:0]  fill_q_kind;
  logic [8:0]  fill_q_stream;
  logic [15:0] fill_q_asid;
  logic [26:0] fill_q_vpn;
  logic [27:0] fill_q_ppn;
  logic [3:0]  fill_q_perm;
  logic [1:0]  fill_q_inv_type;
  logic        fill_clk;

  clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid && fill_ready),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_q_kind     <= fill_kind;
    fill_q_stream   <= fill_stream;
    fill_q_asid     <= fill_asid;
    fill_q_vpn      <= fill_vpn;
    fill_q_ppn      <= fill_ppn;
    fill_q_perm     <= fill_perm;
    fill_q_inv_type <= fill_inv_type;
  end

  // slave skid registers
  logic        s_aw_in_ready;
  logic        s_aw_valid;
  logic        s_aw_ready;
  logic [7:0]  s_aw_id;
  logic [38:0] s_aw_addr;
  logic [7:0]  s_aw_len;
  logic [2:0]  s_aw_size;
  logic [1:0]  s_aw_burst;
  logic        s_aw_lock;
  logic [3:0]  s_aw_cache;
  logic [2:0]  s_aw_prot;
  logic [3:0]  s_aw_qos;
  logic [8:0]  s_aw_user;

  assign s_axi_awready = s_aw_in_ready;

  skid_buffer #(
    .WIDTH (81)
  ) u_s_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (accept),
    .in_valid  (s_axi_awvalid),
    .in_ready  (s_aw_in_ready),
    .in_data   ({s_axi_awuser, s_axi_awqos, s_axi_awprot, s_axi_awcache, s_axi_awlock, s_axi_awburst, s_axi_awsize, s_axi_awlen, s_axi_awaddr, s_axi_awid}),
    .out_valid (s_aw_valid),
    .out_ready (s_aw_ready),
    .out_data  ({s_aw_user, s_aw_qos, s_aw_prot, s_aw_cache, s_aw_lock, s_aw_burst, s_aw_size, s_aw_len, s_aw_addr, s_aw_id})
  );

  logic        s_ar_in_ready;
  logic        s_ar_valid;
  logic        s_ar_ready;
  logic [7:0]  s_ar_id;
  logic [38:0] s_ar_addr;
  logic [7:0]  s_ar_len;
  logic [2:0]  s_ar_size;
  logic [1:0]  s_ar_burst;
  logic        s_ar_lock;
  logic [3:0]  s_ar_cache;
  logic [2:0]  s_ar_prot;
  logic [3:0]  s_ar_qos;
  logic [8:0]  s_ar_user;

  assign s_axi_arready = s_ar_in_ready;

  skid_buffer #(
    .WIDTH (81)
  ) u_s_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (accept),
    .in_valid  (s_axi_arvalid),
    .in_ready  (s_ar_in_ready),
    .in_data   ({s_axi_aruser, s_axi_arqos, s_axi_arprot, s_axi_arcache, s_axi_arlock, s_axi_arburst, s_axi_arsize, s_axi_arlen, s_axi_araddr, s_axi_arid}),
    .out_valid (s_ar_valid),
    .out_ready (s_ar_ready),
    .out_data  ({s_ar_user, s_ar_qos, s_ar_prot, s_ar_cache, s_ar_lock, s_ar_burst, s_ar_size, s_ar_len, s_ar_addr, s_ar_id})
  );

  logic        s_w_valid;
  logic        s_w_ready;
  logic [63:0] s_w_data;
  logic [7:0]  s_w_strb;
  logic        s_w_last;

  // W beats are taken only for writes whose AW has been accepted, so that a
  // disabled unit holds no beat of a write that it will not take. The enable
  // looks one cycle ahead because the skid register's ready is registered.
  logic [5:0] write_credit;
  logic [5:0] write_credit_next;
  logic       aw_taken;
  logic       w_last_taken;

  assign aw_taken          = s_axi_awvalid && s_aw_in_ready;
  assign w_last_taken      = s_axi_wvalid && s_axi_wready && s_axi_wlast;
  assign write_credit_next = write_credit + 6'(aw_taken) - 6'(w_last_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_credit <= '0;
    end else begin
      write_credit <= write_credit_next;
    end
  end

  skid_buffer #(
    .WIDTH (73)
  ) u_s_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (write_credit_next != 6'd0),
    .in_valid  (s_axi_wvalid),
    .in_ready  (s_axi_wready),
    .in_data   ({s_axi_wlast, s_axi_wstrb, s_axi_wdata}),
    .out_valid (s_w_valid),
    .out_ready (s_w_ready),
    .out_data  ({s_w_last, s_w_strb, s_w_data})
  );

  logic        s_b_valid;
  logic        s_b_ready;
  logic [7:0]  s_b_id;
  logic [1:0]  s_b_resp;

  skid_buffer #(
    .WIDTH (10)
  ) u_s_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (1'b1),
    .in_valid  (s_b_valid),
    .in_ready  (s_b_ready),
    .in_data   ({s_b_id, s_b_resp}),
    .out_valid (s_axi_bvalid),
    .out_ready (s_axi_bready),
    .out_data  ({s_axi_bid, s_axi_bresp})
  );

  logic        s_r_valid;
  logic        s_r_ready;
  logic [7:0]  s_r_id;
  logic [63:0] s_r_data;
  logic [1:0]  s_r_resp;
  logic        s_r_last;

  skid_buffer #(
    .WIDTH (75)
  ) u_s_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (1'b1),
    .in_valid  (s_r_valid),
    .in_ready  (s_r_ready),
    .in_data   ({s_r_id, s_r_data, s_r_resp, s_r_last}),
    .out_valid (s_axi_rvalid),
    .out_ready (s_axi_rready),
    .out_data  ({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast})
  );

  // master skid registers
  logic        m_aw_valid;
  logic        m_aw_ready;
  logic [72:0] m_aw_data;

  skid_buffer #(
    .WIDTH (73)
  ) u_m_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (1'b1),
    .in_valid  (m_aw_valid),
    .in_ready  (m_aw_ready),
    .in_data   (m_aw_data),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos})
  );

  logic        m_ar_valid;
  logic        m_ar_ready;
  logic [72:0] m_ar_data;

  skid_buffer #(
    .WIDTH (73)
  ) u_m_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (1'b1),
    .in_valid  (m_ar_valid),
    .in_ready  (m_ar_ready),
    .in_data   (m_ar_data),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos})
  );

  logic        m_w_valid;
  logic        m_w_ready;

  skid_buffer #(
    .WIDTH (73)
  ) u_m_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (1'b1),
    .in_valid  (m_w_valid),
    .in_ready  (m_w_ready),
    .in_data   ({s_w_last, s_w_strb, s_w_data}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wlast, m_axi_wstrb, m_axi_wdata})
  );

  logic        m_b_valid;
  logic        m_b_ready;
  logic [7:0]  m_b_id;
  logic [1:0]  m_b_resp;

  skid_buffer #(
    .WIDTH (10)
  ) u_m_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (1'b1),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_data   ({m_axi_bid, m_axi_bresp}),
    .out_valid (m_b_valid),
    .out_ready (m_b_ready),
    .out_data  ({m_b_id, m_b_resp})
  );

  logic        m_r_valid;
  logic        m_r_ready;
  logic [7:0]  m_r_id;
  logic [63:0] m_r_data;
  logic [1:0]  m_r_resp;
  logic        m_r_last;

  skid_buffer #(
    .WIDTH (75)
  ) u_m_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_enable (1'b1),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .out_valid (m_r_valid),
    .out_ready (m_r_ready),
    .out_data  ({m_r_id, m_r_data, m_r_resp, m_r_last})
  );

  // miss link, one message at a time
  logic        push;
  logic        push_fault;
  logic        link_busy;
  logic        link_free;

  // miss_ready only clears the valid, so a new message waits for the cycle after a handshake
  assign link_busy = miss_valid;
  assign link_free = !link_busy;

  // request select and key register
  logic                        key_new;
  logic                        key_replay_miss;
  logic                        key_replay_report;
  logic                        key_fill;
  logic                        key_invalidate;
  logic                        key_write;
  logic [7:0]                  key_id;
  logic [38:0]                 key_addr;
  logic [7:0]                  key_len;
  logic [2:0]                  key_size;
  logic [1:0]                  key_burst;
  logic                        key_lock;
  logic [3:0]                  key_cache;
  logic [2:0]                  key_prot;
  logic [3:0]                  key_qos;
  logic [8:0]                  key_stream;
  logic [15:0]                 key_asid;
  logic [27:0]                 key_ppn;
  logic [3:0]                  key_perm;
  logic                        key_use_stream;
  logic                        key_use_asid;
  logic                        key_use_vpn;
  logic [PENDING_ENTRIES-1:0]  key_replay_entry;
  logic [PENDING_ENTRIES-1:0]  key_blockers;

  logic                        room;
  logic                        pending_empty;
  logic [PENDING_ENTRIES-1:0]  alloc_select;
  logic [PENDING_ENTRIES-1:0]  issue_select;
  logic [PENDING_ENTRIES-1:0]  entry_valid;
  logic [PENDING_ENTRIES-1:0]  entry_write;
  logic [PENDING_ENTRIES-1:0][7:0] entry_id;
  logic                        replay_valid;
  logic [PENDING_ENTRIES-1:0]  replay_select;
  logic                        replay_is_report;
  logic [8:0]                  replay_stream;
  logic [38:0]                 replay_addr;
  logic [7:0]                  replay_id;
  logic                        replay_write;
  logic [2:0]                  replay_prot;

  tu_request_select #(
    .ENTRIES (PENDING_ENTRIES)
  ) u_request_select (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ar_valid          (s_ar_valid),
    .ar_ready          (s_ar_ready),
    .ar_id             (s_ar_id),
    .ar_addr           (s_ar_addr),
    .ar_len            (s_ar_len),
    .ar_size           (s_ar_size),
    .ar_burst          (s_ar_burst),
    .ar_lock           (s_ar_lock),
    .ar_cache          (s_ar_cache),
    .ar_prot           (s_ar_prot),
    .ar_qos            (s_ar_qos),
    .ar_user           (s_ar_user),
    .aw_valid          (s_aw_valid),
    .aw_ready          (s_aw_ready),
    .aw_id             (s_aw_id),
    .aw_addr           (s_aw_addr),
    .aw_len            (s_aw_len),
    .aw_size           (s_aw_size),
    .aw_burst          (s_aw_burst),
    .aw_lock           (s_aw_lock),
    .aw_cache          (s_aw_cache),
    .aw_prot           (s_aw_prot),
    .aw_qos            (s_aw_qos),
    .aw_user           (s_aw_user),
    .room              (room),
    .fill_valid        (fill_q_valid),
    .fill_kind         (fill_q_kind),
    .fill_stream       (fill_q_stream),
    .fill_asid         (fill_q_asid),
    .fill_vpn          (fill_q_vpn),
    .fill_ppn          (fill_q_ppn),
    .fill_perm         (fill_q_perm),
    .fill_inv_type     (fill_q_inv_type),
    .replay_valid      (replay_valid),
    .replay_select     (replay_select),
    .replay_is_report  (replay_is_report),
    .replay_stream     (replay_stream),
    .replay_addr       (replay_addr),
    .replay_id         (replay_id),
    .replay_write      (replay_write),
    .replay_prot       (replay_prot),
    .link_free         (link_free),
    .entry_valid       (entry_valid),
    .entry_write       (entry_write),
    .entry_id          (entry_id),
    .issue_select      (issue_select),
    .alloc_select      (alloc_select),
    .key_new           (key_new),
    .key_replay_miss   (key_replay_miss),
    .key_replay_report (key_replay_report),
    .key_fill          (key_fill),
    .key_invalidate    (key_invalidate),
    .key_write         (key_write),
    .key_id            (key_id),
    .key_addr          (key_addr),
    .key_len           (key_len),
    .key_size          (key_size),
    .key_burst         (key_burst),
    .key_lock          (key_lock),
    .key_cache         (key_cache),
    .key_prot          (key_prot),
    .key_qos           (key_qos),
    .key_stream        (key_stream),
    .key_asid          (key_asid),
    .key_ppn           (key_ppn),
    .key_perm          (key_perm),
    .key_use_stream    (key_use_stream),
    .key_use_asid      (key_use_asid),
    .key_use_vpn       (key_use_vpn),
    .key_replay_entry  (key_replay_entry),
    .key_blockers      (key_blockers)
  );

  // micro-TLB
  logic        utlb_hit;
  logic        utlb_allowed;
  logic [27:0] utlb_ppn;

  tu_utlb #(
    .ENTRIES (UTLB_ENTRIES)
  ) u_utlb (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .key_stream      (key_stream),
    .key_asid        (key_asid),
    .key_vpn         (key_addr[38:12]),
    .use_stream      (key_use_stream),
    .use_asid        (key_use_asid),
    .use_vpn         (key_use_vpn),
    .key_write       (key_write),
    .key_instruction (key_prot[2]),
    .key_privileged  (key_prot[0]),
    .lookup          (key_new || key_replay_miss),
    .fill            (key_fill),
    .invalidate      (key_invalidate),
    .fill_ppn        (key_ppn),
    .fill_perm       (key_perm),
    .hit             (utlb_hit),
    .hit_allowed     (utlb_allowed),
    .hit_ppn         (utlb_ppn)
  );

  // lookup stage
  logic                        page_out;
  logic                        page_known;
  logic                        replay_needs_miss;
  logic                        replay_needs_report;
  logic [1:0]                  direct_ok;
  logic                        direct_read;
  logic                        direct_write;
  logic [27:0]                 lookup_ppn;
  logic                        alloc;
  logic [PENDING_ENTRIES-1:0]  alloc_wait;
  logic                        alloc_translated;
  logic                        alloc_faulted;
  logic                        alloc_report;
  logic                        alloc_out;
  logic                        alloc_link;
  logic                        replay_translate;
  logic                        replay_fault;
  logic                        replay_report;
  logic                        replay_out;
  logic                        replay_report_sent;
  logic                        miss_sent;

  tu_lookup #(
    .ENTRIES (PENDING_ENTRIES)
  ) u_lookup (
    .key_new             (key_new),
    .key_replay_miss     (key_replay_miss),
    .key_replay_report   (key_replay_report),
    .key_write           (key_write),
    .key_vpn             (key_addr[38:12]),
    .key_instruction     (key_prot[2]),
    .key_privileged      (key_prot[0]),
    .key_stream          (key_stream),
    .key_blockers        (key_blockers),
    .utlb_hit            (utlb_hit),
    .utlb_allowed        (utlb_allowed),
    .utlb_ppn            (utlb_ppn),
    .fill_valid          (fill_q_valid),
    .fill_kind           (fill_q_kind),
    .fill_stream         (fill_q_stream),
    .fill_vpn            (fill_q_vpn),
    .fill_ppn            (fill_q_ppn),
    .fill_perm           (fill_q_perm),
    .page_out            (page_out),
    .page_known          (page_known),
    .replay_needs_miss   (replay_needs_miss),
    .replay_needs_report (replay_needs_report),
    .issue_select        (issue_select),
    .direct_ok           (direct_ok),
    .link_free           (link_free),
    .direct_read         (direct_read),
    .direct_write        (direct_write),
    .ppn                 (lookup_ppn),
    .alloc               (alloc),
    .alloc_wait          (alloc_wait),
    .alloc_translated    (alloc_translated),
    .alloc_faulted       (alloc_faulted),
    .alloc_report        (alloc_report),
    .alloc_out           (alloc_out),
    .alloc_link          (alloc_link),
    .replay_translate    (replay_translate),
    .replay_fault        (replay_fault),
    .replay_report       (replay_report),
    .replay_out          (replay_out),
    .replay_report_sent  (replay_report_sent),
    .miss_sent           (miss_sent),
    .push                (push),
    .push_fault          (push_fault)
  );

  logic miss_clk;

  clock_gate u_miss_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_fault  <= push_fault;
    miss_stream <= key_stream;
    miss_addr   <= key_addr;
    miss_write  <= key_write;
    miss_prot   <= key_prot;
    miss_id     <= key_id;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (push) begin
      miss_valid <= 1'b1;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  // pending buffer
  logic [1:0]  normal_ok;
  logic [1:0]  error_ok;
  logic        issue;
  logic        issue_write;
  logic        issue_error;
  logic [7:0]  issue_id;
  logic [39:0] issue_addr;
  logic [7:0]  issue_len;
  logic [2:0]  issue_size;
  logic [1:0]  issue_burst;
  logic        issue_lock;
  logic [3:0]  issue_cache;
  logic [2:0]  issue_prot;
  logic [3:0]  issue_qos;
  logic [1:0]  translated_ready;
  logic [1:0]  fault_ready;

  tu_pending_buffer #(
    .ENTRIES (PENDING_ENTRIES)
  ) u_pending (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .alloc               (alloc),
    .alloc_write         (key_write),
    .alloc_id            (key_id),
    .alloc_addr          (key_addr),
    .alloc_len           (key_len),
    .alloc_size          (key_size),
    .alloc_burst         (key_burst),
    .alloc_lock          (key_lock),
    .alloc_cache         (key_cache),
    .alloc_prot          (key_prot),
    .alloc_qos           (key_qos),
    .alloc_stream        (key_stream),
    .alloc_wait          (alloc_wait),
    .alloc_translated    (alloc_translated),
    .alloc_faulted       (alloc_faulted),
    .alloc_report        (alloc_report),
    .alloc_out           (alloc_out),
    .alloc_link          (alloc_link),
    .alloc_select        (alloc_select),
    .lookup_new          (key_new),
    .room                (room),
    .empty               (pending_empty),
    .lookup_stream       (key_stream),
    .lookup_vpn          (key_addr[38:12]),
    .lookup_miss_sent    (miss_sent),
    .lookup_page_out     (page_out),
    .lookup_page_known   (page_known),
    .replay_entry        (key_replay_entry),
    .replay_translate    (replay_translate),
    .replay_fault        (replay_fault),
    .replay_report       (replay_report),
    .replay_out          (replay_out),
    .replay_report_sent  (replay_report_sent),
    .lookup_ppn          (lookup_ppn),
    .replay_needs_miss   (replay_needs_miss),
    .replay_needs_report (replay_needs_report),
    .fill_valid          (fill_q_valid),
    .fill_kind           (fill_q_kind),
    .fill_stream         (fill_q_stream),
    .fill_vpn            (fill_q_vpn),
    .fill_ppn            (fill_q_ppn),
    .fill_perm           (fill_q_perm),
    .invalidate          (key_invalidate),
    .link_busy           (link_busy),
    .normal_ok           (normal_ok),
    .error_ok            (error_ok),
    .issue               (issue),
    .issue_write         (issue_write),
    .issue_error         (issue_error),
    .issue_select        (issue_select),
    .issue_id            (issue_id),
    .issue_addr          (issue_addr),
    .issue_len           (issue_len),
    .issue_size          (issue_size),
    .issue_burst         (issue_burst),
    .issue_lock          (issue_lock),
    .issue_cache         (issue_cache),
    .issue_prot          (issue_prot),
    .issue_qos           (issue_qos),
    .translated_ready    (translated_ready),
    .fault_ready         (fault_ready),
    .entry_valid         (entry_valid),
    .entry_write         (entry_write),
    .entry_id            (entry_id),
    .replay_valid        (replay_valid),
    .replay_select       (replay_select),
    .replay_is_report    (replay_is_report),
    .replay_stream       (replay_stream),
    .replay_addr         (replay_addr),
    .replay_id           (replay_id),
    .replay_write        (replay_write),
    .replay_prot         (replay_prot)
  );

  // issue into the master request registers
  logic        pending_read;
  logic        pending_write;
  logic        read_error_start;
  logic        write_error_start;
  logic [72:0] direct_data;
  logic [72:0] pending_data;

  assign pending_read      = issue && !issue_write && !issue_error;
  assign pending_write     = issue && issue_write && !issue_error;
  assign read_error_start  = issue && !issue_write && issue_error;
  assign write_error_start = issue && issue_write && issue_error;

  assign direct_data  = {key_id, lookup_ppn, key_addr[11:0], key_len, key_size, key_burst, key_lock, key_cache, key_prot, key_qos};
  assign pending_data = {issue_id, issue_addr, issue_len, issue_size, issue_burst, issue_lock, issue_cache, issue_prot, issue_qos};

  // a direct issue is allowed only where the pending buffer cannot issue, so its enable selects
  assign m_ar_valid = direct_read || pending_read;
  assign m_ar_data  = direct_ok[0] ? direct_data : pending_data;
  assign m_aw_valid = direct_write || pending_write;
  assign m_aw_data  = direct_ok[1] ? direct_data : pending_data;

  // write data
  logic write_drain;
  logic drain_last;
  logic write_data_empty;
  logic write_data_full;

  tu_write_data u_write_data (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (s_w_valid),
    .in_ready     (s_w_ready),
    .in_last      (s_w_last),
    .out_valid    (m_w_valid),
    .out_ready    (m_w_ready),
    .write_issue  (m_aw_valid),
    .drain        (write_drain),
    .drain_last   (drain_last),
    .none_pending (write_data_empty),
    .full         (write_data_full)
  );

  // responses
  logic read_error_busy;
  logic write_error_busy;
  logic read_done;
  logic write_done;

  tu_response u_response (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .down_r_valid      (m_r_valid),
    .down_r_ready      (m_r_ready),
    .down_r_id         (m_r_id),
    .down_r_data       (m_r_data),
    .down_r_resp       (m_r_resp),
    .down_r_last       (m_r_last),
    .up_r_valid        (s_r_valid),
    .up_r_ready        (s_r_ready),
    .up_r_id           (s_r_id),
    .up_r_data         (s_r_data),
    .up_r_resp         (s_r_resp),
    .up_r_last         (s_r_last),
    .up_r_pending      (s_axi_rvalid),
    .down_b_valid      (m_b_valid),
    .down_b_ready      (m_b_ready),
    .down_b_id         (m_b_id),
    .down_b_resp       (m_b_resp),
    .up_b_valid        (s_b_valid),
    .up_b_ready        (s_b_ready),
    .up_b_id           (s_b_id),
    .up_b_resp         (s_b_resp),
    .up_b_pending      (s_axi_bvalid),
    .read_error_start  (read_error_start),
    .write_error_start (write_error_start),
    .error_id          (issue_id),
    .error_len         (issue_len),
    .drain_last        (drain_last),
    .write_drain       (write_drain),
    .read_error_busy   (read_error_busy),
    .write_error_busy  (write_error_busy),
    .read_done         (read_done),
    .write_done        (write_done)
  );

  // ordering, error turns and invalidation
  logic nothing_outstanding;

  tu_issue_control u_issue_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .read_issue          (m_ar_valid),
    .write_issue         (m_aw_valid),
    .read_done           (read_done),
    .write_done          (write_done),
    .translated_ready    (translated_ready),
    .fault_ready         (fault_ready),
    .fill_translation    (fill_q_valid && fill_q_kind == 2'd0),
    .read_error_busy     (read_error_busy),
    .write_error_busy    (write_error_busy),
    .read_slot           (m_ar_ready),
    .write_slot          (m_aw_ready),
    .write_data_full     (write_data_full),
    .write_data_empty    (write_data_empty),
    .fill_invalidation   (fill_q_valid && fill_q_kind == 2'd2),
    .invalidate          (key_invalidate),
    .fill_ack            (fill_ack),
    .normal_ok           (normal_ok),
    .error_ok            (error_ok),
    .direct_ok           (direct_ok),
    .nothing_outstanding (nothing_outstanding)
  );

  // idle status
  logic idle;

  assign idle = !s_ar_valid && !s_aw_valid && !s_w_valid && !s_axi_rvalid && !s_axi_bvalid && !miss_valid
             && !key_new && !key_replay_miss && !key_replay_report && pending_empty && nothing_outstanding
             && write_data_empty && !read_error_busy && !write_error_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_idle <= 1'b0;
    end else begin
      miss_idle <= idle;
    end
  end

endmodule
