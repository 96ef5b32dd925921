// Two-flop synchronizer for the reset input, released on the clock
module slc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    sync_rst_n <= first_stage;
  end

endmodule
