// Request pipeline, background jobs and status outputs of the bank.
// Every request and walk step owns the fill entry that B0 takes for it, and
// that entry's job holds whatever work is left after the tag check: memory
// reads, installs, partial-beat merges, row updates and walk steps. Jobs on
// one set run in the order their lookups resolved, so that a line read from
// memory is installed before a younger request on the set changes the row.
// The evict entries carry writebacks and pass-through writes to the memory
// port, and no line has two transfers in flight there.
module slc_bank_control
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // B0 input register
  input  logic                   request_valid,
  input  logic [1:0]             request_op,
  input  logic [SET_BITS-1:0]    request_set,
  input  logic [TAG_BITS-1:0]    request_tag,
  input  logic [PART_BITS-1:0]   request_part,
  input  logic [WAYS-1:0]        request_ways,
  input  logic                   request_retag,
  input  logic [ENTRY_BITS-1:0]  request_entry,
  input  logic                   request_first_beat,
  input  logic                   request_two_beats,
  input  logic                   data_valid,
  input  logic                   data_fill,
  input  logic [BUFFER_BITS-1:0] data_buffer,
  input  logic                   data_beat,
  input  logic [1:0]             data_resp,
  input  logic                   grant_valid,
  input  logic [BUFFER_BITS-1:0] grant_buffer,
  input  logic                   bresp_valid,
  input  logic [BUFFER_BITS-1:0] bresp_buffer,
  input  logic [1:0]             bresp_resp,

  // tag path
  output logic [FILL_EVICT_ENTRIES-1:0] pending_valid,
  output logic [SET_BITS-1:0]    pending_set [FILL_EVICT_ENTRIES],
  output logic [3:0]             pending_way [FILL_EVICT_ENTRIES],
  output logic [TAG_BITS-1:0]    pending_tag [FILL_EVICT_ENTRIES],
  input  logic [WAYS-1:0]        pending_ways,
  output logic [WAYS-1:0]        candidate_ways,
  input  logic [WAYS-1:0]        hit_way,
  input  logic                   hit_dirty,
  input  logic [WAYS-1:0]        victim_way,
  input  logic                   victim_found,
  input  logic                   victim_valid,
  input  logic                   victim_dirty,
  input  logic [TAG_BITS-1:0]    victim_tag,
  input  logic [PART_BITS-1:0]   victim_part,
  input  logic                   correctable_error,
  input  logic                   uncorrectable_error,
  input  logic [3:0]             error_way,
  input  logic [FILL_EVICT_ENTRIES-1:0] forward_job,
  output logic                   rmw_request,
  output logic                   rmw_install,
  output logic                   rmw_mark_dirty,
  output logic                   rmw_sweep,
  output logic [SET_BITS-1:0]    rmw_set,
  output logic [3:0]             rmw_way,
  output logic [TAG_BITS-1:0]    rmw_tag,
  output logic [PART_BITS-1:0]   rmw_part,
  output logic                   rmw_dirty,
  output logic [WAYS-1:0]        rmw_ways,
  output logic [WAYS-1:0]        rmw_scan_ways,
  output logic                   rmw_retag,
  input  logic                   rmw_accept,
  input  logic                   rmw_complete,
  input  logic                   scan_found,
  input  logic                   scan_more,
  input  logic [3:0]             scan_way,
  input  logic [TAG_BITS-1:0]    scan_tag,
  input  logic [PART_BITS-1:0]   scan_part,

  // PLRU update
  output logic                   touch_valid,
  output logic [SET_BITS-1:0]    touch_set,
  output logic [WAYS-1:0]        touch_way,

  // data path
  output logic                   access_valid,
  output logic                   access_write,
  output logic                   access_buffer,
  output logic [WAYS-1:0]        access_way,
  output logic [WAYS/2-1:0]      access_pairs,
  output logic                   access_odd,
  output logic [SET_BITS-1:0]    access_set,
  output logic                   access_beat,
  output logic [BUFFER_BITS-1:0] access_fill,
  output logic                   access_to_output,
  output logic                   access_to_evict,
  output logic [BUFFER_BITS-1:0] access_evict,
  output logic                   access_slverr,
  output logic                   prepare_valid,
  output logic [BUFFER_BITS-1:0] prepare_fill,
  output logic [BUFFER_BITS-1:0] prepare_evict,
  output logic                   prepare_beat,
  output logic                   prepare_merge,
  output logic                   capture_valid,
  input  logic                   fill_port_busy,
  input  logic                   evict_port_busy,
  input  logic                   evict_write_valid,
  input  logic [BUFFER_BITS-1:0] evict_write_entry,
  input  logic                   evict_write_beat,
  input  logic                   evict_write_uncorrectable,
  input  logic                   data_error_valid,
  input  logic [SET_BITS-1:0]    data_error_set,
  input  logic [3:0]             data_error_way,

  // fill entry writes
  output logic                   fill_write_valid,
  output logic [BUFFER_BITS-1:0] fill_write_entry,
  output logic                   fill_write_beat,
  output logic                   fill_write_memory,
  output logic                   fill_clear_valid,
  output logic [BUFFER_BITS-1:0] fill_clear_entry,
  input  logic [2*STRB_BITS-1:0] fill_strobes [FILL_EVICT_ENTRIES],
  input  logic [2*STRB_BITS-1:0] fill_strobes_next [FILL_EVICT_ENTRIES],

  // status to the hub
  output logic                   sts_hold,
  output logic                   sts_miss_valid,
  output logic [ENTRY_BITS-1:0]  sts_miss_entry,
  output logic                   sts_done_valid,
  output logic [ENTRY_BITS-1:0]  sts_done_entry,
  output logic [1:0]             sts_done_resp,
  output logic                   sts_mreq_valid,
  output logic                   sts_mreq_write,
  output logic [BUFFER_BITS-1:0] sts_mreq_buffer,
  output logic [TAG_BITS-1:0]    sts_mreq_tag,
  output logic [SET_BITS-1:0]    sts_mreq_set,
  output logic                   sts_mreq_first_beat,
  output logic [PART_BITS-1:0]   sts_mreq_part,
  output logic [ENTRY_BITS-1:0]  sts_mreq_entry,
  output logic [1:0]             sts_fill_free,
  output logic [1:0]             sts_evict_free,
  output logic                   sts_error_valid,
  output logic [1:0]             sts_error_kind,
  output logic [SET_BITS-1:0]    sts_error_set,
  output logic [3:0]             sts_error_way
);

  localparam int E = FILL_EVICT_ENTRIES;

  // Background work that has waited this many cycles for an SRAM slot holds
  // the hub off the bank. Hits at one every two cycles can take every data
  // slot, and the hold reaches the hub's accept stage four cycles later.
  localparam int HOLD_CYCLES = 16;

  // cycles an installed line's fill entry stays after the row write, so that
  // a lookup which took the line from the entry can still read it
  localparam logic [1:0] LINGER_CYCLES = 2'd3;

  localparam logic [ENTRY_BITS-1:0] NO_ENTRY = '1;

  // Walk steps and their writebacks answer with their own codes, which the
  // hub does not read as AXI responses.
  localparam logic [1:0] RESP_WALK_COPIED = 2'b01;
  localparam logic [1:0] RESP_WALK_LEFT = 2'b11;
  localparam logic [1:0] RESP_WALK_WRITTEN = 2'b10;

  typedef enum logic [3:0] {
    JOB_IDLE,
    JOB_LOOKUP,
    JOB_MEMORY,
    JOB_FILL,
    JOB_OLD_BEATS,
    JOB_ORDER,
    JOB_WRITE,
    JOB_TAG,
    JOB_COPY,
    JOB_COPY_WAIT,
    JOB_SCAN,
    JOB_READ,
    JOB_READ_WAIT,
    JOB_DONE,
    JOB_LINGER
  } job_phase_t;

  typedef enum logic [2:0] {
    KIND_READ_MISS,
    KIND_WRITE_HIT,
    KIND_WRITE_MISS,
    KIND_WRITE_PASS,
    KIND_SCRUB,
    KIND_WALK
  } job_kind_t;

  typedef struct packed {
    job_phase_t             phase;
    job_kind_t              kind;
    logic [SET_BITS-1:0]    set;
    logic [TAG_BITS-1:0]    tag;
    logic [PART_BITS-1:0]   part;
    logic [ENTRY_BITS-1:0]  entry;
    logic [3:0]             way;
    logic                   first_beat;
    logic [BUFFER_BITS-1:0] evict;
    logic                   install;
    logic                   scrub;
    logic                   mark_dirty;
    logic                   reply;
    logic [1:0]             response;
    logic                   beat;
    logic [1:0]             written;
    logic                   slots_known;
    logic                   write_pending;
    logic                   tag_started;
    logic [1:0]             fill_beats;
    logic [E-1:0]           predecessors;
    logic [WAYS-1:0]        sweep;
    logic                   retag;
    logic                   copy;
    logic [3:0]             line_way;
    logic [TAG_BITS-1:0]    line_tag;
    logic [PART_BITS-1:0]   line_part;
    logic [1:0]             linger;
  } job_t;

  typedef enum logic [2:0] {
    EVICT_IDLE,
    EVICT_HELD,
    EVICT_FILLING,
    EVICT_READY,
    EVICT_REQUESTED,
    EVICT_SENDING,
    EVICT_WAIT_B,
    EVICT_DONE
  } evict_state_t;

  typedef struct packed {
    evict_state_t          state;
    logic [TAG_BITS-1:0]   tag;
    logic [SET_BITS-1:0]   set;
    logic [PART_BITS-1:0]  part;
    logic [ENTRY_BITS-1:0] entry;
    logic                  passthrough;
    logic                  walk;
    logic [1:0]            response;
    logic [1:0]            landed;
    logic [E-1:0]          blocked_by;
    logic                  owned;
    logic [BUFFER_BITS-1:0] owner;
  } evict_t;

  job_t   job [E];
  job_t   job_next [E];
  evict_t evict [E];
  evict_t evict_next [E];

  // ---------------------------------------------------------------------------
  // entry allocation in B0

  logic [BUFFER_BITS-1:0] alloc_fill;
  logic [BUFFER_BITS-1:0] alloc_evict;

  always_comb begin
    alloc_fill = '0;
    alloc_evict = '0;
    for (int index = E - 1; index >= 0; index--) begin
      if (job[index].phase == JOB_IDLE)
        alloc_fill = BUFFER_BITS'(index);
      if (evict[index].state == EVICT_IDLE)
        alloc_evict = BUFFER_BITS'(index);
    end
  end

  assign fill_clear_valid = request_valid;
  assign fill_clear_entry = alloc_fill;

  // write data arrives one and two cycles after its request's B0
  logic [BUFFER_BITS-1:0] write_target;

  always_ff @(posedge clk) begin
    if (request_valid && (request_op == OP_WRITE))
      write_target <= alloc_fill;
  end

  assign fill_write_valid = data_valid;
  assign fill_write_entry = data_fill ? data_buffer : write_target;
  assign fill_write_beat = data_beat;
  assign fill_write_memory = data_fill;

  // ---------------------------------------------------------------------------
  // lookup pipeline: tag read, tag check

  typedef struct packed {
    logic [1:0]             op;
    logic [SET_BITS-1:0]    set;
    logic [TAG_BITS-1:0]    tag;
    logic [PART_BITS-1:0]   part;
    logic [WAYS-1:0]        ways;
    logic                   retag;
    logic [ENTRY_BITS-1:0]  entry;
    logic                   first_beat;
    logic                   two_beats;
    logic [BUFFER_BITS-1:0] fill;
    logic [BUFFER_BITS-1:0] evict;
  } lookup_t;

  logic    read_valid;
  logic    check_valid;
  lookup_t read_stage;
  lookup_t check_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
      check_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage.op <= request_op;
    read_stage.set <= request_set;
    read_stage.tag <= request_tag;
    read_stage.part <= request_part;
    read_stage.ways <= request_ways;
    read_stage.retag <= request_retag;
    read_stage.entry <= request_entry;
    read_stage.first_beat <= request_first_beat;
    read_stage.two_beats <= request_two_beats;
    read_stage.fill <= alloc_fill;
    read_stage.evict <= alloc_evict;
    check_stage <= read_stage;
  end

  assign candidate_ways = read_stage.ways & ~pending_ways;

  // ---------------------------------------------------------------------------
  // lookup decision, in the cycle after the tag check

  logic                   lookup;
  logic                   lookup_read;
  logic                   lookup_write;
  logic                   lookup_walk;
  logic                   hit;
  logic                   allocate;
  logic                   evict_victim;
  logic                   forward;
  logic [BUFFER_BITS-1:0] forward_entry;
  logic                   create_job;
  job_kind_t              create_kind;
  job_phase_t             create_phase;
  logic                   free_lookup_evict;
  logic                   fill_evict_line;
  logic                   slot_use;
  logic                   slot_write;
  logic                   slot_second;
  logic                   slot_to_output;
  logic [WAYS-1:0]        slot_way;
  logic                   tag_error_event;

  assign lookup = check_valid;
  assign lookup_read = lookup && (check_stage.op == OP_READ);
  assign lookup_write = lookup && (check_stage.op == OP_WRITE);
  assign lookup_walk = lookup && (check_stage.op == OP_WALK);
  assign hit = (hit_way != '0) && !uncorrectable_error;
  assign allocate = victim_found && !uncorrectable_error;
  assign evict_victim = !hit && allocate && victim_valid && victim_dirty;
  assign forward = hit && (forward_job != '0);
  assign tag_error_event = lookup && uncorrectable_error;

  always_comb begin
    forward_entry = '0;
    for (int index = 0; index < E; index++)
      if (forward_job[index])
        forward_entry = BUFFER_BITS'(index);
  end

  // Write beats go into the write register straight from B0 (capture), and a
  // write hit writes a fully strobed beat in its own slot from there, unless
  // the line is still being installed. Partial beats read the old beat in
  // the slot instead and are merged and written later.
  logic capture_last;
  logic capture_last_beat;

  assign capture_valid = data_valid && !data_fill;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_last <= 1'b0;
      capture_last_beat <= 1'b0;
    end else begin
      capture_last <= capture_valid;
      capture_last_beat <= data_beat;
    end
  end

  // The strobes of both slots are judged a cycle early, from the value that
  // the lookup's fill entry takes at the next edge. This keeps the 32-bit
  // reductions out of the cycles that drive the data SRAM pins.
  logic [STRB_BITS-1:0] read_strobes;
  logic [STRB_BITS-1:0] check_strobes;
  logic                 lookup_strobes_any;
  logic                 lookup_strobes_all;
  logic                 slot2_strobes_any;
  logic                 slot2_strobes_all;

  always_comb begin
    read_strobes = fill_strobes_next[0][STRB_BITS-1:0];
    check_strobes = fill_strobes_next[0][2*STRB_BITS-1:STRB_BITS];
    for (int index = 0; index < E; index++) begin
      if (read_stage.fill == BUFFER_BITS'(index))
        read_strobes = fill_strobes_next[index][STRB_BITS-1:0];
      if (check_stage.fill == BUFFER_BITS'(index))
        check_strobes = fill_strobes_next[index][2*STRB_BITS-1:STRB_BITS];
    end
  end

  always_ff @(posedge clk) begin
    lookup_strobes_any <= read_strobes != '0;
    lookup_strobes_all <= &read_strobes;
    slot2_strobes_any <= check_strobes != '0;
    slot2_strobes_all <= &check_strobes;
  end

  always_comb begin
    create_job = 1'b1;
    create_kind = KIND_SCRUB;
    create_phase = JOB_ORDER;
    free_lookup_evict = 1'b1;
    fill_evict_line = 1'b0;
    slot_use = 1'b0;
    slot_write = 1'b0;
    slot_second = 1'b0;
    slot_to_output = 1'b0;
    slot_way = hit_way;
    if (lookup_walk) begin
      create_kind = KIND_WALK;
      free_lookup_evict = 1'b0;
    end else if (uncorrectable_error) begin
      slot_use = lookup_read;
      slot_second = check_stage.two_beats;
      slot_to_output = 1'b1;
    end else if (lookup_read && hit) begin
      create_job = correctable_error;
      slot_use = 1'b1;
      slot_second = check_stage.two_beats;
      slot_to_output = 1'b1;
    end else if (lookup_write && hit) begin
      create_kind = KIND_WRITE_HIT;
      create_phase = JOB_OLD_BEATS;
      free_lookup_evict = 1'b0;
      slot_write = !forward && lookup_strobes_all && capture_last && !capture_last_beat;
      slot_use = slot_write || lookup_strobes_any;
      slot_second = 1'b1;
    end else if (lookup_write && !allocate) begin
      create_kind = KIND_WRITE_PASS;
      create_phase = JOB_COPY;
      free_lookup_evict = 1'b0;
    end else begin
      create_kind = lookup_read ? KIND_READ_MISS : KIND_WRITE_MISS;
      create_phase = JOB_MEMORY;
      free_lookup_evict = !evict_victim;
      fill_evict_line = evict_victim;
      slot_use = evict_victim;
      slot_second = evict_victim;
      slot_way = victim_way;
    end
  end

  // second data slot and the lookup's other registered results
  logic                   slot2_reserved;
  logic                   slot2_use;
  logic                   slot2_buffer;
  logic [WAYS-1:0]        slot2_way;
  logic [SET_BITS-1:0]    slot2_set;
  logic                   slot2_beat;
  logic [BUFFER_BITS-1:0] slot2_fill;
  logic                   slot2_to_output;
  logic [BUFFER_BITS-1:0] slot2_evict;
  logic                   slot2_slverr;
  logic                   slot2_write_hit;
  logic [BUFFER_BITS-1:0] slot2_job;
  logic                   slot2_write;
  logic                   slot2_access;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot2_reserved <= 1'b0;
      slot2_use <= 1'b0;
      touch_valid <= 1'b0;
      sts_miss_valid <= 1'b0;
      sts_miss_entry <= '0;
    end else begin
      if (lookup_read)
        sts_miss_entry <= check_stage.entry;
      slot2_reserved <= lookup;
      slot2_use <= lookup && slot_use && slot_second;
      touch_valid <= lookup && !lookup_walk && !uncorrectable_error && (hit || allocate);
      sts_miss_valid <= lookup_read && !uncorrectable_error && !hit;
    end
  end

  always_ff @(posedge clk) begin
    slot2_buffer <= forward;
    slot2_way <= slot_way;
    slot2_set <= check_stage.set;
    slot2_beat <= slot_to_output ? !check_stage.first_beat : 1'b1;
    slot2_fill <= forward_entry;
    slot2_to_output <= slot_to_output;
    slot2_evict <= check_stage.evict;
    slot2_slverr <= uncorrectable_error;
    slot2_write_hit <= lookup_write && hit;
    slot2_job <= check_stage.fill;
    touch_set <= check_stage.set;
    touch_way <= hit ? hit_way : victim_way;
  end

  assign slot2_write = slot2_write_hit && !slot2_buffer && slot2_strobes_all && capture_last && capture_last_beat;
  assign slot2_access = slot2_write_hit ? (slot2_write || slot2_strobes_any) : slot2_use;

  // ---------------------------------------------------------------------------
  // tag row updates, one job at a time

  logic                   rmw_busy;
  logic [BUFFER_BITS-1:0] rmw_owner;
  logic [E-1:0]           tag_wants;
  logic [BUFFER_BITS-1:0] tag_candidate;
  logic [SET_BITS-1:0]    rmw_set_held;

  always_comb begin
    tag_candidate = '0;
    for (int index = 0; index < E; index++) begin
      tag_wants[index] = ((job[index].phase == JOB_TAG) || (job[index].phase == JOB_SCAN))
                         && !job[index].tag_started;
    end
    for (int index = E - 1; index >= 0; index--)
      if (tag_wants[index])
        tag_candidate = BUFFER_BITS'(index);
  end

  assign rmw_request = !rmw_busy && (tag_wants != '0);

  // The operation is registered when its row read starts, so that the row
  // write two cycles later begins at registers.
  job_t candidate;

  always_comb begin
    candidate = job[0];
    for (int index = 0; index < E; index++)
      if (tag_candidate == BUFFER_BITS'(index))
        candidate = job[index];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rmw_busy <= 1'b0;
      rmw_owner <= '0;
    end else if (rmw_accept) begin
      rmw_busy <= 1'b1;
      rmw_owner <= tag_candidate;
    end else if (rmw_complete) begin
      rmw_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_accept) begin
      rmw_install <= (candidate.kind == KIND_READ_MISS && candidate.install) || (candidate.kind == KIND_WRITE_MISS);
      rmw_mark_dirty <= candidate.kind == KIND_WRITE_HIT;
      rmw_sweep <= candidate.kind == KIND_WALK;
      rmw_way <= candidate.way;
      rmw_tag <= candidate.tag;
      rmw_part <= candidate.part;
      rmw_dirty <= candidate.kind == KIND_WRITE_MISS;
      rmw_ways <= candidate.sweep;
      rmw_scan_ways <= (candidate.phase == JOB_SCAN) ? candidate.sweep : '0;
      rmw_retag <= candidate.retag;
      rmw_set_held <= candidate.set;
    end
  end

  assign rmw_set = rmw_busy ? rmw_set_held : candidate.set;

  // ---------------------------------------------------------------------------
  // data slots: the lookups' fixed slots first, then the write register, then
  // background reads and copies

  logic                   write_full;
  logic [BUFFER_BITS-1:0] write_owner;
  logic                   background_slot;
  logic                   commit;
  logic                   preempt;
  logic [E-1:0]           data_wants;
  logic [BUFFER_BITS-1:0] data_candidate;
  logic                   data_grant;
  logic [E-1:0]           prepare_wants;
  logic [BUFFER_BITS-1:0] prepare_candidate;
  logic                   prepare_pending;
  logic [BUFFER_BITS-1:0] prepare_job;
  logic                   prepare_grant;

  assign background_slot = !lookup && !(slot2_reserved && slot2_access);
  assign commit = background_slot && write_full;

  // a captured write beat takes the register from a prepared beat that has
  // not been written yet, and that beat is prepared again
  assign preempt = capture_valid && write_full && !commit;

  always_comb begin
    data_candidate = '0;
    prepare_candidate = '0;
    for (int index = 0; index < E; index++) begin
      data_wants[index] = (job[index].phase == JOB_COPY) || (job[index].phase == JOB_READ);
      prepare_wants[index] = (job[index].phase == JOB_WRITE) && !job[index].write_pending
                             && !(prepare_grant && (prepare_job == BUFFER_BITS'(index)));
    end
    for (int index = E - 1; index >= 0; index--) begin
      if (data_wants[index])
        data_candidate = BUFFER_BITS'(index);
      if (prepare_wants[index])
        prepare_candidate = BUFFER_BITS'(index);
    end
  end

  assign data_grant = background_slot && !write_full && (data_wants != '0);

  // The write register's job is chosen a cycle ahead, so that the buffer
  // reads and the merge start from registers.
  always_comb begin
    job_t writer;
    writer = job[0];
    for (int index = 0; index < E; index++)
      if (prepare_job == BUFFER_BITS'(index))
        writer = job[index];
    prepare_grant = prepare_pending && (writer.phase == JOB_WRITE) && !writer.write_pending && !fill_port_busy
                    && !(evict_port_busy && prepare_merge) && (!write_full || commit)
                    && !capture_valid;
    prepare_valid = prepare_grant;
    prepare_fill = prepare_job;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepare_pending <= 1'b0;
      prepare_job <= '0;
    end else begin
      prepare_pending <= prepare_wants != '0;
      prepare_job <= prepare_candidate;
    end
  end

  always_ff @(posedge clk) begin
    prepare_evict <= '0;
    prepare_beat <= 1'b0;
    prepare_merge <= 1'b0;
    for (int index = 0; index < E; index++) begin
      if (prepare_candidate == BUFFER_BITS'(index)) begin
        prepare_evict <= job[index].evict;
        prepare_beat <= job[index].beat;
        prepare_merge <= job[index].kind == KIND_WRITE_HIT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_full <= 1'b0;
      write_owner <= '0;
    end else if (prepare_grant) begin
      write_full <= 1'b1;
      write_owner <= prepare_job;
    end else if (commit || capture_valid) begin
      write_full <= 1'b0;
    end
  end

  // The lookup's slot at the data SRAM pins, taken per pair from the tag
  // check registers rather than through the 16-way slot mux. It gives the
  // same enables, write enable and row address as the decision above.
  localparam int PAIRS = WAYS / 2;

  logic             lookup_clean;
  logic             hit_any;
  logic             forward_any;
  logic             hit_use;
  logic             miss_use;
  logic             miss_slot;
  logic             lookup_write_slot;
  logic             lookup_beat;
  logic             lookup_odd;
  logic [PAIRS-1:0] lookup_pairs;

  assign lookup_clean = !uncorrectable_error && (check_stage.op != OP_WALK);
  assign hit_any = hit_way != '0;
  assign forward_any = forward_job != '0;
  assign hit_use = lookup_clean && !forward_any
                   && ((check_stage.op == OP_READ) || ((check_stage.op == OP_WRITE) && lookup_strobes_any));
  assign miss_use = lookup_clean && !hit_any && victim_found && victim_valid && victim_dirty;
  assign lookup_write_slot = !uncorrectable_error && (check_stage.op == OP_WRITE) && hit_any && !forward_any
                             && lookup_strobes_all && capture_last && !capture_last_beat;
  assign lookup_beat = (check_stage.op != OP_WALK) && (uncorrectable_error || ((check_stage.op == OP_READ) && hit_any))
                       && check_stage.first_beat;

  // the victim's way addresses the pair in the cases that take the victim
  assign miss_slot = lookup_clean && !(((check_stage.op == OP_READ) || (check_stage.op == OP_WRITE)) && hit_any)
                     && !((check_stage.op == OP_WRITE) && !victim_found);

  always_comb begin
    logic hit_odd;
    logic victim_odd;
    hit_odd = 1'b0;
    victim_odd = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      lookup_pairs[pair] = (hit_use && (hit_way[2*pair] || hit_way[2*pair+1]))
                           || (miss_use && (victim_way[2*pair] || victim_way[2*pair+1]));
      hit_odd |= hit_way[2*pair+1];
      victim_odd |= victim_way[2*pair+1];
    end
    lookup_odd = miss_slot ? victim_odd : hit_odd;
  end

  always_comb begin
    job_t background;
    job_t committer;
    logic slot2_odd;
    logic [PAIRS-1:0] slot2_pairs;
    background = job[0];
    committer = job[0];
    for (int index = 0; index < E; index++) begin
      if (data_candidate == BUFFER_BITS'(index))
        background = job[index];
      if (write_owner == BUFFER_BITS'(index))
        committer = job[index];
    end

    slot2_odd = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      slot2_pairs[pair] = slot2_way[2*pair] || slot2_way[2*pair+1];
      slot2_odd |= slot2_way[2*pair+1];
    end

    access_valid = 1'b0;
    access_write = 1'b0;
    access_buffer = 1'b0;
    access_way = slot_way;
    access_pairs = '0;
    access_odd = 1'b0;
    access_set = check_stage.set;
    access_beat = lookup_beat;
    access_fill = forward_entry;
    access_to_output = slot_to_output;
    access_to_evict = !slot_to_output;
    access_evict = check_stage.evict;
    access_slverr = uncorrectable_error;

    if (lookup) begin
      access_valid = slot_use;
      access_write = lookup_write_slot;
      access_buffer = forward;
      access_pairs = lookup_pairs;
      access_odd = lookup_odd;
    end else if (slot2_reserved && slot2_access) begin
      access_valid = 1'b1;
      access_write = slot2_write;
      access_buffer = slot2_buffer;
      access_way = slot2_way;
      access_pairs = (slot2_write || (!slot2_buffer && !slot2_slverr)) ? slot2_pairs : '0;
      access_odd = slot2_odd;
      access_set = slot2_set;
      access_beat = slot2_beat;
      access_fill = slot2_fill;
      access_to_output = slot2_to_output;
      access_to_evict = !slot2_to_output;
      access_evict = slot2_evict;
      access_slverr = slot2_slverr;
    end else if (commit) begin
      access_valid = 1'b1;
      access_write = 1'b1;
      access_way = WAYS'(1) << committer.way;
      access_pairs = PAIRS'(1) << committer.way[3:1];
      access_odd = committer.way[0];
      access_set = committer.set;
      access_beat = committer.beat;
    end else begin
      access_valid = data_grant;
      access_buffer = background.phase == JOB_COPY;
      access_way = WAYS'(1) << background.line_way;
      access_pairs = (data_grant && !access_buffer) ? PAIRS'(1) << background.line_way[3:1] : '0;
      access_odd = background.line_way[0];
      access_set = background.set;
      access_beat = background.beat;
      access_fill = data_candidate;
      access_to_output = 1'b0;
      access_to_evict = 1'b1;
      access_evict = background.evict;
      access_slverr = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // memory requests and completions

  logic [E-1:0]           read_wants;
  logic [E-1:0]           write_wants;
  logic [E-1:0]           read_grant;
  logic [E-1:0]           write_grant;
  logic [E-1:0]           done_job_grant;
  logic [E-1:0]           done_evict_grant;
  logic [E-1:0]           in_flight;
  logic [E-1:0]           line_busy;

  always_comb begin
    for (int index = 0; index < E; index++) begin
      in_flight[index] = (evict[index].state == EVICT_READY) || (evict[index].state == EVICT_REQUESTED)
                         || (evict[index].state == EVICT_SENDING) || (evict[index].state == EVICT_WAIT_B);
      line_busy[index] = in_flight[index] || (evict[index].state == EVICT_FILLING);
    end
  end

  // a line read waits while a writeback of the same line is on its way
  always_comb begin
    for (int index = 0; index < E; index++) begin
      logic blocked;
      logic full_line;
      blocked = 1'b0;
      for (int other = 0; other < E; other++)
        blocked |= line_busy[other] && (evict[other].tag == job[index].tag)
                   && (evict[other].set == job[index].set);
      full_line = &fill_strobes[index];
      read_wants[index] = (job[index].phase == JOB_MEMORY) && !blocked
                          && !((job[index].kind == KIND_WRITE_MISS) && full_line);
      write_wants[index] = (evict[index].state == EVICT_READY) && (evict[index].blocked_by == '0);
    end
  end

  always_comb begin
    read_grant = '0;
    write_grant = '0;
    done_job_grant = '0;
    done_evict_grant = '0;
    for (int index = E - 1; index >= 0; index--) begin
      if (read_wants[index]) begin
        read_grant = '0;
        read_grant[index] = 1'b1;
      end
      if (job[index].phase == JOB_DONE) begin
        done_job_grant = '0;
        done_job_grant[index] = 1'b1;
      end
    end
    if (read_grant == '0) begin
      for (int index = E - 1; index >= 0; index--) begin
        if (write_wants[index]) begin
          write_grant = '0;
          write_grant[index] = 1'b1;
        end
      end
    end
    if (done_job_grant == '0) begin
      for (int index = E - 1; index >= 0; index--) begin
        if (evict[index].state == EVICT_DONE) begin
          done_evict_grant = '0;
          done_evict_grant[index] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_mreq_valid <= 1'b0;
      sts_done_valid <= 1'b0;
    end else begin
      sts_mreq_valid <= (read_grant != '0) || (write_grant != '0);
      sts_done_valid <= (done_job_grant != '0) || (done_evict_grant != '0);
    end
  end

  always_ff @(posedge clk) begin
    sts_mreq_write <= read_grant == '0;
    sts_mreq_first_beat <= 1'b0;
    sts_mreq_buffer <= '0;
    sts_mreq_tag <= '0;
    sts_mreq_set <= '0;
    sts_mreq_part <= '0;
    sts_mreq_entry <= NO_ENTRY;
    for (int index = 0; index < E; index++) begin
      if (read_grant[index]) begin
        sts_mreq_buffer <= BUFFER_BITS'(index);
        sts_mreq_tag <= job[index].tag;
        sts_mreq_set <= job[index].set;
        sts_mreq_part <= job[index].part;
        if (job[index].kind == KIND_READ_MISS) begin
          sts_mreq_first_beat <= job[index].first_beat;
          sts_mreq_entry <= job[index].entry;
        end
      end
      if (write_grant[index]) begin
        sts_mreq_buffer <= BUFFER_BITS'(index);
        sts_mreq_tag <= evict[index].tag;
        sts_mreq_set <= evict[index].set;
        sts_mreq_part <= evict[index].part;
        if (evict[index].passthrough)
          sts_mreq_entry <= evict[index].entry;
      end
    end
    sts_done_entry <= '0;
    sts_done_resp <= RESP_OKAY;
    for (int index = 0; index < E; index++) begin
      if (done_job_grant[index]) begin
        sts_done_entry <= job[index].entry;
        sts_done_resp <= job[index].response;
      end
      if (done_evict_grant[index]) begin
        sts_done_entry <= evict[index].entry;
        sts_done_resp <= evict[index].walk ? RESP_WALK_WRITTEN : evict[index].response;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // jobs

  logic [E-1:0] job_busy;

  always_comb begin
    for (int index = 0; index < E; index++)
      job_busy[index] = (job[index].phase != JOB_IDLE) && (job[index].phase != JOB_LOOKUP);
  end

  always_comb begin
    for (int index = 0; index < E; index++) begin
      job_t current;
      job_t next;
      logic [STRB_BITS-1:0] strobes0;
      logic [STRB_BITS-1:0] strobes1;
      logic created;
      logic arrived;
      logic both_arrived;
      logic landed;
      logic [1:0] landed_beats;
      logic [1:0] old_reads;
      logic old_error;
      logic tag_done;
      logic committed;

      current = job[index];
      next = current;
      strobes0 = fill_strobes[index][STRB_BITS-1:0];
      strobes1 = fill_strobes[index][2*STRB_BITS-1:STRB_BITS];
      created = lookup && (check_stage.fill == BUFFER_BITS'(index));
      arrived = data_valid && data_fill && (data_buffer == BUFFER_BITS'(index));
      both_arrived = arrived && ((current.fill_beats | (2'b01 << data_beat)) == 2'b11);
      landed_beats = '0;
      for (int other = 0; other < E; other++) begin
        if (current.evict == BUFFER_BITS'(other)) begin
          landed_beats = evict[other].landed;
        end
      end
      landed = landed_beats == 2'b11;
      old_reads = {(strobes1 != '0) && !current.written[1], (strobes0 != '0) && !current.written[0]};
      tag_done = rmw_complete && rmw_busy && (rmw_owner == BUFFER_BITS'(index));
      committed = commit && (write_owner == BUFFER_BITS'(index));

      // an old beat that the write only partly covers must be readable
      old_error = evict_write_valid && evict_write_uncorrectable && (evict_write_entry == current.evict)
                  && (evict_write_beat ? ((strobes1 != '0) && !(&strobes1))
                                       : ((strobes0 != '0) && !(&strobes0)));

      next.predecessors = current.predecessors & job_busy;
      if (preempt && (write_owner == BUFFER_BITS'(index)))
        next.write_pending = 1'b0;
      if (slot2_reserved && slot2_write_hit && (slot2_job == BUFFER_BITS'(index))) begin
        next.written[1] = slot2_write;
        next.slots_known = 1'b1;
      end

      case (current.phase)
        JOB_IDLE: begin
          if (request_valid && (alloc_fill == BUFFER_BITS'(index)))
            next.phase = JOB_LOOKUP;
        end

        JOB_LOOKUP: begin
          if (created) begin
            next.phase = create_job ? create_phase : JOB_IDLE;
            next.kind = create_kind;
            next.set = check_stage.set;
            next.tag = check_stage.tag;
            next.part = check_stage.part;
            next.entry = check_stage.entry;
            next.first_beat = check_stage.first_beat;
            next.evict = check_stage.evict;
            next.sweep = check_stage.ways;
            next.retag = check_stage.retag;
            next.copy = 1'b0;
            next.fill_beats = '0;
            next.beat = 1'b0;
            next.write_pending = 1'b0;
            next.written = {1'b0, slot_write};
            next.slots_known = 1'b0;
            next.tag_started = 1'b0;
            next.linger = LINGER_CYCLES;
            next.install = allocate && !hit;
            next.way = '0;
            for (int way = 0; way < WAYS; way++)
              if ((hit ? hit_way[way] : victim_way[way]))
                next.way = 4'(way);
            next.mark_dirty = !hit_dirty || correctable_error;
            next.scrub = correctable_error || uncorrectable_error;
            next.reply = lookup_write || lookup_walk;
            next.response = (uncorrectable_error && !lookup_walk) ? RESP_SLVERR : RESP_OKAY;
            next.predecessors = '0;
            for (int other = 0; other < E; other++)
              if ((other != index) && job_busy[other] && (job[other].set == check_stage.set))
                next.predecessors[other] = 1'b1;
          end
        end

        JOB_MEMORY: begin
          if ((current.kind == KIND_WRITE_MISS) && (&fill_strobes[index]))
            next.phase = JOB_ORDER;
          else if (read_grant[index])
            next.phase = JOB_FILL;
        end

        JOB_FILL: begin
          if (arrived) begin
            next.fill_beats = current.fill_beats | (2'b01 << data_beat);
            if (data_resp != RESP_OKAY) begin
              next.install = 1'b0;
              next.response = RESP_SLVERR;
            end
          end
          if (both_arrived) begin
            if (current.kind == KIND_WRITE_MISS)
              next.phase = (next.response != RESP_OKAY) ? JOB_DONE : JOB_ORDER;
            else
              next.phase = (next.install || current.scrub) ? JOB_ORDER : JOB_IDLE;
          end
        end

        JOB_OLD_BEATS: begin
          if (old_error)
            next.response = RESP_SLVERR;
          if (current.slots_known && ((landed_beats & old_reads) == old_reads))
            next.phase = JOB_ORDER;
        end

        JOB_ORDER: begin
          if (next.predecessors == '0) begin
            case (current.kind)
              KIND_READ_MISS: next.phase = current.install ? JOB_WRITE : JOB_TAG;
              KIND_WRITE_MISS: next.phase = JOB_WRITE;
              KIND_WRITE_HIT: begin
                if (current.response != RESP_OKAY) begin
                  next.phase = JOB_DONE;
                end else if (old_reads[0]) begin
                  next.phase = JOB_WRITE;
                end else if (old_reads[1]) begin
                  next.phase = JOB_WRITE;
                  next.beat = 1'b1;
                end else begin
                  next.phase = current.mark_dirty ? JOB_TAG : JOB_DONE;
                end
              end
              KIND_WALK: next.phase = JOB_SCAN;
              default: next.phase = JOB_TAG;
            endcase
          end
        end

        JOB_WRITE: begin
          if (prepare_grant && (prepare_job == BUFFER_BITS'(index)))
            next.write_pending = 1'b1;
          if (committed) begin
            next.write_pending = 1'b0;
            if (!current.beat && ((current.kind != KIND_WRITE_HIT) || old_reads[1]))
              next.beat = 1'b1;
            else if ((current.kind != KIND_WRITE_HIT) || current.mark_dirty)
              next.phase = JOB_TAG;
            else
              next.phase = JOB_DONE;
          end
        end

        JOB_TAG: begin
          if (rmw_accept && (tag_candidate == BUFFER_BITS'(index)))
            next.tag_started = 1'b1;
          if (tag_done) begin
            next.tag_started = 1'b0;
            case (current.kind)
              KIND_READ_MISS: next.phase = current.install ? JOB_LINGER : JOB_IDLE;
              KIND_WRITE_PASS: next.phase = JOB_IDLE;
              KIND_SCRUB: next.phase = current.reply ? JOB_DONE : JOB_IDLE;
              default: next.phase = JOB_DONE;
            endcase
          end
        end

        JOB_COPY: begin
          if (data_grant && (data_candidate == BUFFER_BITS'(index))) begin
            next.beat = 1'b1;
            if (current.beat)
              next.phase = JOB_COPY_WAIT;
          end
        end

        JOB_COPY_WAIT: begin
          if (landed)
            next.phase = current.scrub ? JOB_ORDER : JOB_IDLE;
        end

        // The row is written with the chosen dirty line already invalid or
        // retagged, and the line is copied after it. Nothing else can reach
        // the set before the step is done, so the data is still there.
        JOB_SCAN: begin
          if (rmw_accept && (tag_candidate == BUFFER_BITS'(index)))
            next.tag_started = 1'b1;
          if (scan_found && rmw_busy && (rmw_owner == BUFFER_BITS'(index))) begin
            next.copy = 1'b1;
            next.response = scan_more ? RESP_WALK_LEFT : RESP_WALK_COPIED;
            next.line_way = scan_way;
            next.line_tag = scan_tag;
            next.line_part = scan_part;
          end
          if (tag_done) begin
            next.tag_started = 1'b0;
            next.beat = 1'b0;
            next.phase = current.copy ? JOB_READ : JOB_DONE;
          end
        end

        JOB_READ: begin
          if (data_grant && (data_candidate == BUFFER_BITS'(index))) begin
            next.beat = 1'b1;
            if (current.beat)
              next.phase = JOB_READ_WAIT;
          end
        end

        JOB_READ_WAIT: begin
          if (landed)
            next.phase = JOB_DONE;
        end

        JOB_DONE: begin
          if (done_job_grant[index])
            next.phase = JOB_IDLE;
        end

        default: begin
          next.linger = current.linger - 2'd1;
          if (current.linger == 2'd1)
            next.phase = JOB_IDLE;
        end
      endcase

      job_next[index] = next;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < E; index++) begin
      if (!reset_n)
        job[index].phase <= JOB_IDLE;
      else
        job[index] <= job_next[index];
    end
  end

  // The hub frees a read miss once its data is in the R buffer, so a younger
  // request on the set can look up before the install reaches the tag row.
  // The tag path shows such a line from its job, and a hit on it reads the
  // fill entry instead of the data SRAMs.
  always_comb begin
    for (int index = 0; index < E; index++) begin
      pending_valid[index] = (job[index].kind == KIND_READ_MISS) && job[index].install
                             && (job[index].phase != JOB_IDLE) && (job[index].phase != JOB_LOOKUP)
                             && (job[index].phase != JOB_LINGER);
      pending_set[index] = job[index].set;
      pending_way[index] = job[index].way;
      pending_tag[index] = job[index].tag;
    end
  end

  // ---------------------------------------------------------------------------
  // evict entries

  always_comb begin
    for (int index = 0; index < E; index++) begin
      evict_t current;
      evict_t next;
      job_t owner;
      logic owner_done;
      logic make_ready;
      logic [TAG_BITS-1:0] ready_tag;
      logic [SET_BITS-1:0] ready_set;

      current = evict[index];
      next = current;
      owner_done = 1'b0;
      make_ready = 1'b0;

      if (evict_write_valid && (evict_write_entry == BUFFER_BITS'(index)))
        next.landed = current.landed | (2'b01 << evict_write_beat);
      for (int other = 0; other < E; other++)
        if (!in_flight[other])
          next.blocked_by[other] = 1'b0;

      // the job that holds this entry; it is given back the cycle after
      // that job ends
      owner = job[0];
      for (int other = 0; other < E; other++)
        if (current.owner == BUFFER_BITS'(other))
          owner = job[other];
      owner_done = current.owned && (owner.phase == JOB_IDLE);

      case (current.state)
        EVICT_IDLE: begin
          if (request_valid && (alloc_evict == BUFFER_BITS'(index))) begin
            next.state = EVICT_HELD;
            next.landed = '0;
            next.owned = 1'b0;
          end
        end

        EVICT_HELD: begin
          if (lookup && (check_stage.evict == BUFFER_BITS'(index))) begin
            if (free_lookup_evict || fill_evict_line)
              next.state = fill_evict_line ? EVICT_FILLING : EVICT_IDLE;
            next.owned = !free_lookup_evict && !fill_evict_line;
            next.owner = check_stage.fill;
            next.tag = victim_tag;
            next.set = check_stage.set;
            next.part = victim_part;
            next.passthrough = 1'b0;
            next.walk = 1'b0;
          end else if (current.owned && (owner.phase == JOB_COPY_WAIT) && (current.landed == 2'b11)) begin
            make_ready = 1'b1;
            next.tag = owner.tag;
            next.set = owner.set;
            next.part = owner.part;
            next.entry = owner.entry;
            next.passthrough = 1'b1;
            next.walk = 1'b0;
          end else if (current.owned && (owner.phase == JOB_READ_WAIT) && (current.landed == 2'b11)) begin
            make_ready = 1'b1;
            next.tag = owner.line_tag;
            next.set = owner.set;
            next.part = owner.line_part;
            next.entry = owner.entry;
            next.passthrough = 1'b0;
            next.walk = 1'b1;
          end else if (owner_done) begin
            next.state = EVICT_IDLE;
          end
        end

        EVICT_FILLING: begin
          if (next.landed == 2'b11)
            make_ready = 1'b1;
        end

        EVICT_READY: begin
          if (write_grant[index])
            next.state = EVICT_REQUESTED;
        end

        EVICT_REQUESTED: begin
          if (grant_valid && (grant_buffer == BUFFER_BITS'(index)))
            next.state = EVICT_SENDING;
        end

        EVICT_SENDING: begin
          next.state = EVICT_WAIT_B;
        end

        EVICT_WAIT_B: begin
          if (bresp_valid && (bresp_buffer == BUFFER_BITS'(index))) begin
            next.response = bresp_resp;
            next.state = (current.passthrough || current.walk) ? EVICT_DONE : EVICT_IDLE;
          end
        end

        default: begin
          if (done_evict_grant[index])
            next.state = EVICT_IDLE;
        end
      endcase

      // A new writeback waits for older transfers of its line. The line is
      // taken from the sources that can make an entry ready, which keeps the
      // lookup's victim out of the compare.
      ready_tag = (current.state == EVICT_FILLING) ? current.tag
                  : (owner.phase == JOB_COPY_WAIT) ? owner.tag : owner.line_tag;
      ready_set = (current.state == EVICT_FILLING) ? current.set : owner.set;
      if (make_ready) begin
        next.state = EVICT_READY;
        for (int other = 0; other < E; other++)
          next.blocked_by[other] = (other != index) && in_flight[other]
                                   && (evict[other].tag == ready_tag) && (evict[other].set == ready_set);
      end

      evict_next[index] = next;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < E; index++) begin
      if (!reset_n)
        evict[index].state <= EVICT_IDLE;
      else
        evict[index] <= evict_next[index];
    end
  end

  // ---------------------------------------------------------------------------
  // entries given back to the hub

  logic [3:0] fill_returns;
  logic [3:0] evict_returns;
  logic [3:0] fill_owed;
  logic [3:0] evict_owed;
  logic [3:0] fill_total;
  logic [3:0] evict_total;
  logic [1:0] fill_sent;
  logic [1:0] evict_sent;

  always_comb begin
    fill_returns = '0;
    evict_returns = '0;
    for (int index = 0; index < E; index++) begin
      if ((job[index].phase != JOB_IDLE) && (job_next[index].phase == JOB_IDLE))
        fill_returns += 4'd1;
      if ((evict[index].state != EVICT_IDLE) && (evict_next[index].state == EVICT_IDLE))
        evict_returns += 4'd1;
    end
    fill_total = fill_owed + fill_returns;
    evict_total = evict_owed + evict_returns;
    fill_sent = (fill_total > 4'd3) ? 2'd3 : fill_total[1:0];
    evict_sent = (evict_total > 4'd3) ? 2'd3 : evict_total[1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_owed <= '0;
      evict_owed <= '0;
      sts_fill_free <= '0;
      sts_evict_free <= '0;
    end else begin
      fill_owed <= fill_total - 4'(fill_sent);
      evict_owed <= evict_total - 4'(evict_sent);
      sts_fill_free <= fill_sent;
      sts_evict_free <= evict_sent;
    end
  end

  // ---------------------------------------------------------------------------
  // error log, one report a cycle with one spare place

  logic                spare_valid;
  logic [1:0]          spare_kind;
  logic [SET_BITS-1:0] spare_set;
  logic [3:0]          spare_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_error_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      sts_error_valid <= spare_valid || tag_error_event || data_error_valid;
      spare_valid <= (spare_valid && (tag_error_event || data_error_valid))
                     || (tag_error_event && data_error_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_error_kind <= '0;
      sts_error_set <= '0;
      sts_error_way <= '0;
    end else if (spare_valid) begin
      sts_error_kind <= spare_kind;
      sts_error_set <= spare_set;
      sts_error_way <= spare_way;
    end else if (tag_error_event) begin
      sts_error_kind <= ERROR_TAG;
      sts_error_set <= check_stage.set;
      sts_error_way <= error_way;
    end else if (data_error_valid) begin
      sts_error_kind <= ERROR_DATA;
      sts_error_set <= data_error_set;
      sts_error_way <= data_error_way;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_error_event && (spare_valid || data_error_valid)) begin
      spare_kind <= spare_valid ? ERROR_TAG : ERROR_DATA;
      spare_set <= spare_valid ? check_stage.set : data_error_set;
      spare_way <= spare_valid ? error_way : data_error_way;
    end else begin
      spare_kind <= ERROR_DATA;
      spare_set <= data_error_set;
      spare_way <= data_error_way;
    end
  end

  // ---------------------------------------------------------------------------
  // what the bank needs from the hub

  logic [E-1:0] job_idle;
  logic [E-1:0] evict_idle;

  always_comb begin
    for (int index = 0; index < E; index++) begin
      job_idle[index] = job[index].phase == JOB_IDLE;
      evict_idle[index] = evict[index].state == EVICT_IDLE;
    end
  end

  // Checked only once the bank has been in reset for eight cycles. A netlist run starts from any
  // state, and the reset pipeline ahead of the bank carries a few random cycles until reset reaches it.
  logic [2:0] reset_low_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (reset_n != 1'b0) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      reset_seen <= 1'b1;
    end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || reset_seen !== 1'b1) request_valid |-> (job_idle != '0) && (evict_idle != '0))
    else $error("request without a free fill and evict entry");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || reset_seen !== 1'b1) request_valid |=> !request_valid)
    else $error("requests to one bank in consecutive cycles");

  // ---------------------------------------------------------------------------
  // hold

  logic [4:0] tag_wait;
  logic [4:0] data_wait;
  logic       data_pending;

  assign data_pending = write_full || (data_wants != '0) || (prepare_wants != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_wait <= '0;
      data_wait <= '0;
      sts_hold <= 1'b0;
    end else begin
      if (!rmw_request || rmw_accept)
        tag_wait <= '0;
      else if (tag_wait != 5'd31)
        tag_wait <= tag_wait + 5'd1;
      if (!data_pending || commit || data_grant || prepare_grant)
        data_wait <= '0;
      else if (data_wait != 5'd31)
        data_wait <= data_wait + 5'd1;
      sts_hold <= (tag_wait >= 5'(HOLD_CYCLES)) || (data_wait >= 5'(HOLD_CYCLES));
    end
  end

endmodule
