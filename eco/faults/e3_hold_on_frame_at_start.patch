deliberate test bug: puts back review row E3, the hold qualified by the registered
frame_at_start. It rises an edge after a frame's last beat, so a hand-over that lands
as the next frame's first beat follows at once is not held.

--- a/rtl/node_fifo.sv
+++ b/rtl/node_fifo.sv
@@ -89,7 +89,7 @@
   assign could_start = start_after || (node_ready && end_after);
   assign room = ({1'b0, beats_held} + {5'd0, beat_valid} + {5'd0, node_ready}) < 6'(BEAT_CAPACITY);
   assign acceptable = room && (!could_start || frame_start_allowed);
-  assign landing_hold = node_ready && could_start;
+  assign landing_hold = node_ready && frame_at_start;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
