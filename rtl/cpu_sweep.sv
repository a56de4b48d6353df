module cpu_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       start_trusted,
  input  logic       start_icache,
  output logic       busy,
  output logic [5:0] address,
  output logic       trusted_only,
  output logic       icache_write,
  output logic       dcache_write
);

  logic icache_selected;
  logic dcache_selected;

  // the reset values start the sweep that clears both caches after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
      address <= 6'd0;
      trusted_only <= 1'b0;
      icache_selected <= 1'b1;
      dcache_selected <= 1'b1;
    end else if (start) begin
      busy <= 1'b1;
      address <= 6'd0;
      trusted_only <= start_trusted;
      icache_selected <= 1'b1;
      dcache_selected <= 1'b1;
    end else if (start_icache) begin
      busy <= 1'b1;
      address <= 6'd0;
      trusted_only <= 1'b0;
      icache_selected <= 1'b1;
      dcache_selected <= 1'b0;
    end else if (busy) begin
      busy <= address != 6'd63;
      address <= address + 6'd1;
    end
  end

  assign icache_write = busy && icache_selected;
  assign dcache_write = busy && dcache_selected;

endmodule
