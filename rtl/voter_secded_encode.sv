module voter_secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // hsiao code, every data column has weight three
  localparam logic [6:0][31:0] ROWS = {
    32'hFFFC0000,
    32'hF003FF00,
    32'h0F03C0FC,
    32'h88E238E3,
    32'h4499269B,
    32'h22549556,
    32'h112C4B2D
  };

  for (genvar row = 0; row < 7; row++) begin : g_check
    assign check[row] = ^(data & ROWS[row]);
  end

endmodule
