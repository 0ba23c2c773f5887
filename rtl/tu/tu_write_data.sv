module tu_write_data (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,

  input  logic        write_issue,
  input  logic        drain,
  output logic        drain_last,
  output logic        none_pending,
  output logic        full
);

  logic [2:0] pending;
  logic       forward;
  logic       forwarded_last;

  // beats pass only for writes already issued, in their order
  assign forward        = pending != 3'd0 && !drain;
  assign out_valid      = in_valid && forward;
  assign in_ready       = forward && out_ready || drain;
  assign forwarded_last = out_valid && out_ready && in_last;
  assign drain_last     = drain && in_valid && in_last;

  assign none_pending = pending == 3'd0;
  assign full         = pending == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (write_issue && !forwarded_last) begin
      pending <= pending + 1'b1;
    end else if (forwarded_last && !write_issue) begin
      pending <= pending - 1'b1;
    end
  end

endmodule
