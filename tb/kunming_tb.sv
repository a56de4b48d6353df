`timescale 1ns / 1ps

module kunming_tb;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [6:0] REG_IRQ = 7'h03;
  localparam logic [6:0] REG_WINDOW = 7'h04;
  localparam logic [6:0] REG_THRESH0 = 7'h05;
  localparam logic [6:0] REG_THRESH1 = 7'h06;
  localparam logic [6:0] REG_THRESH2 = 7'h07;
  localparam logic [6:0] REG_EVENTS = 7'h08;
  localparam logic [6:0] REG_LAST_EVENTS = 7'h09;
  localparam logic [6:0] REG_DISAGREE0 = 7'h0A;
  localparam logic [6:0] REG_WDOG = 7'h0D;
  localparam logic [6:0] REG_RELEASE = 7'h0E;
  localparam logic [6:0] REG_INJECT = 7'h0F;
  localparam logic [6:0] REG_CYCLE = 7'h10;

  localparam logic [31:0] ID_VALUE = 32'h4B4D_0201;
  localparam logic [31:0] SCRATCH = 32'h8000_1000;
  localparam logic [31:0] CONTROL_MONITOR = 32'h8;

  localparam int IRQ_UNCORRECTABLE = 3;

  localparam int WDOG_TIMEOUT = 100;
  localparam logic [31:0] WDOG_LINE = 32'h0000_10C0;

  // each stream of the workload, 95% of one instruction a cycle
  localparam int STREAM_RETIRE_PKC_MIN = 950;

  localparam int INJECT_RETIRE = 0;
  localparam int INJECT_SHADOW = 1;
  localparam int INJECT_QUEUE = 2;
  localparam int INJECT_POINTER = 3;

  localparam logic [31:0] PAIR_LINE = 32'h0000_0080;
  localparam int QUEUE_WAIT = 1500;
  localparam logic [31:0] ALONE_LINE = 32'h0000_2000;
  localparam logic [31:0] ALONE_READ = 32'h9000_0040;
  localparam logic [31:0] ALONE_RELOAD = 32'h0000_00AC;
  localparam int CHANGE_LIMIT = 2000;
  localparam logic [31:0] SPI_RESET_DATA = 32'h0012_3456;

  localparam int HOLD_ANY = 0;
  localparam int HOLD_LINE = 1;
  localparam int HOLD_WORD = 2;
  localparam int HOLD_STORE = 3;

  // pins
  logic        clk;
  logic        rst_n;
  logic [1:0]  mode_sel;
  logic        upset_in;
  logic        scan_en;
  logic        test_mode;
  wire         fault_irq;
  wire         wdog;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire  [15:0] gpio;
  wire         mem_clk;
  wire  [7:0]  mem_ad;
  wire  [1:0]  mem_cs_n;
  wire         mem_we_n;
  wire         mem_ale;
  wire         mem_wait;

  logic [15:0] gpio_drive;
  logic [15:0] gpio_enable;

  for (genvar i = 0; i < 16; i++) begin : gpio_pin
    assign gpio[i] = gpio_enable[i] ? gpio_drive[i] : 1'bz;
  end

  kunming dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .mode_sel  (mode_sel),
    .upset_in  (upset_in),
    .fault_irq (fault_irq),
    .wdog      (wdog),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .gpio      (gpio),
    .mem_clk   (mem_clk),
    .mem_ad    (mem_ad),
    .mem_cs_n  (mem_cs_n),
    .mem_we_n  (mem_we_n),
    .mem_ale   (mem_ale),
    .mem_wait  (mem_wait)
  );

  memory_device device (
    .rst_n    (rst_n),
    .mem_clk  (mem_clk),
    .mem_ad   (mem_ad),
    .mem_cs_n (mem_cs_n),
    .mem_we_n (mem_we_n),
    .mem_ale  (mem_ale),
    .mem_wait (mem_wait)
  );

  bus_monitor monitor (
    .clk      (clk),
    .rst_n    (rst_n),
    .mem_clk  (mem_clk),
    .mem_ad   (mem_ad),
    .mem_cs_n (mem_cs_n),
    .mem_we_n (mem_we_n),
    .mem_ale  (mem_ale),
    .mem_wait (mem_wait)
  );

  spi_master spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  real    period_ns;
  longint cycle;
  longint reset_cycle;
  int     errors;
  string  test_name;
  string  case_name;
  int unsigned symbols [string];
  logic [31:0] saved_memory [65536];
  string  mode_names [4] = '{"independent", "dual", "triple", "adaptive"};

  // clock

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // failures and the run watchdog

  function automatic void fail(string message);
    $display("BENCH FAIL %s at %0.1f ns, cycle %0d", message, $realtime, cycle);
    errors++;
  endfunction

  function automatic int all_errors();
    return errors + device.errors + monitor.errors + spi.errors;
  endfunction

  // A failed run ends in $fatal rather than $finish, so that the simulator's exit status is not 0.
  initial begin
    bit keep_going;
    keep_going = $test$plusargs("keep_going");
    wait (all_errors() > 0 && !keep_going);
    #2000;
    $display("BENCH FAIL %0d errors in %s", all_errors(), test_name);
    $fatal(1, "bench failed");
  end

  initial begin
    int limit_us;
    limit_us = 3000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL run watchdog expired after %0d us in %s", limit_us, test_name);
    $fatal(1, "bench failed");
  end

  task automatic finish_run();
    clocks(10);
    $display("bus: %0d line reads, %0d word reads, %0d stores", monitor.line_reads, monitor.word_reads,
             monitor.stores);
    $display("FIGURE cycles %0d", cycle);
    // $finish lets the rest of the time step run in some simulators, so failing is an else branch.
    if (all_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in %s", all_errors(), test_name);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // programs

  function automatic void load_builtin(string name);
    device.clear_memory();
    case (name)
      // j .
      "spin": device.memory[0] = 32'h0000_006F;
      // fence.i ; j 0 (every pass refetches line 0)
      "refetch": begin
        device.memory[0] = 32'h0000_100F;
        device.memory[1] = 32'hFFDF_F06F;
      end
      // DIR = 0x00FF, then OUT[7:0] follows IN[15:8]
      "echo": begin
        device.memory[0] = 32'hFFFF_F0B7;
        device.memory[1] = 32'h0FF0_0113;
        device.memory[2] = 32'h0020_A423;
        device.memory[3] = 32'h0000_A203;
        device.memory[4] = 32'h0082_5213;
        device.memory[5] = 32'h0FF2_7213;
        device.memory[6] = 32'h0040_A223;
        device.memory[7] = 32'hFF1F_F06F;
      end
      // all zero: an illegal instruction at 0 stops every core
      "zero": ;
      // every pass loads from a new line: x1 = 0x1000 ; lw x2, 0(x1) ; addi x1, x1, 16 ; j 4
      "walk": begin
        device.memory[0] = 32'h0000_10B7;
        device.memory[1] = 32'h0000_A103;
        device.memory[2] = 32'h0100_8093;
        device.memory[3] = 32'hFF9F_F06F;
      end
      // the group fetches line 0x40 by a miss, and its first instruction makes the base
      // of a load that misses: a3 = 0x4100, t0 = [a3] stored to scratch 0x8000_1000
      "request": begin
        device.memory[0] = 32'hF140_2573;
        device.memory[1] = 32'h0605_1E63;
        device.memory[2] = 32'h0000_44B7;
        device.memory[3] = 32'h0340_006F;
        device.memory[16] = 32'h1004_8693;
        device.memory[17] = 32'h0006_A283;
        device.memory[18] = 32'h8000_1337;
        device.memory[19] = 32'h0053_2023;
        device.memory[20] = 32'h0300_006F;
        device.memory[32] = 32'h8000_0337;
        device.memory[33] = 32'h600D_02B7;
        device.memory[34] = 32'h00A2_E2B3;
        device.memory[35] = 32'h1053_2023;
        device.memory[36] = 32'h0000_006F;
        device.memory[32'h4100 >> 2] = 32'h0D06_0D06;
        device.memory[32'h4110 >> 2] = 32'hBAD0_BAD0;
      end
      // every hart stores cycleh to scratch 0x10 + 4 * hart, harts 1 and 2 then park; hart 0
      // stores the pins to scratch 0 as a5 and, once gpio[0] is high, a5 again to scratch 4
      "join": begin
        device.memory[0] = 32'hFFFF_F0B7;
        device.memory[1] = 32'h8000_11B7;
        device.memory[2] = 32'hF140_2173;
        device.memory[3] = 32'hC800_23F3;
        device.memory[4] = 32'h0021_1213;
        device.memory[5] = 32'h0032_0233;
        device.memory[6] = 32'h0072_2823;
        device.memory[7] = 32'h0201_1063;
        device.memory[8] = 32'h0000_A783;
        device.memory[9] = 32'h00F1_A023;
        device.memory[10] = 32'h0000_A303;
        device.memory[11] = 32'h0013_7313;
        device.memory[12] = 32'hFE03_0CE3;
        device.memory[13] = 32'h00F1_A223;
        device.memory[14] = 32'h0000_006F;
        device.memory[15] = 32'h0000_006F;
      end
      // x4 counts down from 1000 in a loop that shares its line with two stores to scratch 0x40
      // and 0x44, then a third store to 0x48 and DONE from hart 0
      "choice": begin
        device.memory[0] = 32'h8000_10B7;
        device.memory[1] = 32'h0400_8093;
        device.memory[2] = 32'h5101_0137;
        device.memory[3] = 32'h0011_0113;
        device.memory[4] = 32'h5202_01B7;
        device.memory[5] = 32'h0021_8193;
        device.memory[6] = 32'h5303_02B7;
        device.memory[7] = 32'h0032_8293;
        device.memory[8] = 32'h3E80_0213;
        device.memory[9] = 32'h00C0_006F;
        device.memory[12] = 32'h0020_A023;
        device.memory[13] = 32'h0030_A223;
        device.memory[14] = 32'hFFF2_0213;
        device.memory[15] = 32'hFE02_1EE3;
        device.memory[16] = 32'h0050_A423;
        device.memory[17] = 32'h600D_0337;
        device.memory[18] = 32'h8000_03B7;
        device.memory[19] = 32'h1003_8393;
        device.memory[20] = 32'h0063_A023;
        device.memory[21] = 32'h0000_006F;
      end
      // every hart stores cycleh to scratch 0x50 + 4 * hart, then reads CSR 0x340 and would
      // store it to scratch 0x60 + 4 * hart
      "csr": begin
        device.memory[0] = 32'h8000_10B7;
        device.memory[1] = 32'hF140_2173;
        device.memory[2] = 32'h0021_1193;
        device.memory[3] = 32'h0030_80B3;
        device.memory[4] = 32'hC800_2273;
        device.memory[5] = 32'h0440_A823;
        device.memory[6] = 32'h3400_22F3;
        device.memory[7] = 32'h0650_A023;
        device.memory[8] = 32'h0000_006F;
      end
      // x1 = FIFO ; lw x6 ; j over a nop, so no bundle retires for two cycles ; x5 = x6 ;
      // lw x7 from the next line ; j .
      "vote": begin
        device.memory[0] = 32'h8000_00B7;
        device.memory[1] = 32'h00C0_006F;
        device.memory[4] = 32'h0000_A303;
        device.memory[5] = 32'h0080_006F;
        device.memory[6] = 32'h0000_0013;
        device.memory[7] = 32'h0003_0293;
        device.memory[8] = 32'h0000_A383;
        device.memory[9] = 32'h0000_006F;
      end
      // harts other than 0 park in line 0 ; a1 = 0x9000_0000, a4 = scratch ; line 0x80 holds
      // lw t0, 0x10(a1) ; lw t1, 0x20(a1) ; sw t0, 0(a4) ; sw t1, 4(a4) ; then j .
      "pair": begin
        device.memory[0] = 32'hF140_2573;
        device.memory[1] = 32'h0005_1463;
        device.memory[2] = 32'h0380_006F;
        device.memory[3] = 32'h0000_006F;
        device.memory[16] = 32'h9000_05B7;
        device.memory[17] = 32'h8000_1737;
        device.memory[18] = 32'h0380_006F;
        device.memory[32] = 32'h0105_A283;
        device.memory[33] = 32'h0205_A303;
        device.memory[34] = 32'h0057_2023;
        device.memory[35] = 32'h0067_2223;
        device.memory[36] = 32'h0000_006F;
      end
      // Hart 0 counts tp down from 300 in line 0x60, which also holds its first two stores to
      // scratch 0x40 and 0x44, then stores scratch 0x48 and DONE. Hart 2 counts down from 100,
      // loads the FIFO, stores the value to scratch 0x80 and DONE.
      "queue": begin
        device.memory[0] = 32'hF140_2573;
        device.memory[1] = 32'h8000_15B7;
        device.memory[2] = 32'h0A05_1C63;
        device.memory[3] = 32'h0340_006F;
        device.memory[16] = 32'h5101_0337;
        device.memory[17] = 32'h0013_0313;
        device.memory[18] = 32'h5202_03B7;
        device.memory[19] = 32'h0023_8393;
        device.memory[20] = 32'h5303_0437;
        device.memory[21] = 32'h0034_0413;
        device.memory[22] = 32'h12C0_0213;
        device.memory[23] = 32'h0000_0013;
        device.memory[24] = 32'hFFF2_0213;
        device.memory[25] = 32'hFE02_1EE3;
        device.memory[26] = 32'h0465_A023;
        device.memory[27] = 32'h0475_A223;
        device.memory[28] = 32'h0485_A423;
        device.memory[29] = 32'h600D_02B7;
        device.memory[30] = 32'h8000_0637;
        device.memory[31] = 32'h1056_2023;
        device.memory[32] = 32'h0000_006F;
        device.memory[48] = 32'h8000_0637;
        device.memory[49] = 32'h0640_0213;
        device.memory[50] = 32'hFFF2_0213;
        device.memory[51] = 32'hFE02_1EE3;
        device.memory[52] = 32'h0006_2283;
        device.memory[53] = 32'h0855_A023;
        device.memory[54] = 32'h600D_0337;
        device.memory[55] = 32'h0023_0313;
        device.memory[56] = 32'h1066_2023;
        device.memory[57] = 32'h0000_006F;
      end
      // gpio[2] high makes hart 2 the writer instead of hart 0, and hart 1 parks. The writer fills
      // line 0x2000, counts tp down from 300 and stores 0x2000 and 0x2004. The reader counts down
      // from 100, stores the word read from 0x9000_0040 to scratch 0x80, then DONE. Both then wait
      // for gpio[0], store a4 (0x5700_0000 + hart in the writer, 0x5200_0000 + hart in the reader)
      // to scratch 0x90 and wait for gpio[1]. From 0xAC the hart stores word 0x2000 to scratch
      // 0xA0 + 4 * hart. The nop at 0x7C keeps the loop and both stores in line 0x80, because the
      // fetch of the next line would wait for the first store to leave.
      "alone": begin
        device.memory[0] = 32'hF140_2573;
        device.memory[1] = 32'hFFFF_F437;
        device.memory[2] = 32'h0000_24B7;
        device.memory[3] = 32'h8000_17B7;
        device.memory[4] = 32'h0004_2283;
        device.memory[5] = 32'h0042_F293;
        device.memory[6] = 32'h0012_D293;
        device.memory[7] = 32'h0455_0063;
        device.memory[8] = 32'h0015_7313;
        device.memory[9] = 32'h0003_1063;
        device.memory[10] = 32'h9000_05B7;
        device.memory[11] = 32'h5200_0737;
        device.memory[12] = 32'h00A7_0733;
        device.memory[13] = 32'h0640_0213;
        device.memory[14] = 32'hFFF2_0213;
        device.memory[15] = 32'hFE02_1EE3;
        device.memory[16] = 32'h0405_A383;
        device.memory[17] = 32'h0877_A023;
        device.memory[18] = 32'h600D_0337;
        device.memory[19] = 32'h00A3_0333;
        device.memory[20] = 32'h8000_0637;
        device.memory[21] = 32'h1066_2023;
        device.memory[22] = 32'h0380_006F;
        device.memory[23] = 32'h0004_A383;
        device.memory[24] = 32'h5700_0737;
        device.memory[25] = 32'h00A7_0733;
        device.memory[26] = 32'h5101_0637;
        device.memory[27] = 32'h0016_0613;
        device.memory[28] = 32'h5202_06B7;
        device.memory[29] = 32'h0026_8693;
        device.memory[30] = 32'h12C0_0213;
        device.memory[31] = 32'h0000_0013;
        device.memory[32] = 32'hFFF2_0213;
        device.memory[33] = 32'hFE02_1EE3;
        device.memory[34] = 32'h00C4_A023;
        device.memory[35] = 32'h00D4_A223;
        device.memory[36] = 32'h0004_2283;
        device.memory[37] = 32'h0012_F293;
        device.memory[38] = 32'hFE02_8CE3;
        device.memory[39] = 32'h08E7_A823;
        device.memory[40] = 32'h0004_2283;
        device.memory[41] = 32'h0022_F293;
        device.memory[42] = 32'hFE02_8CE3;
        device.memory[43] = 32'hF140_2573;
        device.memory[44] = 32'h0025_1513;
        device.memory[45] = 32'h00F5_0533;
        device.memory[46] = 32'h0004_A303;
        device.memory[47] = 32'h0A65_2023;
        device.memory[48] = 32'h0000_006F;
      end
      default: fail($sformatf("no built-in program %s", name));
    endcase
  endfunction

  function automatic string case_path(string name, string suffix);
    return {"tests/cases/", name, suffix};
  endfunction

  function automatic void load_case(string name);
    device.clear_memory();
    void'(device.load_image(case_path(name, ".hex")));
  endfunction

  function automatic void read_symbols(string name);
    int file;
    string line;
    string symbol;
    int unsigned value;
    symbols.delete();
    file = $fopen(case_path(name, ".sym"), "r");
    if (file == 0) return;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s %h", symbol, value) == 2) symbols[symbol] = value;
    end
    $fclose(file);
  endfunction

  function automatic int unsigned symbol(string name);
    if (!symbols.exists(name)) begin
      fail($sformatf("symbol %s missing from %s", name, case_path(case_name, ".sym")));
      return 0;
    end
    return symbols[name];
  endfunction

  function automatic int unsigned symbol_or(string name, int unsigned value);
    return symbols.exists(name) ? symbols[name] : value;
  endfunction

  function automatic void check_expected(string name, string scenario);
    int file;
    int checked;
    string path;
    string line;
    logic [31:0] address;
    logic [31:0] expected;
    logic [31:0] actual;
    path = case_path(name, {".", scenario, ".exp"});
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    checked = 0;
    while ($fgets(line, file)) begin
      if (line.len() < 17 || line[0] == "#") continue;
      if ($sscanf(line, "%h %h", address, expected) != 2) continue;
      actual = device.read_word(address);
      checked++;
      if (actual !== expected)
        fail($sformatf("%s: word %08h is %08h, expected %08h", path, address, actual, expected));
    end
    $fclose(file);
    if (checked == 0) fail($sformatf("%s holds no expected words", path));
    else $display("checked %0d words against %s", checked, path);
  endfunction

  // reset and streams

  // Returns 1 ns into the first cycle after the reset ends, the earliest start that the interface
  // promises for a frame. A frame begun at the release may be taken as begun in reset.
  task automatic reset_chip(input logic [1:0] select);
    #(period_ns * 0.37);
    rst_n = 0;
    mode_sel = select;
    device.clear_io();
    clocks(6);
    #(period_ns * 0.29);
    rst_n = 1;
    reset_cycle = cycle;
    clocks(2);
    #1;
  endtask

  function automatic logic [2:0] streams(int mode);
    case (mode)
      0: return 3'b111;
      1: return 3'b101;
      default: return 3'b001;
    endcase
  endfunction

  // DR-04: a DONE from a hart outside the mode means a member read another mhartid
  task automatic wait_streams(input int mode, input int limit);
    longint start;
    start = cycle;
    device.allowed_done = streams(mode);
    while ((device.done_mask & streams(mode)) != streams(mode)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        logic [31:0] status;
        logic [31:0] irq;
        spi.read(REG_STATUS, status);
        spi.read(REG_IRQ, irq);
        fail($sformatf("streams of %s mode not done after %0d cycles (DONE mask %b, STATUS %08h, IRQ %08h, last bus address %08h, bus %s, mem_cs_n %b)",
                       mode_names[mode], limit, device.done_mask, status, irq, device.last.address,
                       device.phase.name(), mem_cs_n));
        return;
      end
    end
    if ((device.done_mask & ~streams(mode)) != 0)
      fail($sformatf("DR-04: DONE mask %b in %s mode", device.done_mask, mode_names[mode]));
    $display("%s streams done after %0d cycles", mode_names[mode], cycle - reset_cycle);
  endtask

  task automatic wait_holding(input string what, input int limit);
    longint start;
    start = cycle;
    while (!device.holding) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("timed out waiting for %s", what));
        return;
      end
    end
  endtask

  task automatic wait_transactions(input int count, input int limit);
    int target;
    longint start;
    target = device.started + count;
    start = cycle;
    while (device.started < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("bus stayed idle");
        return;
      end
    end
  endtask

  // wait until the chip fetches the line that holds address
  task automatic wait_fetch(input logic [31:0] address, input int limit);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (device.phase == device.READ && device.current.target == 0 &&
          device.current.address == {address[31:4], 4'h0})
        break;
      if (cycle - start > limit) begin
        fail($sformatf("no line read of %08h", address));
        return;
      end
    end
  endtask

  task automatic hold_next(input int kind, input int limit);
    device.arm_hold(kind);
    wait_holding("a held bus transaction", limit);
    clocks(30);
  endtask

  // registers

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    spi.write(address, data);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi.read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address,
                     value, expected, mask));
  endtask

  task automatic wait_mode(input int mode, input int limit, input int poll = 0);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      clocks(poll);
      spi.read(REG_STATUS, status);
      if (status[1:0] == mode && !status[2]) break;
      if (cycle - start > limit) begin
        fail($sformatf("mode did not become %s (STATUS %08h)", mode_names[mode], status));
        return;
      end
    end
    $display("%s mode at cycle %0d", mode_names[mode], cycle);
  endtask

  task automatic expect_irq(input logic [4:0] expected, input string what);
    logic [31:0] value;
    spi.read(REG_IRQ, value);
    if (value !== {27'h0, expected})
      fail($sformatf("%s: IRQ %08h, expected %b", what, value, expected));
    if (fault_irq !== (value[4:0] != 0))
      fail($sformatf("%s: fault_irq %b with IRQ %b", what, fault_irq, value[4:0]));
  endtask

  task automatic clear_irq(input logic [4:0] bits);
    spi.write(REG_IRQ, {27'h0, bits});
  endtask

  task automatic read_disagreements(output int counts [3]);
    logic [31:0] value;
    for (int core = 0; core < 3; core++) begin
      spi.read(REG_DISAGREE0 + 7'(core), value);
      counts[core] = value[15:0];
    end
  endtask

  function automatic logic [31:0] inject_word(int target, int core, int word, int bit_number);
    return 32'h8000_0000 | (target << 24) | (core << 20) | (word << 16) | bit_number;
  endfunction

  function automatic int count_writes(logic [31:0] address);
    int count;
    count = 0;
    foreach (device.writes[i])
      if (device.writes[i].target == 1 && device.writes[i].address == address) count++;
    return count;
  endfunction

  task automatic wait_write(input logic [31:0] address, input int limit);
    longint start;
    start = cycle;
    while (count_writes(address) == 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no store to %08h", address));
        return;
      end
    end
  endtask

  // bus write multisets

  typedef logic [71:0] write_list_t [$];

  function automatic write_list_t collect_writes();
    write_list_t keys;
    foreach (device.writes[i])
      keys.push_back({device.writes[i].target[1:0], device.writes[i].address,
                      device.writes[i].data, 6'(device.writes[i].bytes)});
    keys.sort();
    return keys;
  endfunction

  function automatic void compare_writes(input write_list_t expected, input string what);
    write_list_t keys;
    int i;
    int j;
    int shown;
    keys = collect_writes();
    i = 0;
    j = 0;
    shown = 0;
    while (i < keys.size() || j < expected.size()) begin
      if (j >= expected.size() || (i < keys.size() && keys[i] < expected[j])) begin
        if (shown < 6) fail($sformatf("%s: extra bus write cs%0d %08h %08h", what, keys[i][71:70],
                                      keys[i][69:38], keys[i][37:6]));
        shown++;
        i++;
      end else if (i >= keys.size() || expected[j] < keys[i]) begin
        if (shown < 6) fail($sformatf("%s: missing bus write cs%0d %08h %08h", what, expected[j][71:70],
                                      expected[j][69:38], expected[j][37:6]));
        shown++;
        j++;
      end else begin
        i++;
        j++;
      end
    end
  endfunction

  // one program in one mode, checked against its expected memory
  task automatic run_case(input string name, input int mode, input string scenario, input int limit);
    load_case(name);
    reset_chip(2'(mode));
    if (mode == 3) $display("DR-04: boot with mode_sel 3 in triple mode");
    wait_streams(mode == 3 ? 2 : mode, limit);
    expect_irq(5'b00000, {name, " ", scenario});
    check_expected(name, scenario);
  endtask

  // tests

  task automatic test_workload();
    int limit;
    real total;
    limit = 100000;
    void'($value$plusargs("stream_limit=%d", limit));
    read_symbols(case_name);
    for (int mode = 0; mode < 3; mode++) begin
      load_case(case_name);
      reset_chip(2'(mode));
      $display("DR-04: boot with mode_sel %0d", mode);
      expect_register(REG_STATUS, 32'h0003_0003, {14'h0, 2'(mode), 14'h0, 2'(mode)}, "STATUS after boot");
      wait_streams(mode, limit);
      expect_irq(5'b00000, "workload");
      check_expected(case_name, mode_names[mode]);

      total = 0;
      for (int hart = 0; hart < 3; hart++) begin
        logic [31:0] base;
        logic [31:0] cycles;
        logic [31:0] instructions;
        if (!streams(mode)[hart]) continue;
        base = symbol_or("results", 32'h3000) + 32'h100 * hart;
        cycles = device.read_word(base + 32'h10);
        instructions = device.read_word(base + 32'h14);
        if (cycles == 0 || instructions == 0 || $isunknown({cycles, instructions})) begin
          fail($sformatf("hart %0d stored %0d instructions in %0d cycles", hart, instructions, cycles));
          continue;
        end
        $display("hart %0d: %0d instructions in %0d cycles", hart, instructions, cycles);
        if (1000 * longint'(instructions) < STREAM_RETIRE_PKC_MIN * longint'(cycles)) begin
          fail($sformatf("hart %0d in %s mode retired %0d instructions in %0d cycles, fewer than %0d per 1,000",
                         hart, mode_names[mode], instructions, cycles, STREAM_RETIRE_PKC_MIN));
        end
        total += 1000.0 * instructions / cycles;
      end
      $display("FIGURE retire_pkc_%s %0d", mode_names[mode], int'(total));
    end
    if (monitor.fill_cycles == 0) fail("no line read without wait states was seen");
    $display("FIGURE fill_cycles %0d", monitor.fill_cycles);
  endtask

  // a case in each mode of +modes, optionally with long wait states; the hazards case
  // covers DR-01, DR-02 and DR-03 and the boot case DR-04
  task automatic test_program();
    string modes;
    int limit;
    modes = "012";
    limit = 100000;
    void'($value$plusargs("modes=%s", modes));
    void'($value$plusargs("stream_limit=%d", limit));
    void'($value$plusargs("long_wait=%d", device.long_wait));
    void'($value$plusargs("long_every=%d", device.long_every));
    void'($value$plusargs("wait_first=%d", device.wait_first));
    void'($value$plusargs("wait_each=%d", device.wait_each));
    if (case_name == "hazards") $display("DR-01, DR-02, DR-03: store and load interlocks");
    if (device.long_wait > 0)
      $display("mem_wait held for %0d bus cycles on every %0d transaction", device.long_wait, device.long_every);
    for (int i = 0; i < modes.len(); i++) begin
      int mode;
      mode = int'(modes[i]) - 48;
      run_case(case_name, mode, mode_names[mode], limit);
    end
    if (device.long_wait >= 100) begin
      $display("%0d reads and %0d writes held", device.held_reads, device.held_writes);
      if (device.held_reads == 0 || device.held_writes == 0)
        fail("long wait states did not reach both a read and a write");
    end
  endtask

  // DR-05, DR-14, review case 1: every change of mode with stores and fills in flight
  task automatic test_modes();
    int phase_modes [9] = '{0, 2, 1, 2, 0, 2, 0, 1, 0};
    int limit;
    limit = 100000;
    void'($value$plusargs("stream_limit=%d", limit));
    read_symbols(case_name);
    load_case(case_name);
    gpio_enable = 16'hFFFF;
    gpio_drive = 16'h0001;
    reset_chip(2'(2));
    spi_write(REG_RELEASE, symbol("release"));

    for (int phase = 2; phase <= 8; phase++) begin
      int mode;
      int previous;
      longint start;
      mode = phase_modes[phase];
      previous = phase_modes[phase - 1];

      // every stream of the current mode reports the previous phase in scratch
      start = cycle;
      for (int hart = 0; hart < 3; hart++) begin
        if (!streams(previous)[hart]) continue;
        while (device.scratch[hart] != phase - 1) begin
          @(posedge clk);
          if (cycle - start > limit) begin
            fail($sformatf("hart %0d did not report phase %0d", hart, phase - 1));
            return;
          end
        end
      end

      $display("DR-05: %s to %s with a fill in flight", mode_names[previous], mode_names[mode]);
      if (previous == 1 && mode == 2) $display("DR-14: triple, dual with stores by the pair, triple again");
      wait_fetch_any(20000);
      spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (mode << 1));
      wait_mode(mode, 100000);
      expect_irq(5'b00010, "mode change");
      clear_irq(5'b00010);
      expect_irq(5'b00000, "mode change cleared");
      gpio_drive[7:0] = 8'(phase);
    end

    $display("review case 1: stale lines after leaving lockstep");
    wait_streams(0, limit);
    check_expected(case_name, "phases");
    for (int hart = 0; hart < 3; hart++)
      if (device.done_count[hart] != 1) fail($sformatf("hart %0d stored DONE %0d times", hart, device.done_count[hart]));

    test_join();
  endtask

  // u_cpu0 reads the pins before the join and stores them after it, with the pins changed in
  // between, so a group that restarted from any state but u_cpu0's stores other pins
  task automatic test_join();
    $display("cycleh in every core after reset");
    load_builtin("join");
    gpio_enable = 16'hFFFF;
    gpio_drive = 16'hA500;
    reset_chip(2'(0));
    wait_write(SCRATCH, 5000);
    for (int hart = 0; hart < 3; hart++) begin
      wait_write(SCRATCH + 32'h10 + 4 * hart, 2000);
      if (device.scratch[4 + hart] !== 0)
        fail($sformatf("hart %0d read cycleh %08h soon after reset", hart, device.scratch[4 + hart]));
    end

    $display("independent to triple: the group continues from u_cpu0");
    gpio_drive = 16'h5A00;
    spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (2 << 1));
    wait_mode(2, 20000);
    expect_irq(5'b00010, "join");
    clear_irq(5'b00010);

    $display("shadow word x15 upset before a resync");
    spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, 15, 6));
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 2));
    clocks(300);
    expect_irq(5'b00001, "x15 upset and resync");
    clear_irq(5'b00001);

    gpio_drive[0] = 1'b1;
    wait_write(SCRATCH + 4, 2000);
    if (device.scratch[1] !== 32'h0000_A500)
      fail($sformatf("group stored a5 = %08h, u_cpu0 read a500 before the join", device.scratch[1]));
    if (count_writes(SCRATCH) != 1) fail($sformatf("u_cpu0's pin reading was stored %0d times", count_writes(SCRATCH)));
    expect_irq(5'b00000, "after the join");
    gpio_enable = 0;
  endtask

  task automatic wait_fetch_any(input int limit);
    longint start;
    start = cycle;
    while (!(device.phase == device.READ && device.current.target == 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("no line read in flight");
        return;
      end
    end
  endtask

  task automatic start_case(input int mode);
    load_case(case_name);
    reset_chip(2'(mode));
    wait_fetch(symbol("inject_loop"), 100000);
  endtask

  task automatic finish_case(input int mode, input write_list_t expected, input string what,
                             input int limit);
    wait_streams(mode, limit);
    check_expected(case_name, mode_names[mode]);
    compare_writes(expected, what);
  endtask

  task automatic test_inject();
    logic [31:0] choice_stores [3] = '{32'h5101_0001, 32'h5202_0002, 32'h5303_0003};
    write_list_t reference [3];
    int earlier [3];
    int later [3];
    int limit;
    logic [31:0] status;
    limit = 100000;
    void'($value$plusargs("stream_limit=%d", limit));
    read_symbols(case_name);

    // fault-free references
    for (int mode = 1; mode < 3; mode++) begin
      start_case(mode);
      wait_streams(mode, limit);
      expect_irq(5'b00000, "fault-free run");
      check_expected(case_name, mode_names[mode]);
      reference[mode] = collect_writes();
    end

    // DR-10: with mode_sel fixed at triple the excluded core must vote again
    $display("DR-10: triple resync of one core");
    start_case(2);
    read_disagreements(earlier);
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 2));
    finish_case(2, reference[2], "triple resync", limit);
    read_disagreements(later);
    if (later[1] != earlier[1] + 1) fail($sformatf("DISAGREE1 went from %0d to %0d", earlier[1], later[1]));
    spi_read(REG_STATUS, status);
    if (status[6:4] != 3'b111) fail($sformatf("DR-10: voting members %b after the resync", status[6:4]));
    expect_irq(5'b00001, "triple resync");

    $display("triple without majority: two cores hit on one instruction");
    start_case(2);
    hold_next(HOLD_ANY, 100000);
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 0, 0, 1));
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 3));
    device.release_hold();
    finish_case(2, reference[2], "triple rollback", limit);
    read_disagreements(later);
    if (later[0] == 0 || later[1] == 0) fail("triple rollback was not counted for both cores");
    expect_irq(5'b00001, "triple rollback");

    $display("review case 2: dual rollback restarts at the failing instruction");
    start_case(1);
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 0));
    finish_case(1, reference[1], "dual rollback", limit);
    read_disagreements(later);
    if (later[0] + later[1] == 0) fail("dual rollback was not counted");
    expect_irq(5'b00001, "dual rollback");

    // s0 (x8) holds the result pointer through the whole loop
    $display("DR-07: shadow word x8 upset before a rollback");
    start_case(1);
    spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, 8, 5));
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 1));
    finish_case(1, reference[1], "shadow upset and rollback", limit);
    expect_irq(5'b00001, "shadow upset and rollback");

    // DR-11: the bus write after a queue-head upset must be the fault-free one
    for (int mode = 1; mode < 3; mode++) begin
      $display("DR-11: store-queue head upset in %s mode", mode_names[mode]);
      start_case(mode);
      hold_next(HOLD_STORE, 100000);
      spi_write(REG_INJECT, inject_word(INJECT_QUEUE, 1, 0, 5));
      device.release_hold();
      finish_case(mode, reference[mode], "store-queue head upset", limit);
      spi_read(REG_IRQ, status);
      if (status[IRQ_UNCORRECTABLE]) fail("DR-11: a single queue upset was taken as uncorrectable");
    end

    $display("review case 3: store-queue pointer upset");
    start_case(1);
    hold_next(HOLD_STORE, 100000);
    spi_write(REG_INJECT, inject_word(INJECT_POINTER, 0, 0, 1));
    device.release_hold();
    finish_case(1, reference[1], "store-queue pointer upset", limit);

    // The first store is held on the bus while the loop runs, so u_cpu1 is excluded with the
    // second store still queued, and that store must leave from u_cpu2's head.
    $display("triple with u_cpu1 excluded: store choice with a parity error in u_cpu0's head");
    load_builtin("choice");
    device.arm_hold(HOLD_STORE);
    reset_chip(2'(2));
    wait_holding("the first store", 5000);
    clocks(30);
    read_disagreements(earlier);
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 2));
    spi_write(REG_INJECT, inject_word(INJECT_QUEUE, 0, 0, 5));
    spi_read(REG_STATUS, status);
    if (status[6:4] != 3'b101) fail($sformatf("voting members %b while the first store is held", status[6:4]));
    device.release_hold();
    wait_streams(2, 20000);
    foreach (choice_stores[i]) begin
      if (count_writes(SCRATCH + 32'h40 + 4 * i) != 1)
        fail($sformatf("store %0d went out %0d times", i, count_writes(SCRATCH + 32'h40 + 4 * i)));
      if (device.scratch[16 + i] !== choice_stores[i])
        fail($sformatf("store %0d wrote %08h, expected %08h", i, device.scratch[16 + i], choice_stores[i]));
    end
    read_disagreements(later);
    if (later[1] != earlier[1] + 1) fail($sformatf("DISAGREE1 went from %0d to %0d", earlier[1], later[1]));
    spi_read(REG_STATUS, status);
    if (status[11] || status[6:4] != 3'b111)
      fail($sformatf("STATUS %08h after the resync, the group should vote with all three", status));
    expect_irq(5'b00001, "store choice with one core excluded");

    // DR-06: the built-in program makes a3 = 0x4100 in the first instruction of line 0x40,
    // and the upset core would ask for line 0x4110
    for (int mode = 1; mode < 3; mode++) begin
      $display("DR-06: request disagreement in %s mode", mode_names[mode]);
      load_builtin("request");
      device.hold_address = 32'h40;
      device.arm_hold(HOLD_LINE);
      reset_chip(2'(mode));
      earlier = '{0, 0, 0};
      wait_holding("the fetch of line 0x40", 5000);
      device.hold_address = '1;
      clocks(30);
      spi_write(REG_INJECT, inject_word(INJECT_RETIRE, mode == 1 ? 1 : 2, 0, 4));
      device.release_hold();
      wait_streams(mode, 20000);
      if (device.scratch[0] !== 32'h0D06_0D06)
        fail($sformatf("DR-06: load through the upset base returned %08h", device.scratch[0]));
      foreach (device.reads[i])
        if (device.reads[i] == 32'h4110) fail("DR-06: line 0x4110 of the upset base register was read");
      read_disagreements(later);
      if (later[0] + later[1] + later[2] <= earlier[0] + earlier[1] + earlier[2])
        fail("DR-06: request disagreement was not counted");
    end
  endtask

  task automatic wait_for_done(input int hart, input int limit);
    longint start;
    start = cycle;
    while (!device.done_mask[hart]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("hart %0d not done", hart));
        return;
      end
    end
  endtask

  task automatic check_replay(input int reads, input int rollbacks, input int limit);
    int counts [3];
    wait_streams(1, limit);
    check_expected(case_name, mode_names[1]);
    read_disagreements(counts);
    if (counts[1] < rollbacks) fail($sformatf("%0d rollbacks counted, %0d injected", counts[1], rollbacks));
    if (device.fifo_reads != reads)
      fail($sformatf("FIFO read %0d times with rollbacks, %0d times without", device.fifo_reads, reads));
  endtask

  // The first FIFO load of "vote" is released at a fixed mem_clk edge, and a shadow upset of one
  // word is sent offset cycles later. A second upset of another bit follows while the next load
  // is held, and a rollback without majority on that load scrubs the word, so the group stops
  // exactly when the first upset outlived the votes to its word.
  task automatic shadow_vote_attempt(input int word, input int offset, output bit stopped);
    logic [31:0] irq;
    load_builtin("vote");
    device.hold_address = 32'h8000_0000;
    device.arm_hold(HOLD_WORD);
    reset_chip(2'(2));
    wait_holding("the first FIFO read", 5000);
    clocks(30);
    @(posedge mem_clk);
    #1;
    device.arm_hold(HOLD_WORD);
    fork
      begin
        #((60 + offset) * period_ns);
        spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, word, 2));
      end
      begin
        #(360 * period_ns);
        device.release_hold();
      end
    join
    wait_holding("the second FIFO read", 5000);
    device.hold_address = '1;
    clocks(30);
    spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, word, 9));
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 0, 0, 1));
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 3));
    device.release_hold();
    clocks(300);
    spi_read(REG_IRQ, irq);
    stopped = irq[IRQ_UNCORRECTABLE];
  endtask

  // The PC word is written by every bundle and x5 by one, two cycles after the last bundle
  // before it, so both words must keep or lose the first upset at the same offsets.
  task automatic test_shadow_vote();
    int first;
    int count;
    bit seen [2];
    first = 1;
    count = 6;
    void'($value$plusargs("vote_first=%d", first));
    void'($value$plusargs("vote_count=%d", count));
    seen = '{0, 0};
    for (int offset = first; offset < first + count; offset++) begin
      bit pc_stopped;
      bit x5_stopped;
      shadow_vote_attempt(0, offset, pc_stopped);
      shadow_vote_attempt(5, offset, x5_stopped);
      $display("shadow upset at offset %0d: PC word %s, x5 %s", offset, pc_stopped ? "stopped" : "corrected",
               x5_stopped ? "stopped" : "corrected");
      if (pc_stopped != x5_stopped)
        fail($sformatf("shadow upset at offset %0d stopped the group for one word only", offset));
      seen[pc_stopped] = 1;
    end
    if (!seen[0] || !seen[1]) fail("the shadow upsets did not fall on both sides of the vote");
  endtask

  // DR-07, DR-12, DR-13, review case 4
  task automatic test_replay();
    int rounds;
    int limit;
    int reads;
    int earlier [3];
    int later [3];
    logic [31:0] status;
    limit = 100000;
    rounds = 2;
    void'($value$plusargs("stream_limit=%d", limit));
    void'($value$plusargs("rounds=%d", rounds));
    read_symbols(case_name);

    run_case(case_name, 1, mode_names[1], limit);
    reads = device.fifo_reads;
    $display("%0d FIFO reads without faults", reads);

    $display("DR-13: rollbacks of held uncached FIFO loads");
    load_case(case_name);
    reset_chip(2'(1));
    for (int round = 0; round < rounds; round++) begin
      device.hold_address = 32'h8000_0000;
      hold_next(HOLD_WORD, 20000);
      device.hold_address = '1;
      spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 2));
      device.release_hold();
    end
    check_replay(reads, rounds, limit);

    $display("review case 4: rollbacks after a FIFO load was voted");
    load_case(case_name);
    reset_chip(2'(1));
    for (int round = 0; round < rounds; round++) begin
      device.hold_address = 32'h8000_0000;
      hold_next(HOLD_WORD, 20000);
      device.hold_address = '1;
      device.release_hold();
      wait_transactions(1, 10000);
      spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 1));
    end
    check_replay(reads, rounds, limit);

    // hart 2 is done long before the pair, so the join leaves the result unchanged
    $display("DR-07: shadow word x8 upset before a join");
    load_case(case_name);
    reset_chip(2'(1));
    wait_for_done(2, limit);
    device.hold_address = 32'h8000_0000;
    hold_next(HOLD_WORD, 100000);
    device.hold_address = '1;
    read_disagreements(earlier);
    spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, 8, 3));
    spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (2 << 1));
    device.release_hold();
    wait_mode(2, 100000);
    wait_streams(1, limit);
    check_expected(case_name, mode_names[1]);
    read_disagreements(later);
    for (int core = 0; core < 3; core++)
      if (later[core] != earlier[core]) fail("DR-07: a core disagreed after the join loaded the shadow state");
    expect_irq(5'b00010, "shadow upset and join");

    // An uncached load held in W keeps younger instructions in the pipeline, so the
    // injected bundle retires while the mode change waits for its checkpoint.
    $display("DR-12: disagreement inside the checkpoint wait");
    load_case(case_name);
    reset_chip(2'(2));
    device.hold_address = 32'h8000_0000;
    hold_next(HOLD_WORD, 100000);
    device.hold_address = '1;
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 3));
    spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (1 << 1));
    spi_read(REG_STATUS, status);
    if (!status[2]) fail("DR-12: no mode change waiting while a load is held");
    device.release_hold();
    wait_mode(1, 100000);
    read_disagreements(later);
    if (later[1] != 1) fail($sformatf("DR-12: DISAGREE1 is %0d", later[1]));
    expect_irq(5'b00011, "DR-12");
    wait_streams(1, limit);
    check_expected(case_name, mode_names[1]);
    if (device.fifo_reads != reads)
      fail($sformatf("DR-12: FIFO read %0d times, %0d without faults", device.fifo_reads, reads));

    // models chapter, case 5: the change to independent waits behind the rollback, and u_cpu0
    // alone must take the kept read whether it repeats the load before or after the change
    $display("model case 5: dual rollback of a held FIFO load with a change to independent waiting");
    load_case(case_name);
    reset_chip(2'(1));
    device.hold_address = 32'h8000_0000;
    hold_next(HOLD_WORD, 20000);
    device.hold_address = '1;
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 2));
    spi_write(REG_CONTROL, CONTROL_MONITOR | 1);
    spi_read(REG_STATUS, status);
    if (!status[2]) fail("model case 5: no mode change waiting while the load is held");
    device.release_hold();
    wait_mode(0, 100000);
    read_disagreements(later);
    if (later[0] + later[1] == 0) fail("model case 5: the rollback was not counted");
    expect_irq(5'b00011, "model case 5");
    wait_streams(0, limit);
    check_expected(case_name, "override");
    if (device.fifo_reads != reads)
      fail($sformatf("model case 5: FIFO read %0d times, %0d without faults", device.fifo_reads, reads));

    // The pair waits on the held FIFO read and accepts no bundle, so the PC word keeps its
    // upset until the rollback scrubs it.
    $display("shadow PC word upset before a rollback");
    load_case(case_name);
    reset_chip(2'(1));
    device.hold_address = 32'h8000_0000;
    hold_next(HOLD_WORD, 20000);
    device.hold_address = '1;
    spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, 0, 4));
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 2));
    device.release_hold();
    check_replay(reads, 1, limit);
    expect_irq(5'b00001, "shadow PC upset and rollback");

    $display("shadow double error stops the pair");
    load_case(case_name);
    reset_chip(2'(1));
    wait_for_done(2, limit);
    device.hold_address = 32'h8000_0000;
    hold_next(HOLD_WORD, 20000);
    device.hold_address = '1;
    spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, 8, 3));
    spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, 8, 10));
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 2));
    device.release_hold();
    clocks(2000);
    if (device.done_mask[0]) fail("the pair finished after a double error in its shadow state");
    spi_read(REG_STATUS, status);
    if (!status[11]) fail($sformatf("STATUS %08h without group stopped after a shadow double error", status));
    expect_irq(5'b01001, "shadow double error");
    clear_irq(5'b01001);
    expect_irq(5'b01000, "uncorrectable after a clear");

    $display("two shadow upsets of one word around the vote that writes it");
    test_shadow_vote();
  endtask

  // DR-08, DR-09, DR-10, review case 6
  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] unused;
    int counts [3];
    logic [6:0] read_only [7];
    real frame_ns;
    int expected_step;

    read_only = '{REG_ID, REG_STATUS, REG_EVENTS, REG_LAST_EVENTS, REG_CYCLE, 7'h11, 7'h7F};

    $display("DR-08: frame sent while rst_n is low is ignored");
    load_builtin("spin");
    rst_n = 0;
    mode_sel = 2;
    spi_write(REG_RELEASE, 32'h0000_0100);
    #(period_ns * 0.43);
    rst_n = 1;
    reset_cycle = cycle;

    $display("DR-08: frame in the first cycle after the reset ends");
    @(posedge clk);
    @(posedge clk);
    #1;
    expect_register(REG_ID, '1, ID_VALUE, "ID in the first frame after reset");
    expect_register(REG_RELEASE, '1, 0, "RELEASE written during reset");

    // reset values
    expect_register(REG_STATUS, 32'h0003_0F0B, 32'h0002_0002, "STATUS");
    expect_register(REG_CONTROL, '1, CONTROL_MONITOR, "CONTROL");
    expect_register(REG_IRQ, '1, 0, "IRQ");
    expect_register(REG_WINDOW, '1, 32'h000F_FFFF, "WINDOW");
    expect_register(REG_THRESH0, '1, 1, "THRESH0");
    expect_register(REG_THRESH1, '1, 4, "THRESH1");
    expect_register(REG_THRESH2, '1, 16, "THRESH2");
    expect_register(REG_EVENTS, '1, 0, "EVENTS");
    expect_register(REG_LAST_EVENTS, '1, 0, "LAST_EVENTS");
    for (int core = 0; core < 3; core++) expect_register(REG_DISAGREE0 + 7'(core), '1, 0, "DISAGREE");
    expect_register(REG_WDOG, '1, 0, "WDOG");
    expect_register(REG_RELEASE, '1, 0, "RELEASE");
    expect_register(REG_INJECT, '1, 0, "INJECT");
    expect_register(7'h11, '1, 0, "unused address 0x11");
    expect_register(7'h7F, '1, 0, "unused address 0x7F");

    // read and write
    spi_write(REG_WINDOW, 32'h1234_5678);
    spi_write(REG_THRESH0, 32'h0000_0003);
    spi_write(REG_THRESH1, 32'h0000_0155);
    spi_write(REG_THRESH2, 32'h0000_2AAA);
    spi_write(REG_WDOG, 32'h0001_5A5A);
    spi_write(REG_RELEASE, 32'hA5A5_5A58);
    expect_register(REG_WINDOW, '1, 32'h1234_5678, "WINDOW written");
    expect_register(REG_THRESH0, '1, 32'h0000_0003, "THRESH0 written");
    expect_register(REG_THRESH1, '1, 32'h0000_0155, "THRESH1 written");
    expect_register(REG_THRESH2, '1, 32'h0000_2AAA, "THRESH2 written");
    expect_register(REG_WDOG, '1, 32'h0001_5A5A, "WDOG written");
    expect_register(REG_RELEASE, '1, 32'hA5A5_5A58, "RELEASE written");
    spi_write(REG_WINDOW, 32'h000F_FFFF);
    spi_write(REG_WDOG, 0);
    spi_write(REG_RELEASE, 0);
    spi_write(REG_CONTROL, 0);
    expect_register(REG_CONTROL, '1, 0, "CONTROL cleared");
    spi_write(REG_CONTROL, CONTROL_MONITOR);

    // read only
    foreach (read_only[i]) spi_write(read_only[i], 32'hFFFF_FFFF);
    spi_write(REG_DISAGREE0, 32'hFFFF_FFFF);
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'h0003_0F0B, 32'h0002_0002, "STATUS after a write");
    expect_register(REG_EVENTS, '1, 0, "EVENTS after a write");
    expect_register(REG_LAST_EVENTS, '1, 0, "LAST_EVENTS after a write");
    expect_register(REG_DISAGREE0, '1, 0, "DISAGREE0 after a write of ones");
    expect_register(7'h11, '1, 0, "address 0x11 after a write");
    expect_register(7'h7F, '1, 0, "address 0x7F after a write");
    expect_register(REG_IRQ, '1, 0, "IRQ after the writes");

    $display("DR-08: frames aborted by spi_cs_n");
    spi.gap_ns = period_ns;
    spi.frame({1'b0, REG_RELEASE}, 32'h0000_0400, 39, spi.period_ns / 2, unused);
    expect_register(REG_RELEASE, '1, 0, "RELEASE after a frame aborted at edge 39");
    spi.gap_ns = period_ns;
    spi.frame({1'b0, REG_RELEASE}, 32'h0000_0400, 5, spi.period_ns / 2, unused);
    spi_write(REG_RELEASE, 32'h0000_0800);
    expect_register(REG_RELEASE, '1, 32'h0000_0800, "RELEASE written after an aborted frame");
    spi.gap_ns = spi.period_ns / 2;

    $display("review case 6 and DR-10: INJECT with spi_cs_n rising 10 ns after the 40th edge");
    spi.frame({1'b0, REG_INJECT}, inject_word(INJECT_RETIRE, 1, 0, 0), 40, 10.0, unused);
    clocks(100);
    expect_register(REG_INJECT, 32'h833F_007F, inject_word(INJECT_RETIRE, 1, 0, 0) & 32'h7FFF_FFFF,
                    "INJECT after the injection");
    wait_mode(2, 20000);
    read_disagreements(counts);
    if (counts[1] != 1) fail($sformatf("review case 6: DISAGREE1 is %0d after one frame", counts[1]));
    if (counts[0] != 0 || counts[2] != 0) fail("a core outside the injection was counted");
    spi_read(REG_STATUS, value);
    if (value[6:4] != 3'b111) fail($sformatf("DR-10: voting members %b after the resync", value[6:4]));

    $display("DISAGREE1 cleared by a write");
    spi_write(REG_DISAGREE0 + 7'd1, 32'hFFFF_FFFF);
    read_disagreements(counts);
    if (counts[0] != 0 || counts[1] != 0 || counts[2] != 0)
      fail($sformatf("DISAGREE0..2 read %0d, %0d, %0d after a write of DISAGREE1", counts[0], counts[1], counts[2]));

    $display("W1C of IRQ");
    expect_irq(5'b00001, "after the injection");
    clear_irq(5'b00010);
    expect_irq(5'b00001, "after clearing another bit");
    clear_irq(5'b00001);
    expect_irq(5'b00000, "after clearing");

    $display("DR-09: back-to-back reads of CYCLE at 15 MHz");
    spi.gap_ns = 2.0 * period_ns;
    frame_ns = 20.0 + 47.0 * spi.period_ns + spi.period_ns / 2 + spi.gap_ns;
    expected_step = int'(frame_ns / period_ns);
    spi_read(REG_CYCLE, previous);
    for (int i = 0; i < 8; i++) begin
      int step;
      spi_read(REG_CYCLE, value);
      step = int'(value - previous);
      if (step < expected_step - 3 || step > expected_step + 3)
        fail($sformatf("CYCLE went from %0d to %0d, expected a step of about %0d", previous, value, expected_step));
      previous = value;
    end
    spi.gap_ns = spi.period_ns / 2;
  endtask

  // every SPI register at its reset value, after a triple boot without faults
  task automatic expect_reset_state();
    expect_register(REG_STATUS, 32'h0003_0F7B, 32'h0002_0072, "STATUS after reset");
    expect_register(REG_CONTROL, '1, CONTROL_MONITOR, "CONTROL after reset");
    expect_register(REG_IRQ, '1, 0, "IRQ after reset");
    expect_register(REG_WINDOW, '1, 32'h000F_FFFF, "WINDOW after reset");
    expect_register(REG_THRESH0, '1, 1, "THRESH0 after reset");
    expect_register(REG_THRESH1, '1, 4, "THRESH1 after reset");
    expect_register(REG_THRESH2, '1, 16, "THRESH2 after reset");
    for (int core = 0; core < 3; core++) expect_register(REG_DISAGREE0 + 7'(core), '1, 0, "DISAGREE after reset");
    expect_register(REG_WDOG, '1, 0, "WDOG after reset");
    expect_register(REG_RELEASE, '1, 0, "RELEASE after reset");
    expect_register(REG_INJECT, '1, 0, "INJECT after reset");
  endtask

  // review case 5 and the resets in mid-traffic
  task automatic test_reset();
    logic [31:0] value;
    int limit;
    int started;
    string boot_image;
    limit = 100000;
    boot_image = {case_name, "_boot"};
    void'($value$plusargs("stream_limit=%d", limit));
    void'($value$plusargs("boot_image=%s", boot_image));

    // Nothing at the pins is specified while scan_en is high, and the bus may write anything
    // to the memory then, so the image is put back during the reset that follows.
    $display("scan_en high with test_mode low between two boots, then a reset");
    read_symbols(case_name);
    load_case(case_name);
    reset_chip(2'(2));
    wait_streams(2, limit);
    saved_memory = device.memory;
    monitor.checking = 0;
    device.checking = 0;
    scan_en = 1;
    clocks(300);
    #(period_ns * 0.37);
    rst_n = 0;
    clocks(1);
    monitor.checking = 1;
    device.checking = 1;
    clocks(2);
    scan_en = 0;
    device.memory = saved_memory;
    device.clear_io();
    clocks(3);
    #(period_ns * 0.29);
    rst_n = 1;
    reset_cycle = cycle;
    wait_transactions(1, 2000);
    if (device.current.target != 0 || device.current.write || device.current.address[31:4] != 0)
      fail($sformatf("first transaction after the scan_en window is not the fetch of line 0 (%08h)",
                     device.current.address));
    if (cycle - reset_cycle < 64) fail("fetch started before the tag sweep could finish");
    wait_streams(2, limit);
    check_expected(case_name, "again");
    expect_reset_state();

    $display("rst_n asserted with the bus busy and an SPI frame running");
    load_builtin("refetch");
    reset_chip(2'(0));
    wait_transactions(3, 5000);
    fork
      spi_write(REG_RELEASE, 32'h0000_0200);
      begin
        #(25 * spi.period_ns);
        while (device.phase == device.IDLE) #1;
        #(period_ns * 0.6);
        rst_n = 0;
        #1;
        if (mem_cs_n !== 2'b11 || mem_ale !== 1'b0) fail("bus still active 1 ns after rst_n fell");
      end
    join
    clocks(4);
    #(period_ns * 0.3);
    started = device.started;
    rst_n = 1;
    reset_cycle = cycle;

    $display("SPI frame in the first cycle after the reset ends");
    @(posedge clk);
    @(posedge clk);
    #1;
    expect_register(REG_RELEASE, '1, 0, "RELEASE after a frame cut by reset");
    wait_transactions(1, 2000);
    if (device.current.target != 0 || device.current.write || device.current.address[31:4] != 0)
      fail($sformatf("first transaction after reset is not the fetch of line 0 (%08h)", device.current.address));
    if (cycle - reset_cycle < 64) fail("fetch started before the tag sweep could finish");
    wait_transactions(2, 2000);

    $display("access in the first cycle after an aborted frame");
    spi.gap_ns = period_ns;
    spi.frame({1'b1, REG_ID}, 0, 20, spi.period_ns / 2, value);
    expect_register(REG_ID, '1, ID_VALUE, "ID after an aborted read");
    spi.gap_ns = period_ns;
    spi.frame({1'b0, REG_RELEASE}, 32'h0000_0300, 12, spi.period_ns / 2, value);
    spi_write(REG_RELEASE, 32'h0000_0340);
    expect_register(REG_RELEASE, '1, 32'h0000_0340, "RELEASE after an aborted write");
    spi.gap_ns = spi.period_ns / 2;

    $display("review case 5: reset with the memory unchanged");
    read_symbols(case_name);
    load_case(case_name);
    reset_chip(2'(2));
    wait_streams(2, limit);
    reset_chip(2'(2));
    wait_streams(2, limit);
    check_expected(case_name, "again");

    $display("review case 5: new boot code loaded during reset");
    load_case(case_name);
    reset_chip(2'(0));
    wait_streams(0, limit);
    #(period_ns * 0.37);
    rst_n = 0;
    device.clear_io();
    void'(device.overlay_image(case_path(boot_image, ".hex")));
    clocks(6);
    #(period_ns * 0.29);
    rst_n = 1;
    reset_cycle = cycle;
    wait_streams(0, limit);
    check_expected(case_name, "newboot");
  endtask

  task automatic test_gpio();
    logic [31:0] value;
    int transactions;
    real held_start;
    int rise;
    longint fall;
    int timeout;
    logic [7:0] patterns [4];

    $display("GPIO: OUT[7:0] echoes IN[15:8] through the synchronizer");
    patterns = '{8'hA5, 8'h5A, 8'hFF, 8'h01};
    gpio_enable = 16'hFF00;
    gpio_drive = 16'h0000;
    load_builtin("echo");
    reset_chip(2'(2));
    wait_transactions(1, 2000);
    clocks(400);
    if (gpio[7:0] !== 8'h00) fail($sformatf("gpio[7:0] is %h before any input", gpio[7:0]));
    transactions = device.started;
    foreach (patterns[i]) begin
      logic [7:0] pattern;
      int latency;
      pattern = patterns[i];
      @(negedge clk);
      gpio_drive[15:8] = pattern;
      latency = 0;
      while (gpio[7:0] !== pattern && latency < 100) begin
        @(negedge clk);
        latency++;
      end
      if (gpio[7:0] !== pattern) fail($sformatf("gpio[7:0] did not follow IN %h", pattern));
      else if (latency < 3) fail($sformatf("IN %h reached OUT in %0d cycles, past the synchronizer", pattern, latency));
      else $display("IN %h reached OUT after %0d cycles", pattern, latency);
      if (gpio[15:8] !== pattern) fail("gpio[15:8] driven by the chip with DIR clear");
      clocks(50);
    end
    if (device.started != transactions) fail("GPIO accesses made bus cycles");

    // The last bundle before a load miss retires a few cycles before the line read
    // starts, so the rise is checked from that start with a margin of 20 cycles.
    $display("watchdog");
    load_builtin("walk");
    reset_chip(2'(2));
    spi_write(REG_WDOG, 400);
    clocks(1500);
    if (wdog !== 1'b0) fail("wdog high while bundles are accepted");
    device.arm_hold(HOLD_LINE);
    wait_holding("a held fill", 5000);
    held_start = device.start_time;
    timeout = 0;
    while (!wdog && timeout < 1000) begin
      @(posedge clk);
      timeout++;
    end
    rise = int'(($realtime - held_start) / period_ns);
    if (!wdog) fail("wdog did not rise during a long fill");
    else if (rise < 400 - 20 || rise > 400 + 8)
      fail($sformatf("wdog rose %0d cycles after the stalled fill started, WDOG is 400", rise));
    else $display("wdog rose %0d cycles after the stalled fill started", rise);
    clocks(200);
    spi_read(REG_STATUS, value);
    if (!value[13]) fail("STATUS.13 clear while wdog is high");
    expect_irq(5'b10000, "wdog high during a long fill");
    if (!wdog) fail("wdog fell while no bundle was accepted");
    device.release_hold();
    timeout = 0;
    while (wdog && timeout < 200) begin
      @(posedge clk);
      timeout++;
    end
    if (wdog) fail("wdog stayed high after the fill ended");
    else $display("wdog fell %0d cycles after the hold ended", timeout);
    expect_irq(5'b10000, "wdog fallen after the fill");
    clear_irq(5'b10000);
    expect_irq(5'b00000, "watchdog cleared");
    spi_write(REG_WDOG, 0);

    $display("GPIO program: pins, wdog after the last bundle, cores stopped by ebreak");
    gpio_enable = 16'hFF00;
    gpio_drive = 16'hC300;
    load_case(case_name);
    reset_chip(2'(2));
    spi_write(REG_WDOG, 300);
    wait_streams(2, 100000);
    fall = cycle;
    timeout = 0;
    while (!wdog && timeout < 400) begin
      @(posedge clk);
      timeout++;
    end
    if (!wdog) fail("wdog did not rise after the cores stopped");
    else if (timeout < 200) fail($sformatf("wdog rose %0d cycles after DONE, WDOG is 300", timeout));
    else $display("wdog rose %0d cycles after the DONE store ended", timeout);
    if (gpio[7:0] !== 8'h5A) fail($sformatf("gpio[7:0] is %h, the program drives 5a", gpio[7:0]));
    check_expected(case_name, "triple");
    expect_irq(5'b10100, "ebreak and wdog");
    spi_read(REG_STATUS, value);
    if (value[10:8] != 3'b111) fail($sformatf("halted cores %b after ebreak", value[10:8]));
    clear_irq(5'b00100);
    expect_irq(5'b10000, "stopped cleared");
    clear_irq(5'b10000);
    expect_irq(5'b00000, "watchdog cleared");
    spi_write(REG_WDOG, 0);
    gpio_enable = 0;

    $display("fault_irq: stopped cores");
    load_builtin("zero");
    reset_chip(2'(0));
    clocks(300);
    expect_irq(5'b00100, "illegal instruction at 0");
    spi_read(REG_STATUS, value);
    if (value[10:8] != 3'b111) fail($sformatf("halted cores %b after an illegal instruction", value[10:8]));
    clear_irq(5'b00100);
    expect_irq(5'b00000, "stopped cleared");
    clocks(100);
    if (fault_irq) fail("fault_irq high after IRQ was cleared");

    $display("fault_irq: a read of an unknown CSR stops every core");
    load_builtin("csr");
    reset_chip(2'(0));
    for (int hart = 0; hart < 3; hart++) wait_write(SCRATCH + 32'h50 + 4 * hart, 2000);
    clocks(100);
    expect_irq(5'b00100, "unknown CSR");
    spi_read(REG_STATUS, value);
    if (value[10:8] != 3'b111) fail($sformatf("halted cores %b after an unknown CSR", value[10:8]));
    for (int hart = 0; hart < 3; hart++) begin
      if (device.scratch[20 + hart] !== 0) fail($sformatf("hart %0d read cycleh %08h", hart, device.scratch[20 + hart]));
      if (count_writes(SCRATCH + 32'h60 + 4 * hart) != 0) fail($sformatf("hart %0d went on after an unknown CSR", hart));
    end
    clear_irq(5'b00100);

    $display("fault_irq: disagreement and mode change");
    load_builtin("spin");
    reset_chip(2'(2));
    clocks(300);
    expect_irq(5'b00000, "spin");
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 0, 0, 0));
    clocks(200);
    expect_irq(5'b00001, "disagreement");
    clear_irq(5'b00001);
    expect_irq(5'b00000, "disagreement cleared");
    spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (1 << 1));
    wait_mode(1, 20000);
    expect_irq(5'b00010, "mode change");
    clear_irq(5'b00010);
    expect_irq(5'b00000, "mode change cleared");
  endtask

  // upset pulses of 3 cycles at a given spacing
  int upset_spacing;
  initial begin
    upset_in = 0;
    upset_spacing = 0;
    forever begin
      @(posedge clk);
      if (upset_spacing > 0) begin
        #(period_ns * 0.3);
        upset_in = 1;
        clocks(3);
        #(period_ns * 0.3);
        upset_in = 0;
        clocks(upset_spacing - 4);
      end
    end
  end

  task automatic expect_events(input int low, input int high, input string what);
    logic [31:0] value;
    spi.read(REG_LAST_EVENTS, value);
    if (value < low || value > high)
      fail($sformatf("%s: LAST_EVENTS %0d, expected %0d to %0d", what, value, low, high));
  endtask

  task automatic test_monitor();
    int window;
    window = 2000;
    load_builtin("spin");
    reset_chip(2'(3));
    expect_register(REG_STATUS, 32'h0003_0003, 32'h0003_0002, "adaptive mode starts triple");
    spi_write(REG_WINDOW, window - 1);

    // the first window may run its reset length of 2^20 cycles
    $display("no events: independent");
    wait_mode(0, 1100000, 20000);
    expect_events(0, 0, "quiet window");
    expect_irq(5'b00010, "monitor mode change");
    clear_irq(5'b00010);

    $display("upset_in every 250 cycles: dual");
    upset_spacing = 250;
    wait_mode(1, 6 * window);
    clocks(window);
    expect_events(7, 9, "dual window");

    $display("upset_in every 50 cycles: triple");
    upset_spacing = 50;
    wait_mode(2, 6 * window);
    clocks(window);
    expect_events(39, 41, "triple window");

    $display("upset_in every 1000 cycles: mode kept");
    upset_spacing = 1000;
    clocks(2 * window);
    expect_events(1, 3, "keeping window");
    clocks(2 * window);
    expect_register(REG_STATUS, 32'h3, 32'h2, "mode kept between THRESH0 and THRESH1");

    $display("monitor disabled: no pulses, mode kept");
    upset_spacing = 0;
    spi_write(REG_CONTROL, 0);
    clocks(3 * window);
    expect_register(REG_STATUS, 32'hB, 32'h2, "monitor disabled keeps the mode");

    $display("override wins over the monitor");
    upset_spacing = 50;
    spi_write(REG_CONTROL, CONTROL_MONITOR | 1);
    wait_mode(0, 6 * window);
    clocks(3 * window);
    expect_register(REG_STATUS, 32'hB, 32'h8, "override held against a triple request");

    $display("override released: the monitor request takes effect");
    spi_write(REG_CONTROL, CONTROL_MONITOR);
    wait_mode(2, 6 * window);
    upset_spacing = 0;
  endtask

  // disagreement counters cleared by a write

  task automatic inject_retire(input int core);
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, core, 0, 2));
  endtask

  // An expected count of -1 is not checked. The last injection may still wait for its core's
  // next retiring instruction, which can sit behind a line read, so the counters are read 300
  // cycles later.
  task automatic expect_disagreements(input int expected [3], input string what);
    logic [31:0] value;
    clocks(300);
    for (int core = 0; core < 3; core++) begin
      spi_read(REG_DISAGREE0 + 7'(core), value);
      if (expected[core] >= 0 && value !== 32'(expected[core]))
        fail($sformatf("%s: DISAGREE%0d reads %0d, expected %0d", what, core, value, expected[core]));
    end
  endtask

  // The counter is raised in triple mode, where every core can disagree, and cleared after the
  // change to the mode under test while walk keeps the bus busy.
  task automatic clear_in_traffic(input int mode, input int core, input logic [31:0] data);
    int expected [3];
    int started;
    logic [31:0] status;

    $display("clear of DISAGREE%0d in %s mode with walk running", core, mode_names[mode]);
    load_builtin("walk");
    reset_chip(2'(2));
    wait_transactions(4, 5000);
    expected = '{0, 0, 0};
    inject_retire(core);
    inject_retire(core);
    expected[core] = 2;
    expect_disagreements(expected, "two disagreements in triple mode");
    if (mode != 2) begin
      spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (mode << 1));
      wait_mode(mode, 20000);
      expect_disagreements(expected, {"after the change to ", mode_names[mode]});
    end

    started = device.started;
    spi_write(REG_DISAGREE0 + 7'(core), data);
    if (device.started == started) fail("no bus transaction started during the clear");
    expected[core] = 0;
    expect_disagreements(expected, {"after the clear in ", mode_names[mode], " mode"});
    spi_read(REG_STATUS, status);
    if (status[1:0] != 2'(mode) || status[11])
      fail($sformatf("STATUS %08h after the clear in %s mode", status, mode_names[mode]));

    // retire injections are dropped outside a lockstep group
    if (mode == 0) begin
      inject_retire(core);
      clocks(100);
      expect_disagreements(expected, "after an injection in independent mode");
      spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (2 << 1));
      wait_mode(2, 20000);
    end

    // a mismatch of the pair may be counted for both members
    started = device.started;
    inject_retire(core);
    expected[core] = 1;
    if (mode == 1) expected[1 - core] = -1;
    expect_disagreements(expected, {"one disagreement after the clear in ", mode_names[mode], " mode"});
    if (device.started == started) fail("walk made no bus transaction after the clear");
  endtask

  // A W1C of the only set IRQ bits started 1 ns after a clk edge makes fault_irq fall at the edge
  // where the write takes effect, counted from that clk edge.
  task automatic write_latency(input logic [4:0] bits, output int latency);
    @(posedge clk);
    #1;
    latency = 0;
    fork
      clear_irq(bits);
      begin
        do begin
          @(posedge clk);
          latency++;
          #1;
        end while (fault_irq && latency < 2000);
      end
    join
    if (fault_irq) fail($sformatf("fault_irq did not fall after IRQ %b was cleared", bits));
  endtask

  // An injection into u_cpu1 waits in the held first load of walk. Edges are counted from a clk
  // edge at which mem_clk rises. The hold is released 1 ns after release_edge, a multiple of 3,
  // so the device always drops mem_wait at the same mem_clk edge after it. A clear of address
  // (DISAGREE1, or IRQ.0 by W1C) starts 1 ns after frame_edge, like the frames of write_latency.
  task automatic same_edge_attempt(input int release_edge, input int frame_edge, input bit write,
                                   input logic [6:0] address, output int rise_edge,
                                   output logic [31:0] value);
    load_builtin("walk");
    device.hold_address = 32'h1000;
    device.arm_hold(HOLD_LINE);
    reset_chip(2'(2));
    wait_holding("the first load of walk", 5000);
    device.hold_address = '1;
    clocks(30);
    inject_retire(1);
    clocks(30);
    if (fault_irq) fail("fault_irq high before the held load was released");

    @(posedge mem_clk);
    if (clk !== 1'b1) fail("mem_clk rose away from a rising clk edge");
    rise_edge = -1;
    fork
      begin
        if (write) begin
          clocks(frame_edge);
          #1;
          spi_write(address, 32'h0000_0001);
        end
      end
      begin
        clocks(release_edge);
        #1;
        device.release_hold();
      end
      begin
        int edges;
        edges = 0;
        while (rise_edge < 0 && edges < 3000) begin
          @(posedge clk);
          edges++;
          #1;
          if (fault_irq) rise_edge = edges;
        end
      end
    join
    if (rise_edge < 0) fail("no disagreement after the held load was released");
    spi_read(address, value);
  endtask

  // The edge of the disagreement is where fault_irq rises, and the edge of a write is its frame
  // start plus the latency measured from a clear of IRQ.0. Offsets of single cycles come from the
  // frame start, since the release moves in steps of 3. Each offset is run twice, clearing IRQ.0
  // and clearing DISAGREE1. Each follows the rule of IRQ at the edge where it takes the
  // disagreement: a disagreement taken before the clear is cleared, one taken at the same edge or
  // later is kept. The counter takes it one edge after IRQ.0 does. Where the counter takes it at
  // the edge of the clear, DISAGREE0 is cleared in a third run instead. Only core 1 disagrees, so
  // DISAGREE0 must stay at 0 while DISAGREE1 counts.
  task automatic test_same_edge();
    int latency;
    int settle;
    int rise_edge;
    int irq_rise_edge;
    int hits;
    int other_rise_edge;
    logic [31:0] value;
    logic [31:0] irq;
    logic [31:0] disagree0;
    logic [31:0] disagree1;

    $display("clear of DISAGREE1 at the edge of a disagreement");
    same_edge_attempt(300, 0, 0, REG_IRQ, rise_edge, value);
    settle = rise_edge - 300;
    write_latency(5'b00001, latency);
    $display("same edge: fault_irq rises %0d edges after the release, a write takes effect %0d edges after its frame starts",
             settle, latency);

    hits = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      int release_edge;
      int frame_edge;
      int write_edge;
      int attempt_latency;
      bit kept;
      bit counted;
      release_edge = 3 * ((latency + offset - settle + 12) / 3 + 1);
      frame_edge = release_edge + settle - latency - offset;
      same_edge_attempt(release_edge, frame_edge, 1, REG_IRQ, irq_rise_edge, irq);
      same_edge_attempt(release_edge, frame_edge, 1, REG_DISAGREE0 + 7'd1, rise_edge, value);
      write_latency(5'b00001, attempt_latency);
      write_edge = frame_edge + attempt_latency;
      kept = rise_edge >= write_edge;
      counted = rise_edge + 1 >= write_edge;
      $display("same edge: disagreement at edge %0d, clear at edge %0d (offset %0d), IRQ.0 reads %0d, DISAGREE1 reads %0d",
               rise_edge, write_edge, rise_edge - write_edge, irq[0], value);
      if (irq_rise_edge != rise_edge || attempt_latency != latency)
        fail($sformatf("offset %0d: the attempts disagree on the edges (%0d and %0d, latency %0d and %0d)", offset,
                       irq_rise_edge, rise_edge, latency, attempt_latency));
      if (irq[0] !== kept)
        fail($sformatf("disagreement %0d edges after a clear of IRQ.0: IRQ.0 reads %0d", rise_edge - write_edge,
                       irq[0]));
      if (value !== 32'(counted))
        fail($sformatf("disagreement %0d edges after the clear: DISAGREE1 reads %0d, IRQ.0 at the same edges %0d",
                       rise_edge - write_edge, value, irq[0]));

      // clear of the other core
      if (rise_edge + 1 == write_edge) begin
        hits++;
        same_edge_attempt(release_edge, frame_edge, 1, REG_DISAGREE0, other_rise_edge, disagree0);
        spi_read(REG_DISAGREE0 + 7'd1, disagree1);
        $display("same edge: core 1 disagrees at edge %0d, DISAGREE0 cleared at edge %0d, DISAGREE0 reads %0d, DISAGREE1 reads %0d",
                 other_rise_edge, write_edge, disagree0, disagree1);
        if (other_rise_edge != rise_edge)
          fail($sformatf("the disagreement moved from edge %0d to %0d with the clear of DISAGREE0", rise_edge,
                         other_rise_edge));
        if (disagree0 !== 0 || disagree1 !== 1)
          fail($sformatf("clear of DISAGREE0 beside a disagreement of core 1: DISAGREE0 reads %0d, DISAGREE1 %0d",
                         disagree0, disagree1));
      end
    end
    if (hits == 0) fail("no disagreement fell on the edge of the clear");
  endtask

  // EVENTS stays put because the first window after reset lasts 2^20 cycles, which leaves
  // LAST_EVENTS at 0 in this run.
  task automatic clear_one_counter();
    int expected [3];
    int order [3];
    logic [6:0] others [8];
    logic [31:0] snapshot [8];
    logic [31:0] value;

    $display("clear of one counter with the other registers unchanged");
    order = '{1, 0, 2};
    others = '{REG_CONTROL, REG_IRQ, REG_WINDOW, REG_THRESH0, REG_THRESH1, REG_THRESH2, REG_EVENTS,
               REG_LAST_EVENTS};
    load_builtin("walk");
    reset_chip(2'(2));
    wait_transactions(4, 5000);
    spi_write(REG_WINDOW, 32'h0001_2345);
    spi_write(REG_THRESH0, 2);
    spi_write(REG_THRESH1, 5);
    spi_write(REG_THRESH2, 17);
    for (int core = 0; core < 3; core++)
      for (int i = 0; i <= core; i++) inject_retire(core);
    upset_spacing = 50;
    clocks(400);
    upset_spacing = 0;
    clocks(100);
    expected = '{1, 2, 3};
    expect_disagreements(expected, "before the clears");
    foreach (others[i]) spi_read(others[i], snapshot[i]);
    if (snapshot[1][4:0] !== 5'b00001) fail($sformatf("IRQ %08h before the clears", snapshot[1]));
    if (snapshot[6] < 7) fail($sformatf("EVENTS %0d before the clears", snapshot[6]));
    $display("before the clears: IRQ %08h, EVENTS %0d, LAST_EVENTS %0d", snapshot[1], snapshot[6], snapshot[7]);

    foreach (order[i]) begin
      spi_write(REG_DISAGREE0 + 7'(order[i]), 32'hFFFF_FFFF << (8 * i));
      expected[order[i]] = 0;
      expect_disagreements(expected, $sformatf("after the clear of DISAGREE%0d", order[i]));
      foreach (others[j]) begin
        spi_read(others[j], value);
        if (value !== snapshot[j])
          fail($sformatf("register %02h reads %08h after the clear of DISAGREE%0d, %08h before", others[j],
                         value, order[i], snapshot[j]));
      end
    end
  endtask

  // 65,535 disagreements take one INJECT frame each, about 21 million cycles, so the run counts
  // to 255 by default and +disagree_count=65535 reaches saturation in a separate long run. spin
  // is used because walk reads past the memory model after about 4 million cycles.
  task automatic clear_high_count();
    int count;
    int expected [3];
    longint start;

    count = 255;
    void'($value$plusargs("disagree_count=%d", count));
    $display("clear of DISAGREE2 after %0d disagreements", count);
    load_builtin("spin");
    reset_chip(2'(2));
    wait_transactions(1, 5000);
    start = cycle;
    for (int i = 0; i < count; i++) inject_retire(2);
    expected = '{0, 0, count > 65535 ? 65535 : count};
    expect_disagreements(expected, $sformatf("after %0d disagreements", count));
    if (count >= 65535) begin
      inject_retire(2);
      expect_disagreements(expected, "one disagreement past saturation");
    end
    $display("DISAGREE2 counted to %0d in %0d cycles", expected[2], cycle - start);

    spi_write(REG_DISAGREE0 + 7'd2, 32'h0000_FFFF);
    expected[2] = 0;
    expect_disagreements(expected, $sformatf("after the clear at %0d", count > 65535 ? 65535 : count));
    inject_retire(2);
    expected[2] = 1;
    expect_disagreements(expected, "one disagreement after the clear");
    for (int i = 0; i < 255; i++) inject_retire(2);
    expected[2] = 256;
    expect_disagreements(expected, "256 disagreements after the clear");
  endtask

  task automatic clear_after_reset();
    int expected [3];

    $display("write of DISAGREE0 in the first cycle after the reset ends");
    load_builtin("walk");
    reset_chip(2'(2));
    wait_transactions(4, 5000);
    inject_retire(0);
    expected = '{1, 0, 0};
    expect_disagreements(expected, "before the reset");
    reset_chip(2'(2));
    spi_write(REG_DISAGREE0, 32'hFFFF_FFFF);
    expected = '{0, 0, 0};
    expect_disagreements(expected, "after a write in the first cycle");
    expect_reset_state();
    expect_register(REG_EVENTS, '1, 0, "EVENTS after reset");
    expect_register(REG_LAST_EVENTS, '1, 0, "LAST_EVENTS after reset");
    if (fault_irq) fail("fault_irq high after reset");
    wait_transactions(2, 2000);
  endtask

  task automatic test_disagree_clear();
    string parts;
    parts = "12345";
    void'($value$plusargs("parts=%s", parts));
    for (int i = 0; i < parts.len(); i++) begin
      int earlier_errors;
      longint start;
      earlier_errors = all_errors();
      start = cycle;
      case (parts[i])
        "1": begin
          clear_in_traffic(0, 2, 32'h0000_0000);
          clear_in_traffic(1, 1, 32'hFFFF_FFFF);
          clear_in_traffic(2, 0, 32'h5A5A_0001);
        end
        "2": test_same_edge();
        "3": clear_one_counter();
        "4": clear_high_count();
        "5": clear_after_reset();
        default: fail($sformatf("unknown part %s", parts.substr(i, i)));
      endcase
      $display("disagree_clear part %s: %0d errors in %0d cycles", parts.substr(i, i), all_errors() - earlier_errors,
               cycle - start);
    end
  endtask

  // watchdog interrupt

  // Cycle numbers are those of the first clk edge after which the pin reads high (rise, set) or,
  // once fault_irq has risen, low again (fall), and -1 where nothing was seen. The watch ends 40
  // edges after the rise of wdog.
  task automatic watch_wdog(input int limit, output longint rise, output longint set, output longint fall);
    int edges;
    rise = -1;
    set = -1;
    fall = -1;
    edges = 0;
    while (edges < limit && !(rise >= 0 && cycle > rise + 40)) begin
      @(posedge clk);
      #1;
      edges++;
      if (wdog && rise < 0) rise = cycle;
      if (fault_irq && set < 0) set = cycle;
      if (!fault_irq && set >= 0 && fall < 0) fall = cycle;
    end
  endtask

  task automatic wait_wdog_fall(input string what);
    int timeout;
    timeout = 0;
    while (wdog && timeout < 300) begin
      @(posedge clk);
      timeout++;
    end
    if (wdog) fail($sformatf("wdog stayed high %s", what));
  endtask

  task automatic expect_wdog_set(input longint rise, input longint set, input longint fall, input string what);
    if (rise < 0) fail($sformatf("%s: wdog did not rise during a held fill", what));
    else if (set != rise + 1)
      fail($sformatf("%s: fault_irq rose at cycle %0d, wdog at %0d, expected one cycle later", what, set, rise));
    else if (fall >= 0) fail($sformatf("%s: fault_irq fell at cycle %0d without a clear", what, fall));
    else $display("%s: wdog rose at cycle %0d and fault_irq one cycle later", what, rise);
  endtask

  task automatic wdog_rise_and_clear();
    longint rise;
    longint set;
    longint fall;
    logic [31:0] status;

    $display("IRQ.4 set by a rise of wdog during a held fill");
    load_builtin("walk");
    reset_chip(2'(2));
    spi_write(REG_WDOG, WDOG_TIMEOUT);
    clocks(2000);
    if (wdog !== 1'b0) fail("wdog high while walk runs");
    expect_irq(5'b00000, "walk before the hold");
    device.arm_hold(HOLD_LINE);
    watch_wdog(3000, rise, set, fall);
    expect_wdog_set(rise, set, fall, "first rise");
    if (!device.holding) fail("wdog rose without a held fill");
    expect_irq(5'b10000, "wdog risen");
    spi_read(REG_STATUS, status);
    if (!status[13]) fail("STATUS.13 clear while wdog is high");
    clocks(200);
    expect_irq(5'b10000, "wdog high for 200 cycles");
    device.release_hold();
    wait_wdog_fall("after the held fill");
    expect_irq(5'b10000, "wdog fallen");
    clear_irq(5'b10000);
    expect_irq(5'b00000, "IRQ.4 cleared");

    $display("IRQ.4 cleared with wdog high, then set by the next rise");
    device.arm_hold(HOLD_LINE);
    watch_wdog(3000, rise, set, fall);
    expect_wdog_set(rise, set, fall, "second rise");
    expect_irq(5'b10000, "second rise");
    clear_irq(5'b10000);
    for (int i = 0; i < 300 && !fault_irq; i++) begin
      @(posedge clk);
      #1;
    end
    if (fault_irq) fail("fault_irq rose again while wdog stayed high");
    if (!wdog) fail("wdog fell while the fill is held");
    expect_irq(5'b00000, "IRQ.4 cleared with wdog high");
    device.release_hold();
    wait_wdog_fall("after the second held fill");
    expect_irq(5'b00000, "wdog fallen after the clear");
    spi_write(REG_WDOG, 0);
  endtask

  // 0xFFFF_FFEE writes 0 to bits 4 and 0 and 1 to every other bit, bit 3 included.
  task automatic wdog_other_bits();
    longint rise;
    longint set;
    longint fall;

    $display("IRQ.4 beside the disagreement and mode change bits");
    load_builtin("walk");
    reset_chip(2'(2));
    wait_transactions(4, 5000);
    inject_retire(1);
    clocks(300);
    spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (1 << 1));
    wait_mode(1, 20000);
    expect_irq(5'b00011, "disagreement and mode change");
    spi_write(REG_WDOG, WDOG_TIMEOUT);
    clocks(1000);
    if (wdog !== 1'b0) fail("wdog high while walk runs in dual mode");
    device.arm_hold(HOLD_LINE);
    watch_wdog(3000, rise, set, fall);
    if (rise < 0) fail("wdog did not rise during a held fill in dual mode");
    expect_irq(5'b10011, "wdog beside two other bits");
    spi_write(REG_IRQ, 32'h0000_0000);
    expect_irq(5'b10011, "after a write of 0");
    spi_write(REG_IRQ, 32'hFFFF_FFEE);
    expect_irq(5'b10001, "after a write of 0 to bits 4 and 0 and 1 elsewhere");
    spi_write(REG_IRQ, 32'h0000_0010);
    expect_irq(5'b00001, "after a clear of bit 4 alone");
    device.release_hold();
    wait_wdog_fall("after the held fill");
    expect_irq(5'b00001, "wdog fallen");
    clear_irq(5'b00001);
    expect_irq(5'b00000, "all bits cleared");
  endtask

  // The fill of WDOG_LINE is held, so wdog rises at the same cycle after the reset in every
  // attempt. A W1C of IRQ.4 starts 1 ns after the clk edge frame_edge, counted from the reset.
  task automatic wdog_edge_attempt(input int frame_edge, input bit write, output longint rise, output longint set,
                                   output longint fall, output logic [31:0] irq);
    load_builtin("walk");
    device.hold_address = WDOG_LINE;
    device.arm_hold(HOLD_LINE);
    reset_chip(2'(2));
    spi_write(REG_WDOG, WDOG_TIMEOUT);
    if (write && frame_edge <= int'(cycle - reset_cycle)) fail($sformatf("frame edge %0d has passed", frame_edge));
    fork
      begin
        if (write) begin
          clocks(frame_edge - int'(cycle - reset_cycle));
          #1;
          clear_irq(5'b10000);
        end
      end
      watch_wdog(5000, rise, set, fall);
    join
    device.hold_address = '1;
    if (!device.holding) fail($sformatf("the fill of %08h was not held", WDOG_LINE));
    spi_read(REG_IRQ, irq);
  endtask

  // The set of IRQ.4 is the edge after the rise of wdog, where fault_irq rises, and the clear is
  // at the frame start plus the latency measured from a clear of IRQ.4. A clear at the set's edge
  // or before it keeps the bit, one after it clears the bit and makes fault_irq fall there.
  task automatic wdog_same_edge();
    longint rise;
    longint set;
    longint fall;
    logic [31:0] irq;
    int set_edge;
    int rise_edge;
    int fault_edge;
    int fall_edge;
    int latency;

    $display("clear of IRQ.4 at the edge of a rise of wdog");
    wdog_edge_attempt(0, 0, rise, set, fall, irq);
    if (rise < 0 || set != rise + 1 || irq !== 32'h10) begin
      fail($sformatf("no rise of wdog with IRQ.4 set to step against (wdog at cycle %0d, fault_irq at %0d, IRQ %08h)",
                     rise, set, irq));
      return;
    end
    set_edge = int'(set - reset_cycle);
    write_latency(5'b10000, latency);
    if (fault_irq) return;
    $display("same edge: IRQ.4 set at edge %0d after the reset, a write takes effect %0d edges after its frame starts",
             set_edge, latency);

    for (int offset = -3; offset <= 3; offset++) begin
      int frame_edge;
      int write_edge;
      int attempt_latency;
      bit kept;
      write_edge = set_edge + offset;
      frame_edge = write_edge - latency;
      kept = write_edge <= set_edge;
      wdog_edge_attempt(frame_edge, 1, rise, set, fall, irq);
      rise_edge = rise < 0 ? -1 : int'(rise - reset_cycle);
      fault_edge = set < 0 ? -1 : int'(set - reset_cycle);
      fall_edge = fall < 0 ? -1 : int'(fall - reset_cycle);
      $display("same edge: wdog rises at edge %0d, clear at edge %0d (offset %0d), IRQ reads %08h", rise_edge,
               write_edge, offset, irq);
      if (rise_edge != set_edge - 1 || fault_edge != set_edge)
        fail($sformatf("offset %0d: wdog rose at edge %0d and fault_irq at %0d, at %0d and %0d without a write",
                       offset, rise_edge, fault_edge, set_edge - 1, set_edge));
      if (irq !== {27'h0, kept, 4'h0})
        fail($sformatf("clear of IRQ.4 %0d edges after its set: IRQ reads %08h", offset, irq));
      if (kept && fall_edge >= 0) fail($sformatf("offset %0d: fault_irq fell at edge %0d", offset, fall_edge));
      if (!kept && fall_edge != write_edge)
        fail($sformatf("offset %0d: fault_irq fell at edge %0d, the clear takes effect at %0d", offset, fall_edge,
                       write_edge));
      if (irq[4]) begin
        write_latency(5'b10000, attempt_latency);
        if (attempt_latency != latency)
          fail($sformatf("offset %0d: write latency %0d, %0d in the first attempt", offset, attempt_latency, latency));
      end
    end
  endtask

  // rst_n falls while a bus transaction runs, and the first frame after the reset starts in the
  // first cycle after it ends
  task automatic reset_in_traffic(input string what);
    while (device.phase == device.IDLE) #1;
    #(period_ns * 0.6);
    rst_n = 0;
    #1;
    if (fault_irq !== 1'b0) fail($sformatf("%s: fault_irq high 1 ns after rst_n fell", what));
    clocks(4);
    if (fault_irq !== 1'b0 || wdog !== 1'b0)
      fail($sformatf("%s: fault_irq %b and wdog %b in reset", what, fault_irq, wdog));
    #(period_ns * 0.3);
    rst_n = 1;
    reset_cycle = cycle;
    @(posedge clk);
    @(posedge clk);
    #1;
    expect_register(REG_IRQ, '1, 0, {"IRQ in the first frame after a reset in ", what});
    if (fault_irq) fail($sformatf("%s: fault_irq high after reset", what));
    expect_register(REG_ID, '1, ID_VALUE, {"ID after a reset in ", what});
    expect_register(REG_WDOG, '1, 0, {"WDOG after a reset in ", what});
  endtask

  task automatic wdog_reset();
    longint rise;
    longint set;
    longint fall;

    $display("reset in a held fill with wdog high and IRQ.4 set");
    load_builtin("walk");
    reset_chip(2'(2));
    spi_write(REG_WDOG, WDOG_TIMEOUT);
    device.arm_hold(HOLD_LINE);
    watch_wdog(3000, rise, set, fall);
    expect_wdog_set(rise, set, fall, "rise before the reset");
    expect_irq(5'b10000, "wdog high in a held fill");
    if (!wdog || !device.holding) fail("the fill was released before the reset");
    reset_in_traffic("a held fill");

    $display("reset in walk traffic with IRQ.4 set");
    spi_write(REG_WDOG, WDOG_TIMEOUT);
    device.arm_hold(HOLD_LINE);
    watch_wdog(3000, rise, set, fall);
    expect_wdog_set(rise, set, fall, "first rise after the reset");
    device.release_hold();
    wait_wdog_fall("after the held fill");
    wait_transactions(2, 2000);
    expect_irq(5'b10000, "walk running again");
    reset_in_traffic("walk traffic");
    wait_transactions(2, 2000);
    clocks(1000);
    expect_irq(5'b00000, "walk after reset");
  endtask

  task automatic test_wdog_irq();
    string parts;
    parts = "1234";
    void'($value$plusargs("wdog_parts=%s", parts));
    for (int i = 0; i < parts.len(); i++) begin
      int earlier_errors;
      longint start;
      earlier_errors = all_errors();
      start = cycle;
      case (parts[i])
        "1": wdog_rise_and_clear();
        "2": wdog_other_bits();
        "3": wdog_same_edge();
        "4": wdog_reset();
        default: fail($sformatf("unknown part %s", parts.substr(i, i)));
      endcase
      $display("wdog_irq part %s: %0d errors in %0d cycles", parts.substr(i, i), all_errors() - earlier_errors,
               cycle - start);
    end
  endtask

  // a check that is reported whether it passes or not
  function automatic void judge(bit passed, string what);
    if (passed) $display("check passed: %s", what);
    else fail(what);
  endfunction

  // uncached read replay

  // Every read of the region at 0x9000_0000 returns a new value, so a load that a rollback repeats
  // stores the first value only if the port replays the kept read. Both loads must be read once.
  task automatic replay_pair_attempt(input int mode);
    logic [31:0] words [2] = '{32'h9000_0010, 32'h9000_0020};
    logic [31:0] irq;
    string what;

    what = $sformatf("replay_pair %s", mode_names[mode]);
    $display("%s: retire injection into the first of two uncached loads", what);
    load_builtin("pair");
    device.hold_address = PAIR_LINE;
    device.arm_hold(HOLD_LINE);
    reset_chip(2'(mode));
    monitor.clear_reads();
    wait_holding("the fetch of the loads' line", 5000);
    device.hold_address = '1;
    clocks(30);
    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 0, 0, 3));
    if (mode == 2) spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 1));
    device.release_hold();
    wait_write(SCRATCH + 4, 5000);
    clocks(500);

    foreach (words[i]) begin
      int reads;
      int stores;
      logic [31:0] first;
      reads = monitor.reads_of(words[i]);
      stores = count_writes(SCRATCH + 4 * i);
      first = device.first_fresh(words[i]);
      judge(reads == 1, $sformatf("%s: word %08h read %0d times on the bus, expected once", what, words[i], reads));
      judge(stores == 1, $sformatf("%s: its load's value stored %0d times, expected once", what, stores));
      judge(device.scratch[i] === first,
            $sformatf("%s: stored %08h, the first read of %08h returned %08h", what, device.scratch[i], words[i],
                      first));
    end
    spi_read(REG_IRQ, irq);
    judge(irq === 32'h0000_0001 && fault_irq === 1'b1,
          $sformatf("%s: IRQ %08h and fault_irq %b, expected 00000001 after the rollback", what, irq, fault_irq));
  endtask

  task automatic test_replay_pair();
    replay_pair_attempt(1);
    replay_pair_attempt(2);
  endtask

  // store-queue pointer parity

  // In dual mode the group's first two stores wait in the queue behind u_cpu2's FIFO read, which
  // is held until after the injection. In triple mode the first store is held at its first data
  // byte with the second one queued. The pointer check then fails in the injected core alone.
  task automatic queue_pointer_attempt(input int mode, input int core, input int bit_number);
    logic [31:0] stores [3] = '{32'h5101_0001, 32'h5202_0002, 32'h5303_0003};
    int counts [3];
    logic [31:0] irq;
    logic [31:0] events;
    string what;

    what = $sformatf("queue_pointer %s, u_cpu%0d bit %0d", mode_names[mode], core, bit_number);
    $display("%s: pointer injection with group stores queued", what);
    load_builtin("queue");
    if (mode == 1) begin
      device.hold_address = 32'h8000_0000;
      device.arm_hold(HOLD_WORD);
    end else begin
      device.arm_hold(HOLD_STORE);
    end
    reset_chip(2'(mode));
    wait_holding(mode == 1 ? "the FIFO read of u_cpu2" : "the first group store", 10000);
    device.hold_address = '1;
    clocks(mode == 1 ? QUEUE_WAIT : 30);
    judge(count_writes(SCRATCH + 32'h44) == 0, $sformatf("%s: no store to %08h before the injection", what,
                                                         SCRATCH + 32'h44));
    spi_write(REG_INJECT, inject_word(INJECT_POINTER, core, 0, bit_number));
    clocks(30);
    device.release_hold();
    wait_streams(mode, 20000);
    clocks(300);

    foreach (stores[i])
      judge(count_writes(SCRATCH + 32'h40 + 4 * i) == 1 && device.scratch[16 + i] === stores[i],
            $sformatf("%s: store %0d went out %0d times and left %08h, expected once with %08h", what, i,
                      count_writes(SCRATCH + 32'h40 + 4 * i), device.scratch[16 + i], stores[i]));
    spi_read(REG_IRQ, irq);
    judge(irq[0] === 1'b1 && fault_irq === 1'b1,
          $sformatf("%s: IRQ %08h and fault_irq %b, expected bit 0 set", what, irq, fault_irq));
    read_disagreements(counts);
    judge(counts[core] == 1, $sformatf("%s: DISAGREE0..2 read %0d, %0d, %0d, expected 1 for u_cpu%0d", what,
                                       counts[0], counts[1], counts[2], core));
    spi_read(REG_EVENTS, events);
    judge(events == 1, $sformatf("%s: EVENTS reads %0d, expected 1", what, events));
  endtask

  task automatic test_queue_pointer();
    queue_pointer_attempt(1, 1, 0);
    queue_pointer_attempt(1, 0, 1);
    queue_pointer_attempt(2, 2, 1);
    queue_pointer_attempt(2, 0, 0);
  endtask

  // store-queue pointer parity of a core that runs alone

  function automatic int count_memory_writes();
    int count;
    count = 0;
    foreach (device.writes[i])
      if (device.writes[i].target == 0) count++;
    return count;
  endfunction

  task automatic override_within(input int mode, input string what);
    longint start;
    int earlier;
    earlier = all_errors();
    spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (mode << 1));
    start = cycle;
    wait_mode(mode, CHANGE_LIMIT);
    if (all_errors() == earlier)
      $display("%s: %s mode within %0d cycles of the override", what, mode_names[mode], cycle - start);
  endtask

  // The writer's two stores hit its data line. With HOLD_WORD both then wait in its queue behind the
  // reader's held read, so a core that kept them would send them once the hold ends. With HOLD_STORE
  // the first is held on the bus at its first data byte with the second queued, and only the first
  // may complete. After the triple join the group stores a4 as loaded from the shadow state, which
  // follows u_cpu0 in both modes. Back in the first mode the stopped core reloads word 0x2000, which
  // must miss because the stop swept its tags, and a hit would return the writer's store.
  task automatic queue_alone_attempt(input int mode, input int core, input int bit_number, input int hold);
    logic [31:0] original [2] = '{32'hA110_2000, 32'hA110_2004};
    logic [31:0] completed [2] = '{32'h5101_0001, 32'hA110_2004};
    logic [31:0] expected [2];
    logic [31:0] held;
    logic [31:0] marker;
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] events;
    int counts [3];
    int reader;
    int sent;
    string what;
    string transaction;

    what = $sformatf("queue_alone %s, u_cpu%0d bit %0d", mode_names[mode], core, bit_number);
    reader = core == 0 ? 2 : 0;
    marker = core == 0 ? 32'h5700_0000 : 32'h5200_0000;
    if (hold == HOLD_STORE) begin
      what = {what, ", store held"};
      held = ALONE_LINE;
      transaction = $sformatf("the store to %08h", ALONE_LINE);
      sent = 1;
      expected = completed;
      $display("%s: pointer injection with the core's first store on the bus and its second queued", what);
    end else begin
      held = ALONE_READ;
      transaction = $sformatf("the read of %08h", ALONE_READ);
      sent = 0;
      expected = original;
      $display("%s: pointer injection with the core's own stores queued", what);
    end
    load_builtin("alone");
    device.memory[ALONE_LINE >> 2] = original[0];
    device.memory[(ALONE_LINE >> 2) + 1] = original[1];
    gpio_enable = 16'hFFFF;
    gpio_drive = core == 2 ? 16'h0004 : 16'h0000;
    device.hold_address = held;
    device.arm_hold(hold);
    reset_chip(2'(mode));
    monitor.clear_reads();
    wait_holding(transaction, 10000);
    device.hold_address = '1;
    clocks(hold == HOLD_STORE ? 30 : QUEUE_WAIT);

    judge(count_memory_writes() == 0, $sformatf("%s: no store on mem_cs_n[0] before the injection", what));
    expect_register(REG_STATUS, 32'h0000_0700, 32'h0, {what, ", before the injection"});
    expect_irq(5'b00000, {what, ", before the injection"});
    spi_write(REG_INJECT, inject_word(INJECT_POINTER, core, 0, bit_number));
    clocks(30);
    device.release_hold();
    wait_for_done(reader, 5000);
    clocks(300);

    // stop
    judge(count_memory_writes() == sent,
          $sformatf("%s: %0d stores on mem_cs_n[0], expected %0d and none from the discarded queue", what,
                    count_memory_writes(), sent));
    judge(device.memory[ALONE_LINE >> 2] === expected[0] && device.memory[(ALONE_LINE >> 2) + 1] === expected[1],
          $sformatf("%s: %08h holds %08h %08h, expected %08h %08h", what, ALONE_LINE,
                    device.memory[ALONE_LINE >> 2], device.memory[(ALONE_LINE >> 2) + 1], expected[0],
                    expected[1]));
    judge(monitor.reads_of(ALONE_READ) == 1 && device.scratch[32] === device.first_fresh(ALONE_READ),
          $sformatf("%s: u_cpu%0d read %08h %0d times and stored %08h", what, reader, ALONE_READ,
                    monitor.reads_of(ALONE_READ), device.scratch[32]));
    spi_read(REG_STATUS, status);
    judge(status[10:8] == 3'(1 << core),
          $sformatf("%s: STATUS %08h, expected halted cores %b", what, status, 3'(1 << core)));
    spi_read(REG_IRQ, irq);
    judge(irq === 32'h0000_0004 && fault_irq === 1'b1,
          $sformatf("%s: IRQ %08h and fault_irq %b, expected 00000004 for the stop", what, irq, fault_irq));
    read_disagreements(counts);
    judge(counts[0] == 0 && counts[1] == 0 && counts[2] == 0,
          $sformatf("%s: DISAGREE0..2 read %0d, %0d, %0d, expected 0", what, counts[0], counts[1], counts[2]));
    spi_read(REG_EVENTS, events);
    judge(events == 0, $sformatf("%s: EVENTS reads %0d, expected 0", what, events));

    // triple join
    clear_irq(5'b00100);
    override_within(2, what);
    expect_register(REG_STATUS, 32'h0000_077F, 32'h0000_007A, {what, ", after the join"});
    gpio_drive[0] = 1'b1;
    wait_write(SCRATCH + 32'h90, 2000);
    clocks(100);
    judge(count_writes(SCRATCH + 32'h90) == 1 && device.scratch[36] === marker,
          $sformatf("%s: the group stored %08h %0d times, expected once with u_cpu0's %08h", what,
                    device.scratch[36], count_writes(SCRATCH + 32'h90), marker));
    expect_irq(5'b00010, {what, ", group run after the join"});
    read_disagreements(counts);
    judge(counts[0] == 0 && counts[1] == 0 && counts[2] == 0,
          $sformatf("%s: DISAGREE0..2 read %0d, %0d, %0d after the join, expected 0", what, counts[0],
                    counts[1], counts[2]));

    // D-cache swept at the stop
    // After HOLD_STORE memory holds the completed store, so word 0x2000 is set back in the memory
    // model, which the chip does not see. A reload that hits the line then still returns the store.
    device.memory[ALONE_LINE >> 2] = original[0];
    spi_write(REG_RELEASE, ALONE_RELOAD);
    clear_irq(5'b00010);
    override_within(mode, what);
    gpio_drive[1] = 1'b1;
    wait_write(SCRATCH + 32'hA0 + 4 * core, 2000);
    judge(device.scratch[40 + core] === original[0],
          $sformatf("%s: u_cpu%0d reloaded %08h from %08h, which holds %08h", what, core, device.scratch[40 + core],
                    ALONE_LINE, original[0]));
    judge(count_memory_writes() == sent, $sformatf("%s: %0d stores on mem_cs_n[0] by the end, expected %0d", what,
                                                  count_memory_writes(), sent));
    gpio_enable = 0;
  endtask

  task automatic test_queue_alone();
    queue_alone_attempt(0, 0, 1, HOLD_WORD);
    queue_alone_attempt(1, 2, 0, HOLD_WORD);
    queue_alone_attempt(0, 0, 0, HOLD_STORE);
  endtask

  // SPI frames around the release of rst_n

  task automatic assert_reset();
    #(period_ns * 0.37);
    rst_n = 0;
    mode_sel = 2;
    device.clear_io();
    clocks(6);
  endtask

  // A frame that started while rst_n was low must leave WDOG at 0, and the frame after the next
  // rise of spi_cs_n must be performed.
  task automatic expect_frame_ignored(input string what);
    logic [31:0] value;
    clocks(10);
    spi_write(REG_RELEASE, 32'h0000_0400);
    spi_read(REG_WDOG, value);
    judge(value == 0, $sformatf("%s: WDOG reads %08h, expected 0", what, value));
    spi_read(REG_RELEASE, value);
    judge(value == 32'h0000_0400,
          $sformatf("%s: RELEASE reads %08h after the next frame wrote 00000400", what, value));
    spi_write(REG_RELEASE, 0);
    spi_write(REG_WDOG, 0);
  endtask

  task automatic test_spi_reset();
    logic [31:0] unused;
    logic [31:0] value;
    string what;

    load_builtin("spin");

    what = "spi_reset, spi_cs_n low 10 ns before the release";
    $display("%s: write of WDOG with its first edge 10 ns after rst_n rises", what);
    assert_reset();
    fork
      spi.frame({1'b0, REG_WDOG}, SPI_RESET_DATA, 40, 10.0, unused);
      begin
        #(spi.lead_ns - 10.0);
        rst_n = 1;
        reset_cycle = cycle;
      end
    join
    expect_frame_ignored(what);

    what = "spi_reset, one spi_sck clock before the release";
    $display("%s: a 1 clocked in reset, then a write of WDOG after rst_n rises", what);
    assert_reset();
    fork
      spi.transfer({1'b1, 1'b0, REG_WDOG, SPI_RESET_DATA, 7'h0}, 41, 10.0, 0, unused);
      begin
        #(spi.lead_ns + spi.period_ns / 2 + 10.0);
        rst_n = 1;
        reset_cycle = cycle;
      end
    join
    expect_frame_ignored(what);

    what = "spi_reset, frame in the first cycle after the reset ends";
    $display("%s: write of WDOG", what);
    reset_chip(2'(2));
    spi_write(REG_WDOG, SPI_RESET_DATA);
    spi_read(REG_WDOG, value);
    judge(value == SPI_RESET_DATA, $sformatf("%s: WDOG reads %08h, expected %08h", what, value, SPI_RESET_DATA));
    spi_write(REG_WDOG, 0);
  endtask

  // between two tests of one run
  task automatic reset_between();
    #(period_ns * 0.37);
    rst_n = 0;
    device.release_hold();
    device.hold_armed = 0;
    device.hold_address = '1;
    device.clear_io();
    upset_spacing = 0;
    gpio_enable = 0;
    gpio_drive = 0;
    clocks(4);
  endtask

  // run

  // rst_n starts high for a few cycles so that the reset synchronizer leaves its zero
  // start value and its output falls with rst_n in a two-state simulator. +test may list
  // several tests separated by commas, which run in order with a reset between two.
  initial begin
    string tests;
    string names [$];
    int first;
    errors = 0;
    rst_n = 1;
    mode_sel = 0;
    scan_en = 0;
    test_mode = 0;
    gpio_enable = 0;
    gpio_drive = 0;
    reset_cycle = 0;
    tests = "workload";
    void'($value$plusargs("test=%s", tests));
    first = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(first, i - 1));
        first = i + 1;
      end
    end
    test_name = names[0];
    clocks(4);
    #(period_ns * 0.37);
    rst_n = 0;
    clocks(4);

    foreach (names[i]) begin
      test_name = names[i];
      case_name = test_name;
      void'($value$plusargs("case=%s", case_name));
      if (i > 0) reset_between();
      $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);
      case (test_name)
        "workload": test_workload();
        "program": test_program();
        "modes": test_modes();
        "inject": test_inject();
        "replay": test_replay();
        "spi": test_spi();
        "reset": test_reset();
        "gpio": test_gpio();
        "monitor": test_monitor();
        "disagree_clear": test_disagree_clear();
        "wdog_irq": test_wdog_irq();
        "replay_pair": test_replay_pair();
        "queue_pointer": test_queue_pointer();
        "queue_alone": test_queue_alone();
        "spi_reset": test_spi_reset();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      expect_register(REG_ID, '1, ID_VALUE, {"ID at the end of ", test_name});
    end
    finish_run();
  end

endmodule
