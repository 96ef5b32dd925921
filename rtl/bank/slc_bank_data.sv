// Data SRAMs, beat pipeline and bank output register.
// Each edge carries at most one access: a read or write in a lookup's fixed
// slot, a write of the write register, a background read, or a read of a fill
// entry in place of the SRAMs. The accessed pair's data and check bits are
// merged into the raw beat register, and the SEC-DED correction lands in the
// output register or in an evict entry one cycle later. The write register
// is encoded either from a write beat in B0 or from a fill entry merged with
// the old beat held in an evict entry.
module slc_bank_data
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // access at the next edge
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic                   access_buffer,
  input  logic [WAYS-1:0]        access_way,
  input  logic [WAYS/2-1:0]      access_pairs,
  input  logic                   access_odd,
  input  logic [SET_BITS-1:0]    access_set,
  input  logic                   access_beat,
  input  logic [BUFFER_BITS-1:0] access_fill,
  input  logic                   access_to_output,
  input  logic                   access_to_evict,
  input  logic [BUFFER_BITS-1:0] access_evict,
  input  logic                   access_slverr,

  // write register
  input  logic                   prepare_valid,
  input  logic [BUFFER_BITS-1:0] prepare_fill,
  input  logic [BUFFER_BITS-1:0] prepare_evict,
  input  logic                   prepare_beat,
  input  logic                   prepare_merge,
  input  logic                   capture_valid,
  input  logic [DATA_BITS-1:0]   capture_data,
  output logic                   fill_port_busy,
  output logic                   evict_port_busy,

  // granted beats, from the B0 register
  input  logic                   grant_valid,
  input  logic [BUFFER_BITS-1:0] grant_buffer,

  // buffer ports
  output logic [BUFFER_BITS-1:0] fill_read_entry,
  output logic                   fill_read_beat,
  input  logic [DATA_BITS-1:0]   fill_read_data,
  input  logic [STRB_BITS-1:0]   fill_read_strobes,
  output logic [BUFFER_BITS-1:0] evict_read_entry,
  output logic                   evict_read_beat,
  input  logic [DATA_BITS-1:0]   evict_read_data,
  input  logic [STRB_BITS-1:0]   evict_read_strobes,
  output logic [BUFFER_BITS-1:0] prepare_read_entry,
  output logic                   prepare_read_beat,
  input  logic [DATA_BITS-1:0]   prepare_read_data,
  input  logic [STRB_BITS-1:0]   prepare_read_strobes,
  output logic [BUFFER_BITS-1:0] merge_read_entry,
  output logic                   merge_read_beat,
  input  logic [DATA_BITS-1:0]   merge_read_data,
  output logic                   evict_write_valid,
  output logic [BUFFER_BITS-1:0] evict_write_entry,
  output logic                   evict_write_beat,
  output logic [DATA_BITS-1:0]   evict_write_data,
  output logic [STRB_BITS-1:0]   evict_write_strobes,
  output logic                   evict_write_uncorrectable,

  // uncorrectable data read from the SRAMs
  output logic                   error_valid,
  output logic [SET_BITS-1:0]    error_set,
  output logic [3:0]             error_way,

  // bank output register
  output logic                   dout_valid,
  output logic [1:0]             dout_resp,
  output logic [DATA_BITS-1:0]   dout_data,
  output logic [STRB_BITS-1:0]   dout_strb
);

  localparam int PAIRS = WAYS / 2;
  localparam int WORDS = DATA_BITS / 64;
  localparam int CHECK_BITS = 8 * WORDS;

  // write register
  logic [DATA_BITS-1:0]  write_data;
  logic [CHECK_BITS-1:0] write_check;

  // access stage, registered with the SRAM edge
  logic                   stage_valid;
  logic [PAIRS-1:0]       stage_pair;
  logic                   stage_buffer;
  logic                   stage_sram;
  logic [BUFFER_BITS-1:0] stage_fill;
  logic                   stage_beat;
  logic                   stage_to_output;
  logic                   stage_to_evict;
  logic [BUFFER_BITS-1:0] stage_evict;
  logic                   stage_slverr;
  logic [3:0]             stage_way;
  logic [SET_BITS-1:0]    stage_set;

  // SRAM ports
  logic [PAIRS-1:0]       sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_address;
  logic [DATA_BITS-1:0]   pair_data [PAIRS];
  logic [CHECK_BITS-1:0]  pair_check [PAIRS];

  // the control decodes the pair enables and the odd way bit of the address
  assign sram_enable = access_pairs;
  assign sram_write = access_write;
  assign sram_address = {access_odd, access_set, access_beat};

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    slc_sram_data u_low (
      .clk         (clk),
      .chip_enable (sram_enable[pair]),
      .write_enable(sram_write),
      .address     (sram_address),
      .write_data  (write_data[127:0]),
      .read_data   (pair_data[pair][127:0])
    );

    slc_sram_data u_high (
      .clk         (clk),
      .chip_enable (sram_enable[pair]),
      .write_enable(sram_write),
      .address     (sram_address),
      .write_data  (write_data[255:128]),
      .read_data   (pair_data[pair][255:128])
    );

    slc_sram_check u_check (
      .clk         (clk),
      .chip_enable (sram_enable[pair]),
      .write_enable(sram_write),
      .address     (sram_address),
      .write_data  (write_check),
      .read_data   (pair_check[pair])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_pair <= '0;
      stage_buffer <= 1'b0;
    end else begin
      stage_valid <= access_valid && !access_write;
      stage_pair <= access_write ? '0 : sram_enable;
      stage_buffer <= access_valid && !access_write && access_buffer;
    end
  end

  always_ff @(posedge clk) begin
    stage_sram <= !access_buffer && !access_slverr;
    stage_fill <= access_fill;
    stage_beat <= access_beat;
    stage_to_output <= access_to_output;
    stage_to_evict <= access_to_evict;
    stage_evict <= access_evict;
    stage_slverr <= access_slverr;
    stage_set <= access_set;
    stage_way <= '0;
    for (int way = 0; way < WAYS; way++)
      if (access_way[way])
        stage_way <= 4'(way);
  end

  // fill port: a buffer access owns it in the cycle after its edge, and the
  // write register's port reads the same lines only when it is free
  assign fill_port_busy = stage_buffer;
  assign fill_read_entry = stage_fill;
  assign fill_read_beat = stage_beat;
  assign prepare_read_entry = prepare_fill;
  assign prepare_read_beat = prepare_beat;

  // raw beat: pair merge of data and check bits
  logic                   raw_valid;
  logic                   raw_sram;
  logic [DATA_BITS-1:0]   raw_data;
  logic [CHECK_BITS-1:0]  raw_check;
  logic [STRB_BITS-1:0]   raw_strobes;
  logic                   raw_to_output;
  logic                   raw_to_evict;
  logic [BUFFER_BITS-1:0] raw_evict;
  logic                   raw_beat;
  logic                   raw_slverr;
  logic [3:0]             raw_way;
  logic [SET_BITS-1:0]    raw_set;
  logic [DATA_BITS-1:0]   merged_data;
  logic [CHECK_BITS-1:0]  merged_check;

  always_comb begin
    merged_data = stage_buffer ? fill_read_data : '0;
    merged_check = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (stage_pair[pair]) begin
        merged_data |= pair_data[pair];
        merged_check |= pair_check[pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      raw_valid <= 1'b0;
    else
      raw_valid <= stage_valid;
  end

  always_ff @(posedge clk) begin
    raw_data <= merged_data;
    raw_check <= merged_check;
    raw_strobes <= stage_buffer ? fill_read_strobes : '1;
    raw_sram <= stage_sram;
    raw_to_output <= stage_to_output;
    raw_to_evict <= stage_to_evict;
    raw_evict <= stage_evict;
    raw_beat <= stage_beat;
    raw_slverr <= stage_slverr;
    raw_way <= stage_way;
    raw_set <= stage_set;
  end

  // corrected beat
  logic [DATA_BITS-1:0] corrected_data;
  logic [DATA_BITS-1:0] beat_data;
  logic [WORDS-1:0]     word_uncorrectable;
  logic                 uncorrectable;

  for (genvar word = 0; word < WORDS; word++) begin : g_decode
    logic [7:0] unused_check;
    logic       unused_correctable;

    slc_secded_decode #(
      .DATA_BITS (64),
      .CHECK_BITS(8)
    ) u_decode (
      .data           (raw_data[64*word+:64]),
      .check          (raw_check[8*word+:8]),
      .corrected_data (corrected_data[64*word+:64]),
      .corrected_check(unused_check),
      .correctable    (unused_correctable),
      .uncorrectable  (word_uncorrectable[word])
    );
  end

  assign uncorrectable = raw_sram && (word_uncorrectable != '0);
  assign beat_data = raw_sram ? corrected_data : raw_data;

  assign evict_write_valid = raw_valid && raw_to_evict;
  assign evict_write_entry = raw_evict;
  assign evict_write_beat = raw_beat;
  assign evict_write_data = beat_data;
  assign evict_write_strobes = raw_strobes;
  assign evict_write_uncorrectable = uncorrectable;

  assign error_valid = raw_valid && uncorrectable;
  assign error_set = raw_set;
  assign error_way = raw_way;

  // granted beats: beat 0 from the B0 grant, beat 1 in the next cycle
  logic                   grant_second;
  logic [BUFFER_BITS-1:0] grant_second_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n)
      grant_second <= 1'b0;
    else
      grant_second <= grant_valid;
  end

  always_ff @(posedge clk) begin
    grant_second_buffer <= grant_buffer;
  end

  assign evict_port_busy = grant_valid || grant_second;
  assign evict_read_entry = grant_valid ? grant_buffer : grant_second ? grant_second_buffer : prepare_evict;
  assign evict_read_beat = grant_valid ? 1'b0 : grant_second ? 1'b1 : prepare_beat;
  assign merge_read_entry = prepare_evict;
  assign merge_read_beat = prepare_beat;

  // output register, zero when idle so that a side can OR its banks
  logic read_beat;
  logic read_error;

  assign read_beat = raw_valid && raw_to_output;
  assign read_error = raw_slverr || uncorrectable;

  // A beat with an uncorrectable word leaves as read, with SLVERR. Only the
  // registered tag-error flag clears the data, which keeps the syndrome logic
  // off the select of the 256 data bits.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dout_valid <= 1'b0;
      dout_resp <= RESP_OKAY;
      dout_data <= '0;
      dout_strb <= '0;
    end else if (read_beat) begin
      dout_valid <= 1'b1;
      dout_resp <= read_error ? RESP_SLVERR : RESP_OKAY;
      dout_data <= raw_slverr ? '0 : beat_data;
      dout_strb <= '0;
    end else if (evict_port_busy) begin
      dout_valid <= 1'b1;
      dout_resp <= RESP_OKAY;
      dout_data <= evict_read_data;
      dout_strb <= evict_read_strobes;
    end else begin
      dout_valid <= 1'b0;
      dout_resp <= RESP_OKAY;
      dout_data <= '0;
      dout_strb <= '0;
    end
  end

  // Checked only once the bank has been in reset for eight cycles. A netlist run starts from any
  // state, and the reset pipeline ahead of the bank carries a few random cycles until reset reaches it.
  logic [2:0] reset_low_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (reset_n != 1'b0) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      reset_seen <= 1'b1;
    end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || reset_seen !== 1'b1) !(read_beat && evict_port_busy))
    else $error("granted beat in a read slot");

  // write register: a write beat straight from B0 for the fixed slots, or
  // the strobed bytes of a fill entry merged over the old beat in an evict
  // entry. The check bits are encoded before the register, so that the check
  // macros, spread over the width of the bank, are driven from flops. A
  // write beat and a merged beat have an encoder each, which keeps the
  // capture select out of the encoder's inputs.
  logic [DATA_BITS-1:0]  merged_beat;
  logic [CHECK_BITS-1:0] merged_beat_check;
  logic [CHECK_BITS-1:0] capture_check;

  always_comb begin
    for (int byte_index = 0; byte_index < STRB_BITS; byte_index++) begin
      if (!prepare_merge || prepare_read_strobes[byte_index])
        merged_beat[8*byte_index+:8] = prepare_read_data[8*byte_index+:8];
      else
        merged_beat[8*byte_index+:8] = merge_read_data[8*byte_index+:8];
    end
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_encode
    slc_secded_encode #(
      .DATA_BITS (64),
      .CHECK_BITS(8)
    ) u_merged_encode (
      .data (merged_beat[64*word+:64]),
      .check(merged_beat_check[8*word+:8])
    );

    slc_secded_encode #(
      .DATA_BITS (64),
      .CHECK_BITS(8)
    ) u_capture_encode (
      .data (capture_data[64*word+:64]),
      .check(capture_check[8*word+:8])
    );
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      write_data <= capture_data;
      write_check <= capture_check;
    end else if (prepare_valid) begin
      write_data <= merged_beat;
      write_check <= merged_beat_check;
    end
  end

endmodule
