diff -ru a/tb/cheju_mc_tb.sv b/tb/cheju_mc_tb.sv
--- a/tb/cheju_mc_tb.sv
+++ b/tb/cheju_mc_tb.sv
@@ -236,22 +236,41 @@
     end
   end
 
-  // Frame start aimed at one edge of a hand-over of zero-size settings. An awake block
-  // takes a frame start that waits on a hand-over at edge 5, so we count the new pending
-  // copy as reaching the frame start at that edge.
-  localparam int AWAKE_START_EDGE = 5;
-  localparam int AIM_WAITING = 0;
-  localparam int AIM_STARTED = 1;
-  localparam int AIM_REFUSED = 2;
-  int aim_frame = -1;
-  int aim_update = -1;
-  int aim_edge = 0;
-  int aim_outcome = AIM_WAITING;
-  settings_t aim_own = SETTINGS_DEFAULT;
-  settings_t aim_zero = SETTINGS_DEFAULT;
-  settings_t aim_next = SETTINGS_DEFAULT;
+  // Edges of a hand-over as the specification counts them: edge 1 is the first core edge
+  // after the ring edge that takes ring_update. The request leaves the synchronizer at
+  // edge 2 (the bench keeps every planned update edge clear of a core edge), and the copy
+  // lands one edge later again, whatever the node link does.
+  localparam int PENDING_EDGE = 2;
+  localparam int LANDING_EDGE = PENDING_EDGE + 2;
+
+  // node_ready is a register, so it stops a frame's first beat one edge after the request
+  // is pending. A first beat taken up to then latches the old copy at the next edge.
+  localparam int LAST_OLD_START_EDGE = PENDING_EDGE + 1;
+
+  // A start that the landed copy allows is taken at the second edge after the landing,
+  // whether the block was awake or woken by the hand-over
+  localparam int NEW_START_EDGE = LANDING_EDGE + 2;
+
+  // Frame start raced against a planned update
+  int race_frame = -1;
+  int race_before = -1;
+  bit race_back = 1'b0;
+  int race_edge = 0;
+  bit race_woke = 1'b0;
+  int race_start_edge = 0;
+  bit race_new_allows = 1'b0;
+  bit race_watch = 1'b0;
+  bit race_resolved = 1'b0;
+  longint race_edge1 = -1;
+  longint race_offered = -1;
+  string race_name = "";
+
+  // Beat held back until a planned cycle, so that a frame start meets a hand-over exactly
+  int release_frame = -1;
+  int release_beat = 0;
+  longint release_cycle = -1;
 
-  // A hand-over takes at most 3 ring cycles and 4 core cycles
+  // A hand-over takes at most 3 ring cycles and 5 core cycles
   function automatic bit settings_settled();
     return !ring_busy && ($realtime > last_update_ns + 3.0 * 40.0 + 6.0 * period_ns + 40.0);
   endfunction
@@ -284,6 +303,7 @@
   longint release_node_edge = -1;
   bit expect_quiet = 1'b0;
   int expect_next_frame_offered = -1;
+  bit wait_enable = 1'b1;
   bit expect_node_refused = 1'b0;
   bit expect_node_offered = 1'b0;
   int release_edge_min = 3;
@@ -445,42 +465,56 @@
     wake_raise = -1;
   endfunction
 
-  // The beat offered at the aimed edge is either taken there or refused until the next
-  // hand-over. Before the new copy it must be taken, and the frame runs on its own
-  // settings; at that edge either outcome is allowed; after it the beat must be refused.
-  function automatic void aim_resolve(logic ready);
+  function automatic longint race_edge_number(longint edge_index);
+    return edge_index - race_edge1 + 1;
+  endfunction
+
+  // node_ready for the race frame's first beat at this edge: high on the old copy up to
+  // the edge after the request is pending, low from there until the landed copy may start
+  // a frame, and high from then on if that copy allows it. A sleeping block has it low
+  // until then.
+  function automatic logic race_first_ready(longint edge_number);
+    if (!race_woke && edge_number <= LAST_OLD_START_EDGE)
+      return 1'b1;
+    if (race_new_allows && edge_number >= NEW_START_EDGE)
+      return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // node_ready at every edge from the plan to the race frame's first beat. The beats of
+  // the frame before are mid-quad beats, which an awake block with room must take.
+  function automatic void race_ready_check(logic ready);
     longint edge_number;
-    edge_number = cycle - update_edge + 1;
-    if (edge_number != aim_edge)
-      fail($sformatf("frame %0d offered at edge %0d of the hand-over, aimed at edge %0d", aim_frame, edge_number,
-                     aim_edge));
-    if (ready === 1'b1) begin
-      aim_outcome = AIM_STARTED;
-      frame_settings[aim_frame] = aim_own;
-      if (edge_number > AWAKE_START_EDGE)
-        fail($sformatf("frame %0d started at edge %0d of the hand-over of width %0d and height %0d, after the new copy",
-                       aim_frame, edge_number, aim_zero.width, aim_zero.height));
-    end else begin
-      aim_outcome = AIM_REFUSED;
-      frame_settings[aim_frame] = aim_next;
-      expect_node_refused = 1'b1;
-      expect_node_offered = 1'b1;
-      $display("frame %0d refused at edge %0d of the hand-over of width %0d and height %0d", aim_frame, edge_number,
-               aim_zero.width, aim_zero.height);
-      if (edge_number < AWAKE_START_EDGE)
-        fail($sformatf("frame %0d refused at edge %0d of the hand-over of width %0d and height %0d, before the new copy",
-                       aim_frame, edge_number, aim_zero.width, aim_zero.height));
-    end
+    quad_t quad;
+    logic expected_ready;
+    if (!race_watch || node_queue.size() == 0)
+      return;
+    edge_number = race_edge_number(cycle);
+    quad = node_queue[0];
+    if (quad.frame == race_frame && node_beat == 0 && quad.quad_row == 0 && quad.quad_column == 0)
+      expected_ready = race_first_ready(edge_number);
+    else if (quad.frame == race_before)
+      expected_ready = 1'b1;
+    else
+      return;
+    if (ready !== expected_ready)
+      fail($sformatf("%s: node_ready %b at edge %0d, expected %b (frame %0d, beat %0d next)", race_name, ready,
+                     edge_number, expected_ready, quad.frame, node_beat));
   endfunction
 
-  function automatic void aimed_start_check(int frame);
+  function automatic void race_started(longint edge_index);
     longint edge_number;
-    edge_number = frame_start_edge[frame] - update_edge + 1;
-    $display("frame %0d started at edge %0d of the hand-over of width %0d and height %0d, checked on its own settings",
-             frame, edge_number, aim_zero.width, aim_zero.height);
-    if (edge_number != aim_edge)
-      fail($sformatf("frame %0d started at edge %0d of the hand-over, aimed at edge %0d", frame, edge_number,
-                     aim_edge));
+    edge_number = race_edge_number(edge_index);
+    $display("%s: frame %0d offered at edge %0d, taken at edge %0d", race_name, race_frame,
+             race_edge_number(race_offered), edge_number);
+    if (race_start_edge == 0)
+      fail($sformatf("%s: frame %0d started at edge %0d, but its copy starts no frame", race_name, race_frame,
+                     edge_number));
+    else if (edge_number != race_start_edge)
+      fail($sformatf("%s: frame %0d started at edge %0d, expected at edge %0d", race_name, race_frame, edge_number,
+                     race_start_edge));
+    race_watch = 1'b0;
+    race_resolved = 1'b1;
   endfunction
 
   task automatic fill_restart(int link, int frame);
@@ -520,8 +554,8 @@
             latency_frame = 1'b0;
             latency_raise = -1;
           end
-          if (quad.frame == aim_frame && aim_outcome == AIM_STARTED)
-            aimed_start_check(quad.frame);
+          if (quad.frame == race_frame)
+            race_started(cycle - 1);
           else if (!pending_settings.enable)
             fail($sformatf("frame %0d started while enable is 0", quad.frame));
           else if (!frames_start(pending_settings))
@@ -532,6 +566,10 @@
                            quad.frame, pending_settings, frame_settings[quad.frame]));
         end
       end
+      if (node_beat == 6 && race_back && quad.frame == race_before && frame_last_quad(quad)
+          && race_edge_number(cycle - 1) != race_edge - 1)
+        fail($sformatf("%s: last beat of frame %0d taken at edge %0d, planned at edge %0d", race_name, quad.frame,
+                       race_edge_number(cycle - 1), race_edge - 1));
       if (node_beat == 6) begin
         model.quad(quad.grid, frame_settings[quad.frame], quad.quad_row, quad.quad_column, expected);
         pairs_expected += 128;
@@ -546,6 +584,7 @@
       if (node_gap_percent > 0 && random_percent(node_gap_percent))
         node_gap = random_range(1, 12);
     end
+    race_ready_check(ready);
 
     if (!node_valid && node_queue.size() > 0) begin
       quad_t quad;
@@ -558,10 +597,11 @@
       end else if (node_gap > 0) begin
         node_gap--;
         allowed = 1'b0;
-      end else if (node_beat == 0 && quad.frame == aim_frame && aim_outcome == AIM_WAITING) begin
-        allowed = ring_updates_seen == aim_update && cycle == update_edge + aim_edge - 1;
+      end else if (quad.frame == release_frame && node_beat == release_beat
+                   && ((release_beat == 0) ? (quad.quad_row == 0 && quad.quad_column == 0) : frame_last_quad(quad))) begin
+        allowed = release_cycle >= 0 && cycle >= release_cycle;
       end else if (node_beat == 0 && quad.quad_row == 0 && quad.quad_column == 0 && latency_frame) begin
-        allowed = !ring_busy && $realtime >= last_update_ns + 3.0 * 40.0 + 4.0 * period_ns;
+        allowed = !ring_busy && $realtime >= last_update_ns + 3.0 * 40.0 + 5.0 * period_ns;
       end else if (node_beat == 0 && quad.quad_row == 0 && quad.quad_column == 0
                    && !frame_start_free && !settings_settled()) begin
         allowed = 1'b0;
@@ -577,13 +617,12 @@
           wake_raised(ready);
         if (node_beat == 0 && latency_frame && latency_raise < 0)
           latency_raise = cycle;
+        if (node_beat == 0 && quad.frame == race_frame && race_offered < 0)
+          race_offered = cycle;
       end
     end
 
     node_taken = node_valid && ready;
-    if (node_valid && node_beat == 0 && aim_outcome == AIM_WAITING && node_queue.size() > 0
-        && node_queue[0].frame == aim_frame)
-      aim_resolve(ready);
     if (node_taken && wake_source == WAKE_NODE && wake_raise >= 0)
       wake_taken("node beat");
   endtask
@@ -734,8 +773,8 @@
                          link, fill_offer[link], fill_frame[link], fill_quad_row[link], fill_strip[link],
                          fill_row[link], fill_beat_index[link], expect_next_frame_offered));
       end
-      if (fill_prev_valid !== 1'b1 || fill_next_valid !== 1'b1 || pending_settings.enable !== 1'b1)
-        fail("between frames: both fill valids and enable must stay at 1");
+      if (fill_prev_valid !== 1'b1 || fill_next_valid !== 1'b1 || pending_settings.enable !== wait_enable)
+        fail($sformatf("between frames: both fill valids must stay at 1 and enable at %b", wait_enable));
     end
     if (expect_node_refused && node_ready_now !== 1'b0)
       fail("node_ready high at a frame start with enable 0 or a zero width or height");
@@ -1161,10 +1200,6 @@
     finish_run();
   endtask
 
-  // Edge of its hand-over at which the frozen RTL takes a frame start that waited with
-  // enable 0. A sleeping block needs one edge more than an awake one, for the gate to open.
-  localparam int SLEEP_START_EDGE = 6;
-
   // Settings updates against frame starts, enable and zero sizes
   task automatic run_settings();
     settings_t first_settings;
@@ -1172,9 +1207,6 @@
     settings_t third_settings;
     settings_t disabled;
     settings_t last_settings;
-    settings_t own_settings;
-    settings_t zero_settings;
-    settings_t next_settings;
     int first;
     int second;
     int third;
@@ -1186,6 +1218,14 @@
     disabled = make_settings(6, 2, 50, 8, 8, 1'b0);
     last_settings = make_settings(2, 3, 33, 16, 8);
 
+    // +race_kind, +race_start, +race_edge and +race_mode run only the frame starts
+    // raced against a hand-over that they select
+    if (race_selected()) begin
+      power_up(random_settings(1, 1));
+      race_family();
+      finish_run();
+    end
+
     // Quads far apart, so the block drains between them, and an update in mid-frame
     first = add_frame(first_settings);
     power_up(first_settings);
@@ -1232,24 +1272,8 @@
     zero_size_frames(make_settings(2, 2, 40, 25, 7), make_settings(0, 0, 40, 25, 7),
                      make_settings(3, 1, 52, 18, 2), 1500, 1'b1);
 
-    // Zero width, zero height and both, with the next frame's first beat offered one edge
-    // before the edge where the new copy reaches a frame start, at it and one edge after, in
-    // operation and with test_mode at 1. The frozen RTL fails the edge before (tb/README.rst,
-    // Known misses), so that edge runs only with +zero_edge_before, outside the sign-off's runs.
-    cycle_limit = 120000;
-    own_settings = make_settings(2, 1, 9, 14, 6);
-    for (int mode = 0; mode < 2; mode++) begin
-      test_mode = mode[0];
-      for (int field = 0; field < 3; field++) begin
-        for (int offset = $test$plusargs("zero_edge_before") ? -1 : 0; offset <= 1; offset++) begin
-          zero_settings = random_settings((field == 1) ? 2 : 0, (field == 0) ? 1 : 0);
-          next_settings = random_settings(2, 1);
-          zero_size_edge(own_settings, zero_settings, next_settings, AWAKE_START_EDGE + offset);
-          own_settings = next_settings;
-        end
-      end
-    end
-    test_mode = 1'b0;
+    ring_write(random_settings(1, 1));
+    race_family();
     finish_run();
   endtask
 
@@ -1306,6 +1330,7 @@
   task automatic zero_size_wait(int next, settings_t zero, settings_t next_settings);
     int waited;
     waited = 0;
+    wait_enable = zero.enable;
     while (!node_valid && waited < 1000) begin
       @(negedge clk_core);
       waited++;
@@ -1323,12 +1348,12 @@
     expect_next_frame_offered = -1;
     expect_node_refused = 1'b0;
     expect_node_offered = 1'b0;
+    wait_enable = 1'b1;
     if (frame_start_edge.exists(next))
       fail($sformatf("frame %0d started on settings with width %0d and height %0d", next, zero.width,
                      zero.height));
 
-    // The hand-over wakes the block and starts the waiting frame at the edge that it does
-    // after a wait with enable at 0, which shows that the block slept as then
+    // The hand-over wakes the block, and the copy that it lands starts the waiting frame
     ring_write(next_settings);
     waited = 0;
     while (!frame_start_edge.exists(next) && waited < 1000) begin
@@ -1338,78 +1363,395 @@
     if (!frame_start_edge.exists(next))
       fail($sformatf("frame %0d not started 1000 cycles after its settings were handed over", next));
     else
-      sleep_start_check(next, "ended the zero-size wait");
+      sleep_start_check(next, "ended the wait");
     drain(8000);
   endtask
 
-  // A frame on its own settings, and the next frame's first beat offered at one edge of a
-  // hand-over of zero-size settings that is made while the block is awake and ready for
-  // that frame start. The frame refused, or the one after it, waits for next_settings.
-  task automatic zero_size_edge(settings_t own, settings_t zero, settings_t next_settings, int start_edge);
-    int frame;
-    int race;
-    int waiting;
-    frame_start_free = 1'b0;
-    if (pending_settings !== own) begin
-      ring_write(own);
-      while (!settings_settled())
-        @(negedge clk_core);
+  // A frame start that waited on a sleeping block for a copy that allows it
+  function automatic void sleep_start_check(int frame, string handover);
+    longint edge_number;
+    edge_number = frame_start_edge[frame] - update_edge + 1;
+    $display("frame %0d started at edge %0d of the hand-over that %s", frame, edge_number, handover);
+    if (edge_number != NEW_START_EDGE)
+      fail($sformatf("frame %0d started at edge %0d of the hand-over that %s, expected at edge %0d", frame,
+                     edge_number, handover, NEW_START_EDGE));
+  endfunction
+
+  // Kinds of new settings raced against a frame start
+  localparam int RACE_ZERO_WIDTH = 0;
+  localparam int RACE_ZERO_HEIGHT = 1;
+  localparam int RACE_ZERO_BOTH = 2;
+  localparam int RACE_DISABLED = 3;
+  localparam int RACE_CHANGE = 4;
+  string race_kind_names[5] = '{"zero width", "zero height", "zero size", "enable 0", "new phase"};
+
+  // Every kind moves the phase by a quarter or more and draws new thresholds, so a frame
+  // run on the wrong copy shows in its pairs
+  function automatic settings_t race_settings(int kind, settings_t old_copy);
+    settings_t copy;
+    copy = random_settings(1, 1);
+    copy.phase = 6'(int'(old_copy.phase) + random_range(16, 48));
+    case (kind)
+      RACE_ZERO_WIDTH: copy.width = 8'd0;
+      RACE_ZERO_HEIGHT: copy.height = 8'd0;
+      RACE_ZERO_BOTH: begin
+        copy.width = 8'd0;
+        copy.height = 8'd0;
+      end
+      RACE_DISABLED: copy.enable = 1'b0;
+      default: ;
+    endcase
+    return copy;
+  endfunction
+
+  // Time of the last rising edge of clk_ring
+  real ring_rise_ns = 0.0;
+
+  always @(posedge clk_ring)
+    ring_rise_ns = $realtime;
+
+  // Update at the next ring edge that lies at least 1 ns before and 0.5 ns after a core
+  // edge, so that the request leaves the synchronizer at edge 2, with edge 1 far enough
+  // ahead that the held beat can still be offered at offer_edge. The shift register must
+  // already hold the new settings.
+  task automatic planned_update(int offer_edge);
+    real rise_ns;
+    real negedge_ns;
+    real first_ns;
+    longint steps;
+    longint edge1;
+    @(negedge clk_core);
+    #(period_ns / 8.0);
+    negedge_ns = $realtime - period_ns / 8.0;
+    if (ring_pause_ns != 0.0)
+      fail("planned update with a stretched ring cycle");
+    rise_ns = ring_rise_ns + 40.0;
+    forever begin
+      if (rise_ns - 20.0 > $realtime + 0.5) begin
+        steps = longint'($floor((rise_ns - negedge_ns - period_ns / 2.0) / period_ns)) + 1;
+        first_ns = negedge_ns + period_ns / 2.0 + steps * period_ns;
+        edge1 = cycle + steps;
+        if (first_ns - rise_ns >= 1.0 && rise_ns - (first_ns - period_ns) >= 0.5 && edge1 + offer_edge - 1 > cycle + 1)
+          break;
+      end
+      rise_ns += 40.0;
     end
-    frame = add_frame(own);
-    queue_frame(frame, FIELD_RANDOM);
-    race = add_frame(next_settings);
-    aim_frame = race;
-    aim_edge = start_edge;
-    aim_update = -1;
-    aim_outcome = AIM_WAITING;
-    aim_own = own;
-    aim_zero = zero;
-    aim_next = next_settings;
-    queue_frame(race, FIELD_RANDOM);
-    wait_for_frame_start(frame);
-    ring_load(zero);
+    race_edge1 = edge1;
+    if (release_frame >= 0 && release_cycle < 0)
+      release_cycle = edge1 + offer_edge - 1;
+    race_watch = 1'b1;
 
-    // Update once every quad of the frame is in and node_ready is up for the next start
-    while (node_queue[0].frame != race || node_beat != 0 || node_ready !== 1'b1)
-      @(negedge clk_core);
-    @(negedge clk_ring);
-    aim_update = ring_updates + 1;
+    while ($realtime < rise_ns - 20.0 - 0.01)
+      @(negedge clk_ring);
+    ring_busy = 1'b1;
     ring_update = 1'b1;
-    while (ring_updates_seen != aim_update) begin
-      if (node_ready !== 1'b1)
-        fail($sformatf("node_ready fell before the hand-over aimed at frame %0d", race));
-      @(negedge clk_core);
-    end
-    $display("settings with width %0d and height %0d handed over with test_mode %b, frame %0d offered at edge %0d",
-             zero.width, zero.height, test_mode, race, start_edge);
+    @(posedge clk_ring);
+    if ($realtime < rise_ns - 0.01 || $realtime > rise_ns + 0.01)
+      fail($sformatf("planned update at %0.3f ns came at %0.3f ns", rise_ns, $realtime));
     @(negedge clk_ring);
     ring_update = 1'b0;
     ring_busy = 1'b0;
+  endtask
+
+  // Wait until the race frame's first beat is decided, taken or refused past every edge
+  // that could take it
+  task automatic race_settle();
+    while (!race_resolved && race_edge_number(cycle) < ((race_edge > NEW_START_EDGE) ? race_edge : NEW_START_EDGE) + 3)
+      @(negedge clk_core);
+    if (update_edge != race_edge1)
+      fail($sformatf("%s: update seen at core edge %0d, planned at %0d", race_name, update_edge, race_edge1));
+    if (race_edge > 0 && (race_offered < 0 || race_edge_number(race_offered) != race_edge))
+      fail($sformatf("%s: first beat offered at edge %0d, planned at edge %0d", race_name,
+                     (race_offered < 0) ? 0 : race_edge_number(race_offered), race_edge));
+    if (race_edge == 0 && (race_offered < 0 || race_edge_number(race_offered) > 0))
+      fail($sformatf("%s: first beat not offered before the update", race_name));
+    if (race_start_edge == 0 && !race_resolved)
+      $display("%s: frame %0d refused through edge %0d", race_name, race_frame, race_edge_number(cycle));
+    if (race_start_edge != 0 && !race_resolved)
+      fail($sformatf("%s: frame %0d not started by edge %0d, expected at edge %0d", race_name, race_frame,
+                     race_edge_number(cycle), race_start_edge));
+    race_watch = 1'b0;
+  endtask
+
+  function automatic void race_clear();
+    race_frame = -1;
+    race_before = -1;
+    race_back = 1'b0;
+    race_woke = 1'b0;
+    race_watch = 1'b0;
+    release_frame = -1;
+    release_cycle = -1;
+  endfunction
+
+  // A frame on the pending copy, then a frame start raced against a hand-over of settings
+  // of the given kind. With back set, the last three beats of the frame before are held
+  // back and then sent so that its last beat is taken at offer_edge - 1 and the race
+  // frame's first beat follows at once. Otherwise that first beat waits behind the frame
+  // before, with node_ready high, for ready_wait cycles or more, and is offered exactly at
+  // offer_edge. extra_updates hand over other settings while it waits, and hold_pixels
+  // keeps the block awake meanwhile with pix_ready low.
+  task automatic race_case(int kind, bit back, int offer_edge, int extra_updates = 0, int ready_wait = 0,
+                           bit hold_pixels = 1'b0);
+    settings_t old_copy;
+    settings_t new_copy;
+    settings_t next_copy;
+    settings_t race_copy;
+    int after;
+    int waited;
+    old_copy = pending_settings;
+    if (!frames_start(old_copy))
+      fail("a frame start race needs a pending copy that starts frames");
+    new_copy = race_settings(kind, old_copy);
+    next_copy = race_settings(RACE_CHANGE, new_copy);
+    if (back)
+      race_name = $sformatf("%s back to back, edge %0d, test_mode %b", race_kind_names[kind], offer_edge, test_mode);
+    else
+      race_name = $sformatf("%s after a gap, edge %0d, test_mode %b", race_kind_names[kind], offer_edge, test_mode);
+    drain(8000);
+    if (extra_updates == 0)
+      ring_load(new_copy);
+
+    // The outcome is the same after a gap and back to back, since node_ready for a beat
+    // that may be a frame's first follows the pending copy either way
+    race_back = back;
+    race_edge = offer_edge;
+    race_woke = 1'b0;
+    race_new_allows = frames_start(new_copy);
+    if (offer_edge <= LAST_OLD_START_EDGE) begin
+      race_start_edge = offer_edge;
+      race_copy = old_copy;
+    end else if (race_new_allows) begin
+      race_start_edge = (offer_edge > NEW_START_EDGE) ? offer_edge : NEW_START_EDGE;
+      race_copy = new_copy;
+    end else begin
+      race_start_edge = 0;
+      race_copy = next_copy;
+    end
+    if (race_start_edge == 0)
+      $display("%s: frame start expected to wait for the next copy", race_name);
+    else
+      $display("%s: frame start expected at edge %0d on the %s copy", race_name, race_start_edge,
+               (race_copy === old_copy) ? "old" : "new");
+
+    pix_hold = hold_pixels;
+    race_before = add_frame(old_copy);
+    queue_frame(race_before, FIELD_RANDOM);
+    race_frame = add_frame(race_copy);
+    queue_frame(race_frame, FIELD_RANDOM);
+    race_resolved = 1'b0;
+    race_offered = -1;
+    race_edge1 = -1;
+    release_frame = back ? race_before : race_frame;
+    release_beat = back ? 4 : 0;
+    release_cycle = -1;
 
-    while (aim_outcome == AIM_WAITING)
+    waited = 0;
+    while (node_queue.size() == 0 || node_queue[0].frame != release_frame || node_beat != release_beat
+           || node_valid || node_ready !== 1'b1) begin
       @(negedge clk_core);
-    if (aim_outcome == AIM_STARTED) begin
-      waiting = add_frame(next_settings);
-      queue_frame(waiting, FIELD_RANDOM);
-      while (node_queue[0].frame != waiting)
+      waited++;
+      if (waited > 3000) begin
+        fail($sformatf("%s: node_ready never rose for the held beat", race_name));
+        finish_run();
+      end
+    end
+    core_cycles(ready_wait);
+    for (int i = 0; i < extra_updates; i++) begin
+      ring_write(race_settings(RACE_CHANGE, pending_settings));
+      $display("%s: settings handed over while node_ready waits", race_name);
+    end
+    if (extra_updates > 0)
+      ring_load(new_copy);
+    if (node_ready !== 1'b1)
+      fail($sformatf("%s: node_ready fell before the planned update", race_name));
+    planned_update(back ? offer_edge - 3 : offer_edge);
+    race_settle();
+    pix_hold = 1'b0;
+
+    // Refused: the frame waits for the next copy. Started on the old copy: the frame after
+    // it runs on the new copy or waits for the next.
+    if (race_start_edge == 0) begin
+      after = race_frame;
+      race_clear();
+      expect_node_refused = 1'b1;
+      expect_node_offered = 1'b1;
+      drain_pairs_only();
+      zero_size_wait(after, new_copy, next_copy);
+    end else if (race_copy === old_copy && !race_new_allows) begin
+      race_clear();
+      after = add_frame(next_copy);
+      queue_frame(after, FIELD_RANDOM);
+      while (node_queue.size() > 0 && node_queue[0].frame != after)
         @(negedge clk_core);
+      drain_pairs_only();
+      zero_size_wait(after, new_copy, next_copy);
+    end else if (race_copy === old_copy) begin
+      race_clear();
+      after = add_frame(new_copy);
+      queue_frame(after, FIELD_RANDOM);
     end else begin
-      waiting = race;
+      race_clear();
     end
-    drain_pairs_only();
-    zero_size_wait(waiting, zero, next_settings);
-    aim_frame = -1;
   endtask
 
-  function automatic void sleep_start_check(int frame, string handover);
-    longint edge_number;
-    edge_number = frame_start_edge[frame] - update_edge + 1;
-    $display("frame %0d started at edge %0d of the hand-over that %s", frame, edge_number, handover);
-    if (edge_number != SLEEP_START_EDGE)
-      fail($sformatf("frame %0d started at edge %0d of the hand-over that %s, a sleeping block starts it at edge %0d",
-                     frame, edge_number, handover, SLEEP_START_EDGE));
+  int race_only_kind = -1;
+  int race_only_start = -1;
+  int race_only_edge = -1;
+  int race_only_mode = -1;
+
+  function automatic bit race_selected();
+    void'($value$plusargs("race_kind=%d", race_only_kind));
+    void'($value$plusargs("race_start=%d", race_only_start));
+    void'($value$plusargs("race_edge=%d", race_only_edge));
+    void'($value$plusargs("race_mode=%d", race_only_mode));
+    return race_only_kind >= 0 || race_only_start >= 0 || race_only_edge >= 0 || race_only_mode >= 0;
+  endfunction
+
+  function automatic bit race_wanted(int mode, int back, int kind, int offer_edge);
+    return (race_only_mode < 0 || mode == race_only_mode) && (race_only_start < 0 || back == race_only_start)
+           && (race_only_kind < 0 || kind == race_only_kind) && (race_only_edge < 0 || offer_edge == race_only_edge);
   endfunction
 
+  // Every kind of settings against a frame start offered at edges 1 to 8, after a gap and
+  // back to back, in operation and with test_mode at 1 (scan_en at 0). Test mode only
+  // bypasses the reset synchronizers, so every outcome stays the same.
+  task automatic race_family();
+    int count;
+    count = 0;
+    for (int mode = 0; mode < 2; mode++)
+      for (int back = 0; back < 2; back++)
+        for (int kind = 0; kind < 5; kind++)
+          for (int offer_edge = 1; offer_edge <= 8; offer_edge++)
+            count += int'(race_wanted(mode, back, kind, offer_edge));
+    cycle_limit = cycle + 4000 * count + 20000;
+    count = 0;
+    frame_start_free = 1'b1;
+    for (int mode = 0; mode < 2; mode++) begin
+      for (int back = 0; back < 2; back++) begin
+        for (int kind = 0; kind < 5; kind++) begin
+          for (int offer_edge = 1; offer_edge <= 8; offer_edge++) begin
+            if (!race_wanted(mode, back, kind, offer_edge))
+              continue;
+            test_mode = mode[0];
+            race_case(kind, back[0], offer_edge);
+            count++;
+          end
+        end
+      end
+    end
+    drain(8000);
+    test_mode = 1'b0;
+    frame_start_free = 1'b0;
+    $display("%0d frame starts raced against a hand-over", count);
+  endtask
+
+  // node_ready waiting high for a frame start while new settings land, from a few cycles
+  // to long after the hand-over, with the estimator offering the frame only after the
+  // landing. The pixel link is held, so the block stays awake however long it waits.
+  task automatic long_waits();
+    int ready_waits[5] = '{0, 3, 40, 300, 900};
+    int offer_edges[5] = '{5, 6, 7, 60, 500};
+    int extra_updates[5] = '{0, 0, 1, 2, 0};
+    cycle_limit = cycle + 40000;
+    frame_start_free = 1'b1;
+    for (int i = 0; i < 5; i++)
+      race_case(RACE_CHANGE, 1'b0, offer_edges[i], extra_updates[i], ready_waits[i], 1'b1);
+    drain(8000);
+    frame_start_free = 1'b0;
+  endtask
+
+  // Settings handed over to a sleeping block after both resets, with a frame start waiting
+  // on the defaults (enable 0), and after a core reset alone, with the frame start offered
+  // while the hand-over is pending or once the new copy may start it
+  task automatic sleep_race(bit both, int offer_edge);
+    settings_t copy;
+    int frame;
+    cycle_limit = cycle + 20000;
+    drain(8000);
+    core_cycles(20);
+    copy = random_settings(1, 1);
+    frame = add_frame(copy);
+    slot_release_quad = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};
+    if (both) begin
+      ring_busy = 1'b1;
+      @(negedge clk_ring);
+      #5.0;
+      rst_core_n = 1'b0;
+      rst_ring_n = 1'b0;
+      pending_settings = SETTINGS_DEFAULT;
+      fill_restart(FRAME_PREVIOUS, frame);
+      fill_restart(FRAME_NEXT, frame);
+      ring_cycles(3);
+      @(posedge clk_core);
+      #(period_ns / 4.0);
+      rst_core_n = 1'b1;
+      @(posedge clk_ring);
+      #10.0;
+      rst_ring_n = 1'b1;
+      ring_cycles(3);
+      ring_busy = 1'b0;
+      race_name = "both resets, frame start waiting";
+    end else begin
+      @(posedge clk_core);
+      #(period_ns / 4.0);
+      rst_core_n = 1'b0;
+      fill_restart(FRAME_PREVIOUS, frame);
+      fill_restart(FRAME_NEXT, frame);
+      core_cycles(4);
+      @(posedge clk_core);
+      #(period_ns / 4.0);
+      rst_core_n = 1'b1;
+      race_name = $sformatf("core reset alone, frame start offered at edge %0d", offer_edge);
+    end
+    core_cycles(100);
+
+    race_frame = frame;
+    race_before = -1;
+    race_back = 1'b0;
+    race_edge = both ? 0 : offer_edge;
+    race_woke = 1'b1;
+    race_new_allows = 1'b1;
+    race_start_edge = (offer_edge > NEW_START_EDGE) ? offer_edge : NEW_START_EDGE;
+    race_resolved = 1'b0;
+    race_offered = -1;
+    release_frame = frame;
+    release_beat = 0;
+    release_cycle = both ? 0 : -1;
+    frame_start_free = 1'b1;
+    queue_frame(frame, FIELD_RANDOM);
+    ring_load(copy);
+    planned_update(offer_edge);
+    race_settle();
+    race_clear();
+    frame_start_free = 1'b0;
+    drain(8000);
+  endtask
+
+  // Settings handed over while the core alone is in reset, twice, so that one hand-over
+  // starts from each value of the acknowledge. The core side of the hand-over runs on both
+  // resets, so the copy lands within the reset and the first frame after it runs on it.
+  task automatic reset_handover();
+    settings_t copy;
+    int frame;
+    cycle_limit = cycle + 20000;
+    for (int i = 0; i < 2; i++) begin
+      drain(8000);
+      copy = race_settings(RACE_CHANGE, pending_settings);
+      frame = add_frame(copy);
+      ring_load(copy);
+      $display("settings handed over during a core reset");
+      fork
+        core_reset(frame, 60);
+        begin
+          ring_cycles(3);
+          ring_edge(1'b1, 1'b0, 1'b0);
+          ring_busy = 1'b0;
+        end
+      join
+      drain(8000);
+    end
+  endtask
+
   // A small frame on the settings handed over last, run to its last pair
   task automatic run_frame(settings_t settings, int field = FIELD_RANDOM);
     int frame;
@@ -1540,6 +1882,11 @@
     both_resets(loaded);
     drain(8000);
     waiting_updates();
+    long_waits();
+    sleep_race(1'b1, 0);
+    sleep_race(1'b0, 4);
+    sleep_race(1'b0, 6);
+    reset_handover();
     finish_run();
   endtask
 
