module tu_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // read data from the interconnect
  input  logic        down_r_valid,
  output logic        down_r_ready,
  input  logic [7:0]  down_r_id,
  input  logic [63:0] down_r_data,
  input  logic [1:0]  down_r_resp,
  input  logic        down_r_last,

  // read data to the master
  output logic        up_r_valid,
  input  logic        up_r_ready,
  output logic [7:0]  up_r_id,
  output logic [63:0] up_r_data,
  output logic [1:0]  up_r_resp,
  output logic        up_r_last,
  input  logic        up_r_pending,

  // write responses
  input  logic        down_b_valid,
  output logic        down_b_ready,
  input  logic [7:0]  down_b_id,
  input  logic [1:0]  down_b_resp,
  output logic        up_b_valid,
  input  logic        up_b_ready,
  output logic [7:0]  up_b_id,
  output logic [1:0]  up_b_resp,
  input  logic        up_b_pending,

  // local error responses
  input  logic        read_error_start,
  input  logic        write_error_start,
  input  logic [7:0]  error_id,
  input  logic [7:0]  error_len,
  input  logic        drain_last,
  output logic        write_drain,
  output logic        read_error_busy,
  output logic        write_error_busy,

  output logic        read_done,
  output logic        write_done
);

  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    ACCEPT
  } read_state_t;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    DRAIN,
    RESPOND,
    WRITE_ACCEPT
  } write_state_t;

  read_state_t  read_state;
  write_state_t write_state;

  logic [7:0] read_id;
  logic [7:0] read_count;
  logic [7:0] write_id;
  logic       read_beat;
  logic       read_id_clk;
  logic       read_count_clk;
  logic       write_id_clk;

  // read data or error beats
  assign read_beat    = read_state == SEND && up_r_ready;
  assign down_r_ready = up_r_ready && read_state != SEND;
  assign up_r_valid   = read_state == SEND || down_r_valid;
  assign up_r_id      = read_state == SEND ? read_id : down_r_id;
  assign up_r_data    = read_state == SEND ? '0 : down_r_data;
  assign up_r_resp    = read_state == SEND ? SLVERR : down_r_resp;
  assign up_r_last    = read_state == SEND ? read_count == 8'd0 : down_r_last;
  assign read_done    = down_r_valid && down_r_ready && down_r_last;

  clock_gate u_read_id_gate (
    .clk       (clk),
    .enable    (read_error_start),
    .scan_en   (scan_en),
    .gated_clk (read_id_clk)
  );

  always_ff @(posedge read_id_clk) begin
    read_id <= error_id;
  end

  clock_gate u_read_count_gate (
    .clk       (clk),
    .enable    (read_error_start || read_beat),
    .scan_en   (scan_en),
    .gated_clk (read_count_clk)
  );

  always_ff @(posedge read_count_clk) begin
    read_count <= read_error_start ? error_len : read_count - 1'b1;
  end

  // the error counts as accepted once the master has taken every beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= IDLE;
    end else begin
      case (read_state)
        IDLE:    if (read_error_start) read_state <= SEND;
        SEND:    if (read_beat && read_count == 8'd0) read_state <= ACCEPT;
        ACCEPT:  if (!up_r_pending) read_state <= IDLE;
        default: read_state <= IDLE;
      endcase
    end
  end

  assign read_error_busy = read_state != IDLE;

  // write responses and the drained error write
  assign down_b_ready = up_b_ready && write_state != RESPOND;
  assign up_b_valid   = write_state == RESPOND || down_b_valid;
  assign up_b_id      = write_state == RESPOND ? write_id : down_b_id;
  assign up_b_resp    = write_state == RESPOND ? SLVERR : down_b_resp;
  assign write_done   = down_b_valid && down_b_ready;
  assign write_drain  = write_state == DRAIN;

  clock_gate u_write_id_gate (
    .clk       (clk),
    .enable    (write_error_start),
    .scan_en   (scan_en),
    .gated_clk (write_id_clk)
  );

  always_ff @(posedge write_id_clk) begin
    write_id <= error_id;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE:   if (write_error_start) write_state <= DRAIN;
        DRAIN:        if (drain_last) write_state <= RESPOND;
        RESPOND:      if (up_b_ready) write_state <= WRITE_ACCEPT;
        WRITE_ACCEPT: if (!up_b_pending) write_state <= WRITE_IDLE;
        default:      write_state <= WRITE_IDLE;
      endcase
    end
  end

  assign write_error_busy = write_state != WRITE_IDLE;

endmodule
