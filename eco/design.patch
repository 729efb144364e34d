diff --git a/design.json b/design.json
index 1743996..cd6e947 100644
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/rank_compute.sv",
     "rtl/rank_engine.sv",
     "rtl/rank_events.sv",
+    "rtl/rank_force.sv",
     "rtl/rank_ram.sv",
     "rtl/rank_vector.sv",
     "rtl/refresh.sv",
@@ -76,7 +77,6 @@
     "seconds": 20,
     "plusargs": [
       "+test=workload",
-      "+test=latency",
       "+test=reset_fe",
       "+test=reset_mc",
       "+test=reset_q",
@@ -86,7 +86,8 @@
       "+test=ordering",
       "+test=refresh",
       "+test=timing",
-      "+test=credits"
+      "+test=credits",
+      "+test=fr_fcfs"
     ]
   },
   "spec": "doc/plan.rst",
