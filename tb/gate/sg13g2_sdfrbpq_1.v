`timescale 1ns/10ps
`celldefine
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;

  wire data;
  wire clear;
  wire state;

  ihp_mux2 (data, D, SCD, SCE);
  not (clear, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, data, clear, 1'b0);

  // The clock tree has no delay in simulation, so Q changes only after every
  // flop has seen the same clock edge. Without this a flop at the end of a
  // deeper branch can take the new value of its neighbour.
  buf #(0.1) (Q, state);
endmodule
`endcelldefine
