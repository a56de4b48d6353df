module pad_vdd;

  (* keep *)
  sg13g2_IOPadVdd u_cell (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss()
  );

endmodule
