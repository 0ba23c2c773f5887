module smmu_fault_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [64:0] record_data,
  output logic        record_room,

  input  logic [27:0] fq_base,
  input  logic [3:0]  fq_size,
  input  logic [7:0]  fq_cons,
  input  logic        irq_enable,
  input  logic [1:0]  status_clear,
  output logic [7:0]  fq_prod,
  output logic        overflow,
  output logic        write_error,
  output logic        busy,
  output logic        irq,

  output logic [39:0] w_axi_awaddr,
  output logic        w_axi_awvalid,
  input  logic        w_axi_awready,
  output logic [63:0] w_axi_wdata,
  output logic        w_axi_wlast,
  output logic        w_axi_wvalid,
  input  logic        w_axi_wready,
  input  logic [1:0]  w_axi_bresp,
  input  logic        w_axi_bvalid,
  output logic        w_axi_bready
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SEND   = 2'd1;
  localparam logic [1:0] WAIT_B = 2'd2;

  // two-entry record queue
  logic [1:0][64:0] entry;
  logic [1:0]       count;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       entry_clk;
  logic [64:0]      head;
  logic             pop;

  // a record can be in the register ahead of the queue
  assign record_room = count == 2'd0 || count == 2'd1 && !record_valid;
  assign head        = entry[read_pointer];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [64:0] entry_q;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (record_valid && write_pointer == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= record_data;
    end

    assign entry[e] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count + 2'(record_valid) - 2'(pop);
      if (record_valid) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // ring position
  logic [3:0] size_log;
  logic [7:0] index_mask;
  logic [7:0] prod_count;
  logic [7:0] prod_next;
  logic       ring_full;

  always_comb begin
    size_log = fq_size;
    if (fq_size == 4'd0) begin
      size_log = 4'd1;
    end else if (fq_size > 4'd8) begin
      size_log = 4'd8;
    end
    index_mask = 8'((9'd1 << size_log) - 9'd1);
  end

  // A write of FQ_SIZE reduces the count modulo the new ring size, so that a
  // smaller ring never gets a record outside it. The mask covers the cycle of
  // the write, and the register takes the reduced count in the next.
  assign fq_prod   = prod_count & index_mask;
  assign prod_next = (fq_prod + 8'd1) & index_mask;
  assign ring_full = prod_next == (fq_cons & index_mask);

  // record write
  logic [1:0] phase;
  logic       address_done;
  logic       data_done;
  logic       start;
  logic       drop;
  logic       second_beat;
  logic       beat_load;
  logic       address_clk;
  logic       beat_clk;

  assign start       = phase == IDLE && count != 2'd0 && !ring_full;
  assign drop        = phase == IDLE && count != 2'd0 && ring_full;
  assign second_beat = phase == SEND && w_axi_wvalid && w_axi_wready && !w_axi_wlast;
  assign beat_load   = start || second_beat;
  assign pop         = drop || phase == WAIT_B && w_axi_bvalid && w_axi_bready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      address_done  <= 1'b0;
      data_done     <= 1'b0;
      w_axi_awvalid <= 1'b0;
      w_axi_wvalid  <= 1'b0;
      w_axi_wlast   <= 1'b0;
      w_axi_bready  <= 1'b0;
      prod_count    <= 8'd0;
      overflow      <= 1'b0;
      write_error   <= 1'b0;
      irq           <= 1'b0;
    end else begin
      w_axi_bready <= 1'b1;
      prod_count   <= fq_prod;
      case (phase)
        IDLE: begin
          if (start) begin
            phase         <= SEND;
            address_done  <= 1'b0;
            data_done     <= 1'b0;
            w_axi_awvalid <= 1'b1;
            w_axi_wvalid  <= 1'b1;
            w_axi_wlast   <= 1'b0;
          end
        end
        SEND: begin
          if (w_axi_awvalid && w_axi_awready) begin
            w_axi_awvalid <= 1'b0;
            address_done  <= 1'b1;
          end
          if (w_axi_wvalid && w_axi_wready) begin
            if (w_axi_wlast) begin
              w_axi_wvalid <= 1'b0;
              data_done    <= 1'b1;
            end else begin
              w_axi_wlast <= 1'b1;
            end
          end
          if ((address_done || w_axi_awvalid && w_axi_awready)
              && (data_done || w_axi_wvalid && w_axi_wready && w_axi_wlast)) begin
            phase <= WAIT_B;
          end
        end
        default: begin
          // A record that memory refuses is dropped: the ring position stays,
          // and the next record goes to the same slot.
          if (w_axi_bvalid) begin
            phase <= IDLE;
            if (w_axi_bresp == 2'b00) begin
              prod_count <= prod_next;
            end
          end
        end
      endcase

      // a new event wins over a clear in the same cycle
      if (drop) begin
        overflow <= 1'b1;
      end else if (status_clear[0]) begin
        overflow <= 1'b0;
      end
      if (phase == WAIT_B && w_axi_bvalid && w_axi_bresp != 2'b00) begin
        write_error <= 1'b1;
      end else if (status_clear[1]) begin
        write_error <= 1'b0;
      end

      irq <= irq_enable && (((fq_prod ^ fq_cons) & index_mask) != 8'd0 || overflow || write_error);
    end
  end

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    w_axi_awaddr <= {fq_base, fq_prod, 4'b0000};
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // record layout: address, then stream, unit, direction, ID, AxPROT and code
  always_ff @(posedge beat_clk) begin
    if (start) begin
      w_axi_wdata <= {25'd0, head[38:0]};
    end else begin
      w_axi_wdata <= {32'd0, 1'b0, head[64:62], 1'b0, head[42:40], head[50:43], 1'b0, head[39], head[61:60],
                      3'b000, head[59:51]};
    end
  end

  assign busy = count != 2'd0 || phase != IDLE;

endmodule
