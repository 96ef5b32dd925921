// Reset bench of slc_top, from X
`timescale 1ns/1ps

module xcheck_top_tb;
  import xcheck_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_FROM = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int RESPONSE_BOUND = 3000;
  localparam int WALK_BOUND = 30000;
  localparam bit [2:0] SLICE = 3'd5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   up_slice_id = SLICE;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;
  logic         up_awvalid, up_awready, up_awlock;
  logic [7:0]   up_awid, up_awlen, up_awuser;
  logic [35:0]  up_awaddr;
  logic [2:0]   up_awsize;
  logic [1:0]   up_awburst;
  logic         up_wvalid, up_wready, up_wlast;
  logic [255:0] up_wdata;
  logic [31:0]  up_wstrb;
  logic         up_bvalid, up_bready;
  logic [7:0]   up_bid;
  logic [1:0]   up_bresp;
  logic         up_arvalid, up_arready, up_arlock;
  logic [7:0]   up_arid, up_arlen, up_aruser;
  logic [35:0]  up_araddr;
  logic [2:0]   up_arsize;
  logic [1:0]   up_arburst;
  logic         up_rvalid, up_rready, up_rlast;
  logic [7:0]   up_rid;
  logic [255:0] up_rdata;
  logic [1:0]   up_rresp;
  logic         dn_awvalid, dn_awready;
  logic [4:0]   dn_awid;
  logic [35:0]  dn_awaddr;
  logic [7:0]   dn_awlen;
  logic [2:0]   dn_awsize;
  logic [1:0]   dn_awburst;
  logic [3:0]   dn_awqos;
  logic         dn_wvalid, dn_wready, dn_wlast;
  logic [255:0] dn_wdata;
  logic [31:0]  dn_wstrb;
  logic         dn_bvalid, dn_bready;
  logic [4:0]   dn_bid;
  logic [1:0]   dn_bresp;
  logic         dn_arvalid, dn_arready;
  logic [4:0]   dn_arid;
  logic [35:0]  dn_araddr;
  logic [7:0]   dn_arlen;
  logic [2:0]   dn_arsize;
  logic [1:0]   dn_arburst;
  logic [3:0]   dn_arqos;
  logic         dn_rvalid, dn_rready, dn_rlast;
  logic [4:0]   dn_rid;
  logic [255:0] dn_rdata;
  logic [1:0]   dn_rresp;

  slc_top dut (.*);

  always #0.5 clk = ~clk;

  int cycle = 0;
  bit checking = 0;
  bit finished = 0;
  int reset_release = -1;
  int ready_seen = -1;

  always @(posedge clk) cycle <= cycle + 1;

  // watched outputs
  port_log logs [string];

  function automatic void watch(string name, string rule, bit is_unknown);
    if (!logs.exists(name))
      logs[name] = new(name, rule);
    logs[name].note(cycle, is_unknown, checking);
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      watch("up_awready", "", $isunknown(up_awready));
      watch("up_wready", "", $isunknown(up_wready));
      watch("up_arready", "", $isunknown(up_arready));
      watch("up_bvalid", "", $isunknown(up_bvalid));
      watch("up_b_fields", "up_bvalid", up_bvalid !== 1'b0 && $isunknown({up_bid, up_bresp}));
      watch("up_rvalid", "", $isunknown(up_rvalid));
      watch("up_r_fields", "up_rvalid", up_rvalid !== 1'b0 && $isunknown({up_rid, up_rresp, up_rlast}));
      watch("up_rdata", "up_rvalid", up_rvalid !== 1'b0 && $isunknown(up_rdata));
      watch("dn_awvalid", "", $isunknown(dn_awvalid));
      watch("dn_aw_fields", "dn_awvalid", dn_awvalid !== 1'b0 &&
            $isunknown({dn_awid, dn_awaddr, dn_awlen, dn_awsize, dn_awburst, dn_awqos}));
      watch("dn_wvalid", "", $isunknown(dn_wvalid));
      watch("dn_w_fields", "dn_wvalid", dn_wvalid !== 1'b0 && $isunknown({dn_wdata, dn_wstrb, dn_wlast}));
      watch("dn_arvalid", "", $isunknown(dn_arvalid));
      watch("dn_ar_fields", "dn_arvalid", dn_arvalid !== 1'b0 &&
            $isunknown({dn_arid, dn_araddr, dn_arlen, dn_arsize, dn_arburst, dn_arqos}));
      watch("dn_rready", "", $isunknown(dn_rready));
      watch("dn_bready", "", $isunknown(dn_bready));
    end
  end

  // NoC side: responses always taken
  int r_beats = 0, b_responses = 0, memory_reads = 0, memory_writes = 0;

  assign up_rready = 1'b1;
  assign up_bready = 1'b1;

  always @(posedge clk) begin
    if (checking) begin
      r_beats += up_rvalid === 1'b1 && up_rlast === 1'b1;
      b_responses += up_bvalid === 1'b1;
    end
  end

  // memory side: every address and data taken at once, reads answered after some cycles
  typedef struct {
    bit [4:0] id;
    int       due;
  } memory_reply_t;

  memory_reply_t read_replies [$];
  memory_reply_t write_ids [$];
  memory_reply_t write_replies [$];

  assign dn_arready = rst_n;
  assign dn_awready = rst_n;
  assign dn_wready = rst_n;

  always @(posedge clk) begin
    if (dn_arvalid === 1'b1 && dn_arready) begin
      read_replies.push_back('{dn_arid, cycle + 6});
      memory_reads++;
    end
    if (dn_awvalid === 1'b1 && dn_awready) begin
      write_ids.push_back('{dn_awid, 0});
      memory_writes++;
    end
    if (dn_wvalid === 1'b1 && dn_wready && dn_wlast === 1'b1 && write_ids.size() > 0)
      write_replies.push_back('{write_ids.pop_front().id, cycle + 4});
  end

  initial begin
    int waited;
    {dn_rvalid, dn_rlast, dn_rid, dn_rdata, dn_rresp} = '0;
    forever begin
      @(negedge clk);
      dn_rvalid = 1'b0;
      dn_rlast = 1'b0;
      if (read_replies.size() > 0 && read_replies[0].due <= cycle) begin
        for (int beat = 0; beat < 2; beat++) begin
          dn_rvalid = 1'b1;
          dn_rid = read_replies[0].id;
          dn_rdata = {8{32'hD0D0_0000 | 32'(cycle)}};
          dn_rresp = 2'b00;
          dn_rlast = beat[0];
          waited = 0;
          do begin
            @(posedge clk);
            waited++;
          end while (dn_rready !== 1'b1 && waited < RESPONSE_BOUND);
          @(negedge clk);
        end
        dn_rvalid = 1'b0;
        dn_rlast = 1'b0;
        void'(read_replies.pop_front());
      end
    end
  end

  initial begin
    int waited;
    {dn_bvalid, dn_bid, dn_bresp} = '0;
    forever begin
      @(negedge clk);
      dn_bvalid = 1'b0;
      if (write_replies.size() > 0 && write_replies[0].due <= cycle) begin
        dn_bvalid = 1'b1;
        dn_bid = write_replies[0].id;
        dn_bresp = 2'b00;
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (dn_bready !== 1'b1 && waited < RESPONSE_BOUND);
        @(negedge clk);
        dn_bvalid = 1'b0;
        void'(write_replies.pop_front());
      end
    end
  end

  // requests
  function automatic bit [35:0] line_address(bit [17:0] tag, bit [5:0] set, bit [2:0] bank);
    return {tag, set, bank, SLICE, 6'b0};
  endfunction

  // A request that finds no ready or gets no response stops the sequence, so that a broken design
  // ends the run in bounded time.
  bit stalled = 0;

  task automatic handshake(input string channel, ref logic ready);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ready !== 1'b1 && waited < RESPONSE_BOUND);
    if (ready !== 1'b1) begin
      $display("XCHECK STALL no %s handshake in %0d cycles", channel, RESPONSE_BOUND);
      stalled = 1;
    end
    @(negedge clk);
  endtask

  task automatic read(bit [7:0] id, bit [35:0] address, bit [7:0] length, bit [7:0] user);
    int responses_before = r_beats;
    int start = cycle;
    if (stalled)
      return;
    up_arvalid = 1'b1;
    up_arid = id;
    up_araddr = address;
    up_arlen = length;
    up_arsize = 3'd5;
    up_arburst = 2'b01;
    up_arlock = 1'b0;
    up_aruser = user;
    handshake("AR", up_arready);
    up_arvalid = 1'b0;
    while (!stalled && r_beats == responses_before && cycle - start < RESPONSE_BOUND) @(negedge clk);
    stalled |= r_beats == responses_before;
  endtask

  task automatic write(bit [7:0] id, bit [35:0] address, bit [7:0] length, bit [7:0] user, bit [255:0] data,
                       int bound = RESPONSE_BOUND);
    int responses_before = b_responses;
    int start = cycle;
    if (stalled)
      return;
    up_awvalid = 1'b1;
    up_awid = id;
    up_awaddr = address;
    up_awlen = length;
    up_awsize = 3'd5;
    up_awburst = 2'b01;
    up_awlock = 1'b0;
    up_awuser = user;
    handshake("AW", up_awready);
    up_awvalid = 1'b0;
    for (int beat = 0; beat <= length && !stalled; beat++) begin
      up_wvalid = 1'b1;
      up_wdata = data ^ 256'(beat);
      up_wstrb = '1;
      up_wlast = beat == length;
      handshake("W", up_wready);
    end
    up_wvalid = 1'b0;
    while (!stalled && b_responses == responses_before && cycle - start < bound) @(negedge clk);
    stalled |= b_responses == responses_before;
  endtask

  initial begin
    int failures;
    int expected_r;
    int expected_b;

    failures = 0;
    {up_arvalid, up_arid, up_araddr, up_arlen, up_arsize, up_arburst, up_arlock, up_aruser} = '0;
    {up_awvalid, up_awid, up_awaddr, up_awlen, up_awsize, up_awburst, up_awlock, up_awuser} = '0;
    {up_wvalid, up_wdata, up_wstrb, up_wlast} = '0;

    // reset, watched from CHECK_FROM cycles into it
    repeat (CHECK_FROM) @(negedge clk);
    checking = 1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
    rst_n = 1'b1;
    reset_release = cycle;
    while (!(up_arready === 1'b1 && up_awready === 1'b1) && cycle < reset_release + 200) @(negedge clk);
    ready_seen = cycle;

    // idle, then a few requests: a status read, pass-through accesses, a wrong slice, two commands,
    // and an allocating write and read
    repeat (IDLE_CYCLES) @(negedge clk);
    read(8'h01, {18'b0, 6'd16, 3'b0, SLICE, 6'b0}, 8'd0, 8'h10);
    read(8'h02, line_address(18'h1ABCD, 6'd17, 3'd5), 8'd1, 8'h00);
    write(8'h03, line_address(18'h00042, 6'd3, 3'd2), 8'd1, 8'h00, {8{32'h1234_5678}});
    read(8'h04, {18'h1ABCD, 6'd17, 3'd5, SLICE ^ 3'd1, 6'b0}, 8'd0, 8'h00);
    write(8'h05, {18'b0, 6'b0, 3'b0, SLICE, 6'b0}, 8'd0, 8'h10, {224'b0, 32'h0000_2014});
    write(8'h06, {18'b0, 6'b0, 3'b0, SLICE, 6'b0}, 8'd0, 8'h10, {224'b0, 32'h000F_0011}, WALK_BOUND);
    write(8'h07, line_address(18'h2F00F, 6'd9, 3'd1), 8'd1, 8'h01, {8{32'hCAFE_F00D}});
    read(8'h08, line_address(18'h2F00F, 6'd9, 3'd1), 8'd1, 8'h01);
    expected_r = 4;
    expected_b = 4;
    repeat (IDLE_CYCLES) @(negedge clk);

    // report
    finished = 1;
    $display("XCHECK RESET released at cycle %0d, readies high at cycle %0d, watched from cycle %0d to %0d",
             reset_release, ready_seen, CHECK_FROM, cycle);
    $display("XCHECK ACTIVITY read_responses %0d write_responses %0d memory_reads %0d memory_writes %0d",
             r_beats, b_responses, memory_reads, memory_writes);
    foreach (logs[name]) begin
      logs[name].summary();
      failures += logs[name].unknown != 0;
    end
    if (failures)
      $display("XCHECK FAIL: %0d outputs unknown after reset", failures);
    else if (ready_seen >= reset_release + 200)
      $display("XCHECK FAIL: the readies did not rise after reset");
    else if (stalled || r_beats != expected_r || b_responses != expected_b || memory_reads == 0 || memory_writes == 0)
      $display("XCHECK FAIL: %0d of %0d read and %0d of %0d write responses, %0d memory reads, %0d writes",
               r_beats, expected_r, b_responses, expected_b, memory_reads, memory_writes);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
