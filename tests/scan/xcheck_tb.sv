`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD = 8.333;
  localparam int BEFORE_RESET = 2;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_AFTER = 4;
  localparam int CHECK_CYCLES = 1000;
  localparam int SIGNALS = 10;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [1:0] mode_sel = 2'd3;
  wire  [15:0] gpio;
  wire  [7:0]  mem_ad;
  wire         fault_irq;
  wire         wdog;
  wire         spi_miso;
  wire         mem_clk;
  wire  [1:0]  mem_cs_n;
  wire         mem_we_n;
  wire         mem_ale;

  // A released pin settles on the pull, and an unknown enable makes the pin X against it.
  pulldown gpio_pull [15:0] (gpio);
  pulldown mem_ad_pull [7:0] (mem_ad);

  kunming dut (
    .clk(clk),
    .rst_n(rst_n),
    .mode_sel(mode_sel),
    .upset_in(1'b0),
    .fault_irq(fault_irq),
    .wdog(wdog),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .spi_sck(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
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

  string name [SIGNALS] = '{"fault_irq", "wdog", "mem_clk", "mem_cs_n[0]", "mem_cs_n[1]", "mem_we_n",
                            "mem_ale", "spi_miso", "mem_ad enable", "gpio enable"};
  int unknown [SIGNALS];
  realtime first [SIGNALS];
  bit checking = 0;
  int select_samples;
  int address_samples;
  int irq_samples;

  function automatic logic [SIGNALS-1:0] known();
    logic [SIGNALS-1:0] value;
    value = {!$isunknown(gpio), !$isunknown(mem_ad), !$isunknown(spi_miso), !$isunknown(mem_ale),
             !$isunknown(mem_we_n), !$isunknown(mem_cs_n[1]), !$isunknown(mem_cs_n[0]),
             !$isunknown(mem_clk), !$isunknown(wdog), !$isunknown(fault_irq)};
    return value;
  endfunction

  // sample a quarter period after each clock edge, away from the zero-delay updates
  always @(clk) begin
    #(PERIOD / 4);
    if (checking) begin
      automatic logic [SIGNALS-1:0] good = known();
      select_samples += (mem_cs_n !== 2'b11);
      address_samples += (mem_ale === 1'b1);
      irq_samples += (fault_irq === 1'b1);
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if (!good[signal]) begin
          if (unknown[signal] == 0) begin
            first[signal] = $realtime;
          end
          unknown[signal]++;
        end
      end
    end
  end

  initial begin
    int setting;
    int passed;
    int failed;

    if ($value$plusargs("mode_sel=%d", setting)) begin
      mode_sel = setting;
    end

    // A run with +check_from_start also checks the cycles before reset, which must fail
    // because every register starts at X.
    if ($test$plusargs("check_from_start")) begin
      checking = 1;
    end

    // state left at X, then reset asserted and released at a falling edge
    repeat (BEFORE_RESET) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // the reset synchronizer lets go on the second rising edge
    repeat (CHECK_AFTER) @(posedge clk);
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 0;

    passed = 0;
    failed = 0;
    $display("xcheck: mode_sel %0d, checked from %s to rising edge %0d after reset release", mode_sel,
             $test$plusargs("check_from_start") ? "the start" : $sformatf("rising edge %0d", CHECK_AFTER),
             CHECK_AFTER + CHECK_CYCLES);
    $display("samples with a chip select low %0d, with mem_ale high %0d, with fault_irq high %0d",
             select_samples, address_samples, irq_samples);
    $display("unknown samples  first at (ns)  signal");
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] == 0) begin
        passed++;
        $display("%15d  %13s  %s", 0, "-", name[signal]);
      end else begin
        failed++;
        $display("%15d  %13.3f  %s", unknown[signal], first[signal], name[signal]);
      end
    end

    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d control outputs were unknown", failed);
    end
    $finish;
  end

endmodule
