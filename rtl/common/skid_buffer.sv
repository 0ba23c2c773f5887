module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  // main register drives the output; the spare takes a beat when the output stalls
  assign main_load  = in_valid && in_ready && (!out_valid || out_ready) || spare_valid && out_ready;
  assign spare_load = in_valid && in_ready && out_valid && !out_ready;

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
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid   <= spare_valid || in_valid && in_ready;
        spare_valid <= 1'b0;
        in_ready    <= in_enable;
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
        in_ready    <= 1'b0;
      end else begin
        in_ready    <= in_ready && in_enable;
      end
    end
  end

endmodule
