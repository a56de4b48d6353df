diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -737,7 +737,8 @@
             f"mode_sel = {MODE_SEL[mode]}, gpio[15:8] driven to 0x{GPIO_PINS >> 8:02x}, gpio[7:0] not driven",
             "the program drives gpio[7:0] to 0x5a and reads the pins back",
             "set WDOG over SPI before the program ends; every core stops at ebreak after its DONE store,",
-            "so IRQ.stopped and fault_irq are set and wdog rises WDOG cycles after the last accepted bundle",
+            "so IRQ.stopped and fault_irq are set, and wdog rises WDOG cycles after the last accepted bundle",
+            "and sets IRQ.wdog",
         ], gpio_pins=GPIO_PINS, halted={core: "ebreak" for core in range(3)}))
     return Case("gpio", gpio_source(), scenarios, free=BOOT_FREE)
 
diff -ruN a/model/monitor.py b/model/monitor.py
--- a/model/monitor.py
+++ b/model/monitor.py
@@ -1,5 +1,6 @@
 DISAGREE0 = 0x0A
 IRQ = 0x03
+IRQ_WDOG = 4
 COUNT_LIMIT = 0xFFFF
 
 
@@ -16,3 +17,25 @@
 
     def read(self, address):
         return self.counts[address - DISAGREE0]
+
+
+class IrqFlags:
+    def __init__(self):
+        self.flags = 0
+        self.wdog_seen = False
+
+    # one clk cycle: events are the bits set by this cycle's sources other than the watchdog, and a
+    # write of IRQ clears its 1 bits before the same cycle's events set theirs again
+    def cycle(self, events=0, wdog=False, write=None):
+        if write is not None and write[0] == IRQ:
+            self.flags &= ~write[1] & 0x1F
+        if wdog and not self.wdog_seen:
+            events |= 1 << IRQ_WDOG
+        self.wdog_seen = wdog
+        self.flags |= events & 0x1F
+
+    def read(self):
+        return self.flags
+
+    def fault_irq(self):
+        return self.flags != 0
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -6,7 +6,7 @@
 
 from asm import assemble
 from modes import DUAL, INDEPENDENT, TRIPLE, Machine, Segment, retired
-from monitor import COUNT_LIMIT, DISAGREE0, IRQ, DisagreeCounters
+from monitor import COUNT_LIMIT, DISAGREE0, IRQ, DisagreeCounters, IrqFlags
 from rv32e import ModelError
 
 EQUATES = {"OUT": 0x1000, "FIFO": 0x8000_0000, "SCRATCH": 0x8000_1000}
@@ -223,6 +223,23 @@
 expect("count after the clear of a saturated counter", counters.read(DISAGREE0 + 1), 1)
 expect("counters after reset", [DisagreeCounters().read(DISAGREE0 + core) for core in range(3)], [0, 0, 0])
 
+# watchdog interrupt
+flags = IrqFlags()
+flags.cycle(wdog=False)
+flags.cycle(wdog=True)
+expect("IRQ.4 on the rise of wdog", (flags.read(), flags.fault_irq()), (0x10, True))
+flags.cycle(wdog=True)
+flags.cycle(wdog=True, write=(IRQ, 0x10))
+expect("IRQ.4 cleared while wdog stays high", (flags.read(), flags.fault_irq()), (0, False))
+flags.cycle(wdog=False)
+flags.cycle(wdog=True, write=(IRQ, 0x10))
+expect("rise in the cycle of the clear", flags.read(), 0x10)
+flags.cycle(wdog=True, write=(IRQ, 0x0F))
+expect("write of 0 to IRQ.4", flags.read(), 0x10)
+flags.cycle(events=0x4, wdog=False, write=(IRQ, 0x10))
+expect("another bit kept by a clear of IRQ.4", (flags.read(), flags.fault_irq()), (0x4, True))
+expect("IRQ after reset", (IrqFlags().read(), IrqFlags().fault_irq()), (0, False))
+
 for failure in failures:
     print(f"FAIL {failure}")
 if failures:
