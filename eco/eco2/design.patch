diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=spi",
       "+test=reset +case=reset",
       "+test=program +case=hazards +modes=12 +long_wait=150 +long_every=4 +wait_first=1 +wait_each=1 +stream_limit=300000",
-      "+test=gpio +case=gpio",
+      "+test=gpio,wdog_irq +case=gpio",
       "+test=monitor +limit_us=12000",
       "+test=disagree_clear +limit_us=4000"
     ]
