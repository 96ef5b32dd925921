// Tag SRAMs, tag check and tag row updates of the bank.
// A lookup reads both tag SRAMs one cycle after B0, and the tag check
// registers the raw compare, a compare of each corrected entry, the corrected
// entries and their error flags. The hit way that forms the data address is
// then the raw compare, or the corrected one where an entry had a correctable
// error, chosen between registers. Every row change is a read-modify-write in
// free slots, one at a time, so that a row is never written from a stale copy.
module slc_bank_tag
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // lookup in B0, tag SRAM read at the next edge
  input  logic                   lookup_valid,
  input  logic [SET_BITS-1:0]    lookup_set,
  input  logic [TAG_BITS-1:0]    lookup_tag,

  // read-miss installs that the tag row does not show yet, one per job
  input  logic [FILL_EVICT_ENTRIES-1:0] pending_valid,
  input  logic [SET_BITS-1:0]    pending_set [FILL_EVICT_ENTRIES],
  input  logic [3:0]             pending_way [FILL_EVICT_ENTRIES],
  input  logic [TAG_BITS-1:0]    pending_tag [FILL_EVICT_ENTRIES],

  // to the victim choice, during the tag check cycle
  output logic [WAYS-1:0]        pending_ways,
  output logic [WAYS-1:0]        valid_ways,

  // lookup result, in the cycle after the tag check
  input  logic [WAYS-1:0]        victim_way,
  output logic [WAYS-1:0]        hit_way,
  output logic                   hit_dirty,
  output logic                   victim_valid,
  output logic                   victim_dirty,
  output logic [TAG_BITS-1:0]    victim_tag,
  output logic [PART_BITS-1:0]   victim_part,
  output logic                   correctable_error,
  output logic                   uncorrectable_error,
  output logic [3:0]             error_way,
  output logic [FILL_EVICT_ENTRIES-1:0] forward_job,

  // row read-modify-write
  input  logic                   rmw_request,
  input  logic                   rmw_install,
  input  logic                   rmw_mark_dirty,
  input  logic                   rmw_sweep,
  input  logic                   rmw_scan,
  input  logic [SET_BITS-1:0]    rmw_set,
  input  logic [3:0]             rmw_way,
  input  logic [TAG_BITS-1:0]    rmw_tag,
  input  logic [PART_BITS-1:0]   rmw_part,
  input  logic                   rmw_dirty,
  input  logic [WAYS-1:0]        rmw_ways,
  input  logic [WAYS-1:0]        rmw_scan_ways,
  input  logic                   rmw_retag,
  output logic                   rmw_accept,
  output logic                   rmw_complete,
  output logic                   scan_found,
  output logic [3:0]             scan_way,
  output logic [TAG_BITS-1:0]    scan_tag,
  output logic [PART_BITS-1:0]   scan_part,

  // initialization after reset
  output logic                   init_active,
  output logic [SET_BITS-1:0]    init_set
);

  localparam int E = FILL_EVICT_ENTRIES;
  localparam int ENTRY_DATA_BITS = 24;
  localparam int ENTRY_CHECK_BITS = 6;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_READ,
    STEP_HOLD
  } step_t;

  step_t step;

  // SRAM ports
  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [511:0] sram_write_data;
  logic [511:0] sram_read_data;
  logic         read_issued;

  slc_sram_tag u_sram0 (
    .clk         (clk),
    .chip_enable (sram_enable),
    .write_enable(sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data[255:0]),
    .read_data   (sram_read_data[255:0])
  );

  slc_sram_tag u_sram1 (
    .clk         (clk),
    .chip_enable (sram_enable),
    .write_enable(sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data[511:256]),
    .read_data   (sram_read_data[511:256])
  );

  // slot use: initialization, then the lookup's fixed slot, then the row update
  // A row read leaves the row in the check registers until the next read.
  // The hub issues at most every other cycle, so one of the two edges after
  // the read is free for the write, and the registers still hold the row then.
  logic row_write;

  assign rmw_accept = !init_active && !lookup_valid && (step == STEP_IDLE) && rmw_request;
  // A scan that finds a dirty line ends without a write. One that finds
  // none writes the swept row at once.
  assign row_write = !init_active && !lookup_valid && (step == STEP_HOLD) && !(rmw_scan && scan_found);
  assign rmw_complete = (step == STEP_HOLD) && ((rmw_scan && scan_found) || !lookup_valid);

  always_comb begin
    sram_enable = 1'b1;
    sram_write = 1'b0;
    sram_address = lookup_set;
    if (init_active) begin
      sram_write = 1'b1;
      sram_address = init_set;
    end else if (lookup_valid) begin
      sram_address = lookup_set;
    end else if (rmw_accept) begin
      sram_address = rmw_set;
    end else if (row_write) begin
      sram_write = 1'b1;
      sram_address = rmw_set;
    end else begin
      sram_enable = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= STEP_IDLE;
      read_issued <= 1'b0;
      init_active <= 1'b1;
      init_set <= '0;
    end else begin
      read_issued <= sram_enable && !sram_write;
      if (init_active) begin
        init_set <= init_set + SET_BITS'(1);
        if (init_set == SET_BITS'(SETS - 1))
          init_active <= 1'b0;
      end
      case (step)
        STEP_IDLE: if (rmw_accept) step <= STEP_READ;
        STEP_READ: step <= STEP_HOLD;
        default: if (rmw_complete) step <= STEP_IDLE;
      endcase
    end
  end

  // pending installs against the lookup, registered with the SRAM read
  logic [WAYS-1:0]   pending_way_read [E];
  logic [E-1:0]      pending_hit_read;
  logic [TAG_BITS-1:0] read_tag;

  always_ff @(posedge clk) begin
    for (int job = 0; job < E; job++) begin
      logic match;
      match = lookup_valid && pending_valid[job] && (pending_set[job] == lookup_set);
      pending_way_read[job] <= match ? (WAYS'(1) << pending_way[job]) : '0;
      pending_hit_read[job] <= match && (pending_tag[job] == lookup_tag);
    end
    read_tag <= lookup_tag;
  end

  always_comb begin
    pending_ways = '0;
    for (int job = 0; job < E; job++)
      pending_ways |= pending_way_read[job];
  end

  // tag check: decode every entry, compare it raw and corrected
  logic [ENTRY_DATA_BITS-1:0]  check_data [WAYS];
  logic [ENTRY_CHECK_BITS-1:0] check_bits [WAYS];
  logic [WAYS-1:0]             check_correctable;
  logic [WAYS-1:0]             check_uncorrectable;
  logic [WAYS-1:0]             check_raw_hit;
  logic [WAYS-1:0]             check_corrected_hit;
  logic [WAYS-1:0]             check_pending;
  logic [WAYS-1:0]             forward_way [E];

  for (genvar way = 0; way < WAYS; way++) begin : g_check
    logic [31:0]                 entry;
    logic [ENTRY_DATA_BITS-1:0]  corrected_data;
    logic [ENTRY_CHECK_BITS-1:0] corrected_check;
    logic                        correctable;
    logic                        uncorrectable;
    logic                        pending_hit;

    assign entry = sram_read_data[32*way+:32];

    slc_secded_decode #(
      .DATA_BITS (ENTRY_DATA_BITS),
      .CHECK_BITS(ENTRY_CHECK_BITS)
    ) u_decode (
      .data           (entry[ENTRY_DATA_BITS-1:0]),
      .check          (entry[ENTRY_CHECK_LSB+:ENTRY_CHECK_BITS]),
      .corrected_data (corrected_data),
      .corrected_check(corrected_check),
      .correctable    (correctable),
      .uncorrectable  (uncorrectable)
    );

    always_comb begin
      pending_hit = 1'b0;
      for (int job = 0; job < E; job++)
        pending_hit |= pending_way_read[job][way] && pending_hit_read[job];
    end

    assign valid_ways[way] = pending_ways[way] || entry[ENTRY_VALID];

    always_ff @(posedge clk) begin
      if (read_issued) begin
        check_data[way] <= corrected_data;
        check_bits[way] <= corrected_check;
        check_correctable[way] <= correctable && !pending_ways[way];
        check_uncorrectable[way] <= uncorrectable && !pending_ways[way];
        check_pending[way] <= pending_ways[way];
        check_raw_hit[way] <= pending_ways[way] ? pending_hit
                              : (entry[ENTRY_VALID] && (entry[TAG_BITS-1:0] == read_tag));
        check_corrected_hit[way] <= corrected_data[ENTRY_VALID] && (corrected_data[TAG_BITS-1:0] == read_tag);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      for (int job = 0; job < E; job++)
        forward_way[job] <= pending_hit_read[job] ? pending_way_read[job] : '0;
    end
  end

  // hit way and the entries the lookup needs
  always_comb begin
    hit_dirty = 1'b0;
    victim_valid = 1'b0;
    victim_dirty = 1'b0;
    victim_tag = '0;
    victim_part = '0;
    error_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_way[way] = check_correctable[way] ? check_corrected_hit[way] : check_raw_hit[way];
      hit_dirty |= hit_way[way] && !check_pending[way] && check_data[way][ENTRY_DIRTY];
      if (victim_way[way]) begin
        victim_valid |= check_data[way][ENTRY_VALID];
        victim_dirty |= check_data[way][ENTRY_DIRTY];
        victim_tag |= check_data[way][TAG_BITS-1:0];
        victim_part |= check_data[way][ENTRY_PART_LSB+:PART_BITS];
      end
    end
    for (int way = WAYS - 1; way >= 0; way--)
      if (check_uncorrectable[way])
        error_way = 4'(way);
    for (int job = 0; job < E; job++)
      forward_job[job] = (hit_way & forward_way[job]) != '0;
  end

  assign correctable_error = check_correctable != '0;
  assign uncorrectable_error = check_uncorrectable != '0;

  // new entry of an install
  logic [ENTRY_DATA_BITS-1:0]  install_data;
  logic [ENTRY_CHECK_BITS-1:0] install_check;

  assign install_data = {rmw_part, rmw_dirty, 1'b1, rmw_tag};

  slc_secded_encode #(
    .DATA_BITS (ENTRY_DATA_BITS),
    .CHECK_BITS(ENTRY_CHECK_BITS)
  ) u_install_encode (
    .data (install_data),
    .check(install_check)
  );

  // row write data: corrected entries, uncorrectable ones cleared, and the
  // operation's change; part and dirty changes update the check bits through
  // the code's linearity. Initialization writes invalid entries, all zero,
  // whose check bits are zero too.
  for (genvar way = 0; way < WAYS; way++) begin : g_write
    logic [ENTRY_DATA_BITS-1:0]  base;
    logic [ENTRY_DATA_BITS-1:0]  changed;
    logic [ENTRY_CHECK_BITS-1:0] delta_check;
    logic                        selected;
    logic                        swept;
    logic                        clear;
    logic                        install;

    assign base = check_data[way];
    assign selected = rmw_way == 4'(way);
    assign swept = rmw_sweep && rmw_ways[way];
    assign install = rmw_install && selected;
    assign clear = check_uncorrectable[way] || (swept && (!rmw_retag || !base[ENTRY_VALID]));

    always_comb begin
      changed = base;
      if (rmw_mark_dirty && selected)
        changed[ENTRY_DIRTY] = 1'b1;
      if (swept) begin
        changed[ENTRY_DIRTY] = 1'b0;
        changed[ENTRY_PART_LSB+:PART_BITS] = rmw_part;
      end
    end

    slc_secded_encode #(
      .DATA_BITS (ENTRY_DATA_BITS),
      .CHECK_BITS(ENTRY_CHECK_BITS)
    ) u_delta_encode (
      .data ({base[23:19] ^ changed[23:19], 19'b0}),
      .check(delta_check)
    );

    always_comb begin
      if (init_active)
        sram_write_data[32*way+:32] = '0;
      else if (install)
        sram_write_data[32*way+:32] = {2'b00, install_check, install_data};
      else if (clear)
        sram_write_data[32*way+:32] = '0;
      else
        sram_write_data[32*way+:32] = {2'b00, check_bits[way] ^ delta_check, changed};
    end
  end

  // next dirty line of a sweep
  logic [WAYS-1:0] scan_candidates;

  always_comb begin
    scan_found = 1'b0;
    scan_way = '0;
    scan_tag = '0;
    scan_part = '0;
    for (int way = 0; way < WAYS; way++)
      scan_candidates[way] = rmw_scan_ways[way] && !check_uncorrectable[way]
                             && check_data[way][ENTRY_VALID] && check_data[way][ENTRY_DIRTY];
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (scan_candidates[way]) begin
        scan_found = 1'b1;
        scan_way = 4'(way);
        scan_tag = check_data[way][TAG_BITS-1:0];
        scan_part = check_data[way][ENTRY_PART_LSB+:PART_BITS];
      end
    end
  end

endmodule
