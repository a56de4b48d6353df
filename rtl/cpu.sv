module cpu
  import kunming_pkg::*;
#(
  parameter int HART_ID = 0,
  parameter int SQ_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // mode control
  input  logic                  lockstep,
  input  logic [1:0]            hart_id_read,
  input  logic                  hold_fetch,
  input  logic                  flush,
  input  logic                  sq_clear,
  input  logic                  sweep_start,
  input  logic                  sweep_trusted,
  input  logic                  load_state,
  input  logic                  restart,
  input  logic [31:0]           restart_pc,
  input  logic [STATE_W-1:0]    resync_state,
  input  logic [63:0]           cycle_count,
  output logic                  idle,
  output logic                  halted,
  output logic                  sq_error,

  // group hit
  output logic                  ihit,
  output logic                  dhit,
  input  logic                  group_ihit,
  input  logic                  group_dhit,

  // retire and verdict
  output logic [BUNDLE_W-1:0]   retire_bundle,
  input  logic                  verdict_valid,
  input  logic                  verdict_ok,
  input  logic                  verdict_store,

  // read port
  output logic                  rd_req,
  output logic [1:0]            rd_kind,
  output logic [31:0]           rd_addr,
  input  logic                  rd_taken,
  input  logic                  fill_valid,
  input  logic [1:0]            fill_index,
  input  logic [31:0]           fill_data,
  input  logic                  fill_last,

  // store port
  output logic                  sq_head_valid,
  output logic [SQ_ENTRY_W-1:0] sq_head,
  input  logic                  sq_pop,

  // error injection
  input  logic                  inject_retire,
  input  logic                  inject_sq,
  input  logic                  inject_sq_pointer,
  input  logic [6:0]            inject_bit
);

endmodule
