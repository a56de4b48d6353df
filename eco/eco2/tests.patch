diff -ruN a/tests/cases/gpio.independent.exp b/tests/cases/gpio.independent.exp
--- a/tests/cases/gpio.independent.exp
+++ b/tests/cases/gpio.independent.exp
@@ -3,7 +3,8 @@
 # mode_sel = 0, gpio[15:8] driven to 0xc3, gpio[7:0] not driven
 # the program drives gpio[7:0] to 0x5a and reads the pins back
 # set WDOG over SPI before the program ends; every core stops at ebreak after its DONE store,
-# so IRQ.stopped and fault_irq are set and wdog rises WDOG cycles after the last accepted bundle
+# so IRQ.stopped and fault_irq are set, and wdog rises WDOG cycles after the last accepted bundle
+# and sets IRQ.wdog
 00003000 00000000
 00003008 00000001
 0000300c 00000000
diff -ruN a/tests/cases/gpio.triple.exp b/tests/cases/gpio.triple.exp
--- a/tests/cases/gpio.triple.exp
+++ b/tests/cases/gpio.triple.exp
@@ -3,7 +3,8 @@
 # mode_sel = 2, gpio[15:8] driven to 0xc3, gpio[7:0] not driven
 # the program drives gpio[7:0] to 0x5a and reads the pins back
 # set WDOG over SPI before the program ends; every core stops at ebreak after its DONE store,
-# so IRQ.stopped and fault_irq are set and wdog rises WDOG cycles after the last accepted bundle
+# so IRQ.stopped and fault_irq are set, and wdog rises WDOG cycles after the last accepted bundle
+# and sets IRQ.wdog
 00003000 00000000
 00003008 00000001
 0000300c 00000000
