diff -ruN a/model/monitor.py b/model/monitor.py
--- a/model/monitor.py
+++ b/model/monitor.py
@@ -0,0 +1,18 @@
+DISAGREE0 = 0x0A
+IRQ = 0x03
+COUNT_LIMIT = 0xFFFF
+
+
+class DisagreeCounters:
+    def __init__(self):
+        self.counts = [0, 0, 0]
+
+    # one clk cycle: a write taking effect in it clears first, so its disagreements still count
+    def cycle(self, cores=(), write=None):
+        if write is not None and DISAGREE0 <= write[0] < DISAGREE0 + 3:
+            self.counts[write[0] - DISAGREE0] = 0
+        for core in cores:
+            self.counts[core] = min(self.counts[core] + 1, COUNT_LIMIT)
+
+    def read(self, address):
+        return self.counts[address - DISAGREE0]
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -6,6 +6,7 @@
 
 from asm import assemble
 from modes import DUAL, INDEPENDENT, TRIPLE, Machine, Segment, retired
+from monitor import COUNT_LIMIT, DISAGREE0, IRQ, DisagreeCounters
 from rv32e import ModelError
 
 EQUATES = {"OUT": 0x1000, "FIFO": 0x8000_0000, "SCRATCH": 0x8000_1000}
@@ -201,6 +202,27 @@
 except ModelError:
     pass
 
+# disagreement counters
+counters = DisagreeCounters()
+counters.cycle(cores=(0, 2))
+counters.cycle(cores=(0,))
+counters.cycle(cores=(1,), write=(IRQ, 0xF))
+expect("count per core", [counters.read(DISAGREE0 + core) for core in range(3)], [2, 1, 1])
+counters.cycle(write=(DISAGREE0 + 1, 0xFFFF_FFFF))
+expect("clear of one counter", [counters.read(DISAGREE0 + core) for core in range(3)], [2, 0, 1])
+counters.cycle(cores=(0,), write=(DISAGREE0, 0))
+expect("disagreement in the cycle of the clear", counters.read(DISAGREE0), 1)
+counters.cycle(cores=(2,))
+counters.cycle(write=(DISAGREE0 + 2, 0x1234))
+expect("disagreement before the clear", counters.read(DISAGREE0 + 2), 0)
+for _ in range(COUNT_LIMIT + 5):
+    counters.cycle(cores=(1,))
+expect("saturation", counters.read(DISAGREE0 + 1), COUNT_LIMIT)
+counters.cycle(write=(DISAGREE0 + 1, 0))
+counters.cycle(cores=(1,))
+expect("count after the clear of a saturated counter", counters.read(DISAGREE0 + 1), 1)
+expect("counters after reset", [DisagreeCounters().read(DISAGREE0 + core) for core in range(3)], [0, 0, 0])
+
 for failure in failures:
     print(f"FAIL {failure}")
 if failures:
