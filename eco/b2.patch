diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,17 +70,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=latency",
+      "+test=relstall +then=latency",
       "+test=fill",
-      "+test=config",
       "+test=refcount",
-      "+test=relstall",
       "+test=reset_core",
       "+test=reset_bm",
       "+test=reset_both",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=zero_fanout"
+      "+test=zero_fanout +then=config",
+      "+test=deferred_hold",
+      "+test=one_lane"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/rtl/top/mro_count_bank.sv b/rtl/top/mro_count_bank.sv
--- a/rtl/top/mro_count_bank.sv
+++ b/rtl/top/mro_count_bank.sv
@@ -238,9 +238,23 @@
   logic [FQ_ADDR_W+2:0] free_demand;
 
   assign free_demand = (FQ_ADDR_W + 3)'(free_fill) + (FQ_ADDR_W + 3)'(r1.valid) + (FQ_ADDR_W + 3)'(r2.valid) + (FQ_ADDR_W + 3)'(r3.valid) + (FQ_ADDR_W + 3)'(r4.push) + (FQ_ADDR_W + 3)'(1);
-  assign issue_init = !sweep && init_fill != '0;
-  assign issue_dec = !sweep && init_fill == '0 && dec_fill != '0;
-  assign issue_scan = !sweep && init_fill == '0 && dec_fill == '0 && deferred != '0 && free_demand <= (FQ_ADDR_W + 3)'(FREE_Q_DEPTH);
+
+  // deferred-count hold (B2)
+  // While 508 or more frees are deferred, an initialisation or a decrement issues only
+  // when the free queue has room for it and for every operation in R1 to R4, the room rule
+  // of the scans. The four operations in R0 to R3 take the count to 511 at most, and no
+  // operation issued under the rule defers, so the count never wraps. The scan needs the
+  // same room, so the hold stops it as well and one term serves all three issues.
+  logic free_demand_room;
+  logic deferred_hold;
+  logic issue_open;
+
+  assign free_demand_room = free_demand <= (FQ_ADDR_W + 3)'(FREE_Q_DEPTH);
+  assign deferred_hold = &deferred[8:2] && !free_demand_room;
+  assign issue_open = !sweep && !deferred_hold;
+  assign issue_init = issue_open && init_fill != '0;
+  assign issue_dec = issue_open && init_fill == '0 && dec_fill != '0;
+  assign issue_scan = issue_open && init_fill == '0 && dec_fill == '0 && deferred != '0 && free_demand_room;
 
   // a word that still holds a deferred count after its scan is scanned again
   logic rescan;
@@ -475,6 +489,9 @@
   free_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
     free_push |-> free_fill < (FQ_ADDR_W + 1)'(FREE_Q_DEPTH) || free_pop);
 
+  deferred_count_wrap: assert property (@(posedge clk) disable iff (!rst_n)
+    r3.valid && !r3.scan && zero_reached && !free_room |-> deferred != 9'h1FF);
+
   init_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
     op_valid |-> init_fill < (IQ_ADDR_W + 1)'(INIT_Q_DEPTH) || issue_init);
 
