deliberate test bug: puts back review row T5, the frame-start race of release 2.1.
The frame start no longer waits for a pending hand-over and the landing is never
held, so a frame can start on one copy of the settings and latch the next.

--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -148,7 +148,7 @@
   end
 
   assign hazard = quad_tag ? ((quads_in_block[0] != 4'd0) || tag_in_flight[0]) : ((quads_in_block[1] != 4'd0) || tag_in_flight[1]);
-  assign frame_start_allowed = pending_enable && !hazard && !handover_pending;
+  assign frame_start_allowed = pending_enable && !hazard;
 
   assign busy = frame_start || (quads_in_block != '0);
 
--- a/rtl/node_fifo.sv
+++ b/rtl/node_fifo.sv
@@ -89,7 +89,7 @@
   assign could_start = start_after || (node_ready && end_after);
   assign room = ({1'b0, beats_held} + {5'd0, beat_valid} + {5'd0, node_ready}) < 6'(BEAT_CAPACITY);
   assign acceptable = room && (!could_start || frame_start_allowed);
-  assign landing_hold = node_ready && could_start;
+  assign landing_hold = 1'b0;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
--- a/rtl/settings_core.sv
+++ b/rtl/settings_core.sv
@@ -37,7 +37,7 @@
     if (!both_reset_n) begin
       pending_settings <= DEFAULTS;
       transfer_acknowledge <= 1'b0;
-    end else if (handover_pending && !landing_hold) begin
+    end else if (handover_pending) begin
       pending_settings <= {transfer_data[38:1], transfer_enable};
       transfer_acknowledge <= request_synchronized;
     end
