// Extended Hamming check and single-bit correction
module slc_secded_decode #(
  parameter int DATA_BITS = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected_data,
  output logic [CHECK_BITS-1:0] corrected_check,
  output logic                  correctable,
  output logic                  uncorrectable
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;
  localparam int LAST_POSITION = DATA_BITS + HAMMING_BITS;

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

  logic [CHECK_BITS-1:0]   expected;
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;

  slc_secded_encode #(
    .DATA_BITS (DATA_BITS),
    .CHECK_BITS(CHECK_BITS)
  ) u_encode (
    .data (data),
    .check(expected)
  );

  assign syndrome = expected[HAMMING_BITS-1:0] ^ check[HAMMING_BITS-1:0];
  assign parity_error = expected[HAMMING_BITS] ^ check[HAMMING_BITS] ^ ^syndrome;

  // An odd error count with a syndrome beyond the codeword is three or more
  // flips, so it is reported as uncorrectable and nothing is changed.
  assign correctable = parity_error && (int'(syndrome) <= LAST_POSITION);
  assign uncorrectable = (!parity_error && (syndrome != '0)) || (parity_error && (int'(syndrome) > LAST_POSITION));

  for (genvar data_index = 0; data_index < DATA_BITS; data_index++) begin : g_data
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(position(data_index));
    assign corrected_data[data_index] = data[data_index] ^ (parity_error && (syndrome == POSITION));
  end

  for (genvar check_index = 0; check_index < HAMMING_BITS; check_index++) begin : g_check
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(1 << check_index);
    assign corrected_check[check_index] = check[check_index] ^ (parity_error && (syndrome == POSITION));
  end

  assign corrected_check[HAMMING_BITS] = check[HAMMING_BITS] ^ (parity_error && (syndrome == '0));

endmodule
