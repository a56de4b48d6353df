diff -ruN a/rtl/metal_revision.sv b/rtl/metal_revision.sv
--- a/rtl/metal_revision.sv
+++ b/rtl/metal_revision.sv
@@ -3,8 +3,10 @@
 // Each bit has a tie-high and a tie-low cell that the layout places side by side. The bit's net
 // ends on one of them and the other's output is open, so that a change of the metal layers alone
 // steps the revision by moving that net to the other cell on Metal1 or Metal2. Release 2.0 reads
-// revision 0: every bit on its tie-low cell. Synthesis and layout keep all eight cells, and the
-// read multiplexer takes the bits as nets, so that what is read follows the connection.
+// revision 0: every bit on its tie-low cell. Release 2.1 reads revision 1: bit 0 is on its tie-high
+// cell, and the open net on its tie-low cell, so that both cells keep a connected output. Synthesis
+// and layout keep all eight cells, and the read multiplexer takes the bits as nets, so that what is
+// read follows the connection.
 module metal_revision (
   output wire [3:0] revision
 );
@@ -12,8 +14,8 @@
   (* keep *) wire [3:0] bit_net;
   (* keep *) wire [3:0] open_net;
 
-  (* keep *) sg13g2_tielo u_bit0_lo (.L_LO(bit_net[0]));
-  (* keep *) sg13g2_tiehi u_bit0_hi (.L_HI(open_net[0]));
+  (* keep *) sg13g2_tielo u_bit0_lo (.L_LO(open_net[0]));
+  (* keep *) sg13g2_tiehi u_bit0_hi (.L_HI(bit_net[0]));
   (* keep *) sg13g2_tielo u_bit1_lo (.L_LO(bit_net[1]));
   (* keep *) sg13g2_tiehi u_bit1_hi (.L_HI(open_net[1]));
   (* keep *) sg13g2_tielo u_bit2_lo (.L_LO(bit_net[2]));
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -73,7 +73,7 @@
   localparam logic [6:0] ADDR_INJECT = 7'h0F;
   localparam logic [6:0] ADDR_CYCLE = 7'h10;
 
-  // design identifier of release 2.0; bits 3 to 0 come from the metal revision
+  // design identifier of release 2.0; bits 3 to 0 come from the metal revision, 1 at release 2.1
   localparam logic [27:0] DESIGN_ID = 28'h4B4D_020;
   logic [3:0] metal_rev;
 
@@ -100,10 +100,11 @@
   logic        write_strobe;
 
   logic [3:0]  control;
-  logic [3:0]  irq;
-  logic [3:0]  irq_set;
-  logic [3:0]  irq_clear;
-  logic [3:0]  irq_next;
+  logic [4:0]  irq;
+  logic [4:0]  irq_set;
+  logic [4:0]  irq_clear;
+  logic [4:0]  irq_next;
+  logic        wdog_seen;
   logic [2:0]  halted_seen;
   logic        core_stopped;
 
@@ -193,17 +194,19 @@
 
   // interrupt flags
   assign core_stopped = |(core_halted & ~halted_seen);
-  assign irq_set = {group_stopped, core_stopped, mode_changed, disagree_event};
-  assign irq_clear = (write_strobe && command_address == ADDR_IRQ) ? write_data[3:0] : 4'b0;
+  assign irq_set = {wdog && !wdog_seen, group_stopped, core_stopped, mode_changed, disagree_event};
+  assign irq_clear = (write_strobe && command_address == ADDR_IRQ) ? write_data[4:0] : 5'b0;
   assign irq_next = (irq & ~irq_clear) | irq_set;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       halted_seen <= '0;
+      wdog_seen <= 1'b0;
       irq <= '0;
       fault_irq <= 1'b0;
     end else begin
       halted_seen <= core_halted;
+      wdog_seen <= wdog;
       irq <= irq_next;
       fault_irq <= |irq_next;
     end
@@ -278,7 +281,7 @@
       ADDR_ID: read_value = {DESIGN_ID, metal_rev};
       ADDR_STATUS: read_value = status;
       ADDR_CONTROL: read_value = {28'b0, control};
-      ADDR_IRQ: read_value = {28'b0, irq};
+      ADDR_IRQ: read_value = {27'b0, irq};
       ADDR_WINDOW: read_value = window;
       ADDR_THRESH0: read_value = thresh0;
       ADDR_THRESH1: read_value = thresh1;
