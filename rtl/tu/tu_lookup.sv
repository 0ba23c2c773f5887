module tu_lookup #(
  parameter int ENTRIES = 16
) (
  // key register
  input  logic               key_new,
  input  logic               key_replay_miss,
  input  logic               key_replay_report,
  input  logic               key_write,
  input  logic [26:0]        key_vpn,
  input  logic               key_instruction,
  input  logic               key_privileged,
  input  logic [8:0]         key_stream,
  input  logic [ENTRIES-1:0] key_blockers,

  // micro-TLB result
  input  logic               utlb_hit,
  input  logic               utlb_allowed,
  input  logic [27:0]        utlb_ppn,

  // fill register, compared with the key so that a fill is never missed
  input  logic               fill_valid,
  input  logic [1:0]         fill_kind,
  input  logic [8:0]         fill_stream,
  input  logic [26:0]        fill_vpn,
  input  logic [27:0]        fill_ppn,
  input  logic [3:0]         fill_perm,

  // pending buffer
  input  logic               page_out,
  input  logic               page_known,
  input  logic               replay_needs_miss,
  input  logic               replay_needs_report,
  input  logic [ENTRIES-1:0] issue_select,

  input  logic [1:0]         direct_ok,
  input  logic               link_free,

  // outcome
  output logic               direct_read,
  output logic               direct_write,
  output logic [27:0]        ppn,
  output logic               alloc,
  output logic [ENTRIES-1:0] alloc_wait,
  output logic               alloc_translated,
  output logic               alloc_faulted,
  output logic               alloc_report,
  output logic               alloc_out,
  output logic               alloc_link,
  output logic               replay_translate,
  output logic               replay_fault,
  output logic               replay_report,
  output logic               replay_out,
  output logic               replay_report_sent,
  output logic               miss_sent,
  output logic               push,
  output logic               push_fault
);

  logic fill_page;
  logic fill_translation;
  logic fill_fault;
  logic fill_retry;
  logic fill_allowed;
  logic found;
  logic translated;
  logic refused;
  logic faulted;
  logic missed;
  logic out_elsewhere;
  logic miss_known;
  logic blocked;
  logic replay_active;
  logic new_miss_sent;
  logic replay_miss_sent;
  logic new_report_sent;
  logic replay_refusal_sent;

  assign fill_page        = fill_valid && fill_stream == key_stream && fill_vpn == key_vpn;
  assign fill_translation = fill_page && fill_kind == 2'd0;
  assign fill_fault       = fill_page && fill_kind == 2'd1;
  assign fill_retry       = fill_page && fill_kind == 2'd3;

  tu_permission_check u_fill_check (
    .perm        (fill_perm),
    .write       (key_write),
    .instruction (key_instruction),
    .privileged  (key_privileged),
    .allowed     (fill_allowed)
  );

  // the fill of this cycle takes precedence over the micro-TLB
  assign found      = fill_translation || fill_fault || utlb_hit;
  assign translated = fill_translation ? fill_allowed : !fill_fault && utlb_hit && utlb_allowed;
  assign refused    = fill_translation ? !fill_allowed : !fill_fault && utlb_hit && !utlb_allowed;
  assign faulted    = refused || fill_fault;
  assign missed     = !found;
  assign ppn        = fill_translation ? fill_ppn : utlb_ppn;

  // a retry of this cycle returns the page's outstanding miss
  assign out_elsewhere = page_out && !fill_retry;

  // in a fill cycle the pending page compare serves the fill, so a miss waits for a replay
  assign miss_known = missed && page_known;

  // new request
  assign blocked      = |key_blockers;
  assign direct_read  = key_new && translated && !blocked && !key_write && direct_ok[0];
  assign direct_write = key_new && translated && !blocked && key_write && direct_ok[1];
  assign alloc        = key_new && !(direct_read || direct_write);
  assign alloc_wait   = key_blockers & ~issue_select;

  assign new_miss_sent   = key_new && miss_known && !out_elsewhere && link_free;
  assign new_report_sent = key_new && refused && link_free;

  assign alloc_translated = translated;
  assign alloc_faulted    = faulted;
  assign alloc_report     = refused && !link_free;
  assign alloc_out        = miss_known && (out_elsewhere || link_free);
  assign alloc_link       = miss_known && !out_elsewhere && link_free;

  // replay of a pending entry, ignored when its state moved on meanwhile
  assign replay_active       = key_replay_miss && replay_needs_miss && !fill_translation && !fill_fault;
  assign replay_translate    = replay_active && utlb_hit && utlb_allowed;
  assign replay_fault        = replay_active && utlb_hit && !utlb_allowed;
  assign replay_report       = !link_free;
  assign replay_out          = replay_active && miss_known && (out_elsewhere || link_free);
  assign replay_miss_sent    = replay_active && miss_known && !out_elsewhere && link_free;
  assign replay_refusal_sent = replay_fault && link_free;
  assign replay_report_sent  = key_replay_report && replay_needs_report && link_free;

  // miss link
  assign miss_sent  = new_miss_sent || replay_miss_sent;
  assign push_fault = new_report_sent || replay_refusal_sent || replay_report_sent;
  assign push       = miss_sent || push_fault;

endmodule
