module smmu_reg_word #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] wdata,
  input  logic [WIDTH-1:0] mask,
  output logic [WIDTH-1:0] q
);

  logic word_clk;

  // the gate also opens in reset, so that the reset does not depend on an edge of rst_n
  clock_gate u_gate (
    .clk       (clk),
    .enable    (load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // bytes without a strobe keep their value
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= wdata & mask | q & ~mask;
    end
  end

endmodule
