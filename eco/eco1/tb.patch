diff -ruN a/tb/kunming_tb.sv b/tb/kunming_tb.sv
--- a/tb/kunming_tb.sv
+++ b/tb/kunming_tb.sv
@@ -1136,11 +1136,11 @@
     logic [31:0] previous;
     logic [31:0] unused;
     int counts [3];
-    logic [6:0] read_only [8];
+    logic [6:0] read_only [7];
     real frame_ns;
     int expected_step;
 
-    read_only = '{REG_ID, REG_STATUS, REG_EVENTS, REG_LAST_EVENTS, REG_DISAGREE0, REG_CYCLE, 7'h11, 7'h7F};
+    read_only = '{REG_ID, REG_STATUS, REG_EVENTS, REG_LAST_EVENTS, REG_CYCLE, 7'h11, 7'h7F};
 
     $display("DR-08: frame sent while rst_n is low is ignored");
     load_builtin("spin");
@@ -1197,11 +1197,12 @@
 
     // read only
     foreach (read_only[i]) spi_write(read_only[i], 32'hFFFF_FFFF);
+    spi_write(REG_DISAGREE0, 32'hFFFF_FFFF);
     expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
     expect_register(REG_STATUS, 32'h0003_0F0B, 32'h0002_0002, "STATUS after a write");
     expect_register(REG_EVENTS, '1, 0, "EVENTS after a write");
     expect_register(REG_LAST_EVENTS, '1, 0, "LAST_EVENTS after a write");
-    expect_register(REG_DISAGREE0, '1, 0, "DISAGREE0 after a write");
+    expect_register(REG_DISAGREE0, '1, 0, "DISAGREE0 after a write of ones");
     expect_register(7'h11, '1, 0, "address 0x11 after a write");
     expect_register(7'h7F, '1, 0, "address 0x7F after a write");
     expect_register(REG_IRQ, '1, 0, "IRQ after the writes");
@@ -1228,6 +1229,12 @@
     spi_read(REG_STATUS, value);
     if (value[6:4] != 3'b111) fail($sformatf("DR-10: voting members %b after the resync", value[6:4]));
 
+    $display("DISAGREE1 cleared by a write");
+    spi_write(REG_DISAGREE0 + 7'd1, 32'hFFFF_FFFF);
+    read_disagreements(counts);
+    if (counts[0] != 0 || counts[1] != 0 || counts[2] != 0)
+      fail($sformatf("DISAGREE0..2 read %0d, %0d, %0d after a write of DISAGREE1", counts[0], counts[1], counts[2]));
+
     $display("W1C of IRQ");
     expect_irq(4'b0001, "after the injection");
     clear_irq(4'b0010);
@@ -1598,6 +1605,346 @@
     upset_spacing = 0;
   endtask
 
+  // disagreement counters cleared by a write
+
+  task automatic inject_retire(input int core);
+    spi_write(REG_INJECT, inject_word(INJECT_RETIRE, core, 0, 2));
+  endtask
+
+  // An expected count of -1 is not checked. The last injection may still wait for its core's
+  // next retiring instruction, which can sit behind a line read, so the counters are read 300
+  // cycles later.
+  task automatic expect_disagreements(input int expected [3], input string what);
+    logic [31:0] value;
+    clocks(300);
+    for (int core = 0; core < 3; core++) begin
+      spi_read(REG_DISAGREE0 + 7'(core), value);
+      if (expected[core] >= 0 && value !== 32'(expected[core]))
+        fail($sformatf("%s: DISAGREE%0d reads %0d, expected %0d", what, core, value, expected[core]));
+    end
+  endtask
+
+  // The counter is raised in triple mode, where every core can disagree, and cleared after the
+  // change to the mode under test while walk keeps the bus busy.
+  task automatic clear_in_traffic(input int mode, input int core, input logic [31:0] data);
+    int expected [3];
+    int started;
+    logic [31:0] status;
+
+    $display("clear of DISAGREE%0d in %s mode with walk running", core, mode_names[mode]);
+    load_builtin("walk");
+    reset_chip(2'(2));
+    wait_transactions(4, 5000);
+    expected = '{0, 0, 0};
+    inject_retire(core);
+    inject_retire(core);
+    expected[core] = 2;
+    expect_disagreements(expected, "two disagreements in triple mode");
+    if (mode != 2) begin
+      spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (mode << 1));
+      wait_mode(mode, 20000);
+      expect_disagreements(expected, {"after the change to ", mode_names[mode]});
+    end
+
+    started = device.started;
+    spi_write(REG_DISAGREE0 + 7'(core), data);
+    if (device.started == started) fail("no bus transaction started during the clear");
+    expected[core] = 0;
+    expect_disagreements(expected, {"after the clear in ", mode_names[mode], " mode"});
+    spi_read(REG_STATUS, status);
+    if (status[1:0] != 2'(mode) || status[11])
+      fail($sformatf("STATUS %08h after the clear in %s mode", status, mode_names[mode]));
+
+    // retire injections are dropped outside a lockstep group
+    if (mode == 0) begin
+      inject_retire(core);
+      clocks(100);
+      expect_disagreements(expected, "after an injection in independent mode");
+      spi_write(REG_CONTROL, CONTROL_MONITOR | 1 | (2 << 1));
+      wait_mode(2, 20000);
+    end
+
+    // a mismatch of the pair may be counted for both members
+    started = device.started;
+    inject_retire(core);
+    expected[core] = 1;
+    if (mode == 1) expected[1 - core] = -1;
+    expect_disagreements(expected, {"one disagreement after the clear in ", mode_names[mode], " mode"});
+    if (device.started == started) fail("walk made no bus transaction after the clear");
+  endtask
+
+  // A W1C of IRQ.0 started 1 ns after a clk edge makes fault_irq fall at the edge where the
+  // write takes effect, counted from that clk edge.
+  task automatic write_latency(output int latency);
+    @(posedge clk);
+    #1;
+    latency = 0;
+    fork
+      clear_irq(4'b0001);
+      begin
+        do begin
+          @(posedge clk);
+          latency++;
+          #1;
+        end while (fault_irq && latency < 2000);
+      end
+    join
+    if (fault_irq) fail("fault_irq did not fall after IRQ.0 was cleared");
+  endtask
+
+  // An injection into u_cpu1 waits in the held first load of walk. Edges are counted from a clk
+  // edge at which mem_clk rises. The hold is released 1 ns after release_edge, a multiple of 3,
+  // so the device always drops mem_wait at the same mem_clk edge after it. A clear of address
+  // (DISAGREE1, or IRQ.0 by W1C) starts 1 ns after frame_edge, like the frames of write_latency.
+  task automatic same_edge_attempt(input int release_edge, input int frame_edge, input bit write,
+                                   input logic [6:0] address, output int rise_edge,
+                                   output logic [31:0] value);
+    load_builtin("walk");
+    device.hold_address = 32'h1000;
+    device.arm_hold(HOLD_LINE);
+    reset_chip(2'(2));
+    wait_holding("the first load of walk", 5000);
+    device.hold_address = '1;
+    clocks(30);
+    inject_retire(1);
+    clocks(30);
+    if (fault_irq) fail("fault_irq high before the held load was released");
+
+    @(posedge mem_clk);
+    if (clk !== 1'b1) fail("mem_clk rose away from a rising clk edge");
+    rise_edge = -1;
+    fork
+      begin
+        if (write) begin
+          clocks(frame_edge);
+          #1;
+          spi_write(address, 32'h0000_0001);
+        end
+      end
+      begin
+        clocks(release_edge);
+        #1;
+        device.release_hold();
+      end
+      begin
+        int edges;
+        edges = 0;
+        while (rise_edge < 0 && edges < 3000) begin
+          @(posedge clk);
+          edges++;
+          #1;
+          if (fault_irq) rise_edge = edges;
+        end
+      end
+    join
+    if (rise_edge < 0) fail("no disagreement after the held load was released");
+    spi_read(address, value);
+  endtask
+
+  // The edge of the disagreement is where fault_irq rises, and the edge of a write is its frame
+  // start plus the latency measured from a clear of IRQ.0. Offsets of single cycles come from the
+  // frame start, since the release moves in steps of 3. Each offset is run twice, clearing IRQ.0
+  // and clearing DISAGREE1. Each follows the rule of IRQ at the edge where it takes the
+  // disagreement: a disagreement taken before the clear is cleared, one taken at the same edge or
+  // later is kept. The counter takes it one edge after IRQ.0 does. Where the counter takes it at
+  // the edge of the clear, DISAGREE0 is cleared in a third run instead. Only core 1 disagrees, so
+  // DISAGREE0 must stay at 0 while DISAGREE1 counts.
+  task automatic test_same_edge();
+    int latency;
+    int settle;
+    int rise_edge;
+    int irq_rise_edge;
+    int hits;
+    int other_rise_edge;
+    logic [31:0] value;
+    logic [31:0] irq;
+    logic [31:0] disagree0;
+    logic [31:0] disagree1;
+
+    $display("clear of DISAGREE1 at the edge of a disagreement");
+    same_edge_attempt(300, 0, 0, REG_IRQ, rise_edge, value);
+    settle = rise_edge - 300;
+    write_latency(latency);
+    $display("same edge: fault_irq rises %0d edges after the release, a write takes effect %0d edges after its frame starts",
+             settle, latency);
+
+    hits = 0;
+    for (int offset = -3; offset <= 3; offset++) begin
+      int release_edge;
+      int frame_edge;
+      int write_edge;
+      int attempt_latency;
+      bit kept;
+      bit counted;
+      release_edge = 3 * ((latency + offset - settle + 12) / 3 + 1);
+      frame_edge = release_edge + settle - latency - offset;
+      same_edge_attempt(release_edge, frame_edge, 1, REG_IRQ, irq_rise_edge, irq);
+      same_edge_attempt(release_edge, frame_edge, 1, REG_DISAGREE0 + 7'd1, rise_edge, value);
+      write_latency(attempt_latency);
+      write_edge = frame_edge + attempt_latency;
+      kept = rise_edge >= write_edge;
+      counted = rise_edge + 1 >= write_edge;
+      $display("same edge: disagreement at edge %0d, clear at edge %0d (offset %0d), IRQ.0 reads %0d, DISAGREE1 reads %0d",
+               rise_edge, write_edge, rise_edge - write_edge, irq[0], value);
+      if (irq_rise_edge != rise_edge || attempt_latency != latency)
+        fail($sformatf("offset %0d: the attempts disagree on the edges (%0d and %0d, latency %0d and %0d)", offset,
+                       irq_rise_edge, rise_edge, latency, attempt_latency));
+      if (irq[0] !== kept)
+        fail($sformatf("disagreement %0d edges after a clear of IRQ.0: IRQ.0 reads %0d", rise_edge - write_edge,
+                       irq[0]));
+      if (value !== 32'(counted))
+        fail($sformatf("disagreement %0d edges after the clear: DISAGREE1 reads %0d, IRQ.0 at the same edges %0d",
+                       rise_edge - write_edge, value, irq[0]));
+
+      // clear of the other core
+      if (rise_edge + 1 == write_edge) begin
+        hits++;
+        same_edge_attempt(release_edge, frame_edge, 1, REG_DISAGREE0, other_rise_edge, disagree0);
+        spi_read(REG_DISAGREE0 + 7'd1, disagree1);
+        $display("same edge: core 1 disagrees at edge %0d, DISAGREE0 cleared at edge %0d, DISAGREE0 reads %0d, DISAGREE1 reads %0d",
+                 other_rise_edge, write_edge, disagree0, disagree1);
+        if (other_rise_edge != rise_edge)
+          fail($sformatf("the disagreement moved from edge %0d to %0d with the clear of DISAGREE0", rise_edge,
+                         other_rise_edge));
+        if (disagree0 !== 0 || disagree1 !== 1)
+          fail($sformatf("clear of DISAGREE0 beside a disagreement of core 1: DISAGREE0 reads %0d, DISAGREE1 %0d",
+                         disagree0, disagree1));
+      end
+    end
+    if (hits == 0) fail("no disagreement fell on the edge of the clear");
+  endtask
+
+  // EVENTS stays put because the first window after reset lasts 2^20 cycles, which leaves
+  // LAST_EVENTS at 0 in this run.
+  task automatic clear_one_counter();
+    int expected [3];
+    int order [3];
+    logic [6:0] others [8];
+    logic [31:0] snapshot [8];
+    logic [31:0] value;
+
+    $display("clear of one counter with the other registers unchanged");
+    order = '{1, 0, 2};
+    others = '{REG_CONTROL, REG_IRQ, REG_WINDOW, REG_THRESH0, REG_THRESH1, REG_THRESH2, REG_EVENTS,
+               REG_LAST_EVENTS};
+    load_builtin("walk");
+    reset_chip(2'(2));
+    wait_transactions(4, 5000);
+    spi_write(REG_WINDOW, 32'h0001_2345);
+    spi_write(REG_THRESH0, 2);
+    spi_write(REG_THRESH1, 5);
+    spi_write(REG_THRESH2, 17);
+    for (int core = 0; core < 3; core++)
+      for (int i = 0; i <= core; i++) inject_retire(core);
+    upset_spacing = 50;
+    clocks(400);
+    upset_spacing = 0;
+    clocks(100);
+    expected = '{1, 2, 3};
+    expect_disagreements(expected, "before the clears");
+    foreach (others[i]) spi_read(others[i], snapshot[i]);
+    if (snapshot[1][3:0] !== 4'b0001) fail($sformatf("IRQ %08h before the clears", snapshot[1]));
+    if (snapshot[6] < 7) fail($sformatf("EVENTS %0d before the clears", snapshot[6]));
+    $display("before the clears: IRQ %08h, EVENTS %0d, LAST_EVENTS %0d", snapshot[1], snapshot[6], snapshot[7]);
+
+    foreach (order[i]) begin
+      spi_write(REG_DISAGREE0 + 7'(order[i]), 32'hFFFF_FFFF << (8 * i));
+      expected[order[i]] = 0;
+      expect_disagreements(expected, $sformatf("after the clear of DISAGREE%0d", order[i]));
+      foreach (others[j]) begin
+        spi_read(others[j], value);
+        if (value !== snapshot[j])
+          fail($sformatf("register %02h reads %08h after the clear of DISAGREE%0d, %08h before", others[j],
+                         value, order[i], snapshot[j]));
+      end
+    end
+  endtask
+
+  // 65,535 disagreements take one INJECT frame each, about 21 million cycles, so the run counts
+  // to 255 by default and +disagree_count=65535 reaches saturation in a separate long run. spin
+  // is used because walk reads past the memory model after about 4 million cycles.
+  task automatic clear_high_count();
+    int count;
+    int expected [3];
+    longint start;
+
+    count = 255;
+    void'($value$plusargs("disagree_count=%d", count));
+    $display("clear of DISAGREE2 after %0d disagreements", count);
+    load_builtin("spin");
+    reset_chip(2'(2));
+    wait_transactions(1, 5000);
+    start = cycle;
+    for (int i = 0; i < count; i++) inject_retire(2);
+    expected = '{0, 0, count > 65535 ? 65535 : count};
+    expect_disagreements(expected, $sformatf("after %0d disagreements", count));
+    if (count >= 65535) begin
+      inject_retire(2);
+      expect_disagreements(expected, "one disagreement past saturation");
+    end
+    $display("DISAGREE2 counted to %0d in %0d cycles", expected[2], cycle - start);
+
+    spi_write(REG_DISAGREE0 + 7'd2, 32'h0000_FFFF);
+    expected[2] = 0;
+    expect_disagreements(expected, $sformatf("after the clear at %0d", count > 65535 ? 65535 : count));
+    inject_retire(2);
+    expected[2] = 1;
+    expect_disagreements(expected, "one disagreement after the clear");
+    for (int i = 0; i < 255; i++) inject_retire(2);
+    expected[2] = 256;
+    expect_disagreements(expected, "256 disagreements after the clear");
+  endtask
+
+  task automatic clear_after_reset();
+    int expected [3];
+
+    $display("write of DISAGREE0 in the first cycle after the reset ends");
+    load_builtin("walk");
+    reset_chip(2'(2));
+    wait_transactions(4, 5000);
+    inject_retire(0);
+    expected = '{1, 0, 0};
+    expect_disagreements(expected, "before the reset");
+    reset_chip(2'(2));
+    @(posedge clk);
+    @(posedge clk);
+    #1;
+    spi_write(REG_DISAGREE0, 32'hFFFF_FFFF);
+    expected = '{0, 0, 0};
+    expect_disagreements(expected, "after a write in the first cycle");
+    expect_reset_state();
+    expect_register(REG_EVENTS, '1, 0, "EVENTS after reset");
+    expect_register(REG_LAST_EVENTS, '1, 0, "LAST_EVENTS after reset");
+    if (fault_irq) fail("fault_irq high after reset");
+    wait_transactions(2, 2000);
+  endtask
+
+  task automatic test_disagree_clear();
+    string parts;
+    parts = "12345";
+    void'($value$plusargs("parts=%s", parts));
+    for (int i = 0; i < parts.len(); i++) begin
+      int earlier_errors;
+      longint start;
+      earlier_errors = all_errors();
+      start = cycle;
+      case (parts[i])
+        "1": begin
+          clear_in_traffic(0, 2, 32'h0000_0000);
+          clear_in_traffic(1, 1, 32'hFFFF_FFFF);
+          clear_in_traffic(2, 0, 32'h5A5A_0001);
+        end
+        "2": test_same_edge();
+        "3": clear_one_counter();
+        "4": clear_high_count();
+        "5": clear_after_reset();
+        default: fail($sformatf("unknown part %s", parts.substr(i, i)));
+      endcase
+      $display("disagree_clear part %s: %0d errors in %0d cycles", parts.substr(i, i), all_errors() - earlier_errors,
+               cycle - start);
+    end
+  endtask
+
   // run
 
   // rst_n starts high for a few cycles so that the reset synchronizer leaves its zero
@@ -1631,6 +1978,7 @@
       "reset": test_reset();
       "gpio": test_gpio();
       "monitor": test_monitor();
+      "disagree_clear": test_disagree_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=program +case=hazards +modes=12 +long_wait=150 +long_every=4 +wait_first=1 +wait_each=1 +stream_limit=300000
 +test=gpio +case=gpio
 +test=monitor +limit_us=12000
++test=disagree_clear +limit_us=4000
