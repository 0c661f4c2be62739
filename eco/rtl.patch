diff -ru a/rtl/cheju_mc.sv b/rtl/cheju_mc.sv
--- a/rtl/cheju_mc.sv
+++ b/rtl/cheju_mc.sv
@@ -81,6 +81,8 @@
   logic        transfer_acknowledge;
   logic [38:0] pending_settings;
   logic        handover_pending;
+  logic        handover_landing;
+  logic        handover_wake;
 
   settings_ring u_settings_ring (
     .clock                (clk_ring),
@@ -102,9 +104,12 @@
     .transfer_data        (transfer_data),
     .transfer_acknowledge (transfer_acknowledge),
     .pending_settings     (pending_settings),
-    .handover_pending     (handover_pending)
+    .handover_pending     (handover_pending),
+    .handover_landing     (handover_landing)
   );
 
+  assign handover_wake = handover_pending || handover_landing;
+
   // Idle control and the gated core clock
   logic core_clock;
   logic ports_enabled;
@@ -123,7 +128,7 @@
     .node_acceptable      (node_acceptable),
     .fill_prev_acceptable (fill_prev_acceptable),
     .fill_next_acceptable (fill_next_acceptable),
-    .handover_pending     (handover_pending),
+    .handover_pending     (handover_wake),
     .busy                 (busy),
     .gated_clock          (core_clock),
     .ports_enabled        (ports_enabled)
@@ -194,6 +199,7 @@
     .clock               (core_clock),
     .reset_n             (core_reset_n),
     .pending_settings    (pending_settings),
+    .handover_pending    (handover_pending),
     .quad_first_beat     (quad_first_beat),
     .quad_last_beat      (quad_last_beat),
     .frame_at_start      (frame_at_start),
diff -ru a/rtl/frame_control.sv b/rtl/frame_control.sv
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -7,6 +7,7 @@
   input  logic        clock,
   input  logic        reset_n,
   input  logic [38:0] pending_settings,
+  input  logic        handover_pending,
 
   // Node FIFO writes
   input  logic        quad_first_beat,
@@ -147,7 +148,7 @@
   end
 
   assign hazard = quad_tag ? ((quads_in_block[0] != 4'd0) || tag_in_flight[0]) : ((quads_in_block[1] != 4'd0) || tag_in_flight[1]);
-  assign frame_start_allowed = pending_enable && !hazard;
+  assign frame_start_allowed = pending_enable && !hazard && !handover_pending;
 
   assign busy = frame_start || (quads_in_block != '0);
 
diff -ru a/rtl/settings_core.sv b/rtl/settings_core.sv
--- a/rtl/settings_core.sv
+++ b/rtl/settings_core.sv
@@ -6,13 +6,15 @@
   input  logic [38:0] transfer_data,
   output logic        transfer_acknowledge,
   output logic [38:0] pending_settings,
-  output logic        handover_pending
+  output logic        handover_pending,
+  output logic        handover_landing
 );
 
   // Defaults of height, width, phase, threshold1, threshold0 and enable
   localparam logic [38:0] DEFAULTS = {8'd68, 8'd120, 6'd32, 8'd8, 8'd16, 1'b0};
 
   logic request_synchronized;
+  logic request_landing;
   logic transfer_enable;
 
   synchronizer #(.WIDTH(1)) u_request_sync (
@@ -22,7 +24,19 @@
     .synchronized (request_synchronized)
   );
 
+  // The copy lands one cycle after the request leaves the synchronizer, and
+  // frame starts stop from that first cycle, so that a frame whose first beat
+  // was allowed on the old copy latches it before the new one lands.
+  always_ff @(posedge clock or negedge both_reset_n) begin
+    if (!both_reset_n) begin
+      request_landing <= 1'b0;
+    end else begin
+      request_landing <= request_synchronized;
+    end
+  end
+
   assign handover_pending = request_synchronized ^ transfer_acknowledge;
+  assign handover_landing = request_landing ^ transfer_acknowledge;
 
   // A frame starts only with a nonzero width and height, so settings with either at
   // zero are taken with enable 0
@@ -34,9 +48,9 @@
     if (!both_reset_n) begin
       pending_settings <= DEFAULTS;
       transfer_acknowledge <= 1'b0;
-    end else if (handover_pending) begin
+    end else if (handover_landing) begin
       pending_settings <= {transfer_data[38:1], transfer_enable};
-      transfer_acknowledge <= request_synchronized;
+      transfer_acknowledge <= request_landing;
     end
   end
 
