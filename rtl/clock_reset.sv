module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // spi pads
  input  logic spi_sck,
  input  logic spi_cs_n,

  // resets
  output logic rst_sync_n,
  output logic spi_frame_rst_n,
  output logic spi_rst_n,

  // clocks
  output logic spi_clk,
  output logic mem_clk_out,

  // bus phase
  output logic bus_launch,
  output logic bus_sample
);

  logic reset_released;
  logic select_high;
  logic frame_allowed;
  logic [2:0] phase;

  // core reset
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(reset_released)
  );

  // The synchronizer stays out of the scan chains, so with rst_n held high it keeps the logic out
  // of reset while the chains shift. Of the other clk registers only the spi_cs_n synchronizer
  // sees the raw pin.
  assign rst_sync_n = reset_released;

  // spi_cs_n seen high since the reset
  // The synchronizer is reset by the pin, not by rst_sync_n, so that it samples spi_cs_n from the
  // first edge after the release and a frame that begins in the first cycle after the reset is
  // still let through before its first spi_sck edge.
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_select_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_cs_n),
    .q(select_high)
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      frame_allowed <= 1'b0;
    end else if (select_high) begin
      frame_allowed <= 1'b1;
    end
  end

  // spi resets
  // A frame whose spi_cs_n fell before the chip saw it high after the reset stays in reset whole.
  assign spi_rst_n = rst_n;
  assign spi_frame_rst_n = rst_n & (test_mode | (~spi_cs_n & frame_allowed));

  // spi clock
  clock_mux u_spi_clock_mux (
    .clk0(spi_sck),
    .clk1(clk),
    .select(test_mode),
    .clk_out(spi_clk)
  );

  // mem_clk phase: launch, gap, sample
  // launch is decoded from the other two bits instead of shifted in, so the ring
  // returns to a single phase within three cycles after an upset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      phase <= 3'b010;
    end else begin
      phase <= {phase[1], phase[0], ~(phase[0] | phase[1])};
    end
  end

  assign bus_launch = phase[0];
  assign bus_sample = phase[2];

  // forwarded clock, high in the launch cycle
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      mem_clk_out <= 1'b0;
    end else begin
      mem_clk_out <= phase[2];
    end
  end

  // scan_en is not needed here because test_mode alone selects the scan clock
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
