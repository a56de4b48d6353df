module pad_vss;

  (* keep *)
  sg13g2_IOPadVss u_cell (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss()
  );

endmodule
