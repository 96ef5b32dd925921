// Line storage of the fill and evict entries
module slc_bank_buffers
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // fill entries, written from the B0 data register
  input  logic                   fill_write_valid,
  input  logic [BUFFER_BITS-1:0] fill_write_entry,
  input  logic                   fill_write_beat,
  input  logic                   fill_write_memory,
  input  logic [DATA_BITS-1:0]   fill_write_data,
  input  logic [STRB_BITS-1:0]   fill_write_strobes,
  input  logic                   fill_clear_valid,
  input  logic [BUFFER_BITS-1:0] fill_clear_entry,

  // evict entries, written with corrected beats
  input  logic                   evict_write_valid,
  input  logic [BUFFER_BITS-1:0] evict_write_entry,
  input  logic                   evict_write_beat,
  input  logic [DATA_BITS-1:0]   evict_write_data,
  input  logic [STRB_BITS-1:0]   evict_write_strobes,

  // read ports
  input  logic [BUFFER_BITS-1:0] fill_read_entry,
  input  logic                   fill_read_beat,
  output logic [DATA_BITS-1:0]   fill_read_data,
  output logic [STRB_BITS-1:0]   fill_read_strobes,
  input  logic [BUFFER_BITS-1:0] evict_read_entry,
  input  logic                   evict_read_beat,
  output logic [DATA_BITS-1:0]   evict_read_data,
  output logic [STRB_BITS-1:0]   evict_read_strobes,
  input  logic [BUFFER_BITS-1:0] prepare_read_entry,
  input  logic                   prepare_read_beat,
  output logic [DATA_BITS-1:0]   prepare_read_data,
  output logic [STRB_BITS-1:0]   prepare_read_strobes,
  input  logic [BUFFER_BITS-1:0] merge_read_entry,
  input  logic                   merge_read_beat,
  output logic [DATA_BITS-1:0]   merge_read_data,
  output logic [2*STRB_BITS-1:0] fill_strobes [FILL_EVICT_ENTRIES],
  output logic [2*STRB_BITS-1:0] fill_strobes_next [FILL_EVICT_ENTRIES]
);

  localparam int E = FILL_EVICT_ENTRIES;
  localparam int BYTES = STRB_BITS;

  logic [DATA_BITS-1:0] fill_data [E][2];
  logic [STRB_BITS-1:0] fill_strobe [E][2];
  logic [STRB_BITS-1:0] fill_strobe_next [E][2];
  logic [DATA_BITS-1:0] evict_data [E][2];
  logic [STRB_BITS-1:0] evict_strobe [E][2];

  for (genvar entry = 0; entry < E; entry++) begin : g_entry
    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic row_write;
      logic strobe_clock;
      logic strobe_enable;
      logic evict_clock;
      logic evict_enable;
      logic [DATA_BITS-1:0] evict_value;
      logic [STRB_BITS-1:0] evict_strobe_value;

      assign row_write = fill_write_valid && (fill_write_entry == BUFFER_BITS'(entry))
                         && (fill_write_beat == 1'(beat));

      // memory data fills only the bytes that the write data left open
      for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_byte
        logic byte_clock;
        logic byte_enable;
        logic [7:0] byte_value;

        assign byte_enable = row_write && !(fill_write_memory && fill_strobe[entry][beat][byte_index]);

        slc_clock_gate u_gate (
          .clk      (clk),
          .enable   (byte_enable),
          .scan_en  (scan_en),
          .gated_clk(byte_clock)
        );

        always_ff @(posedge byte_clock) begin
          byte_value <= fill_write_data[8*byte_index+:8];
        end

        assign fill_data[entry][beat][8*byte_index+:8] = byte_value;
      end

      // strobes, cleared when the entry is taken
      logic strobe_clear;
      logic [STRB_BITS-1:0] strobe_value;

      assign strobe_clear = fill_clear_valid && (fill_clear_entry == BUFFER_BITS'(entry));
      assign strobe_enable = strobe_clear || (row_write && !fill_write_memory);

      slc_clock_gate u_strobe_gate (
        .clk      (clk),
        .enable   (strobe_enable),
        .scan_en  (scan_en),
        .gated_clk(strobe_clock)
      );

      always_ff @(posedge strobe_clock) begin
        strobe_value <= strobe_clear ? '0 : fill_write_strobes;
      end

      assign fill_strobe[entry][beat] = strobe_value;

      // the strobes after the next edge, for the lookup's slot decisions
      assign fill_strobe_next[entry][beat] = strobe_enable ? (strobe_clear ? '0 : fill_write_strobes)
                                                           : strobe_value;

      // evict line
      assign evict_enable = evict_write_valid && (evict_write_entry == BUFFER_BITS'(entry))
                            && (evict_write_beat == 1'(beat));

      slc_clock_gate u_evict_gate (
        .clk      (clk),
        .enable   (evict_enable),
        .scan_en  (scan_en),
        .gated_clk(evict_clock)
      );

      always_ff @(posedge evict_clock) begin
        evict_value <= evict_write_data;
        evict_strobe_value <= evict_write_strobes;
      end

      assign evict_data[entry][beat] = evict_value;
      assign evict_strobe[entry][beat] = evict_strobe_value;
    end

    assign fill_strobes[entry] = {fill_strobe[entry][1], fill_strobe[entry][0]};
    assign fill_strobes_next[entry] = {fill_strobe_next[entry][1], fill_strobe_next[entry][0]};
  end

  // read ports
  // The write register has ports of its own on the fill and evict lines, so
  // that its selects come straight from registers and not from a lookup's
  // read of a fill entry or from a grant.
  always_comb begin
    fill_read_data = '0;
    fill_read_strobes = '0;
    evict_read_data = '0;
    evict_read_strobes = '0;
    prepare_read_data = '0;
    prepare_read_strobes = '0;
    merge_read_data = '0;
    for (int entry = 0; entry < E; entry++) begin
      for (int beat = 0; beat < 2; beat++) begin
        if ((fill_read_entry == BUFFER_BITS'(entry)) && (fill_read_beat == 1'(beat))) begin
          fill_read_data = fill_data[entry][beat];
          fill_read_strobes = fill_strobe[entry][beat];
        end
        if ((evict_read_entry == BUFFER_BITS'(entry)) && (evict_read_beat == 1'(beat))) begin
          evict_read_data = evict_data[entry][beat];
          evict_read_strobes = evict_strobe[entry][beat];
        end
        if ((prepare_read_entry == BUFFER_BITS'(entry)) && (prepare_read_beat == 1'(beat))) begin
          prepare_read_data = fill_data[entry][beat];
          prepare_read_strobes = fill_strobe[entry][beat];
        end
        if ((merge_read_entry == BUFFER_BITS'(entry)) && (merge_read_beat == 1'(beat)))
          merge_read_data = evict_data[entry][beat];
      end
    end
  end

endmodule
