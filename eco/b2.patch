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
diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -216,7 +216,8 @@
 
 * R0 issues one operation: the oldest initialisation-queue entry if there is
   one, otherwise the head of the decrement queue, otherwise a scan operation.
-  Initialisations and decrements issue whatever the state of the free queue.
+  Initialisations and decrements issue whatever the state of the free queue
+  while the bank holds fewer than 508 deferred frees (see Deferred frees).
 * R1 reads the SRAM word (an initialisation does not read).
 * R2 registers the read data.
 * R3 selects the count, applies forwarding, modifies it, detects zero and
@@ -258,26 +259,57 @@
 Deferred frees
 --------------
 
-A free must never make a decrement wait. R3 pushes a freed handle only if the
-free queue has room for it, judged from the queue's fill at the start of the
-cycle plus the push already in R4. A pop by the free return in the same cycle
-is not counted. Without room, R3 writes the reserved code 8'hFF into the count
-instead of zero and pushes nothing, and the bank counts one more deferred free.
+A free must not make a decrement wait while the bank holds few deferred frees.
+R3 pushes a freed handle only if the free queue has room for it, judged from
+the queue's fill at the start of the cycle plus the push already in R4. A pop
+by the free return in the same cycle is not counted. Without room, R3 writes
+the reserved code 8'hFF into the count instead of zero and pushes nothing, and
+the bank counts one more deferred free in ``deferred``, which is 9 bits wide.
 Fan-out is at most 32, so 8'hFF is never a live count.
 
 While the bank's count of deferred frees is not zero and neither queue holds an
 operation, R0 issues a scan operation for the word at the scan pointer,
 provided the free queue has room for every operation in R1 to R4 and for the
-scan itself. This room rule applies to scans only. R3 frees the lowest 8'hFF
-count of the word by writing zero and pushing the handle. The pointer moves on
-at every scan, and returns to the word when the word still holds a deferred
-count or the free queue had no room.
+scan itself (``free_demand <= FREE_Q_DEPTH``). R3 frees the lowest 8'hFF count
+of the word by writing zero and pushing the handle. The pointer moves on at
+every scan, and returns to the word when the word still holds a deferred count
+or the free queue had no room.
+
+A bank covers 1,024 handles, more than the count can hold. While the count is
+508 or more (``deferred[8:2]`` all ones), initialisations and decrements follow
+the room rule of the scans as well: R0 issues one only when the free queue has
+room for it and for every operation in R1 to R4. The four operations that can
+be in R0 to R3 when the count reaches 508 take it to 511 at most, and no
+operation issued under the rule can defer, so the count never wraps. The rule
+covers initialisations too, because an initialisation to zero (a fan-out-1
+first replica to a disabled port, for example) frees its handle at R3 and can
+defer like a decrement. The scan needs the same room, so one term gates all
+three issues:
+
+* ``deferred_hold = &deferred[8:2] && !free_demand_room``
+* ``issue_open = !sweep && !deferred_hold``
+
+The hold rests on room and not on the count alone, so it lifts as soon as the
+buffer manager returns credits and the free queue drains. Once both queues are
+empty the scan returns every deferred handle exactly once. An assertion in the
+bank (``deferred_count_wrap``) checks that the count never wraps.
+
+``op_taken`` stays equal to the initialisation issue and ``dec_room`` is
+formed as before, so E1's credits and the release lanes' room follow the hold
+through the queues. While a bank is held, its initialisation queue fills, and
+E1 holds the next replica that needs a credit of that bank, with the enqueue
+behind it. Its decrement queue fills, ``dec_room`` falls and the release lanes
+stall. Releases that decrement other banks lose at most a cycle through the
+FIFO. With handles spread over the banks and credits returned as the workload
+returns them, the hold is never reached. It is reached when credits are
+withheld for about 2,000 cycles, or by a stream whose handles all fall in one
+lane's banks, and the releases, and behind them the enqueue, then follow the
+lane's free rate (see Throughput).
 
 An R0 rule that held back every operation until the free queue had room would
 make the 8'hFF code unreachable, and would stall decrements, and through them
-the release lanes, whenever the free return is slow. The room rule is
-therefore kept for scans alone. In A0, B0 and B1 the count of deferred frees
-can wrap, which B2 stepping gives as an erratum together with its fix.
+the release lanes, whenever the free return is slow. Below a count of 508 the
+room rule is therefore kept for scans alone.
 
 Free-handle return
 ------------------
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
 
