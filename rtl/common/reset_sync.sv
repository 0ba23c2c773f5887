module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // scan-loaded synchronizer flops must not reset the chains; a mux cell keeps
  // synthesis from building the bypass out of gates that could glitch the clear
  sg13g2_mux2_2 u_bypass (
    .A0 (second),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
