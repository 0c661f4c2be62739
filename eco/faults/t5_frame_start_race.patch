deliberate test bug: puts back design review T5, the frame-start race of releases 1.3
to 2.1. The copy and the acknowledge land as soon as the request is synchronized,
and frame starts go on while the hand-over is pending.

--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -148,7 +148,7 @@
   end
 
   assign hazard = quad_tag ? ((quads_in_block[0] != 4'd0) || tag_in_flight[0]) : ((quads_in_block[1] != 4'd0) || tag_in_flight[1]);
-  assign frame_start_allowed = pending_enable && !hazard && !handover_pending;
+  assign frame_start_allowed = pending_enable && !hazard;
 
   assign busy = frame_start || (quads_in_block != '0);
 
--- a/rtl/settings_core.sv
+++ b/rtl/settings_core.sv
@@ -48,9 +48,9 @@
     if (!both_reset_n) begin
       pending_settings <= DEFAULTS;
       transfer_acknowledge <= 1'b0;
-    end else if (handover_landing) begin
+    end else if (handover_pending) begin
       pending_settings <= {transfer_data[38:1], transfer_enable};
-      transfer_acknowledge <= request_landing;
+      transfer_acknowledge <= request_synchronized;
     end
   end
 
