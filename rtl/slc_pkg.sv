// Shared sizes, encodings and address fields of the slice
package slc_pkg;

  // sizing
  parameter int FILL_EVICT_ENTRIES = 2;
  localparam int TABLE_ENTRIES = 8 * FILL_EVICT_ENTRIES + 16;
  localparam int ENTRY_BITS = 6;
  localparam int BUFFER_BITS = 2;

  // geometry
  localparam int BANKS = 8;
  localparam int WAYS = 16;
  localparam int SETS = 64;
  localparam int TAG_BITS = 18;
  localparam int SET_BITS = 6;
  localparam int PART_BITS = 4;
  localparam int PARTITIONS = 16;
  localparam int ADDR_BITS = 36;
  localparam int DATA_BITS = 256;
  localparam int STRB_BITS = 32;
  localparam int ID_BITS = 8;
  localparam int USER_BITS = 8;
  localparam int DN_ID_BITS = 5;

  // address fields
  localparam int TAG_LSB = 18;
  localparam int SET_LSB = 12;
  localparam int BANK_LSB = 9;
  localparam int SLICE_LSB = 6;
  localparam int BEAT_BIT = 5;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // AXI burst types
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  // AxUSER opcodes
  localparam logic [3:0] OPCODE_ACCESS = 4'd0;
  localparam logic [3:0] OPCODE_CONFIG = 4'd1;

  // configuration commands, write data bits [3:0]
  localparam logic [3:0] COMMAND_ACTIVATE = 4'd1;
  localparam logic [3:0] COMMAND_DEACTIVATE = 4'd2;
  localparam logic [3:0] COMMAND_REASSIGN = 4'd3;
  localparam logic [3:0] COMMAND_PRIORITY = 4'd4;

  // configuration read registers, address bits [17:12]
  localparam int REGISTER_STATUS = 16;
  localparam int REGISTER_ERRORS = 17;

  // descriptor states
  localparam logic [1:0] STATE_INACTIVE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;
  localparam logic [1:0] STATE_ACTIVATING = 2'd3;

  // bank request operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_WALK = 2'd2;

  // entry numbers that walk steps carry in place of a table entry
  localparam logic [ENTRY_BITS-1:0] ENTRY_WALKER0 = 6'd62;
  localparam logic [ENTRY_BITS-1:0] ENTRY_WALKER1 = 6'd63;

  // bank error log kinds
  localparam logic [1:0] ERROR_TAG = 2'd1;
  localparam logic [1:0] ERROR_DATA = 2'd2;
  localparam logic [1:0] ERROR_MEMORY = 2'd3;

  // tag entry fields: {reserved[31:30], check[29:24], part[23:20], dirty[19], valid[18], tag[17:0]}
  localparam int ENTRY_VALID = 18;
  localparam int ENTRY_DIRTY = 19;
  localparam int ENTRY_PART_LSB = 20;
  localparam int ENTRY_CHECK_LSB = 24;

endpackage
