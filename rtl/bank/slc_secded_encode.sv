// Extended Hamming check bits, overall parity in the top bit
module slc_secded_encode #(
  parameter int DATA_BITS = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // codeword position of a data bit, skipping the powers of two
  function automatic int position(input int index);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int candidate = 3; candidate < 2 ** HAMMING_BITS; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index)
          result = candidate;
        count++;
      end
    end
    return result;
  endfunction

  logic [HAMMING_BITS-1:0] hamming;

  for (genvar check_index = 0; check_index < HAMMING_BITS; check_index++) begin : g_hamming
    logic [DATA_BITS-1:0] covered;

    for (genvar data_index = 0; data_index < DATA_BITS; data_index++) begin : g_data
      localparam int POSITION = position(data_index);
      if (POSITION[check_index]) begin : g_used
        assign covered[data_index] = data[data_index];
      end else begin : g_unused
        assign covered[data_index] = 1'b0;
      end
    end

    assign hamming[check_index] = ^covered;
  end

  assign check = {^data ^ ^hamming, hamming};

endmodule
