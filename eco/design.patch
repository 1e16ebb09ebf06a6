--- a/design.json
+++ b/design.json
@@ -82,7 +82,11 @@
       "+test=late_sender",
       "+test=resets",
       "+test=ring",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=parity_traffic",
+      "+test=parity_isolation",
+      "+test=parity_unused",
+      "+test=parity_bits"
     ],
     "timescale": "1ns/1ps"
   },
