module smmu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // one access from the APB handshake
  input  logic        access,
  input  logic        access_write,
  input  logic [11:2] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // status
  input  logic        idle,
  input  logic        clear_busy,
  input  logic [7:0]  fq_prod,
  input  logic        fq_overflow,
  input  logic        fq_write_error,
  input  logic        inv_busy,
  input  logic        inv_done,

  // control
  output logic        ctrl_enable,
  output logic        ctrl_irq_enable,
  output logic [27:0] strtab_base,
  output logic [27:0] fq_base,
  output logic [3:0]  fq_size,
  output logic [7:0]  fq_cons,
  output logic [1:0]  fq_status_clear,
  output logic        inv_write,
  output logic [1:0]  inv_type,
  output logic [15:0] inv_asid,
  output logic [26:0] inv_vpn
);

  localparam logic [11:2] ADDR_CTRL           = 10'h000;
  localparam logic [11:2] ADDR_STATUS         = 10'h001;
  localparam logic [11:2] ADDR_STRTAB_BASE_LO = 10'h004;
  localparam logic [11:2] ADDR_STRTAB_BASE_HI = 10'h005;
  localparam logic [11:2] ADDR_FQ_BASE_LO     = 10'h008;
  localparam logic [11:2] ADDR_FQ_BASE_HI     = 10'h009;
  localparam logic [11:2] ADDR_FQ_SIZE        = 10'h00A;
  localparam logic [11:2] ADDR_FQ_PROD        = 10'h00B;
  localparam logic [11:2] ADDR_FQ_CONS        = 10'h00C;
  localparam logic [11:2] ADDR_FQ_STATUS      = 10'h00D;
  localparam logic [11:2] ADDR_INV_CMD        = 10'h010;
  localparam logic [11:2] ADDR_INV_ASID       = 10'h011;
  localparam logic [11:2] ADDR_INV_VPN        = 10'h012;
  localparam logic [11:2] ADDR_INV_STATUS     = 10'h013;

  logic [31:0] mask;
  logic        write;

  assign mask  = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};
  assign write = access && access_write;

  // read and decode
  always_comb begin
    access_rdata = 32'd0;
    access_error = 1'b0;
    case (access_addr)
      ADDR_CTRL:           access_rdata = {30'd0, ctrl_irq_enable, ctrl_enable};
      ADDR_STATUS:         access_rdata = {30'd0, clear_busy, idle};
      ADDR_STRTAB_BASE_LO: access_rdata = {strtab_base[19:0], 12'd0};
      ADDR_STRTAB_BASE_HI: access_rdata = {24'd0, strtab_base[27:20]};
      ADDR_FQ_BASE_LO:     access_rdata = {fq_base[19:0], 12'd0};
      ADDR_FQ_BASE_HI:     access_rdata = {24'd0, fq_base[27:20]};
      ADDR_FQ_SIZE:        access_rdata = {28'd0, fq_size};
      ADDR_FQ_PROD:        access_rdata = {24'd0, fq_prod};
      ADDR_FQ_CONS:        access_rdata = {24'd0, fq_cons};
      ADDR_FQ_STATUS:      access_rdata = {30'd0, fq_write_error, fq_overflow};
      ADDR_INV_CMD:        access_error = access_write && inv_busy && access_strb[0];
      ADDR_INV_ASID:       access_rdata = {16'd0, inv_asid};
      ADDR_INV_VPN:        access_rdata = {5'd0, inv_vpn};
      ADDR_INV_STATUS:     access_rdata = {30'd0, inv_busy, inv_done};
      default:             access_error = 1'b1;
    endcase
  end

  // small fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable     <= 1'b0;
      ctrl_irq_enable <= 1'b0;
      fq_size         <= 4'd0;
    end else begin
      if (write && access_addr == ADDR_CTRL && access_strb[0]) begin
        ctrl_enable     <= access_wdata[0];
        ctrl_irq_enable <= access_wdata[1];
      end
      if (write && access_addr == ADDR_FQ_SIZE && access_strb[0]) begin
        fq_size <= access_wdata[3:0];
      end
    end
  end

  assign fq_status_clear = write && access_addr == ADDR_FQ_STATUS && access_strb[0] ? access_wdata[1:0] : 2'd0;
  assign inv_write       = write && access_addr == ADDR_INV_CMD && access_strb[0] && !inv_busy;
  assign inv_type        = access_wdata[1:0];

  // base, index and invalidation registers
  smmu_reg_word #(.WIDTH(20)) u_strtab_lo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && access_addr == ADDR_STRTAB_BASE_LO),
    .wdata   (access_wdata[31:12]),
    .mask    (mask[31:12]),
    .q       (strtab_base[19:0])
  );

  smmu_reg_word #(.WIDTH(8)) u_strtab_hi (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && access_addr == ADDR_STRTAB_BASE_HI),
    .wdata   (access_wdata[7:0]),
    .mask    (mask[7:0]),
    .q       (strtab_base[27:20])
  );

  smmu_reg_word #(.WIDTH(20)) u_fq_lo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && access_addr == ADDR_FQ_BASE_LO),
    .wdata   (access_wdata[31:12]),
    .mask    (mask[31:12]),
    .q       (fq_base[19:0])
  );

  smmu_reg_word #(.WIDTH(8)) u_fq_hi (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && access_addr == ADDR_FQ_BASE_HI),
    .wdata   (access_wdata[7:0]),
    .mask    (mask[7:0]),
    .q       (fq_base[27:20])
  );

  smmu_reg_word #(.WIDTH(8)) u_fq_cons (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && access_addr == ADDR_FQ_CONS),
    .wdata   (access_wdata[7:0]),
    .mask    (mask[7:0]),
    .q       (fq_cons)
  );

  smmu_reg_word #(.WIDTH(16)) u_inv_asid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && access_addr == ADDR_INV_ASID),
    .wdata   (access_wdata[15:0]),
    .mask    (mask[15:0]),
    .q       (inv_asid)
  );

  smmu_reg_word #(.WIDTH(27)) u_inv_vpn (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && access_addr == ADDR_INV_VPN),
    .wdata   (access_wdata[26:0]),
    .mask    (mask[26:0]),
    .q       (inv_vpn)
  );

endmodule
