module voter_shadow
  import kunming_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               write_pc,
  input  logic               write_reg,
  input  logic [3:0]         reg_index,
  input  logic [29:0]        next_pc,
  input  logic [31:0]        value,

  input  logic               scrub_start,
  output logic               scrub_busy,
  output logic               shadow_error,

  input  logic               inject_shadow,
  input  logic [3:0]         inject_word,
  input  logic [5:0]         inject_bit,

  output logic [STATE_W-1:0] resync_state
);

  logic [SHADOW_CODE_W-1:0] word [16];
  logic [6:0]               pc_check;
  logic [6:0]               value_check;
  logic [SHADOW_CODE_W-1:0] pc_code;
  logic [SHADOW_CODE_W-1:0] value_code;
  logic [3:0]               scrub_index;
  logic                     inject_pending;
  logic [3:0]               inject_target;
  logic [5:0]               inject_position;
  logic                     inject_now;
  logic [3:0]               modify_index;
  logic [SHADOW_CODE_W-1:0] modify_read;
  logic [SHADOW_CODE_W-1:0] modify_corrected;
  logic                     modify_fail;
  logic [SHADOW_CODE_W-1:0] inject_mask;
  logic [SHADOW_CODE_W-1:0] modify_code;
  logic [SHADOW_CODE_W-1:0] pc_write;
  logic [SHADOW_CODE_W-1:0] value_write;

  // encoders
  voter_secded_encode u_encode_pc (
    .data  ({next_pc, 2'b00}),
    .check (pc_check)
  );

  voter_secded_encode u_encode_value (
    .data  (value),
    .check (value_check)
  );

  assign pc_code = {pc_check, next_pc, 2'b00};
  assign value_code = {value_check, value};

  // injection request
  // An injection waits here while the scrub owns the read path, so it is never lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
      inject_target <= 4'd0;
      inject_position <= 6'd0;
    end else if (inject_shadow) begin
      inject_pending <= 1'b1;
      inject_target <= inject_word;
      inject_position <= inject_bit;
    end else if (inject_now) begin
      inject_pending <= 1'b0;
    end
  end

  assign inject_now = inject_pending && !scrub_busy;

  // one read-modify-write path for the scrub and the injection
  assign modify_index = scrub_busy ? scrub_index : inject_target;
  assign modify_read = word[modify_index];

  voter_secded_decode u_decode (
    .codeword      (modify_read),
    .corrected     (modify_corrected),
    .uncorrectable (modify_fail)
  );

  // a bit number above 38 shifts the mask out and injects nothing
  assign inject_mask = SHADOW_CODE_W'(1) << inject_position;
  assign modify_code = scrub_busy ? modify_corrected : (modify_read ^ inject_mask);

  // the pc word is written at almost every vote, so an injection into a word being written flips the new code
  assign pc_write = pc_code ^ ((inject_now && inject_target == 4'd0) ? inject_mask : '0);
  assign value_write = value_code ^ ((inject_now && inject_target == reg_index) ? inject_mask : '0);

  // scrub
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_busy <= 1'b0;
      scrub_index <= 4'd0;
      shadow_error <= 1'b0;
    end else begin
      if (scrub_start) begin
        scrub_busy <= 1'b1;
        scrub_index <= 4'd0;
      end else if (scrub_busy) begin
        scrub_busy <= scrub_index != 4'd15;
        scrub_index <= scrub_index + 4'd1;
      end
      if (scrub_busy && modify_fail) begin
        shadow_error <= 1'b1;
      end
    end
  end

  // shadow words
  for (genvar index = 0; index < 16; index++) begin : g_word
    logic                     write_word;
    logic                     modify_word;
    logic                     word_clk;
    logic [SHADOW_CODE_W-1:0] code;

    if (index == 0) begin : g_pc
      assign write_word = write_pc;
    end else begin : g_reg
      assign write_word = write_reg && (reg_index == 4'(index));
    end

    assign modify_word = (scrub_busy || inject_now) && (modify_index == 4'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_word || modify_word),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    // a voted write is newer than the word the scrub read
    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        code <= '0;
      end else if (write_word) begin
        code <= (index == 0) ? pc_write : value_write;
      end else begin
        code <= modify_code;
      end
    end

    assign word[index] = code;
    assign resync_state[32 * index +: 32] = code[31:0];
  end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) write_pc && !(inject_now && inject_target == 4'd0) |=> resync_state[31:0] == {$past(next_pc), 2'b00})
    else $error("voter: shadow pc not written at edge 3");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
