deliberate test bug: puts back design review E1, the copy delayed alone. The
acknowledge still follows the request as soon as it is synchronized, so the
hand-over ends before the copy lands and the update is lost.

--- a/rtl/settings_core.sv
+++ b/rtl/settings_core.sv
@@ -48,9 +48,13 @@
     if (!both_reset_n) begin
       pending_settings <= DEFAULTS;
       transfer_acknowledge <= 1'b0;
-    end else if (handover_landing) begin
-      pending_settings <= {transfer_data[38:1], transfer_enable};
-      transfer_acknowledge <= request_landing;
+    end else begin
+      if (handover_landing) begin
+        pending_settings <= {transfer_data[38:1], transfer_enable};
+      end
+      if (handover_pending) begin
+        transfer_acknowledge <= request_synchronized;
+      end
     end
   end
 
