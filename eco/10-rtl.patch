diff -ru a/rtl/search.sv b/rtl/search.sv
--- a/rtl/search.sv	2026-12-23 07:25:58.962393124 +0000
+++ b/rtl/search.sv	2026-12-23 07:25:59.093827105 +0000
@@ -14,7 +14,8 @@
   output logic [3:0]  confirm_lane,
   output logic [23:0] confirm_index,
   output logic [15:0] confirm_metric,
-  output logic        candidate_valid
+  output logic        candidate_valid,
+  output logic        overrun
 );
 
   localparam int HALF = (BIN_LANES - 1) / 2;
@@ -386,9 +387,10 @@
     .confirm_metric  (confirm_metric)
   );
 
-  // samples come at least 56 cycles apart, and an evaluation takes at most 43
-  sample_spacing : assert property (@(posedge clk) !(dec_valid && !flush && busy))
-    else $error("search: dec_valid while the previous sample is still evaluated");
+  // A sample that comes while the one before is still evaluated is an overrun: the
+  // sequencer breaks the stream on it, and the flush that follows clears busy. Samples at
+  // the specified rate come at least 56 cycles apart, and an evaluation takes at most 43.
+  assign overrun = dec_valid && !flush && busy;
 
   lane_count : assert property (@(posedge clk) BIN_LANES % 2 == 1 && BIN_LANES >= 5 && BIN_LANES <= 13)
     else $error("search: BIN_LANES must be odd, 5 to 13");
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv	2026-12-23 07:25:58.962434672 +0000
+++ b/rtl/sequencer.sv	2026-12-23 07:25:59.094440685 +0000
@@ -30,6 +30,7 @@
   input  logic [15:0]        confirm_metric,
   input  logic               candidate_valid,
   input  logic               search_sample,
+  input  logic               search_overrun,
 
   output logic               freeze_arm,
   output logic [23:0]        freeze_last,
@@ -191,7 +192,8 @@
     .fire   (clear_counters)
   );
 
-  // stream breaks
+  // stream breaks: a receiver reset, a dropped sample, a gap and a search overrun
+  logic       overrun_seen;
   logic       rx_reset_seen;
   logic       stream_live;
   logic [6:0] gap_count;
@@ -219,7 +221,8 @@
   end
 
   assign gap_break = stream_live & ~sample_valid & (gap_count == 7'd119);
-  assign stream_break = (rx_in_reset & ~rx_reset_seen) | sample_dropped | gap_break;
+  assign overrun_seen = region_clocked[SEARCH] & search_overrun;
+  assign stream_break = (rx_in_reset & ~rx_reset_seen) | sample_dropped | gap_break | overrun_seen;
 
   // unit events, valid only in a cycle that follows a gated edge
   logic confirm_seen;
@@ -611,7 +614,7 @@
   end
 
   // status
-  logic [5:0] sticky;
+  logic [6:0] sticky;
   logic       result_dropped;
 
   assign result_dropped = result_push & result_occupied;
@@ -620,13 +623,13 @@
     if (!rst_n) begin
       sticky <= '0;
     end else begin
-      sticky <= (clear_status ? 6'd0 : sticky)
-              | {confirm_dropped, result_now & ~crc_ok, sample_dropped, abort_now, result_dropped, result_sent};
+      sticky <= (clear_status ? 7'd0 : sticky)
+              | {overrun_seen, confirm_dropped, result_now & ~crc_ok, sample_dropped, abort_now, result_dropped, result_sent};
     end
   end
 
   assign status = {gate_enable[DECODER], gate_enable[DEMOD], gate_enable[CAPTURE], gate_enable[SEARCH],
-                   result_occupied, in_progress, mode, 2'd0, sticky};
+                   result_occupied, in_progress, mode, 1'b0, sticky};
 
   // event counters
   sequencer_counter u_confirm_accepted (
@@ -721,6 +724,21 @@
     .count     (search_samples)
   );
 
+  // An overrun breaks the stream in its own cycle and sets SEARCH_OVERRUN in the next. In
+  // a window mode with the capture region clocked, the break sets flush_pending and the
+  // flush follows two cycles after the overrun, which clears the search's busy flag.
+  overrun_break : assert property (@(posedge clk) !rst_n || !overrun_seen || stream_break)
+    else $error("a search overrun did not break the stream");
+
+  overrun_status : assert property (@(posedge clk)
+    !rst_n || !$past(rst_n) || !$past(overrun_seen) || sticky[6])
+    else $error("SEARCH_OVERRUN not set in the cycle after an overrun");
+
+  overrun_flush : assert property (@(posedge clk)
+    !rst_n || !$past(rst_n) || !$past(rst_n, 2)
+    || !($past(overrun_seen, 2) && $past(window_mode_next, 2) && $past(region_clocked[CAPTURE], 2)) || flush)
+    else $error("no flush two cycles after a search overrun");
+
   // wake latency: enable flop in cycle 1, region open in cycle 3
   for (genvar region = 0; region < 4; region++) begin : g_wake_check
     wake_to_enable : assert property (@(posedge clk)
diff -ru a/rtl/slss.sv b/rtl/slss.sv
--- a/rtl/slss.sv	2026-12-23 07:25:58.962465871 +0000
+++ b/rtl/slss.sv	2026-12-23 07:25:59.094161642 +0000
@@ -246,6 +246,7 @@
   logic [23:0] confirm_index;
   logic [15:0] confirm_metric;
   logic        candidate_valid;
+  logic        search_overrun;
 
   assign search_valid = dec_valid & ~flush;
 
@@ -265,7 +266,8 @@
     .confirm_lane    (confirm_lane),
     .confirm_index   (confirm_index),
     .confirm_metric  (confirm_metric),
-    .candidate_valid (candidate_valid)
+    .candidate_valid (candidate_valid),
+    .overrun         (search_overrun)
   );
 
   // demodulation
@@ -402,6 +404,7 @@
     .confirm_metric        (confirm_metric),
     .candidate_valid       (candidate_valid),
     .search_sample         (search_valid),
+    .search_overrun        (search_overrun),
     .freeze_arm            (freeze_arm),
     .freeze_last           (freeze_last),
     .freeze_release        (freeze_release),
