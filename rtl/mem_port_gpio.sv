module mem_port_gpio (
  input  logic        clk,
  input  logic        rst_n,

  // store
  input  logic        write,
  input  logic [9:0]  write_offset,
  input  logic [1:0]  write_strobes,
  input  logic [15:0] write_data,

  // read
  input  logic [9:0]  read_offset,
  output logic [31:0] read_data,

  // pins
  input  logic [15:0] gpio_in,
  output logic [15:0] gpio_out,
  output logic [15:0] gpio_oe
);

  localparam logic [9:0] OFFSET_IN = 10'd0;
  localparam logic [9:0] OFFSET_OUT = 10'd1;
  localparam logic [9:0] OFFSET_DIR = 10'd2;

  logic [15:0] pin_level;

  // input synchronizers
  for (genvar pin = 0; pin < 16; pin++) begin : g_input_sync
    sync_2ff #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(gpio_in[pin]),
      .q(pin_level[pin])
    );
  end

  // output and direction registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gpio_out <= '0;
      gpio_oe <= '0;
    end else if (write) begin
      if (write_offset == OFFSET_OUT) begin
        if (write_strobes[0]) begin
          gpio_out[7:0] <= write_data[7:0];
        end
        if (write_strobes[1]) begin
          gpio_out[15:8] <= write_data[15:8];
        end
      end
      if (write_offset == OFFSET_DIR) begin
        if (write_strobes[0]) begin
          gpio_oe[7:0] <= write_data[7:0];
        end
        if (write_strobes[1]) begin
          gpio_oe[15:8] <= write_data[15:8];
        end
      end
    end
  end

  always_comb begin
    unique case (read_offset)
      OFFSET_IN: read_data = {16'h0000, pin_level};
      OFFSET_OUT: read_data = {16'h0000, gpio_out};
      OFFSET_DIR: read_data = {16'h0000, gpio_oe};
      default: read_data = '0;
    endcase
  end

endmodule
