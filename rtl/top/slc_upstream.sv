// Upstream port: AXI4 slave towards the NoC
//
// Requests are checked on arrival and wait in one queue in handshake order (AW
// first when both arrive together). W beats are taken only behind their AW, and
// those of checked writes are kept in a four-beat buffer indexed by their position
// in the W stream, while those of errored writes are dropped. Read beats meet at one junction per
// cycle and go either to the R output register or to their line of the R buffer,
// as the accept stage directs. A skid register behind the R output register lets
// the accept stage push beats without looking at up_rready.
module slc_upstream
  import slc_pkg::*;
#(
  parameter int LINES = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run,
  input  logic                     port_enable,
  input  logic                     scan_en,
  input  logic [2:0]               slice_id,

  // AXI4 slave
  input  logic                     up_awvalid,
  output logic                     up_awready,
  input  logic [ID_BITS-1:0]       up_awid,
  input  logic [ADDR_BITS-1:0]     up_awaddr,
  input  logic [7:0]               up_awlen,
  input  logic [2:0]               up_awsize,
  input  logic [1:0]               up_awburst,
  input  logic [USER_BITS-1:0]     up_awuser,
  input  logic                     up_wvalid,
  output logic                     up_wready,
  input  logic [DATA_BITS-1:0]     up_wdata,
  input  logic [STRB_BITS-1:0]     up_wstrb,
  input  logic                     up_wlast,
  output logic                     up_bvalid,
  input  logic                     up_bready,
  output logic [ID_BITS-1:0]       up_bid,
  output logic [1:0]               up_bresp,
  input  logic                     up_arvalid,
  output logic                     up_arready,
  input  logic [ID_BITS-1:0]       up_arid,
  input  logic [ADDR_BITS-1:0]     up_araddr,
  input  logic [7:0]               up_arlen,
  input  logic [2:0]               up_arsize,
  input  logic [1:0]               up_arburst,
  input  logic [USER_BITS-1:0]     up_aruser,
  output logic                     up_rvalid,
  input  logic                     up_rready,
  output logic [ID_BITS-1:0]       up_rid,
  output logic [DATA_BITS-1:0]     up_rdata,
  output logic [1:0]               up_rresp,
  output logic                     up_rlast,

  // request queue head
  output logic                     new_valid,
  output logic                     new_valid_next,
  output logic                     new_write,
  output logic                     new_config,
  output logic                     new_error,
  output logic [1:0]               new_resp,
  output logic [7:0]               new_len,
  output logic [ID_BITS-1:0]       new_id,
  output logic [TAG_BITS-1:0]      new_tag,
  output logic [SET_BITS-1:0]      new_set,
  output logic [2:0]               new_bank,
  output logic [PART_BITS-1:0]     new_part,
  output logic                     new_first_beat,
  output logic                     new_two_beats,
  output logic [3:0]               new_wseq,
  output logic [3:0]               new_awnum,
  output logic                     new_w_complete,
  input  logic                     new_take,
  output logic                     w_done,
  output logic [3:0]               w_done_number,

  // W buffer
  output logic [3:0]               wbuf_valid,
  output logic [1:0]               wbuf_tag [4],
  output logic                     wbuf_stored,
  input  logic [1:0]               command_slot,
  input  logic                     command_consume,
  output logic [31:0]              command_word,
  output logic                     command_strobe_ok,
  input  logic                     wsend_valid,
  input  logic                     wsend_side,
  input  logic [2:0]               wsend_bank,
  input  logic [1:0]               wsend_seq,
  input  logic                     wsend_two_beats,
  input  logic                     wsend_first_beat,

  // fill beats from the downstream port
  input  logic                     fill_send,
  input  logic                     fill_side,
  input  logic [2:0]               fill_bank,
  input  logic                     fill_beat,
  input  logic [BUFFER_BITS-1:0]   fill_buffer,
  input  logic [1:0]               fill_resp,
  input  logic [DATA_BITS-1:0]     fill_data,

  // inbound registers towards the spines
  output logic [BANKS-1:0]         din_valid,
  output logic [1:0]               din_fill,
  output logic [BUFFER_BITS-1:0]   din_buffer [2],
  output logic [1:0]               din_beat,
  output logic [1:0]               din_resp [2],
  output logic [DATA_BITS-1:0]     din_data [2],
  output logic [STRB_BITS-1:0]     din_strb [2],

  // R junction, R buffer and R output register
  input  logic [DATA_BITS-1:0]     side_dout_data [2],
  input  logic [63:0]              register_data,
  input  logic [3:0]               junction_select,
  input  logic                     junction_write,
  input  logic [$clog2(LINES)-1:0] junction_line,
  input  logic                     junction_half,
  input  logic                     out_push,
  input  logic                     out_direct,
  input  logic [2*LINES-1:0]       out_read,
  input  logic [ID_BITS-1:0]       out_id,
  input  logic [1:0]               out_resp,
  input  logic                     out_last,
  input  logic [$clog2(TABLE_ENTRIES)-1:0] out_entry,
  input  logic [$clog2(LINES)-1:0] out_line,
  input  logic                     out_lined,
  output logic                     out_ready,
  output logic                     r_left,
  output logic [$clog2(TABLE_ENTRIES)-1:0] r_left_entry,
  output logic [$clog2(LINES)-1:0] r_left_line,
  output logic                     r_left_lined,

  // B output register
  input  logic                     b_load,
  input  logic [ID_BITS-1:0]       b_id,
  input  logic [1:0]               b_resp,
  output logic                     b_out_valid
);

  localparam int LINE_BITS = $clog2(LINES);
  localparam int ENTRY_INDEX = $clog2(TABLE_ENTRIES);
  localparam int QUEUE = 3;
  localparam int OWNERS = 4;

  // ------------------------------------------------------------------
  // request checks
  // ------------------------------------------------------------------

  typedef struct packed {
    logic                 write;
    logic                 config_op;
    logic                 error;
    logic [1:0]           resp;
    logic [7:0]           len;
    logic [ID_BITS-1:0]   id;
    logic [TAG_BITS-1:0]  tag;
    logic [SET_BITS-1:0]  set;
    logic [2:0]           bank;
    logic [PART_BITS-1:0] part;
    logic                 first_beat;
    logic                 two_beats;
    logic [3:0]           wseq;
    logic [3:0]           awnum;
  } request_t;

  function automatic request_t check_request(
    input logic                 write,
    input logic [ID_BITS-1:0]   id,
    input logic [ADDR_BITS-1:0] addr,
    input logic [7:0]           len,
    input logic [2:0]           size,
    input logic [1:0]           burst,
    input logic [USER_BITS-1:0] user,
    input logic [2:0]           slice
  );
    request_t request;
    logic [3:0] opcode;
    logic form_ok;
    opcode = user[7:4];
    form_ok = (len == 8'd0 && size == 3'd5 && (burst == BURST_INCR || burst == BURST_WRAP))
              || (len == 8'd1 && size == 3'd5 && burst == BURST_INCR && !addr[BEAT_BIT])
              || (len == 8'd1 && size == 3'd5 && burst == BURST_WRAP)
              || (len == 8'd0 && size < 3'd5 && burst == BURST_INCR);
    request.write = write;
    request.config_op = 1'b0;
    request.error = 1'b0;
    request.resp = RESP_OKAY;
    request.len = len;
    request.id = id;
    request.tag = addr[TAG_LSB +: TAG_BITS];
    request.set = addr[SET_LSB +: SET_BITS];
    request.bank = addr[BANK_LSB +: 3];
    request.part = user[PART_BITS-1:0];
    request.first_beat = addr[BEAT_BIT];
    request.two_beats = len == 8'd1;
    request.wseq = '0;
    request.awnum = '0;
    if (addr[SLICE_LSB +: 3] != slice) begin
      request.error = 1'b1;
      request.resp = RESP_DECERR;
    end else if (opcode == OPCODE_CONFIG) begin
      request.config_op = 1'b1;
      if (len != 8'd0 || size != 3'd5) begin
        request.config_op = 1'b0;
        request.error = 1'b1;
        request.resp = RESP_SLVERR;
      end
    end else if (opcode != OPCODE_ACCESS || !form_ok) begin
      request.error = 1'b1;
      request.resp = RESP_SLVERR;
    end
    return request;
  endfunction

  request_t aw_request;
  request_t ar_request;
  logic     aw_fire;
  logic     ar_fire;

  logic [3:0] wseq_alloc_q;
  logic [3:0] awnum_q;

  always_comb begin
    aw_request = check_request(1'b1, up_awid, up_awaddr, up_awlen, up_awsize, up_awburst, up_awuser, slice_id);
    aw_request.wseq = wseq_alloc_q;
    aw_request.awnum = awnum_q;
    ar_request = check_request(1'b0, up_arid, up_araddr, up_arlen, up_arsize, up_arburst, up_aruser, slice_id);
  end

  // ------------------------------------------------------------------
  // request queue, the head is register 0
  // ------------------------------------------------------------------

  request_t   queue [QUEUE];
  logic [1:0] queue_count;
  logic [1:0] kept;
  logic [1:0] queue_count_next;
  logic       aw_ready_q;
  logic       ar_ready_q;
  logic       offer_ar_q;

  assign aw_fire = up_awvalid && up_awready;
  assign ar_fire = up_arvalid && up_arready;
  assign kept = queue_count - 2'(new_take);
  assign queue_count_next = kept + 2'(aw_fire) + 2'(ar_fire);

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE; q++) begin
      if (q < QUEUE - 1 && new_take) begin
        queue[q] <= queue[q+1];
      end
      if (aw_fire && kept == 2'(q)) begin
        queue[q] <= aw_request;
      end
      if (ar_fire && kept + 2'(aw_fire) == 2'(q)) begin
        queue[q] <= ar_request;
      end
    end
  end

  // when a single place is left it goes to AR and AW in turn
  logic [2:0] owner_count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      aw_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
      offer_ar_q <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_count_next <= 2'd1) begin
        aw_ready_q <= run && port_enable && owner_count_next != 3'(OWNERS);
        ar_ready_q <= run && port_enable;
      end else if (queue_count_next == 2'd2) begin
        aw_ready_q <= run && port_enable && owner_count_next != 3'(OWNERS) && !offer_ar_q;
        ar_ready_q <= run && port_enable && offer_ar_q;
        offer_ar_q <= !offer_ar_q;
      end else begin
        aw_ready_q <= 1'b0;
        ar_ready_q <= 1'b0;
      end
    end
  end

  assign up_awready = aw_ready_q;
  assign up_arready = ar_ready_q;

  assign new_valid = queue_count != 2'd0;
  assign new_valid_next = queue_count_next != 2'd0;
  assign new_write = queue[0].write;
  assign new_config = queue[0].config_op;
  assign new_error = queue[0].error;
  assign new_resp = queue[0].resp;
  assign new_len = queue[0].len;
  assign new_id = queue[0].id;
  assign new_tag = queue[0].tag;
  assign new_set = queue[0].set;
  assign new_bank = queue[0].bank;
  assign new_part = queue[0].part;
  assign new_first_beat = queue[0].first_beat;
  assign new_two_beats = queue[0].two_beats;
  assign new_wseq = queue[0].wseq;
  assign new_awnum = queue[0].awnum;

  // ------------------------------------------------------------------
  // W stream: one record for each AW whose beats are still due
  // ------------------------------------------------------------------

  logic [OWNERS-1:0] owner_store;
  logic [1:0]  owner_head;
  logic [2:0]  owner_count;
  logic [3:0]  complete_count;
  logic [3:0]  wseq_in;
  logic        w_ready_q;
  logic        w_fire;
  logic        w_store;
  logic        owner_done;

  assign w_fire = up_wvalid && up_wready;
  assign w_store = w_fire && owner_store[owner_head];
  assign owner_done = w_fire && up_wlast;
  assign owner_count_next = owner_count + 3'(aw_fire) - 3'(owner_done);

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      owner_store[owner_head + owner_count[1:0]] <= !aw_request.error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_head <= '0;
      owner_count <= '0;
      complete_count <= '0;
      awnum_q <= '0;
      wseq_alloc_q <= '0;
      wseq_in <= '0;
    end else begin
      owner_count <= owner_count_next;
      if (owner_done) begin
        owner_head <= owner_head + 2'd1;
        complete_count <= complete_count + 4'd1;
      end
      if (aw_fire) begin
        awnum_q <= awnum_q + 4'd1;
        if (!aw_request.error) begin
          wseq_alloc_q <= wseq_alloc_q + 4'd1 + 4'(aw_request.two_beats);
        end
      end
      if (w_store) begin
        wseq_in <= wseq_in + 4'd1;
      end
    end
  end

  // whether the head's beats have all arrived, and the AW whose last beat arrives now
  logic [3:0] head_position;
  logic [3:0] outstanding;

  assign head_position = queue[0].awnum - complete_count;
  assign outstanding = awnum_q - complete_count;
  assign new_w_complete = head_position >= outstanding;
  assign w_done = owner_done;
  assign w_done_number = complete_count;

  // ------------------------------------------------------------------
  // W buffer, beat n of the stream in slot n mod 4
  // ------------------------------------------------------------------

  logic [DATA_BITS-1:0] wbuf_data [4];
  logic [STRB_BITS-1:0] wbuf_strb [4];
  logic [3:0]           wbuf_valid_next;
  logic [3:0]           wbuf_open;
  logic [3:0]           wbuf_clock;

  // write beats leave at the two edges after the issue, line beat 0 first
  logic       stage1_valid;
  logic [1:0] stage1_slot;
  logic       stage2_valid_q;
  logic [1:0] stage2_slot_q;
  logic       stage2_side_q;
  logic [2:0] stage2_bank_q;
  logic [1:0] wsend_seq_next;

  assign wsend_seq_next = wsend_seq + 2'd1;

  always_comb begin
    stage1_valid = wsend_valid && (wsend_two_beats || !wsend_first_beat);
    stage1_slot = (wsend_two_beats && wsend_first_beat) ? wsend_seq_next : wsend_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= wsend_valid && (wsend_two_beats || wsend_first_beat);
    end
  end

  always_ff @(posedge clk) begin
    stage2_slot_q <= (wsend_two_beats && !wsend_first_beat) ? wsend_seq_next : wsend_seq;
    stage2_side_q <= wsend_side;
    stage2_bank_q <= wsend_bank;
  end

  always_comb begin
    wbuf_valid_next = wbuf_valid;
    if (w_store) begin
      wbuf_valid_next[wseq_in[1:0]] = 1'b1;
    end
    if (stage1_valid) begin
      wbuf_valid_next[stage1_slot] = 1'b0;
    end
    if (stage2_valid_q) begin
      wbuf_valid_next[stage2_slot_q] = 1'b0;
    end
    if (command_consume) begin
      wbuf_valid_next[command_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_valid <= '0;
    end else begin
      wbuf_valid <= wbuf_valid_next;
    end
    if (w_store) begin
      wbuf_tag[wseq_in[1:0]] <= wseq_in[3:2];
    end
  end

  // Keep up_wvalid out of the clock gate enables, as up_rready is kept out of the R side's: the
  // gate clock runs about 200 ps ahead of the registers' clock, and the port arrives late. A slot
  // opens in every cycle in which up_wready is high and the head AW's beats are stored; it is free
  // then (up_wready asks for that), so a cycle without a beat writes only a slot that nothing reads,
  // and wbuf_valid, whose register sits on the plain clock, still follows w_store.
  always_comb begin
    wbuf_open = '0;
    if (up_wready && owner_store[owner_head]) begin
      wbuf_open[wseq_in[1:0]] = 1'b1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_wbuf
    slc_clock_gate u_gate (
      .clk      (clk),
      .enable   (wbuf_open[s]),
      .scan_en  (scan_en),
      .gated_clk(wbuf_clock[s])
    );

    logic [DATA_BITS-1:0] data;
    logic [STRB_BITS-1:0] strb;

    always_ff @(posedge wbuf_clock[s]) begin
      data <= up_wdata;
      strb <= up_wstrb;
    end

    assign wbuf_data[s] = data;
    assign wbuf_strb[s] = strb;
  end

  assign wbuf_stored = w_store;

  // the W beat the next cycle takes must find its slot free
  logic [1:0] owner_head_next;
  logic       head_store_next;
  logic [1:0] wseq_in_next;

  always_comb begin
    owner_head_next = owner_head + 2'(owner_done);
    head_store_next = owner_store[owner_head_next];
    if (aw_fire && owner_head + owner_count[1:0] == owner_head_next) begin
      head_store_next = !aw_request.error;
    end
    wseq_in_next = wseq_in[1:0] + 2'(w_store);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ready_q <= 1'b0;
    end else begin
      w_ready_q <= run && port_enable && owner_count_next != 3'd0 && (!head_store_next || !wbuf_valid_next[wseq_in_next]);
    end
  end

  assign up_wready = w_ready_q;

  assign command_word = wbuf_data[command_slot][31:0];
  assign command_strobe_ok = &wbuf_strb[command_slot][3:0];

  // ------------------------------------------------------------------
  // inbound registers, write data or memory data for one bank of a side
  // ------------------------------------------------------------------

  logic [1:0] inbound_load;
  logic [1:0] inbound_clock;

  always_comb begin
    inbound_load = '0;
    if (stage1_valid) begin
      inbound_load[wsend_side] = 1'b1;
    end
    if (stage2_valid_q) begin
      inbound_load[stage2_side_q] = 1'b1;
    end
    if (fill_send) begin
      inbound_load[fill_side] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      din_valid <= '0;
    end else begin
      din_valid <= '0;
      if (stage1_valid) begin
        din_valid[wsend_bank] <= 1'b1;
      end
      if (stage2_valid_q) begin
        din_valid[stage2_bank_q] <= 1'b1;
      end
      if (fill_send) begin
        din_valid[fill_bank] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_inbound
    slc_clock_gate u_gate (
      .clk      (clk),
      .enable   (inbound_load[s]),
      .scan_en  (scan_en),
      .gated_clk(inbound_clock[s])
    );

    logic                   fill;
    logic [BUFFER_BITS-1:0] buffer;
    logic                   beat;
    logic [1:0]             resp;
    logic [DATA_BITS-1:0]   data;
    logic [STRB_BITS-1:0]   strb;
    logic                   take_fill;
    logic [3:0]             take_slot;
    logic [DATA_BITS-1:0]   data_next;
    logic [STRB_BITS-1:0]   strb_next;

    // one-hot choice of the beat for this side
    always_comb begin
      take_fill = fill_send && fill_side == 1'(s);
      take_slot = '0;
      if (stage1_valid && wsend_side == 1'(s)) begin
        take_slot[stage1_slot] = 1'b1;
      end
      if (stage2_valid_q && stage2_side_q == 1'(s)) begin
        take_slot[stage2_slot_q] = 1'b1;
      end
      data_next = {DATA_BITS{take_fill}} & fill_data;
      strb_next = {STRB_BITS{take_fill}};
      for (int j = 0; j < 4; j++) begin
        data_next = data_next | ({DATA_BITS{take_slot[j]}} & wbuf_data[j]);
        strb_next = strb_next | ({STRB_BITS{take_slot[j]}} & wbuf_strb[j]);
      end
    end

    always_ff @(posedge inbound_clock[s]) begin
      fill <= take_fill;
      buffer <= take_fill ? fill_buffer : '0;
      beat <= take_fill ? fill_beat : (stage2_valid_q && stage2_side_q == 1'(s));
      resp <= take_fill ? fill_resp : RESP_OKAY;
      data <= data_next;
      strb <= strb_next;
    end

    assign din_fill[s] = fill;
    assign din_buffer[s] = buffer;
    assign din_beat[s] = beat;
    assign din_resp[s] = resp;
    assign din_data[s] = data;
    assign din_strb[s] = strb;
  end

  // ------------------------------------------------------------------
  // R junction and R buffer
  // ------------------------------------------------------------------

  // the arriving beat, and the beat written into the R buffer, which is memory data
  // when a memory beat goes in the same cycle as a hit beat goes straight out
  logic [DATA_BITS-1:0] junction_data;
  logic [DATA_BITS-1:0] buffer_data;

  always_comb begin
    junction_data = '0;
    if (junction_select[0]) begin
      junction_data = junction_data | side_dout_data[0];
    end
    if (junction_select[1]) begin
      junction_data = junction_data | side_dout_data[1];
    end
    if (junction_select[3]) begin
      junction_data = junction_data | DATA_BITS'(register_data);
    end
    buffer_data = junction_select[2] ? fill_data : junction_data;
  end

  logic [DATA_BITS-1:0] rbuf_data [LINES][2];
  logic [1:0]           rbuf_clock [LINES];

  for (genvar l = 0; l < LINES; l++) begin : g_line
    for (genvar h = 0; h < 2; h++) begin : g_half
      slc_clock_gate u_gate (
        .clk      (clk),
        .enable   (junction_write && junction_line == LINE_BITS'(l) && junction_half == 1'(h)),
        .scan_en  (scan_en),
        .gated_clk(rbuf_clock[l][h])
      );

      logic [DATA_BITS-1:0] data;

      always_ff @(posedge rbuf_clock[l][h]) begin
        data <= buffer_data;
      end

      assign rbuf_data[l][h] = data;
    end
  end

  // ------------------------------------------------------------------
  // R output register and its skid register
  // ------------------------------------------------------------------

  // The accept stage pushes a beat whenever the skid register is empty, so none of its
  // decisions wait for up_rready. A beat pushed while the output register is held waits in
  // the skid register for the next handshake.
  logic [DATA_BITS-1:0]   push_data;
  logic [DATA_BITS-1:0]   skid_data;
  logic [ID_BITS-1:0]     skid_id;
  logic [1:0]             skid_resp;
  logic                   skid_last;
  logic [ENTRY_INDEX-1:0] skid_entry;
  logic [LINE_BITS-1:0]   skid_line;
  logic                   skid_lined;
  logic [ENTRY_INDEX-1:0] out_entry_q;
  logic [LINE_BITS-1:0]   out_line_q;
  logic                   out_lined_q;
  logic                   r_valid_q;
  logic                   skid_valid_q;
  logic                   out_free;
  logic                   out_load;
  logic                   skid_load;
  logic                   skid_take;
  logic                   out_clock;
  logic                   skid_clock;

  // one-hot choice of the junction or one R buffer beat, none for an error beat
  always_comb begin
    push_data = {DATA_BITS{out_direct}} & junction_data;
    for (int l = 0; l < LINES; l++) begin
      for (int h = 0; h < 2; h++) begin
        push_data = push_data | ({DATA_BITS{out_read[2*l+h]}} & rbuf_data[l][h]);
      end
    end
  end

  // Keep up_rready out of the clock gate enables. Their gate clock runs well ahead of the
  // registers' clock, and the port arrives late. The skid register therefore takes every
  // beat pushed while the output register is full, and up_rready selects a hold in the
  // output register's data path.
  assign out_free = !r_valid_q || up_rready;
  assign out_load = skid_valid_q || out_push;
  assign skid_load = out_push && r_valid_q;
  assign skid_take = out_push && !out_free;
  assign out_ready = !skid_valid_q;

  slc_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
    skid_id <= out_id;
    skid_resp <= out_resp;
    skid_last <= out_last;
    skid_entry <= out_entry;
    skid_line <= out_line;
    skid_lined <= out_lined;
  end

  slc_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clock)
  );

  // nothing is pushed while the skid register is full, so the two sources can be ORed
  always_ff @(posedge out_clock) begin
    if (out_free) begin
      up_rdata <= push_data | ({DATA_BITS{skid_valid_q}} & skid_data);
      if (skid_valid_q) begin
        up_rid <= skid_id;
        up_rresp <= skid_resp;
        up_rlast <= skid_last;
        out_entry_q <= skid_entry;
        out_line_q <= skid_line;
        out_lined_q <= skid_lined;
      end else begin
        up_rid <= out_id;
        up_rresp <= out_resp;
        up_rlast <= out_last;
        out_entry_q <= out_entry;
        out_line_q <= out_line;
        out_lined_q <= out_lined;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      r_left <= 1'b0;
    end else begin
      if (out_free) begin
        r_valid_q <= skid_valid_q || out_push;
      end
      skid_valid_q <= skid_valid_q ? !out_free : skid_take;
      r_left <= r_valid_q && up_rready && up_rlast;
    end
  end

  // the entry and R buffer line of a last beat that has left, a cycle late
  always_ff @(posedge clk) begin
    r_left_entry <= out_entry_q;
    r_left_line <= out_line_q;
    r_left_lined <= out_lined_q;
  end

  assign up_rvalid = r_valid_q;

  // ------------------------------------------------------------------
  // B output register
  // ------------------------------------------------------------------

  logic b_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else if (b_load) begin
      b_valid_q <= 1'b1;
    end else if (up_bready) begin
      b_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      up_bid <= b_id;
      up_bresp <= b_resp;
    end
  end

  assign up_bvalid = b_valid_q;
  assign b_out_valid = b_valid_q;

endmodule
