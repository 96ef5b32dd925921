// Partition table: the sixteen descriptors, command legality and the configuration registers
//
// A configuration write is judged in the cycle the accept stage takes it, and a
// legal command changes the descriptors at that edge. Commands that need a walk
// finish at the walker's handoff. The error counters and the last tag error live
// here too, since they are read as configuration register 17.
module slc_partition_table
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // command from the accept stage
  input  logic                   command_valid,
  input  logic [31:0]            command_word,
  input  logic                   command_strobe_ok,
  output logic [1:0]             command_resp,
  output logic                   command_walk,
  output logic [1:0]             command_code,
  output logic [PART_BITS-1:0]   command_p,
  output logic [PART_BITS-1:0]   command_q,

  // configuration read
  input  logic                   register_read,
  input  logic [5:0]             register_number,
  output logic [63:0]            register_data,

  // walkers
  input  logic [1:0]             handoff,
  input  logic [1:0]             handoff_code [2],
  input  logic [PART_BITS-1:0]   handoff_p [2],
  input  logic [PART_BITS-1:0]   handoff_q [2],
  input  logic [1:0]             walk_busy,
  input  logic [PART_BITS-1:0]   walk_p [2],
  input  logic [SET_BITS-1:0]    walk_set [2],
  input  logic                   init_running,

  // descriptor views
  output logic [WAYS-1:0]        alloc_mask [PARTITIONS],
  output logic [WAYS-1:0]        pending_mask [PARTITIONS],
  output logic [1:0]             priority_level [PARTITIONS],

  // errors
  input  logic [BANKS-1:0]       sts_error_valid,
  input  logic [1:0]             sts_error_kind [BANKS],
  input  logic [SET_BITS-1:0]    sts_error_set [BANKS],
  input  logic [3:0]             sts_error_way [BANKS],
  input  logic [1:0]             memory_errors
);

  // walker command codes
  localparam logic [1:0] WALK_ACTIVATE = 2'd0;
  localparam logic [1:0] WALK_DEACTIVATE = 2'd1;
  localparam logic [1:0] WALK_REASSIGN = 2'd2;

  logic [WAYS-1:0]       mask [PARTITIONS];
  logic [WAYS-1:0]       pending [PARTITIONS];
  logic [1:0]            prio [PARTITIONS];
  logic [1:0]            state [PARTITIONS];
  logic [PARTITIONS-1:0] walking;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      alloc_mask[p] = (state[p] == STATE_ACTIVE) ? mask[p] : '0;
      pending_mask[p] = pending[p];
      priority_level[p] = prio[p];
    end
  end

  // ------------------------------------------------------------------
  // legality
  // ------------------------------------------------------------------

  logic [3:0]           command;
  logic [PART_BITS-1:0] p;
  logic [PART_BITS-1:0] q;
  logic [1:0]           new_priority;
  logic [WAYS-1:0]      ways;
  logic [WAYS-1:0]      taken;
  logic                 legal;

  assign command = command_word[3:0];
  assign p = command_word[7:4];
  assign q = command_word[11:8];
  assign new_priority = command_word[13:12];
  assign ways = command_word[31:16];

  always_comb begin
    taken = '0;
    for (int i = 0; i < PARTITIONS; i++) begin
      taken = taken | mask[i] | pending[i];
    end
  end

  always_comb begin
    legal = 1'b0;
    command_walk = 1'b0;
    command_code = WALK_ACTIVATE;
    case (command)
      COMMAND_ACTIVATE: begin
        legal = (state[p] == STATE_INACTIVE || state[p] == STATE_ACTIVE) && !walking[p] && ways != '0
                && (ways & taken) == '0;
        command_walk = 1'b1;
      end
      COMMAND_DEACTIVATE: begin
        legal = state[p] == STATE_ACTIVE && !walking[p];
        command_walk = 1'b1;
        command_code = WALK_DEACTIVATE;
      end
      COMMAND_REASSIGN: begin
        legal = state[p] == STATE_ACTIVE && (state[q] == STATE_INACTIVE || state[q] == STATE_ACTIVE)
                && !walking[p] && !walking[q] && q != p && ways != '0 && (ways & ~mask[p]) == '0;
        command_walk = 1'b1;
        command_code = WALK_REASSIGN;
      end
      COMMAND_PRIORITY: begin
        legal = 1'b1;
      end
      default: begin
        legal = 1'b0;
      end
    endcase
    legal = legal && command_strobe_ok;
    command_walk = command_walk && legal;
    command_resp = legal ? RESP_OKAY : RESP_SLVERR;
  end

  assign command_p = p;
  assign command_q = q;

  // ------------------------------------------------------------------
  // descriptors
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PARTITIONS; i++) begin
        mask[i] <= '0;
        pending[i] <= '0;
        prio[i] <= '0;
        state[i] <= STATE_INACTIVE;
      end
      walking <= '0;
    end else begin
      // handoffs name partitions that no accepted command can touch meanwhile
      for (int k = 0; k < 2; k++) begin
        if (handoff[k]) begin
          case (handoff_code[k])
            WALK_ACTIVATE: begin
              state[handoff_p[k]] <= STATE_ACTIVE;
              mask[handoff_p[k]] <= mask[handoff_p[k]] | pending[handoff_p[k]];
              pending[handoff_p[k]] <= '0;
              walking[handoff_p[k]] <= 1'b0;
            end
            WALK_DEACTIVATE: begin
              state[handoff_p[k]] <= STATE_INACTIVE;
              mask[handoff_p[k]] <= '0;
              pending[handoff_p[k]] <= '0;
              walking[handoff_p[k]] <= 1'b0;
            end
            default: begin
              state[handoff_q[k]] <= STATE_ACTIVE;
              mask[handoff_q[k]] <= mask[handoff_q[k]] | pending[handoff_q[k]];
              pending[handoff_q[k]] <= '0;
              walking[handoff_p[k]] <= 1'b0;
              walking[handoff_q[k]] <= 1'b0;
            end
          endcase
        end
      end

      if (command_valid && legal) begin
        case (command)
          // an active partition keeps allocating in its mask while the new ways are swept
          COMMAND_ACTIVATE: begin
            if (state[p] == STATE_INACTIVE) begin
              state[p] <= STATE_ACTIVATING;
            end
            pending[p] <= ways;
            prio[p] <= new_priority;
            walking[p] <= 1'b1;
          end
          COMMAND_DEACTIVATE: begin
            state[p] <= STATE_DRAINING;
            pending[p] <= mask[p];
            mask[p] <= '0;
            walking[p] <= 1'b1;
          end
          COMMAND_REASSIGN: begin
            mask[p] <= mask[p] & ~ways;
            pending[q] <= pending[q] | ways;
            walking[p] <= 1'b1;
            walking[q] <= 1'b1;
          end
          default: begin
            prio[p] <= new_priority;
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // error log
  // ------------------------------------------------------------------

  logic [BANKS-1:0]    error_valid_q;
  logic [1:0]          error_kind_q [BANKS];
  logic [SET_BITS-1:0] error_set_q [BANKS];
  logic [3:0]          error_way_q [BANKS];
  logic [7:0]          tag_errors;
  logic [7:0]          data_errors;
  logic [7:0]          mem_errors;
  logic [2:0]          last_bank;
  logic [SET_BITS-1:0] last_set;
  logic [3:0]          last_way;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= '0;
    end else begin
      error_valid_q <= sts_error_valid;
    end
    error_kind_q <= sts_error_kind;
    error_set_q <= sts_error_set;
    error_way_q <= sts_error_way;
  end

  function automatic logic [7:0] saturate(input logic [7:0] count, input logic [3:0] add);
    logic [8:0] sum;
    sum = {1'b0, count} + 9'(add);
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  logic [3:0] tag_count;
  logic [3:0] data_count;

  always_comb begin
    tag_count = '0;
    data_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (error_valid_q[b] && error_kind_q[b] == ERROR_TAG) begin
        tag_count = tag_count + 4'd1;
      end
      if (error_valid_q[b] && error_kind_q[b] == ERROR_DATA) begin
        data_count = data_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_errors <= '0;
      data_errors <= '0;
      mem_errors <= '0;
      last_bank <= '0;
      last_set <= '0;
      last_way <= '0;
    end else begin
      tag_errors <= saturate(tag_errors, tag_count);
      data_errors <= saturate(data_errors, data_count);
      mem_errors <= saturate(mem_errors, 4'(memory_errors));
      for (int b = 0; b < BANKS; b++) begin
        if (error_valid_q[b] && error_kind_q[b] == ERROR_TAG) begin
          last_bank <= 3'(b);
          last_set <= error_set_q[b];
          last_way <= error_way_q[b];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // configuration registers
  // ------------------------------------------------------------------

  logic [63:0] value;

  always_comb begin
    value = '0;
    if (register_number < 6'(PARTITIONS)) begin
      value[15:0] = mask[register_number[PART_BITS-1:0]];
      value[31:16] = pending[register_number[PART_BITS-1:0]];
      value[33:32] = prio[register_number[PART_BITS-1:0]];
      value[35:34] = state[register_number[PART_BITS-1:0]];
    end else if (register_number == 6'(REGISTER_STATUS)) begin
      value[0] = walk_busy[0];
      value[4:1] = walk_p[0];
      value[10:5] = walk_set[0];
      value[11] = walk_busy[1];
      value[15:12] = walk_p[1];
      value[21:16] = walk_set[1];
      value[22] = init_running;
    end else if (register_number == 6'(REGISTER_ERRORS)) begin
      value[7:0] = tag_errors;
      value[15:8] = data_errors;
      value[23:16] = mem_errors;
      value[26:24] = last_bank;
      value[32:27] = last_set;
      value[36:33] = last_way;
    end
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      register_data <= value;
    end
  end

endmodule
