// Top-level testbench of slc_top
`timescale 1ns/1ps

module tb;
  import tb_pkg::*;

  // clock and reset
  real         period_ns = 0.938;
  logic        clk = 0;
  logic        rst_n = 0;
  logic [2:0]  slice_id = 3'd5;
  logic        checking = 0;
  int          low_cycles = 0;
  int          high_cycles = 0;
  bit          reset_acted = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // slice ports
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
  logic [39:0]  scan_out;

  slc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .up_slice_id(slice_id),
    .scan_en    (1'b0),
    .scan_in    (40'b0),
    .scan_out   (scan_out),
    .up_awvalid (up_awvalid),
    .up_awready (up_awready),
    .up_awid    (up_awid),
    .up_awaddr  (up_awaddr),
    .up_awlen   (up_awlen),
    .up_awsize  (up_awsize),
    .up_awburst (up_awburst),
    .up_awlock  (up_awlock),
    .up_awuser  (up_awuser),
    .up_wvalid  (up_wvalid),
    .up_wready  (up_wready),
    .up_wdata   (up_wdata),
    .up_wstrb   (up_wstrb),
    .up_wlast   (up_wlast),
    .up_bvalid  (up_bvalid),
    .up_bready  (up_bready),
    .up_bid     (up_bid),
    .up_bresp   (up_bresp),
    .up_arvalid (up_arvalid),
    .up_arready (up_arready),
    .up_arid    (up_arid),
    .up_araddr  (up_araddr),
    .up_arlen   (up_arlen),
    .up_arsize  (up_arsize),
    .up_arburst (up_arburst),
    .up_arlock  (up_arlock),
    .up_aruser  (up_aruser),
    .up_rvalid  (up_rvalid),
    .up_rready  (up_rready),
    .up_rid     (up_rid),
    .up_rdata   (up_rdata),
    .up_rresp   (up_rresp),
    .up_rlast   (up_rlast),
    .dn_awvalid (dn_awvalid),
    .dn_awready (dn_awready),
    .dn_awid    (dn_awid),
    .dn_awaddr  (dn_awaddr),
    .dn_awlen   (dn_awlen),
    .dn_awsize  (dn_awsize),
    .dn_awburst (dn_awburst),
    .dn_awqos   (dn_awqos),
    .dn_wvalid  (dn_wvalid),
    .dn_wready  (dn_wready),
    .dn_wdata   (dn_wdata),
    .dn_wstrb   (dn_wstrb),
    .dn_wlast   (dn_wlast),
    .dn_bvalid  (dn_bvalid),
    .dn_bready  (dn_bready),
    .dn_bid     (dn_bid),
    .dn_bresp   (dn_bresp),
    .dn_arvalid (dn_arvalid),
    .dn_arready (dn_arready),
    .dn_arid    (dn_arid),
    .dn_araddr  (dn_araddr),
    .dn_arlen   (dn_arlen),
    .dn_arsize  (dn_arsize),
    .dn_arburst (dn_arburst),
    .dn_arqos   (dn_arqos),
    .dn_rvalid  (dn_rvalid),
    .dn_rready  (dn_rready),
    .dn_rid     (dn_rid),
    .dn_rdata   (dn_rdata),
    .dn_rresp   (dn_rresp),
    .dn_rlast   (dn_rlast)
  );

  tb_noc u_noc (.*);
  tb_memory u_memory (.*);

  // reset and tag initialization: every ready and valid output stays low, and the readies rise in time
  bit read_ready_seen;
  bit write_ready_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_cycles <= low_cycles + 1;
      high_cycles <= 0;
      read_ready_seen <= 0;
      write_ready_seen <= 0;
      if (low_cycles >= RESET_GRACE) reset_acted <= 1;
    end else begin
      low_cycles <= 0;
      high_cycles <= high_cycles + 1;
      if (up_arready === 1'b1) read_ready_seen <= 1;
      if (up_awready === 1'b1) write_ready_seen <= 1;
      if (reset_acted && high_cycles == READY_RISE_CYCLES && !(read_ready_seen && write_ready_seen))
        fail($sformatf("up_arready and up_awready not both high within %0d cycles after reset", READY_RISE_CYCLES));
    end
    checking <= rst_n && reset_acted;
    if ((!rst_n && low_cycles >= RESET_GRACE) || (rst_n && reset_acted && high_cycles < TAG_INIT_CYCLES)) begin
      if ({up_awready, up_wready, up_arready, dn_rready, dn_bready} !== 5'b0)
        fail($sformatf("ready high %0s reset: aw %b w %b ar %b dn r %b dn b %b",
                       rst_n ? "during tag initialization after" : "in",
                       up_awready, up_wready, up_arready, dn_rready, dn_bready));
      if ({up_rvalid, up_bvalid, dn_arvalid, dn_awvalid, dn_wvalid} !== 5'b0)
        fail($sformatf("valid high %0s reset: r %b b %b dn ar %b dn aw %b dn w %b",
                       rst_n ? "during tag initialization after" : "in",
                       up_rvalid, up_bvalid, dn_arvalid, dn_awvalid, dn_wvalid));
    end
  end

  // failure limit and watchdog
  longint cycle_limit = 60000;

  always @(posedge clk) begin
    if (u_noc.stalled) begin
      $display("  %s", u_memory.state());
      $display("BENCH FAIL: a request was not answered, the run stops here");
      $finish;
    end
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles, %0d requests outstanding",
                     cycle_limit, u_noc.pending_count));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // sequencing helpers

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  // returns at the edge that ends reset, so a request issued next is presented in the first cycle after it
  task automatic apply_reset(int cycles = 16);
    @(posedge clk);
    rst_n <= 0;
    step(cycles);
    u_noc.drop_all();
    u_noc.lines_written = 0;
    u_noc.shadow = u_memory.store;
    u_noc.unknown.delete();
    rst_n <= 1;
  endtask

  task automatic sync(int limit = 20000);
    int quiet = 0;
    longint start = cycle;
    while (quiet < 4) begin
      @(posedge clk);
      if (u_noc.idle()) quiet++;
      else quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("sync: %0d requests still outstanding after %0d cycles", u_noc.pending_count, limit));
        return;
      end
    end
  endtask

  task automatic memory_sync(int limit = 20000);
    int quiet = 0;
    longint start = cycle;
    sync(limit);
    while (quiet < 32) begin
      @(posedge clk);
      if (u_memory.idle() && u_noc.idle()) quiet++;
      else quiet = 0;
      if (cycle - start > limit) begin
        fail("memory port still busy");
        return;
      end
    end
  endtask

  task automatic set_pressure(int percent);
    u_noc.request_gap_percent = percent / 2;
    u_noc.rready_percent = 100 - percent;
    u_noc.bready_percent = 100 - percent;
    u_memory.ready_percent = 100 - percent;
    u_memory.gap_percent = percent / 2;
  endtask

  function automatic bit [35:0] line_address(int tag, int set_index, int bank);
    return {18'(tag), 6'(set_index), 3'(bank), slice_id, 6'b0};
  endfunction

  function automatic request_t access(bit write, bit [7:0] id, bit [35:0] addr, bit [7:0] len,
                                      bit [2:0] size, bit [1:0] burst, bit [7:0] user);
    request_t request = '0;
    request.write = write;
    request.id = id;
    request.addr = addr;
    request.len = len;
    request.size = size;
    request.burst = burst;
    request.user = user;
    request.check_resp = 1;
    request.data[0] = random_beat();
    request.data[1] = random_beat();
    request.strb[0] = '1;
    request.strb[1] = '1;
    return request;
  endfunction

  function automatic request_t command(bit [7:0] id, bit [31:0] word);
    request_t request = access(1, id, {18'b0, 6'b0, 3'b0, slice_id, 6'b0}, 0, 5, 2'b01, 8'h10);
    request.data[0] = {224'b0, word};
    return request;
  endfunction

  function automatic request_t register_read(bit [7:0] id, int index);
    request_t request = access(0, id, {18'b0, 6'(index), 3'b0, slice_id, 6'b0}, 0, 5, 2'b01, 8'h10);
    request.capture = 1;
    return request;
  endfunction

  task automatic read_register(bit [7:0] id, int index, output bit [63:0] value);
    int unsigned number = u_noc.issue(register_read(id, index));
    longint start = cycle;
    while (!u_noc.captured.exists(number) && cycle - start < ACCESS_BOUND) @(posedge clk);
    value = 64'hx;
    if (u_noc.captured.exists(number)) value = u_noc.captured[number];
  endtask

  // deactivate every active partition, then memory must hold what the NoC wrote
  task automatic flush_and_compare(bit skip_clean = 0);
    bit [63:0] descriptor [16];
    int unsigned number [16];
    int differences = 0;
    longint flush_start = cycle;
    sync();
    for (int partition = 0; partition < 16; partition++)
      number[partition] = u_noc.issue(register_read(8'hF0, partition));
    sync();
    for (int partition = 0; partition < 16; partition++) begin
      descriptor[partition] = 64'hx;
      if (u_noc.captured.exists(number[partition])) descriptor[partition] = u_noc.captured[number[partition]];
      else fail($sformatf("flush: descriptor %0d was not read", partition));
      if (descriptor[partition][35:34] == 2'd2 || descriptor[partition][35:34] == 2'd3)
        fail($sformatf("partition %0d still walking with no request outstanding: %h", partition,
                       descriptor[partition]));
    end
    // With no access written since the last flush no line can be dirty, so a case leaves the walks out.
    for (int partition = 0; partition < 16; partition++) begin
      if (descriptor[partition][35:34] == 2'd1 && !(skip_clean && u_noc.lines_written == 0))
        void'(u_noc.issue(command(8'hF1, {16'b0, 2'b0, 2'b0, 4'b0, 4'(partition), 4'd2})));
    end
    memory_sync();
    u_noc.lines_written = 0;
    foreach (u_noc.shadow[line]) begin
      bit [511:0] stored = u_memory.line_value(line);
      bit [63:0] lost = u_noc.unknown_bytes(line);
      for (int i = 0; i < 64; i++) begin
        if (!lost[i] && stored[8*i +: 8] != u_noc.shadow[line][8*i +: 8]) begin
          if (differences < 4)
            fail($sformatf("memory line %h byte %0d holds %h after the flush, expected %h", {line, 6'b0}, i,
                           stored[8*i +: 8], u_noc.shadow[line][8*i +: 8]));
          differences++;
        end
      end
    end
    foreach (u_memory.store[line]) begin
      if (!u_noc.shadow.exists(line) && u_memory.store[line] != initial_line(line)) begin
        fail($sformatf("memory line %h was written but the NoC never wrote it", {line, 6'b0}));
      end
    end
    $display("flush: %0d lines compared, %0d bytes differ, %0d cycles", u_noc.shadow.num(), differences,
             cycle - flush_start);
  endtask

  // ------------------------------------------------------------------
  // directed cases, one operation a line

  int unsigned fault_count;

  // words of a line, or steps of a plan with separator ";"
  function automatic void split(string text, ref string words [$], input byte separator);
    string word = "";
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c == "#") break;
      if (c == separator || (separator == " " && (c == 8'h09 || c == 8'h0a || c == 8'h0d))) begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else if (word.len() > 0 || c != " ") begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic void apply_flags(ref request_t request, input string words [$], input int first);
    for (int i = first; i < words.size(); i++) begin
      string word = words[i];
      if (word == "lat") request.latency = 1;
      else if (word == "hit") request.hit = 1;
      else if (word == "miss") request.miss = 1;
      else if (word == "zero") request.zero = 1;
      else if (word == "nodata") request.nodata = 1;
      else if (word == "noeffect") request.noeffect = 1;
      else if (word == "unknown") request.unknown = 1;
      else if (word == "lock") request.lock = 1;
      else if (word.len() > 6 && word.substr(0, 5) == "bound=") request.bound = word.substr(6, word.len() - 1).atoi();
      else if (word.len() > 4 && word.substr(0, 3) == "lag=") request.lag = word.substr(4, word.len() - 1).atoi();
      else if (word.len() > 4 && word.substr(0, 3) == "due=") request.due = word.substr(4, word.len() - 1).atoi();
      else if (word.len() > 5 && word.substr(0, 4) == "fill=") request.fill = word.substr(5, word.len() - 1).atoi();
      else if (word.len() > 6 && word.substr(0, 5) == "first=") request.first = word.substr(6, word.len() - 1).atoi();
      else if (word.len() > 6 && word.substr(0, 5) == "beat1=") request.resp[1] = 2'(hex32(word.substr(6, word.len() - 1)));
      else if (word.len() > 5 && word.substr(0, 4) == "word=") begin
        request.data[0] = {224'b0, hex32(word.substr(5, word.len() - 1))};
        request.data[1] = request.data[0];
      end else fail($sformatf("case: unknown flag %s", word));
    end
  endfunction

  // poll the status register until a walker holds a set at or above set_floor
  task automatic walk_poll(int set_floor, bit [7:0] id);
    bit [63:0] status;
    bit seen = 0;
    for (int poll = 0; poll < 400; poll++) begin
      read_register(id, 16, status);
      if ((status[0] && status[10:5] >= set_floor) || (status[11] && status[21:16] >= set_floor)) return;
      if (status[0] || status[11]) seen = 1;
      else if (seen) begin
        $display("walkpoll: the walk ended before set %0d was seen, later reads no longer meet it", set_floor);
        return;
      end
      step(2);
    end
    fail($sformatf("walkpoll: no walker reached set %0d", set_floor));
  endtask

  task automatic run_case(string name);
    string path = {"tests/cases/", name, ".txt"};
    string text;
    string words [$];
    int file = $fopen(path, "r");
    int number = 0;
    int wlag = 0;
    bit flushed = 0;
    if (file == 0) begin
      fail($sformatf("case %s: cannot open %s", name, path));
      return;
    end
    $display("case %s at cycle %0d", name, cycle);
    forever begin
      string op;
      bit last = !$fgets(text, file);
      number++;
      if (last) text = flushed ? "" : "memcheck";
      split(text, words, " ");
      if (words.size() == 0) begin
        if (last) break;
        continue;
      end
      op = words[0];
      flushed = op == "memcheck";
      if (op == "slice") begin
        if (hex32(words[1]) != 32'(slice_id)) fail($sformatf("case %s: written for slice %s", name, words[1]));
      end else if (op == "read" || op == "write") begin
        bit write = op == "write";
        request_t request = access(write, 8'(hex32(words[1])), 36'(hex256(words[2])), 8'(hex32(words[3])),
                                   3'(hex32(words[4])), 2'(hex32(words[5])), 8'(hex32(words[6])));
        int next = 7;
        if (write) begin
          request.strb[0] = hex32(words[7]);
          request.strb[1] = hex32(words[8]);
          next = 9;
          request.lag = wlag;
        end
        request.resp[0] = 2'(hex32(words[next]));
        request.resp[1] = request.resp[0];
        apply_flags(request, words, next + 1);
        void'(u_noc.issue(request));
      end else if (op == "config") begin
        request_t request = command(8'(hex32(words[1])), hex32(words[2]));
        request.resp[0] = 2'(hex32(words[3]));
        request.check_resp = words[3] != "-";
        void'(u_noc.issue(request));
      end else if (op == "cread") begin
        request_t request = register_read(8'(hex32(words[1])), int'(hex32(words[2])));
        request.check_value = 1;
        request.value = 64'(hex256(words[3]));
        request.value_mask = 64'(hex256(words[4]));
        apply_flags(request, words, 5);
        void'(u_noc.issue(request));
      end else if (op == "wait") begin
        step(words[1].atoi());
      end else if (op == "sync") begin
        sync();
      end else if (op == "memsync") begin
        memory_sync();
      end else if (op == "memidle") begin
        if (!u_memory.idle())
          fail($sformatf("case %s line %0d: %s", name, number, u_memory.state()));
      end else if (op == "memcheck") begin
        flush_and_compare(1);
      end else if (op == "clean") begin
        u_noc.lines_written = 0;
      end else if (op == "fault") begin
        if (sram_fault_pkg::armed == 0) fault_count = sram_fault_pkg::injected;
        sram_fault_pkg::arm(words[1], int'(hex32(words[2])), hex256(words[3]), words.size() > 4 ? words[4] : "");
      end else if (op == "faultcheck") begin
        if (sram_fault_pkg::armed != 0)
          fail($sformatf("case %s line %0d: %0d SRAM faults were never injected, %0d were", name, number,
                         sram_fault_pkg::armed, sram_fault_pkg::injected - fault_count));
        sram_fault_pkg::disarm();
      end else if (op == "memqos") begin
        u_memory.qos_expected[{words[2] == "w", 30'(hex256(words[1]) >> 6)}] = 4'(hex32(words[3]));
      end else if (op == "hold") begin
        bit low = words[2] == "1";
        if (words[1] == "r") u_noc.rready_percent = low ? 0 : 100;
        else if (words[1] == "b") u_noc.bready_percent = low ? 0 : 100;
        else if (words[1] == "dnar") u_memory.stop_ar = low;
        else if (words[1] == "dnaw") u_memory.stop_aw = low;
        else if (words[1] == "dnw") u_memory.stop_w = low;
        else fail($sformatf("case %s line %0d: unknown channel %s", name, number, words[1]));
      end else if (op == "memfault") begin
        u_memory.add_fault(30'(hex256(words[1]) >> 6), words[2] == "w", 2'(hex32(words[3])));
      end else if (op == "memfaultcheck") begin
        if (u_memory.faults.size() != 0)
          fail($sformatf("case %s line %0d: %0d memory faults never reached the memory port", name, number,
                         u_memory.faults.size()));
        u_memory.faults.delete();
      end else if (op == "memhold") begin
        u_memory.held_lines[30'(hex256(words[1]) >> 6)] = 1;
      end else if (op == "memrelease") begin
        u_memory.held_lines.delete(30'(hex256(words[1]) >> 6));
      end else if (op == "memalternate") begin
        u_memory.alternate = words[1] == "1";
      end else if (op == "memready") begin
        u_memory.ready_percent = words[1].atoi();
      end else if (op == "memdelay") begin
        u_memory.delay_min = words[1].atoi();
        u_memory.delay_max = words[2].atoi();
      end else if (op == "pressure") begin
        set_pressure(words[1].atoi());
      end else if (op == "wlag") begin
        wlag = words[1].atoi();
      end else if (op == "reset") begin
        apply_reset();
      end else if (op == "rate_begin") begin
        u_noc.rate_start(words[1].atoi(), words.size() > 2 && words[2] == "b");
      end else if (op == "rate_end") begin
        real rate = u_noc.rate_value();
        real limit = words[1].atoreal();
        u_noc.rate_active = 0;
        $display("case %s: %0.3f cycles per line over %0d %0s", name, rate, u_noc.rate_times.size(),
                 u_noc.rate_writes ? "writes" : "reads");
        if (rate > limit) fail($sformatf("case %s: %0.3f cycles per line, limit %0.2f", name, rate, limit));
      end else if (op == "walkpoll") begin
        walk_poll(int'(hex32(words[1])), 8'(hex32(words[2])));
      end else begin
        fail($sformatf("case %s line %0d: unknown operation %s", name, number, op));
      end
      if (last) break;
    end
    $fclose(file);
    sram_fault_pkg::disarm();
    u_memory.stop_ar = 0;
    u_memory.stop_aw = 0;
    u_memory.stop_w = 0;
    u_memory.qos_expected.delete();
    u_memory.held_lines.delete();
    u_memory.alternate = 0;
    set_pressure(0);
    u_memory.delay_min = 4;
    u_memory.delay_max = 24;
    apply_reset();
  endtask

  // ------------------------------------------------------------------
  // generated traffic

  task automatic activate(int partition, bit [15:0] mask, int level, bit wait_done = 1);
    request_t request = command(8'hE0, {mask, 2'b0, 2'(level), 4'b0, 4'(partition), 4'd1});
    request.resp[0] = 2'b00;
    void'(u_noc.issue(request));
    if (wait_done) sync();
  endtask

  // read lines spread over the banks and sets, bank changing every read
  function automatic bit [35:0] spread_line(int index, int tag);
    return line_address(tag, (index / 8) % 64, index % 8);
  endfunction

  task automatic warm(int lines, int tag);
    for (int index = 0; index < lines; index++)
      void'(u_noc.issue(access(0, 8'(index % 16), spread_line(index, tag), 1, 5, 2'b01, 8'h00)));
    memory_sync();
    step(64);
  endtask

  task automatic run_workload();
    real rate;
    activate(0, 16'hFFFF, 1);
    warm(128, 12'h100);
    u_noc.rate_start(64, 0);
    for (int index = 0; index < 704; index++)
      void'(u_noc.issue(access(0, 8'(index % 64), spread_line(index % 128, 12'h100), 1, 5, 2'b01, 8'h00)));
    sync();
    rate = u_noc.rate_value();
    u_noc.rate_active = 0;
    $display("FIGURE cycles_per_line %0.3f", rate);
    if (rate > 2.0) $display("workload: %0.3f cycles per line is above the target of 2.0", rate);
  endtask

  // random mix over a small pool of lines, so that sets overflow and lines meet
  task automatic random_traffic(int count, bit commands, bit finish = 1);
    for (int number = 0; number < count; number++) begin
      request_t request;
      int kind = $urandom_range(99);
      int tag = $urandom_range(6, 1);
      int set_index = $urandom_range(3);
      int bank = $urandom_range(7);
      int form = $urandom_range(4);
      bit [35:0] addr = line_address(tag, set_index, bank);
      bit [7:0] user = 8'($urandom_range(3));
      bit write = kind < 45;
      if (commands && kind >= 97) begin
        int partition = $urandom_range(3);
        bit [15:0] mask = 16'(16'h3 << (2 * $urandom_range(7)));
        int code = $urandom_range(3, 1);
        request = command(8'($urandom_range(15)), {mask, 2'b0, 2'($urandom_range(3)), 4'($urandom_range(3)),
                                                  4'(partition), 4'(code)});
        request.check_resp = 0;
        void'(u_noc.issue(request));
        continue;
      end
      case (form)
        0: request = access(write, 8'($urandom_range(15)), addr, 1, 5, 2'b01, user);
        1: request = access(write, 8'($urandom_range(15)), addr | 36'h20, 1, 5, 2'b10, user);
        2: request = access(write, 8'($urandom_range(15)), addr | 36'($urandom_range(1) << 5), 0, 5,
                            $urandom_range(1) ? 2'b01 : 2'b10, user);
        default: begin
          bit [2:0] size = 3'($urandom_range(4));
          bit [5:0] offset = 6'($urandom_range(63));
          request = access(write, 8'($urandom_range(15)), addr | 36'(offset), 0, size, 2'b01, user);
          request.strb[0] = narrow_strobes(offset[4:0], size);
        end
      endcase
      if (write && form < 3 && $urandom_range(2) == 0) begin
        request.strb[0] = $urandom();
        request.strb[1] = $urandom();
      end
      request.lock = $urandom_range(9) == 0;
      request.lag = write ? $urandom_range(3) == 0 ? $urandom_range(40) : 0 : 0;
      void'(u_noc.issue(request));
      if ($urandom_range(7) == 0) step($urandom_range(12));
    end
    if (finish) sync();
  endtask

  // ------------------------------------------------------------------
  // runs: each is a plan of steps, and every large task has one call site so that Verilator,
  // which inlines tasks, keeps the model small

  task automatic perform(string action);
    string words [$];
    split(action, words, " ");
    if (words[0] == "case") begin
      run_case(words[1]);
    end else if (words[0] == "workload") begin
      run_workload();
    end else if (words[0] == "partitions") begin
      // with "together" both walks run side by side
      bit together = words.size() > 3;
      activate(1, 16'(hex32(words[1])), 1, !together);
      if (words.size() > 2) activate(2, 16'(hex32(words[2])), 2, !together);
      if (together) sync();
    end else if (words[0] == "traffic") begin
      random_traffic(words[1].atoi(), words[2] == "1", words.size() < 4);
    end else if (words[0] == "pressure") begin
      set_pressure(words[1].atoi());
    end else if (words[0] == "wait") begin
      step(words[1].atoi());
    end else if (words[0] == "reset") begin
      apply_reset();
    end else if (words[0] == "flush") begin
      // A fast flush turns back-pressure off and has the memory answer in one or two cycles. The latency
      // is restored afterwards for the steps that follow.
      if (words.size() > 1) begin
        int delay_min = u_memory.delay_min;
        int delay_max = u_memory.delay_max;
        set_pressure(0);
        u_memory.delay_min = 1;
        u_memory.delay_max = 2;
        flush_and_compare();
        u_memory.delay_min = delay_min;
        u_memory.delay_max = delay_max;
      end else begin
        flush_and_compare();
      end
    end else if (words[0] == "latency") begin
      $display("FIGURE hit_latency_cycles %0d", u_noc.worst_latency);
      if (u_noc.latency_reads == 0) fail("latency: no read was measured");
    end else begin
      fail($sformatf("unknown step %s", action));
    end
  endtask

  initial begin
    string test;
    string name;
    string plan;
    string steps [$];
    int seed;
    int slice;
    test = "workload";
    name = "";
    seed = 1;
    slice = 5;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", name));
    if ($value$plusargs("slice=%d", slice)) slice_id = 3'(slice);
    void'($urandom(seed));
    failures = 0;
    cycle = 0;
    sram_fault_pkg::disarm();
    $display("run %s seed %0d slice %0d period %0.3f ns", test, seed, slice_id, period_ns);

    case (test)
      "workload": plan = "workload; flush";
      "latency":  plan = "case suite_latency; latency";
      "misses":   plan = "partitions 0003 0030 together; traffic 200 0; flush fast; reset; case suite_misses";
      "writes":   plan = "case r12_command_then_write";
      "ordering": plan = "case suite_ordering";
      "walks":    plan = {"case r4_three_commands; case r4_walk_with_traffic; case r5_reassign_then_activate; ",
                          "case suite_walk_entries; case walks_other_sets; case walk_under_misses"};
      "errors":   plan = "case suite_errors; case r10_tag_positions; case every_bank";
      "reset":    plan = {"case r11_reset_mid_traffic; partitions 000f; traffic 300 0 open; wait 60; reset; ",
                          "partitions 000f; traffic 200 0; flush fast"};
      "forms":    plan = "case forms; case error_responses; case plru_victims; case plru_every_set";
      "config":   plan = "case suite_config";
      "random":   plan = "pressure 40; partitions 0003 0030; traffic 400 1; flush";
      "protocol": plan = {"case suite_protocol; case murphi_walk_evict; case suite_protocol_walks; ",
                          "case murphi_entry_credits; case review2_1_install_gap"};
      "case":     plan = {"case ", name};
      default:    fail($sformatf("unknown test %s", test));
    endcase
    split(plan, steps, ";");

    apply_reset();
    foreach (steps[index]) perform(steps[index]);

    step(8);
    $display("run %s: %0d cycles, %0d reads and %0d writes accepted, %0d memory reads and %0d writes",
             test, cycle, u_noc.accepted_reads, u_noc.accepted_writes, u_memory.read_count,
             u_memory.write_count);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
