module mode_ctrl_group_hit (
  input  logic [2:0] lockstep,
  input  logic [2:0] active,
  input  logic [2:0] ihit,
  input  logic [2:0] dhit,
  output logic [2:0] group_ihit,
  output logic [2:0] group_dhit
);

  logic [2:0] members;
  logic       all_ihit;
  logic       all_dhit;

  assign members = lockstep & active;
  assign all_ihit = &(ihit | ~members);
  assign all_dhit = &(dhit | ~members);

  for (genvar core = 0; core < 3; core++) begin : g_core
    assign group_ihit[core] = lockstep[core] ? all_ihit : ihit[core];
    assign group_dhit[core] = lockstep[core] ? all_dhit : dhit[core];
  end

endmodule
