--- a/design.json
+++ b/design.json
@@ -78,11 +78,11 @@
       "+test=bank_full",
       "+test=events",
       "+test=aba",
-      "+test=credit_return",
-      "+test=late_sender",
       "+test=resets",
       "+test=ring",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=late_sender_credit_return",
+      "+test=parity"
     ],
     "timescale": "1ns/1ps"
   },
