diff -ruN a/rtl/fault_monitor.sv b/rtl/fault_monitor.sv
--- a/rtl/fault_monitor.sv
+++ b/rtl/fault_monitor.sv
@@ -10,6 +10,9 @@
   input  logic             upset,
   input  logic             voted,
 
+  // counter clears, one cycle each, from a register write
+  input  logic [2:0]       disagree_clear,
+
   // configuration
   input  logic [31:0]      window,
   input  logic [31:0]      thresh0,
@@ -209,13 +212,19 @@
     end
   end
 
+  // A write clears a core's counter; a disagreement of that core counted at the same edge is
+  // counted after the clear, so the counter then reads 1.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       disagree_count <= '0;
       disagree_low_full <= '0;
-    end else if (disagree_seen) begin
+    end else begin
       for (int core = 0; core < 3; core++) begin
-        if (disagree_seen_cores[core] && !(disagree_low_full[core] && disagree_count[core][15:8] == 8'hFF)) begin
+        if (disagree_clear[core]) begin
+          disagree_count[core] <= {15'd0, disagree_seen && disagree_seen_cores[core]};
+          disagree_low_full[core] <= 1'b0;
+        end else if (disagree_seen && disagree_seen_cores[core]
+                     && !(disagree_low_full[core] && disagree_count[core][15:8] == 8'hFF)) begin
           disagree_count[core][7:0] <= disagree_count[core][7:0] + 8'd1;
           disagree_low_full[core] <= (disagree_count[core][7:0] == 8'hFE);
           if (disagree_low_full[core]) begin
diff -ruN a/rtl/kunming.sv b/rtl/kunming.sv
--- a/rtl/kunming.sv
+++ b/rtl/kunming.sv
@@ -159,6 +159,7 @@
   logic [31:0]                 events;
   logic [31:0]                 last_events;
   logic [2:0][15:0]            disagree_count;
+  logic [2:0]                  disagree_clear;
   logic [2:0]                  inject_retire;
   logic [2:0]                  inject_sq;
   logic [2:0]                  inject_sq_pointer;
@@ -877,6 +878,7 @@
     .disagree_cores(disagree_cores),
     .upset(upset_sync),
     .voted(voted),
+    .disagree_clear(disagree_clear),
     .window(window),
     .thresh0(thresh0),
     .thresh1(thresh1),
@@ -966,7 +968,8 @@
     .inject_shadow(inject_shadow),
     .inject_word(inject_word),
     .inject_bit(inject_bit),
-    .fault_irq(fault_irq_core)
+    .fault_irq(fault_irq_core),
+    .disagree_clear(disagree_clear)
   );
 
 endmodule
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -49,7 +49,10 @@
   output logic [3:0]       inject_word,
   output logic [6:0]       inject_bit,
 
-  output logic             fault_irq
+  output logic             fault_irq,
+
+  // a write to DISAGREEn clears that core's counter
+  output logic [2:0]       disagree_clear
 );
 
   localparam logic [6:0] ADDR_ID = 7'h00;
@@ -200,6 +203,11 @@
     end
   end
 
+  // disagreement counter clears
+  for (genvar core = 0; core < 3; core++) begin : g_disagree_clear
+    assign disagree_clear[core] = write_strobe && command_address == ADDR_DISAGREE0 + 7'(core);
+  end
+
   // error injection
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
