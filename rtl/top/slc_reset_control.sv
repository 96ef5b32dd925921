// Reset fan-out of the slice and the hold-off until the banks' tag initialization ends
//
// The synchronized reset is registered once at the root and again for the hub and
// for each side, where the spine registers it once more for its banks. The hub
// keeps every ready low until a short settling time after its reset has passed and
// no bank reports tag initialization, which covers the banks' later reset release.
module slc_reset_control
  import slc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] sts_init,
  output logic             port_enable,
  output logic             hub_rst_n,
  output logic [1:0]       side_rst_n,
  output logic             run,
  output logic             init_running
);

  localparam int SETTLE = 15;

  logic sync_rst_n;
  logic root_rst_n;

  slc_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .sync_rst_n(sync_rst_n)
  );

  assign port_enable = sync_rst_n;

  always_ff @(posedge clk) begin
    root_rst_n <= sync_rst_n;
    hub_rst_n <= root_rst_n;
    side_rst_n <= {root_rst_n, root_rst_n};
  end

  // tag initialization seen at the hub's input register
  logic [3:0] settle_count;
  logic       init_q;

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      settle_count <= '0;
      init_q <= 1'b1;
      run <= 1'b0;
    end else begin
      init_q <= |sts_init;
      if (settle_count != 4'(SETTLE)) begin
        settle_count <= settle_count + 4'd1;
      end else if (!init_q) begin
        run <= 1'b1;
      end
    end
  end

  assign init_running = init_q;

endmodule
