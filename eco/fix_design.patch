--- a/design.json
+++ b/design.json
@@ -86,7 +86,9 @@
       "+test=long_wait",
       "+test=page_waste +several_ports",
       "+test=own_long_frame +several_ports",
-      "+test=express_wait +several_ports"
+      "+test=express_wait +several_ports",
+      "+test=timeout_restart",
+      "+test=timeout_sweep"
     ]
   },
   "spec": "doc/plan.rst",
