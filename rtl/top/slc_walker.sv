// Walker: sweeps the ways of one command over sets 0 to 63 in all eight banks
//
// For each set the walker keeps a fill and an evict entry of every bank, claims
// the set, waits until no issued access holds it and sends one walk step to
// every bank. A bank copies at most one dirty line per step, so the walker
// releases the set when all eight have answered, waits for the responses of the
// step's writebacks and claims the set again while any bank reported lines left.
// After set 63 the command is handed off.
module slc_walker
  import slc_pkg::*;
#(
  parameter bit DEFER = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // command
  input  logic                   start,
  input  logic [ENTRY_BITS-1:0]  start_entry,
  input  logic [1:0]             start_command,
  input  logic [PART_BITS-1:0]   start_p,
  input  logic [PART_BITS-1:0]   start_q,
  input  logic [WAYS-1:0]        pending_mask [PARTITIONS],

  // the other walker
  input  logic                   other_claimed,
  input  logic                   other_claiming,
  input  logic                   other_holding,
  input  logic [SET_BITS-1:0]    other_set,

  // accept stage
  input  logic                   banks_free,
  input  logic                   set_busy,
  input  logic                   step_taken,
  input  logic [BANKS-1:0]       bank_done,
  input  logic [1:0]             bank_done_resp [BANKS],

  output logic                   idle,
  output logic                   claimed,
  output logic                   claiming,
  output logic                   holding,
  output logic                   reserve,
  output logic                   step,
  output logic [SET_BITS-1:0]    set,
  output logic [WAYS-1:0]        ways,
  output logic                   retag,
  output logic [PART_BITS-1:0]   part,
  output logic [ENTRY_BITS-1:0]  entry,
  output logic                   release_set,
  output logic                   handoff,
  output logic [1:0]             handoff_command,
  output logic [PART_BITS-1:0]   handoff_p,
  output logic [PART_BITS-1:0]   handoff_q,
  output logic                   busy,
  output logic [PART_BITS-1:0]   status_p,
  output logic [SET_BITS-1:0]    status_set
);

  localparam logic [1:0] WALK_REASSIGN = 2'd2;

  // bank answers to walk steps and to their writebacks
  localparam logic [1:0] ANSWER_WRITTEN = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    DRAIN,
    STEP,
    WAIT,
    FLUSH
  } walk_state_t;

  walk_state_t          walk_state;
  logic [1:0]           command;
  logic [PART_BITS-1:0] p;
  logic [PART_BITS-1:0] q;
  logic [BANKS-1:0]     done_seen;
  logic [BANKS-1:0]     left_seen;
  logic [BANKS-1:0]     writing;
  logic [1:0]           answer [BANKS];
  logic [BANKS-1:0]     step_done;
  logic [BANKS-1:0]     copied;
  logic [BANKS-1:0]     left;
  logic [BANKS-1:0]     written;
  logic                 reserved;
  logic                 set_free;
  logic                 may_claim;
  logic                 all_done;

  // answers of the banks, registered like the done valids in the accept stage
  always_ff @(posedge clk) begin
    answer <= bank_done_resp;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      written[b] = bank_done[b] && answer[b] == ANSWER_WRITTEN;
      step_done[b] = bank_done[b] && answer[b] != ANSWER_WRITTEN;
      copied[b] = step_done[b] && answer[b][0];
      left[b] = step_done[b] && answer[b][1];
    end
  end

  // banks with a writeback of this walk still waiting for its response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= '0;
    end else begin
      writing <= (writing | copied) & ~written;
    end
  end

  // The accept stage keeps the entries from the cycle after reserve rises,
  // so the count is trusted one cycle later. Walker 1 also gives way to a
  // walker 0 that is about to claim, because the other walker's step could
  // take the entry that a claim counts on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
    end else begin
      reserved <= reserve;
    end
  end

  assign set_free = !(other_claimed && other_set == set);
  assign may_claim = reserved && banks_free && !other_holding && !(DEFER && other_claiming);
  assign all_done = &(done_seen | step_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= IDLE;
      claimed <= 1'b0;
      set <= '0;
      done_seen <= '0;
      left_seen <= '0;
      command <= '0;
      p <= '0;
      q <= '0;
      ways <= '0;
      entry <= '0;
    end else begin
      case (walk_state)
        IDLE: begin
          if (start) begin
            walk_state <= PREPARE;
            set <= '0;
            command <= start_command;
            p <= start_p;
            q <= start_q;
            entry <= start_entry;
          end
        end
        PREPARE: begin
          // the swept ways stay in the pending mask for the whole walk
          ways <= (command == WALK_REASSIGN) ? pending_mask[q] : pending_mask[p];
          if (writing == '0 && may_claim && set_free) begin
            walk_state <= DRAIN;
            claimed <= 1'b1;
          end
        end
        DRAIN: begin
          if (!set_busy) begin
            walk_state <= STEP;
          end
        end
        STEP: begin
          if (step_taken) begin
            walk_state <= WAIT;
            done_seen <= '0;
            left_seen <= '0;
          end
        end
        WAIT: begin
          done_seen <= done_seen | step_done;
          left_seen <= left_seen | left;
          // A step that leaves lines has copied one, so the set stays free
          // at least until that writeback's response, and accesses that
          // slept on the claim issue meanwhile.
          if (all_done) begin
            claimed <= 1'b0;
            walk_state <= ((left_seen | left) != '0) ? PREPARE : FLUSH;
          end
        end
        // the set is free again, and the walker moves on once its
        // writebacks have their responses
        default: begin
          if (writing == '0) begin
            walk_state <= (set == SET_BITS'(SETS - 1)) ? IDLE : PREPARE;
            set <= set + 1'b1;
          end
        end
      endcase
    end
  end

  assign idle = walk_state == IDLE;
  assign claiming = walk_state == PREPARE && writing == '0;
  assign holding = walk_state == DRAIN || walk_state == STEP;
  assign reserve = claiming || holding || (walk_state == FLUSH && writing == '0);
  assign step = walk_state == STEP;
  assign retag = command == WALK_REASSIGN;
  assign part = (command == WALK_REASSIGN) ? q : p;
  assign release_set = walk_state == WAIT && all_done;
  assign handoff = walk_state == FLUSH && writing == '0 && set == SET_BITS'(SETS - 1);
  assign handoff_command = command;
  assign handoff_p = p;
  assign handoff_q = q;
  assign busy = !idle;
  assign status_p = busy ? p : '0;
  assign status_set = busy ? set : '0;

endmodule
