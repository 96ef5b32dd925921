// Tree pseudo-LRU state of the bank's 64 sets and the victim choice.
// Each set keeps a 15-bit tree in flops. The row is read with the tag SRAMs,
// the victim is chosen during the tag check within the allocation mask (an
// invalid way first, else the tree walk limited to the mask), and a hit or an
// allocation rewrites the row two cycles after the tag check.
module slc_bank_plru
  import slc_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // row read at the tag SRAM edge
  input  logic [SET_BITS-1:0] read_set,

  // victim choice in the tag check cycle
  input  logic [WAYS-1:0]     candidate_ways,
  input  logic [WAYS-1:0]     valid_ways,
  output logic [WAYS-1:0]     victim_way,
  output logic [WAYS-1:0]     victim_select,
  output logic                victim_found,

  // update, registered one cycle after the tag check
  input  logic                touch_valid,
  input  logic [SET_BITS-1:0] touch_set,
  input  logic [WAYS-1:0]     touch_way,

  // initialization
  input  logic                clear_valid,
  input  logic [SET_BITS-1:0] clear_set
);

  localparam int NODES = WAYS - 1;
  localparam int LEVELS = 4;

  logic [NODES-1:0] rows [SETS];
  logic [NODES-1:0] row_read;
  logic [NODES-1:0] row_check;
  logic [NODES-1:0] row_touch;
  logic [NODES-1:0] write_value;
  logic [NODES-1:0] updated_row;

  // row storage, one clock gate per set
  for (genvar set_index = 0; set_index < SETS; set_index++) begin : g_row
    logic row_clock;
    logic row_enable;
    logic [NODES-1:0] row_value;

    assign row_enable = (touch_valid && (touch_set == SET_BITS'(set_index)))
                        || (clear_valid && (clear_set == SET_BITS'(set_index)));

    slc_clock_gate u_gate (
      .clk      (clk),
      .enable   (row_enable),
      .scan_en  (scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_value <= write_value;
    end

    assign rows[set_index] = row_value;
  end

  // row pipeline to the update stage
  always_ff @(posedge clk) begin
    row_read <= rows[read_set];
    row_check <= row_read;
    row_touch <= row_check;
  end

  // victim choice
  logic [2*WAYS-2:0] has_candidate;
  logic [WAYS-1:0]   invalid_candidates;
  logic [WAYS-1:0]   first_invalid;
  logic [3:0]        tree_way;
  logic [WAYS-1:0]   tree_victim;

  always_comb begin
    int node;

    for (int way = 0; way < WAYS; way++)
      has_candidate[NODES+way] = candidate_ways[way];
    for (int index = NODES - 1; index >= 0; index--)
      has_candidate[index] = has_candidate[2*index+1] | has_candidate[2*index+2];

    node = 0;
    for (int level = 0; level < LEVELS; level++) begin
      if (row_read[node] ? has_candidate[2*node+2] : !has_candidate[2*node+1])
        node = 2 * node + 2;
      else
        node = 2 * node + 1;
    end
    tree_way = 4'(node - NODES);
  end

  assign tree_victim = WAYS'(1) << tree_way;
  assign invalid_candidates = candidate_ways & ~valid_ways;
  assign first_invalid = invalid_candidates & (~invalid_candidates + WAYS'(1));

  // The victim is registered twice: one copy for the decisions in the
  // control, one for the tag unit's selects of the victim's entry.
  always_ff @(posedge clk) begin
    victim_way <= (invalid_candidates != '0) ? first_invalid : tree_victim;
    victim_select <= (invalid_candidates != '0) ? first_invalid : tree_victim;
    victim_found <= candidate_ways != '0;
  end

  // point every node on the touched way's path away from it
  always_comb begin
    int node;
    logic [3:0] way;

    way = '0;
    for (int index = 0; index < WAYS; index++)
      if (touch_way[index])
        way = 4'(index);

    updated_row = row_touch;
    node = 0;
    for (int level = 0; level < LEVELS; level++) begin
      updated_row[node] = !way[LEVELS-1-level];
      node = 2 * node + 1 + int'(way[LEVELS-1-level]);
    end
  end

  assign write_value = clear_valid ? '0 : updated_row;

endmodule
