package smmu_tu_tb_pkg;

  localparam bit [1:0] KIND_TRANSLATION = 2'd0;
  localparam bit [1:0] KIND_FAULT = 2'd1;
  localparam bit [1:0] KIND_INVALIDATE = 2'd2;
  localparam bit [1:0] KIND_RETRY = 2'd3;

  localparam bit [1:0] INVALIDATE_ALL = 2'd0;
  localparam bit [1:0] INVALIDATE_ASID = 2'd1;
  localparam bit [1:0] INVALIDATE_PAGE = 2'd2;

  localparam int UTLB_ENTRIES = 17;
  localparam int PENDING_ENTRIES = 16;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  localparam bit [3:0] PERM_READ = 4'b0001;
  localparam bit [3:0] PERM_WRITE = 4'b0010;
  localparam bit [3:0] PERM_EXECUTE = 4'b0100;
  localparam bit [3:0] PERM_USER = 4'b1000;

  typedef struct packed {
    bit        write;
    bit [7:0]  id;
    bit [38:0] addr;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit        lock;
    bit [3:0]  cache;
    bit [2:0]  prot;
    bit [3:0]  qos;
    bit [8:0]  stream;
  } request_t;

  typedef struct packed {
    bit [63:0] data;
    bit [7:0]  strb;
    bit        last;
  } write_beat_t;

  typedef struct packed {
    bit [1:0]  kind;
    bit [8:0]  stream;
    bit [15:0] asid;
    bit [26:0] vpn;
    bit [27:0] ppn;
    bit [3:0]  perm;
    bit [1:0]  inv_type;
  } fill_t;

  // read needs execute instead of read when ARPROT[2] marks an instruction fetch
  function automatic bit permitted(bit write, bit [2:0] prot, bit [3:0] perm);
    bit allowed;
    if (write)
      allowed = perm[1];
    else if (prot[2])
      allowed = perm[2];
    else
      allowed = perm[0];
    if (!prot[0] && !perm[3])
      allowed = 0;
    return allowed;
  endfunction

  function automatic bit [35:0] page_key(bit [8:0] stream, bit [26:0] vpn);
    return {stream, vpn};
  endfunction

  function automatic bit [42:0] map_key(bit [15:0] asid, bit [26:0] vpn);
    return {asid, vpn};
  endfunction

  function automatic bit [31:0] xorshift(bit [31:0] state);
    bit [31:0] next;
    next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next == 0 ? 32'h1234_5678 : next;
  endfunction

  function automatic bit [26:0] vpn_of(bit [38:0] addr);
    return addr[38:12];
  endfunction

endpackage
