// the bond pad is drawing only and has no model in the kit
module bondpad_70x70 (
  inout wire pad
);
endmodule
