// Behavioural model of the fakeram7_256x32 macro, with the fault hook of sram_fault_pkg
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int BITS = 32;
  localparam int DEPTH = 256;

  logic [BITS-1:0] memory [DEPTH];
  string path;

  initial path = sram_fault_pkg::dotted($sformatf("%m"));

  // A write replaces the whole row. The read output after a write cycle is
  // left undefined, so that nothing can come to depend on it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else if (sram_fault_pkg::armed != 0) begin
        // the flipped bits stay in the array
        logic [255:0] flip;
        flip = sram_fault_pkg::take(sram_fault_pkg::CHECK_MACRO, int'(addr_in), path);
        rd_out <= memory[addr_in] ^ flip[BITS-1:0];
        memory[addr_in] <= memory[addr_in] ^ flip[BITS-1:0];
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
