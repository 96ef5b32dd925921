// Types and helpers shared by the slice testbench
`timescale 1ns/1ps
package tb_pkg;

  // bounds
  localparam int HIT_LATENCY_BOUND = 12;
  localparam int ACCESS_BOUND = 3000;
  localparam int COMMAND_BOUND = 30000;
  localparam int RESET_GRACE = 6;
  localparam int TAG_INIT_CYCLES = 64;
  localparam int READY_RISE_CYCLES = 80;
  localparam int FAILURE_LIMIT = 20;

  // run state shared by the bench modules
  longint cycle = 0;
  int failures = 0;

  // cycles of the memory port's last AR handshake and last R handshake of each line
  longint read_started [bit [29:0]];
  longint read_done [bit [29:0]];

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  typedef struct packed {
    bit        write;
    bit [7:0]  id;
    bit [35:0] addr;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit        lock;
    bit [7:0]  user;
    bit [1:0][255:0] data;
    bit [1:0][31:0]  strb;
    bit [1:0][1:0]   resp;
    bit        check_resp;
    bit        zero;
    bit        nodata;
    bit        noeffect;
    bit        unknown;
    bit        latency;
    bit        hit;
    bit        miss;
    bit        capture;
    bit        check_value;
    bit [63:0] value;
    bit [63:0] value_mask;
    int unsigned bound;
    int unsigned due;
    int unsigned fill;
    int unsigned first;
    longint    issued;
    longint    last_beat;
    int unsigned lag;
    int unsigned serial;
  } request_t;

  // a request between its handshake and its last response
  typedef struct packed {
    request_t  request;
    bit [1:0][255:0] expect_data;
    bit [1:0][31:0]  expect_known;
    longint    accepted;
    int unsigned beats;
    bit        older;
    longint    rready_low;
  } pending_t;

  function automatic bit [31:0] initial_word(bit [33:0] word_address);
    bit [31:0] low = word_address[31:0];
    return low * 32'h9E37_79B1 + 32'h7F4A_7C15;
  endfunction

  // power-up memory contents, the same pattern as the reference model
  function automatic bit [511:0] initial_line(bit [29:0] line);
    bit [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = initial_word({line, 4'b0} + 34'(word));
    end
    return data;
  endfunction

  // beat order of an access, first entry is the first beat on the bus
  function automatic int beat_of(request_t request, int index);
    if (request.len == 0) return int'(request.addr[5]);
    if (request.burst == 2'b10) return index == 0 ? int'(request.addr[5]) : int'(!request.addr[5]);
    return index;
  endfunction

  function automatic bit [1:0] expected_resp(request_t request, int index);
    return index < 2 ? request.resp[index] : request.resp[0];
  endfunction

  function automatic bit [31:0] hex32(string text);
    bit [31:0] value = 0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c >= "0" && c <= "9") value = {value[27:0], 4'(c - "0")};
      else if (c >= "a" && c <= "f") value = {value[27:0], 4'(c - "a" + 10)};
      else if (c >= "A" && c <= "F") value = {value[27:0], 4'(c - "A" + 10)};
    end
    return value;
  endfunction

  function automatic bit [255:0] hex256(string text);
    bit [255:0] value = 0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c >= "0" && c <= "9") value = {value[251:0], 4'(c - "0")};
      else if (c >= "a" && c <= "f") value = {value[251:0], 4'(c - "a" + 10)};
      else if (c >= "A" && c <= "F") value = {value[251:0], 4'(c - "A" + 10)};
    end
    return value;
  endfunction

  function automatic bit [255:0] random_beat();
    bit [255:0] data;
    for (int word = 0; word < 8; word++) data[32*word +: 32] = $urandom();
    return data;
  endfunction

  // strobes of a narrow beat of 2**size bytes at addr[4:0]
  function automatic bit [31:0] narrow_strobes(bit [4:0] offset, bit [2:0] size);
    bit [31:0] lanes = (32'd1 << (32'd1 << size)) - 1;
    int base = int'(offset) & ~((1 << size) - 1);
    return lanes << base;
  endfunction

  function automatic bit [255:0] byte_mask(bit [31:0] strobes);
    bit [255:0] mask;
    for (int i = 0; i < 32; i++) mask[8*i +: 8] = {8{strobes[i]}};
    return mask;
  endfunction

endpackage
