// Scan shift bench for the netlist of either level
`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 2000;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  pattern [CYCLES];
  string              pattern_file;
  string              log_file;
  int                 log;

  `SCAN_DUT dut (
    .clk     (clk),
    .rst_n   (1'b0),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // 10 ns shift clock
  always #5 clk = ~clk;

  // Each bit goes in at a falling edge (the first at time 0), and scan_out is read just before the
  // next rising edge, so a chain of n flops shows bit t in the line of cycle t + n.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("log=%s", log_file))
      $fatal(1, "scan bench needs +pattern= and +log=");
    $readmemb(pattern_file, pattern);
    log = $fopen(log_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      scan_in = pattern[cycle];
      #4;
      $fdisplay(log, "%b", scan_out);
    end
    $fclose(log);
    $display("SCAN BENCH DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
