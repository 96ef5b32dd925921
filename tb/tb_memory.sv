// Memory controller model on the slice's downstream port
`timescale 1ns/1ps
module tb_memory
  import tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,
  input  logic [2:0]   slice_id,

  input  logic         dn_awvalid,
  output logic         dn_awready,
  input  logic [4:0]   dn_awid,
  input  logic [35:0]  dn_awaddr,
  input  logic [7:0]   dn_awlen,
  input  logic [2:0]   dn_awsize,
  input  logic [1:0]   dn_awburst,
  input  logic [3:0]   dn_awqos,
  input  logic         dn_wvalid,
  output logic         dn_wready,
  input  logic [255:0] dn_wdata,
  input  logic [31:0]  dn_wstrb,
  input  logic         dn_wlast,
  output logic         dn_bvalid,
  input  logic         dn_bready,
  output logic [4:0]   dn_bid,
  output logic [1:0]   dn_bresp,
  input  logic         dn_arvalid,
  output logic         dn_arready,
  input  logic [4:0]   dn_arid,
  input  logic [35:0]  dn_araddr,
  input  logic [7:0]   dn_arlen,
  input  logic [2:0]   dn_arsize,
  input  logic [1:0]   dn_arburst,
  input  logic [3:0]   dn_arqos,
  output logic         dn_rvalid,
  input  logic         dn_rready,
  output logic [4:0]   dn_rid,
  output logic [255:0] dn_rdata,
  output logic [1:0]   dn_rresp,
  output logic         dn_rlast
);

  typedef struct packed {
    bit [4:0]  id;
    bit [29:0] line;
    bit        first;
    bit [1:0]  resp;
    int unsigned sent;
    longint    due;
  } transfer_t;

  typedef struct packed {
    bit [29:0] line;
    bit        write;
    bit [1:0]  resp;
  } fault_t;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0]  strb;
    bit         last;
  } beat_t;

  // settings, changed by the bench between phases
  int ready_percent = 100;
  bit stop_ar = 0;
  bit stop_aw = 0;
  bit stop_w = 0;
  int delay_min = 4;
  int delay_max = 24;
  int gap_percent = 0;
  bit interleave = 1;
  bit alternate = 0;
  bit verbose = 0;

  initial verbose = $test$plusargs("verbose");

  bit [511:0] store [bit [29:0]];
  int unsigned busy [bit [29:0]];
  transfer_t reads [$];
  transfer_t writes [$];
  transfer_t responses [$];
  beat_t     beats [$];
  fault_t    faults [$];
  bit [3:0]  qos_expected [bit [30:0]];
  bit        held_lines [bit [29:0]];
  bit        read_id_busy [bit [4:0]];
  int unsigned read_count;
  int unsigned write_count;
  int unsigned faults_hit;
  int        read_current;
  int        read_turn;
  int        response_current;

  // Both arms of a ?: are evaluated in the simulator, which adds a missing key on the read, so these
  // take an if.
  function automatic bit [511:0] line_value(bit [29:0] line);
    if (store.exists(line)) return store[line];
    return initial_line(line);
  endfunction

  function automatic void add_fault(bit [29:0] line, bit write, bit [1:0] resp);
    fault_t fault;
    fault.line = line;
    fault.write = write;
    fault.resp = resp;
    faults.push_back(fault);
  endfunction

  function automatic bit [1:0] take_fault(bit [29:0] line, bit write);
    foreach (faults[i]) begin
      if (faults[i].line == line && faults[i].write == write) begin
        bit [1:0] resp = faults[i].resp;
        faults.delete(i);
        faults_hit++;
        return resp;
      end
    end
    return 2'b00;
  endfunction

  function automatic longint due_cycle();
    return cycle + longint'($urandom_range(delay_max, delay_min));
  endfunction

  function automatic void claim(bit [29:0] line, string kind);
    if (busy.exists(line) && busy[line] != 0) begin
      fail($sformatf("memory port: %s of line %h while another transfer of that line is outstanding",
                     kind, {line, 6'b0}));
      busy[line]++;
    end else begin
      busy[line] = 1;
    end
  endfunction

  function automatic void release_line(bit [29:0] line);
    if (busy.exists(line) && busy[line] != 0) busy[line]--;
  endfunction

  // oldest waiting transfer of each ID is eligible, so one ID stays in order; a case may hold the
  // read data of chosen lines back
  function automatic int pick(ref transfer_t list [$], input int current, input bit stay, input bit reads);
    int candidates [$];
    if (stay && current >= 0 && current < list.size()) return current;
    foreach (list[i]) begin
      bit older = 0;
      for (int j = 0; j < i; j++) if (list[j].id == list[i].id) older = 1;
      if (reads && list[i].sent == 0 && held_lines.exists(list[i].line)) older = 1;
      if (!older && list[i].due <= cycle) candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    // With alternate set the eligible lines take turns beat by beat in AR order, so a case can place
    // the last beats of several lines in a known order.
    if (reads && alternate) begin
      foreach (candidates[k]) if (candidates[k] > read_turn) return candidates[k];
      return candidates[0];
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic void check_form(string name, bit [4:0] id, bit [35:0] addr, bit [7:0] len,
                                     bit [2:0] size, bit [1:0] burst, bit [3:0] qos, bit write);
    if (len != 1 || size != 5)
      fail($sformatf("memory port %s: len %0d size %0d, expected 1 and 5", name, len, size));
    if (write && (burst != 2'b01 || addr[5:0] != 0))
      fail($sformatf("memory port %s: burst %0d addr %h, expected INCR from beat 0", name, burst, addr));
    if (!write && (burst != 2'b10 || addr[4:0] != 0))
      fail($sformatf("memory port %s: burst %0d addr %h, expected WRAP at a beat boundary", name, burst, addr));
    if (id[4:2] != addr[11:9])
      fail($sformatf("memory port %s: id %h does not name bank %0d of addr %h", name, id, addr[11:9], addr));
    if (addr[8:6] != slice_id)
      fail($sformatf("memory port %s: addr %h is not in slice %0d", name, addr, slice_id));
    if (qos[3:2] != 0)
      fail($sformatf("memory port %s: qos %h", name, qos));
  endfunction

  // AxQOS against the case's expectation for the line, and one line read per fill entry. A write ID
  // may repeat, because a walk step sends its writebacks through one evict entry without waiting.
  function automatic void check_transfer(string name, bit write, bit [4:0] id, bit [29:0] line, bit [3:0] qos);
    if (qos_expected.exists({write, line}) && qos != qos_expected[{write, line}])
      fail($sformatf("memory port %s: line %h qos %h, expected %h", name, {line, 6'b0}, qos,
                     qos_expected[{write, line}]));
    if (!write && read_id_busy.exists(id))
      fail($sformatf("memory port %s: id %h is still in use by an outstanding read", name, id));
    if (!write) read_id_busy[id] = 1;
  endfunction

  // handshake stability of the slice's channels
  logic         hold_ar, hold_aw, hold_w;
  logic [57:0]  held_ar, held_aw;
  logic [288:0] held_w;

  always @(posedge clk) begin
    if (!rst_n || !checking) begin
      hold_ar <= 0;
      hold_aw <= 0;
      hold_w <= 0;
    end else begin
      if (hold_ar && (dn_arvalid !== 1'b1 || {dn_arid, dn_araddr, dn_arlen, dn_arsize, dn_arburst, dn_arqos} !== held_ar))
        fail($sformatf("memory port AR: id %h addr %h not held until ready, now valid %b id %h addr %h",
                       held_ar[57:53], held_ar[52:17], dn_arvalid, dn_arid, dn_araddr));
      if (hold_aw && (dn_awvalid !== 1'b1 || {dn_awid, dn_awaddr, dn_awlen, dn_awsize, dn_awburst, dn_awqos} !== held_aw))
        fail($sformatf("memory port AW: id %h addr %h not held until ready, now valid %b id %h addr %h",
                       held_aw[57:53], held_aw[52:17], dn_awvalid, dn_awid, dn_awaddr));
      if (hold_w && (dn_wvalid !== 1'b1 || {dn_wdata, dn_wstrb, dn_wlast} !== held_w))
        fail("memory port W: valid dropped or payload changed before ready");
      if ($isunknown({dn_arvalid, dn_awvalid, dn_wvalid, dn_rready, dn_bready}))
        fail("memory port: unknown valid or ready");
      hold_ar <= dn_arvalid && !dn_arready;
      hold_aw <= dn_awvalid && !dn_awready;
      hold_w <= dn_wvalid && !dn_wready;
      held_ar <= {dn_arid, dn_araddr, dn_arlen, dn_arsize, dn_arburst, dn_arqos};
      held_aw <= {dn_awid, dn_awaddr, dn_awlen, dn_awsize, dn_awburst, dn_awqos};
      held_w <= {dn_wdata, dn_wstrb, dn_wlast};
    end
  end

  // transfers
  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      responses.delete();
      beats.delete();
      busy.delete();
      read_id_busy.delete();
      read_current <= -1;
      read_turn = -1;
      response_current <= -1;
      dn_arready <= 0;
      dn_awready <= 0;
      dn_wready <= 0;
      dn_rvalid <= 0;
      dn_bvalid <= 0;
      dn_rid <= 0;
      dn_rdata <= 0;
      dn_rresp <= 0;
      dn_rlast <= 0;
      dn_bid <= 0;
      dn_bresp <= 0;
    end else begin
      int current_read;
      int current_response;
      current_read = read_current;
      current_response = response_current;

      // requests
      if (dn_arvalid === 1'b1 && dn_arready) begin
        transfer_t transfer;
        check_form("AR", dn_arid, dn_araddr, dn_arlen, dn_arsize, dn_arburst, dn_arqos, 0);
        check_transfer("AR", 0, dn_arid, dn_araddr[35:6], dn_arqos);
        read_started[dn_araddr[35:6]] = cycle;
        transfer.id = dn_arid;
        transfer.line = dn_araddr[35:6];
        transfer.first = dn_araddr[5];
        transfer.resp = take_fault(dn_araddr[35:6], 0);
        transfer.sent = 0;
        transfer.due = due_cycle();
        if (verbose) $display("%0d memory AR id %h addr %h", cycle, dn_arid, dn_araddr);
        claim(transfer.line, "read");
        reads.push_back(transfer);
        read_count++;
      end
      if (dn_awvalid === 1'b1 && dn_awready) begin
        transfer_t transfer;
        check_form("AW", dn_awid, dn_awaddr, dn_awlen, dn_awsize, dn_awburst, dn_awqos, 1);
        check_transfer("AW", 1, dn_awid, dn_awaddr[35:6], dn_awqos);
        transfer.id = dn_awid;
        transfer.line = dn_awaddr[35:6];
        transfer.first = 0;
        transfer.resp = take_fault(dn_awaddr[35:6], 1);
        transfer.sent = 0;
        transfer.due = 0;
        if (verbose) $display("%0d memory AW id %h addr %h", cycle, dn_awid, dn_awaddr);
        claim(transfer.line, "write");
        writes.push_back(transfer);
        write_count++;
      end
      if (dn_wvalid === 1'b1 && dn_wready) begin
        beat_t beat;
        beat.data = dn_wdata;
        beat.strb = dn_wstrb;
        beat.last = dn_wlast;
        beats.push_back(beat);
      end

      // write data in AW order
      while (writes.size() > 0 && beats.size() >= 2) begin
        transfer_t transfer;
        beat_t first;
        beat_t second;
        bit [511:0] value;
        transfer = writes.pop_front();
        first = beats.pop_front();
        second = beats.pop_front();
        value = line_value(transfer.line);
        if (first.last || !second.last)
          fail($sformatf("memory port W: last flags %0d %0d for the write of line %h",
                         first.last, second.last, {transfer.line, 6'b0}));
        for (int i = 0; i < 32; i++) begin
          if (first.strb[i]) value[8*i +: 8] = first.data[8*i +: 8];
          if (second.strb[i]) value[256 + 8*i +: 8] = second.data[8*i +: 8];
        end
        // Only a dirty line or a pass-through write goes to memory, and both
        // come from a NoC write, so a line that was only read is never written.
        if (!tb.u_noc.shadow.exists(transfer.line))
          fail($sformatf("memory port W: line %h was never written on the NoC side", {transfer.line, 6'b0}));
        store[transfer.line] = value;
        if (verbose) $display("%0d memory W line %h strobes %h %h", cycle, {transfer.line, 6'b0}, first.strb,
                              second.strb);
        transfer.due = due_cycle();
        responses.push_back(transfer);
      end

      // read data
      if (dn_rvalid && dn_rready === 1'b1) begin
        reads[current_read].sent++;
        read_turn = current_read;
        if (reads[current_read].sent == 2) begin
          read_done[reads[current_read].line] = cycle;
          release_line(reads[current_read].line);
          read_id_busy.delete(reads[current_read].id);
          reads.delete(current_read);
          read_turn = current_read - 1;
          current_read = -1;
        end
      end
      if (!dn_rvalid || dn_rready === 1'b1) begin
        current_read = pick(reads, current_read, !interleave, 1);
        if (current_read >= 0 && reads[current_read].sent == 0 && $urandom_range(99) < gap_percent)
          current_read = -1;
        if (current_read >= 0) begin
          bit [511:0] value;
          bit beat;
          value = line_value(reads[current_read].line);
          beat = reads[current_read].first ^ reads[current_read].sent[0];
          dn_rvalid <= 1;
          dn_rid <= reads[current_read].id;
          dn_rdata <= value[256*beat +: 256];
          dn_rresp <= reads[current_read].resp;
          dn_rlast <= reads[current_read].sent == 1;
        end else begin
          dn_rvalid <= 0;
          dn_rdata <= 0;
          dn_rlast <= 0;
        end
      end

      // write responses
      if (dn_bvalid && dn_bready === 1'b1) begin
        release_line(responses[current_response].line);
        responses.delete(current_response);
        current_response = -1;
      end
      if (!dn_bvalid || dn_bready === 1'b1) begin
        current_response = pick(responses, -1, 0, 0);
        if (current_response >= 0) begin
          dn_bvalid <= 1;
          dn_bid <= responses[current_response].id;
          dn_bresp <= responses[current_response].resp;
        end else begin
          dn_bvalid <= 0;
        end
      end

      read_current <= current_read;
      response_current <= current_response;
      dn_arready <= !stop_ar && $urandom_range(99) < ready_percent;
      dn_awready <= !stop_aw && $urandom_range(99) < ready_percent;
      dn_wready <= !stop_w && $urandom_range(99) < ready_percent;
    end
  end

  function automatic string state();
    return $sformatf("memory port: arvalid %b awvalid %b wvalid %b rvalid %b rready %b bvalid %b bready %b, %0d reads, %0d writes waiting for data, %0d write responses, %0d W beats held",
                     dn_arvalid, dn_awvalid, dn_wvalid, dn_rvalid, dn_rready, dn_bvalid, dn_bready,
                     reads.size(), writes.size(), responses.size(), beats.size());
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && responses.size() == 0 && beats.size() == 0;
  endfunction

endmodule
