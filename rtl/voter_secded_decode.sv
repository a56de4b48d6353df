module voter_secded_decode (
  input  logic [38:0] codeword,
  output logic [38:0] corrected,
  output logic        uncorrectable
);

  // column of data bit n, must match the rows of voter_secded_encode
  localparam logic [31:0][6:0] COLUMNS = {
    7'h68, 7'h64, 7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51,
    7'h4C, 7'h4A, 7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34,
    7'h32, 7'h31, 7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23,
    7'h1C, 7'h1A, 7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D
  };

  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic [38:0] flip;

  voter_secded_encode u_encode (
    .data  (codeword[31:0]),
    .check (expected)
  );

  assign syndrome = expected ^ codeword[38:32];

  // locate a single error
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_data
    assign flip[bit_index] = syndrome == COLUMNS[bit_index];
  end

  for (genvar row = 0; row < 7; row++) begin : g_check
    assign flip[32 + row] = syndrome == 7'(1 << row);
  end

  assign corrected = codeword ^ flip;
  assign uncorrectable = (syndrome != 7'd0) && (flip == 39'd0);

endmodule
