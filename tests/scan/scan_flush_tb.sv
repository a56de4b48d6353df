`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 16;
  localparam int TAIL = 32;

  // 25 MHz shift clock
  localparam real PERIOD = 40.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [15:0] gpio;
  wire  [7:0]  mem_ad;
  wire         fault_irq;
  wire         wdog;
  wire         spi_miso;
  wire         mem_clk;
  wire  [1:0]  mem_cs_n;
  wire         mem_we_n;
  wire         mem_ale;

  assign gpio[7:0] = scan_in;

  kunming dut (
    .clk(clk),
    .rst_n(rst_n),
    .mode_sel(2'b00),
    .upset_in(1'b0),
    .fault_irq(fault_irq),
    .wdog(wdog),
    .scan_en(scan_en),
    .test_mode(test_mode),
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

  int shifts [CHAINS];
  int cycles;
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // a marker of its own for each chain, then 0011 repeated
  function automatic logic pattern(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = 16'hE5A8 ^ (16'h0101 * (chain + 1));
    if (cycle < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - cycle];
    end
    return ((cycle - MARKER_BITS) >> 1) & 1;
  endfunction

  // first shift after which the marker leaves the chain, or -1
  function automatic int marker_delay(int chain);
    for (int delay = 0; delay + MARKER_BITS <= cycles; delay++) begin
      bit found = 1;
      for (int i = 0; i < MARKER_BITS; i++) begin
        if (seen[chain][delay + i] !== sent[chain][i]) begin
          found = 0;
          break;
        end
      end
      if (found) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int passed;
    int failed;
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("shifts_%0d=%%d", chain), shifts[chain]) || shifts[chain] < 1) begin
        $fatal(1, "no shift count for chain %0d", chain);
      end
      longest = (shifts[chain] > longest) ? shifts[chain] : longest;
    end
    cycles = longest + MARKER_BITS + TAIL;

    // settle test mode before the first shift
    repeat (2) @(negedge clk);

    // sample each scan output, then drive the next scan input bit, a quarter period before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(gpio[chain + 8]);
        sent[chain].push_back(pattern(chain, cycle));
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // the bit sent before shift k is seen after shift k + shifts
    passed = 0;
    failed = 0;
    $display("chain  shifts  marker out after  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int delay = marker_delay(chain);
      for (int cycle = 0; cycle + shifts[chain] < cycles; cycle++) begin
        if (seen[chain][cycle + shifts[chain]] !== sent[chain][cycle]) begin
          mismatches++;
        end
      end
      if (mismatches == 0 && delay == shifts[chain]) begin
        passed++;
      end else begin
        failed++;
      end
      $display("%5d  %6d  %16s  %10d  %s", chain, shifts[chain],
               delay < 0 ? "never" : $sformatf("%0d", delay), mismatches,
               (mismatches == 0 && delay == shifts[chain]) ? "pass" : "FAIL");
    end

    $display("scan flush: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan flush failed on %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
