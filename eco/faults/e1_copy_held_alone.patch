deliberate test bug: puts back review row E1, the hold on the copy alone. The
acknowledge is still loaded on every pending cycle, so a landing under the hold
ends the hand-over and the update is lost.

--- a/rtl/settings_core.sv
+++ b/rtl/settings_core.sv
@@ -37,8 +37,10 @@
     if (!both_reset_n) begin
       pending_settings <= DEFAULTS;
       transfer_acknowledge <= 1'b0;
-    end else if (handover_pending && !landing_hold) begin
-      pending_settings <= {transfer_data[38:1], transfer_enable};
+    end else if (handover_pending) begin
+      if (!landing_hold) begin
+        pending_settings <= {transfer_data[38:1], transfer_enable};
+      end
       transfer_acknowledge <= request_synchronized;
     end
   end
