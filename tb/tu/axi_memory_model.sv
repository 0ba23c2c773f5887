module axi_memory_model
  import smmu_tu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  m_axi_awid,
  input  logic [39:0] m_axi_awaddr,
  input  logic [7:0]  m_axi_awlen,
  input  logic        m_axi_awvalid,
  output logic        m_axi_awready,
  input  logic        m_axi_wlast,
  input  logic        m_axi_wvalid,
  output logic        m_axi_wready,
  output logic [7:0]  m_axi_bid,
  output logic [1:0]  m_axi_bresp,
  output logic        m_axi_bvalid,
  input  logic        m_axi_bready,
  input  logic [7:0]  m_axi_arid,
  input  logic [39:0] m_axi_araddr,
  input  logic [7:0]  m_axi_arlen,
  input  logic        m_axi_arvalid,
  output logic        m_axi_arready,
  output logic [7:0]  m_axi_rid,
  output logic [63:0] m_axi_rdata,
  output logic [1:0]  m_axi_rresp,
  output logic        m_axi_rlast,
  output logic        m_axi_rvalid,
  input  logic        m_axi_rready,

  input  bit          memory_random_ready,
  input  bit          memory_ar_hold,
  input  int          memory_latency_min,
  input  int          memory_latency_max,
  input  bit          memory_slow_enable,
  input  bit [7:0]    memory_slow_id,
  input  int          memory_slow_latency,
  input  int          memory_error_percent
);

  typedef struct {
    bit [7:0]  id;
    bit [39:0] addr;
    int        len;
    longint    due;
    bit [1:0]  resp;
  } transaction_t;

  transaction_t reads[$];
  transaction_t writes_waiting_data[$];
  transaction_t writes[$];
  int           write_bursts_done;
  transaction_t read_active;
  bit           read_busy;
  int           read_beat;
  longint       cycle;
  bit [31:0]    rng;

  // next values, driven at the falling edge
  logic        awready_next, wready_next, arready_next;
  logic        bvalid_next, rvalid_next, rlast_next;
  logic [7:0]  bid_next, rid_next;
  logic [1:0]  bresp_next, rresp_next;
  logic [63:0] rdata_next;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = xorshift(32'h9e37_79b9 ^ seed);
    cycle = 0;
    clear();
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_arready = 0;
    m_axi_bvalid = 0;
    m_axi_rvalid = 0;
    m_axi_bid = 0;
    m_axi_rid = 0;
    m_axi_bresp = 0;
    m_axi_rresp = 0;
    m_axi_rdata = 0;
    m_axi_rlast = 0;
  end

  function automatic bit [31:0] random();
    rng = xorshift(rng);
    return rng;
  endfunction

  function automatic bit chance(int percent);
    return (random() % 100) < percent;
  endfunction

  function automatic void clear();
    reads.delete();
    writes_waiting_data.delete();
    writes.delete();
    write_bursts_done = 0;
    read_busy = 0;
    read_beat = 0;
    awready_next = 0;
    wready_next = 0;
    arready_next = 0;
    bvalid_next = 0;
    rvalid_next = 0;
    rlast_next = 0;
    bid_next = 0;
    rid_next = 0;
    bresp_next = 0;
    rresp_next = 0;
    rdata_next = 0;
  endfunction

  function automatic transaction_t accept(bit [7:0] id, bit [39:0] addr, int len);
    transaction_t transaction;
    int span;
    transaction.id = id;
    transaction.addr = addr;
    transaction.len = len;
    span = memory_latency_max - memory_latency_min + 1;
    transaction.due = cycle + memory_latency_min + (span > 1 ? int'(random() % span) : 0);
    if (memory_slow_enable && id == memory_slow_id)
      transaction.due = cycle + memory_slow_latency;
    transaction.resp = chance(memory_error_percent) ? ((random() & 1) ? 2'd2 : 2'd3) : RESP_OKAY;
    return transaction;
  endfunction

  // oldest ready transaction of a random ID, or -1
  function automatic int pick(ref transaction_t list[$]);
    int candidates[$];
    bit [255:0] seen;
    seen = 0;
    foreach (list[index]) begin
      if (!seen[list[index].id]) begin
        seen[list[index].id] = 1;
        if (list[index].due <= cycle)
          candidates.push_back(index);
      end
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random() % candidates.size()];
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      clear();
    else begin
      int index;

      // requests
      if (m_axi_arvalid && m_axi_arready)
        reads.push_back(accept(m_axi_arid, m_axi_araddr, int'(m_axi_arlen)));
      if (m_axi_awvalid && m_axi_awready)
        writes_waiting_data.push_back(accept(m_axi_awid, m_axi_awaddr, int'(m_axi_awlen)));
      if (m_axi_wvalid && m_axi_wready && m_axi_wlast)
        write_bursts_done++;
      while (writes_waiting_data.size() > 0 && write_bursts_done > 0) begin
        transaction_t transaction;
        transaction = writes_waiting_data.pop_front();
        if (transaction.due <= cycle)
          transaction.due = cycle + 1;
        writes.push_back(transaction);
        write_bursts_done--;
      end

      // read data, one burst at a time
      if (m_axi_rvalid && m_axi_rready) begin
        rvalid_next = 0;
        if (m_axi_rlast)
          read_busy = 0;
        else
          read_beat++;
      end
      if (!read_busy) begin
        index = pick(reads);
        if (index >= 0 && !(memory_random_ready && chance(25))) begin
          read_active = reads[index];
          reads.delete(index);
          read_busy = 1;
          read_beat = 0;
        end
      end
      if (read_busy && !rvalid_next && !(memory_random_ready && chance(20))) begin
        rvalid_next = 1;
        rid_next = read_active.id;
        rresp_next = read_active.resp;
        rlast_next = read_beat == read_active.len;
        rdata_next = {random(), random()};
      end

      // write responses
      if (m_axi_bvalid && m_axi_bready)
        bvalid_next = 0;
      if (!bvalid_next) begin
        index = pick(writes);
        if (index >= 0 && !(memory_random_ready && chance(25))) begin
          bvalid_next = 1;
          bid_next = writes[index].id;
          bresp_next = writes[index].resp;
          writes.delete(index);
        end
      end

      // request readies
      awready_next = memory_random_ready ? chance(60) : 1'b1;
      wready_next = memory_random_ready ? chance(60) : 1'b1;
      arready_next = memory_ar_hold ? 1'b0 : memory_random_ready ? chance(60) : 1'b1;
    end
  end

  always @(negedge clk) begin
    m_axi_awready <= awready_next;
    m_axi_wready <= wready_next;
    m_axi_arready <= arready_next;
    m_axi_bvalid <= bvalid_next;
    m_axi_bid <= bid_next;
    m_axi_bresp <= bresp_next;
    m_axi_rvalid <= rvalid_next;
    m_axi_rid <= rid_next;
    m_axi_rresp <= rresp_next;
    m_axi_rlast <= rlast_next;
    m_axi_rdata <= rdata_next;
  end

endmodule
