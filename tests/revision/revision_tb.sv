`timescale 1ns / 1ps

module revision_tb;

  localparam real PERIOD = 8.333;
  localparam real SCK_PERIOD = 66.667;
  localparam int BEFORE_RESET = 2;
  localparam int RESET_CYCLES = 8;
  localparam int AFTER_RESET = 4;
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0008;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire  [15:0] gpio;
  wire  [7:0]  mem_ad;
  wire         fault_irq;
  wire         wdog;
  wire         mem_clk;
  wire  [1:0]  mem_cs_n;
  wire         mem_we_n;
  wire         mem_ale;

  pulldown gpio_pull [15:0] (gpio);
  pulldown mem_ad_pull [7:0] (mem_ad);

  kunming dut (
    .clk(clk),
    .rst_n(rst_n),
    .mode_sel(2'd2),
    .upset_in(1'b0),
    .fault_irq(fault_irq),
    .wdog(wdog),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .gpio(gpio),
    .mem_clk(mem_clk),
    .mem_ad(mem_ad),
    .mem_cs_n(mem_cs_n),
    .mem_we_n(mem_we_n),
    .mem_ale(mem_ale),
    .mem_wait(1'b0)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors;

  // mode 0 read frame, spi_cs_n falling half a period before the first rising edge
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] command;
    command = {1'b1, address};
    data = 'x;
    spi_cs_n = 1'b0;
    spi_mosi = command[7];
    #(SCK_PERIOD / 2);
    for (int edge_number = 1; edge_number <= 48; edge_number++) begin
      spi_sck = 1'b1;
      if (edge_number > 16) begin
        data = {data[30:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        $display("revision: spi_miso is %b at rising edge %0d of the read of %02h", spi_miso, edge_number, address);
        errors++;
      end
      #(SCK_PERIOD / 2);
      spi_sck = 1'b0;
      spi_mosi = edge_number < 8 ? command[7 - edge_number] : 1'b0;
      #(SCK_PERIOD / 2);
    end
    spi_cs_n = 1'b1;
    #(SCK_PERIOD / 2);
    if (spi_miso !== 1'b0) begin
      $display("revision: spi_miso is %b after the read of %02h", spi_miso, address);
      errors++;
    end
    #(SCK_PERIOD / 2);
  endtask

  initial begin
    #100_000;
    $fatal(1, "revision: no result after 100 us");
  end

  initial begin
    logic [31:0] expected;
    logic [31:0] id;
    logic [31:0] control;

    if (!$value$plusargs("expect_id=%h", expected)) begin
      $fatal(1, "revision: +expect_id=HEX is missing");
    end

    // registers left at X, then reset asserted and released at a falling edge
    repeat (BEFORE_RESET) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (AFTER_RESET) @(posedge clk);

    spi_read(REG_CONTROL, control);
    spi_read(REG_ID, id);
    $display("revision: CONTROL reads %08h, expected %08h", control, CONTROL_RESET);
    $display("revision: ID reads %08h, expected %08h", id, expected);
    if (control !== CONTROL_RESET) begin
      errors++;
    end
    if (id !== expected) begin
      errors++;
    end

    if (errors == 0) begin
      $display("REVISION PASS metal revision %0d", id[3:0]);
    end else begin
      $display("REVISION FAIL %0d errors", errors);
      $error("revision: %0d errors", errors);
    end
    $finish;
  end

endmodule
