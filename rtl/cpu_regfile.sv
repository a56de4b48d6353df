module cpu_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [3:0]       write_index,
  input  logic [31:0]      write_data,
  input  logic             load_state,
  input  logic [15:1][31:0] resync_registers,
  input  logic [3:0]       read_index_a,
  output logic [31:0]      read_data_a,
  input  logic [3:0]       read_index_b,
  output logic [31:0]      read_data_b
);

  logic [15:0][31:0] registers;
  logic              in_reset;

  assign registers[0] = 32'd0;

  for (genvar n = 1; n < 16; n++) begin : g_word
    logic word_enable;
    logic word_clk;
    logic [31:0] word;

    assign word_enable = load_state || (write_enable && write_index == 4'(n));

    clock_gate u_gate (
      .clk(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else if (load_state) begin
        word <= resync_registers[n];
      end else begin
        word <= write_data;
      end
    end

    assign registers[n] = word;
  end

  assign read_data_a = registers[read_index_a];
  assign read_data_b = registers[read_index_b];

  assign in_reset = !rst_n;

  // one-cycle join
  assert property (@(posedge clk) disable iff (in_reset)
    $past(load_state) |-> registers[15:1] == $past(resync_registers));

endmodule
