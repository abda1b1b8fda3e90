diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/common/mro_async_fifo.sv",
     "rtl/common/mro_bit_sync.sv",
     "rtl/common/mro_clock_gate.sv",
+    "rtl/common/mro_reset_copy.sv",
     "rtl/common/mro_reset_sync.sv",
     "rtl/common/mro_sram_128x64.sv",
     "rtl/part/mro_part.sv",
diff -ruN a/rtl/common/mro_reset_copy.sv b/rtl/common/mro_reset_copy.sv
--- a/rtl/common/mro_reset_copy.sv
+++ b/rtl/common/mro_reset_copy.sv
@@ -0,0 +1,19 @@
+// A reset of the other domain, taken into this clock through two flops without an
+// asynchronous clear, so that it asserts and releases only on edges of this clock. The
+// input must stay low for two edges of this clock at least; the other domain's reset
+// synchronizer, released on its third edge, holds it that long.
+module mro_reset_copy (
+  input  logic clk,
+  input  logic rst_n_in,
+  output logic rst_n
+);
+
+  logic [1:0] stage;
+
+  always_ff @(posedge clk) begin
+    stage <= {stage[0], rst_n_in};
+  end
+
+  assign rst_n = stage[1];
+
+endmodule
diff -ruN a/rtl/common/mro_reset_sync.sv b/rtl/common/mro_reset_sync.sv
--- a/rtl/common/mro_reset_sync.sv
+++ b/rtl/common/mro_reset_sync.sv
@@ -1,22 +1,22 @@
-module mro_reset_sync (
+module mro_reset_sync #(
+  parameter int STAGES = mro_pkg::SYNC_STAGES
+) (
   input  logic clk,
   input  logic rst_n_async,
   output logic rst_n
 );
 
-  import mro_pkg::*;
+  logic [STAGES-1:0] stage;
 
-  logic [SYNC_STAGES-1:0] stage;
-
-  // asserted at once from the pin, released on the third edge
+  // asserted at once from the pin, released on the edge STAGES after it rises
   always_ff @(posedge clk or negedge rst_n_async) begin
     if (!rst_n_async) begin
       stage <= '0;
     end else begin
-      stage <= {stage[SYNC_STAGES-2:0], 1'b1};
+      stage <= {stage[STAGES-2:0], 1'b1};
     end
   end
 
-  assign rst_n = stage[SYNC_STAGES-1];
+  assign rst_n = stage[STAGES-1];
 
 endmodule
diff -ruN a/rtl/top/kratie_mro.sv b/rtl/top/kratie_mro.sv
--- a/rtl/top/kratie_mro.sv
+++ b/rtl/top/kratie_mro.sv
@@ -502,11 +502,42 @@
   );
 
   // free-handle return, banks 0 and 1 to lane 0, banks 2 and 3 to lane 1
+  // Each side of the free-return FIFOs is held in reset by its own domain's reset and by a
+  // copy of the other domain's, taken through two flops of the local clock without an
+  // asynchronous clear. The other pin thus reaches the side, and the state that outlives
+  // that pin's reset (a bank's free queue, a lane's credits and outputs), only on edges of
+  // the local clock. The clk_core copy falls on the second or third clk_core edge after
+  // rst_bm_n falls, and the clk_bm copy on the second or third clk_bm edge after rst_core_n
+  // falls, no later than the write pointer's reset can reach the clk_bm side through its
+  // three-flop synchronizer. The clk_bm side leaves its own reset on the fifth clk_bm edge,
+  // so that the clk_core side has cleared its write pointer before the clk_bm side samples
+  // it.
+  logic bm_rst_copy_core_n;
+  logic core_rst_copy_bm_n;
+  logic bm_fifo_rst_n;
   logic fifo_wr_rst_n;
   logic fifo_rd_rst_n;
 
-  assign fifo_wr_rst_n = core_rst_n && bm_rst_in_core_n;
-  assign fifo_rd_rst_n = bm_rst_n && core_rst_in_bm_n;
+  mro_reset_copy u_bm_reset_copy_core (
+    .clk      (clk_core),
+    .rst_n_in (bm_rst_in_core_n),
+    .rst_n    (bm_rst_copy_core_n)
+  );
+
+  mro_reset_copy u_core_reset_copy_bm (
+    .clk      (clk_bm),
+    .rst_n_in (core_rst_in_bm_n),
+    .rst_n    (core_rst_copy_bm_n)
+  );
+
+  mro_reset_sync #(.STAGES(5)) u_bm_fifo_reset (
+    .clk         (clk_bm),
+    .rst_n_async (rst_bm_n),
+    .rst_n       (bm_fifo_rst_n)
+  );
+
+  assign fifo_wr_rst_n = core_rst_n && bm_rst_copy_core_n;
+  assign fifo_rd_rst_n = bm_fifo_rst_n && core_rst_copy_bm_n;
 
   logic [FRH_LANES-1:0] frh_valid_reg;
 
diff -ruN a/tb/mro_bench.sv b/tb/mro_bench.sv
--- a/tb/mro_bench.sv
+++ b/tb/mro_bench.sv
@@ -8,6 +8,11 @@
   localparam int CORE_FIRST_EDGE = 4;
   localparam int BM_FIRST_EDGE = 3;
   localparam int HELD_EDGES = 3;
+  // the free return's clk_bm side is held until the fifth clk_bm edge after either pin rises,
+  // and a handle from before a clk_core reset can still be transferred at the first four
+  // clk_bm edges after rst_core_n falls (interface specification, Reset of clk_core alone)
+  localparam int FRH_HELD_EDGES = 5;
+  localparam int FRH_STALE_EDGES = 4;
   localparam real RESET_MIN_NS = 0.2;
   localparam int RESET_LONG_BM_PERIODS = 16;
   localparam longint MAX_CYCLES = 48000;
@@ -117,7 +122,7 @@
     int wake_probe_port;
     bit stale_open;
     bit core_fell_in_cycle;
-    longint stale_step;
+    longint stale_last;
     int bm_edges_after_core_rise;
     bit traffic_on;
     int quiet_port;
@@ -367,8 +372,8 @@
     // one clk_bm cycle of the buffer manager
     function void bm_step();
       int h;
-      // the handle shown when rst_core_n fell is the last one from before that reset
-      if (stale_open && bm_cycle != stale_step) begin
+      // handles shown up to the step of stale_last are the last ones from before that reset
+      if (stale_open && bm_cycle > stale_last) begin
         model.stale_window_closed();
         stale_open = 0;
       end
@@ -381,10 +386,10 @@
         if ($isunknown(vif.frh_valid)) begin
           bench_fail("unknown value on frh_valid");
         end
-        if (bm_edges_after_rise <= HELD_EDGES && vif.frh_valid !== 2'b00) begin
+        if (bm_edges_after_rise <= FRH_HELD_EDGES && vif.frh_valid !== 2'b00) begin
           bench_fail($sformatf("frh_valid high after clk_bm edge %0d of the reset release", bm_edges_after_rise));
         end
-        if ((!pin_rst_core_n || bm_edges_after_core_rise <= HELD_EDGES) && !(stale_open && bm_cycle == stale_step) &&
+        if ((!pin_rst_core_n || bm_edges_after_core_rise <= FRH_HELD_EDGES) && !(stale_open && bm_cycle <= stale_last) &&
             vif.frh_valid !== 2'b00) begin
           bench_fail("frh_valid high while the free return is held by a clk_core reset");
         end
@@ -403,7 +408,7 @@
       end else begin
         pin_frh_credit = random_start ? 2'(bm_rng.next32()) : 2'b00;
       end
-      if (stale_open && bm_cycle == stale_step) begin
+      if (stale_open && bm_cycle == stale_last) begin
         model.stale_window_closed();
         stale_open = 0;
       end
@@ -782,7 +787,9 @@
         cur_item = null;
         dsp_hold = 0;
         stale_open = 1;
-        stale_step = ($realtime < last_bm_edge + bm_quarter_ns) ? bm_cycle : -1;
+        // the step after the last clk_bm edge shows the handle launched there; the steps of
+        // the next edges show those the clk_bm side sends before its copy of the reset falls
+        stale_last = bm_cycle + (($realtime < last_bm_edge + bm_quarter_ns) ? FRH_STALE_EDGES - 1 : FRH_STALE_EDGES - 2);
       end
       if (bm_domain) begin
         pin_rst_bm_n = 0;
