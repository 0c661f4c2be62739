deliberate test bug: puts back design review H6, settings with a zero width or height
start a frame. The pending copy takes the handed-over enable whatever the size.

--- a/rtl/settings_core.sv
+++ b/rtl/settings_core.sv
@@ -49,7 +49,7 @@
       pending_settings <= DEFAULTS;
       transfer_acknowledge <= 1'b0;
     end else if (handover_landing) begin
-      pending_settings <= {transfer_data[38:1], transfer_enable};
+      pending_settings <= transfer_data;
       transfer_acknowledge <= request_landing;
     end
   end
