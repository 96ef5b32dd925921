// Bank partition of the slice: 64 KB, 16 ways of 64 sets of 64-byte lines.
// Every input is registered at the pins (B0) and every output leaves from a
// register. A lookup reads the tag SRAMs at a+3, registers its tag check at
// a+4, reads its data pair at a+5 and a+6, and has its read beats in the
// output register at a+7 and a+8. All other SRAM work uses the free slots.
module slc_bank
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // requests, grants and write responses from the hub
  input  logic                   req_valid,
  input  logic [1:0]             req_op,
  input  logic [SET_BITS-1:0]    req_set,
  input  logic [TAG_BITS-1:0]    req_tag,
  input  logic [PART_BITS-1:0]   req_part,
  input  logic [WAYS-1:0]        req_ways,
  input  logic                   req_retag,
  input  logic [ENTRY_BITS-1:0]  req_entry,
  input  logic                   req_first_beat,
  input  logic                   req_two_beats,
  input  logic                   req_grant_valid,
  input  logic [BUFFER_BITS-1:0] req_grant_buffer,
  input  logic                   req_bresp_valid,
  input  logic [BUFFER_BITS-1:0] req_bresp_buffer,
  input  logic [1:0]             req_bresp_resp,

  // inbound data
  input  logic                   din_valid,
  input  logic                   din_fill,
  input  logic [BUFFER_BITS-1:0] din_buffer,
  input  logic                   din_beat,
  input  logic [1:0]             din_resp,
  input  logic [DATA_BITS-1:0]   din_data,
  input  logic [STRB_BITS-1:0]   din_strb,

  // outbound data and status
  output logic                   dout_valid,
  output logic [1:0]             dout_resp,
  output logic [DATA_BITS-1:0]   dout_data,
  output logic [STRB_BITS-1:0]   dout_strb,
  output logic                   sts_init,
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

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // B0 input register

  logic                   reset_n;
  logic                   request_valid;
  logic [1:0]             request_op;
  logic [SET_BITS-1:0]    request_set;
  logic [TAG_BITS-1:0]    request_tag;
  logic [PART_BITS-1:0]   request_part;
  logic [WAYS-1:0]        request_ways;
  logic                   request_retag;
  logic [ENTRY_BITS-1:0]  request_entry;
  logic                   request_first_beat;
  logic                   request_two_beats;
  logic                   grant_valid;
  logic [BUFFER_BITS-1:0] grant_buffer;
  logic                   bresp_valid;
  logic [BUFFER_BITS-1:0] bresp_buffer;
  logic [1:0]             bresp_resp;
  logic                   data_valid;
  logic                   data_fill;
  logic [BUFFER_BITS-1:0] data_buffer;
  logic                   data_beat;
  logic [1:0]             data_resp;
  logic [DATA_BITS-1:0]   data_in;
  logic [STRB_BITS-1:0]   strobes_in;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      grant_valid <= 1'b0;
      bresp_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
      grant_valid <= req_grant_valid;
      bresp_valid <= req_bresp_valid;
      data_valid <= din_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_op <= req_op;
    request_set <= req_set;
    request_tag <= req_tag;
    request_part <= req_part;
    request_ways <= req_ways;
    request_retag <= req_retag;
    request_entry <= req_entry;
    request_first_beat <= req_first_beat;
    request_two_beats <= req_two_beats;
    grant_buffer <= req_grant_buffer;
    bresp_buffer <= req_bresp_buffer;
    bresp_resp <= req_bresp_resp;
    data_fill <= din_fill;
    data_buffer <= din_buffer;
    data_beat <= din_beat;
    data_resp <= din_resp;
    data_in <= din_data;
    strobes_in <= din_strb;
  end

  // ---------------------------------------------------------------------------
  // units

  logic [E-1:0]           pending_valid;
  logic [SET_BITS-1:0]    pending_set [E];
  logic [3:0]             pending_way [E];
  logic [TAG_BITS-1:0]    pending_tag [E];
  logic [WAYS-1:0]        pending_ways;
  logic [WAYS-1:0]        valid_ways;
  logic [WAYS-1:0]        candidate_ways;
  logic [WAYS-1:0]        victim_way;
  logic [WAYS-1:0]        victim_select;
  logic                   victim_found;
  logic [WAYS-1:0]        hit_way;
  logic                   hit_dirty;
  logic                   victim_valid;
  logic                   victim_dirty;
  logic [TAG_BITS-1:0]    victim_tag;
  logic [PART_BITS-1:0]   victim_part;
  logic                   correctable_error;
  logic                   uncorrectable_error;
  logic [3:0]             error_way;
  logic [E-1:0]           forward_job;
  logic                   rmw_request;
  logic                   rmw_install;
  logic                   rmw_mark_dirty;
  logic                   rmw_sweep;
  logic [SET_BITS-1:0]    rmw_set;
  logic [3:0]             rmw_way;
  logic [TAG_BITS-1:0]    rmw_tag;
  logic [PART_BITS-1:0]   rmw_part;
  logic                   rmw_dirty;
  logic [WAYS-1:0]        rmw_ways;
  logic [WAYS-1:0]        rmw_scan_ways;
  logic                   rmw_retag;
  logic                   rmw_accept;
  logic                   rmw_complete;
  logic                   scan_found;
  logic                   scan_more;
  logic [3:0]             scan_way;
  logic [TAG_BITS-1:0]    scan_tag;
  logic [PART_BITS-1:0]   scan_part;
  logic                   init_active;
  logic [SET_BITS-1:0]    init_set;
  logic                   touch_valid;
  logic [SET_BITS-1:0]    touch_set;
  logic [WAYS-1:0]        touch_way;
  logic                   access_valid;
  logic                   access_write;
  logic                   access_buffer;
  logic [WAYS-1:0]        access_way;
  logic [WAYS/2-1:0]      access_pairs;
  logic                   access_odd;
  logic [SET_BITS-1:0]    access_set;
  logic                   access_beat;
  logic [BUFFER_BITS-1:0] access_fill;
  logic                   access_to_output;
  logic                   access_to_evict;
  logic [BUFFER_BITS-1:0] access_evict;
  logic                   access_slverr;
  logic                   prepare_valid;
  logic [BUFFER_BITS-1:0] prepare_fill;
  logic [BUFFER_BITS-1:0] prepare_evict;
  logic                   prepare_beat;
  logic                   prepare_merge;
  logic                   capture_valid;
  logic                   fill_port_busy;
  logic                   evict_port_busy;
  logic [BUFFER_BITS-1:0] fill_read_entry;
  logic                   fill_read_beat;
  logic [DATA_BITS-1:0]   fill_read_data;
  logic [STRB_BITS-1:0]   fill_read_strobes;
  logic [BUFFER_BITS-1:0] evict_read_entry;
  logic                   evict_read_beat;
  logic [DATA_BITS-1:0]   evict_read_data;
  logic [STRB_BITS-1:0]   evict_read_strobes;
  logic [BUFFER_BITS-1:0] prepare_read_entry;
  logic                   prepare_read_beat;
  logic [DATA_BITS-1:0]   prepare_read_data;
  logic [STRB_BITS-1:0]   prepare_read_strobes;
  logic [BUFFER_BITS-1:0] merge_read_entry;
  logic                   merge_read_beat;
  logic [DATA_BITS-1:0]   merge_read_data;
  logic                   evict_write_valid;
  logic [BUFFER_BITS-1:0] evict_write_entry;
  logic                   evict_write_beat;
  logic [DATA_BITS-1:0]   evict_write_data;
  logic [STRB_BITS-1:0]   evict_write_strobes;
  logic                   evict_write_uncorrectable;
  logic                   data_error_valid;
  logic [SET_BITS-1:0]    data_error_set;
  logic [3:0]             data_error_way;
  logic                   fill_write_valid;
  logic [BUFFER_BITS-1:0] fill_write_entry;
  logic                   fill_write_beat;
  logic                   fill_write_memory;
  logic                   fill_clear_valid;
  logic [BUFFER_BITS-1:0] fill_clear_entry;
  logic [2*STRB_BITS-1:0] fill_strobes [E];
  logic [2*STRB_BITS-1:0] fill_strobes_next [E];

  assign sts_init = init_active;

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

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || reset_seen !== 1'b1) request_valid |-> !init_active)
    else $error("request during tag initialization");

  slc_bank_tag u_tag (
    .clk                (clk),
    .reset_n            (reset_n),
    .lookup_valid       (request_valid),
    .lookup_set         (request_set),
    .lookup_tag         (request_tag),
    .pending_valid      (pending_valid),
    .pending_set        (pending_set),
    .pending_way        (pending_way),
    .pending_tag        (pending_tag),
    .pending_ways       (pending_ways),
    .valid_ways         (valid_ways),
    .victim_way         (victim_way),
    .victim_select      (victim_select),
    .hit_way            (hit_way),
    .hit_dirty          (hit_dirty),
    .victim_valid       (victim_valid),
    .victim_dirty       (victim_dirty),
    .victim_tag         (victim_tag),
    .victim_part        (victim_part),
    .correctable_error  (correctable_error),
    .uncorrectable_error(uncorrectable_error),
    .error_way          (error_way),
    .forward_job        (forward_job),
    .rmw_request        (rmw_request),
    .rmw_install        (rmw_install),
    .rmw_mark_dirty     (rmw_mark_dirty),
    .rmw_sweep          (rmw_sweep),
    .rmw_set            (rmw_set),
    .rmw_way            (rmw_way),
    .rmw_tag            (rmw_tag),
    .rmw_part           (rmw_part),
    .rmw_dirty          (rmw_dirty),
    .rmw_ways           (rmw_ways),
    .rmw_scan_ways      (rmw_scan_ways),
    .rmw_retag          (rmw_retag),
    .rmw_accept         (rmw_accept),
    .rmw_complete       (rmw_complete),
    .scan_found         (scan_found),
    .scan_more          (scan_more),
    .scan_way           (scan_way),
    .scan_tag           (scan_tag),
    .scan_part          (scan_part),
    .init_active        (init_active),
    .init_set           (init_set)
  );

  slc_bank_plru u_plru (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_set      (request_set),
    .candidate_ways(candidate_ways),
    .valid_ways    (valid_ways),
    .victim_way    (victim_way),
    .victim_select (victim_select),
    .victim_found  (victim_found),
    .touch_valid   (touch_valid),
    .touch_set     (touch_set),
    .touch_way     (touch_way),
    .clear_valid   (init_active),
    .clear_set     (init_set)
  );

  slc_bank_data u_data (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .access_valid             (access_valid),
    .access_write             (access_write),
    .access_buffer            (access_buffer),
    .access_way               (access_way),
    .access_pairs             (access_pairs),
    .access_odd               (access_odd),
    .access_set               (access_set),
    .access_beat              (access_beat),
    .access_fill              (access_fill),
    .access_to_output         (access_to_output),
    .access_to_evict          (access_to_evict),
    .access_evict             (access_evict),
    .access_slverr            (access_slverr),
    .prepare_valid            (prepare_valid),
    .prepare_fill             (prepare_fill),
    .prepare_evict            (prepare_evict),
    .prepare_beat             (prepare_beat),
    .prepare_merge            (prepare_merge),
    .capture_valid            (capture_valid),
    .capture_data             (data_in),
    .fill_port_busy           (fill_port_busy),
    .evict_port_busy          (evict_port_busy),
    .grant_valid              (grant_valid),
    .grant_buffer             (grant_buffer),
    .fill_read_entry          (fill_read_entry),
    .fill_read_beat           (fill_read_beat),
    .fill_read_data           (fill_read_data),
    .fill_read_strobes        (fill_read_strobes),
    .evict_read_entry         (evict_read_entry),
    .evict_read_beat          (evict_read_beat),
    .evict_read_data          (evict_read_data),
    .evict_read_strobes       (evict_read_strobes),
    .prepare_read_entry       (prepare_read_entry),
    .prepare_read_beat        (prepare_read_beat),
    .prepare_read_data        (prepare_read_data),
    .prepare_read_strobes     (prepare_read_strobes),
    .merge_read_entry         (merge_read_entry),
    .merge_read_beat          (merge_read_beat),
    .merge_read_data          (merge_read_data),
    .evict_write_valid        (evict_write_valid),
    .evict_write_entry        (evict_write_entry),
    .evict_write_beat         (evict_write_beat),
    .evict_write_data         (evict_write_data),
    .evict_write_strobes      (evict_write_strobes),
    .evict_write_uncorrectable(evict_write_uncorrectable),
    .error_valid              (data_error_valid),
    .error_set                (data_error_set),
    .error_way                (data_error_way),
    .dout_valid               (dout_valid),
    .dout_resp                (dout_resp),
    .dout_data                (dout_data),
    .dout_strb                (dout_strb)
  );

  slc_bank_buffers u_buffers (
    .clk                  (clk),
    .scan_en              (scan_en),
    .fill_write_valid     (fill_write_valid),
    .fill_write_entry     (fill_write_entry),
    .fill_write_beat      (fill_write_beat),
    .fill_write_memory    (fill_write_memory),
    .fill_write_data      (data_in),
    .fill_write_strobes   (strobes_in),
    .fill_clear_valid     (fill_clear_valid),
    .fill_clear_entry     (fill_clear_entry),
    .evict_write_valid    (evict_write_valid),
    .evict_write_entry    (evict_write_entry),
    .evict_write_beat     (evict_write_beat),
    .evict_write_data     (evict_write_data),
    .evict_write_strobes  (evict_write_strobes),
    .fill_read_entry      (fill_read_entry),
    .fill_read_beat       (fill_read_beat),
    .fill_read_data       (fill_read_data),
    .fill_read_strobes    (fill_read_strobes),
    .evict_read_entry     (evict_read_entry),
    .evict_read_beat      (evict_read_beat),
    .evict_read_data      (evict_read_data),
    .evict_read_strobes   (evict_read_strobes),
    .prepare_read_entry   (prepare_read_entry),
    .prepare_read_beat    (prepare_read_beat),
    .prepare_read_data    (prepare_read_data),
    .prepare_read_strobes (prepare_read_strobes),
    .merge_read_entry     (merge_read_entry),
    .merge_read_beat      (merge_read_beat),
    .merge_read_data      (merge_read_data),
    .fill_strobes         (fill_strobes),
    .fill_strobes_next    (fill_strobes_next)
  );

  slc_bank_control u_control (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .request_valid            (request_valid),
    .request_op               (request_op),
    .request_set              (request_set),
    .request_tag              (request_tag),
    .request_part             (request_part),
    .request_ways             (request_ways),
    .request_retag            (request_retag),
    .request_entry            (request_entry),
    .request_first_beat       (request_first_beat),
    .request_two_beats        (request_two_beats),
    .data_valid               (data_valid),
    .data_fill                (data_fill),
    .data_buffer              (data_buffer),
    .data_beat                (data_beat),
    .data_resp                (data_resp),
    .grant_valid              (grant_valid),
    .grant_buffer             (grant_buffer),
    .bresp_valid              (bresp_valid),
    .bresp_buffer             (bresp_buffer),
    .bresp_resp               (bresp_resp),
    .pending_valid            (pending_valid),
    .pending_set              (pending_set),
    .pending_way              (pending_way),
    .pending_tag              (pending_tag),
    .pending_ways             (pending_ways),
    .candidate_ways           (candidate_ways),
    .hit_way                  (hit_way),
    .hit_dirty                (hit_dirty),
    .victim_way               (victim_way),
    .victim_found             (victim_found),
    .victim_valid             (victim_valid),
    .victim_dirty             (victim_dirty),
    .victim_tag               (victim_tag),
    .victim_part              (victim_part),
    .correctable_error        (correctable_error),
    .uncorrectable_error      (uncorrectable_error),
    .error_way                (error_way),
    .forward_job              (forward_job),
    .rmw_request              (rmw_request),
    .rmw_install              (rmw_install),
    .rmw_mark_dirty           (rmw_mark_dirty),
    .rmw_sweep                (rmw_sweep),
    .rmw_set                  (rmw_set),
    .rmw_way                  (rmw_way),
    .rmw_tag                  (rmw_tag),
    .rmw_part                 (rmw_part),
    .rmw_dirty                (rmw_dirty),
    .rmw_ways                 (rmw_ways),
    .rmw_scan_ways            (rmw_scan_ways),
    .rmw_retag                (rmw_retag),
    .rmw_accept               (rmw_accept),
    .rmw_complete             (rmw_complete),
    .scan_found               (scan_found),
    .scan_more                (scan_more),
    .scan_way                 (scan_way),
    .scan_tag                 (scan_tag),
    .scan_part                (scan_part),
    .touch_valid              (touch_valid),
    .touch_set                (touch_set),
    .touch_way                (touch_way),
    .access_valid             (access_valid),
    .access_write             (access_write),
    .access_buffer            (access_buffer),
    .access_way               (access_way),
    .access_pairs             (access_pairs),
    .access_odd               (access_odd),
    .access_set               (access_set),
    .access_beat              (access_beat),
    .access_fill              (access_fill),
    .access_to_output         (access_to_output),
    .access_to_evict          (access_to_evict),
    .access_evict             (access_evict),
    .access_slverr            (access_slverr),
    .prepare_valid            (prepare_valid),
    .prepare_fill             (prepare_fill),
    .prepare_evict            (prepare_evict),
    .prepare_beat             (prepare_beat),
    .prepare_merge            (prepare_merge),
    .capture_valid            (capture_valid),
    .fill_port_busy           (fill_port_busy),
    .evict_port_busy          (evict_port_busy),
    .evict_write_valid        (evict_write_valid),
    .evict_write_entry        (evict_write_entry),
    .evict_write_beat         (evict_write_beat),
    .evict_write_uncorrectable(evict_write_uncorrectable),
    .data_error_valid         (data_error_valid),
    .data_error_set           (data_error_set),
    .data_error_way           (data_error_way),
    .fill_write_valid         (fill_write_valid),
    .fill_write_entry         (fill_write_entry),
    .fill_write_beat          (fill_write_beat),
    .fill_write_memory        (fill_write_memory),
    .fill_clear_valid         (fill_clear_valid),
    .fill_clear_entry         (fill_clear_entry),
    .fill_strobes             (fill_strobes),
    .fill_strobes_next        (fill_strobes_next),
    .sts_hold                 (sts_hold),
    .sts_miss_valid           (sts_miss_valid),
    .sts_miss_entry           (sts_miss_entry),
    .sts_done_valid           (sts_done_valid),
    .sts_done_entry           (sts_done_entry),
    .sts_done_resp            (sts_done_resp),
    .sts_mreq_valid           (sts_mreq_valid),
    .sts_mreq_write           (sts_mreq_write),
    .sts_mreq_buffer          (sts_mreq_buffer),
    .sts_mreq_tag             (sts_mreq_tag),
    .sts_mreq_set             (sts_mreq_set),
    .sts_mreq_first_beat      (sts_mreq_first_beat),
    .sts_mreq_part            (sts_mreq_part),
    .sts_mreq_entry           (sts_mreq_entry),
    .sts_fill_free            (sts_fill_free),
    .sts_evict_free           (sts_evict_free),
    .sts_error_valid          (sts_error_valid),
    .sts_error_kind           (sts_error_kind),
    .sts_error_set            (sts_error_set),
    .sts_error_way            (sts_error_way)
  );

endmodule
