--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
       "+test=clock_stop",
       "+test=back_to_back",
       "+test=preemption",
-      "+test=recovery",
+      "+test=recovery +after_idle",
       "+test=backpressure",
       "+test=registers",
       "+test=resets",
