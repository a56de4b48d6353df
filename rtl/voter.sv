module voter
  import kunming_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [1:0]                mode,
  input  logic [2:0]                active,

  // retire registers of the three cores
  input  logic [2:0][BUNDLE_W-1:0]  retire_bundle,

  // verdicts, one per core
  output logic [2:0]                verdict_valid,
  output logic [2:0]                verdict_ok,
  output logic [2:0]                verdict_store,

  // disagreements and status
  output logic                      disagree,
  output logic [2:0]                disagree_mask,
  output logic                      rollback,
  output logic                      voter_empty,
  output logic                      voted,
  output logic                      voted_uncached,

  // shadow state
  input  logic                      scrub_start,
  output logic                      scrub_busy,
  output logic                      shadow_error,
  input  logic                      reject_clear,
  output logic [STATE_W-1:0]        resync_state,

  output logic [63:0]               cycle_count,

  // error injection
  input  logic                      inject_shadow,
  input  logic [3:0]                inject_word,
  input  logic [5:0]                inject_bit
);

  logic [2:0][BUNDLE_W-1:0] input_bundle;
  logic [2:0]               retire_valid;
  logic [2:0]               reject;
  logic [2:0]               minority_now;
  logic [2:0]               group_mask;
  logic [2:0]               solo_mask;

  logic [2:0]               verdict_valid_d;
  logic [2:0]               verdict_ok_d;
  logic [2:0]               verdict_store_d;
  logic                     disagree_d;
  logic [2:0]               disagree_mask_d;
  logic                     rollback_d;
  logic                     voted_d;
  logic                     voted_uncached_d;
  logic                     write_pc_d;
  logic                     write_reg_d;
  logic [3:0]               reg_index_d;
  logic [29:0]              next_pc_d;
  logic [31:0]              value_d;

  logic                     write_pc;
  logic                     write_reg;
  logic [3:0]               reg_index;
  logic [29:0]              next_pc;
  logic [31:0]              value;

  for (genvar core = 0; core < 3; core++) begin : g_valid
    assign retire_valid[core] = retire_bundle[core][B_VALID];
  end

  // edge 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_bundle <= '0;
    end else begin
      input_bundle <= retire_bundle;
    end
  end

  // who is voted this cycle
  // The minority of the last decision is masked here for the one cycle before mode control drops it from active.
  assign minority_now = (disagree && !rollback) ? disagree_mask : 3'b000;

  always_comb begin
    case (mode)
      MODE_INDEPENDENT: begin
        group_mask = 3'b000;
        solo_mask = 3'b111;
      end
      MODE_DUAL: begin
        group_mask = 3'b011;
        solo_mask = 3'b100;
      end
      MODE_TRIPLE: begin
        group_mask = active & ~minority_now;
        solo_mask = 3'b000;
      end
      default: begin
        group_mask = 3'b000;
        solo_mask = 3'b000;
      end
    endcase
  end

  voter_compare u_compare (
    .bundle         (input_bundle),
    .group_mask     (group_mask),
    .solo_mask      (solo_mask),
    .reject         (reject),
    .follow_cpu0    (mode == MODE_INDEPENDENT),
    .verdict_valid  (verdict_valid_d),
    .verdict_ok     (verdict_ok_d),
    .verdict_store  (verdict_store_d),
    .disagree       (disagree_d),
    .disagree_mask  (disagree_mask_d),
    .rollback       (rollback_d),
    .voted          (voted_d),
    .voted_uncached (voted_uncached_d),
    .write_pc       (write_pc_d),
    .write_reg      (write_reg_d),
    .reg_index      (reg_index_d),
    .next_pc        (next_pc_d),
    .value          (value_d)
  );

  // edge 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 3'b000;
      verdict_ok <= 3'b000;
      verdict_store <= 3'b000;
      disagree <= 1'b0;
      disagree_mask <= 3'b000;
      rollback <= 1'b0;
      voted <= 1'b0;
      voted_uncached <= 1'b0;
      write_pc <= 1'b0;
      write_reg <= 1'b0;
      reg_index <= 4'd0;
      next_pc <= 30'd0;
      value <= 32'd0;
      voter_empty <= 1'b1;
    end else begin
      verdict_valid <= verdict_valid_d;
      verdict_ok <= verdict_ok_d;
      verdict_store <= verdict_store_d;
      disagree <= disagree_d;
      disagree_mask <= disagree_mask_d;
      rollback <= rollback_d;
      voted <= voted_d;
      voted_uncached <= voted_uncached_d;
      write_pc <= write_pc_d;
      write_reg <= write_reg_d;
      reg_index <= reg_index_d;
      next_pc <= next_pc_d;
      value <= value_d;
      voter_empty <= (retire_valid == 3'b000) && (verdict_valid_d == 3'b000) && !write_pc_d;
    end
  end

  // rejection after a rollback
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject <= 3'b000;
    end else if (rollback_d) begin
      reject <= disagree_mask_d;
    end else if (reject_clear) begin
      reject <= 3'b000;
    end
  end

  // edge 3
  voter_shadow u_shadow (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_pc      (write_pc),
    .write_reg     (write_reg),
    .reg_index     (reg_index),
    .next_pc       (next_pc),
    .value         (value),
    .scrub_start   (scrub_start),
    .scrub_busy    (scrub_busy),
    .shadow_error  (shadow_error),
    .inject_shadow (inject_shadow),
    .inject_word   (inject_word),
    .inject_bit    (inject_bit),
    .resync_state  (resync_state)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 64'd0;
    end else begin
      cycle_count <= cycle_count + 64'd1;
    end
  end

`ifndef SYNTHESIS
  logic [2:0] input_valid;
  logic       group_blocked;
  logic [2:0] voting;

  for (genvar core = 0; core < 3; core++) begin : g_input_valid
    assign input_valid[core] = input_bundle[core][B_VALID];
  end

  assign group_blocked = (reject & group_mask) != 3'b000;
  assign voting = (solo_mask & ~reject) | (group_blocked ? 3'b000 : group_mask);

  // verilator lint_off SYNCASYNCNET
  // retire to verdict in two edges, the core registers it at the third
  for (genvar core = 0; core < 3; core++) begin : g_assert
    assert property (@(posedge clk) disable iff (!rst_n) input_valid[core] && voting[core] |=> verdict_valid[core])
      else $error("voter: no verdict one cycle after the input register of core %0d", core);

    assert property (@(posedge clk) disable iff (!rst_n) $past(retire_valid[core], 2) && $past(voting[core]) |-> verdict_valid[core])
      else $error("voter: no verdict two cycles after the retire register of core %0d", core);

    assert property (@(posedge clk) disable iff (!rst_n) verdict_valid[core] |-> $past(input_valid[core]))
      else $error("voter: verdict for core %0d without a bundle", core);
  end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule

