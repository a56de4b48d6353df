module mode_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // mode requests
  input  logic [1:0]  mode_sel,
  input  logic        override_enable,
  input  logic [1:0]  override_mode,
  input  logic        monitor_enable,
  input  logic [1:0]  monitor_mode,
  input  logic [31:0] release_vector,

  // core status
  input  logic [2:0]  core_idle,
  input  logic [2:0]  core_halted,
  input  logic [2:0]  core_sq_error,

  // voter status
  input  logic        disagree,
  input  logic [2:0]  disagree_mask,
  input  logic        rollback,
  input  logic        voter_empty,
  input  logic        scrub_busy,
  input  logic        shadow_error,

  // memory port status
  input  logic        req_disagree,
  input  logic [2:0]  req_disagree_mask,
  input  logic        req_rollback,
  input  logic        store_uncorrectable,
  input  logic        mem_idle,

  // group hit
  input  logic [2:0]  ihit,
  input  logic [2:0]  dhit,
  output logic [2:0]  group_ihit,
  output logic [2:0]  group_dhit,

  // mode and membership
  output logic [1:0]  mode,
  output logic [2:0]  active,
  output logic [2:0]  lockstep,
  output logic [2:0][1:0] hart_id_read,

  // core controls
  output logic [2:0]  hold_fetch,
  output logic [2:0]  flush,
  output logic [2:0]  sq_clear,
  output logic [2:0]  sweep_start,
  output logic [2:0]  sweep_trusted,
  output logic [2:0]  load_state,
  output logic [2:0]  restart,
  output logic [31:0] restart_pc,

  // voter controls
  output logic        scrub_start,
  output logic        reject_clear,

  // events and status
  output logic        mode_changed,
  output logic        change_pending,
  output logic        group_stopped,
  output logic        disagree_event,
  output logic [2:0]  disagree_cores,
  output logic [1:0]  mode_sel_sampled
);

endmodule
