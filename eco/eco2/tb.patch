diff -ruN a/tb/kunming_tb.sv b/tb/kunming_tb.sv
--- a/tb/kunming_tb.sv
+++ b/tb/kunming_tb.sv
@@ -18,12 +18,15 @@
   localparam logic [6:0] REG_INJECT = 7'h0F;
   localparam logic [6:0] REG_CYCLE = 7'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B4D_0200;
+  localparam logic [31:0] ID_VALUE = 32'h4B4D_0201;
   localparam logic [31:0] SCRATCH = 32'h8000_1000;
   localparam logic [31:0] CONTROL_MONITOR = 32'h8;
 
   localparam int IRQ_UNCORRECTABLE = 3;
 
+  localparam int WDOG_TIMEOUT = 100;
+  localparam logic [31:0] WDOG_LINE = 32'h0000_10C0;
+
   localparam int INJECT_RETIRE = 0;
   localparam int INJECT_SHADOW = 1;
   localparam int INJECT_QUEUE = 2;
@@ -499,17 +502,17 @@
     $display("%s mode at cycle %0d", mode_names[mode], cycle);
   endtask
 
-  task automatic expect_irq(input logic [3:0] expected, input string what);
+  task automatic expect_irq(input logic [4:0] expected, input string what);
     logic [31:0] value;
     spi.read(REG_IRQ, value);
-    if (value[3:0] !== expected)
-      fail($sformatf("%s: IRQ %b, expected %b", what, value[3:0], expected));
-    if (fault_irq !== (value[3:0] != 0))
-      fail($sformatf("%s: fault_irq %b with IRQ %b", what, fault_irq, value[3:0]));
+    if (value !== {27'h0, expected})
+      fail($sformatf("%s: IRQ %08h, expected %b", what, value, expected));
+    if (fault_irq !== (value[4:0] != 0))
+      fail($sformatf("%s: fault_irq %b with IRQ %b", what, fault_irq, value[4:0]));
   endtask
 
-  task automatic clear_irq(input logic [3:0] bits);
-    spi.write(REG_IRQ, {28'h0, bits});
+  task automatic clear_irq(input logic [4:0] bits);
+    spi.write(REG_IRQ, {27'h0, bits});
   endtask
 
   task automatic read_disagreements(output int counts [3]);
@@ -590,7 +593,7 @@
     reset_chip(2'(mode));
     if (mode == 3) $display("DR-04: boot with mode_sel 3 in triple mode");
     wait_streams(mode == 3 ? 2 : mode, limit);
-    expect_irq(4'b0000, {name, " ", scenario});
+    expect_irq(5'b00000, {name, " ", scenario});
     check_expected(name, scenario);
   endtask
 
@@ -608,7 +611,7 @@
       $display("DR-04: boot with mode_sel %0d", mode);
       expect_register(REG_STATUS, 32'h0003_0003, {14'h0, 2'(mode), 14'h0, 2'(mode)}, "STATUS after boot");
       wait_streams(mode, limit);
-      expect_irq(4'b0000, "workload");
+      expect_irq(5'b00000, "workload");
       check_expected(case_name, mode_names[mode]);
 
       total = 0;
@@ -699,9 +702,9 @@
       wait_fetch_any(20000);
       spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (mode << 1));
       wait_mode(mode, 100000);
-      expect_irq(4'b0010, "mode change");
-      clear_irq(4'b0010);
-      expect_irq(4'b0000, "mode change cleared");
+      expect_irq(5'b00010, "mode change");
+      clear_irq(5'b00010);
+      expect_irq(5'b00000, "mode change cleared");
       gpio_drive[7:0] = 8'(phase);
     end
 
@@ -733,22 +736,22 @@
     gpio_drive = 16'h5A00;
     spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (2 << 1));
     wait_mode(2, 20000);
-    expect_irq(4'b0010, "join");
-    clear_irq(4'b0010);
+    expect_irq(5'b00010, "join");
+    clear_irq(5'b00010);
 
     $display("shadow word x15 upset before a resync");
     spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, 15, 6));
     spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 2));
     clocks(300);
-    expect_irq(4'b0001, "x15 upset and resync");
-    clear_irq(4'b0001);
+    expect_irq(5'b00001, "x15 upset and resync");
+    clear_irq(5'b00001);
 
     gpio_drive[0] = 1'b1;
     wait_write(SCRATCH + 4, 2000);
     if (device.scratch[1] !== 32'h0000_A500)
       fail($sformatf("group stored a5 = %08h, u_cpu0 read a500 before the join", device.scratch[1]));
     if (count_writes(SCRATCH) != 1) fail($sformatf("u_cpu0's pin reading was stored %0d times", count_writes(SCRATCH)));
-    expect_irq(4'b0000, "after the join");
+    expect_irq(5'b00000, "after the join");
     gpio_enable = 0;
   endtask
 
@@ -792,7 +795,7 @@
     for (int mode = 1; mode < 3; mode++) begin
       start_case(mode);
       wait_streams(mode, limit);
-      expect_irq(4'b0000, "fault-free run");
+      expect_irq(5'b00000, "fault-free run");
       check_expected(case_name, mode_names[mode]);
       reference[mode] = collect_writes();
     end
@@ -807,7 +810,7 @@
     if (later[1] != earlier[1] + 1) fail($sformatf("DISAGREE1 went from %0d to %0d", earlier[1], later[1]));
     spi_read(REG_STATUS, status);
     if (status[6:4] != 3'b111) fail($sformatf("DR-10: voting members %b after the resync", status[6:4]));
-    expect_irq(4'b0001, "triple resync");
+    expect_irq(5'b00001, "triple resync");
 
     $display("triple without majority: two cores hit on one instruction");
     start_case(2);
@@ -818,7 +821,7 @@
     finish_case(2, reference[2], "triple rollback", limit);
     read_disagreements(later);
     if (later[0] == 0 || later[1] == 0) fail("triple rollback was not counted for both cores");
-    expect_irq(4'b0001, "triple rollback");
+    expect_irq(5'b00001, "triple rollback");
 
     $display("review case 2: dual rollback restarts at the failing instruction");
     start_case(1);
@@ -826,7 +829,7 @@
     finish_case(1, reference[1], "dual rollback", limit);
     read_disagreements(later);
     if (later[0] + later[1] == 0) fail("dual rollback was not counted");
-    expect_irq(4'b0001, "dual rollback");
+    expect_irq(5'b00001, "dual rollback");
 
     // s0 (x8) holds the result pointer through the whole loop
     $display("DR-07: shadow word x8 upset before a rollback");
@@ -834,7 +837,7 @@
     spi_write(REG_INJECT, inject_word(INJECT_SHADOW, 0, 8, 5));
     spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 1));
     finish_case(1, reference[1], "shadow upset and rollback", limit);
-    expect_irq(4'b0001, "shadow upset and rollback");
+    expect_irq(5'b00001, "shadow upset and rollback");
 
     // DR-11: the bus write after a queue-head upset must be the fault-free one
     for (int mode = 1; mode < 3; mode++) begin
@@ -881,7 +884,7 @@
     spi_read(REG_STATUS, status);
     if (status[11] || status[6:4] != 3'b111)
       fail($sformatf("STATUS %08h after the resync, the group should vote with all three", status));
-    expect_irq(4'b0001, "store choice with one core excluded");
+    expect_irq(5'b00001, "store choice with one core excluded");
 
     // DR-06: the built-in program makes a3 = 0x4100 in the first instruction of line 0x40,
     // and the upset core would ask for line 0x4110
@@ -1053,7 +1056,7 @@
     read_disagreements(later);
     for (int core = 0; core < 3; core++)
       if (later[core] != earlier[core]) fail("DR-07: a core disagreed after the join loaded the shadow state");
-    expect_irq(4'b0010, "shadow upset and join");
+    expect_irq(5'b00010, "shadow upset and join");
 
     // An uncached load held in W keeps younger instructions in the pipeline, so the
     // injected bundle retires while the mode change waits for its checkpoint.
@@ -1071,7 +1074,7 @@
     wait_mode(1, 100000);
     read_disagreements(later);
     if (later[1] != 1) fail($sformatf("DR-12: DISAGREE1 is %0d", later[1]));
-    expect_irq(4'b0011, "DR-12");
+    expect_irq(5'b00011, "DR-12");
     wait_streams(1, limit);
     check_expected(case_name, mode_names[1]);
     if (device.fifo_reads != reads)
@@ -1093,7 +1096,7 @@
     wait_mode(0, 100000);
     read_disagreements(later);
     if (later[0] + later[1] == 0) fail("model case 5: the rollback was not counted");
-    expect_irq(4'b0011, "model case 5");
+    expect_irq(5'b00011, "model case 5");
     wait_streams(0, limit);
     check_expected(case_name, "override");
     if (device.fifo_reads != reads)
@@ -1111,7 +1114,7 @@
     spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 1, 0, 2));
     device.release_hold();
     check_replay(reads, 1, limit);
-    expect_irq(4'b0001, "shadow PC upset and rollback");
+    expect_irq(5'b00001, "shadow PC upset and rollback");
 
     $display("shadow double error stops the pair");
     load_case(case_name);
@@ -1128,9 +1131,9 @@
     if (device.done_mask[0]) fail("the pair finished after a double error in its shadow state");
     spi_read(REG_STATUS, status);
     if (!status[11]) fail($sformatf("STATUS %08h without group stopped after a shadow double error", status));
-    expect_irq(4'b1001, "shadow double error");
-    clear_irq(4'b1001);
-    expect_irq(4'b1000, "uncorrectable after a clear");
+    expect_irq(5'b01001, "shadow double error");
+    clear_irq(5'b01001);
+    expect_irq(5'b01000, "uncorrectable after a clear");
 
     $display("two shadow upsets of one word around the vote that writes it");
     test_shadow_vote();
@@ -1242,11 +1245,11 @@
       fail($sformatf("DISAGREE0..2 read %0d, %0d, %0d after a write of DISAGREE1", counts[0], counts[1], counts[2]));
 
     $display("W1C of IRQ");
-    expect_irq(4'b0001, "after the injection");
-    clear_irq(4'b0010);
-    expect_irq(4'b0001, "after clearing another bit");
-    clear_irq(4'b0001);
-    expect_irq(4'b0000, "after clearing");
+    expect_irq(5'b00001, "after the injection");
+    clear_irq(5'b00010);
+    expect_irq(5'b00001, "after clearing another bit");
+    clear_irq(5'b00001);
+    expect_irq(5'b00000, "after clearing");
 
     $display("DR-09: back-to-back reads of CYCLE at 15 MHz");
     spi.gap_ns = 2.0 * period_ns;
@@ -1453,6 +1456,7 @@
     clocks(200);
     spi_read(REG_STATUS, value);
     if (!value[13]) fail("STATUS.13 clear while wdog is high");
+    expect_irq(5'b10000, "wdog high during a long fill");
     if (!wdog) fail("wdog fell while no bundle was accepted");
     device.release_hold();
     timeout = 0;
@@ -1462,6 +1466,9 @@
     end
     if (wdog) fail("wdog stayed high after the fill ended");
     else $display("wdog fell %0d cycles after the hold ended", timeout);
+    expect_irq(5'b10000, "wdog fallen after the fill");
+    clear_irq(5'b10000);
+    expect_irq(5'b00000, "watchdog cleared");
     spi_write(REG_WDOG, 0);
 
     $display("GPIO program: pins, wdog after the last bundle, cores stopped by ebreak");
@@ -1482,11 +1489,13 @@
     else $display("wdog rose %0d cycles after the DONE store ended", timeout);
     if (gpio[7:0] !== 8'h5A) fail($sformatf("gpio[7:0] is %h, the program drives 5a", gpio[7:0]));
     check_expected(case_name, "triple");
-    expect_irq(4'b0100, "ebreak");
+    expect_irq(5'b10100, "ebreak and wdog");
     spi_read(REG_STATUS, value);
     if (value[10:8] != 3'b111) fail($sformatf("halted cores %b after ebreak", value[10:8]));
-    clear_irq(4'b0100);
-    expect_irq(4'b0000, "stopped cleared");
+    clear_irq(5'b00100);
+    expect_irq(5'b10000, "stopped cleared");
+    clear_irq(5'b10000);
+    expect_irq(5'b00000, "watchdog cleared");
     spi_write(REG_WDOG, 0);
     gpio_enable = 0;
 
@@ -1494,11 +1503,11 @@
     load_builtin("zero");
     reset_chip(2'(0));
     clocks(300);
-    expect_irq(4'b0100, "illegal instruction at 0");
+    expect_irq(5'b00100, "illegal instruction at 0");
     spi_read(REG_STATUS, value);
     if (value[10:8] != 3'b111) fail($sformatf("halted cores %b after an illegal instruction", value[10:8]));
-    clear_irq(4'b0100);
-    expect_irq(4'b0000, "stopped cleared");
+    clear_irq(5'b00100);
+    expect_irq(5'b00000, "stopped cleared");
     clocks(100);
     if (fault_irq) fail("fault_irq high after IRQ was cleared");
 
@@ -1507,30 +1516,30 @@
     reset_chip(2'(0));
     for (int hart = 0; hart < 3; hart++) wait_write(SCRATCH + 32'h50 + 4 * hart, 2000);
     clocks(100);
-    expect_irq(4'b0100, "unknown CSR");
+    expect_irq(5'b00100, "unknown CSR");
     spi_read(REG_STATUS, value);
     if (value[10:8] != 3'b111) fail($sformatf("halted cores %b after an unknown CSR", value[10:8]));
     for (int hart = 0; hart < 3; hart++) begin
       if (device.scratch[20 + hart] !== 0) fail($sformatf("hart %0d read cycleh %08h", hart, device.scratch[20 + hart]));
       if (count_writes(SCRATCH + 32'h60 + 4 * hart) != 0) fail($sformatf("hart %0d went on after an unknown CSR", hart));
     end
-    clear_irq(4'b0100);
+    clear_irq(5'b00100);
 
     $display("fault_irq: disagreement and mode change");
     load_builtin("spin");
     reset_chip(2'(2));
     clocks(300);
-    expect_irq(4'b0000, "spin");
+    expect_irq(5'b00000, "spin");
     spi_write(REG_INJECT, inject_word(INJECT_RETIRE, 0, 0, 0));
     clocks(200);
-    expect_irq(4'b0001, "disagreement");
-    clear_irq(4'b0001);
-    expect_irq(4'b0000, "disagreement cleared");
+    expect_irq(5'b00001, "disagreement");
+    clear_irq(5'b00001);
+    expect_irq(5'b00000, "disagreement cleared");
     spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (1 << 1));
     wait_mode(1, 20000);
-    expect_irq(4'b0010, "mode change");
-    clear_irq(4'b0010);
-    expect_irq(4'b0000, "mode change cleared");
+    expect_irq(5'b00010, "mode change");
+    clear_irq(5'b00010);
+    expect_irq(5'b00000, "mode change cleared");
   endtask
 
   // upset pulses of 3 cycles at a given spacing
@@ -1570,8 +1579,8 @@
     $display("no events: independent");
     wait_mode(0, 1100000, 20000);
     expect_events(0, 0, "quiet window");
-    expect_irq(4'b0010, "monitor mode change");
-    clear_irq(4'b0010);
+    expect_irq(5'b00010, "monitor mode change");
+    clear_irq(5'b00010);
 
     $display("upset_in every 250 cycles: dual");
     upset_spacing = 250;
@@ -1679,14 +1688,14 @@
     if (device.started == started) fail("walk made no bus transaction after the clear");
   endtask
 
-  // A W1C of IRQ.0 started 1 ns after a clk edge makes fault_irq fall at the edge where the
-  // write takes effect, counted from that clk edge.
-  task automatic write_latency(output int latency);
+  // A W1C of the only set IRQ bits started 1 ns after a clk edge makes fault_irq fall at the edge
+  // where the write takes effect, counted from that clk edge.
+  task automatic write_latency(input logic [4:0] bits, output int latency);
     @(posedge clk);
     #1;
     latency = 0;
     fork
-      clear_irq(4'b0001);
+      clear_irq(bits);
       begin
         do begin
           @(posedge clk);
@@ -1695,7 +1704,7 @@
         end while (fault_irq && latency < 2000);
       end
     join
-    if (fault_irq) fail("fault_irq did not fall after IRQ.0 was cleared");
+    if (fault_irq) fail($sformatf("fault_irq did not fall after IRQ %b was cleared", bits));
   endtask
 
   // An injection into u_cpu1 waits in the held first load of walk. Edges are counted from a clk
@@ -1770,7 +1779,7 @@
     $display("clear of DISAGREE1 at the edge of a disagreement");
     same_edge_attempt(300, 0, 0, REG_IRQ, rise_edge, value);
     settle = rise_edge - 300;
-    write_latency(latency);
+    write_latency(5'b00001, latency);
     $display("same edge: fault_irq rises %0d edges after the release, a write takes effect %0d edges after its frame starts",
              settle, latency);
 
@@ -1786,7 +1795,7 @@
       frame_edge = release_edge + settle - latency - offset;
       same_edge_attempt(release_edge, frame_edge, 1, REG_IRQ, irq_rise_edge, irq);
       same_edge_attempt(release_edge, frame_edge, 1, REG_DISAGREE0 + 7'd1, rise_edge, value);
-      write_latency(attempt_latency);
+      write_latency(5'b00001, attempt_latency);
       write_edge = frame_edge + attempt_latency;
       kept = rise_edge >= write_edge;
       counted = rise_edge + 1 >= write_edge;
@@ -1849,7 +1858,7 @@
     expected = '{1, 2, 3};
     expect_disagreements(expected, "before the clears");
     foreach (others[i]) spi_read(others[i], snapshot[i]);
-    if (snapshot[1][3:0] !== 4'b0001) fail($sformatf("IRQ %08h before the clears", snapshot[1]));
+    if (snapshot[1][4:0] !== 5'b00001) fail($sformatf("IRQ %08h before the clears", snapshot[1]));
     if (snapshot[6] < 7) fail($sformatf("EVENTS %0d before the clears", snapshot[6]));
     $display("before the clears: IRQ %08h, EVENTS %0d, LAST_EVENTS %0d", snapshot[1], snapshot[6], snapshot[7]);
 
@@ -1951,11 +1960,308 @@
     end
   endtask
 
+  // watchdog interrupt
+
+  // Cycle numbers are those of the first clk edge after which the pin reads high (rise, set) or,
+  // once fault_irq has risen, low again (fall), and -1 where nothing was seen. The watch ends 40
+  // edges after the rise of wdog.
+  task automatic watch_wdog(input int limit, output longint rise, output longint set, output longint fall);
+    int edges;
+    rise = -1;
+    set = -1;
+    fall = -1;
+    edges = 0;
+    while (edges < limit && !(rise >= 0 && cycle > rise + 40)) begin
+      @(posedge clk);
+      #1;
+      edges++;
+      if (wdog && rise < 0) rise = cycle;
+      if (fault_irq && set < 0) set = cycle;
+      if (!fault_irq && set >= 0 && fall < 0) fall = cycle;
+    end
+  endtask
+
+  task automatic wait_wdog_fall(input string what);
+    int timeout;
+    timeout = 0;
+    while (wdog && timeout < 300) begin
+      @(posedge clk);
+      timeout++;
+    end
+    if (wdog) fail($sformatf("wdog stayed high %s", what));
+  endtask
+
+  task automatic expect_wdog_set(input longint rise, input longint set, input longint fall, input string what);
+    if (rise < 0) fail($sformatf("%s: wdog did not rise during a held fill", what));
+    else if (set != rise + 1)
+      fail($sformatf("%s: fault_irq rose at cycle %0d, wdog at %0d, expected one cycle later", what, set, rise));
+    else if (fall >= 0) fail($sformatf("%s: fault_irq fell at cycle %0d without a clear", what, fall));
+    else $display("%s: wdog rose at cycle %0d and fault_irq one cycle later", what, rise);
+  endtask
+
+  task automatic wdog_rise_and_clear();
+    longint rise;
+    longint set;
+    longint fall;
+    logic [31:0] status;
+
+    $display("IRQ.4 set by a rise of wdog during a held fill");
+    load_builtin("walk");
+    reset_chip(2'(2));
+    spi_write(REG_WDOG, WDOG_TIMEOUT);
+    clocks(2000);
+    if (wdog !== 1'b0) fail("wdog high while walk runs");
+    expect_irq(5'b00000, "walk before the hold");
+    device.arm_hold(HOLD_LINE);
+    watch_wdog(3000, rise, set, fall);
+    expect_wdog_set(rise, set, fall, "first rise");
+    if (!device.holding) fail("wdog rose without a held fill");
+    expect_irq(5'b10000, "wdog risen");
+    spi_read(REG_STATUS, status);
+    if (!status[13]) fail("STATUS.13 clear while wdog is high");
+    clocks(200);
+    expect_irq(5'b10000, "wdog high for 200 cycles");
+    device.release_hold();
+    wait_wdog_fall("after the held fill");
+    expect_irq(5'b10000, "wdog fallen");
+    clear_irq(5'b10000);
+    expect_irq(5'b00000, "IRQ.4 cleared");
+
+    $display("IRQ.4 cleared with wdog high, then set by the next rise");
+    device.arm_hold(HOLD_LINE);
+    watch_wdog(3000, rise, set, fall);
+    expect_wdog_set(rise, set, fall, "second rise");
+    expect_irq(5'b10000, "second rise");
+    clear_irq(5'b10000);
+    for (int i = 0; i < 300 && !fault_irq; i++) begin
+      @(posedge clk);
+      #1;
+    end
+    if (fault_irq) fail("fault_irq rose again while wdog stayed high");
+    if (!wdog) fail("wdog fell while the fill is held");
+    expect_irq(5'b00000, "IRQ.4 cleared with wdog high");
+    device.release_hold();
+    wait_wdog_fall("after the second held fill");
+    expect_irq(5'b00000, "wdog fallen after the clear");
+    spi_write(REG_WDOG, 0);
+  endtask
+
+  // 0xFFFF_FFEE writes 0 to bits 4 and 0 and 1 to every other bit, bit 3 included.
+  task automatic wdog_other_bits();
+    longint rise;
+    longint set;
+    longint fall;
+
+    $display("IRQ.4 beside the disagreement and mode change bits");
+    load_builtin("walk");
+    reset_chip(2'(2));
+    wait_transactions(4, 5000);
+    inject_retire(1);
+    clocks(300);
+    spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (1 << 1));
+    wait_mode(1, 20000);
+    expect_irq(5'b00011, "disagreement and mode change");
+    spi_write(REG_WDOG, WDOG_TIMEOUT);
+    clocks(1000);
+    if (wdog !== 1'b0) fail("wdog high while walk runs in dual mode");
+    device.arm_hold(HOLD_LINE);
+    watch_wdog(3000, rise, set, fall);
+    if (rise < 0) fail("wdog did not rise during a held fill in dual mode");
+    expect_irq(5'b10011, "wdog beside two other bits");
+    spi_write(REG_IRQ, 32'h0000_0000);
+    expect_irq(5'b10011, "after a write of 0");
+    spi_write(REG_IRQ, 32'hFFFF_FFEE);
+    expect_irq(5'b10001, "after a write of 0 to bits 4 and 0 and 1 elsewhere");
+    spi_write(REG_IRQ, 32'h0000_0010);
+    expect_irq(5'b00001, "after a clear of bit 4 alone");
+    device.release_hold();
+    wait_wdog_fall("after the held fill");
+    expect_irq(5'b00001, "wdog fallen");
+    clear_irq(5'b00001);
+    expect_irq(5'b00000, "all bits cleared");
+  endtask
+
+  // The fill of WDOG_LINE is held, so wdog rises at the same cycle after the reset in every
+  // attempt. A W1C of IRQ.4 starts 1 ns after the clk edge frame_edge, counted from the reset.
+  task automatic wdog_edge_attempt(input int frame_edge, input bit write, output longint rise, output longint set,
+                                   output longint fall, output logic [31:0] irq);
+    load_builtin("walk");
+    device.hold_address = WDOG_LINE;
+    device.arm_hold(HOLD_LINE);
+    reset_chip(2'(2));
+    spi_write(REG_WDOG, WDOG_TIMEOUT);
+    if (write && frame_edge <= int'(cycle - reset_cycle)) fail($sformatf("frame edge %0d has passed", frame_edge));
+    fork
+      begin
+        if (write) begin
+          clocks(frame_edge - int'(cycle - reset_cycle));
+          #1;
+          clear_irq(5'b10000);
+        end
+      end
+      watch_wdog(5000, rise, set, fall);
+    join
+    device.hold_address = '1;
+    if (!device.holding) fail($sformatf("the fill of %08h was not held", WDOG_LINE));
+    spi_read(REG_IRQ, irq);
+  endtask
+
+  // The set of IRQ.4 is the edge after the rise of wdog, where fault_irq rises, and the clear is
+  // at the frame start plus the latency measured from a clear of IRQ.4. A clear at the set's edge
+  // or before it keeps the bit, one after it clears the bit and makes fault_irq fall there.
+  task automatic wdog_same_edge();
+    longint rise;
+    longint set;
+    longint fall;
+    logic [31:0] irq;
+    int set_edge;
+    int rise_edge;
+    int fault_edge;
+    int fall_edge;
+    int latency;
+
+    $display("clear of IRQ.4 at the edge of a rise of wdog");
+    wdog_edge_attempt(0, 0, rise, set, fall, irq);
+    if (rise < 0 || set != rise + 1 || irq !== 32'h10) begin
+      fail($sformatf("no rise of wdog with IRQ.4 set to step against (wdog at cycle %0d, fault_irq at %0d, IRQ %08h)",
+                     rise, set, irq));
+      return;
+    end
+    set_edge = int'(set - reset_cycle);
+    write_latency(5'b10000, latency);
+    if (fault_irq) return;
+    $display("same edge: IRQ.4 set at edge %0d after the reset, a write takes effect %0d edges after its frame starts",
+             set_edge, latency);
+
+    for (int offset = -3; offset <= 3; offset++) begin
+      int frame_edge;
+      int write_edge;
+      int attempt_latency;
+      bit kept;
+      write_edge = set_edge + offset;
+      frame_edge = write_edge - latency;
+      kept = write_edge <= set_edge;
+      wdog_edge_attempt(frame_edge, 1, rise, set, fall, irq);
+      rise_edge = rise < 0 ? -1 : int'(rise - reset_cycle);
+      fault_edge = set < 0 ? -1 : int'(set - reset_cycle);
+      fall_edge = fall < 0 ? -1 : int'(fall - reset_cycle);
+      $display("same edge: wdog rises at edge %0d, clear at edge %0d (offset %0d), IRQ reads %08h", rise_edge,
+               write_edge, offset, irq);
+      if (rise_edge != set_edge - 1 || fault_edge != set_edge)
+        fail($sformatf("offset %0d: wdog rose at edge %0d and fault_irq at %0d, at %0d and %0d without a write",
+                       offset, rise_edge, fault_edge, set_edge - 1, set_edge));
+      if (irq !== {27'h0, kept, 4'h0})
+        fail($sformatf("clear of IRQ.4 %0d edges after its set: IRQ reads %08h", offset, irq));
+      if (kept && fall_edge >= 0) fail($sformatf("offset %0d: fault_irq fell at edge %0d", offset, fall_edge));
+      if (!kept && fall_edge != write_edge)
+        fail($sformatf("offset %0d: fault_irq fell at edge %0d, the clear takes effect at %0d", offset, fall_edge,
+                       write_edge));
+      if (irq[4]) begin
+        write_latency(5'b10000, attempt_latency);
+        if (attempt_latency != latency)
+          fail($sformatf("offset %0d: write latency %0d, %0d in the first attempt", offset, attempt_latency, latency));
+      end
+    end
+  endtask
+
+  // rst_n falls while a bus transaction runs, and the first frame after the reset starts in the
+  // first cycle after it ends
+  task automatic reset_in_traffic(input string what);
+    while (device.phase == device.IDLE) #1;
+    #(period_ns * 0.6);
+    rst_n = 0;
+    #1;
+    if (fault_irq !== 1'b0) fail($sformatf("%s: fault_irq high 1 ns after rst_n fell", what));
+    clocks(4);
+    if (fault_irq !== 1'b0 || wdog !== 1'b0)
+      fail($sformatf("%s: fault_irq %b and wdog %b in reset", what, fault_irq, wdog));
+    #(period_ns * 0.3);
+    rst_n = 1;
+    reset_cycle = cycle;
+    @(posedge clk);
+    @(posedge clk);
+    #1;
+    expect_register(REG_IRQ, '1, 0, {"IRQ in the first frame after a reset in ", what});
+    if (fault_irq) fail($sformatf("%s: fault_irq high after reset", what));
+    expect_register(REG_ID, '1, ID_VALUE, {"ID after a reset in ", what});
+    expect_register(REG_WDOG, '1, 0, {"WDOG after a reset in ", what});
+  endtask
+
+  task automatic wdog_reset();
+    longint rise;
+    longint set;
+    longint fall;
+
+    $display("reset in a held fill with wdog high and IRQ.4 set");
+    load_builtin("walk");
+    reset_chip(2'(2));
+    spi_write(REG_WDOG, WDOG_TIMEOUT);
+    device.arm_hold(HOLD_LINE);
+    watch_wdog(3000, rise, set, fall);
+    expect_wdog_set(rise, set, fall, "rise before the reset");
+    expect_irq(5'b10000, "wdog high in a held fill");
+    if (!wdog || !device.holding) fail("the fill was released before the reset");
+    reset_in_traffic("a held fill");
+
+    $display("reset in walk traffic with IRQ.4 set");
+    spi_write(REG_WDOG, WDOG_TIMEOUT);
+    device.arm_hold(HOLD_LINE);
+    watch_wdog(3000, rise, set, fall);
+    expect_wdog_set(rise, set, fall, "first rise after the reset");
+    device.release_hold();
+    wait_wdog_fall("after the held fill");
+    wait_transactions(2, 2000);
+    expect_irq(5'b10000, "walk running again");
+    reset_in_traffic("walk traffic");
+    wait_transactions(2, 2000);
+    clocks(1000);
+    expect_irq(5'b00000, "walk after reset");
+  endtask
+
+  task automatic test_wdog_irq();
+    string parts;
+    parts = "1234";
+    void'($value$plusargs("wdog_parts=%s", parts));
+    for (int i = 0; i < parts.len(); i++) begin
+      int earlier_errors;
+      longint start;
+      earlier_errors = all_errors();
+      start = cycle;
+      case (parts[i])
+        "1": wdog_rise_and_clear();
+        "2": wdog_other_bits();
+        "3": wdog_same_edge();
+        "4": wdog_reset();
+        default: fail($sformatf("unknown part %s", parts.substr(i, i)));
+      endcase
+      $display("wdog_irq part %s: %0d errors in %0d cycles", parts.substr(i, i), all_errors() - earlier_errors,
+               cycle - start);
+    end
+  endtask
+
+  // between two tests of one run
+  task automatic reset_between();
+    #(period_ns * 0.37);
+    rst_n = 0;
+    device.release_hold();
+    device.hold_armed = 0;
+    device.hold_address = '1;
+    device.clear_io();
+    upset_spacing = 0;
+    gpio_enable = 0;
+    gpio_drive = 0;
+    clocks(4);
+  endtask
+
   // run
 
   // rst_n starts high for a few cycles so that the reset synchronizer leaves its zero
-  // start value and its output falls with rst_n in a two-state simulator
+  // start value and its output falls with rst_n in a two-state simulator. +test may list
+  // several tests separated by commas, which run in order with a reset between two.
   initial begin
+    string tests;
+    string names [$];
+    int first;
     errors = 0;
     rst_n = 1;
     mode_sel = 0;
@@ -1964,29 +2270,43 @@
     gpio_enable = 0;
     gpio_drive = 0;
     reset_cycle = 0;
-    test_name = "workload";
-    void'($value$plusargs("test=%s", test_name));
-    case_name = test_name;
-    void'($value$plusargs("case=%s", case_name));
-    $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);
+    tests = "workload";
+    void'($value$plusargs("test=%s", tests));
+    first = 0;
+    for (int i = 0; i <= tests.len(); i++) begin
+      if (i == tests.len() || tests[i] == ",") begin
+        names.push_back(tests.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+    test_name = names[0];
     clocks(4);
     #(period_ns * 0.37);
     rst_n = 0;
     clocks(4);
 
-    case (test_name)
-      "workload": test_workload();
-      "program": test_program();
-      "modes": test_modes();
-      "inject": test_inject();
-      "replay": test_replay();
-      "spi": test_spi();
-      "reset": test_reset();
-      "gpio": test_gpio();
-      "monitor": test_monitor();
-      "disagree_clear": test_disagree_clear();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (names[i]) begin
+      test_name = names[i];
+      case_name = test_name;
+      void'($value$plusargs("case=%s", case_name));
+      if (i > 0) reset_between();
+      $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);
+      case (test_name)
+        "workload": test_workload();
+        "program": test_program();
+        "modes": test_modes();
+        "inject": test_inject();
+        "replay": test_replay();
+        "spi": test_spi();
+        "reset": test_reset();
+        "gpio": test_gpio();
+        "monitor": test_monitor();
+        "disagree_clear": test_disagree_clear();
+        "wdog_irq": test_wdog_irq();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      expect_register(REG_ID, '1, ID_VALUE, {"ID at the end of ", test_name});
+    end
     finish_run();
   end
 
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -7,6 +7,6 @@
 +test=spi
 +test=reset +case=reset
 +test=program +case=hazards +modes=12 +long_wait=150 +long_every=4 +wait_first=1 +wait_each=1 +stream_limit=300000
-+test=gpio +case=gpio
++test=gpio,wdog_irq +case=gpio
 +test=monitor +limit_us=12000
 +test=disagree_clear +limit_us=4000
