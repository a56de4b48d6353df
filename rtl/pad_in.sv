module pad_in (
  input  wire  pad,
  output logic to_core
);

  wire pad_net;

  // the cell's pad pin is inout, and Verilator rejects an input port wired to it
  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad(pad_net),
    .p2c(to_core)
  );

endmodule
