deliberate test bug: puts back design review E3, the landing delayed only while the
registered frame_at_start is high. That flag rises an edge after a frame's last
beat, so a frame whose first beat follows at once can still take the new copy.

--- a/rtl/cheju_mc.sv
+++ b/rtl/cheju_mc.sv
@@ -101,6 +101,7 @@
     .clock                (clk_core),
     .both_reset_n         (both_core_reset_n),
     .transfer_request     (transfer_request),
+    .frame_at_start       (frame_at_start),
     .transfer_data        (transfer_data),
     .transfer_acknowledge (transfer_acknowledge),
     .pending_settings     (pending_settings),
--- a/rtl/settings_core.sv
+++ b/rtl/settings_core.sv
@@ -3,6 +3,7 @@
   input  logic        clock,
   input  logic        both_reset_n,
   input  logic        transfer_request,
+  input  logic        frame_at_start,
   input  logic [38:0] transfer_data,
   output logic        transfer_acknowledge,
   output logic [38:0] pending_settings,
@@ -36,7 +37,7 @@
   end
 
   assign handover_pending = request_synchronized ^ transfer_acknowledge;
-  assign handover_landing = request_landing ^ transfer_acknowledge;
+  assign handover_landing = frame_at_start ? (request_landing ^ transfer_acknowledge) : handover_pending;
 
   // A frame starts only with a nonzero width and height, so settings with either at
   // zero are taken with enable 0
@@ -50,7 +51,7 @@
       transfer_acknowledge <= 1'b0;
     end else if (handover_landing) begin
       pending_settings <= {transfer_data[38:1], transfer_enable};
-      transfer_acknowledge <= request_landing;
+      transfer_acknowledge <= frame_at_start ? request_landing : request_synchronized;
     end
   end
 
