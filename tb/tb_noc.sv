// NoC-side driver, response monitor and scoreboard of the slice testbench
`timescale 1ns/1ps
module tb_noc
  import tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,

  output logic         up_awvalid,
  input  logic         up_awready,
  output logic [7:0]   up_awid,
  output logic [35:0]  up_awaddr,
  output logic [7:0]   up_awlen,
  output logic [2:0]   up_awsize,
  output logic [1:0]   up_awburst,
  output logic         up_awlock,
  output logic [7:0]   up_awuser,
  output logic         up_wvalid,
  input  logic         up_wready,
  output logic [255:0] up_wdata,
  output logic [31:0]  up_wstrb,
  output logic         up_wlast,
  input  logic         up_bvalid,
  output logic         up_bready,
  input  logic [7:0]   up_bid,
  input  logic [1:0]   up_bresp,
  output logic         up_arvalid,
  input  logic         up_arready,
  output logic [7:0]   up_arid,
  output logic [35:0]  up_araddr,
  output logic [7:0]   up_arlen,
  output logic [2:0]   up_arsize,
  output logic [1:0]   up_arburst,
  output logic         up_arlock,
  output logic [7:0]   up_aruser,
  input  logic         up_rvalid,
  output logic         up_rready,
  input  logic [7:0]   up_rid,
  input  logic [255:0] up_rdata,
  input  logic [1:0]   up_rresp,
  input  logic         up_rlast
);

  typedef struct packed {
    bit [255:0] data;
    bit [31:0]  strb;
    bit         last;
    longint     eligible;
  } write_beat_t;

  // settings, changed by the bench between phases
  int request_gap_percent = 0;
  int rready_percent = 100;
  int bready_percent = 100;
  bit verbose = 0;

  initial verbose = $test$plusargs("verbose");

  request_t    read_queue [$];
  request_t    write_queue [$];
  write_beat_t beat_queue [$];
  pending_t    reads_pending [256][$];
  pending_t    writes_pending [256][$];
  longint      deadline_read [256][$];
  longint      deadline_write [256][$];
  int unsigned pending_count;
  int unsigned serial;
  bit          stalled;
  longint      beats_queued;
  longint      beats_sent;

  bit [511:0]  shadow [bit [29:0]];
  bit [63:0]   unknown [bit [29:0]];
  bit [63:0]   captured [int unsigned];

  // Accesses to one line are served one at a time in acceptance order, so a memory read of a line
  // after the last response to that line belongs to the read that is answered next. The set is too
  // coarse: the hub lets a younger access to the set issue once an older read's data is in the R
  // buffer, which may be long before that data leaves behind older responses of its ID.
  longint      line_done [bit [29:0]];

  // figures
  int          worst_latency;
  int unsigned latency_reads;
  bit          rate_active;
  bit          rate_writes;
  int          rate_skip;
  longint      rate_times [$];
  int unsigned accepted_reads;
  int unsigned accepted_writes;
  int unsigned lines_written;
  longint      last_accept;
  longint      rready_low_cycles;

  request_t    current_read;
  request_t    current_write;

  // Both arms of a ?: are evaluated in the simulator, which adds a missing key on the read, so these
  // take an if.
  function automatic bit [511:0] shadow_line(bit [29:0] line);
    if (shadow.exists(line)) return shadow[line];
    return initial_line(line);
  endfunction

  function automatic bit [63:0] unknown_bytes(bit [29:0] line);
    if (unknown.exists(line)) return unknown[line];
    return 64'b0;
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && write_queue.size() == 0 && beat_queue.size() == 0 && pending_count == 0
           && !up_arvalid && !up_awvalid && !up_wvalid;
  endfunction

  function automatic int unsigned issue(request_t request);
    serial++;
    request.serial = serial;
    request.issued = cycle;
    if (request.write) write_queue.push_back(request);
    else read_queue.push_back(request);
    return serial;
  endfunction

  function automatic void drop_all();
    read_queue.delete();
    write_queue.delete();
    beat_queue.delete();
    for (int id = 0; id < 256; id++) begin
      reads_pending[id].delete();
      writes_pending[id].delete();
      deadline_read[id].delete();
      deadline_write[id].delete();
    end
    pending_count = 0;
    line_done.delete();
    beats_queued = 0;
    beats_sent = 0;
  endfunction

  // lines are counted at AR handshakes of reads, or at B handshakes of writes
  function automatic void rate_start(int skip, bit writes);
    rate_active = 1;
    rate_writes = writes;
    rate_skip = skip;
    rate_times.delete();
  endfunction

  function automatic real rate_value();
    if (rate_times.size() < 2) return 1.0e9;
    return real'(rate_times[$] - rate_times[0]) / real'(rate_times.size() - 1);
  endfunction

  function automatic int unsigned bound_of(request_t request);
    if (request.bound != 0) return request.bound;
    if (request.write && request.user[7:4] == 4'd1) return COMMAND_BOUND;
    return ACCESS_BOUND;
  endfunction

  function automatic string describe(request_t request);
    return $sformatf("%s #%0d id %h addr %h len %0d size %0d burst %0d user %h",
                     request.write ? "write" : "read", request.serial, request.id, request.addr,
                     request.len, request.size, request.burst, request.user);
  endfunction

  // a write changes the expected memory at its AW handshake, the order in which the slice serves it
  function automatic void accept_write(request_t request);
    pending_t pending;
    longint deadline = cycle + longint'(bound_of(request));
    pending = '0;
    pending.request = request;
    pending.accepted = cycle;
    if (request.user[7:4] == 4'd0 && !request.zero && !request.noeffect) begin
      bit [29:0] line = request.addr[35:6];
      bit [511:0] value = shadow_line(line);
      bit [63:0] lost = unknown_bytes(line);
      for (int index = 0; index < 2; index++) begin
        int beat;
        if (index > int'(request.len)) break;
        beat = beat_of(request, index);
        for (int i = 0; i < 32; i++) begin
          if (request.strb[index][i]) begin
            value[256*beat + 8*i +: 8] = request.data[index][8*i +: 8];
            lost[32*beat + i] = request.unknown;
          end
        end
      end
      shadow[line] = value;
      unknown[line] = lost;
      lines_written++;
    end
    if (deadline_write[request.id].size() > 0 && deadline_write[request.id][$] + 64 > deadline)
      deadline = deadline_write[request.id][$] + longint'(bound_of(request));
    writes_pending[request.id].push_back(pending);
    deadline_write[request.id].push_back(deadline);
    accepted_writes++;
    last_accept = cycle;
  endfunction

  // a read takes its expected data from the shadow memory at its AR handshake
  function automatic void accept_read(request_t request);
    pending_t pending;
    longint deadline = cycle + longint'(bound_of(request));
    pending = '0;
    pending.request = request;
    pending.accepted = cycle;
    if (request.user[7:4] == 4'd0 && !request.zero) begin
      bit [29:0] line = request.addr[35:6];
      bit [511:0] value = shadow_line(line);
      bit [63:0] lost = unknown_bytes(line);
      for (int index = 0; index < 2; index++) begin
        int beat = beat_of(request, index);
        pending.expect_data[index] = value[256*beat +: 256];
        pending.expect_known[index] = ~lost[32*beat +: 32];
      end
      if (rate_active && !rate_writes) begin
        if (rate_skip > 0) rate_skip--;
        else rate_times.push_back(cycle);
      end
    end
    pending.older = reads_pending[request.id].size() > 0;
    pending.rready_low = rready_low_cycles;
    if (deadline_read[request.id].size() > 0 && deadline_read[request.id][$] + 64 > deadline)
      deadline = deadline_read[request.id][$] + longint'(bound_of(request));
    reads_pending[request.id].push_back(pending);
    deadline_read[request.id].push_back(deadline);
    accepted_reads++;
    last_accept = cycle;
  endfunction

  function automatic void check_read_beat();
    pending_t pending;
    request_t request;
    int index;
    bit [1:0] resp;
    if (reads_pending[up_rid].size() == 0) begin
      fail($sformatf("R beat with id %h and no outstanding read of that id", up_rid));
      return;
    end
    pending = reads_pending[up_rid][0];
    request = pending.request;
    index = int'(pending.beats);
    resp = expected_resp(request, index);
    if (index == 0) begin
      int latency = int'(cycle - pending.accepted) - 1;
      if (request.latency) begin
        latency_reads++;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > HIT_LATENCY_BOUND)
          fail($sformatf("hit latency %0d cycles, bound %0d: %s", latency, HIT_LATENCY_BOUND, describe(request)));
      end
      // judged only where the bound holds, with nothing older of the ID and up_rready high throughout
      if (request.first != 0 && !pending.older && pending.rready_low == rready_low_cycles
          && latency > int'(request.first))
        fail($sformatf("first beat %0d cycles after the handshake, expected within %0d: %s", latency,
                       request.first, describe(request)));
    end
    if (request.check_resp && up_rresp !== resp)
      fail($sformatf("R beat %0d resp %0d, expected %0d: %s", index, up_rresp, resp, describe(request)));
    if (up_rlast !== (index == int'(request.len)))
      fail($sformatf("R beat %0d rlast %b, burst of %0d beats: %s", index, up_rlast, request.len + 1,
                     describe(request)));
    if (request.user[7:4] == 4'd1 && !request.zero) begin
      bit [63:0] value = up_rdata[63:0];
      if (request.capture) captured[request.serial] = value;
      if (request.check_value && ((value ^ request.value) & request.value_mask) != 0)
        fail($sformatf("register %0d reads %h, expected %h under mask %h", request.addr[17:12], value,
                       request.value, request.value_mask));
      if (up_rdata[255:64] !== 0)
        fail($sformatf("register %0d: upper data bits not zero", request.addr[17:12]));
    end else if (request.zero) begin
      if (up_rdata !== 0)
        fail($sformatf("R beat %0d of a refused read carries data: %s", index, describe(request)));
    end else if (!(request.nodata && up_rresp != 2'b00) && index < 2) begin
      bit [255:0] mask = byte_mask(pending.expect_known[index]);
      if (((up_rdata ^ pending.expect_data[index]) & mask) != 0 || $isunknown(up_rdata))
        fail($sformatf("R beat %0d data %h, expected %h: %s", index, up_rdata, pending.expect_data[index],
                       describe(request)));
    end
    pending.beats++;
    if (index == int'(request.len) && deadline_read[up_rid][0] < cycle)
      fail($sformatf("read answered %0d cycles after its handshake, expected within %0d: %s",
                     cycle - pending.accepted, bound_of(request), describe(request)));
    if (index == int'(request.len) && request.due != 0 && cycle - request.issued > longint'(request.due))
      fail($sformatf("read done %0d cycles after it was issued, expected within %0d: %s", cycle - request.issued,
                     request.due, describe(request)));
    if (index == int'(request.len) && request.fill != 0) begin
      if (!read_done.exists(request.addr[35:6]) || read_done[request.addr[35:6]] < pending.accepted)
        fail($sformatf("expected a miss but the memory port never returned the line: %s", describe(request)));
      else if (cycle - 1 - read_done[request.addr[35:6]] > longint'(request.fill))
        fail($sformatf("last beat %0d cycles after the memory port's, expected within %0d: %s",
                       cycle - 1 - read_done[request.addr[35:6]], request.fill, describe(request)));
    end
    if (index == int'(request.len) && (request.hit || request.miss)) begin
      bit fetched = read_started.exists(request.addr[35:6]) && read_started[request.addr[35:6]] >= pending.accepted
                    && !(line_done.exists(request.addr[35:6])
                         && read_started[request.addr[35:6]] <= line_done[request.addr[35:6]]);
      if (request.hit && fetched)
        fail($sformatf("expected a hit but the memory port read the line: %s", describe(request)));
      if (request.miss && !fetched)
        fail($sformatf("expected a miss but the memory port never read the line: %s", describe(request)));
    end
    if (index == int'(request.len) && request.user[7:4] == 4'd0 && !request.zero)
      line_done[request.addr[35:6]] = cycle;
    if (index == int'(request.len)) begin
      void'(reads_pending[up_rid].pop_front());
      void'(deadline_read[up_rid].pop_front());
      pending_count--;
    end else begin
      reads_pending[up_rid][0] = pending;
    end
  endfunction

  function automatic void check_write_response();
    pending_t pending;
    request_t request;
    if (writes_pending[up_bid].size() == 0) begin
      fail($sformatf("B with id %h and no outstanding write of that id", up_bid));
      return;
    end
    pending = writes_pending[up_bid].pop_front();
    request = pending.request;
    if (deadline_write[up_bid][0] < cycle)
      fail($sformatf("write answered %0d cycles after its handshake, expected within %0d: %s",
                     cycle - pending.accepted, bound_of(request), describe(request)));
    void'(deadline_write[up_bid].pop_front());
    pending_count--;
    if (beats_sent < request.last_beat)
      fail($sformatf("B before the write's last W beat: %s", describe(request)));
    if (request.due != 0 && cycle - request.issued > longint'(request.due))
      fail($sformatf("write done %0d cycles after it was issued, expected within %0d: %s", cycle - request.issued,
                     request.due, describe(request)));
    if (request.check_resp && up_bresp !== request.resp[0])
      fail($sformatf("B resp %0d, expected %0d: %s", up_bresp, request.resp[0], describe(request)));
    if (request.user[7:4] == 4'd0 && !request.zero) begin
      line_done[request.addr[35:6]] = cycle;
      if (rate_active && rate_writes) begin
        if (rate_skip > 0) rate_skip--;
        else rate_times.push_back(cycle);
      end
    end
  endfunction

  function automatic string state();
    return $sformatf("NoC port: arvalid %b arready %b awvalid %b awready %b wvalid %b wready %b rvalid %b bvalid %b, %0d reads and %0d writes queued, %0d W beats queued, %0d requests outstanding",
                     up_arvalid, up_arready, up_awvalid, up_awready, up_wvalid, up_wready, up_rvalid, up_bvalid,
                     read_queue.size(), write_queue.size(), beat_queue.size(), pending_count);
  endfunction

  function automatic void check_deadlines();
    for (int id = 0; id < 256; id++) begin
      if (deadline_read[id].size() > 0 && deadline_read[id][0] < cycle) begin
        fail($sformatf("no response within %0d cycles: %s", bound_of(reads_pending[id][0].request),
                       describe(reads_pending[id][0].request)));
        $display("  %s", state());
        deadline_read[id][0] = cycle + ACCESS_BOUND;
        stalled = 1;
      end
      if (deadline_write[id].size() > 0 && deadline_write[id][0] < cycle) begin
        fail($sformatf("no response within %0d cycles: %s", bound_of(writes_pending[id][0].request),
                       describe(writes_pending[id][0].request)));
        $display("  %s", state());
        deadline_write[id][0] = cycle + ACCESS_BOUND;
        stalled = 1;
      end
    end
  endfunction

  // handshake stability of the slice's channels
  logic         hold_r, hold_b;
  logic [266:0] held_r;
  logic [9:0]   held_b;

  always @(posedge clk) begin
    if (!rst_n || !checking) begin
      hold_r <= 0;
      hold_b <= 0;
    end else begin
      if (hold_r && (up_rvalid !== 1'b1 || {up_rid, up_rdata, up_rresp, up_rlast} !== held_r))
        fail("R: valid dropped or payload changed before ready");
      if (hold_b && (up_bvalid !== 1'b1 || {up_bid, up_bresp} !== held_b))
        fail("B: valid dropped or payload changed before ready");
      if ($isunknown({up_rvalid, up_bvalid, up_arready, up_awready, up_wready}))
        fail("unknown valid or ready on the NoC port");
      hold_r <= up_rvalid && !up_rready;
      hold_b <= up_bvalid && !up_bready;
      held_r <= {up_rid, up_rdata, up_rresp, up_rlast};
      held_b <= {up_bid, up_bresp};
    end
  end

  // channels
  always @(posedge clk) begin
    if (!rst_n) begin
      up_arvalid <= 0;
      up_awvalid <= 0;
      up_wvalid <= 0;
      up_rready <= 0;
      up_bready <= 0;
      up_arid <= 0;
      up_araddr <= 0;
      up_arlen <= 0;
      up_arsize <= 0;
      up_arburst <= 0;
      up_arlock <= 0;
      up_aruser <= 0;
      up_awid <= 0;
      up_awaddr <= 0;
      up_awlen <= 0;
      up_awsize <= 0;
      up_awburst <= 0;
      up_awlock <= 0;
      up_awuser <= 0;
      up_wdata <= 0;
      up_wstrb <= 0;
      up_wlast <= 0;
    end else begin

      // handshakes, AW before AR because a same-cycle AW counts as older
      if (up_awvalid && up_awready === 1'b1) begin
        if (verbose) $display("%0d accept %s", cycle, describe(current_write));
        accept_write(current_write);
        pending_count++;
      end
      if (up_arvalid && up_arready === 1'b1) begin
        if (verbose) $display("%0d accept %s", cycle, describe(current_read));
        accept_read(current_read);
        pending_count++;
      end
      if (up_rvalid === 1'b1 && up_rready && checking) begin
        if (verbose) $display("%0d R id %h resp %0d last %b", cycle, up_rid, up_rresp, up_rlast);
        check_read_beat();
      end
      if (up_bvalid === 1'b1 && up_bready && checking) begin
        if (verbose) $display("%0d B id %h resp %0d", cycle, up_bid, up_bresp);
        check_write_response();
      end
      if (up_wvalid && up_wready === 1'b1) begin
        beats_sent++;
        if (verbose) $display("%0d W strobes %h last %b", cycle, up_wstrb, up_wlast);
      end
      if (cycle % 32 == 0) check_deadlines();
      if (!up_rready) rready_low_cycles++;

      // AR
      if (!up_arvalid || up_arready === 1'b1) begin
        if (read_queue.size() > 0 && $urandom_range(99) >= request_gap_percent) begin
          request_t request;
          request = read_queue.pop_front();
          current_read <= request;
          up_arvalid <= 1;
          up_arid <= request.id;
          up_araddr <= request.addr;
          up_arlen <= request.len;
          up_arsize <= request.size;
          up_arburst <= request.burst;
          up_arlock <= request.lock;
          up_aruser <= request.user;
        end else begin
          up_arvalid <= 0;
        end
      end

      // AW, its beats become eligible after the request's W lag
      if (!up_awvalid || up_awready === 1'b1) begin
        if (write_queue.size() > 0 && $urandom_range(99) >= request_gap_percent) begin
          request_t request;
          request = write_queue.pop_front();
          beats_queued += longint'(request.len) + 1;
          request.last_beat = beats_queued;
          current_write <= request;
          up_awvalid <= 1;
          up_awid <= request.id;
          up_awaddr <= request.addr;
          up_awlen <= request.len;
          up_awsize <= request.size;
          up_awburst <= request.burst;
          up_awlock <= request.lock;
          up_awuser <= request.user;
          for (int index = 0; index <= int'(request.len); index++) begin
            write_beat_t beat;
            beat.data = index < 2 ? request.data[index] : random_beat();
            beat.strb = index < 2 ? request.strb[index] : request.strb[0];
            beat.last = index == int'(request.len);
            beat.eligible = cycle + longint'(request.lag);
            beat_queue.push_back(beat);
          end
        end else begin
          up_awvalid <= 0;
        end
      end

      // W
      if (!up_wvalid || up_wready === 1'b1) begin
        if (beat_queue.size() > 0 && beat_queue[0].eligible <= cycle && $urandom_range(99) >= request_gap_percent) begin
          write_beat_t beat;
          beat = beat_queue.pop_front();
          up_wvalid <= 1;
          up_wdata <= beat.data;
          up_wstrb <= beat.strb;
          up_wlast <= beat.last;
        end else begin
          up_wvalid <= 0;
        end
      end

      up_rready <= $urandom_range(99) < rready_percent;
      up_bready <= $urandom_range(99) < bready_percent;
    end
  end

endmodule
