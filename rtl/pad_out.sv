module pad_out (
  output wire  pad,
  input  logic from_core
);

  // the 30 mA cell, like mem_ad's, so that mem_clk and the bus outputs have matched pad delays
  sg13g2_IOPadOut30mA u_cell (
    .pad(pad),
    .c2p(from_core)
  );

endmodule
