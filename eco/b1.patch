diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=reset_bm",
       "+test=reset_both",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=zero_fanout"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/rtl/top/kratie_mro.sv b/rtl/top/kratie_mro.sv
--- a/rtl/top/kratie_mro.sv
+++ b/rtl/top/kratie_mro.sv
@@ -122,6 +122,7 @@
   logic [BANKS-1:0]             op_taken;
   logic [BANKS-1:0]             op_credit_return;
   logic [PORTS-1:0]             port_release;
+  logic                         zero_fanout;
 
   mro_enqueue_steer u_steer (
     .clk               (clk_core),
@@ -151,7 +152,8 @@
     .op_handle         (op_handle),
     .op_value          (op_value),
     .op_credit_return  (op_credit_return),
-    .port_release      (port_release)
+    .port_release      (port_release),
+    .zero_fanout       (zero_fanout)
   );
 
   // configuration registers
@@ -169,6 +171,7 @@
     .wr_data        (cfg_wr_data),
     .rd_data        (cfg_rd_data),
     .reserved_kind  (cfg_reserved_kind),
+    .zero_fanout    (zero_fanout),
     .err_cmp_add    (err_cmp_add),
     .err_status_add (err_status_add),
     .err_count_add  (err_count_add),
diff -ru a/rtl/top/mro_config_regs.sv b/rtl/top/mro_config_regs.sv
--- a/rtl/top/mro_config_regs.sv
+++ b/rtl/top/mro_config_regs.sv
@@ -11,6 +11,7 @@
   input  logic [31:0]           wr_data,
   output logic [31:0]           rd_data,
   input  logic                  reserved_kind,
+  input  logic                  zero_fanout,
 
   input  logic [4:0]            err_cmp_add,
   input  logic [2:0]            err_status_add,
@@ -64,7 +65,7 @@
     end
   end
 
-  assign cfg_event = reserved_kind || ((wr_en || rd_en) && !known) || (wr_en && read_only) || (wr_en && hit_threshold && (threshold_low || threshold_high));
+  assign cfg_event = reserved_kind || zero_fanout || ((wr_en || rd_en) && !known) || (wr_en && read_only) || (wr_en && hit_threshold && (threshold_low || threshold_high));
 
   // port enables
   logic enable_clk;
diff -ru a/rtl/top/mro_enqueue_steer.sv b/rtl/top/mro_enqueue_steer.sv
--- a/rtl/top/mro_enqueue_steer.sv
+++ b/rtl/top/mro_enqueue_steer.sv
@@ -39,6 +39,9 @@
   output logic [COUNT_W-1:0]      op_value,
   input  logic [BANKS-1:0]        op_credit_return,
 
+  // first replica with fan-out 0, taken this cycle
+  output logic                    zero_fanout,
+
   // release notice
   input  logic [PORTS-1:0]        port_release
 );
@@ -90,6 +93,7 @@
   assign take_read = in_valid && is_read && dsp_ready;
   assign send_op = (send_replica && first) || drop_replica;
   assign in_ready = send_replica || drop_replica || take_write || take_read || (in_valid && is_reserved);
+  assign zero_fanout = send_op && first && fanout == 8'd0;
 
   // configuration access
   assign cfg_wr_en = take_write;
@@ -200,7 +204,7 @@
       op_handle <= handle[HANDLE_W-1:2];
       op_decrement <= !enabled && !first;
       if (enabled) begin
-        op_value <= fanout;
+        op_value <= {fanout[7:1], fanout[0] || zero_fanout};
       end else if (fanout == 8'd0) begin
         op_value <= 8'd0;
       end else begin
diff -ru a/tb/mro_bench.sv b/tb/mro_bench.sv
--- a/tb/mro_bench.sv
+++ b/tb/mro_bench.sv
@@ -28,6 +28,9 @@
   localparam int ONE_LANE_CYCLES_MAX = 12000;
   localparam int ONE_LANE_THRESHOLD = 8;
 
+  // count operations to one bank that E1 can send while the banks clear their words after reset
+  localparam int INIT_CREDITS = 8;
+
   typedef int int_q[$];
 
   class bench;
@@ -1808,7 +1811,7 @@
         drain(2000);
       end
 
-      // fan-out 0 frees at once; its own replica then counts an error
+      // fan-out 0 counts 1 for its own replica and an error in ERR_CFG
       void'(make_parent(one_port(7), 0, -1, 0, 1));
       drain(2000);
 
@@ -2197,6 +2200,140 @@
       quiet_check();
     endtask
 
+    // A first replica with fan-out 0 is queued between two reads of ERR_CFG, which must
+    // differ by exactly one. The read behind it is answered only after the replica has
+    // waited for at least the given number of cycles at or before E1.
+    enq_item zero_item;
+    int zero_handle;
+    int zero_read;
+    logic [31:0] zero_before;
+
+    task zero_start();
+      read_reg(REG_ERR_CFG, 1, zero_before);
+    endtask
+
+    function void zero_queue(int port, int bank);
+      zero_handle = make_parent(one_port(port), 0, bank, 1, 1);
+      zero_item = last_items[0];
+      zero_read = queue_read(REG_ERR_CFG, 1);
+    endfunction
+
+    task zero_counted(string what, int wait_min);
+      logic [31:0] value;
+      wait_read(zero_read, value);
+      if (value !== zero_before + 32'd1) begin
+        bench_fail($sformatf("%s: ERR_CFG went from %0d to %0d for one first replica with fan-out 0", what,
+                             zero_before, value));
+      end
+      if (zero_item.xfer_cycle < 0 || cycle - zero_item.xfer_cycle < wait_min) begin
+        bench_fail($sformatf("%s: the replica did not wait %0d cycles", what, wait_min));
+      end
+      $display("bench %s: fan-out 0 %s, ERR_CFG %0d to %0d, read behind it answered %0d cycles after the replica",
+               test_name, what, zero_before, value, cycle - zero_item.xfer_cycle);
+    endtask
+
+    // enabled port: the handle stays out while the dispatched replica is held by its thread,
+    // and comes back after the replica's release
+    task zero_freed_after(string what);
+      enq_item items[$];
+      longint deadline;
+      items.push_back(zero_item);
+      wait_dispatched(items, 200);
+      ticks(150);
+      if (model.h_returned[zero_handle]) begin
+        bench_fail($sformatf("%s: handle %03h freed while its replica is queued", what, zero_handle));
+      end
+      complete_at(zero_item.rec, 2'd0, -1, cycle);
+      wait_released(items, 200);
+      deadline = cycle + 200;
+      while (!model.h_returned[zero_handle] && cycle < deadline) begin
+        @(core_tick);
+      end
+      if (!model.h_returned[zero_handle]) begin
+        bench_fail($sformatf("%s: handle %03h not freed after its replica left", what, zero_handle));
+      end
+    endtask
+
+    // disabled port: the handle comes back without any release
+    task zero_freed_at_once(string what);
+      longint deadline;
+      deadline = cycle + 200;
+      while (!model.h_returned[zero_handle] && cycle < deadline) begin
+        @(core_tick);
+      end
+      if (!model.h_returned[zero_handle]) begin
+        bench_fail($sformatf("%s: handle %03h of a dropped replica not freed", what, zero_handle));
+      end
+    endtask
+
+    // the bank's credits are spent while it clears its words after a reset
+    task zero_behind_credit(int port, int other, int bank);
+      zero_start();
+      for (int i = 0; i < INIT_CREDITS; i++) begin
+        void'(make_parent(one_port(other), 1, bank, 0, 1));
+      end
+      zero_queue(port, bank);
+      zero_counted("held for a credit", 40);
+    endtask
+
+    // a replica ahead on a port with threshold 1 waits for its first entry to leave
+    task zero_behind_full(int port, int full_port, bit disabled);
+      enq_item items[$];
+      zero_start();
+      queue_write(REG_THRESH + full_port, 1);
+      void'(make_parent(one_port(full_port), 1, -1, 1, 1));
+      items.push_back(last_items[0]);
+      if (disabled) begin
+        void'(make_parent(one_port(full_port), 1, -1, 0, 1));
+      end
+      zero_queue(port, -1);
+      wait_dispatched(items, 200);
+      ticks(40);
+      complete_at(items[0].rec, 2'd0, -1, cycle);
+      zero_counted(disabled ? "behind a full port" : "at a full port", 40);
+      queue_write(REG_THRESH + full_port, model.depth);
+    endtask
+
+    // two words fill the dispatch registers while dsp_ready is low
+    task zero_behind_dispatch(int port, int other, bit disabled);
+      zero_start();
+      dsp_ready_pct = 0;
+      for (int i = 0; i < (disabled ? 3 : 2); i++) begin
+        void'(make_parent(one_port(other), 1, -1, 0, 1));
+      end
+      zero_queue(port, -1);
+      ticks(60);
+      dsp_ready_pct = 100;
+      zero_counted(disabled ? "behind dispatch back-pressure" : "under dispatch back-pressure", 40);
+    endtask
+
+    task test_zero_fanout();
+      bring_up(0);
+      threads.delay_min = 0;
+      threads.delay_max = 4;
+
+      // enabled port
+      zero_behind_credit(5, 12, 1);
+      zero_freed_after("held for a credit");
+      zero_behind_full(9, 9, 0);
+      zero_freed_after("at a full port");
+      zero_behind_dispatch(26, 3, 0);
+      zero_freed_after("under dispatch back-pressure");
+      drain(3000);
+
+      // disabled port, from a new reset so that the banks clear their words again
+      reset_pulse(1, 0, 0);
+      queue_write(REG_PORT_ENABLE, ~(32'd1 << 21));
+      zero_behind_credit(21, 12, 2);
+      zero_freed_at_once("held for a credit");
+      zero_behind_full(21, 17, 1);
+      zero_freed_at_once("behind a full port");
+      zero_behind_dispatch(21, 30, 1);
+      zero_freed_at_once("behind dispatch back-pressure");
+      queue_write(REG_PORT_ENABLE, '1);
+      quiet_check();
+    endtask
+
     task test_reset_core();
       logic [31:0] value;
       int depth;
@@ -2572,6 +2709,7 @@
         "reset_bm": test_reset_bm();
         "reset_both": test_reset_both();
         "random": test_random();
+        "zero_fanout": test_zero_fanout();
         "deferred_hold": test_deferred_hold();
         "one_lane": test_one_lane();
         default: bench_fail($sformatf("unknown test %s", test_name));
diff -ru a/tb/mro_ref_model.sv b/tb/mro_ref_model.sv
--- a/tb/mro_ref_model.sv
+++ b/tb/mro_ref_model.sv
@@ -334,12 +334,19 @@
         bench_fail($sformatf("testbench sent handle %03h that it does not own", h));
         return;
       end
+      // A first replica with fan-out 0 counts one in ERR_CFG. It initialises 1 on an enabled
+      // port, and 0 with no decrement on a disabled port, where its handle is due at once.
       zero = item.word[104] && item.word[103:96] == 8'd0;
       if (item.word[104]) begin
         h_begun[h] = 1;
         h_count[h] = item.word[103:96];
         if (zero) begin
-          mark_due(h);
+          err_cfg++;
+          if (port_enable[port]) begin
+            h_count[h] = 1;
+          end else begin
+            mark_due(h);
+          end
         end
       end else if (!h_begun[h]) begin
         bench_fail($sformatf("testbench sent a replica of handle %03h before its first (%h)", h, item.word));
@@ -356,9 +363,6 @@
         end
         return;
       end
-      if (zero) begin
-        h_spent[h] = 1;
-      end
       rec = new();
       rec.port = port;
       rec.slot = tail[port];
