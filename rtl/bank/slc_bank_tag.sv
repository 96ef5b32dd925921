// Tag SRAMs, tag check and tag row updates of the bank.
// A lookup reads both tag SRAMs one cycle after B0, and the tag check
// registers the raw compare, a compare of each corrected entry, the corrected
// entries and their error flags. The hit way that forms the data address is
// then the raw compare, or the corrected one where an entry had a correctable
// error, chosen between registers. Every row change is a read-modify-write in
// free slots, one at a time, so that a row is never written from a stale copy,
// and the new row is registered before it is written.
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
  input  logic [WAYS-1:0]        victim_select,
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
  output logic                   scan_more,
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
    STEP_HOLD,
    STEP_WRITE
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
  // A row read leaves the row in the check registers until the next read,
  // and the new row is registered in the cycle after it (hold). The write
  // takes the next edge that no lookup reads at. A lookup that reads at the
  // end of the read cycle replaces the check registers at the end of the
  // hold cycle, so the scan result counts in the hold cycle only.
  logic row_write;

  assign rmw_accept = !init_active && !lookup_valid && (step == STEP_IDLE) && rmw_request;
  assign row_write = !init_active && !lookup_valid && (step == STEP_WRITE);
  assign rmw_complete = row_write;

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
        STEP_HOLD: step <= STEP_WRITE;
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
  logic                        check_uncorrectable_any;
  logic [WAYS-1:0]             decision_valid;
  logic [WAYS-1:0]             decision_dirty;
  logic [E-1:0]                check_forward;
  logic [WAYS-1:0]             read_uncorrectable;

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
    assign read_uncorrectable[way] = uncorrectable && !pending_ways[way];

    always_ff @(posedge clk) begin
      if (read_issued) begin
        check_data[way] <= corrected_data;
        check_bits[way] <= corrected_check;
        decision_valid[way] <= corrected_data[ENTRY_VALID];
        decision_dirty[way] <= corrected_data[ENTRY_DIRTY];
        check_correctable[way] <= correctable && !pending_ways[way];
        check_uncorrectable[way] <= read_uncorrectable[way];
        check_pending[way] <= pending_ways[way];
        check_raw_hit[way] <= pending_ways[way] ? pending_hit
                              : (entry[ENTRY_VALID] && (entry[TAG_BITS-1:0] == read_tag));
        check_corrected_hit[way] <= corrected_data[ENTRY_VALID] && (corrected_data[TAG_BITS-1:0] == read_tag);
      end
    end
  end

  // A pending hit makes its way's raw compare hit and masks its correction,
  // so the hit way always holds that way and the job's pending hit alone
  // tells a forward. The OR of the error flags is registered as well. Both
  // keep the 16-way hit out of the data SRAM enables of the next cycle.
  always_ff @(posedge clk) begin
    if (read_issued) begin
      check_forward <= pending_hit_read;
      check_uncorrectable_any <= |read_uncorrectable;
    end
  end

  // hit way and the entries the lookup needs
  // The lookup decision in the control reads the valid and dirty bits from
  // copies of their own, which leaves the originals beside the row update.
  always_comb begin
    hit_dirty = 1'b0;
    victim_valid = 1'b0;
    victim_dirty = 1'b0;
    victim_tag = '0;
    victim_part = '0;
    error_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_way[way] = check_correctable[way] ? check_corrected_hit[way] : check_raw_hit[way];
      hit_dirty |= hit_way[way] && !check_pending[way] && decision_dirty[way];
      if (victim_way[way]) begin
        victim_valid |= decision_valid[way];
        victim_dirty |= decision_dirty[way];
      end
      if (victim_select[way]) begin
        victim_tag |= check_data[way][TAG_BITS-1:0];
        victim_part |= check_data[way][ENTRY_PART_LSB+:PART_BITS];
      end
    end
    for (int way = WAYS - 1; way >= 0; way--)
      if (check_uncorrectable[way])
        error_way = 4'(way);
  end

  assign correctable_error = check_correctable != '0;
  assign forward_job = check_forward;
  assign uncorrectable_error = check_uncorrectable_any;

  // row operation, decoded per way during the row read
  // The control's registers reach all 16 ways, so the row update takes its
  // own copies, one select per way, the install entry already encoded and
  // the check bits of the new part, all loaded in the read cycle.
  logic [ENTRY_DATA_BITS-1:0]  install_data;
  logic [ENTRY_CHECK_BITS-1:0] install_check;
  logic [ENTRY_CHECK_BITS-1:0] part_check;
  logic [ENTRY_DATA_BITS-1:0]  update_install_data;
  logic [ENTRY_CHECK_BITS-1:0] update_install_check;
  logic [ENTRY_CHECK_BITS-1:0] update_part_check;
  logic [PART_BITS-1:0]        update_part;
  logic [WAYS-1:0]             update_install;
  logic [WAYS-1:0]             update_mark;
  logic [WAYS-1:0]             update_sweep;
  logic [WAYS-1:0]             update_sweep_clear;
  logic [WAYS-1:0]             update_load;
  logic [WAYS-1:0]             update_scan_ways;

  assign install_data = {rmw_part, rmw_dirty, 1'b1, rmw_tag};

  slc_secded_encode #(
    .DATA_BITS (ENTRY_DATA_BITS),
    .CHECK_BITS(ENTRY_CHECK_BITS)
  ) u_install_encode (
    .data (install_data),
    .check(install_check)
  );

  slc_secded_encode #(
    .DATA_BITS (ENTRY_DATA_BITS),
    .CHECK_BITS(ENTRY_CHECK_BITS)
  ) u_part_encode (
    .data ({rmw_part, 20'b0}),
    .check(part_check)
  );

  always_ff @(posedge clk) begin
    if (step == STEP_READ) begin
      update_install_data <= install_data;
      update_install_check <= install_check;
      update_part_check <= part_check;
      update_part <= rmw_part;
      update_scan_ways <= rmw_scan_ways;
      for (int way = 0; way < WAYS; way++) begin
        update_install[way] <= rmw_install && (rmw_way == 4'(way));
        update_mark[way] <= rmw_mark_dirty && (rmw_way == 4'(way));
        update_sweep[way] <= rmw_sweep && rmw_ways[way];
        update_sweep_clear[way] <= rmw_sweep && rmw_ways[way] && !rmw_retag;
      end
    end
  end

  // the hold cycle, one copy per way for the load of the new row
  always_ff @(posedge clk) begin
    if (!reset_n)
      update_load <= '0;
    else
      update_load <= {WAYS{step == STEP_READ}};
  end

  // new row: corrected entries, uncorrectable ones cleared, and the
  // operation's change. Part and dirty changes update the check bits through
  // the code's linearity, so a sweep takes out the old flags' share of the
  // check bits and adds the new part's.
  logic [ENTRY_CHECK_BITS-1:0] dirty_check;
  logic [511:0]                new_row;
  logic [WAYS-1:0]             scan_keep;

  slc_secded_encode #(
    .DATA_BITS (ENTRY_DATA_BITS),
    .CHECK_BITS(ENTRY_CHECK_BITS)
  ) u_dirty_encode (
    .data (ENTRY_DATA_BITS'(1) << ENTRY_DIRTY),
    .check(dirty_check)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_write
    logic [ENTRY_DATA_BITS-1:0]  base;
    logic [ENTRY_DATA_BITS-1:0]  changed;
    logic [ENTRY_CHECK_BITS-1:0] flags_check;
    logic [ENTRY_CHECK_BITS-1:0] delta_check;
    logic                        sweep;
    logic                        clear;

    assign base = check_data[way];
    assign sweep = update_sweep[way] && !scan_keep[way];
    assign clear = check_uncorrectable[way] || (sweep && update_sweep_clear[way])
                   || (update_sweep[way] && !base[ENTRY_VALID]);

    always_comb begin
      changed = base;
      if (update_mark[way])
        changed[ENTRY_DIRTY] = 1'b1;
      if (sweep) begin
        changed[ENTRY_DIRTY] = 1'b0;
        changed[ENTRY_PART_LSB+:PART_BITS] = update_part;
      end
    end

    slc_secded_encode #(
      .DATA_BITS (ENTRY_DATA_BITS),
      .CHECK_BITS(ENTRY_CHECK_BITS)
    ) u_flags_encode (
      .data ({base[23:19], 19'b0}),
      .check(flags_check)
    );

    always_comb begin
      delta_check = '0;
      if (update_mark[way] && !base[ENTRY_DIRTY])
        delta_check = dirty_check;
      if (sweep)
        delta_check = flags_check ^ update_part_check;
    end

    always_comb begin
      if (update_install[way])
        new_row[32*way+:32] = {2'b00, update_install_check, update_install_data};
      else if (clear)
        new_row[32*way+:32] = '0;
      else
        new_row[32*way+:32] = {2'b00, check_bits[way] ^ delta_check, changed};
    end
  end

  // The new row is registered in the hold cycle and drives the SRAMs' write
  // data pins directly. The register is cleared by reset and not loaded
  // during initialization, which writes invalid entries, all zero, whose
  // check bits are zero too.
  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (!reset_n)
        sram_write_data[32*way+:32] <= '0;
      else if (update_load[way])
        sram_write_data[32*way+:32] <= new_row[32*way+:32];
    end
  end

  // A sweep copies one dirty line per step, the lowest way, and leaves the
  // row's other dirty lines as they are for a later step. A retag leaves
  // the lines it has already given to the new owner alone, so that a write
  // between two steps cannot make it copy the same line over and over.
  logic [WAYS-1:0] scan_dirty;
  logic [WAYS-1:0] scan_candidates;
  logic [WAYS-1:0] scan_below;

  always_comb begin
    logic below;
    scan_way = '0;
    scan_tag = '0;
    scan_part = '0;
    below = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      logic retagged;
      retagged = update_sweep[way] && !update_sweep_clear[way]
                 && (check_data[way][ENTRY_PART_LSB+:PART_BITS] == update_part);
      scan_dirty[way] = update_scan_ways[way] && !check_uncorrectable[way]
                        && check_data[way][ENTRY_VALID] && check_data[way][ENTRY_DIRTY];
      scan_candidates[way] = scan_dirty[way] && !retagged;
      scan_below[way] = below;
      below = below || scan_candidates[way];
    end
    scan_keep = scan_dirty & ~(scan_candidates & ~scan_below);
    scan_found = (step == STEP_HOLD) && (scan_candidates != '0);
    scan_more = (step == STEP_HOLD) && ((scan_candidates & scan_below) != '0);
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (scan_candidates[way]) begin
        scan_way = 4'(way);
        scan_tag = check_data[way][TAG_BITS-1:0];
        scan_part = check_data[way][ENTRY_PART_LSB+:PART_BITS];
      end
    end
  end

endmodule
