module test_mux (
  input  logic functional,
  input  logic scan,
  input  logic select,
  output logic out
);

  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0(functional),
    .A1(scan),
    .S(select),
    .X(out)
  );

endmodule
