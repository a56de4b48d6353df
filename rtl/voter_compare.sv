module voter_compare
  import kunming_pkg::*;
(
  input  logic [2:0][BUNDLE_W-1:0] bundle,
  input  logic [2:0]               group_mask,
  input  logic [2:0]               solo_mask,
  input  logic [2:0]               reject,
  input  logic                     follow_cpu0,

  output logic [2:0]               verdict_valid,
  output logic [2:0]               verdict_ok,
  output logic [2:0]               verdict_store,
  output logic                     disagree,
  output logic [2:0]               disagree_mask,
  output logic                     rollback,
  output logic                     voted,
  output logic                     voted_uncached,

  output logic                     write_pc,
  output logic                     write_reg,
  output logic [3:0]               reg_index,
  output logic [29:0]              next_pc,
  output logic [31:0]              value
);

  logic [2:0]          valid;
  logic [2:0]          has_store;
  logic                equal01;
  logic                equal02;
  logic                equal12;
  logic [BUNDLE_W-1:0] majority;
  logic                majority_store;
  logic                three_members;
  logic                pair_equal;
  logic                group_equal;
  logic [2:0]          minority;
  logic                no_majority;
  logic                group_live;
  logic                group_accept;
  logic [2:0]          group_verdict;
  logic [2:0]          solo_verdict;
  logic [3:0]          source_strobes;

  for (genvar core = 0; core < 3; core++) begin : g_core
    assign valid[core] = bundle[core][B_VALID];
    assign has_store[core] = bundle[core][B_STRB_HI:B_STRB_LO] != 4'd0;
  end

  // compare and majority
  assign equal01 = bundle[0] == bundle[1];
  assign equal02 = bundle[0] == bundle[2];
  assign equal12 = bundle[1] == bundle[2];
  assign majority = (bundle[0] & bundle[1]) | (bundle[0] & bundle[2]) | (bundle[1] & bundle[2]);
  assign majority_store = majority[B_STRB_HI:B_STRB_LO] != 4'd0;

  // group decision
  assign three_members = &group_mask;
  assign pair_equal = ((group_mask == 3'b011) && equal01) || ((group_mask == 3'b101) && equal02) || ((group_mask == 3'b110) && equal12);
  assign group_equal = three_members ? (equal01 && equal02) : pair_equal;
  assign minority[0] = three_members && equal12 && !equal01;
  assign minority[1] = three_members && equal02 && !equal01;
  assign minority[2] = three_members && equal01 && !equal02;
  assign no_majority = !group_equal && (minority == 3'b000);

  assign group_live = ((valid & group_mask) != 3'b000) && ((reject & group_mask) == 3'b000);
  assign group_accept = group_live && !no_majority && majority[B_VALID];
  assign group_verdict = group_live ? (valid & group_mask) : 3'b000;

  assign disagree = group_live && !group_equal;
  assign rollback = group_live && no_majority;
  assign disagree_mask = !disagree ? 3'b000 : no_majority ? group_mask : minority;

  // cores voted alone
  assign solo_verdict = valid & solo_mask & ~reject;

  assign verdict_valid = group_verdict | solo_verdict;
  assign verdict_ok = (group_accept ? (group_verdict & ~minority) : 3'b000) | solo_verdict;
  assign verdict_store = (group_accept && majority_store ? (group_verdict & ~minority) : 3'b000) | (solo_verdict & has_store);

  assign voted = group_accept || (solo_verdict != 3'b000);
  // in independent mode u_cpu0 keeps the memory port's replayed read, so its loads end it too
  assign voted_uncached = (group_accept && majority[B_UNCACHED]) || (follow_cpu0 && solo_verdict[0] && bundle[0][B_UNCACHED]);

  // shadow write, edge 2 side
  assign write_pc = follow_cpu0 ? solo_verdict[0] : group_accept;
  assign reg_index = follow_cpu0 ? bundle[0][B_RD_HI:B_RD_LO] : majority[B_RD_HI:B_RD_LO];
  assign next_pc = follow_cpu0 ? bundle[0][B_PC_HI:B_PC_LO] : majority[B_PC_HI:B_PC_LO];
  assign value = follow_cpu0 ? bundle[0][B_VALUE_HI:B_VALUE_LO] : majority[B_VALUE_HI:B_VALUE_LO];
  assign source_strobes = follow_cpu0 ? bundle[0][B_STRB_HI:B_STRB_LO] : majority[B_STRB_HI:B_STRB_LO];
  assign write_reg = write_pc && (reg_index != 4'd0) && (source_strobes == 4'd0);

endmodule
