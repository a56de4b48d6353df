module pad_iovdd;

  (* keep *)
  sg13g2_IOPadIOVdd u_cell (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss()
  );

endmodule
