// Slice top: the hub, the two spine stages and the eight banks
//
// Requests enter the upstream port and are issued by the accept stage, one per
// cycle at most, to the banks through the spine stage of their side. Line reads
// and writes of the banks leave through the downstream port, and read data comes
// back to the R junction from the banks or the memory. Bank b is on the west side
// for b < 4 and on the east side otherwise.
module slc_top
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            up_slice_id,
  input  logic                  scan_en,
  input  logic [39:0]           scan_in,
  output logic [39:0]           scan_out,

  input  logic                  up_awvalid,
  output logic                  up_awready,
  input  logic [ID_BITS-1:0]    up_awid,
  input  logic [ADDR_BITS-1:0]  up_awaddr,
  input  logic [7:0]            up_awlen,
  input  logic [2:0]            up_awsize,
  input  logic [1:0]            up_awburst,
  input  logic                  up_awlock,
  input  logic [USER_BITS-1:0]  up_awuser,
  input  logic                  up_wvalid,
  output logic                  up_wready,
  input  logic [DATA_BITS-1:0]  up_wdata,
  input  logic [STRB_BITS-1:0]  up_wstrb,
  input  logic                  up_wlast,
  output logic                  up_bvalid,
  input  logic                  up_bready,
  output logic [ID_BITS-1:0]    up_bid,
  output logic [1:0]            up_bresp,
  input  logic                  up_arvalid,
  output logic                  up_arready,
  input  logic [ID_BITS-1:0]    up_arid,
  input  logic [ADDR_BITS-1:0]  up_araddr,
  input  logic [7:0]            up_arlen,
  input  logic [2:0]            up_arsize,
  input  logic [1:0]            up_arburst,
  input  logic                  up_arlock,
  input  logic [USER_BITS-1:0]  up_aruser,
  output logic                  up_rvalid,
  input  logic                  up_rready,
  output logic [ID_BITS-1:0]    up_rid,
  output logic [DATA_BITS-1:0]  up_rdata,
  output logic [1:0]            up_rresp,
  output logic                  up_rlast,

  output logic                  dn_awvalid,
  input  logic                  dn_awready,
  output logic [DN_ID_BITS-1:0] dn_awid,
  output logic [ADDR_BITS-1:0]  dn_awaddr,
  output logic [7:0]            dn_awlen,
  output logic [2:0]            dn_awsize,
  output logic [1:0]            dn_awburst,
  output logic [3:0]            dn_awqos,
  output logic                  dn_wvalid,
  input  logic                  dn_wready,
  output logic [DATA_BITS-1:0]  dn_wdata,
  output logic [STRB_BITS-1:0]  dn_wstrb,
  output logic                  dn_wlast,
  input  logic                  dn_bvalid,
  output logic                  dn_bready,
  input  logic [DN_ID_BITS-1:0] dn_bid,
  input  logic [1:0]            dn_bresp,
  output logic                  dn_arvalid,
  input  logic                  dn_arready,
  output logic [DN_ID_BITS-1:0] dn_arid,
  output logic [ADDR_BITS-1:0]  dn_araddr,
  output logic [7:0]            dn_arlen,
  output logic [2:0]            dn_arsize,
  output logic [1:0]            dn_arburst,
  output logic [3:0]            dn_arqos,
  input  logic                  dn_rvalid,
  output logic                  dn_rready,
  input  logic [DN_ID_BITS-1:0] dn_rid,
  input  logic [DATA_BITS-1:0]  dn_rdata,
  input  logic [1:0]            dn_rresp,
  input  logic                  dn_rlast
);

  localparam int LINES = 12;
  localparam int LINE_BITS = $clog2(LINES);
  localparam int ENTRY_INDEX = $clog2(TABLE_ENTRIES);

  // the hub's own scan chains are stitched after placement
  assign scan_out[39:32] = '0;

  // ------------------------------------------------------------------
  // reset
  // ------------------------------------------------------------------

  logic             port_enable;
  logic             hub_rst_n;
  logic [1:0]       side_rst_n;
  logic [1:0]       bank_rst_n;
  logic             run;
  logic             init_running;
  logic [BANKS-1:0] sts_init;

  slc_reset_control u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .sts_init    (sts_init),
    .port_enable (port_enable),
    .hub_rst_n   (hub_rst_n),
    .side_rst_n  (side_rst_n),
    .run         (run),
    .init_running(init_running)
  );

  // ------------------------------------------------------------------
  // hub nets
  // ------------------------------------------------------------------

  // request queue head
  logic                  new_valid;
  logic                  new_valid_next;
  logic                  new_write;
  logic                  new_config;
  logic                  new_error;
  logic [1:0]            new_resp;
  logic [7:0]            new_len;
  logic [ID_BITS-1:0]    new_id;
  logic [TAG_BITS-1:0]   new_tag;
  logic [SET_BITS-1:0]   new_set;
  logic [2:0]            new_bank;
  logic [PART_BITS-1:0]  new_part;
  logic                  new_first_beat;
  logic                  new_two_beats;
  logic [3:0]            new_wseq;
  logic [3:0]            new_awnum;
  logic                  new_w_complete;
  logic                  new_take;
  logic                  w_done;
  logic [3:0]            w_done_number;

  // W buffer and write beats
  logic [3:0]            wbuf_valid;
  logic [1:0]            wbuf_tag [4];
  logic                  wbuf_stored;
  logic [1:0]            command_slot;
  logic                  command_consume;
  logic [31:0]           command_word;
  logic                  command_strobe_ok;
  logic                  wsend_valid;
  logic                  wsend_side;
  logic [2:0]            wsend_bank;
  logic [1:0]            wsend_seq;
  logic                  wsend_two_beats;
  logic                  wsend_first_beat;

  // configuration
  logic                  command_valid;
  logic [1:0]            command_resp;
  logic                  command_walk;
  logic [1:0]            command_code;
  logic [PART_BITS-1:0]  command_p;
  logic [PART_BITS-1:0]  command_q;
  logic                  register_read;
  logic [5:0]            register_number;
  logic [63:0]           register_data;
  logic [WAYS-1:0]       alloc_mask [PARTITIONS];
  logic [WAYS-1:0]       pending_mask [PARTITIONS];
  logic [1:0]            priority_level [PARTITIONS];

  // walkers
  logic [1:0]            walk_claimed;
  logic [1:0]            walk_claiming;
  logic [1:0]            walk_holding;
  logic                  walk_banks_free;
  logic [SET_BITS-1:0]   walk_set [2];
  logic [1:0]            walk_step;
  logic [1:0]            walk_reserve;
  logic [WAYS-1:0]       walk_ways [2];
  logic [1:0]            walk_retag;
  logic [PART_BITS-1:0]  walk_part [2];
  logic [1:0]            walk_idle;
  logic [1:0]            walk_release;
  logic [1:0]            walk_handoff;
  logic [ENTRY_BITS-1:0] walk_entry [2];
  logic [1:0]            walk_step_taken;
  logic [1:0]            walk_set_busy;
  logic [BANKS-1:0]      walk_bank_done [2];
  logic [1:0]            walk_start;
  logic [ENTRY_BITS-1:0] walk_start_entry;
  logic [1:0]            walk_start_command;
  logic [PART_BITS-1:0]  walk_start_p;
  logic [PART_BITS-1:0]  walk_start_q;
  logic [1:0]            handoff_command [2];
  logic [PART_BITS-1:0]  handoff_p [2];
  logic [PART_BITS-1:0]  handoff_q [2];
  logic [1:0]            walk_busy;
  logic [PART_BITS-1:0]  walk_status_p [2];
  logic [SET_BITS-1:0]   walk_status_set [2];

  // requests, grants, write responses and inbound beats towards the spines
  logic [BANKS-1:0]       req_valid;
  logic [1:0]             req_op;
  logic [SET_BITS-1:0]    req_set;
  logic [TAG_BITS-1:0]    req_tag;
  logic [PART_BITS-1:0]   req_part;
  logic [WAYS-1:0]        req_ways;
  logic                   req_retag;
  logic [ENTRY_BITS-1:0]  req_entry;
  logic                   req_first_beat;
  logic                   req_two_beats;
  logic [BANKS-1:0]       req_grant_valid;
  logic [BUFFER_BITS-1:0] req_grant_buffer [2];
  logic [BANKS-1:0]       req_bresp_valid;
  logic [BUFFER_BITS-1:0] req_bresp_buffer [2];
  logic [1:0]             req_bresp_resp [2];
  logic [BANKS-1:0]       din_valid;
  logic [1:0]             din_fill;
  logic [BUFFER_BITS-1:0] din_buffer [2];
  logic [1:0]             din_beat;
  logic [1:0]             din_resp [2];
  logic [DATA_BITS-1:0]   din_data [2];
  logic [STRB_BITS-1:0]   din_strb [2];

  // outbound side buses and bank status at the hub
  logic [1:0]             side_dout_valid;
  logic [1:0]             side_dout_resp [2];
  logic [DATA_BITS-1:0]   side_dout_data [2];
  logic [STRB_BITS-1:0]   side_dout_strb [2];
  logic [BANKS-1:0]       sts_hold;
  logic [BANKS-1:0]       sts_miss_valid;
  logic [ENTRY_BITS-1:0]  sts_miss_entry [BANKS];
  logic [BANKS-1:0]       sts_done_valid;
  logic [ENTRY_BITS-1:0]  sts_done_entry [BANKS];
  logic [1:0]             sts_done_resp [BANKS];
  logic [BANKS-1:0]       sts_mreq_valid;
  logic [BANKS-1:0]       sts_mreq_write;
  logic [BUFFER_BITS-1:0] sts_mreq_buffer [BANKS];
  logic [TAG_BITS-1:0]    sts_mreq_tag [BANKS];
  logic [SET_BITS-1:0]    sts_mreq_set [BANKS];
  logic [BANKS-1:0]       sts_mreq_first_beat;
  logic [PART_BITS-1:0]   sts_mreq_part [BANKS];
  logic [ENTRY_BITS-1:0]  sts_mreq_entry [BANKS];
  logic [1:0]             sts_fill_free [BANKS];
  logic [1:0]             sts_evict_free [BANKS];
  logic [BANKS-1:0]       sts_error_valid;
  logic [1:0]             sts_error_kind [BANKS];
  logic [SET_BITS-1:0]    sts_error_set [BANKS];
  logic [3:0]             sts_error_way [BANKS];

  // line reads, read data and grants
  logic [BANKS-1:0]       fill_valid;
  logic [BUFFER_BITS-1:0] fill_buffer [BANKS];
  logic [ENTRY_BITS-1:0]  fill_entry [BANKS];
  logic [BANKS-1:0]       fill_first_beat;
  logic [1:0]             grant_free;
  logic [1:0]             write_starved;
  logic                   read_sent;
  logic [DN_ID_BITS-1:0]  read_sent_id;
  logic                   mem_push;
  logic [DN_ID_BITS-1:0]  mem_push_id;
  logic                   mem_valid;
  logic [2:0]             mem_bank;
  logic [BUFFER_BITS-1:0] mem_buffer;
  logic [1:0]             mem_resp;
  logic                   mem_last;
  logic [DATA_BITS-1:0]   mem_data;
  logic                   mem_pop;
  logic                   fill_send;
  logic                   fill_side;
  logic [2:0]             fill_bank;
  logic                   fill_beat;
  logic [1:0]             memory_errors;

  // R junction and outputs
  logic [3:0]             junction_select;
  logic                   junction_write;
  logic [LINE_BITS-1:0]   junction_line;
  logic                   junction_half;
  logic                   out_push;
  logic                   out_direct;
  logic [2*LINES-1:0]     out_read;
  logic [ID_BITS-1:0]     out_id;
  logic [1:0]             out_resp;
  logic                   out_last;
  logic [ENTRY_INDEX-1:0] out_entry;
  logic [LINE_BITS-1:0]   out_line;
  logic                   out_lined;
  logic                   out_ready;
  logic                   r_left;
  logic [ENTRY_INDEX-1:0] r_left_entry;
  logic [LINE_BITS-1:0]   r_left_line;
  logic                   r_left_lined;
  logic                   b_load;
  logic [ID_BITS-1:0]     b_id;
  logic [1:0]             b_resp;
  logic                   b_out_valid;

  // ------------------------------------------------------------------
  // upstream port
  // ------------------------------------------------------------------

  slc_upstream #(
    .LINES(LINES)
  ) u_upstream (
    .clk              (clk),
    .rst_n            (hub_rst_n),
    .run              (run),
    .port_enable      (port_enable),
    .scan_en          (scan_en),
    .slice_id         (up_slice_id),
    .up_awvalid       (up_awvalid),
    .up_awready       (up_awready),
    .up_awid          (up_awid),
    .up_awaddr        (up_awaddr),
    .up_awlen         (up_awlen),
    .up_awsize        (up_awsize),
    .up_awburst       (up_awburst),
    .up_awuser        (up_awuser),
    .up_wvalid        (up_wvalid),
    .up_wready        (up_wready),
    .up_wdata         (up_wdata),
    .up_wstrb         (up_wstrb),
    .up_wlast         (up_wlast),
    .up_bvalid        (up_bvalid),
    .up_bready        (up_bready),
    .up_bid           (up_bid),
    .up_bresp         (up_bresp),
    .up_arvalid       (up_arvalid),
    .up_arready       (up_arready),
    .up_arid          (up_arid),
    .up_araddr        (up_araddr),
    .up_arlen         (up_arlen),
    .up_arsize        (up_arsize),
    .up_arburst       (up_arburst),
    .up_aruser        (up_aruser),
    .up_rvalid        (up_rvalid),
    .up_rready        (up_rready),
    .up_rid           (up_rid),
    .up_rdata         (up_rdata),
    .up_rresp         (up_rresp),
    .up_rlast         (up_rlast),
    .new_valid        (new_valid),
    .new_valid_next   (new_valid_next),
    .new_write        (new_write),
    .new_config       (new_config),
    .new_error        (new_error),
    .new_resp         (new_resp),
    .new_len          (new_len),
    .new_id           (new_id),
    .new_tag          (new_tag),
    .new_set          (new_set),
    .new_bank         (new_bank),
    .new_part         (new_part),
    .new_first_beat   (new_first_beat),
    .new_two_beats    (new_two_beats),
    .new_wseq         (new_wseq),
    .new_awnum        (new_awnum),
    .new_w_complete   (new_w_complete),
    .new_take         (new_take),
    .w_done           (w_done),
    .w_done_number    (w_done_number),
    .wbuf_valid       (wbuf_valid),
    .wbuf_tag         (wbuf_tag),
    .wbuf_stored      (wbuf_stored),
    .command_slot     (command_slot),
    .command_consume  (command_consume),
    .command_word     (command_word),
    .command_strobe_ok(command_strobe_ok),
    .wsend_valid      (wsend_valid),
    .wsend_side       (wsend_side),
    .wsend_bank       (wsend_bank),
    .wsend_seq        (wsend_seq),
    .wsend_two_beats  (wsend_two_beats),
    .wsend_first_beat (wsend_first_beat),
    .fill_send        (fill_send),
    .fill_side        (fill_side),
    .fill_bank        (fill_bank),
    .fill_beat        (fill_beat),
    .fill_buffer      (mem_buffer),
    .fill_resp        (mem_resp),
    .fill_data        (mem_data),
    .din_valid        (din_valid),
    .din_fill         (din_fill),
    .din_buffer       (din_buffer),
    .din_beat         (din_beat),
    .din_resp         (din_resp),
    .din_data         (din_data),
    .din_strb         (din_strb),
    .side_dout_data   (side_dout_data),
    .register_data    (register_data),
    .junction_select  (junction_select),
    .junction_write   (junction_write),
    .junction_line    (junction_line),
    .junction_half    (junction_half),
    .out_push         (out_push),
    .out_direct       (out_direct),
    .out_read         (out_read),
    .out_id           (out_id),
    .out_resp         (out_resp),
    .out_last         (out_last),
    .out_entry        (out_entry),
    .out_line         (out_line),
    .out_lined        (out_lined),
    .out_ready        (out_ready),
    .r_left           (r_left),
    .r_left_entry     (r_left_entry),
    .r_left_line      (r_left_line),
    .r_left_lined     (r_left_lined),
    .b_load           (b_load),
    .b_id             (b_id),
    .b_resp           (b_resp),
    .b_out_valid      (b_out_valid)
  );

  // ------------------------------------------------------------------
  // accept stage and hazard table
  // ------------------------------------------------------------------

  slc_accept #(
    .LINES(LINES)
  ) u_accept (
    .clk               (clk),
    .rst_n             (hub_rst_n),
    .run               (run),
    .scan_en           (scan_en),
    .new_valid         (new_valid),
    .new_valid_next    (new_valid_next),
    .new_write         (new_write),
    .new_config        (new_config),
    .new_error         (new_error),
    .new_resp          (new_resp),
    .new_len           (new_len),
    .new_id            (new_id),
    .new_tag           (new_tag),
    .new_set           (new_set),
    .new_bank          (new_bank),
    .new_part          (new_part),
    .new_first_beat    (new_first_beat),
    .new_two_beats     (new_two_beats),
    .new_wseq          (new_wseq),
    .new_awnum         (new_awnum),
    .new_w_complete    (new_w_complete),
    .new_take          (new_take),
    .w_done            (w_done),
    .w_done_number     (w_done_number),
    .wbuf_valid        (wbuf_valid),
    .wbuf_tag          (wbuf_tag),
    .wbuf_stored       (wbuf_stored),
    .command_slot      (command_slot),
    .command_consume   (command_consume),
    .wsend_valid       (wsend_valid),
    .wsend_side        (wsend_side),
    .wsend_bank        (wsend_bank),
    .wsend_seq         (wsend_seq),
    .wsend_two_beats   (wsend_two_beats),
    .wsend_first_beat  (wsend_first_beat),
    .command_valid     (command_valid),
    .command_resp      (command_resp),
    .command_walk      (command_walk),
    .command_code      (command_code),
    .command_p         (command_p),
    .command_q         (command_q),
    .register_read     (register_read),
    .register_number   (register_number),
    .alloc_mask        (alloc_mask),
    .walk_claimed      (walk_claimed),
    .walk_set          (walk_set),
    .walk_step         (walk_step),
    .walk_reserve      (walk_reserve),
    .walk_ways         (walk_ways),
    .walk_retag        (walk_retag),
    .walk_part         (walk_part),
    .walk_idle         (walk_idle),
    .walk_release      (walk_release),
    .walk_handoff      (walk_handoff),
    .walk_entry        (walk_entry),
    .walk_banks_free   (walk_banks_free),
    .walk_step_taken   (walk_step_taken),
    .walk_set_busy     (walk_set_busy),
    .walk_bank_done    (walk_bank_done),
    .walk_start        (walk_start),
    .walk_start_entry  (walk_start_entry),
    .walk_start_command(walk_start_command),
    .walk_start_p      (walk_start_p),
    .walk_start_q      (walk_start_q),
    .sts_hold          (sts_hold),
    .sts_miss_valid    (sts_miss_valid),
    .sts_miss_entry    (sts_miss_entry),
    .sts_done_valid    (sts_done_valid),
    .sts_done_entry    (sts_done_entry),
    .sts_done_resp     (sts_done_resp),
    .sts_fill_free     (sts_fill_free),
    .sts_evict_free    (sts_evict_free),
    .fill_valid        (fill_valid),
    .fill_buffer       (fill_buffer),
    .fill_entry        (fill_entry),
    .fill_first_beat   (fill_first_beat),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_set           (req_set),
    .req_tag           (req_tag),
    .req_part          (req_part),
    .req_ways          (req_ways),
    .req_retag         (req_retag),
    .req_entry         (req_entry),
    .req_first_beat    (req_first_beat),
    .req_two_beats     (req_two_beats),
    .side_dout_valid   (side_dout_valid),
    .side_dout_resp    (side_dout_resp),
    .grant_free        (grant_free),
    .write_starved     (write_starved),
    .read_sent         (read_sent),
    .read_sent_id      (read_sent_id),
    .mem_push          (mem_push),
    .mem_push_id       (mem_push_id),
    .mem_valid         (mem_valid),
    .mem_bank          (mem_bank),
    .mem_resp          (mem_resp),
    .mem_last          (mem_last),
    .mem_pop           (mem_pop),
    .fill_send         (fill_send),
    .fill_side         (fill_side),
    .fill_bank         (fill_bank),
    .fill_beat         (fill_beat),
    .junction_select   (junction_select),
    .junction_write    (junction_write),
    .junction_line     (junction_line),
    .junction_half     (junction_half),
    .out_push          (out_push),
    .out_direct        (out_direct),
    .out_read          (out_read),
    .out_id            (out_id),
    .out_resp          (out_resp),
    .out_last          (out_last),
    .out_entry         (out_entry),
    .out_line          (out_line),
    .out_lined         (out_lined),
    .out_ready         (out_ready),
    .r_left            (r_left),
    .r_left_entry      (r_left_entry),
    .r_left_line       (r_left_line),
    .r_left_lined      (r_left_lined),
    .b_load            (b_load),
    .b_id              (b_id),
    .b_resp            (b_resp),
    .b_out_valid       (b_out_valid),
    .up_bready         (up_bready)
  );

  // ------------------------------------------------------------------
  // partition table and walkers
  // ------------------------------------------------------------------

  slc_partition_table u_partitions (
    .clk              (clk),
    .rst_n            (hub_rst_n),
    .command_valid    (command_valid),
    .command_word     (command_word),
    .command_strobe_ok(command_strobe_ok),
    .command_resp     (command_resp),
    .command_walk     (command_walk),
    .command_code     (command_code),
    .command_p        (command_p),
    .command_q        (command_q),
    .register_read    (register_read),
    .register_number  (register_number),
    .register_data    (register_data),
    .handoff          (walk_handoff),
    .handoff_code     (handoff_command),
    .handoff_p        (handoff_p),
    .handoff_q        (handoff_q),
    .walk_busy        (walk_busy),
    .walk_p           (walk_status_p),
    .walk_set         (walk_status_set),
    .init_running     (init_running),
    .alloc_mask       (alloc_mask),
    .pending_mask     (pending_mask),
    .priority_level   (priority_level),
    .sts_error_valid  (sts_error_valid),
    .sts_error_kind   (sts_error_kind),
    .sts_error_set    (sts_error_set),
    .sts_error_way    (sts_error_way),
    .memory_errors    (memory_errors)
  );

  for (genvar k = 0; k < 2; k++) begin : g_walker
    slc_walker #(
      .DEFER(k == 1)
    ) u_walker (
      .clk            (clk),
      .rst_n          (hub_rst_n),
      .start          (walk_start[k]),
      .start_entry    (walk_start_entry),
      .start_command  (walk_start_command),
      .start_p        (walk_start_p),
      .start_q        (walk_start_q),
      .pending_mask   (pending_mask),
      .other_claimed  (walk_claimed[1-k]),
      .other_claiming (walk_claiming[1-k]),
      .other_holding  (walk_holding[1-k]),
      .other_set      (walk_set[1-k]),
      .banks_free     (walk_banks_free),
      .set_busy       (walk_set_busy[k]),
      .step_taken     (walk_step_taken[k]),
      .bank_done      (walk_bank_done[k]),
      .bank_done_resp (sts_done_resp),
      .idle           (walk_idle[k]),
      .claimed        (walk_claimed[k]),
      .claiming       (walk_claiming[k]),
      .holding        (walk_holding[k]),
      .reserve        (walk_reserve[k]),
      .step           (walk_step[k]),
      .set            (walk_set[k]),
      .ways           (walk_ways[k]),
      .retag          (walk_retag[k]),
      .part           (walk_part[k]),
      .entry          (walk_entry[k]),
      .release_set    (walk_release[k]),
      .handoff        (walk_handoff[k]),
      .handoff_command(handoff_command[k]),
      .handoff_p      (handoff_p[k]),
      .handoff_q      (handoff_q[k]),
      .busy           (walk_busy[k]),
      .status_p       (walk_status_p[k]),
      .status_set     (walk_status_set[k])
    );
  end

  // ------------------------------------------------------------------
  // downstream port
  // ------------------------------------------------------------------

  slc_downstream u_downstream (
    .clk                (clk),
    .rst_n              (hub_rst_n),
    .run                (run),
    .port_enable        (port_enable),
    .scan_en            (scan_en),
    .slice_id           (up_slice_id),
    .dn_awvalid         (dn_awvalid),
    .dn_awready         (dn_awready),
    .dn_awid            (dn_awid),
    .dn_awaddr          (dn_awaddr),
    .dn_awlen           (dn_awlen),
    .dn_awsize          (dn_awsize),
    .dn_awburst         (dn_awburst),
    .dn_awqos           (dn_awqos),
    .dn_wvalid          (dn_wvalid),
    .dn_wready          (dn_wready),
    .dn_wdata           (dn_wdata),
    .dn_wstrb           (dn_wstrb),
    .dn_wlast           (dn_wlast),
    .dn_bvalid          (dn_bvalid),
    .dn_bready          (dn_bready),
    .dn_bid             (dn_bid),
    .dn_bresp           (dn_bresp),
    .dn_arvalid         (dn_arvalid),
    .dn_arready         (dn_arready),
    .dn_arid            (dn_arid),
    .dn_araddr          (dn_araddr),
    .dn_arlen           (dn_arlen),
    .dn_arsize          (dn_arsize),
    .dn_arburst         (dn_arburst),
    .dn_arqos           (dn_arqos),
    .dn_rvalid          (dn_rvalid),
    .dn_rready          (dn_rready),
    .dn_rid             (dn_rid),
    .dn_rdata           (dn_rdata),
    .dn_rresp           (dn_rresp),
    .dn_rlast           (dn_rlast),
    .sts_mreq_valid     (sts_mreq_valid),
    .sts_mreq_write     (sts_mreq_write),
    .sts_mreq_buffer    (sts_mreq_buffer),
    .sts_mreq_tag       (sts_mreq_tag),
    .sts_mreq_set       (sts_mreq_set),
    .sts_mreq_first_beat(sts_mreq_first_beat),
    .sts_mreq_part      (sts_mreq_part),
    .sts_mreq_entry     (sts_mreq_entry),
    .priority_level     (priority_level),
    .fill_valid         (fill_valid),
    .fill_buffer        (fill_buffer),
    .fill_entry         (fill_entry),
    .fill_first_beat    (fill_first_beat),
    .read_sent          (read_sent),
    .read_sent_id       (read_sent_id),
    .grant_free         (grant_free),
    .write_starved      (write_starved),
    .req_grant_valid    (req_grant_valid),
    .req_grant_buffer   (req_grant_buffer),
    .side_dout_valid    (side_dout_valid),
    .side_dout_data     (side_dout_data),
    .side_dout_strb     (side_dout_strb),
    .mem_push           (mem_push),
    .mem_push_id        (mem_push_id),
    .mem_valid          (mem_valid),
    .mem_bank           (mem_bank),
    .mem_buffer         (mem_buffer),
    .mem_resp           (mem_resp),
    .mem_last           (mem_last),
    .mem_data           (mem_data),
    .mem_pop            (mem_pop),
    .req_bresp_valid    (req_bresp_valid),
    .req_bresp_buffer   (req_bresp_buffer),
    .req_bresp_resp     (req_bresp_resp),
    .memory_errors      (memory_errors)
  );

  // ------------------------------------------------------------------
  // spine stages
  // ------------------------------------------------------------------

  // towards the banks
  logic [3:0]             spine_req_valid [2];
  logic [1:0]             spine_req_op [2];
  logic [SET_BITS-1:0]    spine_req_set [2];
  logic [TAG_BITS-1:0]    spine_req_tag [2];
  logic [PART_BITS-1:0]   spine_req_part [2];
  logic [WAYS-1:0]        spine_req_ways [2];
  logic [1:0]             spine_req_retag;
  logic [ENTRY_BITS-1:0]  spine_req_entry [2];
  logic [1:0]             spine_req_first_beat;
  logic [1:0]             spine_req_two_beats;
  logic [3:0]             spine_req_grant_valid [2];
  logic [BUFFER_BITS-1:0] spine_req_grant_buffer [2];
  logic [3:0]             spine_req_bresp_valid [2];
  logic [BUFFER_BITS-1:0] spine_req_bresp_buffer [2];
  logic [1:0]             spine_req_bresp_resp [2];
  logic [3:0]             spine_din_valid [2];
  logic [1:0]             spine_din_fill;
  logic [BUFFER_BITS-1:0] spine_din_buffer [2];
  logic [1:0]             spine_din_beat;
  logic [1:0]             spine_din_resp [2];
  logic [DATA_BITS-1:0]   spine_din_data [2];
  logic [STRB_BITS-1:0]   spine_din_strb [2];

  // from the banks
  logic [3:0]             bank_dout_valid [2];
  logic [1:0]             bank_dout_resp [2][4];
  logic [DATA_BITS-1:0]   bank_dout_data [2][4];
  logic [STRB_BITS-1:0]   bank_dout_strb [2][4];
  logic [3:0]             bank_sts_init [2];
  logic [3:0]             bank_sts_hold [2];
  logic [3:0]             bank_sts_miss_valid [2];
  logic [ENTRY_BITS-1:0]  bank_sts_miss_entry [2][4];
  logic [3:0]             bank_sts_done_valid [2];
  logic [ENTRY_BITS-1:0]  bank_sts_done_entry [2][4];
  logic [1:0]             bank_sts_done_resp [2][4];
  logic [3:0]             bank_sts_mreq_valid [2];
  logic [3:0]             bank_sts_mreq_write [2];
  logic [BUFFER_BITS-1:0] bank_sts_mreq_buffer [2][4];
  logic [TAG_BITS-1:0]    bank_sts_mreq_tag [2][4];
  logic [SET_BITS-1:0]    bank_sts_mreq_set [2][4];
  logic [3:0]             bank_sts_mreq_first_beat [2];
  logic [PART_BITS-1:0]   bank_sts_mreq_part [2][4];
  logic [ENTRY_BITS-1:0]  bank_sts_mreq_entry [2][4];
  logic [1:0]             bank_sts_fill_free [2][4];
  logic [1:0]             bank_sts_evict_free [2][4];
  logic [3:0]             bank_sts_error_valid [2];
  logic [1:0]             bank_sts_error_kind [2][4];
  logic [SET_BITS-1:0]    bank_sts_error_set [2][4];
  logic [3:0]             bank_sts_error_way [2][4];

  // status at the hub, by side
  logic [3:0]             hub_sts_init [2];
  logic [3:0]             hub_sts_hold [2];
  logic [3:0]             hub_sts_miss_valid [2];
  logic [ENTRY_BITS-1:0]  hub_sts_miss_entry [2][4];
  logic [3:0]             hub_sts_done_valid [2];
  logic [ENTRY_BITS-1:0]  hub_sts_done_entry [2][4];
  logic [1:0]             hub_sts_done_resp [2][4];
  logic [3:0]             hub_sts_mreq_valid [2];
  logic [3:0]             hub_sts_mreq_write [2];
  logic [BUFFER_BITS-1:0] hub_sts_mreq_buffer [2][4];
  logic [TAG_BITS-1:0]    hub_sts_mreq_tag [2][4];
  logic [SET_BITS-1:0]    hub_sts_mreq_set [2][4];
  logic [3:0]             hub_sts_mreq_first_beat [2];
  logic [PART_BITS-1:0]   hub_sts_mreq_part [2][4];
  logic [ENTRY_BITS-1:0]  hub_sts_mreq_entry [2][4];
  logic [1:0]             hub_sts_fill_free [2][4];
  logic [1:0]             hub_sts_evict_free [2][4];
  logic [3:0]             hub_sts_error_valid [2];
  logic [1:0]             hub_sts_error_kind [2][4];
  logic [SET_BITS-1:0]    hub_sts_error_set [2][4];
  logic [3:0]             hub_sts_error_way [2][4];

  for (genvar s = 0; s < 2; s++) begin : g_spine
    slc_spine u_spine (
      .clk                    (clk),
      .rst_n                  (side_rst_n[s]),
      .scan_en                (scan_en),
      .bank_rst_n             (bank_rst_n[s]),
      .hub_req_valid          (req_valid[4*s +: 4]),
      .hub_req_op             (req_op),
      .hub_req_set            (req_set),
      .hub_req_tag            (req_tag),
      .hub_req_part           (req_part),
      .hub_req_ways           (req_ways),
      .hub_req_retag          (req_retag),
      .hub_req_entry          (req_entry),
      .hub_req_first_beat     (req_first_beat),
      .hub_req_two_beats      (req_two_beats),
      .hub_grant_valid        (req_grant_valid[4*s +: 4]),
      .hub_grant_buffer       (req_grant_buffer[s]),
      .hub_bresp_valid        (req_bresp_valid[4*s +: 4]),
      .hub_bresp_buffer       (req_bresp_buffer[s]),
      .hub_bresp_resp         (req_bresp_resp[s]),
      .hub_din_valid          (din_valid[4*s +: 4]),
      .hub_din_fill           (din_fill[s]),
      .hub_din_buffer         (din_buffer[s]),
      .hub_din_beat           (din_beat[s]),
      .hub_din_resp           (din_resp[s]),
      .hub_din_data           (din_data[s]),
      .hub_din_strb           (din_strb[s]),
      .req_valid              (spine_req_valid[s]),
      .req_op                 (spine_req_op[s]),
      .req_set                (spine_req_set[s]),
      .req_tag                (spine_req_tag[s]),
      .req_part               (spine_req_part[s]),
      .req_ways               (spine_req_ways[s]),
      .req_retag              (spine_req_retag[s]),
      .req_entry              (spine_req_entry[s]),
      .req_first_beat         (spine_req_first_beat[s]),
      .req_two_beats          (spine_req_two_beats[s]),
      .req_grant_valid        (spine_req_grant_valid[s]),
      .req_grant_buffer       (spine_req_grant_buffer[s]),
      .req_bresp_valid        (spine_req_bresp_valid[s]),
      .req_bresp_buffer       (spine_req_bresp_buffer[s]),
      .req_bresp_resp         (spine_req_bresp_resp[s]),
      .din_valid              (spine_din_valid[s]),
      .din_fill               (spine_din_fill[s]),
      .din_buffer             (spine_din_buffer[s]),
      .din_beat               (spine_din_beat[s]),
      .din_resp               (spine_din_resp[s]),
      .din_data               (spine_din_data[s]),
      .din_strb               (spine_din_strb[s]),
      .dout_valid             (bank_dout_valid[s]),
      .dout_resp              (bank_dout_resp[s]),
      .dout_data              (bank_dout_data[s]),
      .dout_strb              (bank_dout_strb[s]),
      .sts_init               (bank_sts_init[s]),
      .sts_hold               (bank_sts_hold[s]),
      .sts_miss_valid         (bank_sts_miss_valid[s]),
      .sts_miss_entry         (bank_sts_miss_entry[s]),
      .sts_done_valid         (bank_sts_done_valid[s]),
      .sts_done_entry         (bank_sts_done_entry[s]),
      .sts_done_resp          (bank_sts_done_resp[s]),
      .sts_mreq_valid         (bank_sts_mreq_valid[s]),
      .sts_mreq_write         (bank_sts_mreq_write[s]),
      .sts_mreq_buffer        (bank_sts_mreq_buffer[s]),
      .sts_mreq_tag           (bank_sts_mreq_tag[s]),
      .sts_mreq_set           (bank_sts_mreq_set[s]),
      .sts_mreq_first_beat    (bank_sts_mreq_first_beat[s]),
      .sts_mreq_part          (bank_sts_mreq_part[s]),
      .sts_mreq_entry         (bank_sts_mreq_entry[s]),
      .sts_fill_free          (bank_sts_fill_free[s]),
      .sts_evict_free         (bank_sts_evict_free[s]),
      .sts_error_valid        (bank_sts_error_valid[s]),
      .sts_error_kind         (bank_sts_error_kind[s]),
      .sts_error_set          (bank_sts_error_set[s]),
      .sts_error_way          (bank_sts_error_way[s]),
      .side_dout_valid        (side_dout_valid[s]),
      .side_dout_resp         (side_dout_resp[s]),
      .side_dout_data         (side_dout_data[s]),
      .side_dout_strb         (side_dout_strb[s]),
      .hub_sts_init           (hub_sts_init[s]),
      .hub_sts_hold           (hub_sts_hold[s]),
      .hub_sts_miss_valid     (hub_sts_miss_valid[s]),
      .hub_sts_miss_entry     (hub_sts_miss_entry[s]),
      .hub_sts_done_valid     (hub_sts_done_valid[s]),
      .hub_sts_done_entry     (hub_sts_done_entry[s]),
      .hub_sts_done_resp      (hub_sts_done_resp[s]),
      .hub_sts_mreq_valid     (hub_sts_mreq_valid[s]),
      .hub_sts_mreq_write     (hub_sts_mreq_write[s]),
      .hub_sts_mreq_buffer    (hub_sts_mreq_buffer[s]),
      .hub_sts_mreq_tag       (hub_sts_mreq_tag[s]),
      .hub_sts_mreq_set       (hub_sts_mreq_set[s]),
      .hub_sts_mreq_first_beat(hub_sts_mreq_first_beat[s]),
      .hub_sts_mreq_part      (hub_sts_mreq_part[s]),
      .hub_sts_mreq_entry     (hub_sts_mreq_entry[s]),
      .hub_sts_fill_free      (hub_sts_fill_free[s]),
      .hub_sts_evict_free     (hub_sts_evict_free[s]),
      .hub_sts_error_valid    (hub_sts_error_valid[s]),
      .hub_sts_error_kind     (hub_sts_error_kind[s]),
      .hub_sts_error_set      (hub_sts_error_set[s]),
      .hub_sts_error_way      (hub_sts_error_way[s])
    );
  end

  // both sides' status in bank order
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sts_init[b] = hub_sts_init[b / 4][b % 4];
      sts_hold[b] = hub_sts_hold[b / 4][b % 4];
      sts_miss_valid[b] = hub_sts_miss_valid[b / 4][b % 4];
      sts_miss_entry[b] = hub_sts_miss_entry[b / 4][b % 4];
      sts_done_valid[b] = hub_sts_done_valid[b / 4][b % 4];
      sts_done_entry[b] = hub_sts_done_entry[b / 4][b % 4];
      sts_done_resp[b] = hub_sts_done_resp[b / 4][b % 4];
      sts_mreq_valid[b] = hub_sts_mreq_valid[b / 4][b % 4];
      sts_mreq_write[b] = hub_sts_mreq_write[b / 4][b % 4];
      sts_mreq_buffer[b] = hub_sts_mreq_buffer[b / 4][b % 4];
      sts_mreq_tag[b] = hub_sts_mreq_tag[b / 4][b % 4];
      sts_mreq_set[b] = hub_sts_mreq_set[b / 4][b % 4];
      sts_mreq_first_beat[b] = hub_sts_mreq_first_beat[b / 4][b % 4];
      sts_mreq_part[b] = hub_sts_mreq_part[b / 4][b % 4];
      sts_mreq_entry[b] = hub_sts_mreq_entry[b / 4][b % 4];
      sts_fill_free[b] = hub_sts_fill_free[b / 4][b % 4];
      sts_evict_free[b] = hub_sts_evict_free[b / 4][b % 4];
      sts_error_valid[b] = hub_sts_error_valid[b / 4][b % 4];
      sts_error_kind[b] = hub_sts_error_kind[b / 4][b % 4];
      sts_error_set[b] = hub_sts_error_set[b / 4][b % 4];
      sts_error_way[b] = hub_sts_error_way[b / 4][b % 4];
    end
  end

  // ------------------------------------------------------------------
  // banks
  // ------------------------------------------------------------------

  slc_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .req_valid           (spine_req_valid[0][0]),
    .req_op              (spine_req_op[0]),
    .req_set             (spine_req_set[0]),
    .req_tag             (spine_req_tag[0]),
    .req_part            (spine_req_part[0]),
    .req_ways            (spine_req_ways[0]),
    .req_retag           (spine_req_retag[0]),
    .req_entry           (spine_req_entry[0]),
    .req_first_beat      (spine_req_first_beat[0]),
    .req_two_beats       (spine_req_two_beats[0]),
    .req_grant_valid     (spine_req_grant_valid[0][0]),
    .req_grant_buffer    (spine_req_grant_buffer[0]),
    .req_bresp_valid     (spine_req_bresp_valid[0][0]),
    .req_bresp_buffer    (spine_req_bresp_buffer[0]),
    .req_bresp_resp      (spine_req_bresp_resp[0]),
    .din_valid           (spine_din_valid[0][0]),
    .din_fill            (spine_din_fill[0]),
    .din_buffer          (spine_din_buffer[0]),
    .din_beat            (spine_din_beat[0]),
    .din_resp            (spine_din_resp[0]),
    .din_data            (spine_din_data[0]),
    .din_strb            (spine_din_strb[0]),
    .dout_valid          (bank_dout_valid[0][0]),
    .dout_resp           (bank_dout_resp[0][0]),
    .dout_data           (bank_dout_data[0][0]),
    .dout_strb           (bank_dout_strb[0][0]),
    .sts_init            (bank_sts_init[0][0]),
    .sts_hold            (bank_sts_hold[0][0]),
    .sts_miss_valid      (bank_sts_miss_valid[0][0]),
    .sts_miss_entry      (bank_sts_miss_entry[0][0]),
    .sts_done_valid      (bank_sts_done_valid[0][0]),
    .sts_done_entry      (bank_sts_done_entry[0][0]),
    .sts_done_resp       (bank_sts_done_resp[0][0]),
    .sts_mreq_valid      (bank_sts_mreq_valid[0][0]),
    .sts_mreq_write      (bank_sts_mreq_write[0][0]),
    .sts_mreq_buffer     (bank_sts_mreq_buffer[0][0]),
    .sts_mreq_tag        (bank_sts_mreq_tag[0][0]),
    .sts_mreq_set        (bank_sts_mreq_set[0][0]),
    .sts_mreq_first_beat (bank_sts_mreq_first_beat[0][0]),
    .sts_mreq_part       (bank_sts_mreq_part[0][0]),
    .sts_mreq_entry      (bank_sts_mreq_entry[0][0]),
    .sts_fill_free       (bank_sts_fill_free[0][0]),
    .sts_evict_free      (bank_sts_evict_free[0][0]),
    .sts_error_valid     (bank_sts_error_valid[0][0]),
    .sts_error_kind      (bank_sts_error_kind[0][0]),
    .sts_error_set       (bank_sts_error_set[0][0]),
    .sts_error_way       (bank_sts_error_way[0][0])
  );

  slc_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .req_valid           (spine_req_valid[0][1]),
    .req_op              (spine_req_op[0]),
    .req_set             (spine_req_set[0]),
    .req_tag             (spine_req_tag[0]),
    .req_part            (spine_req_part[0]),
    .req_ways            (spine_req_ways[0]),
    .req_retag           (spine_req_retag[0]),
    .req_entry           (spine_req_entry[0]),
    .req_first_beat      (spine_req_first_beat[0]),
    .req_two_beats       (spine_req_two_beats[0]),
    .req_grant_valid     (spine_req_grant_valid[0][1]),
    .req_grant_buffer    (spine_req_grant_buffer[0]),
    .req_bresp_valid     (spine_req_bresp_valid[0][1]),
    .req_bresp_buffer    (spine_req_bresp_buffer[0]),
    .req_bresp_resp      (spine_req_bresp_resp[0]),
    .din_valid           (spine_din_valid[0][1]),
    .din_fill            (spine_din_fill[0]),
    .din_buffer          (spine_din_buffer[0]),
    .din_beat            (spine_din_beat[0]),
    .din_resp            (spine_din_resp[0]),
    .din_data            (spine_din_data[0]),
    .din_strb            (spine_din_strb[0]),
    .dout_valid          (bank_dout_valid[0][1]),
    .dout_resp           (bank_dout_resp[0][1]),
    .dout_data           (bank_dout_data[0][1]),
    .dout_strb           (bank_dout_strb[0][1]),
    .sts_init            (bank_sts_init[0][1]),
    .sts_hold            (bank_sts_hold[0][1]),
    .sts_miss_valid      (bank_sts_miss_valid[0][1]),
    .sts_miss_entry      (bank_sts_miss_entry[0][1]),
    .sts_done_valid      (bank_sts_done_valid[0][1]),
    .sts_done_entry      (bank_sts_done_entry[0][1]),
    .sts_done_resp       (bank_sts_done_resp[0][1]),
    .sts_mreq_valid      (bank_sts_mreq_valid[0][1]),
    .sts_mreq_write      (bank_sts_mreq_write[0][1]),
    .sts_mreq_buffer     (bank_sts_mreq_buffer[0][1]),
    .sts_mreq_tag        (bank_sts_mreq_tag[0][1]),
    .sts_mreq_set        (bank_sts_mreq_set[0][1]),
    .sts_mreq_first_beat (bank_sts_mreq_first_beat[0][1]),
    .sts_mreq_part       (bank_sts_mreq_part[0][1]),
    .sts_mreq_entry      (bank_sts_mreq_entry[0][1]),
    .sts_fill_free       (bank_sts_fill_free[0][1]),
    .sts_evict_free      (bank_sts_evict_free[0][1]),
    .sts_error_valid     (bank_sts_error_valid[0][1]),
    .sts_error_kind      (bank_sts_error_kind[0][1]),
    .sts_error_set       (bank_sts_error_set[0][1]),
    .sts_error_way       (bank_sts_error_way[0][1])
  );

  slc_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .req_valid           (spine_req_valid[0][2]),
    .req_op              (spine_req_op[0]),
    .req_set             (spine_req_set[0]),
    .req_tag             (spine_req_tag[0]),
    .req_part            (spine_req_part[0]),
    .req_ways            (spine_req_ways[0]),
    .req_retag           (spine_req_retag[0]),
    .req_entry           (spine_req_entry[0]),
    .req_first_beat      (spine_req_first_beat[0]),
    .req_two_beats       (spine_req_two_beats[0]),
    .req_grant_valid     (spine_req_grant_valid[0][2]),
    .req_grant_buffer    (spine_req_grant_buffer[0]),
    .req_bresp_valid     (spine_req_bresp_valid[0][2]),
    .req_bresp_buffer    (spine_req_bresp_buffer[0]),
    .req_bresp_resp      (spine_req_bresp_resp[0]),
    .din_valid           (spine_din_valid[0][2]),
    .din_fill            (spine_din_fill[0]),
    .din_buffer          (spine_din_buffer[0]),
    .din_beat            (spine_din_beat[0]),
    .din_resp            (spine_din_resp[0]),
    .din_data            (spine_din_data[0]),
    .din_strb            (spine_din_strb[0]),
    .dout_valid          (bank_dout_valid[0][2]),
    .dout_resp           (bank_dout_resp[0][2]),
    .dout_data           (bank_dout_data[0][2]),
    .dout_strb           (bank_dout_strb[0][2]),
    .sts_init            (bank_sts_init[0][2]),
    .sts_hold            (bank_sts_hold[0][2]),
    .sts_miss_valid      (bank_sts_miss_valid[0][2]),
    .sts_miss_entry      (bank_sts_miss_entry[0][2]),
    .sts_done_valid      (bank_sts_done_valid[0][2]),
    .sts_done_entry      (bank_sts_done_entry[0][2]),
    .sts_done_resp       (bank_sts_done_resp[0][2]),
    .sts_mreq_valid      (bank_sts_mreq_valid[0][2]),
    .sts_mreq_write      (bank_sts_mreq_write[0][2]),
    .sts_mreq_buffer     (bank_sts_mreq_buffer[0][2]),
    .sts_mreq_tag        (bank_sts_mreq_tag[0][2]),
    .sts_mreq_set        (bank_sts_mreq_set[0][2]),
    .sts_mreq_first_beat (bank_sts_mreq_first_beat[0][2]),
    .sts_mreq_part       (bank_sts_mreq_part[0][2]),
    .sts_mreq_entry      (bank_sts_mreq_entry[0][2]),
    .sts_fill_free       (bank_sts_fill_free[0][2]),
    .sts_evict_free      (bank_sts_evict_free[0][2]),
    .sts_error_valid     (bank_sts_error_valid[0][2]),
    .sts_error_kind      (bank_sts_error_kind[0][2]),
    .sts_error_set       (bank_sts_error_set[0][2]),
    .sts_error_way       (bank_sts_error_way[0][2])
  );

  slc_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .req_valid           (spine_req_valid[0][3]),
    .req_op              (spine_req_op[0]),
    .req_set             (spine_req_set[0]),
    .req_tag             (spine_req_tag[0]),
    .req_part            (spine_req_part[0]),
    .req_ways            (spine_req_ways[0]),
    .req_retag           (spine_req_retag[0]),
    .req_entry           (spine_req_entry[0]),
    .req_first_beat      (spine_req_first_beat[0]),
    .req_two_beats       (spine_req_two_beats[0]),
    .req_grant_valid     (spine_req_grant_valid[0][3]),
    .req_grant_buffer    (spine_req_grant_buffer[0]),
    .req_bresp_valid     (spine_req_bresp_valid[0][3]),
    .req_bresp_buffer    (spine_req_bresp_buffer[0]),
    .req_bresp_resp      (spine_req_bresp_resp[0]),
    .din_valid           (spine_din_valid[0][3]),
    .din_fill            (spine_din_fill[0]),
    .din_buffer          (spine_din_buffer[0]),
    .din_beat            (spine_din_beat[0]),
    .din_resp            (spine_din_resp[0]),
    .din_data            (spine_din_data[0]),
    .din_strb            (spine_din_strb[0]),
    .dout_valid          (bank_dout_valid[0][3]),
    .dout_resp           (bank_dout_resp[0][3]),
    .dout_data           (bank_dout_data[0][3]),
    .dout_strb           (bank_dout_strb[0][3]),
    .sts_init            (bank_sts_init[0][3]),
    .sts_hold            (bank_sts_hold[0][3]),
    .sts_miss_valid      (bank_sts_miss_valid[0][3]),
    .sts_miss_entry      (bank_sts_miss_entry[0][3]),
    .sts_done_valid      (bank_sts_done_valid[0][3]),
    .sts_done_entry      (bank_sts_done_entry[0][3]),
    .sts_done_resp       (bank_sts_done_resp[0][3]),
    .sts_mreq_valid      (bank_sts_mreq_valid[0][3]),
    .sts_mreq_write      (bank_sts_mreq_write[0][3]),
    .sts_mreq_buffer     (bank_sts_mreq_buffer[0][3]),
    .sts_mreq_tag        (bank_sts_mreq_tag[0][3]),
    .sts_mreq_set        (bank_sts_mreq_set[0][3]),
    .sts_mreq_first_beat (bank_sts_mreq_first_beat[0][3]),
    .sts_mreq_part       (bank_sts_mreq_part[0][3]),
    .sts_mreq_entry      (bank_sts_mreq_entry[0][3]),
    .sts_fill_free       (bank_sts_fill_free[0][3]),
    .sts_evict_free      (bank_sts_evict_free[0][3]),
    .sts_error_valid     (bank_sts_error_valid[0][3]),
    .sts_error_kind      (bank_sts_error_kind[0][3]),
    .sts_error_set       (bank_sts_error_set[0][3]),
    .sts_error_way       (bank_sts_error_way[0][3])
  );

  slc_bank u_bank4 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .req_valid           (spine_req_valid[1][0]),
    .req_op              (spine_req_op[1]),
    .req_set             (spine_req_set[1]),
    .req_tag             (spine_req_tag[1]),
    .req_part            (spine_req_part[1]),
    .req_ways            (spine_req_ways[1]),
    .req_retag           (spine_req_retag[1]),
    .req_entry           (spine_req_entry[1]),
    .req_first_beat      (spine_req_first_beat[1]),
    .req_two_beats       (spine_req_two_beats[1]),
    .req_grant_valid     (spine_req_grant_valid[1][0]),
    .req_grant_buffer    (spine_req_grant_buffer[1]),
    .req_bresp_valid     (spine_req_bresp_valid[1][0]),
    .req_bresp_buffer    (spine_req_bresp_buffer[1]),
    .req_bresp_resp      (spine_req_bresp_resp[1]),
    .din_valid           (spine_din_valid[1][0]),
    .din_fill            (spine_din_fill[1]),
    .din_buffer          (spine_din_buffer[1]),
    .din_beat            (spine_din_beat[1]),
    .din_resp            (spine_din_resp[1]),
    .din_data            (spine_din_data[1]),
    .din_strb            (spine_din_strb[1]),
    .dout_valid          (bank_dout_valid[1][0]),
    .dout_resp           (bank_dout_resp[1][0]),
    .dout_data           (bank_dout_data[1][0]),
    .dout_strb           (bank_dout_strb[1][0]),
    .sts_init            (bank_sts_init[1][0]),
    .sts_hold            (bank_sts_hold[1][0]),
    .sts_miss_valid      (bank_sts_miss_valid[1][0]),
    .sts_miss_entry      (bank_sts_miss_entry[1][0]),
    .sts_done_valid      (bank_sts_done_valid[1][0]),
    .sts_done_entry      (bank_sts_done_entry[1][0]),
    .sts_done_resp       (bank_sts_done_resp[1][0]),
    .sts_mreq_valid      (bank_sts_mreq_valid[1][0]),
    .sts_mreq_write      (bank_sts_mreq_write[1][0]),
    .sts_mreq_buffer     (bank_sts_mreq_buffer[1][0]),
    .sts_mreq_tag        (bank_sts_mreq_tag[1][0]),
    .sts_mreq_set        (bank_sts_mreq_set[1][0]),
    .sts_mreq_first_beat (bank_sts_mreq_first_beat[1][0]),
    .sts_mreq_part       (bank_sts_mreq_part[1][0]),
    .sts_mreq_entry      (bank_sts_mreq_entry[1][0]),
    .sts_fill_free       (bank_sts_fill_free[1][0]),
    .sts_evict_free      (bank_sts_evict_free[1][0]),
    .sts_error_valid     (bank_sts_error_valid[1][0]),
    .sts_error_kind      (bank_sts_error_kind[1][0]),
    .sts_error_set       (bank_sts_error_set[1][0]),
    .sts_error_way       (bank_sts_error_way[1][0])
  );

  slc_bank u_bank5 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20]),
    .req_valid           (spine_req_valid[1][1]),
    .req_op              (spine_req_op[1]),
    .req_set             (spine_req_set[1]),
    .req_tag             (spine_req_tag[1]),
    .req_part            (spine_req_part[1]),
    .req_ways            (spine_req_ways[1]),
    .req_retag           (spine_req_retag[1]),
    .req_entry           (spine_req_entry[1]),
    .req_first_beat      (spine_req_first_beat[1]),
    .req_two_beats       (spine_req_two_beats[1]),
    .req_grant_valid     (spine_req_grant_valid[1][1]),
    .req_grant_buffer    (spine_req_grant_buffer[1]),
    .req_bresp_valid     (spine_req_bresp_valid[1][1]),
    .req_bresp_buffer    (spine_req_bresp_buffer[1]),
    .req_bresp_resp      (spine_req_bresp_resp[1]),
    .din_valid           (spine_din_valid[1][1]),
    .din_fill            (spine_din_fill[1]),
    .din_buffer          (spine_din_buffer[1]),
    .din_beat            (spine_din_beat[1]),
    .din_resp            (spine_din_resp[1]),
    .din_data            (spine_din_data[1]),
    .din_strb            (spine_din_strb[1]),
    .dout_valid          (bank_dout_valid[1][1]),
    .dout_resp           (bank_dout_resp[1][1]),
    .dout_data           (bank_dout_data[1][1]),
    .dout_strb           (bank_dout_strb[1][1]),
    .sts_init            (bank_sts_init[1][1]),
    .sts_hold            (bank_sts_hold[1][1]),
    .sts_miss_valid      (bank_sts_miss_valid[1][1]),
    .sts_miss_entry      (bank_sts_miss_entry[1][1]),
    .sts_done_valid      (bank_sts_done_valid[1][1]),
    .sts_done_entry      (bank_sts_done_entry[1][1]),
    .sts_done_resp       (bank_sts_done_resp[1][1]),
    .sts_mreq_valid      (bank_sts_mreq_valid[1][1]),
    .sts_mreq_write      (bank_sts_mreq_write[1][1]),
    .sts_mreq_buffer     (bank_sts_mreq_buffer[1][1]),
    .sts_mreq_tag        (bank_sts_mreq_tag[1][1]),
    .sts_mreq_set        (bank_sts_mreq_set[1][1]),
    .sts_mreq_first_beat (bank_sts_mreq_first_beat[1][1]),
    .sts_mreq_part       (bank_sts_mreq_part[1][1]),
    .sts_mreq_entry      (bank_sts_mreq_entry[1][1]),
    .sts_fill_free       (bank_sts_fill_free[1][1]),
    .sts_evict_free      (bank_sts_evict_free[1][1]),
    .sts_error_valid     (bank_sts_error_valid[1][1]),
    .sts_error_kind      (bank_sts_error_kind[1][1]),
    .sts_error_set       (bank_sts_error_set[1][1]),
    .sts_error_way       (bank_sts_error_way[1][1])
  );

  slc_bank u_bank6 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24]),
    .req_valid           (spine_req_valid[1][2]),
    .req_op              (spine_req_op[1]),
    .req_set             (spine_req_set[1]),
    .req_tag             (spine_req_tag[1]),
    .req_part            (spine_req_part[1]),
    .req_ways            (spine_req_ways[1]),
    .req_retag           (spine_req_retag[1]),
    .req_entry           (spine_req_entry[1]),
    .req_first_beat      (spine_req_first_beat[1]),
    .req_two_beats       (spine_req_two_beats[1]),
    .req_grant_valid     (spine_req_grant_valid[1][2]),
    .req_grant_buffer    (spine_req_grant_buffer[1]),
    .req_bresp_valid     (spine_req_bresp_valid[1][2]),
    .req_bresp_buffer    (spine_req_bresp_buffer[1]),
    .req_bresp_resp      (spine_req_bresp_resp[1]),
    .din_valid           (spine_din_valid[1][2]),
    .din_fill            (spine_din_fill[1]),
    .din_buffer          (spine_din_buffer[1]),
    .din_beat            (spine_din_beat[1]),
    .din_resp            (spine_din_resp[1]),
    .din_data            (spine_din_data[1]),
    .din_strb            (spine_din_strb[1]),
    .dout_valid          (bank_dout_valid[1][2]),
    .dout_resp           (bank_dout_resp[1][2]),
    .dout_data           (bank_dout_data[1][2]),
    .dout_strb           (bank_dout_strb[1][2]),
    .sts_init            (bank_sts_init[1][2]),
    .sts_hold            (bank_sts_hold[1][2]),
    .sts_miss_valid      (bank_sts_miss_valid[1][2]),
    .sts_miss_entry      (bank_sts_miss_entry[1][2]),
    .sts_done_valid      (bank_sts_done_valid[1][2]),
    .sts_done_entry      (bank_sts_done_entry[1][2]),
    .sts_done_resp       (bank_sts_done_resp[1][2]),
    .sts_mreq_valid      (bank_sts_mreq_valid[1][2]),
    .sts_mreq_write      (bank_sts_mreq_write[1][2]),
    .sts_mreq_buffer     (bank_sts_mreq_buffer[1][2]),
    .sts_mreq_tag        (bank_sts_mreq_tag[1][2]),
    .sts_mreq_set        (bank_sts_mreq_set[1][2]),
    .sts_mreq_first_beat (bank_sts_mreq_first_beat[1][2]),
    .sts_mreq_part       (bank_sts_mreq_part[1][2]),
    .sts_mreq_entry      (bank_sts_mreq_entry[1][2]),
    .sts_fill_free       (bank_sts_fill_free[1][2]),
    .sts_evict_free      (bank_sts_evict_free[1][2]),
    .sts_error_valid     (bank_sts_error_valid[1][2]),
    .sts_error_kind      (bank_sts_error_kind[1][2]),
    .sts_error_set       (bank_sts_error_set[1][2]),
    .sts_error_way       (bank_sts_error_way[1][2])
  );

  slc_bank u_bank7 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28]),
    .req_valid           (spine_req_valid[1][3]),
    .req_op              (spine_req_op[1]),
    .req_set             (spine_req_set[1]),
    .req_tag             (spine_req_tag[1]),
    .req_part            (spine_req_part[1]),
    .req_ways            (spine_req_ways[1]),
    .req_retag           (spine_req_retag[1]),
    .req_entry           (spine_req_entry[1]),
    .req_first_beat      (spine_req_first_beat[1]),
    .req_two_beats       (spine_req_two_beats[1]),
    .req_grant_valid     (spine_req_grant_valid[1][3]),
    .req_grant_buffer    (spine_req_grant_buffer[1]),
    .req_bresp_valid     (spine_req_bresp_valid[1][3]),
    .req_bresp_buffer    (spine_req_bresp_buffer[1]),
    .req_bresp_resp      (spine_req_bresp_resp[1]),
    .din_valid           (spine_din_valid[1][3]),
    .din_fill            (spine_din_fill[1]),
    .din_buffer          (spine_din_buffer[1]),
    .din_beat            (spine_din_beat[1]),
    .din_resp            (spine_din_resp[1]),
    .din_data            (spine_din_data[1]),
    .din_strb            (spine_din_strb[1]),
    .dout_valid          (bank_dout_valid[1][3]),
    .dout_resp           (bank_dout_resp[1][3]),
    .dout_data           (bank_dout_data[1][3]),
    .dout_strb           (bank_dout_strb[1][3]),
    .sts_init            (bank_sts_init[1][3]),
    .sts_hold            (bank_sts_hold[1][3]),
    .sts_miss_valid      (bank_sts_miss_valid[1][3]),
    .sts_miss_entry      (bank_sts_miss_entry[1][3]),
    .sts_done_valid      (bank_sts_done_valid[1][3]),
    .sts_done_entry      (bank_sts_done_entry[1][3]),
    .sts_done_resp       (bank_sts_done_resp[1][3]),
    .sts_mreq_valid      (bank_sts_mreq_valid[1][3]),
    .sts_mreq_write      (bank_sts_mreq_write[1][3]),
    .sts_mreq_buffer     (bank_sts_mreq_buffer[1][3]),
    .sts_mreq_tag        (bank_sts_mreq_tag[1][3]),
    .sts_mreq_set        (bank_sts_mreq_set[1][3]),
    .sts_mreq_first_beat (bank_sts_mreq_first_beat[1][3]),
    .sts_mreq_part       (bank_sts_mreq_part[1][3]),
    .sts_mreq_entry      (bank_sts_mreq_entry[1][3]),
    .sts_fill_free       (bank_sts_fill_free[1][3]),
    .sts_evict_free      (bank_sts_evict_free[1][3]),
    .sts_error_valid     (bank_sts_error_valid[1][3]),
    .sts_error_kind      (bank_sts_error_kind[1][3]),
    .sts_error_set       (bank_sts_error_set[1][3]),
    .sts_error_way       (bank_sts_error_way[1][3])
  );

endmodule
