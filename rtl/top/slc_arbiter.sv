// Round-robin arbiter, the pointer moves past the grant when it is used
module slc_arbiter #(
  parameter int REQUESTS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [REQUESTS-1:0]         request,
  input  logic                        advance,
  output logic                        grant_valid,
  output logic [REQUESTS-1:0]         grant,
  output logic [$clog2(REQUESTS)-1:0] grant_index
);

  logic [REQUESTS-1:0] mask;
  logic [REQUESTS-1:0] masked;
  logic [REQUESTS-1:0] first_masked;
  logic [REQUESTS-1:0] first_any;

  assign masked = request & mask;

  always_comb begin
    first_masked = '0;
    first_any = '0;
    for (int i = REQUESTS - 1; i >= 0; i--) begin
      if (masked[i]) begin
        first_masked = '0;
        first_masked[i] = 1'b1;
      end
      if (request[i]) begin
        first_any = '0;
        first_any[i] = 1'b1;
      end
    end
  end

  assign grant = (|masked) ? first_masked : first_any;
  assign grant_valid = |request;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < REQUESTS; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | ($clog2(REQUESTS))'(i);
      end
    end
  end

  // the requests above the last grant go first next time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (advance && grant_valid) begin
      for (int i = 0; i < REQUESTS; i++) begin
        mask[i] <= (i > int'(grant_index));
      end
    end
  end

endmodule
