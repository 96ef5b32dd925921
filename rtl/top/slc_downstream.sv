// Downstream port: AXI4 master towards the memory controller
//
// Each bank's line reads and line writes wait in small queues of their own, and the
// head request of the highest partition priority goes out next, banks of equal
// priority in turn. A head that nine grants to other banks have passed over goes
// ahead of the priorities. A line write is issued together with a grant of two
// outbound slots to its bank, so the W beats come back from the spine in AW order
// into a four-beat W queue. Read data waits in a two-beat queue until the accept
// stage sends it on.
module slc_downstream
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   port_enable,
  input  logic                   scan_en,
  input  logic [2:0]             slice_id,

  // AXI4 master
  output logic                   dn_awvalid,
  input  logic                   dn_awready,
  output logic [DN_ID_BITS-1:0]  dn_awid,
  output logic [ADDR_BITS-1:0]   dn_awaddr,
  output logic [7:0]             dn_awlen,
  output logic [2:0]             dn_awsize,
  output logic [1:0]             dn_awburst,
  output logic [3:0]             dn_awqos,
  output logic                   dn_wvalid,
  input  logic                   dn_wready,
  output logic [DATA_BITS-1:0]   dn_wdata,
  output logic [STRB_BITS-1:0]   dn_wstrb,
  output logic                   dn_wlast,
  input  logic                   dn_bvalid,
  output logic                   dn_bready,
  input  logic [DN_ID_BITS-1:0]  dn_bid,
  input  logic [1:0]             dn_bresp,
  output logic                   dn_arvalid,
  input  logic                   dn_arready,
  output logic [DN_ID_BITS-1:0]  dn_arid,
  output logic [ADDR_BITS-1:0]   dn_araddr,
  output logic [7:0]             dn_arlen,
  output logic [2:0]             dn_arsize,
  output logic [1:0]             dn_arburst,
  output logic [3:0]             dn_arqos,
  input  logic                   dn_rvalid,
  output logic                   dn_rready,
  input  logic [DN_ID_BITS-1:0]  dn_rid,
  input  logic [DATA_BITS-1:0]   dn_rdata,
  input  logic [1:0]             dn_rresp,
  input  logic                   dn_rlast,

  // memory requests of the banks, before the hub's input register
  input  logic [BANKS-1:0]       sts_mreq_valid,
  input  logic [BANKS-1:0]       sts_mreq_write,
  input  logic [BUFFER_BITS-1:0] sts_mreq_buffer [BANKS],
  input  logic [TAG_BITS-1:0]    sts_mreq_tag [BANKS],
  input  logic [SET_BITS-1:0]    sts_mreq_set [BANKS],
  input  logic [BANKS-1:0]       sts_mreq_first_beat,
  input  logic [PART_BITS-1:0]   sts_mreq_part [BANKS],
  input  logic [ENTRY_BITS-1:0]  sts_mreq_entry [BANKS],
  input  logic [1:0]             priority_level [PARTITIONS],

  // line reads for the accept stage's fill map
  output logic [BANKS-1:0]       fill_valid,
  output logic [BUFFER_BITS-1:0] fill_buffer [BANKS],
  output logic [ENTRY_BITS-1:0]  fill_entry [BANKS],
  output logic [BANKS-1:0]       fill_first_beat,
  output logic                   read_sent,
  output logic [DN_ID_BITS-1:0]  read_sent_id,

  // grants
  input  logic [1:0]             grant_free,
  output logic [1:0]             write_starved,
  output logic [BANKS-1:0]       req_grant_valid,
  output logic [BUFFER_BITS-1:0] req_grant_buffer [2],

  // outbound side buses at the hub
  input  logic [1:0]             side_dout_valid,
  input  logic [DATA_BITS-1:0]   side_dout_data [2],
  input  logic [STRB_BITS-1:0]   side_dout_strb [2],

  // read data queue
  output logic                   mem_push,
  output logic [DN_ID_BITS-1:0]  mem_push_id,
  output logic                   mem_valid,
  output logic [2:0]             mem_bank,
  output logic [BUFFER_BITS-1:0] mem_buffer,
  output logic [1:0]             mem_resp,
  output logic                   mem_last,
  output logic [DATA_BITS-1:0]   mem_data,
  input  logic                   mem_pop,

  // write responses to the banks
  output logic [BANKS-1:0]       req_bresp_valid,
  output logic [BUFFER_BITS-1:0] req_bresp_buffer [2],
  output logic [1:0]             req_bresp_resp [2],

  output logic [1:0]             memory_errors
);

  localparam int DEPTH = FILL_EVICT_ENTRIES;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WQUEUE = 4;

  // ------------------------------------------------------------------
  // input registers
  // ------------------------------------------------------------------

  logic [BANKS-1:0]       mreq_valid_q;
  logic [BANKS-1:0]       mreq_write_q;
  logic [BUFFER_BITS-1:0] mreq_buffer_q [BANKS];
  logic [TAG_BITS-1:0]    mreq_tag_q [BANKS];
  logic [SET_BITS-1:0]    mreq_set_q [BANKS];
  logic [BANKS-1:0]       mreq_first_beat_q;
  logic [PART_BITS-1:0]   mreq_part_q [BANKS];
  logic [ENTRY_BITS-1:0]  mreq_entry_q [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid_q <= '0;
    end else begin
      mreq_valid_q <= sts_mreq_valid;
    end
    mreq_write_q <= sts_mreq_write;
    mreq_buffer_q <= sts_mreq_buffer;
    mreq_tag_q <= sts_mreq_tag;
    mreq_set_q <= sts_mreq_set;
    mreq_first_beat_q <= sts_mreq_first_beat;
    mreq_part_q <= sts_mreq_part;
    mreq_entry_q <= sts_mreq_entry;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_valid[b] = mreq_valid_q[b] && !mreq_write_q[b];
      fill_buffer[b] = mreq_buffer_q[b];
      fill_entry[b] = mreq_entry_q[b];
      fill_first_beat[b] = mreq_first_beat_q[b];
    end
  end

  // ------------------------------------------------------------------
  // per-bank queues, head in place 0
  // ------------------------------------------------------------------

  // A bank's places are packed, because an unpacked array of two dimensions gets other
  // register names in sign-off's reading of the RTL than in the netlist.
  logic [COUNT_BITS-1:0]              read_count [BANKS];
  logic [DEPTH-1:0][BUFFER_BITS-1:0]  read_buffer [BANKS];
  logic [DEPTH-1:0][TAG_BITS-1:0]     read_tag [BANKS];
  logic [DEPTH-1:0][SET_BITS-1:0]     read_set [BANKS];
  logic [DEPTH-1:0]                   read_first_beat [BANKS];
  logic [DEPTH-1:0][1:0]              read_priority [BANKS];
  logic [COUNT_BITS-1:0]              write_count [BANKS];
  logic [DEPTH-1:0][BUFFER_BITS-1:0]  write_buffer [BANKS];
  logic [DEPTH-1:0][TAG_BITS-1:0]     write_tag [BANKS];
  logic [DEPTH-1:0][SET_BITS-1:0]     write_set [BANKS];
  logic [DEPTH-1:0][1:0]              write_priority [BANKS];

  logic [BANKS-1:0] read_pop;
  logic [BANKS-1:0] write_pop;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [COUNT_BITS-1:0] read_kept;
      logic [COUNT_BITS-1:0] write_kept;
      read_kept = read_count[b] - COUNT_BITS'(read_pop[b]);
      write_kept = write_count[b] - COUNT_BITS'(write_pop[b]);
      if (!rst_n) begin
        read_count[b] <= '0;
        write_count[b] <= '0;
      end else begin
        read_count[b] <= read_kept + COUNT_BITS'(mreq_valid_q[b] && !mreq_write_q[b]);
        write_count[b] <= write_kept + COUNT_BITS'(mreq_valid_q[b] && mreq_write_q[b]);
      end
      for (int d = 0; d < DEPTH; d++) begin
        if (read_pop[b] && d < DEPTH - 1) begin
          read_buffer[b][d] <= read_buffer[b][d+1];
          read_tag[b][d] <= read_tag[b][d+1];
          read_set[b][d] <= read_set[b][d+1];
          read_first_beat[b][d] <= read_first_beat[b][d+1];
          read_priority[b][d] <= read_priority[b][d+1];
        end
        if (mreq_valid_q[b] && !mreq_write_q[b] && read_kept == COUNT_BITS'(d)) begin
          read_buffer[b][d] <= mreq_buffer_q[b];
          read_tag[b][d] <= mreq_tag_q[b];
          read_set[b][d] <= mreq_set_q[b];
          read_first_beat[b][d] <= mreq_first_beat_q[b];
          read_priority[b][d] <= priority_level[mreq_part_q[b]];
        end
        if (write_pop[b] && d < DEPTH - 1) begin
          write_buffer[b][d] <= write_buffer[b][d+1];
          write_tag[b][d] <= write_tag[b][d+1];
          write_set[b][d] <= write_set[b][d+1];
          write_priority[b][d] <= write_priority[b][d+1];
        end
        if (mreq_valid_q[b] && mreq_write_q[b] && write_kept == COUNT_BITS'(d)) begin
          write_buffer[b][d] <= mreq_buffer_q[b];
          write_tag[b][d] <= mreq_tag_q[b];
          write_set[b][d] <= mreq_set_q[b];
          write_priority[b][d] <= priority_level[mreq_part_q[b]];
        end
      end
    end
  end

  // the banks whose head has the highest priority of all heads
  function automatic logic [BANKS-1:0] top_priority(input logic [BANKS-1:0] present, input logic [1:0] level [BANKS]);
    logic [BANKS-1:0] chosen;
    chosen = '0;
    for (int l = 0; l < 4; l++) begin
      logic [BANKS-1:0] at_level;
      for (int b = 0; b < BANKS; b++) begin
        at_level[b] = present[b] && level[b] == 2'(l);
      end
      if (at_level != '0) begin
        chosen = at_level;
      end
    end
    return chosen;
  endfunction

  // A head that has seen AGE_LIMIT grants to other banks is aged, and while any head is
  // aged only the aged ones compete, in turn. At most BANKS - 1 aged heads go before it,
  // so a line read is sent after at most 16 grants to other banks whatever the priorities.
  localparam int AGE_LIMIT = 9;
  localparam int AGE_BITS = $clog2(AGE_LIMIT + 1);

  // ------------------------------------------------------------------
  // AR
  // ------------------------------------------------------------------

  logic [BANKS-1:0] read_present;
  logic [1:0]       read_level [BANKS];
  logic [BANKS-1:0] read_request;
  logic [BANKS-1:0] read_grant;
  logic [2:0]       read_bank;
  logic             read_any;
  logic             ar_load;
  logic [AGE_BITS-1:0] read_age [BANKS];
  logic [BANKS-1:0] read_aged;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_present[b] = read_count[b] != '0;
      read_level[b] = read_priority[b][0];
      read_aged[b] = read_age[b] == AGE_BITS'(AGE_LIMIT);
    end
    read_request = read_aged != '0 ? read_aged : top_priority(read_present, read_level);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n || read_pop[b]) begin
        read_age[b] <= '0;
      end else if (ar_load && read_present[b] && !read_aged[b]) begin
        read_age[b] <= read_age[b] + AGE_BITS'(1);
      end
    end
  end

  slc_arbiter #(
    .REQUESTS(BANKS)
  ) u_read_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (read_request),
    .advance    (ar_load),
    .grant_valid(read_any),
    .grant      (read_grant),
    .grant_index(read_bank)
  );

  assign ar_load = read_any && (!dn_arvalid || dn_arready);
  assign read_pop = ar_load ? read_grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_arvalid <= 1'b0;
      read_sent <= 1'b0;
    end else begin
      read_sent <= ar_load;
      if (ar_load) begin
        dn_arvalid <= 1'b1;
      end else if (dn_arready) begin
        dn_arvalid <= 1'b0;
      end
    end
  end

  // the ID again for the accept stage, so that the port register drives the pin alone
  always_ff @(posedge clk) begin
    if (ar_load) begin
      dn_arid <= {read_bank, read_buffer[read_bank][0]};
      read_sent_id <= {read_bank, read_buffer[read_bank][0]};
      dn_araddr <= {read_tag[read_bank][0], read_set[read_bank][0], read_bank, slice_id, read_first_beat[read_bank][0], 5'd0};
      dn_arqos <= {2'b00, read_priority[read_bank][0]};
    end
  end

  assign dn_arlen = 8'd1;
  assign dn_arsize = 3'd5;
  assign dn_arburst = BURST_WRAP;

  // ------------------------------------------------------------------
  // AW and grants, at most one every two cycles so that the beats never meet
  // ------------------------------------------------------------------

  logic [BANKS-1:0] write_present;
  logic [1:0]       write_level [BANKS];
  logic [BANKS-1:0] write_request;
  logic [BANKS-1:0] write_grant;
  logic [2:0]       write_bank;
  logic             write_any;
  logic             aw_load;
  logic             granted_q;

  logic [7:1] beat_arrive;
  logic [7:1] beat_side;
  logic [7:1] beat_last;
  logic [2:0] wqueue_count;
  logic [2:0] beats_due;
  logic       wqueue_room;

  always_comb begin
    beats_due = '0;
    for (int k = 1; k <= 7; k++) begin
      beats_due = beats_due + 3'(beat_arrive[k]);
    end
    wqueue_room = wqueue_count + beats_due <= 3'(WQUEUE - 2);
  end

  // Hits to a side may reserve every outbound slot of it. Once a side's writes have found
  // no free pair for STARVE_LIMIT cycles, the accept stage books a pair for them, and only
  // that side's writes compete until one is granted.
  localparam int STARVE_LIMIT = 16;

  logic [1:0] write_waiting;
  logic [1:0] side_granted;
  logic [4:0] starve_count [2];

  always_comb begin
    write_waiting = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (write_count[b] != '0) begin
        write_waiting[b / 4] = 1'b1;
      end
    end
    side_granted[0] = aw_load && !write_bank[2];
    side_granted[1] = aw_load && write_bank[2];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || side_granted[s] || !write_waiting[s]) begin
        starve_count[s] <= '0;
      end else if (!grant_free[s] && !write_starved[s]) begin
        starve_count[s] <= starve_count[s] + 5'd1;
      end
    end
  end

  assign write_starved[0] = starve_count[0] == 5'(STARVE_LIMIT);
  assign write_starved[1] = starve_count[1] == 5'(STARVE_LIMIT);

  // Aged line writes take part only while their side can be granted, so the side's own
  // count above still bounds the wait for a pair.
  logic [AGE_BITS-1:0] write_age [BANKS];
  logic [BANKS-1:0]    write_aged;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_present[b] = write_count[b] != '0 && grant_free[b / 4]
                         && (write_starved[b / 4] || write_starved == 2'b00 || write_starved == 2'b11);
      write_level[b] = write_priority[b][0];
      write_aged[b] = write_present[b] && write_age[b] == AGE_BITS'(AGE_LIMIT);
    end
    write_request = write_aged != '0 ? write_aged : top_priority(write_present, write_level);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n || write_pop[b]) begin
        write_age[b] <= '0;
      end else if (aw_load && write_count[b] != '0 && write_age[b] != AGE_BITS'(AGE_LIMIT)) begin
        write_age[b] <= write_age[b] + AGE_BITS'(1);
      end
    end
  end

  slc_arbiter #(
    .REQUESTS(BANKS)
  ) u_write_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (write_request),
    .advance    (aw_load),
    .grant_valid(write_any),
    .grant      (write_grant),
    .grant_index(write_bank)
  );

  assign aw_load = write_any && (!dn_awvalid || dn_awready) && !granted_q && wqueue_room;
  assign write_pop = aw_load ? write_grant : '0;

  // The grant register is named apart from its port. Under the port's name, sign-off's
  // reading of the RTL called it by the spine's input, and the register check found no
  // partner for it in the netlist.
  logic [BANKS-1:0] grant_valid_q;

  assign req_grant_valid = grant_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_awvalid <= 1'b0;
      granted_q <= 1'b0;
      grant_valid_q <= '0;
    end else begin
      granted_q <= aw_load;
      grant_valid_q <= write_pop;
      if (aw_load) begin
        dn_awvalid <= 1'b1;
      end else if (dn_awready) begin
        dn_awvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      dn_awid <= {write_bank, write_buffer[write_bank][0]};
      dn_awaddr <= {write_tag[write_bank][0], write_set[write_bank][0], write_bank, slice_id, 6'd0};
      dn_awqos <= {2'b00, write_priority[write_bank][0]};
      req_grant_buffer[write_bank[2]] <= write_buffer[write_bank][0];
    end
  end

  assign dn_awlen = 8'd1;
  assign dn_awsize = 3'd5;
  assign dn_awburst = BURST_INCR;

  // granted beats reach the hub five and six cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_arrive <= '0;
    end else begin
      beat_arrive <= {1'b0, beat_arrive[7:2]};
      if (aw_load) begin
        beat_arrive[5] <= 1'b1;
        beat_arrive[6] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_side <= {1'b0, beat_side[7:2]};
    beat_last <= {1'b0, beat_last[7:2]};
    if (aw_load) begin
      beat_side[5] <= write_bank[2];
      beat_side[6] <= write_bank[2];
      beat_last[5] <= 1'b0;
      beat_last[6] <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // W queue: the output register and three places behind it
  // ------------------------------------------------------------------

  localparam int BEHIND = WQUEUE - 1;

  logic [DATA_BITS-1:0] behind_data [BEHIND];
  logic [STRB_BITS-1:0] behind_strb [BEHIND];
  logic [BEHIND-1:0]    behind_last;
  logic [1:0]           behind_head;
  logic [1:0]           behind_count;
  logic                 w_valid_q;
  logic                 wqueue_push;
  logic                 wqueue_pop;
  logic                 out_take_push;
  logic                 out_take_behind;
  logic [1:0]           behind_tail;

  assign wqueue_push = beat_arrive[1] && side_dout_valid[beat_side[1]];
  assign wqueue_pop = w_valid_q && dn_wready;
  assign out_take_behind = (wqueue_pop || !w_valid_q) && behind_count != 2'd0;
  assign out_take_push = wqueue_push && (wqueue_pop || !w_valid_q) && behind_count == 2'd0;
  logic [2:0] behind_sum;

  assign behind_sum = 3'(behind_head) + 3'(behind_count);
  assign behind_tail = (behind_sum >= 3'(BEHIND)) ? 2'(behind_sum - 3'(BEHIND)) : behind_sum[1:0];
  assign wqueue_count = 3'(w_valid_q) + 3'(behind_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      behind_head <= '0;
      behind_count <= '0;
    end else begin
      w_valid_q <= out_take_push || out_take_behind || (w_valid_q && !dn_wready);
      if (out_take_behind) begin
        behind_head <= (behind_head == 2'(BEHIND - 1)) ? 2'd0 : behind_head + 2'd1;
      end
      behind_count <= behind_count - 2'(out_take_behind) + 2'(wqueue_push && !out_take_push);
    end
  end

  logic             out_clock;
  logic [BEHIND-1:0] behind_clock;

  slc_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_take_push || out_take_behind),
    .scan_en  (scan_en),
    .gated_clk(out_clock)
  );

  // The head has two bits for three places. It is compared with each place, so that a head
  // past the last one reads zero, where a plain index is X in simulation and free in the
  // netlist.
  logic [DATA_BITS-1:0] head_data;
  logic [STRB_BITS-1:0] head_strb;
  logic                 head_last;

  always_comb begin
    head_data = '0;
    head_strb = '0;
    head_last = 1'b0;
    for (int e = 0; e < BEHIND; e++) begin
      if (behind_head == 2'(e)) begin
        head_data = behind_data[e];
        head_strb = behind_strb[e];
        head_last = behind_last[e];
      end
    end
  end

  // the queue's oldest beat is behind the output register whenever there is one there
  always_ff @(posedge out_clock) begin
    if (behind_count != 2'd0) begin
      dn_wdata <= head_data;
      dn_wstrb <= head_strb;
      dn_wlast <= head_last;
    end else begin
      dn_wdata <= side_dout_data[beat_side[1]];
      dn_wstrb <= side_dout_strb[beat_side[1]];
      dn_wlast <= beat_last[1];
    end
  end

  for (genvar e = 0; e < BEHIND; e++) begin : g_wqueue
    logic [DATA_BITS-1:0] data;
    logic [STRB_BITS-1:0] strb;
    logic                 last;

    slc_clock_gate u_gate (
      .clk      (clk),
      .enable   (wqueue_push && !out_take_push && behind_tail == 2'(e)),
      .scan_en  (scan_en),
      .gated_clk(behind_clock[e])
    );

    always_ff @(posedge behind_clock[e]) begin
      data <= side_dout_data[beat_side[1]];
      strb <= side_dout_strb[beat_side[1]];
      last <= beat_last[1];
    end

    assign behind_data[e] = data;
    assign behind_strb[e] = strb;
    assign behind_last[e] = last;
  end

  assign dn_wvalid = w_valid_q;

  // ------------------------------------------------------------------
  // R queue, two beats so that the ready can be a register
  // ------------------------------------------------------------------

  logic [DATA_BITS-1:0]  rqueue_data [2];
  logic [DN_ID_BITS-1:0] rqueue_id [2];
  logic [1:0]            rqueue_resp [2];
  logic [1:0]            rqueue_last;
  logic                  rqueue_head;
  logic [1:0]            rqueue_count;
  logic [1:0]            rqueue_count_next;
  logic                  rqueue_push;
  logic                  r_ready_q;
  logic [1:0]            rqueue_clock;

  assign rqueue_push = dn_rvalid && dn_rready;
  assign rqueue_count_next = rqueue_count + 2'(rqueue_push) - 2'(mem_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rqueue_count <= '0;
      rqueue_head <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      rqueue_count <= rqueue_count_next;
      if (mem_pop) begin
        rqueue_head <= !rqueue_head;
      end
      r_ready_q <= run && port_enable && rqueue_count_next != 2'd2;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_rqueue
    slc_clock_gate u_gate (
      .clk      (clk),
      .enable   (rqueue_push && (rqueue_head ^ rqueue_count[0]) == 1'(e)),
      .scan_en  (scan_en),
      .gated_clk(rqueue_clock[e])
    );

    logic [DATA_BITS-1:0]  data;
    logic [DN_ID_BITS-1:0] id;
    logic [1:0]            resp;
    logic                  last;

    always_ff @(posedge rqueue_clock[e]) begin
      data <= dn_rdata;
      id <= dn_rid;
      resp <= dn_rresp;
      last <= dn_rlast;
    end

    assign rqueue_data[e] = data;
    assign rqueue_id[e] = id;
    assign rqueue_resp[e] = resp;
    assign rqueue_last[e] = last;
  end

  assign dn_rready = r_ready_q;
  assign mem_push = rqueue_push;
  assign mem_push_id = dn_rid;
  assign mem_valid = rqueue_count != '0;
  assign mem_bank = rqueue_id[rqueue_head][DN_ID_BITS-1 -: 3];
  assign mem_buffer = rqueue_id[rqueue_head][BUFFER_BITS-1:0];
  assign mem_resp = rqueue_resp[rqueue_head];
  assign mem_last = rqueue_last[rqueue_head];
  assign mem_data = rqueue_data[rqueue_head];

  // ------------------------------------------------------------------
  // B goes straight on to the bank
  // ------------------------------------------------------------------

  logic b_ready_q;
  logic b_fire;

  assign b_fire = dn_bvalid && dn_bready;
  assign dn_bready = b_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready_q <= 1'b0;
      req_bresp_valid <= '0;
    end else begin
      b_ready_q <= run && port_enable;
      req_bresp_valid <= '0;
      if (b_fire) begin
        req_bresp_valid[dn_bid[DN_ID_BITS-1 -: 3]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_fire) begin
      req_bresp_buffer[dn_bid[DN_ID_BITS-1]] <= dn_bid[BUFFER_BITS-1:0];
      req_bresp_resp[dn_bid[DN_ID_BITS-1]] <= dn_bresp;
    end
  end

  // error responses, counted a cycle late
  logic read_error_q;
  logic write_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      read_error_q <= rqueue_push && dn_rresp != RESP_OKAY;
      write_error_q <= b_fire && dn_bresp != RESP_OKAY;
    end
  end

  assign memory_errors = 2'(read_error_q) + 2'(write_error_q);

endmodule
