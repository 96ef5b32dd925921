// Spine stage of one side: one register stage each way between the hub and four banks
module slc_spine
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   bank_rst_n,

  // from the hub
  input  logic [3:0]             hub_req_valid,
  input  logic [1:0]             hub_req_op,
  input  logic [SET_BITS-1:0]    hub_req_set,
  input  logic [TAG_BITS-1:0]    hub_req_tag,
  input  logic [PART_BITS-1:0]   hub_req_part,
  input  logic [WAYS-1:0]        hub_req_ways,
  input  logic                   hub_req_retag,
  input  logic [ENTRY_BITS-1:0]  hub_req_entry,
  input  logic                   hub_req_first_beat,
  input  logic                   hub_req_two_beats,
  input  logic [3:0]             hub_grant_valid,
  input  logic [BUFFER_BITS-1:0] hub_grant_buffer,
  input  logic [3:0]             hub_bresp_valid,
  input  logic [BUFFER_BITS-1:0] hub_bresp_buffer,
  input  logic [1:0]             hub_bresp_resp,
  input  logic [3:0]             hub_din_valid,
  input  logic                   hub_din_fill,
  input  logic [BUFFER_BITS-1:0] hub_din_buffer,
  input  logic                   hub_din_beat,
  input  logic [1:0]             hub_din_resp,
  input  logic [DATA_BITS-1:0]   hub_din_data,
  input  logic [STRB_BITS-1:0]   hub_din_strb,

  // to the banks, shared by the four but for the valids
  output logic [3:0]             req_valid,
  output logic [1:0]             req_op,
  output logic [SET_BITS-1:0]    req_set,
  output logic [TAG_BITS-1:0]    req_tag,
  output logic [PART_BITS-1:0]   req_part,
  output logic [WAYS-1:0]        req_ways,
  output logic                   req_retag,
  output logic [ENTRY_BITS-1:0]  req_entry,
  output logic                   req_first_beat,
  output logic                   req_two_beats,
  output logic [3:0]             req_grant_valid,
  output logic [BUFFER_BITS-1:0] req_grant_buffer,
  output logic [3:0]             req_bresp_valid,
  output logic [BUFFER_BITS-1:0] req_bresp_buffer,
  output logic [1:0]             req_bresp_resp,
  output logic [3:0]             din_valid,
  output logic                   din_fill,
  output logic [BUFFER_BITS-1:0] din_buffer,
  output logic                   din_beat,
  output logic [1:0]             din_resp,
  output logic [DATA_BITS-1:0]   din_data,
  output logic [STRB_BITS-1:0]   din_strb,

  // from the banks
  input  logic [3:0]             dout_valid,
  input  logic [1:0]             dout_resp [4],
  input  logic [DATA_BITS-1:0]   dout_data [4],
  input  logic [STRB_BITS-1:0]   dout_strb [4],
  input  logic [3:0]             sts_init,
  input  logic [3:0]             sts_hold,
  input  logic [3:0]             sts_miss_valid,
  input  logic [ENTRY_BITS-1:0]  sts_miss_entry [4],
  input  logic [3:0]             sts_done_valid,
  input  logic [ENTRY_BITS-1:0]  sts_done_entry [4],
  input  logic [1:0]             sts_done_resp [4],
  input  logic [3:0]             sts_mreq_valid,
  input  logic [3:0]             sts_mreq_write,
  input  logic [BUFFER_BITS-1:0] sts_mreq_buffer [4],
  input  logic [TAG_BITS-1:0]    sts_mreq_tag [4],
  input  logic [SET_BITS-1:0]    sts_mreq_set [4],
  input  logic [3:0]             sts_mreq_first_beat,
  input  logic [PART_BITS-1:0]   sts_mreq_part [4],
  input  logic [ENTRY_BITS-1:0]  sts_mreq_entry [4],
  input  logic [1:0]             sts_fill_free [4],
  input  logic [1:0]             sts_evict_free [4],
  input  logic [3:0]             sts_error_valid,
  input  logic [1:0]             sts_error_kind [4],
  input  logic [SET_BITS-1:0]    sts_error_set [4],
  input  logic [3:0]             sts_error_way [4],

  // to the hub
  output logic                   side_dout_valid,
  output logic [1:0]             side_dout_resp,
  output logic [DATA_BITS-1:0]   side_dout_data,
  output logic [STRB_BITS-1:0]   side_dout_strb,
  output logic [3:0]             hub_sts_init,
  output logic [3:0]             hub_sts_hold,
  output logic [3:0]             hub_sts_miss_valid,
  output logic [ENTRY_BITS-1:0]  hub_sts_miss_entry [4],
  output logic [3:0]             hub_sts_done_valid,
  output logic [ENTRY_BITS-1:0]  hub_sts_done_entry [4],
  output logic [1:0]             hub_sts_done_resp [4],
  output logic [3:0]             hub_sts_mreq_valid,
  output logic [3:0]             hub_sts_mreq_write,
  output logic [BUFFER_BITS-1:0] hub_sts_mreq_buffer [4],
  output logic [TAG_BITS-1:0]    hub_sts_mreq_tag [4],
  output logic [SET_BITS-1:0]    hub_sts_mreq_set [4],
  output logic [3:0]             hub_sts_mreq_first_beat,
  output logic [PART_BITS-1:0]   hub_sts_mreq_part [4],
  output logic [ENTRY_BITS-1:0]  hub_sts_mreq_entry [4],
  output logic [1:0]             hub_sts_fill_free [4],
  output logic [1:0]             hub_sts_evict_free [4],
  output logic [3:0]             hub_sts_error_valid,
  output logic [1:0]             hub_sts_error_kind [4],
  output logic [SET_BITS-1:0]    hub_sts_error_set [4],
  output logic [3:0]             hub_sts_error_way [4]
);

  // reset for the banks of this side
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // ------------------------------------------------------------------
  // towards the banks
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_grant_valid <= '0;
      req_bresp_valid <= '0;
      din_valid <= '0;
    end else begin
      req_valid <= hub_req_valid;
      req_grant_valid <= hub_grant_valid;
      req_bresp_valid <= hub_bresp_valid;
      din_valid <= hub_din_valid;
    end
  end

  logic request_clock;
  logic inbound_clock;

  slc_clock_gate u_request_gate (
    .clk      (clk),
    .enable   ((|hub_req_valid) || (|hub_grant_valid) || (|hub_bresp_valid)),
    .scan_en  (scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_op <= hub_req_op;
    req_set <= hub_req_set;
    req_tag <= hub_req_tag;
    req_part <= hub_req_part;
    req_ways <= hub_req_ways;
    req_retag <= hub_req_retag;
    req_entry <= hub_req_entry;
    req_first_beat <= hub_req_first_beat;
    req_two_beats <= hub_req_two_beats;
    req_grant_buffer <= hub_grant_buffer;
    req_bresp_buffer <= hub_bresp_buffer;
    req_bresp_resp <= hub_bresp_resp;
  end

  slc_clock_gate u_inbound_gate (
    .clk      (clk),
    .enable   (|hub_din_valid),
    .scan_en  (scan_en),
    .gated_clk(inbound_clock)
  );

  always_ff @(posedge inbound_clock) begin
    din_fill <= hub_din_fill;
    din_buffer <= hub_din_buffer;
    din_beat <= hub_din_beat;
    din_resp <= hub_din_resp;
    din_data <= hub_din_data;
    din_strb <= hub_din_strb;
  end

  // ------------------------------------------------------------------
  // towards the hub, the four banks' outbound beats ORed
  // ------------------------------------------------------------------

  logic [1:0]           resp_or;
  logic [DATA_BITS-1:0] data_or;
  logic [STRB_BITS-1:0] strb_or;
  logic                 outbound_clock;

  always_comb begin
    resp_or = '0;
    data_or = '0;
    strb_or = '0;
    for (int b = 0; b < 4; b++) begin
      if (dout_valid[b]) begin
        resp_or = resp_or | dout_resp[b];
      end
      data_or = data_or | dout_data[b];
      strb_or = strb_or | dout_strb[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_dout_valid <= 1'b0;
    end else begin
      side_dout_valid <= |dout_valid;
    end
  end

  slc_clock_gate u_outbound_gate (
    .clk      (clk),
    .enable   (|dout_valid),
    .scan_en  (scan_en),
    .gated_clk(outbound_clock)
  );

  always_ff @(posedge outbound_clock) begin
    side_dout_resp <= resp_or;
    side_dout_data <= data_or;
    side_dout_strb <= strb_or;
  end

  // status, kept apart for each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_sts_init <= '1;
      hub_sts_hold <= '0;
      hub_sts_miss_valid <= '0;
      hub_sts_done_valid <= '0;
      hub_sts_mreq_valid <= '0;
      hub_sts_error_valid <= '0;
      for (int b = 0; b < 4; b++) begin
        hub_sts_fill_free[b] <= '0;
        hub_sts_evict_free[b] <= '0;
      end
    end else begin
      hub_sts_init <= sts_init;
      hub_sts_hold <= sts_hold;
      hub_sts_miss_valid <= sts_miss_valid;
      hub_sts_done_valid <= sts_done_valid;
      hub_sts_mreq_valid <= sts_mreq_valid;
      hub_sts_error_valid <= sts_error_valid;
      hub_sts_fill_free <= sts_fill_free;
      hub_sts_evict_free <= sts_evict_free;
    end
  end

  always_ff @(posedge clk) begin
    hub_sts_miss_entry <= sts_miss_entry;
    hub_sts_done_entry <= sts_done_entry;
    hub_sts_done_resp <= sts_done_resp;
    hub_sts_mreq_write <= sts_mreq_write;
    hub_sts_mreq_buffer <= sts_mreq_buffer;
    hub_sts_mreq_tag <= sts_mreq_tag;
    hub_sts_mreq_set <= sts_mreq_set;
    hub_sts_mreq_first_beat <= sts_mreq_first_beat;
    hub_sts_mreq_part <= sts_mreq_part;
    hub_sts_mreq_entry <= sts_mreq_entry;
    hub_sts_error_kind <= sts_error_kind;
    hub_sts_error_set <= sts_error_set;
    hub_sts_error_way <= sts_error_way;
  end

endmodule
