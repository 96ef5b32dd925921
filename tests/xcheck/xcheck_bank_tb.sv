// Reset bench of slc_bank, from X
`timescale 1ns/1ps

module xcheck_bank_tb;
  import xcheck_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_FROM = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int SETTLE_CYCLES = 60;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         req_valid, req_retag, req_first_beat, req_two_beats;
  logic [1:0]   req_op;
  logic [5:0]   req_set, req_entry;
  logic [17:0]  req_tag;
  logic [3:0]   req_part;
  logic [15:0]  req_ways;
  logic         req_grant_valid, req_bresp_valid;
  logic [1:0]   req_grant_buffer, req_bresp_buffer, req_bresp_resp;
  logic         din_valid, din_fill, din_beat;
  logic [1:0]   din_buffer, din_resp;
  logic [255:0] din_data;
  logic [31:0]  din_strb;
  logic         dout_valid;
  logic [1:0]   dout_resp;
  logic [255:0] dout_data;
  logic [31:0]  dout_strb;
  logic         sts_init, sts_hold, sts_miss_valid, sts_done_valid, sts_mreq_valid, sts_mreq_write;
  logic         sts_mreq_first_beat, sts_error_valid;
  logic [5:0]   sts_miss_entry, sts_done_entry, sts_mreq_set, sts_mreq_entry, sts_error_set;
  logic [1:0]   sts_done_resp, sts_mreq_buffer, sts_fill_free, sts_evict_free, sts_error_kind;
  logic [17:0]  sts_mreq_tag;
  logic [3:0]   sts_mreq_part, sts_error_way;

  slc_bank dut (.*);

  always #0.5 clk = ~clk;

  int cycle = 0;
  bit checking = 0;
  bit finished = 0;
  int reset_release = -1;
  int init_done = -1;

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
      watch("dout_valid", "", $isunknown(dout_valid));
      watch("dout_data", "", $isunknown(dout_data));
      watch("dout_strb", "", $isunknown(dout_strb));
      watch("dout_resp", "dout_valid", dout_valid !== 1'b0 && $isunknown(dout_resp));
      watch("sts_init", "", $isunknown(sts_init));
      watch("sts_hold", "", $isunknown(sts_hold));
      watch("sts_miss_valid", "", $isunknown(sts_miss_valid));
      watch("sts_miss_entry", "sts_miss_valid", sts_miss_valid !== 1'b0 && $isunknown(sts_miss_entry));
      watch("sts_done_valid", "", $isunknown(sts_done_valid));
      watch("sts_done_entry", "sts_done_valid", sts_done_valid !== 1'b0 && $isunknown(sts_done_entry));
      watch("sts_done_resp", "sts_done_valid", sts_done_valid !== 1'b0 && $isunknown(sts_done_resp));
      watch("sts_mreq_valid", "", $isunknown(sts_mreq_valid));
      watch("sts_mreq_fields", "sts_mreq_valid", sts_mreq_valid !== 1'b0 &&
            $isunknown({sts_mreq_write, sts_mreq_buffer, sts_mreq_tag, sts_mreq_set, sts_mreq_first_beat,
                        sts_mreq_part, sts_mreq_entry}));
      watch("sts_fill_free", "", $isunknown(sts_fill_free));
      watch("sts_evict_free", "", $isunknown(sts_evict_free));
      watch("sts_error_valid", "", $isunknown(sts_error_valid));
      watch("sts_error_fields", "sts_error_valid", sts_error_valid !== 1'b0 &&
            $isunknown({sts_error_kind, sts_error_set, sts_error_way}));
    end
  end

  // activity, so that a quiet bench can't pass
  int misses = 0, memory_reads = 0, memory_writes = 0, beats_out = 0, done = 0;

  always @(posedge clk) begin
    if (checking) begin
      misses += sts_miss_valid === 1'b1;
      memory_reads += sts_mreq_valid === 1'b1 && sts_mreq_write === 1'b0;
      memory_writes += sts_mreq_valid === 1'b1 && sts_mreq_write === 1'b1;
      beats_out += dout_valid === 1'b1;
      done += sts_done_valid === 1'b1;
    end
  end

  // hub side of the memory port: fill beats for a line read, grant and B for a line write
  typedef struct {
    bit       write;
    bit [1:0] buffer;
    bit       first_beat;
  } memory_request_t;

  memory_request_t memory_queue [$];
  bit din_busy = 0;

  always @(posedge clk) begin
    if (sts_mreq_valid === 1'b1)
      memory_queue.push_back('{sts_mreq_write, sts_mreq_buffer, sts_mreq_first_beat});
  end

  initial begin
    memory_request_t item;
    forever begin
      wait (memory_queue.size() > 0);
      item = memory_queue.pop_front();
      repeat (4) @(negedge clk);
      if (!item.write) begin
        wait (!din_busy);
        din_busy = 1;
        for (int beat = 0; beat < 2; beat++) begin
          din_valid = 1'b1;
          din_fill = 1'b1;
          din_buffer = item.buffer;
          din_beat = item.first_beat ^ beat[0];
          din_resp = 2'b00;
          din_data = {8{32'hC0DE_0000 | 32'(cycle)}};
          din_strb = '1;
          @(negedge clk);
        end
        din_valid = 1'b0;
        din_busy = 0;
      end else begin
        req_grant_valid = 1'b1;
        req_grant_buffer = item.buffer;
        @(negedge clk);
        req_grant_valid = 1'b0;
        repeat (8) @(negedge clk);
        req_bresp_valid = 1'b1;
        req_bresp_buffer = item.buffer;
        req_bresp_resp = 2'b00;
        @(negedge clk);
        req_bresp_valid = 1'b0;
      end
    end
  end

  // requests, one at a time
  task automatic request(bit [1:0] op, bit [5:0] set, bit [17:0] tag, bit [3:0] part, bit [15:0] ways,
                         bit [5:0] entry, bit first_beat, bit two_beats, bit [31:0] strobes = '1);
    wait (!din_busy);
    din_busy = (op == 2'd1);
    req_valid = 1'b1;
    req_op = op;
    req_set = set;
    req_tag = tag;
    req_part = part;
    req_ways = ways;
    req_retag = 1'b0;
    req_entry = entry;
    req_first_beat = first_beat;
    req_two_beats = two_beats;
    @(negedge clk);
    req_valid = 1'b0;
    if (op == 2'd1) begin
      for (int beat = 0; beat < 2; beat++) begin
        din_valid = 1'b1;
        din_fill = 1'b0;
        din_beat = beat[0];
        din_data = {8{32'h5EED_0000 | 32'(beat)}};
        din_strb = strobes;
        @(negedge clk);
      end
      din_valid = 1'b0;
      din_busy = 0;
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  initial begin
    int failures;

    // known idle inputs, unknown state
    failures = 0;
    {req_valid, req_grant_valid, req_bresp_valid, din_valid} = '0;
    {req_op, req_set, req_tag, req_part, req_ways, req_retag, req_entry, req_first_beat, req_two_beats} = '0;
    {req_grant_buffer, req_bresp_buffer, req_bresp_resp} = '0;
    {din_fill, din_buffer, din_beat, din_resp, din_data, din_strb} = '0;

    // reset, watched from CHECK_FROM cycles into it
    repeat (CHECK_FROM) @(negedge clk);
    checking = 1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
    rst_n = 1'b1;
    reset_release = cycle;
    while (sts_init !== 1'b0 && cycle < reset_release + 200) @(negedge clk);
    init_done = cycle;

    // idle, then a few requests
    repeat (IDLE_CYCLES) @(negedge clk);
    request(2'd0, 6'd3, 18'h1ABCD, 4'd0, 16'h0000, 6'd1, 1'b0, 1'b1);
    request(2'd1, 6'd4, 18'h00042, 4'd0, 16'h0000, 6'd2, 1'b0, 1'b1, 32'h0000_FFFF);
    request(2'd0, 6'd5, 18'h2F00F, 4'd1, 16'h00FF, 6'd3, 1'b1, 1'b1);
    request(2'd0, 6'd5, 18'h2F00F, 4'd1, 16'h00FF, 6'd4, 1'b0, 1'b1);
    request(2'd1, 6'd5, 18'h2F00F, 4'd1, 16'h00FF, 6'd5, 1'b0, 1'b1);
    request(2'd0, 6'd5, 18'h2F00F, 4'd1, 16'h00FF, 6'd6, 1'b1, 1'b0);
    request(2'd2, 6'd5, 18'h00000, 4'd1, 16'h00FF, 6'd62, 1'b0, 1'b0);
    repeat (IDLE_CYCLES) @(negedge clk);

    // report
    finished = 1;
    $display("XCHECK RESET released at cycle %0d, sts_init low at cycle %0d, watched from cycle %0d to %0d",
             reset_release, init_done, CHECK_FROM, cycle);
    $display("XCHECK ACTIVITY misses %0d memory_reads %0d memory_writes %0d beats_out %0d done %0d",
             misses, memory_reads, memory_writes, beats_out, done);
    foreach (logs[name]) begin
      logs[name].summary();
      failures += logs[name].unknown != 0;
    end
    if (failures)
      $display("XCHECK FAIL: %0d outputs unknown after reset", failures);
    else if (init_done >= reset_release + 200)
      $display("XCHECK FAIL: sts_init still high 200 cycles after reset");
    else if (memory_reads == 0 || memory_writes == 0 || beats_out == 0 || done == 0)
      $display("XCHECK FAIL: too little activity for the requests sent");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
