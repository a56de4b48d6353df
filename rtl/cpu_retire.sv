module cpu_retire
  import kunming_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from W
  input  logic                complete,
  input  logic                payload_enable,
  input  logic [B_VALID-1:0]  payload,
  input  logic                flush,
  output logic [BUNDLE_W-1:0] bundle,

  // verdict, registered here at edge 3
  input  logic                verdict_valid,
  input  logic                verdict_ok,
  input  logic                verdict_store,
  output logic                store_voted
);

  logic valid;
  logic verdict_valid_q;
  logic verdict_ok_q;
  logic verdict_store_q;
  logic in_reset;

  // retire register at edge 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= complete;
    end
  end

  cpu_gated_register #(
    .WIDTH(B_VALID)
  ) u_payload (
    .clk(clk),
    .scan_en(scan_en),
    .enable(payload_enable),
    .d(payload),
    .q(bundle[B_VALID-1:0])
  );

  assign bundle[B_VALID] = valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid_q <= 1'b0;
      verdict_ok_q <= 1'b0;
      verdict_store_q <= 1'b0;
    end else begin
      verdict_valid_q <= verdict_valid;
      verdict_ok_q <= verdict_ok;
      verdict_store_q <= verdict_store;
    end
  end

  assign store_voted = verdict_valid_q && verdict_ok_q && verdict_store_q;

  assign in_reset = !rst_n;

  // the voter registers the bundle at edge 1 and its verdict at edge 2, so the verdict register here follows the retire register by exactly three cycles
  assert property (@(posedge clk) disable iff (in_reset)
    $past(valid, 3) && !$past(flush, 3) && !$past(flush, 2) && !$past(flush, 1) |-> verdict_valid_q);

endmodule
