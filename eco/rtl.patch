diff -ru a/rtl/cheju_mc.sv b/rtl/cheju_mc.sv
--- a/rtl/cheju_mc.sv
+++ b/rtl/cheju_mc.sv
@@ -81,6 +81,7 @@
   logic        transfer_acknowledge;
   logic [38:0] pending_settings;
   logic        handover_pending;
+  logic        landing_hold;
 
   settings_ring u_settings_ring (
     .clock                (clk_ring),
@@ -99,6 +100,7 @@
     .clock                (clk_core),
     .both_reset_n         (both_core_reset_n),
     .transfer_request     (transfer_request),
+    .landing_hold         (landing_hold),
     .transfer_data        (transfer_data),
     .transfer_acknowledge (transfer_acknowledge),
     .pending_settings     (pending_settings),
@@ -180,6 +182,7 @@
     .quad_row            (quad_row),
     .quad_row_end        (quad_row_end),
     .acceptable          (node_acceptable),
+    .landing_hold        (landing_hold),
     .head_valid          (head_valid),
     .head_grid           (head_grid),
     .head_tag            (head_tag),
@@ -194,6 +197,7 @@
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
 
diff -ru a/rtl/node_fifo.sv b/rtl/node_fifo.sv
--- a/rtl/node_fifo.sv
+++ b/rtl/node_fifo.sv
@@ -26,6 +26,7 @@
   input  logic [7:0]       quad_row,
   input  logic             quad_row_end,
   output logic             acceptable,
+  output logic             landing_hold,
 
   // Head grid
   output logic             head_valid,
@@ -88,6 +89,7 @@
   assign could_start = start_after || (node_ready && end_after);
   assign room = ({1'b0, beats_held} + {5'd0, beat_valid} + {5'd0, node_ready}) < 6'(BEAT_CAPACITY);
   assign acceptable = room && (!could_start || frame_start_allowed);
+  assign landing_hold = node_ready && could_start;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
diff -ru a/rtl/settings_core.sv b/rtl/settings_core.sv
--- a/rtl/settings_core.sv
+++ b/rtl/settings_core.sv
@@ -3,6 +3,7 @@
   input  logic        clock,
   input  logic        both_reset_n,
   input  logic        transfer_request,
+  input  logic        landing_hold,
   input  logic [38:0] transfer_data,
   output logic        transfer_acknowledge,
   output logic [38:0] pending_settings,
@@ -29,12 +30,14 @@
   assign transfer_enable = transfer_data[0] && (transfer_data[30:23] != 8'd0) && (transfer_data[38:31] != 8'd0);
 
   // The transfer register has been stable since the request toggled, so we copy it
-  // without synchronizing its bits
+  // without synchronizing its bits. The copy and the acknowledge wait together
+  // for one cycle while a frame's first beat may be taken on the old copy, since
+  // the frame latches the copy one edge after that beat.
   always_ff @(posedge clock or negedge both_reset_n) begin
     if (!both_reset_n) begin
       pending_settings <= DEFAULTS;
       transfer_acknowledge <= 1'b0;
-    end else if (handover_pending) begin
+    end else if (handover_pending && !landing_hold) begin
       pending_settings <= {transfer_data[38:1], transfer_enable};
       transfer_acknowledge <= request_synchronized;
     end
