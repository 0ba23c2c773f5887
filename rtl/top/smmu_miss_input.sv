module smmu_miss_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold_next,

  input  logic        miss_valid,
  output logic        miss_ready,
  input  logic [60:0] miss_data,

  output logic        out_valid,
  output logic [60:0] out_data,
  input  logic        take
);

  logic        spare_valid;
  logic [60:0] spare_data;
  logic        accept;
  logic        advance;
  logic        main_load;
  logic        spare_load;
  logic        spare_valid_next;
  logic        main_clk;
  logic        spare_clk;

  assign accept     = miss_valid && miss_ready;
  assign advance    = take || !out_valid;
  assign main_load  = advance && (spare_valid || accept);
  assign spare_load = !advance && accept;

  assign spare_valid_next = !advance && (spare_valid || accept);

  // data banks
  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : miss_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= miss_data;
  end

  // ready is registered, so it counts the spare entry one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      miss_ready  <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid_next;
      miss_ready  <= !hold_next && !spare_valid_next;
    end
  end

endmodule
