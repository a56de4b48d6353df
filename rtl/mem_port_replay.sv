module mem_port_replay (
  input  logic        clk,
  input  logic        rst_n,

  // lookup, one per core
  input  logic [2:0][31:0] lookup_address,
  output logic [2:0]  hit,
  output logic        ready,
  output logic        pending,
  output logic [31:0] kept_data,
  input  logic        replayed,

  // bus read of the group
  input  logic        open,
  input  logic [31:0] open_address,
  input  logic        fill,
  input  logic [31:0] fill_data,

  // end of life
  input  logic        accepted,
  input  logic        restarted
);

  // A back-to-back load of the same address can ask before the first one is accepted, so a kept
  // read is replayed only HOLD_CYCLES after its last fill or replay. The load retires the cycle
  // after its fill is delivered and is accepted two voter edges later, 4 cycles after the fill
  // (6 after a replay's grant), against 8 (9) here: 3 cycles of margin. The request registers
  // delay only the lookups, not the fill or the acceptance, so they leave this margin as it was.
  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  logic        kept_valid;
  logic [31:0] kept_address;
  logic        armed;
  logic [3:0]  age;

  // The load of a bus read or replay is pending until its verdict. A rollback discards it instead,
  // but the request copies of the flushed cores can still be taken in the cycle after the flush,
  // so the verdict is given up only when the cores restart after the checkpoint.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
      kept_address <= '0;
      kept_data <= '0;
      armed <= 1'b0;
      pending <= 1'b0;
      age <= '0;
    end else begin
      if (accepted) begin
        kept_valid <= 1'b0;
      end

      if (accepted || restarted) begin
        pending <= 1'b0;
      end
      if (open || replayed) begin
        pending <= 1'b1;
      end

      if (age != HOLD_CYCLES) begin
        age <= age + 4'd1;
      end

      if (open) begin
        kept_valid <= 1'b0;
        kept_address <= open_address;
        armed <= 1'b1;
      end

      if (replayed) begin
        age <= '0;
      end

      if (fill && armed) begin
        kept_valid <= 1'b1;
        kept_data <= fill_data;
        armed <= 1'b0;
        age <= '0;
      end
    end
  end

  always_comb begin
    for (int core = 0; core < 3; core++) begin
      hit[core] = kept_valid && (kept_address == lookup_address[core]);
    end
  end
  assign ready = (age == HOLD_CYCLES);

endmodule
