module smmu_apb_bridge (
  input  logic        pclk,
  input  logic        p_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // APB slave on pclk
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // register access on clk
  output logic        access,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // pclk end, a transfer starts in its setup phase
  logic        request;
  logic        waiting;
  logic        core_running;
  logic        acknowledge_seen;
  logic        acknowledge;
  logic        start;
  logic        finish;
  logic        abort;
  logic        hold_clk;
  logic        read_load;
  logic        read_clk;
  logic [31:0] response_rdata;
  logic        response_error;

  sync_2ff u_core_running (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_2ff u_acknowledge_p (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // After this end's own reset the core's state is known only once the
  // synchronizer above has refilled, so a transfer waits for that instead of
  // taking the cleared synchronizer for a core in reset.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  assign start  = apb_psel && !apb_pready && !waiting && settled && core_running && !acknowledge_seen;
  assign finish = waiting && core_running && acknowledge_seen;
  assign abort  = settled && (!waiting && apb_psel && !apb_pready && !core_running || waiting && !core_running);

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      request     <= 1'b0;
      waiting     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= finish || abort;
      apb_pslverr <= finish ? response_error : abort;
      if (start) begin
        request <= 1'b1;
        waiting <= 1'b1;
      end else if (finish || abort) begin
        request <= 1'b0;
        waiting <= 1'b0;
      end
    end
  end

  // held for the core while the request is up
  clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= apb_pwrite;
    access_addr  <= apb_paddr;
    access_wdata <= apb_pwdata;
    access_strb  <= apb_pstrb;
  end

  assign read_load = finish || abort;

  clock_gate u_read_gate (
    .clk       (pclk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= finish ? response_rdata : 32'd0;
  end

  // clk end
  logic apb_running;
  logic request_seen;
  logic response_clk;

  sync_2ff u_apb_running (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (p_rst_n),
    .q     (apb_running)
  );

  sync_2ff u_request_c (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // the held command is stable for two clk cycles before request_seen rises
  assign access = request_seen && !acknowledge && apb_running;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!apb_running) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= access_rdata;
    response_error <= access_error;
  end

endmodule
