diff -ru a/rtl/frame_sequencer.sv b/rtl/frame_sequencer.sv
--- a/rtl/frame_sequencer.sv	2026-12-25 18:39:44.466977927 +0000
+++ b/rtl/frame_sequencer.sv	2026-12-25 18:47:52.775879723 +0000
@@ -70,7 +70,8 @@
   output logic                  stream_stop,
 
   output logic                  stream_active,
-  output logic                  core_ready
+  output logic                  core_ready,
+  output logic                  score_wait
 );
 
   // Drain conditions must hold this many cycles in a row, which covers the
@@ -372,6 +373,11 @@
   assign final_bp = best_bp_prev;
   assign final_empty = !best_valid_prev;
 
+  // Waiting for the next frame's first beat: the frame is finished and no
+  // beat is registered. The END check counts whole, so that a beat racing
+  // END leaves the frame's busy count as it would be without END.
+  assign score_wait = (state == SEQ_END_CHECK) || (state == SEQ_FRAME_WAIT && stab_done && !next_started);
+
   // Hold the checks off until the first synchronized reset has acted
   logic reset_done;
 
diff -ru a/rtl/status_counters.sv b/rtl/status_counters.sv
--- a/rtl/status_counters.sv	2026-12-25 18:39:44.467833879 +0000
+++ b/rtl/status_counters.sv	2026-12-25 18:47:49.804642693 +0000
@@ -14,6 +14,7 @@
   input  logic stream_stop,
   input  logic emit_request,
   input  logic [LANES-1:0] arc_beat,
+  input  logic score_wait,
   output logic [15:0] drops_cap,
   output logic [15:0] drops_probe,
   output logic [15:0] lost_words,
@@ -56,6 +57,7 @@
   // frame load
   logic request_taken;
   logic [LANES-1:0] beats_taken;
+  logic score_waiting;
   logic request_armed;
   logic first_request;
   logic window_open;
@@ -64,11 +66,13 @@
   logic [15:0] beats_sum;
   logic [15:0] cycles_sum;
 
-  // Register the port events before they reach the adders. These flops have
-  // no reset, because the ports take no transfer while rst is high.
+  // Register the port events and the wait before they reach the adders.
+  // These flops have no reset, because the ports take no transfer while rst
+  // is high and the sequencer leaves its wait states at once.
   always_ff @(posedge clk) begin
     request_taken <= emit_request;
     beats_taken <= arc_beat;
+    score_waiting <= score_wait;
   end
 
   // Arm at each swap for the frame's first emitting request. The flag needs
@@ -84,9 +88,10 @@
 
   assign first_request = request_armed & request_taken;
 
-  // counts up to and including this cycle
+  // counts up to and including this cycle, the busy count leaving out the
+  // cycles spent waiting for the next frame's scores
   assign beats_sum = count_up(window_beats, BANKS'(beats_taken));
-  assign cycles_sum = count_up(window_cycles, BANKS'(1));
+  assign cycles_sum = count_up(window_cycles, BANKS'(!score_waiting));
 
   // Restart both counts at each first emitting request. Outside a window
   // they run on and are never copied, so they need no reset.
diff -ru a/rtl/wfst_decoder.sv b/rtl/wfst_decoder.sv
--- a/rtl/wfst_decoder.sv	2026-12-25 18:39:44.468117440 +0000
+++ b/rtl/wfst_decoder.sv	2026-12-25 18:47:49.803728692 +0000
@@ -84,6 +84,7 @@
   logic [BP_BITS-1:0] final_bp;
   logic final_empty;
   logic stream_stop;
+  logic score_wait;
   logic stream_active;
   logic core_ready;
 
@@ -326,6 +327,7 @@
     .stream_stop(stream_stop),
     .emit_request(emit_request),
     .arc_beat(arc_beat),
+    .score_wait(score_wait),
     .drops_cap(drops_cap),
     .drops_probe(drops_probe),
     .lost_words(lost_words),
@@ -410,7 +412,8 @@
     .final_empty(final_empty),
     .stream_stop(stream_stop),
     .stream_active(stream_active),
-    .core_ready(core_ready)
+    .core_ready(core_ready),
+    .score_wait(score_wait)
   );
 
   // score loader
