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

endmodule
