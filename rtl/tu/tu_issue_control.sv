module tu_issue_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       read_issue,
  input  logic       write_issue,
  input  logic       read_done,
  input  logic       write_done,

  input  logic [1:0] translated_ready,
  input  logic [1:0] fault_ready,
  input  logic       fill_translation,
  input  logic       read_error_busy,
  input  logic       write_error_busy,
  input  logic       read_slot,
  input  logic       write_slot,
  input  logic       write_data_full,
  input  logic       write_data_empty,

  input  logic       fill_invalidation,
  input  logic       invalidate,
  output logic       fill_ack,

  output logic [1:0] normal_ok,
  output logic [1:0] error_ok,
  output logic [1:0] direct_ok,
  output logic       nothing_outstanding
);

  logic [4:0] reads;
  logic [4:0] writes;
  logic [1:0] error_wait;
  logic       draining;
  logic       stopped;
  logic       reads_zero;
  logic       writes_zero;

  // transactions issued downstream and not yet answered, output registers included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads  <= '0;
      writes <= '0;
    end else begin
      if (read_issue && !read_done) begin
        reads <= reads + 1'b1;
      end else if (read_done && !read_issue) begin
        reads <= reads - 1'b1;
      end
      if (write_issue && !write_done) begin
        writes <= writes + 1'b1;
      end else if (write_done && !write_issue) begin
        writes <= writes - 1'b1;
      end
    end
  end

  assign reads_zero          = reads == 5'd0;
  assign writes_zero         = writes == 5'd0;
  assign nothing_outstanding = reads_zero && writes_zero;

  // an error in its turn holds back its direction until its response is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_wait <= '0;
    end else begin
      error_wait <= fault_ready;
    end
  end

  // invalidation drain and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      fill_ack <= 1'b0;
    end else begin
      draining <= invalidate || draining && !nothing_outstanding;
      fill_ack <= draining && nothing_outstanding;
    end
  end

  // issue stops while the invalidation waits in the fill and key registers, because the
  // micro-TLB and the pending entries still hold the translations it removes
  assign stopped = fill_invalidation || invalidate || draining;

  assign normal_ok[0] = !error_wait[0] && !read_error_busy && !stopped && reads != 5'd31 && read_slot;
  assign normal_ok[1] = !error_wait[1] && !write_error_busy && !stopped && writes != 5'd31 && write_slot && !write_data_full;
  assign error_ok[0]  = error_wait[0] && reads_zero && !read_error_busy && !draining;
  assign error_ok[1]  = error_wait[1] && writes_zero && !write_error_busy && !draining && write_data_empty;

  // the lookup stage issues directly only when no pending entry can take the slot
  assign direct_ok[0] = normal_ok[0] && !translated_ready[0] && !fill_translation;
  assign direct_ok[1] = normal_ok[1] && !translated_ready[1] && !fill_translation;

endmodule
