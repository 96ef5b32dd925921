// Walker: sweeps the ways of one command over sets 0 to 63 in all eight banks
//
// For each set the walker claims it (only when the other walker does not hold it),
// waits until no issued access holds it, sends one walk step to every bank and
// releases the set once all eight banks have reported the step done. After set 63
// it hands the command off to the partition table and the accept stage.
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
  input  logic [SET_BITS-1:0]    other_set,

  // accept stage
  input  logic                   set_busy,
  input  logic                   step_taken,
  input  logic [BANKS-1:0]       bank_done,

  output logic                   idle,
  output logic                   claimed,
  output logic                   claiming,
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

  typedef enum logic [2:0] {
    IDLE,
    CLAIM,
    DRAIN,
    STEP,
    WAIT
  } walk_state_t;

  walk_state_t          walk_state;
  logic [1:0]           command;
  logic [PART_BITS-1:0] p;
  logic [PART_BITS-1:0] q;
  logic [BANKS-1:0]     done_seen;
  logic                 set_free;
  logic                 all_done;

  // walker 1 also gives way to a claim of walker 0 in the same cycle
  assign set_free = !(other_claimed && other_set == set) && !(DEFER && other_claiming && other_set == set);
  assign all_done = &(done_seen | bank_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= IDLE;
      claimed <= 1'b0;
      set <= '0;
      done_seen <= '0;
      command <= '0;
      p <= '0;
      q <= '0;
      ways <= '0;
      entry <= '0;
    end else begin
      case (walk_state)
        IDLE: begin
          if (start) begin
            walk_state <= CLAIM;
            set <= '0;
            command <= start_command;
            p <= start_p;
            q <= start_q;
            entry <= start_entry;
          end
        end
        CLAIM: begin
          // the swept ways stay in the pending mask for the whole walk
          ways <= (command == WALK_REASSIGN) ? pending_mask[q] : pending_mask[p];
          if (set_free) begin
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
          end
        end
        default: begin
          done_seen <= done_seen | bank_done;
          if (all_done) begin
            claimed <= 1'b0;
            if (set == SET_BITS'(SETS - 1)) begin
              walk_state <= IDLE;
            end else begin
              walk_state <= CLAIM;
              set <= set + 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign idle = walk_state == IDLE;
  assign claiming = walk_state == CLAIM;
  assign reserve = walk_state == DRAIN || walk_state == STEP;
  assign step = walk_state == STEP;
  assign retag = command == WALK_REASSIGN;
  assign part = (command == WALK_REASSIGN) ? q : p;
  assign release_set = walk_state == WAIT && all_done;
  assign handoff = release_set && set == SET_BITS'(SETS - 1);
  assign handoff_command = command;
  assign handoff_p = p;
  assign handoff_q = q;
  assign busy = !idle;
  assign status_p = busy ? p : '0;
  assign status_set = busy ? set : '0;

endmodule
