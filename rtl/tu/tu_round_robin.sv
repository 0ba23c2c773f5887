module tu_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] above_next;
  logic             mask_clk;

  assign masked = request & above;

  // lowest request at or above the pointer, else the lowest of all
  always_comb begin
    logic masked_seen;
    logic plain_seen;
    masked_seen = 1'b0;
    plain_seen  = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_grant[i] = masked[i] && !masked_seen;
      plain_grant[i]  = request[i] && !plain_seen;
      masked_seen     = masked_seen || masked[i];
      plain_seen      = plain_seen || request[i];
    end
  end

  assign grant = (|masked) ? masked_grant : plain_grant;

  // next pointer above the grant
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      above_next[i] = passed;
      passed        = passed || grant[i];
    end
  end

  clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= '1;
    end else begin
      above <= above_next;
    end
  end

endmodule
