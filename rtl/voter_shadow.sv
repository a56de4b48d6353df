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
  logic                     inject_pending;
  logic [3:0]               inject_target;
  logic [5:0]               inject_position;
  logic                     inject_now;
  logic [SHADOW_CODE_W-1:0] inject_mask;
  logic                     inject_late;
  logic [5:0]               inject_late_position;
  logic [SHADOW_CODE_W-1:0] inject_late_mask;
  logic [SHADOW_CODE_W-1:0] pc_flip;
  logic [SHADOW_CODE_W-1:0] value_flip;
  logic [SHADOW_CODE_W-1:0] pc_write;
  logic [SHADOW_CODE_W-1:0] value_write;
  logic [15:0]              voted_word;

  logic                     scrub_read;
  logic [3:0]               scrub_index;
  logic [3:0]               read_index;
  logic [SHADOW_CODE_W-1:0] read_word;
  logic [SHADOW_CODE_W-1:0] read_corrected;
  logic                     read_fail;
  logic                     write_back;
  logic [3:0]               write_index;
  logic [SHADOW_CODE_W-1:0] write_code;
  logic                     write_fail;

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

  for (genvar index = 0; index < 16; index++) begin : g_voted
    if (index == 0) begin : g_pc
      assign voted_word[index] = write_pc;
    end else begin : g_reg
      assign voted_word[index] = write_reg && (reg_index == 4'(index));
    end
  end

  // injection request
  // An injection waits here while the scrub runs, so it is never lost.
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

  // a bit number above 38 shifts the mask out and injects nothing
  assign inject_mask = SHADOW_CODE_W'(1) << inject_position;
  assign inject_late_mask = SHADOW_CODE_W'(1) << inject_late_position;

  // An injection is read in one cycle and written the next. A vote to its word in either cycle
  // wins over the write back, so the flip goes into the voted code instead.
  assign pc_flip = ((inject_now && inject_target == 4'd0) ? inject_mask : '0)
                   | ((inject_late && write_index == 4'd0) ? inject_late_mask : '0);
  assign value_flip = ((inject_now && inject_target == reg_index) ? inject_mask : '0)
                      | ((inject_late && write_index == reg_index) ? inject_late_mask : '0);
  assign pc_write = pc_code ^ pc_flip;
  assign value_write = value_code ^ value_flip;

  // one read and write-back path for the scrub and the injection
  // The word read is corrected or flipped and registered, and written back a cycle later, so
  // scrub_busy covers 17 cycles. A word that a vote writes while it is read keeps the vote. A
  // word read while its write back is still pending, as by two injections in a row, is taken
  // from the write-back register.
  assign read_index = scrub_read ? scrub_index : inject_target;
  assign read_word = (write_back && write_index == read_index) ? write_code : word[read_index];

  voter_secded_decode u_decode (
    .codeword      (read_word),
    .corrected     (read_corrected),
    .uncorrectable (read_fail)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_read <= 1'b0;
      scrub_index <= 4'd0;
      scrub_busy <= 1'b0;
      write_back <= 1'b0;
      write_index <= 4'd0;
      write_code <= '0;
      write_fail <= 1'b0;
      inject_late <= 1'b0;
      inject_late_position <= 6'd0;
      shadow_error <= 1'b0;
    end else begin
      if (scrub_start) begin
        scrub_read <= 1'b1;
        scrub_index <= 4'd0;
      end else if (scrub_read) begin
        scrub_read <= scrub_index != 4'd15;
        scrub_index <= scrub_index + 4'd1;
      end
      scrub_busy <= scrub_start || scrub_read;

      write_back <= (scrub_read || inject_now) && !voted_word[read_index];
      write_index <= read_index;
      write_code <= scrub_read ? read_corrected : (read_word ^ inject_mask);
      write_fail <= scrub_read && read_fail;
      inject_late <= inject_now && !voted_word[read_index];
      inject_late_position <= inject_position;
      if (write_fail) begin
        shadow_error <= 1'b1;
      end
    end
  end

  // shadow words
  for (genvar index = 0; index < 16; index++) begin : g_word
    logic                     write_word;
    logic                     word_clk;
    logic [SHADOW_CODE_W-1:0] code;

    assign write_word = write_back && (write_index == 4'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (voted_word[index] || write_word),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        code <= '0;
      end else if (voted_word[index]) begin
        code <= (index == 0) ? pc_write : value_write;
      end else begin
        code <= write_code;
      end
    end

    assign word[index] = code;
    assign resync_state[32 * index +: 32] = code[31:0];
  end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) write_pc && pc_flip == '0 |=> resync_state[31:0] == {$past(next_pc), 2'b00})
    else $error("voter: shadow pc not written at edge 3");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
