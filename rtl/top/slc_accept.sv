// Accept stage and hazard table
//
// Every request takes a table entry when we first see it. Each cycle one registered
// candidate (a new request, a waiting entry whose blocker has gone, or a walk step) is
// checked against older entries, the walkers' sets, bank credits and the R slot
// schedule, and it either issues at the next edge or waits in its entry. Entries stay
// until their response has left, so the table also keeps the per-ID response order.
module slc_accept
  import slc_pkg::*;
#(
  parameter int LINES = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   scan_en,

  // request queue head
  input  logic                   new_valid,
  input  logic                   new_valid_next,
  input  logic                   new_write,
  input  logic                   new_config,
  input  logic                   new_error,
  input  logic [1:0]             new_resp,
  input  logic [7:0]             new_len,
  input  logic [ID_BITS-1:0]     new_id,
  input  logic [TAG_BITS-1:0]    new_tag,
  input  logic [SET_BITS-1:0]    new_set,
  input  logic [2:0]             new_bank,
  input  logic [PART_BITS-1:0]   new_part,
  input  logic                   new_first_beat,
  input  logic                   new_two_beats,
  input  logic [3:0]             new_wseq,
  input  logic [3:0]             new_awnum,
  input  logic                   new_w_complete,
  output logic                   new_take,
  input  logic                   w_done,
  input  logic [3:0]             w_done_number,

  // W buffer
  input  logic [3:0]             wbuf_valid,
  input  logic [1:0]             wbuf_tag [4],
  input  logic                   wbuf_stored,
  output logic [1:0]             command_slot,
  output logic                   command_consume,
  output logic                   wsend_valid,
  output logic                   wsend_side,
  output logic [2:0]             wsend_bank,
  output logic [1:0]             wsend_seq,
  output logic                   wsend_two_beats,
  output logic                   wsend_first_beat,

  // partition table
  output logic                   command_valid,
  input  logic [1:0]             command_resp,
  input  logic                   command_walk,
  input  logic [1:0]             command_code,
  input  logic [PART_BITS-1:0]   command_p,
  input  logic [PART_BITS-1:0]   command_q,
  output logic                   register_read,
  output logic [5:0]             register_number,
  input  logic [WAYS-1:0]        alloc_mask [PARTITIONS],

  // walkers
  input  logic [1:0]             walk_claimed,
  input  logic [SET_BITS-1:0]    walk_set [2],
  input  logic [1:0]             walk_step,
  input  logic [1:0]             walk_reserve,
  input  logic [WAYS-1:0]        walk_ways [2],
  input  logic [1:0]             walk_retag,
  input  logic [PART_BITS-1:0]   walk_part [2],
  input  logic [1:0]             walk_idle,
  input  logic [1:0]             walk_release,
  input  logic [1:0]             walk_handoff,
  input  logic [ENTRY_BITS-1:0]  walk_entry [2],
  output logic                   walk_banks_free,
  output logic [1:0]             walk_step_taken,
  output logic [1:0]             walk_set_busy,
  output logic [BANKS-1:0]       walk_bank_done [2],
  output logic [1:0]             walk_start,
  output logic [ENTRY_BITS-1:0]  walk_start_entry,
  output logic [1:0]             walk_start_command,
  output logic [PART_BITS-1:0]   walk_start_p,
  output logic [PART_BITS-1:0]   walk_start_q,

  // bank status from the spines
  input  logic [BANKS-1:0]       sts_hold,
  input  logic [BANKS-1:0]       sts_miss_valid,
  input  logic [ENTRY_BITS-1:0]  sts_miss_entry [BANKS],
  input  logic [BANKS-1:0]       sts_done_valid,
  input  logic [ENTRY_BITS-1:0]  sts_done_entry [BANKS],
  input  logic [1:0]             sts_done_resp [BANKS],
  input  logic [1:0]             sts_fill_free [BANKS],
  input  logic [1:0]             sts_evict_free [BANKS],

  // line reads that the downstream port has taken from the banks
  input  logic [BANKS-1:0]       fill_valid,
  input  logic [BUFFER_BITS-1:0] fill_buffer [BANKS],
  input  logic [ENTRY_BITS-1:0]  fill_entry [BANKS],
  input  logic [BANKS-1:0]       fill_first_beat,

  // requests to the banks
  output logic [BANKS-1:0]       req_valid,
  output logic [1:0]             req_op,
  output logic [SET_BITS-1:0]    req_set,
  output logic [TAG_BITS-1:0]    req_tag,
  output logic [PART_BITS-1:0]   req_part,
  output logic [WAYS-1:0]        req_ways,
  output logic                   req_retag,
  output logic [ENTRY_BITS-1:0]  req_entry,
  output logic                   req_first_beat,
  output logic                   req_two_beats,

  // outbound side buses at the hub
  input  logic [1:0]             side_dout_valid,
  input  logic [1:0]             side_dout_resp [2],
  output logic [1:0]             grant_free,
  input  logic [1:0]             write_starved,

  // memory read data entering and at the head of the downstream R queue
  input  logic                   read_sent,
  input  logic [DN_ID_BITS-1:0]  read_sent_id,
  input  logic                   mem_push,
  input  logic [DN_ID_BITS-1:0]  mem_push_id,
  input  logic                   mem_valid,
  input  logic [2:0]             mem_bank,
  input  logic [1:0]             mem_resp,
  input  logic                   mem_last,
  output logic                   mem_pop,
  output logic                   fill_send,
  output logic                   fill_side,
  output logic [2:0]             fill_bank,
  output logic                   fill_beat,

  // R junction, R buffer and R output register
  output logic [3:0]             junction_select,
  output logic                   junction_write,
  output logic [$clog2(LINES)-1:0] junction_line,
  output logic                   junction_half,
  output logic                   out_push,
  output logic                   out_direct,
  output logic [2*LINES-1:0]     out_read,
  output logic [ID_BITS-1:0]     out_id,
  output logic [1:0]             out_resp,
  output logic                   out_last,
  output logic [$clog2(TABLE_ENTRIES)-1:0] out_entry,
  output logic [$clog2(LINES)-1:0] out_line,
  output logic                   out_lined,
  input  logic                   out_ready,
  input  logic                   r_left,
  input  logic [$clog2(TABLE_ENTRIES)-1:0] r_left_entry,
  input  logic [$clog2(LINES)-1:0] r_left_line,
  input  logic                   r_left_lined,

  // B output register
  output logic                   b_load,
  output logic [ID_BITS-1:0]     b_id,
  output logic [1:0]             b_resp,
  input  logic                   b_out_valid,
  input  logic                   up_bready
);

  localparam int N = TABLE_ENTRIES;
  localparam int INDEX_BITS = $clog2(TABLE_ENTRIES);
  localparam int LINE_BITS = $clog2(LINES);
  localparam int CREDIT_BITS = $clog2(FILL_EVICT_ENTRIES + 1);
  localparam int FILL_BITS = (FILL_EVICT_ENTRIES > 1) ? $clog2(FILL_EVICT_ENTRIES) : 1;
  localparam int FILLS = 1 << FILL_BITS;
  localparam int WINDOW = 14;

  localparam logic [1:0] TABLE_WAITING = 2'd0;
  localparam logic [1:0] TABLE_ISSUED = 2'd1;
  localparam logic [1:0] TABLE_DONE = 2'd2;
  localparam logic [1:0] TABLE_WALK = 2'd3;

  localparam logic [1:0] WAKE_SET = 2'd0;
  localparam logic [1:0] WAKE_PRED = 2'd1;
  localparam logic [1:0] WAKE_WALKER = 2'd2;
  localparam logic [1:0] WAKE_WDATA = 2'd3;

  localparam logic [1:0] LOCK_DIRECT = 2'd0;
  localparam logic [1:0] LOCK_DRAIN = 2'd1;
  localparam logic [1:0] LOCK_ERROR = 2'd2;

  localparam int SLOT_READ_FIRST = 10;
  localparam int SLOT_CONFIG = 2;
  localparam int SLOT_WRITE_FIRST = 2;
  localparam int SLOT_GRANT_FIRST = 6;
  localparam int SLOT_BOOK_FIRST = 11;
  localparam int SLOT_MEMORY_WAITS = 4;

  // ------------------------------------------------------------------
  // the hub's input registers for bank status
  // ------------------------------------------------------------------

  logic [BANKS-1:0]      status_hold;
  logic [BANKS-1:0]      status_miss_valid;
  logic [ENTRY_BITS-1:0] status_miss_entry [BANKS];
  logic [BANKS-1:0]      status_done_valid;
  logic [ENTRY_BITS-1:0] status_done_entry [BANKS];
  logic [1:0]            status_done_resp [BANKS];
  logic [1:0]            status_fill_free [BANKS];
  logic [1:0]            status_evict_free [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_hold <= '0;
      status_miss_valid <= '0;
      status_done_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        status_fill_free[b] <= '0;
        status_evict_free[b] <= '0;
      end
    end else begin
      status_hold <= sts_hold;
      status_miss_valid <= sts_miss_valid;
      status_done_valid <= sts_done_valid;
      status_fill_free <= sts_fill_free;
      status_evict_free <= sts_evict_free;
    end
    status_miss_entry <= sts_miss_entry;
    status_done_entry <= sts_done_entry;
    status_done_resp <= sts_done_resp;
  end

  // ------------------------------------------------------------------
  // table entries
  // ------------------------------------------------------------------

  logic [N-1:0]            ent_valid;
  logic [1:0]              ent_state [N];
  logic [N-1:0]            ent_write;
  logic [N-1:0]            ent_config;
  logic [N-1:0]            ent_error;
  logic [ID_BITS-1:0]      ent_id [N];
  logic [2:0]              ent_bank [N];
  logic [SET_BITS-1:0]     ent_set [N];
  logic [TAG_BITS-1:0]     ent_tag [N];
  logic [PART_BITS-1:0]    ent_part [N];
  logic [N-1:0]            ent_first_beat;
  logic [N-1:0]            ent_two_beats;
  logic [3:0]              ent_wseq [N];
  logic [1:0]              ent_resp [N];
  logic [N-1:0]            ent_missed;
  logic [INDEX_BITS-1:0]   ent_id_pred [N];
  logic [N-1:0]            ent_id_pred_valid;
  logic [N-1:0]            ent_id_tail;
  logic [INDEX_BITS-1:0]   ent_set_pred [N];
  logic [N-1:0]            ent_set_pred_valid;
  logic [N-1:0]            ent_set_tail;
  logic [N-1:0]            ent_sleep;
  logic [N-1:0]            ent_r_started;
  logic [1:0]              ent_wake [N];

  logic [N-1:0] ent_held;

  logic [N-1:0] ent_access;
  logic [N-1:0] ent_active;
  logic [N-1:0] ent_blocks;
  logic [N-1:0] ent_issued_access;

  // An error read is done when it is taken, so it passes on the block of its own same-ID
  // predecessor (ent_held). Otherwise the reads behind it would take R buffer lines ahead of an
  // older read of their ID that has none.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      ent_access[i] = ent_valid[i] && !ent_config[i] && !ent_error[i];
      ent_active[i] = ent_access[i] && (ent_state[i] == TABLE_WAITING || ent_state[i] == TABLE_ISSUED);
      ent_blocks[i] = ent_valid[i] && (ent_state[i] == TABLE_WAITING || (ent_state[i] == TABLE_ISSUED && ent_missed[i])
                                       || ent_held[i]);
      ent_issued_access[i] = ent_access[i] && ent_state[i] == TABLE_ISSUED;
    end
  end

  logic [N-1:0] pred_blocks;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      pred_blocks[i] = ent_id_pred_valid[i] && ent_blocks[ent_id_pred[i]];
    end
  end

  function automatic logic [INDEX_BITS-1:0] encode_entry(input logic [N-1:0] onehot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [$clog2(LINES)-1:0] encode_line(input logic [LINES-1:0] onehot);
    logic [$clog2(LINES)-1:0] index;
    index = '0;
    for (int l = 0; l < LINES; l++) begin
      if (onehot[l]) begin
        index = index | ($clog2(LINES))'(l);
      end
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode_entry(input logic valid, input logic [ENTRY_BITS-1:0] entry);
    logic [N-1:0] onehot;
    onehot = '0;
    for (int i = 0; i < N; i++) begin
      onehot[i] = valid && entry == ENTRY_BITS'(i);
    end
    return onehot;
  endfunction

  // R buffer lines by number
  // A line number has four bits for twelve lines. Every read and write by line number
  // gives zero past the last line, because a plain index there is X in simulation and
  // free in the netlist. The flags go through decode_line, and the arrays of fields are
  // read by index under a range check. Reading those arrays in loops or passing them
  // whole to a function renamed their registers in sign-off's reading of the RTL.
  function automatic logic [LINES-1:0] decode_line(input logic [LINE_BITS-1:0] line);
    logic [LINES-1:0] onehot;
    for (int l = 0; l < LINES; l++) begin
      onehot[l] = line == LINE_BITS'(l);
    end
    return onehot;
  endfunction

  function automatic logic flag_at(input logic [LINES-1:0] flags, input logic [LINE_BITS-1:0] line);
    return |(flags & decode_line(line));
  endfunction

  // responses leaving, allocations and the next candidate, used throughout
  logic                  r_free;
  logic [INDEX_BITS-1:0] r_free_index;
  logic                  b_free;
  logic [INDEX_BITS-1:0] b_free_index;
  logic [N-1:0]          alloc_now;
  logic                  new_id_pred_valid;
  logic                  line_pred_live;
  logic                  choose_retry;
  logic                  arrive_to_buffer;
  logic                  line_alloc;

  // ------------------------------------------------------------------
  // candidate
  // ------------------------------------------------------------------

  logic                  cand_walk_q;
  logic                  cand_walker_q;
  logic                  cand_new_q;
  logic                  cand_retry_q;
  logic                  retry_valid_q;
  logic [INDEX_BITS-1:0] retry_index_q;
  logic                  retry_write_q;
  logic                  retry_config_q;
  logic [2:0]            retry_bank_q;
  logic [SET_BITS-1:0]   retry_set_q;
  logic [TAG_BITS-1:0]   retry_tag_q;
  logic [PART_BITS-1:0]  retry_part_q;
  logic                  retry_first_beat_q;
  logic                  retry_two_beats_q;
  logic [3:0]            retry_wseq_q;
  logic [INDEX_BITS-1:0] retry_id_pred_q;
  logic                  retry_id_pred_valid_q;
  logic [INDEX_BITS-1:0] retry_set_pred_q;
  logic                  retry_set_pred_valid_q;
  logic [ID_BITS-1:0]    retry_id_q;
  logic                  new_passed_q;

  logic                  c_write;
  logic                  c_config;
  logic                  c_error;
  logic [2:0]            c_bank;
  logic [SET_BITS-1:0]   c_set;
  logic [TAG_BITS-1:0]   c_tag;
  logic [PART_BITS-1:0]  c_part;
  logic                  c_first_beat;
  logic                  c_two_beats;
  logic [3:0]            c_wseq;
  logic                  c_side;
  logic                  c_access;

  always_comb begin
    if (cand_new_q) begin
      c_write = new_write;
      c_config = new_config;
      c_error = new_error;
      c_bank = new_bank;
      c_set = new_set;
      c_tag = new_tag;
      c_part = new_part;
      c_first_beat = new_first_beat;
      c_two_beats = new_two_beats;
      c_wseq = new_wseq;
    end else begin
      c_write = retry_write_q;
      c_config = retry_config_q;
      c_error = 1'b0;
      c_bank = retry_bank_q;
      c_set = retry_set_q;
      c_tag = retry_tag_q;
      c_part = retry_part_q;
      c_first_beat = retry_first_beat_q;
      c_two_beats = retry_two_beats_q;
      c_wseq = retry_wseq_q;
    end
    c_side = c_bank[2];
    c_access = !c_config && !c_error;
  end

  // older entries against a new request
  logic [N-1:0] new_same_set;
  logic [N-1:0] new_same_id;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      new_same_set[i] = ent_access[i] && ent_bank[i] == new_bank && ent_set[i] == new_set;
      new_same_id[i] = ent_valid[i] && ent_id[i] == new_id && ent_write[i] == new_write;
    end
  end

  logic [N-1:0]          new_set_pred;
  logic [N-1:0]          new_id_pred;
  logic                  set_blocked;
  logic                  pred_blocked;
  logic [INDEX_BITS-1:0] c_id_pred;
  logic                  c_id_pred_valid;
  logic [INDEX_BITS-1:0] c_set_pred;

  assign new_set_pred = new_same_set & ent_active & ent_set_tail;
  assign new_id_pred = new_same_id & ent_id_tail;

  // a predecessor that left last cycle may still stand in the retry payload
  logic                  r_free_q;
  logic [INDEX_BITS-1:0] r_free_index_q;
  logic                  b_free_q;
  logic [INDEX_BITS-1:0] b_free_index_q;
  logic                  retry_id_pred_live;
  logic                  retry_set_pred_live;

  always_comb begin
    retry_id_pred_live = retry_id_pred_valid_q;
    if (retry_write_q && b_free_q && b_free_index_q == retry_id_pred_q) begin
      retry_id_pred_live = 1'b0;
    end
    if (!retry_write_q && r_free_q && r_free_index_q == retry_id_pred_q) begin
      retry_id_pred_live = 1'b0;
    end
    retry_set_pred_live = retry_set_pred_valid_q;
    if ((b_free_q && b_free_index_q == retry_set_pred_q) || (r_free_q && r_free_index_q == retry_set_pred_q)) begin
      retry_set_pred_live = 1'b0;
    end
  end

  always_comb begin
    if (cand_new_q) begin
      set_blocked = |(new_same_set & ent_active);
      pred_blocked = |(new_id_pred & ent_blocks);
      c_id_pred = encode_entry(new_id_pred);
      c_id_pred_valid = |new_id_pred;
      c_set_pred = encode_entry(new_set_pred);
    end else begin
      set_blocked = retry_set_pred_live && ent_active[retry_set_pred_q];
      pred_blocked = retry_id_pred_live && ent_blocks[retry_id_pred_q];
      c_id_pred = retry_id_pred_q;
      c_id_pred_valid = retry_id_pred_live;
      c_set_pred = retry_set_pred_q;
    end
  end

  logic walker_blocked;

  assign walker_blocked = (walk_claimed[0] && walk_set[0] == c_set) || (walk_claimed[1] && walk_set[1] == c_set);

  // ------------------------------------------------------------------
  // slot schedule, index k is the edge k cycles ahead
  // ------------------------------------------------------------------

  logic [WINDOW:1]         rs_arrive;
  logic [WINDOW:1]         rs_drain;
  logic [WINDOW:1]         rs_drain_first;
  logic [WINDOW:1]         rs_drain_error;
  logic [WINDOW:1]         rs_drain_fallback;
  logic [LINE_BITS-1:0]    rs_drain_line [WINDOW+1];

  // The two sides' schedules are one packed array. As an unpacked array of vectors that
  // start at bit 1, their registers were named one place lower in sign-off's reading of
  // the RTL than in the netlist.
  logic [1:0][WINDOW:1]    in_write;
  logic [1:0][WINDOW:1]    side_out;
  logic [1:0][WINDOW:1]    book_out;

  // an arrival is reserved at slot SLOT_READ_FIRST at the latest
  logic [SLOT_READ_FIRST:1] rs_config;
  logic [SLOT_READ_FIRST:1] rs_side;
  logic [2:0]               rs_bank [SLOT_READ_FIRST+1];
  logic [INDEX_BITS-1:0]    rs_entry [SLOT_READ_FIRST+1];
  logic [LINE_BITS-1:0]     rs_line [SLOT_READ_FIRST+1];
  logic [SLOT_READ_FIRST:1] rs_second;
  logic [SLOT_READ_FIRST:1] rs_last;

  logic config_slot_free;
  logic [WINDOW+1:1] memory_claim_slots;
  logic hold_reads;

  assign config_slot_free = !rs_arrive[SLOT_CONFIG] && !rs_drain[SLOT_CONFIG];

  assign grant_free[0] = !side_out[0][SLOT_GRANT_FIRST] && !side_out[0][SLOT_GRANT_FIRST+1];
  assign grant_free[1] = !side_out[1][SLOT_GRANT_FIRST] && !side_out[1][SLOT_GRANT_FIRST+1];

  // write beats waiting in the W buffer
  logic wdata_present;
  logic [3:0] c_wseq_second;

  assign c_wseq_second = c_wseq + 4'd1;

  always_comb begin
    wdata_present = wbuf_valid[c_wseq[1:0]] && wbuf_tag[c_wseq[1:0]] == c_wseq[3:2];
    if (c_two_beats) begin
      wdata_present = wdata_present && wbuf_valid[c_wseq_second[1:0]] && wbuf_tag[c_wseq_second[1:0]] == c_wseq_second[3:2];
    end
  end

  // ------------------------------------------------------------------
  // bank readiness, registered the cycle before
  // ------------------------------------------------------------------

  logic [CREDIT_BITS-1:0] fill_credit [BANKS];
  logic [CREDIT_BITS-1:0] evict_credit [BANKS];
  logic [BANKS-1:0]       bank_ready_q;
  logic [BANKS-1:0]       bank_walk_ready_q;
  logic [BANKS-1:0]       walk_turn_wait;

  // ------------------------------------------------------------------
  // R buffer lines
  // ------------------------------------------------------------------

  logic [LINES-1:0]      line_valid;
  logic [INDEX_BITS-1:0] line_entry [LINES];
  logic [ID_BITS-1:0]    line_id [LINES];
  logic [INDEX_BITS-1:0] line_pred [LINES];
  logic [LINES-1:0]      line_pred_valid;
  logic [LINES-1:0]      line_two_beats;
  logic [LINES-1:0]      line_in_first;
  logic [LINES-1:0]      line_in_second;
  logic [LINES-1:0]      line_started;
  logic [LINES-1:0]      line_done;
  logic [1:0]            line_resp_first [LINES];
  logic [1:0]            line_resp_second [LINES];
  logic                  free_line_valid_q;
  logic [LINE_BITS-1:0]  free_line_q;

  logic free_valid_q;
  logic [INDEX_BITS-1:0] free_index_q;

  // ------------------------------------------------------------------
  // decision
  // ------------------------------------------------------------------

  logic take_new;
  logic issue_access;
  logic issue_read;
  logic issue_write;
  logic issue_walk;
  logic execute_config_read;
  logic execute_config_write;
  logic candidate_fails;
  logic go_sleep;
  logic [1:0] sleep_wake;
  logic [INDEX_BITS-1:0] c_entry;

  logic all_banks_ready;

  assign all_banks_ready = &bank_walk_ready_q;

  // Configuration writes execute in the order they were taken, each once its beat is in.
  // One that has to wait keeps its place in that order in its partition field. With the
  // one at the queue head at most eight are open at once, four with their beat still due
  // and four with it in the W buffer, so three bits tell them apart.
  logic [2:0] command_taken_q;
  logic [2:0] command_done_q;
  logic       command_turn;

  assign command_turn = (cand_new_q ? command_taken_q : retry_part_q[2:0]) == command_done_q;
  assign c_entry = cand_new_q ? free_index_q : retry_index_q;

  assign take_new = cand_new_q && new_valid && free_valid_q && run;

  assign new_take = take_new;

  logic candidate_live;

  assign candidate_live = take_new || (cand_retry_q && retry_valid_q && run);

  // The checks on the candidate's own fields are made for the queue head and for the
  // retry payload side by side, so that the choice between the two comes last.
  function automatic logic fields_ok(input logic write, input logic two, input logic [2:0] bank,
                                     input logic [SET_BITS-1:0] set, input logic [3:0] wseq);
    logic       ok;
    logic       side;
    logic [3:0] second;
    side = bank[2];
    second = wseq + 4'd1;
    ok = bank_ready_q[bank] && !(walk_claimed[0] && walk_set[0] == set) && !(walk_claimed[1] && walk_set[1] == set);
    if (write) begin
      ok = ok && wbuf_valid[wseq[1:0]] && wbuf_tag[wseq[1:0]] == wseq[3:2]
           && (!two || (wbuf_valid[second[1:0]] && wbuf_tag[second[1:0]] == second[3:2]))
           && !in_write[side][SLOT_WRITE_FIRST] && !in_write[side][SLOT_WRITE_FIRST+1]
           && !queued_side[side];
    end else begin
      ok = ok && !hold_reads && free_line_valid_q && !rs_arrive[SLOT_READ_FIRST] && !rs_drain[SLOT_READ_FIRST]
           && !book_out[side][SLOT_READ_FIRST] && (!two || !book_out[side][SLOT_READ_FIRST+1])
           && !memory_claim_slots[SLOT_READ_FIRST]
           && (!two || (!rs_arrive[SLOT_READ_FIRST+1] && !rs_drain[SLOT_READ_FIRST+1]
                        && !memory_claim_slots[SLOT_READ_FIRST+1]));
    end
    return ok;
  endfunction

  logic issue_new;
  logic issue_retry;

  always_comb begin
    issue_new = take_new && !new_config && !new_error && !(|(new_same_set & ent_active)) && !(|(new_id_pred & ent_blocks))
                && fields_ok(new_write, new_two_beats, new_bank, new_set, new_wseq);
    issue_retry = cand_retry_q && retry_valid_q && run && !retry_config_q
                  && !(retry_set_pred_live && ent_active[retry_set_pred_q])
                  && !(retry_id_pred_live && ent_blocks[retry_id_pred_q])
                  && fields_ok(retry_write_q, retry_two_beats_q, retry_bank_q, retry_set_q, retry_wseq_q);
    issue_access = cand_new_q ? issue_new : issue_retry;
    issue_read = issue_access && !c_write;
    issue_write = issue_access && c_write;
    execute_config_read = candidate_live && c_config && !c_write && !pred_blocked && config_slot_free
                          && !memory_claim_slots[SLOT_CONFIG] && free_line_valid_q;
    execute_config_write = candidate_live && c_config && c_write && wdata_present && command_turn;
    issue_walk = cand_walk_q && all_banks_ready && run;
  end

  assign walk_step_taken[0] = issue_walk && !cand_walker_q;
  assign walk_step_taken[1] = issue_walk && cand_walker_q;

  // the reason a failing request sleeps on; wake events are registered, so an event
  // of this cycle still reaches an entry that falls asleep at this edge
  logic [BANKS-1:0]      bank_done_now;
  logic                  memory_done_now;
  logic [INDEX_BITS-1:0] memory_done_index;

  always_comb begin
    candidate_fails = candidate_live && !c_error && !issue_access && !execute_config_read && !execute_config_write;
    go_sleep = 1'b0;
    sleep_wake = WAKE_SET;
    if (candidate_fails && c_access) begin
      if (walker_blocked) begin
        go_sleep = 1'b1;
        sleep_wake = WAKE_WALKER;
      end else if (set_blocked) begin
        go_sleep = 1'b1;
        sleep_wake = WAKE_SET;
      end else if (pred_blocked) begin
        go_sleep = 1'b1;
        sleep_wake = WAKE_PRED;
      end else if (c_write && !wdata_present) begin
        go_sleep = 1'b1;
        sleep_wake = WAKE_WDATA;
      end
    end else if (candidate_fails && c_config && c_write && !wdata_present) begin
      go_sleep = 1'b1;
      sleep_wake = WAKE_WDATA;
    end
  end

  logic issue_broadcast;
  logic [N-1:0] successor_of_retry;

  assign issue_broadcast = cand_retry_q && retry_valid_q && (issue_access || execute_config_read || execute_config_write);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      successor_of_retry[i] = ent_id_pred_valid[i] && ent_id_pred[i] == retry_index_q;
    end
  end

  logic [BANKS-1:0]      bank_done_q;
  logic                  memory_done_q;
  logic [INDEX_BITS-1:0] memory_done_index_q;
  logic                  issue_broadcast_q;
  logic [INDEX_BITS-1:0] issue_index_q;
  logic                  walk_release_q;
  logic                  wbuf_stored_q;
  logic                  w_done_q;
  logic [3:0]            w_done_number_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_done_q <= '0;
      memory_done_q <= 1'b0;
      issue_broadcast_q <= 1'b0;
      walk_release_q <= 1'b0;
      wbuf_stored_q <= 1'b0;
      w_done_q <= 1'b0;
      r_free_q <= 1'b0;
      b_free_q <= 1'b0;
      command_taken_q <= '0;
      command_done_q <= '0;
    end else begin
      bank_done_q <= bank_done_now;
      memory_done_q <= memory_done_now;
      issue_broadcast_q <= issue_broadcast;
      walk_release_q <= |walk_release;
      wbuf_stored_q <= wbuf_stored;
      w_done_q <= w_done;
      r_free_q <= r_free;
      b_free_q <= b_free;
      command_taken_q <= command_taken_q + 3'(take_new && new_config && new_write);
      command_done_q <= command_done_q + 3'(execute_config_write);
    end
    w_done_number_q <= w_done_number;
    memory_done_index_q <= memory_done_index;
    issue_index_q <= retry_index_q;
    r_free_index_q <= r_free_index;
    b_free_index_q <= b_free_index;
  end

  // configuration interface
  assign command_valid = execute_config_write;
  assign command_slot = c_wseq[1:0];
  assign command_consume = execute_config_write;
  assign register_read = execute_config_read;
  assign register_number = c_set;

  // ------------------------------------------------------------------
  // responses leaving: frees and the R output sequencing
  // ------------------------------------------------------------------

  // The handshakes of the R and B ports reach the table a cycle late, so the port readies
  // only enable registers. The R order instead follows the pushes into the R output
  // register, which keep their order up to the port.
  logic                  out_free;
  logic [INDEX_BITS-1:0] b_entry_q;
  logic                  b_left_q;
  logic [INDEX_BITS-1:0] b_left_entry_q;
  logic                  pushed_last_q;
  logic [INDEX_BITS-1:0] pushed_entry_q;

  assign out_free = out_ready;
  assign r_free = r_left;
  assign r_free_index = r_left_entry;
  assign b_free = b_left_q;
  assign b_free_index = b_left_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_left_q <= 1'b0;
      pushed_last_q <= 1'b0;
    end else begin
      b_left_q <= b_out_valid && up_bready;
      pushed_last_q <= out_push && out_last;
    end
    b_left_entry_q <= b_entry_q;
    pushed_entry_q <= out_entry;
  end

  // predecessors that leave this cycle
  logic [N-1:0] id_pred_clear;
  logic [N-1:0] set_pred_clear;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (ent_write[i]) begin
        id_pred_clear[i] = b_free && b_free_index == ent_id_pred[i];
      end else begin
        id_pred_clear[i] = r_free && r_free_index == ent_id_pred[i];
      end
      set_pred_clear[i] = (b_free && b_free_index == ent_set_pred[i]) || (r_free && r_free_index == ent_set_pred[i]);
    end
  end

  // ------------------------------------------------------------------
  // junction: the beat that reaches the R output register or the R buffer
  // ------------------------------------------------------------------

  logic                  lock_valid_q;
  logic [1:0]            lock_kind_q;
  logic [INDEX_BITS-1:0] lock_entry_q;
  logic [LINE_BITS-1:0]  lock_line_q;
  logic                  lock_half_q;
  logic [7:0]            lock_count_q;
  logic [1:0]            lock_resp_q;

  // memory beats: the fill map is read as a beat enters the R queue, and the
  // result waits in a copy of that queue, so the head's decision starts from registers.
  // A memory beat goes to its line at once unless a hit or configuration beat falls into
  // the R buffer in the same cycle, or write data issued before the beat was queued holds
  // its side. The slot of a read that missed brings no beat and does not hold it.
  // No write issues to a side while a beat for it is queued, so that wait is two cycles
  // at most.
  // A bank's records are packed, because an unpacked array of two dimensions gets other
  // register names in sign-off's reading of the RTL than in the netlist.
  logic [FILLS-1:0][INDEX_BITS-1:0] fm_entry [BANKS];
  logic [FILLS-1:0]                  fm_wait [BANKS];
  logic [FILLS-1:0]                  fm_first [BANKS];
  logic [FILLS-1:0]                  fm_count [BANKS];
  logic [FILLS-1:0][LINE_BITS-1:0]   fm_line [BANKS];
  logic [FILLS-1:0]                  fm_two [BANKS];

  // The waiting entry's R buffer line and length are looked up in the cycle after its memory
  // read is sent. No beat can come back sooner, and dn_rid then only indexes the fill map.
  logic [2:0]            sent_bank;
  logic [FILL_BITS-1:0]  sent_fill;
  logic [INDEX_BITS-1:0] sent_entry;
  logic [LINE_BITS-1:0]  sent_line;
  logic                  sent_two;

  assign sent_bank = read_sent_id[DN_ID_BITS-1 -: 3];
  assign sent_fill = FILL_BITS'(read_sent_id[BUFFER_BITS-1:0]);
  assign sent_entry = fm_entry[sent_bank][sent_fill];

  always_comb begin
    sent_line = '0;
    sent_two = 1'b0;
    for (int l = 0; l < LINES; l++) begin
      if (line_valid[l] && line_entry[l] == sent_entry) begin
        sent_line = sent_line | LINE_BITS'(l);
        sent_two = sent_two | line_two_beats[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_sent) begin
      fm_line[sent_bank][sent_fill] <= sent_line;
      fm_two[sent_bank][sent_fill] <= sent_two;
    end
  end

  logic [2:0]            push_bank;
  logic [FILL_BITS-1:0]  push_fill;
  logic [INDEX_BITS-1:0] push_entry;
  logic                  push_waits;
  logic                  push_count;
  logic                  push_wanted;
  logic [LINE_BITS-1:0]  push_line;

  assign push_bank = mem_push_id[DN_ID_BITS-1 -: 3];
  assign push_fill = FILL_BITS'(mem_push_id[BUFFER_BITS-1:0]);

  always_comb begin
    push_entry = fm_entry[push_bank][push_fill];
    push_waits = fm_wait[push_bank][push_fill];
    push_count = fm_count[push_bank][push_fill];
    push_wanted = push_waits && (!push_count || fm_two[push_bank][push_fill]);
    push_line = fm_line[push_bank][push_fill];
  end

  logic [INDEX_BITS-1:0] mq_entry [2];
  logic [1:0]            mq_waits;
  logic [1:0]            mq_wanted;
  logic [1:0]            mq_count;
  logic [1:0]            mq_beat;
  logic [LINE_BITS-1:0]  mq_line [2];
  logic [1:0]            mq_side;
  logic [1:0]            mq_claimed;
  logic [1:0]            mq_pred_left;
  logic                  mq_head;
  logic [1:0]            mq_fill;
  logic [1:0]            mq_present;
  logic [1:0]            queued_side;
  logic                  claim_head;
  logic                  claim_tail;
  logic                  claim_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_head <= 1'b0;
      mq_fill <= '0;
    end else begin
      mq_fill <= mq_fill + 2'(mem_push) - 2'(mem_pop);
      if (mem_pop) begin
        mq_head <= !mq_head;
      end
    end
    if (mem_push) begin
      mq_entry[mq_head ^ mq_fill[0]] <= push_entry;
      mq_waits[mq_head ^ mq_fill[0]] <= push_waits;
      mq_wanted[mq_head ^ mq_fill[0]] <= push_wanted;
      mq_count[mq_head ^ mq_fill[0]] <= push_count;
      mq_beat[mq_head ^ mq_fill[0]] <= fm_first[push_bank][push_fill] ^ push_count;
      mq_line[mq_head ^ mq_fill[0]] <= push_line;
      mq_side[mq_head ^ mq_fill[0]] <= push_bank[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!rst_n) begin
        mq_claimed[e] <= 1'b0;
      end else if (mem_push && (mq_head ^ mq_fill[0]) == 1'(e)) begin
        mq_claimed[e] <= 1'b0;
      end else if (memory_claim && (claim_head ? mq_head : !mq_head) == 1'(e)) begin
        mq_claimed[e] <= 1'b1;
      end else if (claim_missed && mq_present[e] && mq_count[e] && mq_line[e] == claim_line) begin
        // the slots came before the line's last beat, which claims again
        mq_claimed[e] <= 1'b0;
      end
    end
  end

  // whether the line of each queued beat has no predecessor left in the R buffer, as it
  // will stand after this edge
  logic [LINES-1:0] line_pred_leaving;
  logic [LINES-1:0] line_pred_after;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      line_pred_leaving[l] = (r_free && r_free_index == line_pred[l]) || (pushed_last_q && pushed_entry_q == line_pred[l]);
    end
    line_pred_after = line_pred_valid & ~line_pred_leaving;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (mem_push && (mq_head ^ mq_fill[0]) == 1'(e)) begin
        mq_pred_left[e] <= !flag_at(line_pred_after, push_line);
      end else begin
        mq_pred_left[e] <= !flag_at(line_pred_after, mq_line[e]);
      end
    end
  end

  always_comb begin
    mq_present = '0;
    mq_present[mq_head] = mq_fill != 2'd0;
    mq_present[!mq_head] = mq_fill == 2'd2;
    queued_side = '0;
    for (int e = 0; e < 2; e++) begin
      if (mq_present[e]) begin
        queued_side[mq_side[e]] = 1'b1;
      end
    end
  end

  logic [INDEX_BITS-1:0] mem_entry;
  logic                  mem_waits;
  logic                  mem_count;
  logic                  mem_wanted;
  logic                  mem_side;
  logic                  mem_go;
  logic [LINE_BITS-1:0]  mem_line;

  assign mem_side = mem_bank[2];

  always_comb begin
    mem_entry = mq_entry[mq_head];
    mem_waits = mq_waits[mq_head];
    mem_count = mq_count[mq_head];
    mem_wanted = mq_wanted[mq_head];
    mem_line = mq_line[mq_head];
    mem_go = mem_valid && !claim_hold && !in_write[mem_side][1] && !(mem_wanted && arrive_to_buffer);
  end

  assign mem_pop = mem_go;
  assign fill_send = mem_go;
  assign fill_side = mem_side;
  assign fill_bank = mem_bank;
  assign fill_beat = mq_beat[mq_head];

  assign memory_done_now = mem_go && mem_last && mem_waits;
  assign memory_done_index = mem_entry;

  // arriving hit or configuration beat
  logic                  arrive_present;
  logic [1:0]            arrive_resp;
  logic                  arrive_eligible;
  logic                  arrive_open;
  logic                  arrive_direct;
  logic [LINE_BITS-1:0]  arrive_line;
  logic [INDEX_BITS-1:0] arrive_entry;

  assign arrive_line = rs_line[1];
  assign arrive_entry = rs_entry[1];

  // the predecessor of the line that arrives next, read a cycle early
  logic                  arrive_pred_valid_q;
  logic [INDEX_BITS-1:0] arrive_pred_q;
  logic [INDEX_BITS-1:0] next_pred;

  assign next_pred = (rs_line[2] < LINE_BITS'(LINES)) ? line_pred[rs_line[2]] : '0;

  always_ff @(posedge clk) begin
    if (execute_config_read) begin
      arrive_pred_valid_q <= line_pred_live;
      arrive_pred_q <= c_id_pred;
    end else begin
      arrive_pred_valid_q <= flag_at(line_pred_valid, rs_line[2]) && !(r_free && r_free_index == next_pred)
                             && !(pushed_last_q && pushed_entry_q == next_pred);
      arrive_pred_q <= next_pred;
    end
  end

  always_comb begin
    if (rs_config[1]) begin
      arrive_present = rs_arrive[1];
      arrive_resp = RESP_OKAY;
    end else begin
      arrive_present = rs_arrive[1] && side_dout_valid[rs_side[1]];
      arrive_resp = side_dout_resp[rs_side[1]];
    end
    arrive_eligible = !arrive_pred_valid_q || (pushed_last_q && pushed_entry_q == arrive_pred_q);
    if (rs_second[1]) begin
      arrive_open = out_free && lock_valid_q && lock_kind_q == LOCK_DIRECT && lock_entry_q == arrive_entry;
    end else begin
      arrive_open = out_free && !lock_valid_q && arrive_eligible;
    end
    arrive_open = rs_arrive[1] && arrive_open;
    arrive_direct = arrive_present && arrive_open;
    arrive_to_buffer = arrive_present && !arrive_open;
  end

  // the R buffer's next response, picked the cycle before
  logic                  drain_valid_q;
  logic [LINE_BITS-1:0]  drain_line_q;
  logic                  err_valid_q;
  logic [INDEX_BITS-1:0] err_index_q;
  logic [ID_BITS-1:0]    err_id_q;
  logic [1:0]            err_resp_q;
  logic [7:0]            err_len_q;
  logic [ID_BITS-1:0]    lock_id_q;
  logic                  drain_start;
  logic                  err_start;
  logic                  lock_continue;
  logic                  buffer_claim;

  // Responses waiting in the R buffer leave in slots that no hit has reserved. A
  // memory response claims the earliest free pair in the cycle its fill's last beat
  // goes, and the accept stage keeps off those slots in that cycle, so memory data
  // wins. Any other response starts at once when the output register is free, or
  // claims a free pair ahead of the slots that reads reserve.
  logic                  claim_line_start;
  logic                  claim_error_start;
  logic [LINE_BITS-1:0]  claim_line;
  logic                  claim_pred_ok;
  logic [INDEX_BITS-1:0] claim_pred;
  logic                  fallback_pending_q;
  logic                  fallback_hold;
  logic                  buffer_ready;
  logic                  drain_two;
  logic                  drain_ok;
  logic                  memory_claim;
  logic [LINE_BITS-1:0]  memory_claim_line;
  logic                  memory_claim_two;
  logic                  memory_claim_now;
  logic [WINDOW+1:1]     fallback_slots;

  assign drain_two = flag_at(line_two_beats, drain_line_q);
  assign drain_ok = drain_valid_q && flag_at(line_valid, drain_line_q) && flag_at(line_done, drain_line_q)
                    && !flag_at(line_started, drain_line_q) && !flag_at(line_pred_valid, drain_line_q);
  assign claim_line = rs_drain_line[1];
  assign claim_pred = (claim_line < LINE_BITS'(LINES)) ? line_pred[claim_line] : '0;
  assign claim_pred_ok = !flag_at(line_pred_valid, claim_line) || (pushed_last_q && pushed_entry_q == claim_pred);

  // the earliest free pair, or the one slot of a single beat, from slot first up to slot last
  function automatic logic [WINDOW+1:1] earliest_slots(input logic [WINDOW:1] taken, input logic two, input int first,
                                                       input int last);
    logic [WINDOW+1:1] slots;
    logic found;
    slots = '0;
    found = 1'b0;
    for (int k = 2; k <= WINDOW; k++) begin
      if (k >= first && k <= last && !found && !taken[k] && (!two || k == WINDOW || !taken[k+1])) begin
        found = 1'b1;
        slots[k] = 1'b1;
        slots[k+1] = two;
      end
    end
    return slots;
  endfunction

  logic memory_claim_found;
  logic claim_line_done;
  logic claim_missed;

  // A memory line may start in its slot as its last beat enters the R buffer, since the
  // beat the output register takes first is already there.
  assign claim_line_done = flag_at(line_done, claim_line) || (memory_done_now && mem_line == claim_line);
  assign claim_missed = rs_drain[1] && rs_drain_first[1] && !rs_drain_fallback[1] && !claim_line_done;

  // A line claims its slots in the cycle after its last beat enters the R queue, and
  // not when that beat reaches the head. A beat that may not go in this cycle goes within
  // two more, so its claim starts at slot SLOT_MEMORY_WAITS and the line is complete
  // when its slot comes. An earlier claim could pass before the line is complete, and the
  // line would have to claim again.
  // A line claims only once its predecessor has left, because it could not start in slots
  // taken before that. It claims later if its last beat is still queued then, and otherwise
  // leaves from the R buffer like any other response.
  // Claims of lines whose last beats come in consecutive cycles stack up towards the end
  // of the window. While its last slot is claimed a pair may not be found, so an unclaimed
  // last beat then stays at the head, because a line that left unclaimed would have to
  // wait for such a gap too.
  always_comb begin
    claim_head = mq_present[mq_head] && mq_waits[mq_head] && mq_count[mq_head] && !mq_claimed[mq_head]
                 && mq_pred_left[mq_head];
    claim_tail = mq_present[!mq_head] && mq_waits[!mq_head] && mq_count[!mq_head] && !mq_claimed[!mq_head]
                 && mq_pred_left[!mq_head];
    claim_hold = claim_head && rs_drain[WINDOW];
    memory_claim_line = claim_head ? mq_line[mq_head] : mq_line[!mq_head];
    memory_claim_two = flag_at(line_two_beats, memory_claim_line);
    memory_claim_now = claim_head && !claim_hold && !in_write[mem_side][1] && !(mem_wanted && arrive_present);
    memory_claim_slots = earliest_slots(rs_arrive | rs_drain, memory_claim_two, memory_claim_now ? 2 : SLOT_MEMORY_WAITS,
                                        WINDOW);
    memory_claim_found = |memory_claim_slots;
    memory_claim = (claim_head || claim_tail) && memory_claim_found;
    if (!memory_claim) begin
      memory_claim_slots = '0;
    end
    fallback_slots = earliest_slots(rs_arrive | rs_drain, drain_ok && drain_two, 2,
                                    SLOT_READ_FIRST - 1 - int'(drain_ok && drain_two));
  end

  // A fallback claim holds its candidate from the cycle of the claim, and lets it go in
  // the claimed slot, where the arbiters already leave it out. A one-beat error that
  // starts there takes no lock and would otherwise start again in the next cycle.
  assign fallback_hold = (fallback_pending_q || buffer_claim) && !(rs_drain[1] && rs_drain_fallback[1]);

  always_comb begin
    lock_continue = lock_valid_q && out_free && (lock_kind_q == LOCK_ERROR || (lock_kind_q == LOCK_DRAIN
                    && (lock_half_q ? flag_at(line_in_second, lock_line_q) : flag_at(line_in_first, lock_line_q))));
    buffer_ready = !lock_valid_q && out_free && !arrive_open;
    claim_line_start = rs_drain[1] && rs_drain_first[1] && !rs_drain_error[1] && buffer_ready
                       && flag_at(line_valid, claim_line) && claim_line_done && !flag_at(line_started, claim_line)
                       && claim_pred_ok;
    claim_error_start = rs_drain[1] && rs_drain_error[1] && err_valid_q && buffer_ready;
    drain_start = drain_ok && buffer_ready && !rs_drain[1]
                  && (!drain_two || (!rs_arrive[2] && !rs_drain[2] && !memory_claim_slots[2]));
    err_start = err_valid_q && buffer_ready && !rs_drain[1] && !drain_start && !fallback_pending_q;
    buffer_claim = !memory_claim && !fallback_pending_q && !lock_valid_q && !drain_start && !err_start
                   && (drain_ok || err_valid_q) && (|fallback_slots);
  end

  // junction and output register controls
  always_comb begin
    junction_select = '0;
    junction_write = 1'b0;
    junction_line = arrive_line;
    junction_half = rs_second[1];
    if (rs_arrive[1]) begin
      if (rs_config[1]) begin
        junction_select[3] = 1'b1;
      end else begin
        junction_select[{1'b0, rs_side[1]}] = 1'b1;
      end
    end
    if (mem_go && mem_wanted) begin
      junction_select[2] = 1'b1;
      junction_write = 1'b1;
      junction_line = mem_line;
      junction_half = mem_count;
    end else if (arrive_to_buffer) begin
      junction_write = 1'b1;
    end
  end

  // what the R output register takes: the arriving beat, the rest of a locked response, the
  // first beat of a line or of an error response
  logic [LINE_BITS-1:0] start_line;
  logic [LINES-1:0]     read_onehot;
  logic                 read_half;
  logic                 line_start;
  logic                 error_start;

  assign line_start = claim_line_start || drain_start;
  assign error_start = claim_error_start || err_start;
  assign start_line = claim_line_start ? claim_line : drain_line_q;

  // fields of the arriving, locked and starting lines
  logic                  arrive_in_range;
  logic                  lock_in_range;
  logic                  start_in_range;
  logic [ID_BITS-1:0]    arrive_id;
  logic [1:0]            lock_resp;
  logic [INDEX_BITS-1:0] start_entry;
  logic [ID_BITS-1:0]    start_id;
  logic [1:0]            start_resp;

  always_comb begin
    arrive_in_range = arrive_line < LINE_BITS'(LINES);
    lock_in_range = lock_line_q < LINE_BITS'(LINES);
    start_in_range = start_line < LINE_BITS'(LINES);
    arrive_id = arrive_in_range ? line_id[arrive_line] : '0;
    lock_resp = !lock_in_range ? '0 : lock_half_q ? line_resp_second[lock_line_q] : line_resp_first[lock_line_q];
    start_entry = start_in_range ? line_entry[start_line] : '0;
    start_id = start_in_range ? line_id[start_line] : '0;
    start_resp = start_in_range ? line_resp_first[start_line] : '0;
  end

  // The R buffer beat is chosen as far as possible from registers, for a locked or claimed
  // response that may go on or start. The push itself decides whether the output register
  // takes it, and nothing else is pushed in that cycle. Every choice needs the skid register
  // empty, and an error beat has none, so that its data is zero.
  always_comb begin
    read_onehot = '0;
    read_half = 1'b0;
    if (lock_valid_q && lock_kind_q == LOCK_DRAIN) begin
      read_onehot = out_free ? decode_line(lock_line_q) : '0;
      read_half = lock_half_q;
    end else if (!lock_valid_q && out_free && !arrive_open) begin
      if (rs_drain[1]) begin
        read_onehot = (rs_drain_first[1] && !rs_drain_error[1]) ? decode_line(claim_line) : '0;
      end else if (drain_start) begin
        read_onehot = drain_onehot_q;
      end
    end
    for (int l = 0; l < LINES; l++) begin
      out_read[2*l] = read_onehot[l] && !read_half;
      out_read[2*l+1] = read_onehot[l] && read_half;
    end
  end

  assign out_direct = arrive_open;
  assign out_push = arrive_direct || lock_continue || line_start || error_start;

  always_comb begin
    out_resp = RESP_OKAY;
    out_last = 1'b1;
    out_entry = err_index_q;
    out_line = lock_line_q;
    out_lined = 1'b1;
    out_id = err_id_q;
    if (arrive_open) begin
      out_resp = arrive_resp;
      out_last = rs_last[1];
      out_entry = arrive_entry;
      out_line = arrive_line;
      out_id = arrive_id;
    end else if (lock_continue) begin
      out_entry = lock_entry_q;
      out_id = lock_id_q;
      if (lock_kind_q == LOCK_ERROR) begin
        out_resp = lock_resp_q;
        out_last = lock_count_q == 8'd0;
        out_lined = 1'b0;
      end else begin
        out_resp = lock_resp;
        out_last = lock_half_q || !flag_at(line_two_beats, lock_line_q);
      end
    end else if (line_start) begin
      out_resp = start_resp;
      out_last = !flag_at(line_two_beats, start_line);
      out_entry = start_entry;
      out_line = start_line;
      out_id = start_id;
    end else begin
      out_resp = err_resp_q;
      out_last = err_len_q == 8'd0;
      out_lined = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // per-bank events
  // ------------------------------------------------------------------

  logic [N-1:0] miss_now;
  logic [N-1:0] write_done_now;
  logic [1:0]   write_done_resp [N];
  logic         hit_done_now;
  logic         hit_last_arrives;

  assign hit_last_arrives = rs_arrive[1] && !rs_config[1] && arrive_present && rs_last[1];
  assign hit_done_now = hit_last_arrives;

  logic                  hit_done_q;
  logic [INDEX_BITS-1:0] hit_done_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_done_q <= 1'b0;
    end else begin
      hit_done_q <= hit_done_now;
    end
    hit_done_index_q <= rs_entry[1];
  end

  always_comb begin
    miss_now = '0;
    write_done_now = '0;
    bank_done_now = '0;
    // only an entry's own bank reports it done
    for (int i = 0; i < N; i++) begin
      write_done_resp[i] = status_done_resp[ent_bank[i]];
    end
    for (int b = 0; b < BANKS; b++) begin
      miss_now = miss_now | decode_entry(status_miss_valid[b], status_miss_entry[b]);
      write_done_now = write_done_now | decode_entry(status_done_valid[b], status_done_entry[b]);
      if (status_done_valid[b] && status_done_entry[b] < ENTRY_BITS'(N)) begin
        bank_done_now[b] = 1'b1;
      end
    end
    if (memory_done_now) begin
      bank_done_now[mem_bank] = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        walk_bank_done[k][b] = status_done_valid[b] && status_done_entry[b] == (k == 0 ? ENTRY_WALKER0 : ENTRY_WALKER1);
      end
    end
  end

  // an issued access of the walker's set, in any bank
  always_comb begin
    walk_set_busy = '0;
    for (int i = 0; i < N; i++) begin
      if (ent_issued_access[i] && ent_set[i] == walk_set[0]) begin
        walk_set_busy[0] = 1'b1;
      end
      if (ent_issued_access[i] && ent_set[i] == walk_set[1]) begin
        walk_set_busy[1] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // retry, error, drain, B and walker picks
  // ------------------------------------------------------------------

  // Waiting entries that may be retried are registered as they will stand after this
  // edge, so the pick starts from registers. Their bank readiness is also taken as it
  // stands after this edge, with this cycle's issue and credits in it. A pick for a bank
  // that has just been served fails and wastes the R slots of its cycle, and once entries
  // wait, hits at the full rate would not catch up. The decision checks the bank again.
  logic [N-1:0] retry_wanted_q;
  logic [N-1:0] retry_request;
  logic [N-1:0] retry_grant;
  logic [INDEX_BITS-1:0] retry_grant_index;
  logic retry_grant_valid;
  logic [N-1:0] current_retry;
  logic [BANKS-1:0] bank_ready_next;
  logic [N-1:0] retry_onehot_q;

  assign current_retry = (cand_retry_q && retry_valid_q) ? retry_onehot_q : '0;

  // reads that may not issue leave the retry turns to a starved configuration read
  assign retry_request = retry_wanted_q & ~current_retry & ~({N{hold_reads}} & ent_access & ~ent_write);

  // The pick made outside a retry turn is kept for the next turn in which its entry is
  // offered, and the pointer moves past it at once. Its bank is often served in between,
  // which drops its offer for a cycle, and at the full hit rate the banks come round in
  // step with the pointer, so a pick left for the turn could miss the entry on every round.
  logic [N-1:0]          turn_grant;
  logic [INDEX_BITS-1:0] turn_grant_index;
  logic                  turn_grant_valid;
  logic                  kept_valid_q;
  logic [INDEX_BITS-1:0] kept_index_q;
  logic                  kept_ready;
  logic                  keep_pick;

  assign kept_ready = kept_valid_q && retry_request[kept_index_q];
  assign keep_pick = !choose_retry && !kept_valid_q && turn_grant_valid;

  slc_arbiter #(
    .REQUESTS(N)
  ) u_retry_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (retry_request),
    .advance    ((choose_retry && !kept_ready) || keep_pick),
    .grant_valid(turn_grant_valid),
    .grant      (turn_grant),
    .grant_index(turn_grant_index)
  );

  assign retry_grant_valid = kept_ready || turn_grant_valid;
  assign retry_grant = kept_ready ? decode_entry(1'b1, ENTRY_BITS'(kept_index_q)) : turn_grant;
  assign retry_grant_index = kept_ready ? kept_index_q : turn_grant_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid_q <= 1'b0;
    end else if (keep_pick) begin
      kept_valid_q <= 1'b1;
      kept_index_q <= turn_grant_index;
    end else if (choose_retry && kept_ready) begin
      kept_valid_q <= 1'b0;
    end
  end

  logic [N-1:0] err_request;
  logic [N-1:0] err_grant;
  logic [INDEX_BITS-1:0] err_grant_index;
  logic err_grant_valid;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      err_request[i] = ent_valid[i] && ent_error[i] && !ent_write[i] && !ent_id_pred_valid[i] && !ent_r_started[i];
    end
    if (err_valid_q) begin
      err_request[err_index_q] = 1'b0;
    end
  end

  slc_arbiter #(
    .REQUESTS(N)
  ) u_error_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (err_request),
    .advance    (err_start || claim_error_start),
    .grant_valid(err_grant_valid),
    .grant      (err_grant),
    .grant_index(err_grant_index)
  );

  logic [LINES-1:0] drain_request;
  logic [LINES-1:0] drain_grant;
  logic [LINES-1:0] drain_onehot_q;
  logic [LINE_BITS-1:0] drain_grant_index;
  logic drain_grant_valid;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      drain_request[l] = line_valid[l] && line_done[l] && !line_started[l] && !line_pred_valid[l];
    end
    if (drain_valid_q) begin
      drain_request = drain_request & ~decode_line(drain_line_q);
    end
  end

  slc_arbiter #(
    .REQUESTS(LINES)
  ) u_drain_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (drain_request),
    .advance    (drain_start || claim_line_start),
    .grant_valid(drain_grant_valid),
    .grant      (drain_grant),
    .grant_index(drain_grant_index)
  );

  logic [N-1:0] b_request;
  logic [N-1:0] b_grant;
  logic [INDEX_BITS-1:0] b_grant_index;
  logic b_grant_valid;
  logic b_free_slot;

  assign b_free_slot = !b_out_valid || up_bready;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      b_request[i] = ent_valid[i] && ent_write[i] && ent_state[i] == TABLE_DONE && !ent_id_pred_valid[i];
    end
    if (b_out_valid) begin
      b_request[b_entry_q] = 1'b0;
    end
    if (b_left_q) begin
      b_request[b_left_entry_q] = 1'b0;
    end
  end

  slc_arbiter #(
    .REQUESTS(N)
  ) u_b_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (b_request),
    .advance    (b_load),
    .grant_valid(b_grant_valid),
    .grant      (b_grant),
    .grant_index(b_grant_index)
  );

  assign b_load = b_free_slot && b_grant_valid;
  always_comb begin
    b_id = '0;
    b_resp = '0;
    for (int i = 0; i < N; i++) begin
      b_id = b_id | ({ID_BITS{b_grant[i]}} & ent_id[i]);
      b_resp = b_resp | ({2{b_grant[i]}} & ent_resp[i]);
    end
  end

  // a queued command goes to an idle walker, walker 0 first
  logic [N-1:0] walk_queued;
  logic [N-1:0] walk_pick;
  logic [INDEX_BITS-1:0] walk_pick_index;
  logic walk_pick_valid;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      walk_queued[i] = ent_valid[i] && ent_state[i] == TABLE_WALK;
    end
  end

  slc_arbiter #(
    .REQUESTS(N)
  ) u_walk_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (walk_queued),
    .advance    (|walk_start),
    .grant_valid(walk_pick_valid),
    .grant      (walk_pick),
    .grant_index(walk_pick_index)
  );

  always_comb begin
    walk_start = '0;
    if (walk_pick_valid && run) begin
      if (walk_idle[0]) begin
        walk_start[0] = 1'b1;
      end else if (walk_idle[1]) begin
        walk_start[1] = 1'b1;
      end
    end
  end

  assign walk_start_entry = ENTRY_BITS'(walk_pick_index);

  always_comb begin
    walk_start_command = '0;
    walk_start_p = '0;
    walk_start_q = '0;
    for (int i = 0; i < N; i++) begin
      walk_start_command = walk_start_command | ({2{walk_pick[i]}} & ent_tag[i][1:0]);
      walk_start_p = walk_start_p | ({PART_BITS{walk_pick[i]}} & ent_part[i]);
      walk_start_q = walk_start_q | ({PART_BITS{walk_pick[i]}} & ent_set[i][PART_BITS-1:0]);
    end
  end

  // ------------------------------------------------------------------
  // next candidate
  // ------------------------------------------------------------------

  logic walk_wanted;
  logic walk_wanted_walker;
  logic choose_walk;
  logic choose_new;
  logic new_turn;

  // waiting entries go first, but a new request that was passed over goes next
  assign new_turn = new_passed_q;

  // A step that waits for entries leaves the candidate to accesses.
  always_comb begin
    walk_wanted = ((walk_step[0] && !walk_step_taken[0]) || (walk_step[1] && !walk_step_taken[1]))
                  && walk_banks_free && !(|walk_turn_wait);
    walk_wanted_walker = !(walk_step[0] && !walk_step_taken[0]);
    choose_walk = walk_wanted;
    choose_retry = 1'b0;
    choose_new = 1'b0;
    if (!walk_wanted) begin
      if (retry_grant_valid && !(new_valid_next && new_turn)) begin
        choose_retry = 1'b1;
      end else begin
        choose_new = new_valid_next;
      end
    end
  end

  // ------------------------------------------------------------------
  // registers
  // ------------------------------------------------------------------

  // candidate and retry payload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_walk_q <= 1'b0;
      cand_walker_q <= 1'b0;
      cand_new_q <= 1'b0;
      cand_retry_q <= 1'b0;
      retry_valid_q <= 1'b0;
      new_passed_q <= 1'b0;
    end else begin
      cand_walk_q <= choose_walk;
      cand_walker_q <= walk_wanted_walker;
      cand_new_q <= choose_new;
      cand_retry_q <= choose_retry;
      retry_valid_q <= retry_grant_valid;
      if (choose_new) begin
        new_passed_q <= 1'b0;
      end else if (choose_retry && new_valid_next) begin
        new_passed_q <= 1'b1;
      end
    end
  end

  // the granted entry's payload, ORed over the one-hot grant
  logic [2:0]            pick_bank;
  logic [SET_BITS-1:0]   pick_set;
  logic [TAG_BITS-1:0]   pick_tag;
  logic [PART_BITS-1:0]  pick_part;
  logic [3:0]            pick_wseq;
  logic [INDEX_BITS-1:0] pick_id_pred;
  logic [INDEX_BITS-1:0] pick_set_pred;
  logic [ID_BITS-1:0]    pick_id;

  always_comb begin
    pick_bank = '0;
    pick_set = '0;
    pick_tag = '0;
    pick_part = '0;
    pick_wseq = '0;
    pick_id_pred = '0;
    pick_set_pred = '0;
    pick_id = '0;
    for (int i = 0; i < N; i++) begin
      pick_id = pick_id | ({ID_BITS{retry_grant[i]}} & ent_id[i]);
      pick_bank = pick_bank | ({3{retry_grant[i]}} & ent_bank[i]);
      pick_set = pick_set | ({SET_BITS{retry_grant[i]}} & ent_set[i]);
      pick_tag = pick_tag | ({TAG_BITS{retry_grant[i]}} & ent_tag[i]);
      pick_part = pick_part | ({PART_BITS{retry_grant[i]}} & ent_part[i]);
      pick_wseq = pick_wseq | ({4{retry_grant[i]}} & ent_wseq[i]);
      pick_id_pred = pick_id_pred | ({INDEX_BITS{retry_grant[i]}} & ent_id_pred[i]);
      pick_set_pred = pick_set_pred | ({INDEX_BITS{retry_grant[i]}} & ent_set_pred[i]);
    end
  end

  always_ff @(posedge clk) begin
    retry_index_q <= retry_grant_index;
    retry_onehot_q <= retry_grant;
    retry_write_q <= |(retry_grant & ent_write);
    retry_config_q <= |(retry_grant & ent_config);
    retry_first_beat_q <= |(retry_grant & ent_first_beat);
    retry_two_beats_q <= |(retry_grant & ent_two_beats);
    retry_id_pred_valid_q <= |(retry_grant & ent_id_pred_valid);
    retry_set_pred_valid_q <= |(retry_grant & ent_set_pred_valid);
    retry_bank_q <= pick_bank;
    retry_set_q <= pick_set;
    retry_tag_q <= pick_tag;
    retry_part_q <= pick_part;
    retry_wseq_q <= pick_wseq;
    retry_id_pred_q <= pick_id_pred;
    retry_set_pred_q <= pick_set_pred;
    retry_id_q <= pick_id;
  end

  // table entries
  logic [N-1:0] candidate_now;
  logic         new_set_pred_valid;

  always_comb begin
    alloc_now = '0;
    if (take_new) begin
      alloc_now[free_index_q] = 1'b1;
    end
    candidate_now = '0;
    if (candidate_live) begin
      candidate_now[c_entry] = 1'b1;
    end
    new_id_pred_valid = c_id_pred_valid;
    if (r_free && !c_write && r_free_index == c_id_pred) begin
      new_id_pred_valid = 1'b0;
    end
    if (b_free && c_write && b_free_index == c_id_pred) begin
      new_id_pred_valid = 1'b0;
    end
    new_set_pred_valid = set_blocked;
    line_pred_live = new_id_pred_valid && !(pushed_last_q && pushed_entry_q == c_id_pred);
  end

  logic [1:0] new_state;

  // W beats are stored in the order of their places, so we count them as the W buffer does
  logic [3:0] wbuf_next_q;
  logic [3:0] stored_last;
  logic [3:0] stored_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_next_q <= '0;
    end else if (wbuf_stored) begin
      wbuf_next_q <= wbuf_next_q + 4'd1;
    end
  end

  assign stored_last = wbuf_next_q - 4'd1;
  assign stored_pair = wbuf_next_q - 4'd2;

  // waking; the successor of a retry that issues wakes at once
  // An access behind an older one of its set wakes when that access's hit is in, not on
  // every hit of its bank. With hits at the full rate each bank has one every few cycles,
  // and every such wake sent the waiter to the retry pick to fail on its set again, in a
  // cycle that another entry could have issued in.
  // A write that sleeps for its data wakes when one of its own beats or the beat just before its
  // first is stored. The early wake lets a write whose beats follow without a gap issue as soon as
  // they are in. Waking every such write let the retry pick take younger writes whose beats were
  // not in yet.
  logic [N-1:0] woken;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      case (ent_wake[i])
        WAKE_SET: woken[i] = bank_done_q[ent_bank[i]] || (hit_done_q && hit_done_index_q == ent_set_pred[i])
                             || !ent_set_pred_valid[i];
        WAKE_PRED: woken[i] = (issue_broadcast_q && issue_index_q == ent_id_pred[i])
                              || (memory_done_q && memory_done_index_q == ent_id_pred[i]) || !pred_blocks[i];
        WAKE_WALKER: woken[i] = walk_release_q;
        default: woken[i] = wbuf_stored_q && (ent_wseq[i] == wbuf_next_q || ent_wseq[i] == stored_last
                                              || (ent_two_beats[i] && ent_wseq[i] == stored_pair));
      endcase
      woken[i] = woken[i] || (issue_broadcast && successor_of_retry[i]);
    end
  end

  // waiting entries as they will stand after this edge, for the retry pick
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (!rst_n) begin
        retry_wanted_q[i] <= 1'b0;
      end else if ((r_free && r_free_index == INDEX_BITS'(i)) || (b_free && b_free_index == INDEX_BITS'(i))) begin
        retry_wanted_q[i] <= 1'b0;
      end else if (candidate_now[i]) begin
        retry_wanted_q[i] <= new_state == TABLE_WAITING && !go_sleep && (c_config || bank_ready_next[c_bank]);
      end else begin
        retry_wanted_q[i] <= ent_valid[i] && ent_state[i] == TABLE_WAITING && (!ent_sleep[i] || woken[i])
                             && (ent_config[i] || bank_ready_next[ent_bank[i]]);
      end
    end
  end

  always_comb begin
    // an errored write whose beats are still due waits for them as issued, where no retry
    // picks it, and is done at its last beat
    if (c_error) begin
      new_state = (c_write && !new_w_complete) ? TABLE_ISSUED : TABLE_DONE;
    end else if (execute_config_write) begin
      new_state = command_walk ? TABLE_WALK : TABLE_DONE;
    end else if (execute_config_read) begin
      new_state = TABLE_DONE;
    end else if (issue_access) begin
      new_state = TABLE_ISSUED;
    end else begin
      new_state = TABLE_WAITING;
    end
  end


  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (!rst_n) begin
        ent_valid[i] <= 1'b0;
        ent_state[i] <= TABLE_WAITING;
        ent_sleep[i] <= 1'b0;
        ent_r_started[i] <= 1'b0;
        ent_id_tail[i] <= 1'b0;
        ent_set_tail[i] <= 1'b0;
        ent_id_pred_valid[i] <= 1'b0;
        ent_set_pred_valid[i] <= 1'b0;
        ent_missed[i] <= 1'b0;
        ent_held[i] <= 1'b0;
      end else begin
        // the chains of younger requests
        if (take_new && new_same_id[i]) begin
          ent_id_tail[i] <= 1'b0;
        end
        if (take_new && c_access && new_same_set[i]) begin
          ent_set_tail[i] <= 1'b0;
        end

        // predecessors that leave
        if (id_pred_clear[i]) begin
          ent_id_pred_valid[i] <= 1'b0;
        end
        if (ent_valid[i] && ent_error[i] && !ent_write[i]) begin
          ent_held[i] <= pred_blocks[i] && !id_pred_clear[i];
        end
        if (set_pred_clear[i]) begin
          ent_set_pred_valid[i] <= 1'b0;
        end

        if (ent_sleep[i] && woken[i]) begin
          ent_sleep[i] <= 1'b0;
        end

        // bank and walker events, and the last W beat of an errored write
        if (miss_now[i]) begin
          ent_missed[i] <= 1'b1;
        end
        if (w_done_q && ent_error[i] && ent_write[i] && ent_wseq[i] == w_done_number_q) begin
          ent_state[i] <= TABLE_DONE;
        end
        if (write_done_now[i] && ent_write[i]) begin
          ent_state[i] <= TABLE_DONE;
          ent_resp[i] <= write_done_resp[i];
        end
        if ((walk_handoff[0] && walk_entry[0] == ENTRY_BITS'(i)) || (walk_handoff[1] && walk_entry[1] == ENTRY_BITS'(i))) begin
          ent_state[i] <= TABLE_DONE;
          ent_resp[i] <= RESP_OKAY;
        end
        if (walk_start != 2'b00 && walk_pick_index == INDEX_BITS'(i)) begin
          ent_state[i] <= TABLE_ISSUED;
        end
        if (hit_done_now && rs_entry[1] == INDEX_BITS'(i)) begin
          ent_state[i] <= TABLE_DONE;
        end
        if (memory_done_now && memory_done_index == INDEX_BITS'(i)) begin
          ent_state[i] <= TABLE_DONE;
        end

        // the candidate
        if (candidate_now[i]) begin
          ent_state[i] <= new_state;
          ent_sleep[i] <= go_sleep;
          ent_wake[i] <= sleep_wake;
          if (c_error) begin
            ent_resp[i] <= new_resp;
          end
          if (execute_config_write) begin
            ent_resp[i] <= command_resp;
          end
        end
        if ((err_start || claim_error_start) && err_index_q == INDEX_BITS'(i)) begin
          ent_r_started[i] <= 1'b1;
        end
        if (alloc_now[i]) begin
          ent_r_started[i] <= 1'b0;
          ent_valid[i] <= 1'b1;
          ent_missed[i] <= 1'b0;
          ent_id_tail[i] <= 1'b1;
          ent_set_tail[i] <= c_access;
          ent_id_pred_valid[i] <= new_id_pred_valid;
          ent_set_pred_valid[i] <= new_set_pred_valid;
          ent_held[i] <= c_error && !c_write && new_id_pred_valid && pred_blocked;
        end

        // the response has left
        if ((r_free && r_free_index == INDEX_BITS'(i)) || (b_free && b_free_index == INDEX_BITS'(i))) begin
          ent_valid[i] <= 1'b0;
          ent_state[i] <= TABLE_WAITING;
          ent_sleep[i] <= 1'b0;
          ent_held[i] <= 1'b0;
        end
      end
    end
  end

  // the request's own fields, written as the entry is taken and again as a configuration
  // write that waited executes
  logic [TAG_BITS-1:0]  alloc_tag;
  logic [PART_BITS-1:0] alloc_part;
  logic [SET_BITS-1:0]  alloc_set;
  logic [3:0]           alloc_wseq;
  logic [ID_BITS-1:0]   c_id;
  logic [N-1:0]         entry_load;

  assign c_id = cand_new_q ? new_id : retry_id_q;
  assign entry_load = alloc_now | (execute_config_write ? candidate_now : '0);

  always_comb begin
    alloc_tag = new_tag;
    alloc_part = new_part;
    alloc_set = new_set;
    alloc_wseq = c_wseq;
    if (new_error) begin
      alloc_tag = TAG_BITS'(new_len);
    end

    // An errored write stores no beats, so its entry keeps its AW number to match the
    // upstream port's report of its last beat.
    if (cand_new_q && new_error && new_write) begin
      alloc_wseq = new_awnum;
    end
    if (new_config && new_write) begin
      alloc_part = PART_BITS'(command_taken_q);
    end
    if (execute_config_write) begin
      alloc_tag = TAG_BITS'(command_code);
      alloc_part = command_p;
      alloc_set = SET_BITS'(command_q);
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic                  entry_clock;
    logic                  write;
    logic                  config_op;
    logic                  error;
    logic [ID_BITS-1:0]    id;
    logic [2:0]            bank;
    logic [SET_BITS-1:0]   set;
    logic [TAG_BITS-1:0]   tag;
    logic [PART_BITS-1:0]  part;
    logic                  first_beat;
    logic                  two_beats;
    logic [3:0]            wseq;
    logic [INDEX_BITS-1:0] id_pred;
    logic [INDEX_BITS-1:0] set_pred;

    slc_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_load[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      write <= c_write;
      config_op <= c_config;
      error <= c_error;
      id <= c_id;
      bank <= c_bank;
      set <= alloc_set;
      tag <= alloc_tag;
      part <= alloc_part;
      first_beat <= c_first_beat;
      two_beats <= c_two_beats;
      wseq <= alloc_wseq;
      id_pred <= c_id_pred;
      set_pred <= c_set_pred;
    end

    assign ent_write[i] = write;
    assign ent_config[i] = config_op;
    assign ent_error[i] = error;
    assign ent_id[i] = id;
    assign ent_bank[i] = bank;
    assign ent_set[i] = set;
    assign ent_tag[i] = tag;
    assign ent_part[i] = part;
    assign ent_first_beat[i] = first_beat;
    assign ent_two_beats[i] = two_beats;
    assign ent_wseq[i] = wseq;
    assign ent_id_pred[i] = id_pred;
    assign ent_set_pred[i] = set_pred;
  end

  // free entry and free R buffer line for the next allocation; the first and the
  // second free place are found from registers and the decision only picks one
  logic [LINES-1:0] line_valid_next;
  logic [N-1:0]     entry_open;
  logic [LINES-1:0] line_open;

  always_comb begin
    entry_open = ~ent_valid;
    if (r_free) begin
      entry_open[r_free_index] = 1'b1;
    end
    if (b_free) begin
      entry_open[b_free_index] = 1'b1;
    end
    line_open = ~line_valid;
    if (r_free && r_left_lined) begin
      line_open = line_open | decode_line(r_left_line);
    end
  end

  function automatic logic [N-1:0] first_entry(input logic [N-1:0] open);
    logic [N-1:0] first;
    first = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (open[i]) begin
        first = '0;
        first[i] = 1'b1;
      end
    end
    return first;
  endfunction

  function automatic logic [LINES-1:0] first_line(input logic [LINES-1:0] open);
    logic [LINES-1:0] first;
    first = '0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (open[l]) begin
        first = '0;
        first[l] = 1'b1;
      end
    end
    return first;
  endfunction

  logic [N-1:0]     entry_first;
  logic [N-1:0]     entry_second;
  logic [LINES-1:0] line_first;
  logic [LINES-1:0] line_second;
  logic [N-1:0]     entry_taken_q;
  logic [LINES-1:0] line_taken_q;

  always_comb begin
    entry_first = first_entry(entry_open);
    entry_second = first_entry(entry_open & ~entry_taken_q);
    line_first = first_line(line_open);
    line_second = first_line(line_open & ~line_taken_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
      free_index_q <= '0;
      entry_taken_q <= '0;
      free_line_valid_q <= 1'b0;
      free_line_q <= '0;
      line_taken_q <= '0;
    end else begin
      if (alloc_now != '0) begin
        free_valid_q <= entry_second != '0;
        free_index_q <= encode_entry(entry_second);
        entry_taken_q <= entry_second;
      end else begin
        free_valid_q <= entry_first != '0;
        free_index_q <= encode_entry(entry_first);
        entry_taken_q <= entry_first;
      end
      if (line_alloc) begin
        free_line_valid_q <= line_second != '0;
        free_line_q <= encode_line(line_second);
        line_taken_q <= line_second;
      end else begin
        free_line_valid_q <= line_first != '0;
        free_line_q <= encode_line(line_first);
        line_taken_q <= line_first;
      end
    end
  end

  // R buffer lines

  assign line_alloc = issue_read || execute_config_read;

  always_comb begin
    line_valid_next = line_valid;
    if (line_alloc) begin
      line_valid_next = line_valid_next | decode_line(free_line_q);
    end
    if (r_free && r_left_lined) begin
      line_valid_next = line_valid_next & ~decode_line(r_left_line);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (!rst_n) begin
        line_valid[l] <= 1'b0;
        line_started[l] <= 1'b0;
        line_done[l] <= 1'b0;
        line_in_first[l] <= 1'b0;
        line_in_second[l] <= 1'b0;
        line_pred_valid[l] <= 1'b0;
      end else begin
        line_valid[l] <= line_valid_next[l];
        if (line_pred_leaving[l]) begin
          line_pred_valid[l] <= 1'b0;
        end
        if (junction_write && junction_line == LINE_BITS'(l)) begin
          if (junction_half) begin
            line_in_second[l] <= 1'b1;
            line_resp_second[l] <= junction_select[2] ? mem_resp : arrive_resp;
          end else begin
            line_in_first[l] <= 1'b1;
            line_resp_first[l] <= junction_select[2] ? mem_resp : arrive_resp;
          end
        end
        // a line may drain once its read is over, which for a miss is the fill's last beat
        if (rs_arrive[1] && arrive_present && rs_last[1] && arrive_line == LINE_BITS'(l)) begin
          line_done[l] <= 1'b1;
        end
        if (memory_done_now && mem_line == LINE_BITS'(l)) begin
          line_done[l] <= 1'b1;
        end
        if (arrive_direct && arrive_line == LINE_BITS'(l) && !rs_second[1]) begin
          line_started[l] <= 1'b1;
        end
        if ((drain_start && drain_onehot_q[l]) || (claim_line_start && claim_line == LINE_BITS'(l))) begin
          line_started[l] <= 1'b1;
        end
        if (line_alloc && free_line_q == LINE_BITS'(l)) begin
          line_started[l] <= 1'b0;
          line_done[l] <= 1'b0;
          line_in_first[l] <= 1'b0;
          line_in_second[l] <= 1'b0;
          line_entry[l] <= c_entry;
          line_id[l] <= cand_new_q ? new_id : retry_id_q;
          line_two_beats[l] <= c_two_beats && !c_config;
          line_pred[l] <= c_id_pred;
          line_pred_valid[l] <= line_pred_live;
        end
      end
    end
  end

  // R output sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid_q <= 1'b0;
      lock_kind_q <= LOCK_DIRECT;
      lock_count_q <= '0;
      drain_valid_q <= 1'b0;
      err_valid_q <= 1'b0;
      fallback_pending_q <= 1'b0;
      b_entry_q <= '0;
    end else begin
      if (b_load) begin
        b_entry_q <= b_grant_index;
      end

      // lock on a response until its last beat is in the output register
      if (arrive_direct && !rs_second[1] && !rs_last[1]) begin
        lock_valid_q <= 1'b1;
        lock_kind_q <= LOCK_DIRECT;
        lock_entry_q <= arrive_entry;
        lock_id_q <= arrive_id;
        lock_line_q <= arrive_line;
        lock_half_q <= 1'b1;
      end else if (lock_valid_q && lock_kind_q == LOCK_DIRECT && rs_arrive[1] && rs_second[1]
                   && arrive_entry == lock_entry_q) begin
        if (arrive_direct) begin
          lock_valid_q <= 1'b0;
        end else begin
          lock_kind_q <= LOCK_DRAIN;
        end
      end else if (lock_continue) begin
        if (lock_kind_q == LOCK_ERROR) begin
          lock_count_q <= lock_count_q - 8'd1;
          if (lock_count_q == 8'd0) begin
            lock_valid_q <= 1'b0;
          end
        end else if (lock_half_q || !flag_at(line_two_beats, lock_line_q)) begin
          lock_valid_q <= 1'b0;
        end else begin
          lock_half_q <= 1'b1;
        end
      end else if ((claim_line_start || drain_start) && flag_at(line_two_beats, start_line)) begin
        lock_valid_q <= 1'b1;
        lock_kind_q <= LOCK_DRAIN;
        lock_entry_q <= start_entry;
        lock_id_q <= start_id;
        lock_line_q <= start_line;
        lock_half_q <= 1'b1;
      end else if ((claim_error_start || err_start) && err_len_q != 8'd0) begin
        lock_valid_q <= 1'b1;
        lock_kind_q <= LOCK_ERROR;
        lock_entry_q <= err_index_q;
        lock_id_q <= err_id_q;
        lock_count_q <= err_len_q - 8'd1;
        lock_resp_q <= err_resp_q;
      end

      // a fallback claim holds its candidate until the claimed slot
      if (!fallback_hold) begin
        drain_valid_q <= drain_grant_valid;
        drain_line_q <= drain_grant_index;
        drain_onehot_q <= drain_grant;
        err_valid_q <= err_grant_valid;
        err_index_q <= err_grant_index;
      end
      if (buffer_claim) begin
        fallback_pending_q <= 1'b1;
      end else if (rs_drain[1] && rs_drain_fallback[1]) begin
        fallback_pending_q <= 1'b0;
      end
    end
  end

  // starved responses
  // Two-beat hits issued every two cycles take every R slot, so a configuration read never
  // finds slot SLOT_CONFIG free and a response in the R buffer never finds a fallback pair.
  // Once one has waited STARVE_LIMIT cycles with the output register free, no read issues
  // until it executes, starts or claims, and the slots behind the last read come free.
  // Memory data that starts in its own claimed slots does not restart the count.
  localparam int STARVE_LIMIT = 12;

  logic                             config_starved_q;
  logic                             starve_wait;
  logic                             starve_moved;
  logic [$clog2(STARVE_LIMIT+1)-1:0] starve_count_q;

  // The arbiters leave out the response they have just picked, so with one response
  // waiting the picks come every other cycle, and the count takes the grants too.
  assign starve_wait = out_free && (config_starved_q || (!fallback_pending_q
                                    && (drain_ok || err_valid_q || drain_grant_valid || err_grant_valid)));
  assign starve_moved = execute_config_read || (!config_starved_q && (drain_start || err_start));
  assign hold_reads = starve_count_q == ($clog2(STARVE_LIMIT+1))'(STARVE_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_starved_q <= 1'b0;
      starve_count_q <= '0;
    end else begin
      if (execute_config_read) begin
        config_starved_q <= 1'b0;
      end else if (candidate_live && c_config && !c_write && !pred_blocked) begin
        config_starved_q <= 1'b1;
      end
      if (!starve_wait || starve_moved) begin
        starve_count_q <= '0;
      end else if (!hold_reads) begin
        starve_count_q <= starve_count_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fallback_hold) begin
      err_id_q <= '0;
      err_resp_q <= '0;
      err_len_q <= '0;
    end
    for (int i = 0; i < N; i++) begin
      if (err_grant[i] && !fallback_hold) begin
        err_id_q <= ent_id[i];
        err_resp_q <= ent_resp[i];
        err_len_q <= ent_tag[i][7:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // slot schedule
  // ------------------------------------------------------------------

  logic [WINDOW+1:1] set_arrive;
  logic [WINDOW+1:1] set_drain;
  logic [WINDOW+1:1] set_in_write [2];
  logic [WINDOW+1:1] set_side_out [2];
  logic [WINDOW+1:1] set_book [2];

  always_comb begin
    set_arrive = '0;
    set_drain = '0;
    set_in_write[0] = '0;
    set_in_write[1] = '0;
    set_side_out[0] = '0;
    set_side_out[1] = '0;
    set_book[0] = '0;
    set_book[1] = '0;
    if (issue_read) begin
      set_arrive[SLOT_READ_FIRST] = 1'b1;
      set_arrive[SLOT_READ_FIRST+1] = c_two_beats;
      set_side_out[c_side][SLOT_READ_FIRST] = 1'b1;
      set_side_out[c_side][SLOT_READ_FIRST+1] = c_two_beats;
    end
    if (execute_config_read) begin
      set_arrive[SLOT_CONFIG] = 1'b1;
    end
    // A starved side's writes get the pair right behind this cycle's reservations. Reads
    // to that side then lose two issue cycles at most, and the pair reaches the grant
    // slots five or six cycles later.
    for (int s = 0; s < 2; s++) begin
      if (write_starved[s] && book_out[s] == '0) begin
        if (issue_read && c_two_beats && c_side == 1'(s)) begin
          set_book[s][SLOT_BOOK_FIRST+1] = 1'b1;
          set_book[s][SLOT_BOOK_FIRST+2] = 1'b1;
        end else begin
          set_book[s][SLOT_BOOK_FIRST] = 1'b1;
          set_book[s][SLOT_BOOK_FIRST+1] = 1'b1;
        end
      end
    end
    if (issue_write) begin
      set_in_write[c_side][SLOT_WRITE_FIRST] = 1'b1;
      set_in_write[c_side][SLOT_WRITE_FIRST+1] = 1'b1;
    end
    if (memory_claim) begin
      set_drain = memory_claim_slots;
    end else if (buffer_claim) begin
      set_drain = fallback_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_arrive <= '0;
      rs_drain <= '0;
      in_write[0] <= '0;
      in_write[1] <= '0;
      side_out[0] <= '0;
      side_out[1] <= '0;
      book_out[0] <= '0;
      book_out[1] <= '0;
    end else begin
      for (int k = 1; k <= WINDOW; k++) begin
        rs_arrive[k] <= set_arrive[k+1] || (k < WINDOW && rs_arrive[k+1]);
        rs_drain[k] <= set_drain[k+1] || (k < WINDOW && rs_drain[k+1]);
        for (int s = 0; s < 2; s++) begin
          in_write[s][k] <= set_in_write[s][k+1] || (k < WINDOW && in_write[s][k+1]);
          side_out[s][k] <= set_side_out[s][k+1] || (k < WINDOW && side_out[s][k+1]);
          book_out[s][k] <= set_book[s][k+1] || (k < WINDOW && book_out[s][k+1]);
        end
      end
    end
  end

  // what a claimed slot starts: a line of the R buffer, or an error response
  logic [WINDOW+1:1] set_first;

  assign set_first = set_drain & ~{set_drain[WINDOW:1], 1'b0};

  always_ff @(posedge clk) begin
    for (int k = 1; k <= WINDOW; k++) begin
      if (k < WINDOW) begin
        rs_drain_first[k] <= rs_drain_first[k+1];
        rs_drain_error[k] <= rs_drain_error[k+1];
        rs_drain_fallback[k] <= rs_drain_fallback[k+1];
        rs_drain_line[k] <= rs_drain_line[k+1];
      end
      if (set_drain[k+1]) begin
        rs_drain_first[k] <= set_first[k+1];
        rs_drain_error[k] <= !memory_claim && !drain_ok;
        rs_drain_fallback[k] <= !memory_claim;
        rs_drain_line[k] <= memory_claim ? memory_claim_line : drain_line_q;
      end
    end
  end

  // payload of the reserved arrivals
  always_ff @(posedge clk) begin
    for (int k = 1; k < SLOT_READ_FIRST; k++) begin
      rs_config[k] <= rs_config[k+1];
      rs_side[k] <= rs_side[k+1];
      rs_bank[k] <= rs_bank[k+1];
      rs_entry[k] <= rs_entry[k+1];
      rs_line[k] <= rs_line[k+1];
      rs_second[k] <= rs_second[k+1];
      rs_last[k] <= rs_last[k+1];
    end
    if (issue_read) begin
      rs_config[SLOT_READ_FIRST-1] <= 1'b0;
      rs_side[SLOT_READ_FIRST-1] <= c_side;
      rs_bank[SLOT_READ_FIRST-1] <= c_bank;
      rs_entry[SLOT_READ_FIRST-1] <= c_entry;
      rs_line[SLOT_READ_FIRST-1] <= free_line_q;
      rs_second[SLOT_READ_FIRST-1] <= 1'b0;
      rs_last[SLOT_READ_FIRST-1] <= !c_two_beats;
      rs_config[SLOT_READ_FIRST] <= 1'b0;
      rs_side[SLOT_READ_FIRST] <= c_side;
      rs_bank[SLOT_READ_FIRST] <= c_bank;
      rs_entry[SLOT_READ_FIRST] <= c_entry;
      rs_line[SLOT_READ_FIRST] <= free_line_q;
      rs_second[SLOT_READ_FIRST] <= 1'b1;
      rs_last[SLOT_READ_FIRST] <= 1'b1;
    end
    if (execute_config_read) begin
      rs_config[SLOT_CONFIG-1] <= 1'b1;
      rs_side[SLOT_CONFIG-1] <= 1'b0;
      rs_bank[SLOT_CONFIG-1] <= '0;
      rs_entry[SLOT_CONFIG-1] <= c_entry;
      rs_line[SLOT_CONFIG-1] <= free_line_q;
      rs_second[SLOT_CONFIG-1] <= 1'b0;
      rs_last[SLOT_CONFIG-1] <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // fill map, one record for each fill entry of each bank
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int f = 0; f < FILLS; f++) begin
        if (!rst_n) begin
          fm_wait[b][f] <= 1'b0;
          fm_count[b][f] <= 1'b0;
        end else begin
          if (mem_push && push_bank == 3'(b) && push_fill == FILL_BITS'(f)) begin
            fm_count[b][f] <= !push_count;
          end
          if (fill_valid[b] && FILL_BITS'(fill_buffer[b]) == FILL_BITS'(f)) begin
            fm_wait[b][f] <= fill_entry[b] < ENTRY_BITS'(N);
            fm_entry[b][f] <= INDEX_BITS'(fill_entry[b]);
            fm_first[b][f] <= fill_first_beat[b];
            fm_count[b][f] <= 1'b0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // credits and bank readiness
  // ------------------------------------------------------------------

  logic [BANKS-1:0] issue_bank;

  always_comb begin
    issue_bank = '0;
    if (issue_access) begin
      issue_bank[c_bank] = 1'b1;
    end
    if (issue_walk) begin
      issue_bank = '1;
    end
  end

  // banks whose entries a walk step still holds, until its answer or its writeback's response
  logic [BANKS-1:0] walk_held_q [2];
  logic [BANKS-1:0] walk_held_next [2];
  logic [BANKS-1:0] walk_out_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        walk_held_next[k][b] = walk_held_q[k][b] && !(walk_bank_done[k][b] && !status_done_resp[b][0]);
        if (issue_walk && cand_walker_q == 1'(k)) begin
          walk_held_next[k][b] = 1'b1;
        end
      end
    end
    walk_out_next = walk_held_next[0] | walk_held_next[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_held_q[0] <= '0;
      walk_held_q[1] <= '0;
    end else begin
      walk_held_q <= walk_held_next;
    end
  end

  // At two entries a bank the walkers step in turn, so that a walk step never takes the entry
  // that accesses are left with while the other walk step's entries are out. A walker may still
  // claim meanwhile, and its claim keeps the other from claiming, so the two alternate.
  localparam bit WALK_TURNS = FILL_EVICT_ENTRIES == 2;

  logic [BANKS-1:0] walk_turn_wait_next;

  assign walk_turn_wait = WALK_TURNS ? (walk_held_q[0] | walk_held_q[1]) : '0;
  assign walk_turn_wait_next = WALK_TURNS ? walk_out_next : '0;

  // every bank has a fill and an evict entry that no issued request holds
  always_comb begin
    walk_banks_free = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      walk_banks_free = walk_banks_free && fill_credit[b] != '0 && evict_credit[b] != '0;
    end
  end

  // A walker that has reserved with no walk step's entries out keeps the last fill and evict
  // entry of every bank it could step in. At one entry a bank a kept entry stops every access
  // until the step, so there accesses go first for eight cycles of the reserve.
  localparam int KEEP_WAIT = (FILL_EVICT_ENTRIES == 1) ? 7 : 1;

  logic [2:0] reserve_wait_q;
  logic [2:0] reserve_wait_next;
  logic       keep_next;

  always_comb begin
    reserve_wait_next = reserve_wait_q;
    if (!(|walk_reserve) || issue_walk) begin
      reserve_wait_next = '0;
    end else if (!(|(walk_held_q[0] | walk_held_q[1])) && reserve_wait_q != '1) begin
      reserve_wait_next = reserve_wait_q + 3'd1;
    end
    keep_next = reserve_wait_next >= 3'(KEEP_WAIT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_wait_q <= '0;
    end else begin
      reserve_wait_q <= reserve_wait_next;
    end
  end

  logic [CREDIT_BITS:0] credit_need [BANKS];
  logic [CREDIT_BITS:0] fill_next [BANKS];
  logic [CREDIT_BITS:0] evict_next [BANKS];
  logic [BANKS-1:0]     bank_walk_ready_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_need[b] = (keep_next && !walk_turn_wait_next[b]) ? (CREDIT_BITS+1)'(2) : (CREDIT_BITS+1)'(1);
      fill_next[b] = {1'b0, fill_credit[b]} + (CREDIT_BITS+1)'(status_fill_free[b]) - (CREDIT_BITS+1)'(issue_bank[b]);
      evict_next[b] = {1'b0, evict_credit[b]} + (CREDIT_BITS+1)'(status_evict_free[b]) - (CREDIT_BITS+1)'(issue_bank[b]);
      bank_ready_next[b] = fill_next[b] >= credit_need[b] && evict_next[b] >= credit_need[b] && !status_hold[b] && !issue_bank[b];
      bank_walk_ready_next[b] = fill_next[b] != '0 && evict_next[b] != '0 && !walk_turn_wait_next[b] && !status_hold[b]
                                && !issue_bank[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        fill_credit[b] <= CREDIT_BITS'(FILL_EVICT_ENTRIES);
        evict_credit[b] <= CREDIT_BITS'(FILL_EVICT_ENTRIES);
        bank_ready_q[b] <= 1'b0;
        bank_walk_ready_q[b] <= 1'b0;
      end else begin
        fill_credit[b] <= fill_next[b][CREDIT_BITS-1:0];
        evict_credit[b] <= evict_next[b][CREDIT_BITS-1:0];
        bank_ready_q[b] <= bank_ready_next[b];
        bank_walk_ready_q[b] <= bank_walk_ready_next[b];
      end
    end
  end

  // ------------------------------------------------------------------
  // request register towards the spines
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= issue_bank;
    end
  end

  // the fields load in every cycle, so that the decision only reaches the valids
  always_ff @(posedge clk) begin
    if (cand_walk_q) begin
      req_op <= OP_WALK;
      req_set <= walk_set[cand_walker_q];
      req_tag <= '0;
      req_part <= walk_part[cand_walker_q];
      req_ways <= walk_ways[cand_walker_q];
      req_retag <= walk_retag[cand_walker_q];
      req_entry <= cand_walker_q ? ENTRY_WALKER1 : ENTRY_WALKER0;
      req_first_beat <= 1'b0;
      req_two_beats <= 1'b0;
    end else begin
      req_op <= c_write ? OP_WRITE : OP_READ;
      req_set <= c_set;
      req_tag <= c_tag;
      req_part <= c_part;
      req_ways <= alloc_mask[c_part];
      req_retag <= 1'b0;
      req_entry <= ENTRY_BITS'(c_entry);
      req_first_beat <= c_first_beat;
      req_two_beats <= c_two_beats;
    end
  end

  // write beats follow at the next two edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wsend_valid <= 1'b0;
    end else begin
      wsend_valid <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      wsend_side <= c_side;
      wsend_bank <= c_bank;
      wsend_seq <= c_wseq[1:0];
      wsend_two_beats <= c_two_beats;
      wsend_first_beat <= c_first_beat;
    end
  end

endmodule
