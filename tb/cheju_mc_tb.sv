// Self-checking top-level testbench of cheju_mc
`timescale 1ns / 1ps

module cheju_mc_tb;
  import cheju_mc_model_pkg::*;
  import cheju_mc_stimulus_pkg::*;

  // Clocks
  // Both generators can be parked low and restarted, so that a run of several cases
  // gives each case the clocks' phases of time zero.
  real period_ns = 7.142;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  bit clocks_held = 1'b0;
  event clocks_restart;
  realtime clock_origin_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clocks_held && !clk_core)
        @(clocks_restart);
      else
        clk_core = ~clk_core;
    end
  end

  // The ring clock starts at an offset that no multiple of the core period meets. A
  // pause set while it is high stretches its next low phase once, to move its phase.
  real ring_pause_ns = 0.0;

  initial begin
    forever begin
      #13.37;
      while (!clocks_held || clk_ring) begin
        #20.0;
        clk_ring = ~clk_ring;
        if (!clk_ring && ring_pause_ns > 0.0) begin
          #(ring_pause_ns);
          ring_pause_ns = 0.0;
        end
      end
      @(clocks_restart);
    end
  end

  // Ports
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic node_valid = 1'b0;
  wire node_ready;
  logic [63:0] node_data = '0;
  logic fill_prev_valid = 1'b0;
  wire fill_prev_ready;
  logic [63:0] fill_prev_data = '0;
  logic fill_next_valid = 1'b0;
  wire fill_next_ready;
  logic [63:0] fill_next_data = '0;
  wire pix_valid;
  logic pix_ready = 1'b0;
  wire [31:0] pix_data;
  wire [22:0] pix_pos;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire mbist_fail;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  cheju_mc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .node_valid     (node_valid),
    .node_ready     (node_ready),
    .node_data      (node_data),
    .fill_prev_valid(fill_prev_valid),
    .fill_prev_ready(fill_prev_ready),
    .fill_prev_data (fill_prev_data),
    .fill_next_valid(fill_next_valid),
    .fill_next_ready(fill_next_ready),
    .fill_next_data (fill_next_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_pos        (pix_pos),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The SRAM models check their pins at the falling edges of the core clock
  always @(clk_core)
    sram_fault_pkg::core_clock = clk_core;

  always @(rst_core_n)
    sram_fault_pkg::core_reset_n = rst_core_n;

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 60000;
  cheju_mc_model model = new();

  // After eight errors the run goes on without printing, so that an assertion in the
  // design can still fire
  function automatic void fail(string message);
    errors++;
    if (errors <= 8)
      $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    else if (errors == 9)
      $display("BENCH FAIL more errors follow, not printed");
  endfunction

  // Bench random numbers and motion fields
  cheju_mc_stimulus stimulus = new();

  function automatic int unsigned random_next();
    return stimulus.next();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return stimulus.percent(percent);
  endfunction

  // Frames and quads
  typedef struct {
    grid_t grid;
    int    frame;
    int    quad_row;
    int    quad_column;
    int    gap;
  } quad_t;

  settings_t frame_settings[$];
  longint frame_start_edge[int];
  quad_t node_queue[$];
  pair_t expected[$];
  int quads_sent = 0;
  int pairs_expected = 0;
  int pairs_received = 0;

  function automatic int add_frame(settings_t settings);
    frame_settings.push_back(settings);
    return frame_settings.size() - 1;
  endfunction

  function automatic void make_grid(int field, int quad_row, int quad_column, output grid_t grid);
    stimulus.grid(field, quad_row, quad_column, grid);
  endfunction

  task automatic queue_quad(int frame, int quad_row, int quad_column, int field, int gap = 0);
    quad_t quad;
    make_grid(field, quad_row, quad_column, quad.grid);
    quad.frame = frame;
    quad.quad_row = quad_row;
    quad.quad_column = quad_column;
    quad.gap = gap;
    node_queue.push_back(quad);
  endtask

  // Queue a frame's quads; first_gap and quad_gap are idle cycles before them
  task automatic queue_frame(int frame, int field, int first_gap = 0, int quad_gap = 0,
                             int quad_limit = 1 << 30, bit last_uniform = 1'b0);
    settings_t settings;
    int count;
    settings = frame_settings[frame];
    count = 0;
    for (int quad_row = 0; quad_row < int'(settings.height); quad_row++) begin
      for (int quad_column = 0; quad_column < int'(settings.width); quad_column++) begin
        bit last;
        if (count >= quad_limit)
          return;
        last = (quad_row == int'(settings.height) - 1) && (quad_column == int'(settings.width) - 1);
        if (last && last_uniform) begin
          stimulus.uniform_x = random_range(-100, 100);
          stimulus.uniform_y = random_range(-100, 100);
          queue_quad(frame, quad_row, quad_column, FIELD_UNIFORM, quad_gap);
        end else begin
          queue_quad(frame, quad_row, quad_column, field, (count == 0) ? first_gap : quad_gap);
        end
        count++;
      end
    end
  endtask

  // Link behaviour
  int node_gap_percent = 0;
  int fill_gap_percent = 0;
  int pix_ready_percent = 100;
  bit pix_hold = 1'b0;
  int last_pair_hold = 0;
  bit frame_start_free = 1'b0;

  // Settings ring, as the bench expects it to be
  settings_t ring_shift_model = SETTINGS_DEFAULT;
  settings_t ring_hold_model = SETTINGS_DEFAULT;
  settings_t pending_settings = SETTINGS_DEFAULT;
  int ring_edges_after_reset = 0;
  real last_update_ns = -1.0e9;
  int ring_updates = 0;
  bit ring_busy = 1'b0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_shift_model <= SETTINGS_DEFAULT;
      ring_hold_model <= SETTINGS_DEFAULT;
      ring_edges_after_reset <= 0;
    end else begin
      ring_edges_after_reset <= ring_edges_after_reset + 1;
      // test_mode takes the reset past its synchronizer, so no edge is ignored
      if (ring_edges_after_reset >= 2 || test_mode) begin
        if (ring_update) begin
          ring_hold_model <= ring_shift_model;
          pending_settings <= ring_shift_model;
          last_update_ns <= $realtime;
          ring_updates <= ring_updates + 1;
        end
        if (ring_shift)
          ring_shift_model <= {ring_in, ring_shift_model[38:1]};
      end
    end
  end

  bit ring_started = 1'b0;

  always @(negedge clk_ring) begin
    if (ring_started && ring_out !== ring_shift_model[0])
      fail($sformatf("ring_out %b, expected bit 0 of the shift register %b", ring_out, ring_shift_model[0]));
  end

  // First core edge after the last update, counted as edge 1 of the hand-over
  int ring_updates_seen = 0;
  longint update_edge = -1;

  always @(posedge clk_core) begin
    if (ring_updates != ring_updates_seen) begin
      ring_updates_seen = ring_updates;
      update_edge = cycle;
    end
  end

  // Edges of a hand-over as the specification counts them: edge 1 is the first core edge
  // after the ring edge that takes ring_update. The request leaves the synchronizer at
  // edge 2 (the bench keeps every planned update edge clear of a core edge), and the copy
  // lands one edge later again, whatever the node link does.
  localparam int PENDING_EDGE = 2;
  localparam int LANDING_EDGE = PENDING_EDGE + 2;

  // node_ready is a register, so it stops a frame's first beat one edge after the request
  // is pending. A first beat taken up to then latches the old copy at the next edge.
  localparam int LAST_OLD_START_EDGE = PENDING_EDGE + 1;

  // A start that the landed copy allows is taken at the second edge after the landing,
  // whether the block was awake or woken by the hand-over
  localparam int NEW_START_EDGE = LANDING_EDGE + 2;

  // Late synchronizer edge: the update edge falls within the setup window of edge 1, so
  // the request leaves the synchronizer at edge 3 and every later edge moves by one
  bit race_late = 1'b0;

  function automatic int race_last_old_edge();
    return LAST_OLD_START_EDGE + int'(race_late);
  endfunction

  function automatic int race_new_edge();
    return NEW_START_EDGE + int'(race_late);
  endfunction

  // Frame start raced against a planned update
  int race_frame = -1;
  int race_before = -1;
  bit race_back = 1'b0;
  int race_edge = 0;
  bit race_woke = 1'b0;
  int race_start_edge = 0;
  bit race_new_allows = 1'b0;
  bit race_watch = 1'b0;
  bit race_resolved = 1'b0;
  longint race_edge1 = -1;
  longint race_offered = -1;
  string race_name = "";

  // Other outcomes that the specification leaves open: a start on the old copy at
  // race_alt_edge, and for an offer after the landing to a block that the hand-over woke,
  // a start after a wake-up as under Idle
  int race_alt_edge = 0;
  settings_t race_alt_copy;
  bit race_took_alt = 1'b0;
  bit race_wake_allowed = 1'b0;

  // Edge at which the first beat of the last quad of the frame before is taken, 0 when free
  int race_last_quad_edge = 0;

  // Beat held back until a planned cycle, so that a frame start meets a hand-over exactly.
  // The held beat is in the frame's first quad, or in its last with release_last.
  int release_frame = -1;
  int release_beat = 0;
  bit release_last = 1'b0;
  longint release_cycle = -1;

  // A hand-over takes at most 3 ring cycles and 5 core cycles
  function automatic bit settings_settled();
    return !ring_busy && ($realtime > last_update_ns + 3.0 * 40.0 + 6.0 * period_ns + 40.0);
  endfunction

  // Link state, decided at the falling edge before the rising edge that transfers
  int node_beat = 0;
  int node_gap = 0;
  bit node_taken = 1'b0;
  longint first_node_edge = -1;
  longint last_pair_edge = -1;

  int fill_frame[2] = '{0, 0};
  int fill_quad_row[2] = '{0, 0};
  int fill_strip[2] = '{-1, -1};
  int fill_row[2] = '{0, 0};
  int fill_beat_index[2] = '{0, 0};
  int fill_gap[2] = '{0, 0};
  bit fill_taken[2] = '{1'b0, 1'b0};
  bit fill_offer[2] = '{1'b0, 1'b0};
  longint fill_beats[2] = '{0, 0};

  bit pix_waiting = 1'b0;
  logic [31:0] pix_data_held = '0;
  logic [22:0] pix_pos_held = '0;

  // Reset and idle windows
  bit core_in_reset = 1'b1;
  longint release_edge = -1;
  bit check_release = 1'b0;
  longint release_node_edge = -1;
  bit expect_quiet = 1'b0;
  int expect_next_frame_offered = -1;
  bit wait_enable = 1'b1;
  bit expect_node_refused = 1'b0;
  bit expect_node_offered = 1'b0;
  int release_edge_min = 3;
  bit release_window = 1'b1;

  // Self-test: rising edges of clk_ring since the clocks' origin, the core edge from which
  // the readies must be low until the SRAMs are handed back, and the ring-side pins
  realtime ring_rises[$];
  longint mbist_hold_from = -1;
  bit mbist_owned = 1'b0;
  bit mbist_used = 1'b0;
  logic mbist_done_seen = 1'b0;
  logic mbist_fail_seen = 1'b0;
  longint mbist_done_rise_edge = -1;
  longint mbist_done_fall_edge = -1;
  realtime core_reset_fall_ns = -1.0;

  always @(negedge rst_core_n)
    core_reset_fall_ns = $realtime;

  // Quads in the block, oldest first, and the quads whose last pair has left
  localparam int NODE_FIFO_QUADS = 2;
  quad_t accepted[$];
  int head_pairs = 0;
  bit quad_done[longint];

  // Quad whose last pair releases the strip in each slot, -1 when the slot is free
  longint slot_release_quad[2][4] = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};

  // Liveness bounds in core cycles
  localparam int AWAKE_BOUND = 8;
  localparam int FILL_TAKE_BOUND = 10;
  localparam int WAKE_TAKE_BOUND = 10;
  int awake_wait = 0;
  int fill_wait[2] = '{0, 0};

  // Held sources and the directed wake-up
  localparam int WAKE_NONE = -1;
  localparam int WAKE_NODE = 2;
  int node_quad_limit = -1;
  longint fill_limit[2] = '{-1, -1};
  int wake_source = WAKE_NONE;
  int wake_offset = 0;
  longint wake_raise = -1;
  bit wake_ready_low = 1'b0;
  int wakes_checked = 0;

  // Edge at which each wake-up of test=wake takes its beat in the frozen RTL. The
  // specification gives only the bounds above, so we hold the sleep sequence to these
  // edges, because a change in what keeps the block awake moves some of them.
  localparam int WAKE_EDGES[22] = '{1, 1, 1, 1, 1, 1, 1, 4, 4, 4, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5};
  bit latency_frame = 1'b0;
  longint latency_raise = -1;
  longint last_transfer = 0;
  bit pix_taken = 1'b0;

  function automatic logic [63:0] node_beat_data(quad_t quad, int beat);
    logic [63:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      int node;
      node = 4 * beat + lane;
      data[16 * lane +: 16] = (node < 25) ? quad.grid[node] : 16'(random_next());
    end
    return data;
  endfunction

  function automatic settings_t fill_settings(int frame);
    if (frame < frame_settings.size())
      return frame_settings[frame];
    return frame_settings[frame_settings.size() - 1];
  endfunction

  task automatic fill_advance(int link);
    settings_t settings;
    settings = fill_settings(fill_frame[link]);
    fill_beat_index[link]++;
    if (fill_beat_index[link] == 4) begin
      fill_beat_index[link] = 0;
      fill_row[link]++;
    end
    if (fill_row[link] == 32) begin
      fill_row[link] = 0;
      fill_strip[link]++;
    end
    if (fill_strip[link] > int'(settings.width)) begin
      fill_strip[link] = -1;
      fill_quad_row[link]++;
    end
    if (fill_quad_row[link] == int'(settings.height)) begin
      fill_quad_row[link] = 0;
      fill_frame[link]++;
    end
  endtask

  function automatic longint quad_key(int frame, int quad_row, int quad_column);
    return (longint'(frame) << 16) | (quad_row << 8) | quad_column;
  endfunction

  function automatic bit frame_last_quad(quad_t quad);
    settings_t settings;
    settings = frame_settings[quad.frame];
    return quad.quad_row == int'(settings.height) - 1 && quad.quad_column == int'(settings.width) - 1;
  endfunction

  function automatic int strip_slot(int strip);
    return (strip + 4) % 4;
  endfunction

  function automatic bit node_held();
    return node_quad_limit >= 0 && quads_sent >= node_quad_limit;
  endfunction

  function automatic bit fill_paused(int link);
    return fill_limit[link] >= 0 && fill_beats[link] >= fill_limit[link];
  endfunction

  // No offer now, and none after a beat being taken at this edge
  function automatic bit fill_idle(int link);
    if (!fill_offer[link])
      return 1'b1;
    return fill_taken[link] && fill_limit[link] >= 0 && fill_beats[link] + 1 >= fill_limit[link];
  endfunction

  // A beat the fill unit must take: settings latched and the slot released
  function automatic bit fill_takeable(int link);
    int frame;
    longint release_quad;
    frame = fill_frame[link];
    if (!rst_core_n || !frame_start_edge.exists(frame) || frame_start_edge[frame] >= cycle - 1)
      return 1'b0;
    if (mbist_start || mbist_hold_from >= 0)
      return 1'b0;
    release_quad = slot_release_quad[link][strip_slot(fill_strip[link])];
    return release_quad < 0 || quad_done.exists(release_quad);
  endfunction

  // The armed source offers only once the block has been quiet for wake_offset cycles
  function automatic bit wake_due(int source);
    if (expected.size() != 0 || pix_waiting)
      return 1'b0;
    if (source != WAKE_NODE && (node_valid || node_queue.size() > 0 && !node_held()))
      return 1'b0;
    if (source != FRAME_PREVIOUS && !fill_idle(FRAME_PREVIOUS))
      return 1'b0;
    if (source != FRAME_NEXT && !fill_idle(FRAME_NEXT))
      return 1'b0;
    return cycle >= last_transfer + 1 + wake_offset;
  endfunction

  function automatic void wake_raised(logic ready);
    wake_raise = cycle;
    wake_ready_low = !ready;
  endfunction

  // Readies rise at the earliest two cycles after the wake-up, so a beat offered
  // with its ready low goes at the third edge or later
  function automatic void wake_taken(string name);
    longint edge_number;
    string ready_level;
    edge_number = cycle - wake_raise + 1;
    ready_level = "high";
    if (wake_ready_low)
      ready_level = "low";
    $display("wake-up by %s at offset %0d: ready %s when offered, taken at edge %0d", name, wake_offset,
             ready_level, edge_number);
    if (wake_ready_low && edge_number < 3)
      fail($sformatf("%s taken at edge %0d after a wake-up, before the third", name, edge_number));
    if (edge_number > WAKE_TAKE_BOUND)
      fail($sformatf("%s taken at edge %0d after it was offered to a quiet block, bound %0d",
                     name, edge_number, WAKE_TAKE_BOUND));
    if (wakes_checked < 22 && edge_number != WAKE_EDGES[wakes_checked])
      fail($sformatf("wake-up %0d by %s at offset %0d taken at edge %0d, the frozen RTL takes it at edge %0d",
                     wakes_checked, name, wake_offset, edge_number, WAKE_EDGES[wakes_checked]));
    wakes_checked++;
    wake_source = WAKE_NONE;
    wake_raise = -1;
  endfunction

  function automatic longint race_edge_number(longint edge_index);
    return edge_index - race_edge1 + 1;
  endfunction

  // node_ready for the race frame's first beat at this edge: high on the old copy up to
  // the edge after the request is pending, low from there until the landed copy may start
  // a frame, and high from then on if that copy allows it. A sleeping block has it low
  // until then. READY_FREE where the specification leaves it open: at race_alt_edge, and
  // after the landing on a woken block that may go back to sleep before the beat is offered.
  localparam int READY_FREE = -1;

  function automatic int race_first_ready(longint edge_number);
    if (race_alt_edge > 0 && edge_number == race_alt_edge)
      return READY_FREE;
    if (race_woke) begin
      if (edge_number < race_new_edge() || !race_new_allows)
        return 0;
      if (race_edge > race_new_edge())
        return READY_FREE;
      return 1;
    end
    if (edge_number <= race_last_old_edge())
      return 1;
    if (race_new_allows && edge_number >= race_new_edge())
      return 1;
    return 0;
  endfunction

  // node_ready at every edge from the plan to the race frame's first beat. The beats of
  // the frame before are mid-quad beats, which an awake block with room must take.
  function automatic void race_ready_check(logic ready);
    longint edge_number;
    quad_t quad;
    int expected_ready;
    if (!race_watch || node_queue.size() == 0)
      return;
    edge_number = race_edge_number(cycle);
    quad = node_queue[0];
    if (quad.frame == race_frame && node_beat == 0 && quad.quad_row == 0 && quad.quad_column == 0)
      expected_ready = race_first_ready(edge_number);
    else if (quad.frame == race_before)
      expected_ready = 1;
    else
      return;
    if (expected_ready != READY_FREE && ready !== 1'(expected_ready))
      fail($sformatf("%s: node_ready %b at edge %0d, expected %0d (frame %0d, beat %0d next)", race_name, ready,
                     edge_number, expected_ready, quad.frame, node_beat));
  endfunction

  function automatic void race_started(longint edge_index);
    longint edge_number;
    edge_number = race_edge_number(edge_index);
    $display("%s: frame %0d offered at edge %0d, taken at edge %0d", race_name, race_frame,
             race_edge_number(race_offered), edge_number);
    if (race_start_edge == 0) begin
      fail($sformatf("%s: frame %0d started at edge %0d, but its copy starts no frame", race_name, race_frame,
                     edge_number));
    end else if (race_alt_edge > 0 && edge_number == race_alt_edge) begin
      $display("%s: frame %0d started on the old copy", race_name, race_frame);
      frame_settings[race_frame] = race_alt_copy;
      race_took_alt = 1'b1;
    end else if (race_wake_allowed && edge_number != race_start_edge) begin
      if (edge_number < race_start_edge + 2 || edge_number >= race_start_edge + WAKE_TAKE_BOUND)
        fail($sformatf("%s: frame %0d started at edge %0d, expected at edge %0d or after a wake-up, edges %0d to %0d",
                       race_name, race_frame, edge_number, race_start_edge, race_start_edge + 2,
                       race_start_edge + WAKE_TAKE_BOUND - 1));
    end else if (edge_number != race_start_edge) begin
      fail($sformatf("%s: frame %0d started at edge %0d, expected at edge %0d", race_name, race_frame, edge_number,
                     race_start_edge));
    end
    race_watch = 1'b0;
    race_resolved = 1'b1;
  endfunction

  task automatic fill_restart(int link, int frame);
    fill_frame[link] = frame;
    fill_quad_row[link] = 0;
    fill_strip[link] = -1;
    fill_row[link] = 0;
    fill_beat_index[link] = 0;
    fill_taken[link] = 1'b0;
    fill_gap[link] = 0;
  endtask

  task automatic node_step(logic ready);
    if (node_taken) begin
      quad_t quad;
      quad = node_queue[0];
      if (node_beat == 0) begin
        if (first_node_edge < 0)
          first_node_edge = cycle - 1;
        if (check_release && release_node_edge < 0) begin
          longint edge_number;
          release_node_edge = cycle - 1;
          edge_number = release_node_edge - release_edge + 1;
          $display("first node beat after the core reset taken at edge %0d", edge_number);
          if (release_window && (edge_number < release_edge_min || edge_number > 8))
            fail($sformatf("first node beat after reset taken at edge %0d, outside %0d to 8", edge_number,
                           release_edge_min));
        end
        if (quad.quad_row == 0 && quad.quad_column == 0) begin
          frame_start_edge[quad.frame] = cycle - 1;
          if (latency_frame) begin
            longint edge_number;
            edge_number = cycle - latency_raise;
            $display("frame %0d offered after the hand-over bound and started at edge %0d", quad.frame, edge_number);
            if (edge_number > AWAKE_BOUND)
              fail($sformatf("frame start offered after the hand-over bound taken only at edge %0d", edge_number));
            latency_frame = 1'b0;
            latency_raise = -1;
          end
          if (quad.frame == race_frame)
            race_started(cycle - 1);
          else if (!pending_settings.enable)
            fail($sformatf("frame %0d started while enable is 0", quad.frame));
          else if (!frames_start(pending_settings))
            fail($sformatf("frame %0d started on settings with width %0d and height %0d", quad.frame,
                           pending_settings.width, pending_settings.height));
          else if (pending_settings !== frame_settings[quad.frame])
            fail($sformatf("bench started frame %0d with settings %h, planned %h",
                           quad.frame, pending_settings, frame_settings[quad.frame]));
        end
      end
      if (node_beat == 0 && race_last_quad_edge > 0 && quad.frame == race_before && frame_last_quad(quad)
          && race_edge_number(cycle - 1) != race_last_quad_edge)
        fail($sformatf("%s: last quad of frame %0d started at edge %0d, planned at edge %0d", race_name, quad.frame,
                       race_edge_number(cycle - 1), race_last_quad_edge));
      if (node_beat == 6 && race_back && quad.frame == race_before && frame_last_quad(quad)
          && race_edge_number(cycle - 1) != race_edge - 1)
        fail($sformatf("%s: last beat of frame %0d taken at edge %0d, planned at edge %0d", race_name, quad.frame,
                       race_edge_number(cycle - 1), race_edge - 1));
      if (node_beat == 6) begin
        model.quad(quad.grid, frame_settings[quad.frame], quad.quad_row, quad.quad_column, expected);
        pairs_expected += 128;
        quads_sent++;
        accepted.push_back(quad);
        void'(node_queue.pop_front());
        node_beat = 0;
      end else begin
        node_beat++;
      end
      node_valid = 1'b0;
      if (node_gap_percent > 0 && random_percent(node_gap_percent))
        node_gap = random_range(1, 12);
    end
    race_ready_check(ready);

    if (!node_valid && node_queue.size() > 0) begin
      quad_t quad;
      bit allowed;
      quad = node_queue[0];
      allowed = 1'b1;
      if (node_beat == 0 && quad.gap > 0) begin
        node_queue[0].gap--;
        allowed = 1'b0;
      end else if (node_gap > 0) begin
        node_gap--;
        allowed = 1'b0;
      end else if (quad.frame == release_frame && node_beat == release_beat
                   && (release_last ? frame_last_quad(quad) : (quad.quad_row == 0 && quad.quad_column == 0))) begin
        allowed = release_cycle >= 0 && cycle >= release_cycle;
      end else if (node_beat == 0 && quad.quad_row == 0 && quad.quad_column == 0 && latency_frame) begin
        allowed = !ring_busy && $realtime >= last_update_ns + 3.0 * 40.0 + 5.0 * period_ns;
      end else if (node_beat == 0 && quad.quad_row == 0 && quad.quad_column == 0
                   && !frame_start_free && !settings_settled()) begin
        allowed = 1'b0;
      end else if (node_beat == 0 && node_held()) begin
        allowed = 1'b0;
      end else if (node_beat == 0 && wake_source == WAKE_NODE && !wake_due(WAKE_NODE)) begin
        allowed = 1'b0;
      end
      if (allowed) begin
        node_valid = 1'b1;
        node_data = node_beat_data(quad, node_beat);
        if (node_beat == 0 && wake_source == WAKE_NODE)
          wake_raised(ready);
        if (node_beat == 0 && latency_frame && latency_raise < 0)
          latency_raise = cycle;
        if (node_beat == 0 && quad.frame == race_frame && race_offered < 0)
          race_offered = cycle;
      end
    end

    node_taken = node_valid && ready;
    if (node_taken && wake_source == WAKE_NODE && wake_raise >= 0)
      wake_taken("node beat");
  endtask

  task automatic fill_step(int link, logic ready);
    if (fill_taken[link]) begin
      int frame;
      frame = fill_frame[link];
      fill_beats[link]++;
      if (!frame_start_edge.exists(frame) || frame_start_edge[frame] >= cycle - 1)
        fail($sformatf("fill link %0d took a beat of frame %0d before the frame started", link, frame));
      if (check_release && release_node_edge < 0)
        fail($sformatf("fill link %0d took a beat after the core reset before the first node beat", link));
      if (fill_row[link] == 31 && fill_beat_index[link] == 3) begin
        settings_t settings;
        settings = fill_settings(frame);
        slot_release_quad[link][strip_slot(fill_strip[link])]
          = quad_key(frame, fill_quad_row[link], (fill_strip[link] + 1 < int'(settings.width))
                                                 ? fill_strip[link] + 1 : int'(settings.width) - 1);
      end
      fill_advance(link);
      fill_offer[link] = 1'b0;
      if (fill_gap_percent > 0 && random_percent(fill_gap_percent))
        fill_gap[link] = random_range(1, 20);
    end

    if (!fill_offer[link]) begin
      if (fill_gap[link] > 0)
        fill_gap[link]--;
      else if (frame_settings.size() > 0 && !fill_paused(link) && (wake_source != link || wake_due(link))) begin
        fill_offer[link] = 1'b1;
        if (wake_source == link)
          wake_raised(ready);
      end
    end

    if (fill_offer[link]) begin
      logic [63:0] data;
      data = fill_beat(link, fill_quad_row[link], fill_strip[link], fill_row[link], fill_beat_index[link]);
      if (link == FRAME_PREVIOUS) begin
        fill_prev_valid = 1'b1;
        fill_prev_data = data;
      end else begin
        fill_next_valid = 1'b1;
        fill_next_data = data;
      end
    end else begin
      if (link == FRAME_PREVIOUS)
        fill_prev_valid = 1'b0;
      else
        fill_next_valid = 1'b0;
    end

    fill_taken[link] = fill_offer[link] && ready;
    if (fill_taken[link] && wake_source == link && wake_raise >= 0)
      wake_taken(link == FRAME_PREVIOUS ? "previous fill beat" : "next fill beat");

    if (fill_offer[link] && !fill_taken[link] && fill_takeable(link)) begin
      fill_wait[link]++;
      if (fill_wait[link] > FILL_TAKE_BOUND) begin
        fail($sformatf("fill link %0d left a beat it can take (frame %0d, quad row %0d, strip %0d) for %0d cycles",
                       link, fill_frame[link], fill_quad_row[link], fill_strip[link], fill_wait[link]));
        fill_wait[link] = 0;
      end
    end else begin
      fill_wait[link] = 0;
    end
  endtask

  task automatic pixel_step(logic valid, logic [31:0] data, logic [22:0] position);
    if (pix_waiting) begin
      if (!valid)
        fail("pix_valid fell before the pair was taken");
      else if (data !== pix_data_held || position !== pix_pos_held)
        fail($sformatf("pixel pair changed before it was taken: %h at %h became %h at %h",
                       pix_data_held, pix_pos_held, data, position));
    end

    if (pix_hold) begin
      pix_ready = 1'b0;
    end else if (last_pair_hold > 0 && valid && expected.size() == 1 && node_queue.size() == 0) begin
      pix_ready = 1'b0;
      last_pair_hold--;
    end else begin
      pix_ready = random_percent(pix_ready_percent);
    end

    pix_taken = valid && pix_ready;
    if (valid && pix_ready) begin
      pairs_received++;
      if (accepted.size() > 0) begin
        head_pairs++;
        if (head_pairs == 128) begin
          quad_done[quad_key(accepted[0].frame, accepted[0].quad_row, accepted[0].quad_column)] = 1'b1;
          void'(accepted.pop_front());
          head_pairs = 0;
        end
      end
      last_pair_edge = cycle;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected pair %h at position %h", data, position));
      end else begin
        pair_t pair;
        pair = expected.pop_front();
        if (data !== pair.data || position !== pair.position)
          fail($sformatf("pair %0d: got %h at %h (quad row %0d, column %0d, row %0d, pair %0d), expected %h at %h (quad row %0d, column %0d, row %0d, pair %0d, leaf %0d)",
                         pairs_received - 1, data, position, position[22:15], position[14:7], position[6:3],
                         position[2:0], pair.data, pair.position, pair.position[22:15], pair.position[14:7],
                         pair.position[6:3], pair.position[2:0], pair.leaf_size));
      end
    end

    pix_waiting = valid && !pix_ready;
    pix_data_held = data;
    pix_pos_held = position;
  endtask

  // One step per cycle at the falling edge, where every registered output is stable
  always @(negedge clk_core) begin
    logic node_ready_now;
    logic fill_prev_ready_now;
    logic fill_next_ready_now;
    logic pix_valid_now;
    logic [31:0] pix_data_now;
    logic [22:0] pix_pos_now;

    cycle++;
    node_ready_now = node_ready;
    fill_prev_ready_now = fill_prev_ready;
    fill_next_ready_now = fill_next_ready;
    pix_valid_now = pix_valid;
    pix_data_now = pix_data;
    pix_pos_now = pix_pos;

    // Registers start from any state and take the reset at their first edges
    if ((!rst_core_n && cycle > 3) || expect_quiet) begin
      if (node_ready_now !== 1'b0 || fill_prev_ready_now !== 1'b0 || fill_next_ready_now !== 1'b0
          || pix_valid_now !== 1'b0)
        fail($sformatf("%s: node_ready %b, fill_prev_ready %b, fill_next_ready %b, pix_valid %b, all expected low",
                       rst_core_n ? "idle" : "core reset", node_ready_now, fill_prev_ready_now,
                       fill_next_ready_now, pix_valid_now));
    end
    if (expect_next_frame_offered >= 0) begin
      for (int link = 0; link < 2; link++) begin
        if (!fill_offer[link] || fill_frame[link] != expect_next_frame_offered || fill_quad_row[link] != 0
            || fill_strip[link] != -1 || fill_row[link] != 0 || fill_beat_index[link] != 0)
          fail($sformatf("between frames: fill link %0d offers %b at frame %0d, quad row %0d, strip %0d, row %0d, beat %0d, expected the first beat of frame %0d",
                         link, fill_offer[link], fill_frame[link], fill_quad_row[link], fill_strip[link],
                         fill_row[link], fill_beat_index[link], expect_next_frame_offered));
      end
      if (fill_prev_valid !== 1'b1 || fill_next_valid !== 1'b1 || pending_settings.enable !== wait_enable)
        fail($sformatf("between frames: both fill valids must stay at 1 and enable at %b", wait_enable));
    end
    if (expect_node_refused && node_ready_now !== 1'b0)
      fail("node_ready high at a frame start with enable 0 or a zero width or height");
    if (expect_node_offered && node_valid !== 1'b1)
      fail("node_valid fell while the frame start waited");

    if (mbist_hold_from >= 0 && cycle >= mbist_hold_from) begin
      if (sram_any_enabled())
        mbist_owned = 1'b1;
      if (mbist_owned && !sram_any_enabled()) begin
        mbist_hold_from = -1;
      end else if (node_ready_now !== 1'b0 || fill_prev_ready_now !== 1'b0 || fill_next_ready_now !== 1'b0) begin
        fail($sformatf("self-test: node_ready %b, fill_prev_ready %b, fill_next_ready %b before the SRAMs were handed back",
                       node_ready_now, fill_prev_ready_now, fill_next_ready_now));
      end
    end

    if (core_in_reset && rst_core_n)
      release_edge = cycle;
    core_in_reset = !rst_core_n;

    // Outputs in reset count for nothing once the check above has seen them
    if (!rst_core_n) begin
      node_ready_now = 1'b0;
      fill_prev_ready_now = 1'b0;
      fill_next_ready_now = 1'b0;
      pix_valid_now = 1'b0;
    end

    pixel_step(pix_valid_now, pix_data_now, pix_pos_now);
    node_step(node_ready_now);
    fill_step(FRAME_PREVIOUS, fill_prev_ready_now);
    fill_step(FRAME_NEXT, fill_next_ready_now);

    if (pix_taken || node_taken || fill_taken[FRAME_PREVIOUS] || fill_taken[FRAME_NEXT])
      last_transfer = cycle;

    // A quad in the block keeps it awake, so between quads of a frame node_ready must rise
    if (rst_core_n && node_beat == 0 && accepted.size() >= 1 && accepted.size() < NODE_FIFO_QUADS
        && !frame_last_quad(accepted[accepted.size() - 1])) begin
      awake_wait++;
      if (awake_wait > AWAKE_BOUND && node_ready_now !== 1'b1) begin
        fail($sformatf("node_ready low %0d cycles after the last beat with %0d quad in the block and room in the FIFO",
                       awake_wait, accepted.size()));
        awake_wait = 0;
      end
    end else begin
      awake_wait = 0;
    end

    // The watchdog line is printed even past the eighth error, since it says where the run stopped
    if (cycle > cycle_limit) begin
      errors++;
      $display("BENCH FAIL at %0.1f ns, cycle %0d: watchdog, %0d of %0d pairs received, %0d quads left to send",
               $realtime, cycle, pairs_received, pairs_expected + 128 * node_queue.size(), node_queue.size());
      $finish;
    end
  end

  // Scenario steps
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // Shift 39 bits in, bit 0 first, then update, checking ring_out on the way
  task automatic ring_write(settings_t settings, bit update_with_shift = 1'b0);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    for (int i = 0; i < 39; i++) begin
      ring_shift = 1'b1;
      ring_in = settings[i];
      @(negedge clk_ring);
    end
    ring_update = 1'b1;
    ring_shift = update_with_shift;
    ring_in = random_next() % 2 == 1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_busy = 1'b0;
  endtask

  function automatic settings_t make_settings(int width, int height, int phase, int threshold0, int threshold1,
                                              bit enable = 1'b1);
    settings_t settings;
    settings.enable = enable;
    settings.threshold0 = 8'(threshold0);
    settings.threshold1 = 8'(threshold1);
    settings.phase = 6'(phase);
    settings.width = 8'(width);
    settings.height = 8'(height);
    return settings;
  endfunction

  // Both resets, then the first settings
  task automatic power_up(settings_t settings);
    core_cycles(12);
    sram_fault_pkg::clear_records();
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    ring_started = 1'b1;
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    ring_cycles(3);
    ring_write(settings);
  endtask

  // Core reset alone; the sources restart at the first beat of frame restart_frame
  task automatic core_reset(int restart_frame, int cycles_low, int field = FIELD_RANDOM);
    @(posedge clk_core);
    #(period_ns / 4.0);
    core_reset_now(restart_frame, cycles_low, field);
  endtask

  task automatic core_reset_now(int restart_frame, int cycles_low, int field = FIELD_RANDOM);
    rst_core_n = 1'b0;
    core_reset_sources(restart_frame, field);
    @(posedge clk_core);
    core_cycles(cycles_low);
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
  endtask

  // Bench side of a core reset just asserted: outputs low, interrupted quads dropped, and
  // the sources restarted at the first beat of restart_frame
  task automatic core_reset_sources(int restart_frame, int field);
    #(period_ns / 8.0);
    if (node_ready !== 1'b0 || fill_prev_ready !== 1'b0 || fill_next_ready !== 1'b0 || pix_valid !== 1'b0)
      fail("a ready or pix_valid stayed high as the core reset was asserted");
    $display("core reset at %0.1f ns with %0d pairs of interrupted quads dropped", $realtime, expected.size());
    pairs_expected -= expected.size();
    expected.delete();
    accepted.delete();
    head_pairs = 0;
    slot_release_quad = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};
    node_queue.delete();
    node_beat = 0;
    node_gap = 0;
    node_taken = 1'b0;
    node_valid = 1'b0;
    pix_waiting = 1'b0;
    fill_restart(FRAME_PREVIOUS, restart_frame);
    fill_restart(FRAME_NEXT, restart_frame);
    queue_frame(restart_frame, field);
    release_node_edge = -1;
    check_release = 1'b1;
  endtask

  // Ring helpers for the hand-over cases: a load without update, and one edge's controls
  task automatic ring_load(settings_t settings);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    for (int i = 0; i < 39; i++) begin
      ring_shift = 1'b1;
      ring_in = settings[i];
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_edge(bit update, bit shift, bit data);
    ring_update = update;
    ring_shift = shift;
    ring_in = data;
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // Ring reset alone from now, released 10 ns after a rising edge, and past the two ignored edges
  task automatic ring_reset_pulse();
    rst_ring_n = 1'b0;
    ring_cycles(2);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    ring_cycles(3);
  endtask

  // Settings whose shift by one place, with bit 38 from ring_in at 0, gives the value asked for
  function automatic settings_t settings_before_shift(settings_t settings, bit enable);
    return {settings[37:0], enable};
  endfunction

  // Wait until every queued quad went in and every pair came out
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (node_queue.size() > 0 || expected.size() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress after %0d cycles: %0d quads to send, %0d pairs outstanding",
                       limit, node_queue.size(), expected.size()));
        return;
      end
    end
  endtask

  task automatic wait_for_quads(int count);
    while (quads_sent < count)
      @(negedge clk_core);
  endtask

  task automatic wait_for_frame_start(int frame);
    while (!frame_start_edge.exists(frame))
      @(negedge clk_core);
  endtask

  // Pairs and figures of one case. With mbist_start at 0 throughout, no SRAM may have
  // seen its BIST enables.
  task automatic case_end();
    core_cycles(60);
    $display("FIGURE leaves16 %0d", model.leaves16);
    $display("FIGURE leaves8 %0d", model.leaves8);
    $display("FIGURE leaves4 %0d", model.leaves4);
    $display("FIGURE conflicts %0d", model.conflicts);
    $display("FIGURE clamped_pixels %0d", model.clamped_pixels);
    $display("quads %0d, pairs %0d expected, %0d received, fill beats %0d and %0d",
             quads_sent, pairs_expected, pairs_received, fill_beats[0], fill_beats[1]);
    if (expected.size() != 0 || pairs_received != pairs_expected || node_queue.size() != 0)
      fail($sformatf("%0d pairs expected, %0d received, %0d quads not sent",
                     pairs_expected, pairs_received, node_queue.size()));
    if (sram_fault_pkg::found_mask != 8'hFF)
      fail($sformatf("SRAM models found at flag places %b, expected all eight", 8'(sram_fault_pkg::found_mask)));
    if (sram_fault_pkg::checked_cycles == 0)
      fail("the SRAM models checked their pins at no edge");
    if (!mbist_used) begin
      for (int i = 0; i < sram_fault_pkg::SRAMS; i++) begin
        if (sram_fault_pkg::enable_rises[i] != 0 || sram_fault_pkg::writes[i] != 0 || sram_fault_pkg::reads[i] != 0)
          fail($sformatf("SRAM %0d saw its BIST enables %0d times with mbist_start at 0", i,
                         sram_fault_pkg::enable_rises[i]));
      end
    end
  endtask

  task automatic finish_run();
    case_end();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Next case of a run: both resets with the clocks parked low, every bench variable at
  // its start value, then the clocks restarted with the phases they had at time zero
  task automatic restart_case(int unsigned case_seed);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    clocks_held = 1'b1;
    #200.0;
    if (clk_core !== 1'b0 || clk_ring !== 1'b0)
      fail("clocks not parked low for the next case");

    cycle = 0;
    cycle_limit = 60000;
    frame_settings.delete();
    frame_start_edge.delete();
    node_queue.delete();
    expected.delete();
    quads_sent = 0;
    pairs_expected = 0;
    pairs_received = 0;
    node_gap_percent = 0;
    fill_gap_percent = 0;
    pix_ready_percent = 100;
    pix_hold = 1'b0;
    last_pair_hold = 0;
    frame_start_free = 1'b0;
    ring_shift_model = SETTINGS_DEFAULT;
    ring_hold_model = SETTINGS_DEFAULT;
    pending_settings = SETTINGS_DEFAULT;
    ring_edges_after_reset = 0;
    last_update_ns = -1.0e9;
    ring_updates = 0;
    ring_busy = 1'b0;
    ring_started = 1'b0;
    ring_updates_seen = 0;
    update_edge = -1;
    race_late = 1'b0;
    race_frame = -1;
    race_before = -1;
    race_back = 1'b0;
    race_edge = 0;
    race_woke = 1'b0;
    race_start_edge = 0;
    race_new_allows = 1'b0;
    race_watch = 1'b0;
    race_resolved = 1'b0;
    race_edge1 = -1;
    race_offered = -1;
    race_name = "";
    race_alt_edge = 0;
    race_took_alt = 1'b0;
    race_wake_allowed = 1'b0;
    race_last_quad_edge = 0;
    release_frame = -1;
    release_beat = 0;
    release_last = 1'b0;
    release_cycle = -1;
    node_beat = 0;
    node_gap = 0;
    node_taken = 1'b0;
    first_node_edge = -1;
    last_pair_edge = -1;
    fill_frame = '{0, 0};
    fill_quad_row = '{0, 0};
    fill_strip = '{-1, -1};
    fill_row = '{0, 0};
    fill_beat_index = '{0, 0};
    fill_gap = '{0, 0};
    fill_taken = '{1'b0, 1'b0};
    fill_offer = '{1'b0, 1'b0};
    fill_beats = '{0, 0};
    pix_waiting = 1'b0;
    pix_data_held = '0;
    pix_pos_held = '0;
    core_in_reset = 1'b1;
    release_edge = -1;
    check_release = 1'b0;
    release_node_edge = -1;
    expect_quiet = 1'b0;
    expect_next_frame_offered = -1;
    wait_enable = 1'b1;
    expect_node_refused = 1'b0;
    expect_node_offered = 1'b0;
    release_edge_min = 3;
    release_window = 1'b1;
    ring_rises.delete();
    mbist_hold_from = -1;
    mbist_owned = 1'b0;
    mbist_used = 1'b0;
    mbist_done_seen = 1'b0;
    mbist_fail_seen = 1'b0;
    mbist_done_rise_edge = -1;
    mbist_done_fall_edge = -1;
    accepted.delete();
    head_pairs = 0;
    quad_done.delete();
    slot_release_quad = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};
    awake_wait = 0;
    fill_wait = '{0, 0};
    node_quad_limit = -1;
    fill_limit = '{-1, -1};
    wake_source = WAKE_NONE;
    wake_offset = 0;
    wake_raise = -1;
    wake_ready_low = 1'b0;
    wakes_checked = 0;
    latency_frame = 1'b0;
    latency_raise = -1;
    last_transfer = 0;
    pix_taken = 1'b0;
    ring_rise_ns = 0.0;
    node_valid = 1'b0;
    node_data = '0;
    fill_prev_valid = 1'b0;
    fill_prev_data = '0;
    fill_next_valid = 1'b0;
    fill_next_data = '0;
    pix_ready = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    mbist_start = 1'b0;
    ring_pause_ns = 0.0;
    sram_fault_pkg::clear_fault();
    sram_fault_pkg::clear_records();

    seed = case_seed;
    stimulus = new();
    stimulus.seed(seed);
    content_seed = seed * 32'h01000193;
    model = new();
    if ($test$plusargs("inject_model_error"))
      model.error_pair = 300;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    clock_origin_ns = $realtime;
    clocks_held = 1'b0;
    -> clocks_restart;
  endtask

  // Sustained workload, then idle
  task automatic run_workload();
    int frame;
    longint cycles;
    longint per_kilocycle;
    real busy_start_ns;
    real busy_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    cycle_limit = 45000;
    frame = add_frame(make_settings(120, 68, 21, 16, 8));
    power_up(frame_settings[frame]);
    pix_ready_percent = 100;
    queue_frame(frame, FIELD_WORKLOAD, 0, 0, 128);

    wait_for_quads(16);
    busy_start_ns = $realtime;
    wait_for_quads(112);
    busy_end_ns = $realtime;
    drain(20000);

    cycles = last_pair_edge - first_node_edge + 1;
    per_kilocycle = 32768 * 1000 / cycles;
    $display("FIGURE pixels_per_kilocycle %0d", per_kilocycle);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE split_quads %0d", model.split_quads);
    $display("FIGURE saturated_vectors %0d", stimulus.saturated_nodes);
    if (per_kilocycle < 1100)
      fail($sformatf("throughput %0d pixels per kilocycle, below 1100", per_kilocycle));
    if (stimulus.saturated_nodes != 0)
      fail("workload vectors left the 8-bit range");
    if (model.leaves16 == 0 || model.leaves8 == 0 || model.leaves4 == 0 || model.conflicts == 0
        || model.clamped_pixels == 0)
      fail("workload misses a leaf size, conflicts or clamping");
    $display("FIGURE busy_start_ns %0d", longint'(busy_start_ns));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end_ns));

    core_cycles(300);
    expect_quiet = 1'b1;
    idle_start_ns = $realtime;
    core_cycles(4000);
    idle_end_ns = $realtime;
    expect_quiet = 1'b0;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
    finish_run();
  endtask

  // Random gaps on every link, then a long back-pressure at the end. +count=N runs the
  // cases of N seeds from +seed one after another, each from its own start.
  task automatic run_gaps();
    int count;
    int unsigned first_seed;
    count = 1;
    void'($value$plusargs("count=%d", count));
    first_seed = seed;
    for (int index = 0; index < count; index++) begin
      if (index > 0)
        restart_case(first_seed + index);
      gaps_case();
      if (index < count - 1) begin
        case_end();
        $display("case seed %0d ends at cycle %0d, %0d errors so far", seed, cycle, errors);
      end
    end
    finish_run();
  endtask

  task automatic gaps_case();
    int first;
    int second;
    int third;
    cycle_limit = 40000;
    first = add_frame(make_settings(6, 2, random_range(0, 63), random_range(4, 40), random_range(2, 20)));
    second = add_frame(make_settings(3, 2, random_range(0, 63), random_range(4, 40), random_range(2, 20)));
    third = add_frame(make_settings(5, 1, random_range(0, 63), random_range(4, 40), random_range(2, 20)));
    power_up(frame_settings[first]);
    node_gap_percent = 30;
    fill_gap_percent = 20;
    pix_ready_percent = 60;
    queue_frame(first, FIELD_RANDOM);

    wait_for_frame_start(first);
    ring_write(frame_settings[second]);
    queue_frame(second, FIELD_RANDOM);
    wait_for_frame_start(second);
    ring_write(frame_settings[third]);
    queue_frame(third, FIELD_RANDOM);

    while (node_queue.size() > 0)
      @(negedge clk_core);
    pix_hold = 1'b1;
    core_cycles(4000);
    pix_hold = 1'b0;

    // The last pair then waits alone on the link, with nothing else in the block
    last_pair_hold = 200;
    drain(8000);
    if (last_pair_hold != 0)
      fail("the last pair was never held on the link");
  endtask

  // Core reset alone in mid-quad and in mid-strip
  task automatic run_core_reset();
    int first;
    int second;
    int third;
    int fourth;
    int fifth;
    int sixth;
    settings_t settings;
    cycle_limit = 30000;
    settings = make_settings(4, 2, 17, 10, 5);
    first = add_frame(settings);
    power_up(settings);
    queue_frame(first, FIELD_RANDOM);

    wait_for_quads(2);
    while (node_beat != 3 || !node_taken)
      @(negedge clk_core);
    second = add_frame(settings);
    core_reset(second, 4);

    wait_for_quads(4 + 1);
    pix_ready_percent = 70;
    while (fill_row[FRAME_PREVIOUS] != 17 || expected.size() == 0)
      @(negedge clk_core);
    third = add_frame(settings);
    core_reset(third, 6);
    pix_ready_percent = 100;
    drain(6000);

    // Reset while conflicting pairs issue, then a quad whose pairs are all conflict-free
    fourth = add_frame(settings);
    queue_frame(fourth, FIELD_EXTREME);
    while (head_pairs == 0 || expected.size() < 40 || !expected[10].conflict || !expected[11].conflict)
      @(negedge clk_core);
    fifth = add_frame(settings);
    stimulus.uniform_x = 0;
    stimulus.uniform_y = 0;
    core_reset(fifth, 3, FIELD_UNIFORM);
    drain(6000);

    // With test_mode the reset bypasses its synchronizer, so the first beat may come from edge 1
    test_mode = 1'b1;
    release_edge_min = 1;
    sixth = add_frame(settings);
    core_reset(sixth, 5);
    drain(6000);
    test_mode = 1'b0;
    release_edge_min = 3;
    finish_run();
  endtask

  // Ring reset alone in mid-traffic, with accesses right after it
  task automatic run_ring_reset();
    settings_t settings;
    settings_t changed;
    settings_t last;
    settings_t bypass;
    int frame;
    cycle_limit = 25000;
    settings = make_settings(3, 2, 27, 14, 7);
    frame = add_frame(settings);
    power_up(settings);
    queue_frame(frame, FIELD_RANDOM);
    frame = add_frame(settings);
    queue_frame(frame, FIELD_RANDOM);
    wait_for_quads(2);

    // Accesses at edges 1 and 2 must be ignored, so the next frame keeps the old settings
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b0;
    ring_cycles(3);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    @(negedge clk_ring);
    ring_busy = 1'b1;
    ring_shift = 1'b1;
    ring_update = 1'b1;
    ring_in = 1'b1;
    ring_cycles(2);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
    ring_busy = 1'b0;
    wait_for_frame_start(frame);

    changed = make_settings(3, 2, 50, 9, 4);
    ring_write(changed);
    frame = add_frame(changed);
    queue_frame(frame, FIELD_RANDOM);
    wait_for_frame_start(frame);
    frame = add_frame(changed);
    queue_frame(frame, FIELD_RANDOM);
    wait_for_frame_start(frame);
    wait_for_quads(quads_sent + 2);

    // A write that starts at edge 3, the first that acts
    last = make_settings(2, 2, 5, 30, 2);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b0;
    ring_cycles(2);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    @(negedge clk_ring);
    ring_busy = 1'b1;
    ring_shift = 1'b1;
    ring_update = 1'b1;
    ring_in = 1'b1;
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_write(last);
    frame = add_frame(last);
    queue_frame(frame, FIELD_RANDOM);
    wait_for_frame_start(frame);

    // With test_mode at 1 the reset bypasses its synchronizer, so a write from edge 1 acts
    bypass = make_settings(2, 1, 41, 12, 6);
    test_mode = 1'b1;
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b0;
    ring_cycles(2);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    ring_write(bypass);
    test_mode = 1'b0;
    frame = add_frame(bypass);
    queue_frame(frame, FIELD_RANDOM);
    drain(8000);
    finish_run();
  endtask

  // Settings updates against frame starts, enable and zero sizes
  task automatic run_settings();
    settings_t first_settings;
    settings_t second_settings;
    settings_t third_settings;
    settings_t disabled;
    settings_t last_settings;
    int first;
    int second;
    int third;
    int last;
    cycle_limit = 50000;
    first_settings = make_settings(5, 2, 20, 12, 6);
    second_settings = make_settings(3, 2, 45, 30, 3);
    third_settings = make_settings(6, 2, 7, 4, 20);
    disabled = make_settings(6, 2, 50, 8, 8, 1'b0);
    last_settings = make_settings(2, 3, 33, 16, 8);

    // +race_family, +race_kind, +race_start, +race_edge and +race_mode run only the frame
    // starts raced against a hand-over that they select
    if (race_selected()) begin
      power_up(random_settings(1, 1));
      for (int family = RACES_BASIC; family <= RACES_WOKEN; family++)
        race_family(family);
      finish_run();
    end

    // Quads far apart, so the block drains between them, and an update in mid-frame
    first = add_frame(first_settings);
    power_up(first_settings);
    queue_frame(first, FIELD_RANDOM, 0, 450);
    wait_for_quads(3);
    ring_write(second_settings, 1'b1);

    // Back to back, the last quad of the earlier frame unsplit
    second = add_frame(second_settings);
    queue_frame(second, FIELD_RANDOM, 0, 0, 1 << 30, 1'b1);
    wait_for_frame_start(second);
    ring_write(third_settings);
    third = add_frame(third_settings);
    queue_frame(third, FIELD_RANDOM);

    // Enable cleared in mid-frame stops the next frame start only
    wait_for_frame_start(third);
    ring_write(disabled);
    last = add_frame(last_settings);
    frame_start_free = 1'b1;
    queue_frame(last, FIELD_RANDOM);
    while (node_queue.size() > 6)
      @(negedge clk_core);
    drain_pairs_only();
    expect_node_refused = 1'b1;
    core_cycles(300);
    expect_quiet = 1'b1;
    core_cycles(600);
    expect_quiet = 1'b0;
    expect_node_refused = 1'b0;
    if (frame_start_edge.exists(last))
      fail("a frame started while enable was 0");
    ring_write(last_settings);
    wait_for_frame_start(last);
    sleep_start_check(last, "set enable");
    drain(8000);

    // Zero width handed over in mid-frame, zero height to a sleeping block between
    // frames, and both in mid-frame while the block sleeps between quads
    zero_size_frames(make_settings(3, 2, 26, 10, 5), make_settings(0, 2, 26, 10, 5),
                     make_settings(2, 2, 61, 20, 12), 0, 1'b1);
    zero_size_frames(make_settings(2, 1, 3, 6, 4), make_settings(4, 0, 3, 6, 4),
                     make_settings(1, 2, 14, 0, 9), 0, 1'b0);
    zero_size_frames(make_settings(2, 2, 40, 25, 7), make_settings(0, 0, 40, 25, 7),
                     make_settings(3, 1, 52, 18, 2), 1500, 1'b1);

    ring_write(random_settings(1, 1));
    race_family(RACES_BASIC);
    race_family(RACES_LATE);
    finish_run();
  endtask

  // A frame on the current settings, zero-size settings handed over in mid-frame or after
  // it, then a wait with the next frame's first beat and both fill links offered, and last
  // the next frame's own settings. The wait must look exactly like one with enable at 0.
  task automatic zero_size_frames(settings_t current, settings_t zero, settings_t next_settings,
                                  int quad_gap, bit mid_frame);
    int frame;
    int frame_quads;
    int next;
    frame_start_free = 1'b0;
    if (pending_settings !== current) begin
      ring_write(current);
      while (!settings_settled())
        @(negedge clk_core);
    end
    frame = add_frame(current);
    queue_frame(frame, FIELD_RANDOM, 0, quad_gap);
    frame_quads = quads_sent + node_queue.size();
    wait_for_frame_start(frame);
    if (mid_frame && quad_gap > 0) begin
      wait_for_quads(quads_sent + 1);
      while (expected.size() > 0)
        @(negedge clk_core);
      core_cycles(300);
      expect_quiet = 1'b1;
      core_cycles(100);
      expect_quiet = 1'b0;
      ring_write(zero);
    end else if (mid_frame) begin
      wait_for_quads(quads_sent + 1);
      ring_write(zero);
    end else begin
      drain(8000);
      core_cycles(100);
      ring_write(zero);
    end
    if (mid_frame)
      $display("settings with width %0d and height %0d handed over in mid-frame", zero.width, zero.height);
    else
      $display("settings with width %0d and height %0d handed over between frames", zero.width, zero.height);

    // The frame under way ends on its own settings, checked pair by pair
    next = add_frame(next_settings);
    queue_frame(next, FIELD_RANDOM);
    wait_for_quads(frame_quads);
    drain_pairs_only();
    zero_size_wait(next, zero, next_settings);
  endtask

  // The next frame's first beat and both fill links offered to a sleeping block, which
  // must refuse them, then the hand-over that starts the frame
  task automatic zero_size_wait(int next, settings_t zero, settings_t next_settings);
    int waited;
    waited = 0;
    wait_enable = zero.enable;
    while (!node_valid && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (frame_start_edge.exists(next))
      fail($sformatf("frame %0d started on settings with width %0d and height %0d", next, zero.width,
                     zero.height));
    expect_node_refused = 1'b1;
    expect_node_offered = 1'b1;
    core_cycles(300);
    expect_quiet = 1'b1;
    expect_next_frame_offered = next;
    core_cycles(600);
    expect_quiet = 1'b0;
    expect_next_frame_offered = -1;
    expect_node_refused = 1'b0;
    expect_node_offered = 1'b0;
    wait_enable = 1'b1;
    if (frame_start_edge.exists(next))
      fail($sformatf("frame %0d started on settings with width %0d and height %0d", next, zero.width,
                     zero.height));

    // The hand-over wakes the block, and the copy that it lands starts the waiting frame
    ring_write(next_settings);
    waited = 0;
    while (!frame_start_edge.exists(next) && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!frame_start_edge.exists(next))
      fail($sformatf("frame %0d not started 1000 cycles after its settings were handed over", next));
    else
      sleep_start_check(next, "ended the wait");
    drain(8000);
  endtask

  // A frame start that waited on a sleeping block for a copy that allows it
  function automatic void sleep_start_check(int frame, string handover);
    longint edge_number;
    edge_number = frame_start_edge[frame] - update_edge + 1;
    $display("frame %0d started at edge %0d of the hand-over that %s", frame, edge_number, handover);
    if (edge_number != NEW_START_EDGE)
      fail($sformatf("frame %0d started at edge %0d of the hand-over that %s, expected at edge %0d", frame,
                     edge_number, handover, NEW_START_EDGE));
  endfunction

  // Frame start after a gap, back to back behind the last beat of the frame before, or
  // behind the last quad of the frame before, whose first beat meets the hand-over
  localparam int RACE_GAP = 0;
  localparam int RACE_BACK = 1;
  localparam int RACE_LAST_QUAD = 2;

  // Frame start offered to a sleeping block, whose pending copy has enable 0 or starts
  // frames
  localparam int RACE_WOKEN = 3;
  localparam int RACE_WOKEN_IDLE = 4;

  // Kinds of new settings raced against a frame start
  localparam int RACE_ZERO_WIDTH = 0;
  localparam int RACE_ZERO_HEIGHT = 1;
  localparam int RACE_ZERO_BOTH = 2;
  localparam int RACE_DISABLED = 3;
  localparam int RACE_CHANGE = 4;
  string race_kind_names[5] = '{"zero width", "zero height", "zero size", "enable 0", "new phase"};

  // Every kind moves the phase by a quarter or more and draws new thresholds, so a frame
  // run on the wrong copy shows in its pairs
  function automatic settings_t race_settings(int kind, settings_t old_copy);
    settings_t copy;
    copy = random_settings(1, 1);
    copy.phase = 6'(int'(old_copy.phase) + random_range(16, 48));
    case (kind)
      RACE_ZERO_WIDTH: copy.width = 8'd0;
      RACE_ZERO_HEIGHT: copy.height = 8'd0;
      RACE_ZERO_BOTH: begin
        copy.width = 8'd0;
        copy.height = 8'd0;
      end
      RACE_DISABLED: copy.enable = 1'b0;
      default: ;
    endcase
    return copy;
  endfunction

  // Time of the last rising edge of clk_ring
  real ring_rise_ns = 0.0;

  always @(posedge clk_ring) begin
    ring_rise_ns = $realtime;
    ring_rises.push_back($realtime);
  end

  // Update at the next ring edge that lies at least 1 ns before and 0.5 ns after a core
  // edge, so that the request leaves the synchronizer at edge 2, with edge 1 far enough
  // ahead that the held beat can still be offered at offer_edge. The shift register must
  // already hold the new settings.
  task automatic planned_update(int offer_edge);
    real rise_ns;
    real negedge_ns;
    real first_ns;
    longint steps;
    longint edge1;
    if (race_late) begin
      late_update(offer_edge);
      return;
    end
    @(negedge clk_core);
    #(period_ns / 8.0);
    negedge_ns = $realtime - period_ns / 8.0;
    if (ring_pause_ns != 0.0)
      fail("planned update with a stretched ring cycle");
    rise_ns = ring_rise_ns + 40.0;
    forever begin
      if (rise_ns - 20.0 > $realtime + 0.5) begin
        steps = longint'($floor((rise_ns - negedge_ns - period_ns / 2.0) / period_ns)) + 1;
        first_ns = negedge_ns + period_ns / 2.0 + steps * period_ns;
        edge1 = cycle + steps;
        if (first_ns - rise_ns >= 1.0 && rise_ns - (first_ns - period_ns) >= 0.5 && edge1 + offer_edge - 1 > cycle + 1)
          break;
      end
      rise_ns += 40.0;
    end
    race_edge1 = edge1;
    if (release_frame >= 0 && release_cycle < 0)
      release_cycle = edge1 + offer_edge - 1;
    race_watch = 1'b1;

    while ($realtime < rise_ns - 20.0 - 0.01)
      @(negedge clk_ring);
    ring_busy = 1'b1;
    ring_update = 1'b1;
    @(posedge clk_ring);
    if ($realtime < rise_ns - 0.01 || $realtime > rise_ns + 0.01)
      fail($sformatf("planned update at %0.3f ns came at %0.3f ns", rise_ns, $realtime));
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_busy = 1'b0;
  endtask

  // Update exactly at a core edge, which counts as edge 1. Every flop that this edge clocks
  // still reads the request from before it, as one whose setup window the update edge
  // falls in may, so the request is caught at edge 2 and leaves the synchronizer at edge 3.
  // A pause of clk_ring moves its edge onto the core edge, and a second pause, to a whole
  // ring period, puts later ring edges back on their own grid, which meets no core edge.
  task automatic late_update(int offer_edge);
    real rise_ns;
    real negedge_ns;
    real pause_ns;
    longint steps;
    longint edge1;
    if (ring_pause_ns != 0.0)
      fail("late update with a stretched ring cycle");
    forever begin
      @(posedge clk_ring);
      rise_ns = $realtime + 40.0;
      @(negedge clk_core);
      #(period_ns / 8.0);
      negedge_ns = $realtime - period_ns / 8.0;
      steps = longint'($ceil((rise_ns - negedge_ns - period_ns / 2.0) / period_ns - 1.0e-6));
      edge1 = cycle + steps;
      if (edge1 + offer_edge - 1 > cycle + 1)
        break;
    end
    pause_ns = negedge_ns + period_ns / 2.0 + steps * period_ns - rise_ns;
    rise_ns += pause_ns;
    ring_pause_ns = pause_ns;
    race_edge1 = edge1;
    if (release_frame >= 0 && release_cycle < 0)
      release_cycle = edge1 + offer_edge - 1;
    race_watch = 1'b1;

    @(negedge clk_ring);
    ring_busy = 1'b1;
    ring_update = 1'b1;
    @(posedge clk_ring);
    if ($realtime < rise_ns - 0.0005 || $realtime > rise_ns + 0.0005)
      fail($sformatf("late update planned on the core edge at %0.3f ns came at %0.3f ns", rise_ns, $realtime));
    ring_pause_ns = 40.0 - pause_ns;
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_busy = 1'b0;
  endtask

  // Wait until the race frame's first beat is decided, taken or refused past every edge
  // that could take it
  task automatic race_settle();
    int last_edge;
    last_edge = ((race_edge > race_new_edge()) ? race_edge : race_new_edge()) + 3;
    if (race_wake_allowed)
      last_edge = race_edge + WAKE_TAKE_BOUND;
    while (!race_resolved && race_edge_number(cycle) < last_edge)
      @(negedge clk_core);
    if (update_edge != race_edge1 + int'(race_late))
      fail($sformatf("%s: update seen at core edge %0d, planned at %0d", race_name, update_edge,
                     race_edge1 + int'(race_late)));
    if (race_edge > 0 && (race_offered < 0 || race_edge_number(race_offered) != race_edge))
      fail($sformatf("%s: first beat offered at edge %0d, planned at edge %0d", race_name,
                     (race_offered < 0) ? 0 : race_edge_number(race_offered), race_edge));
    if (race_edge == 0 && (race_offered < 0 || race_edge_number(race_offered) > 0))
      fail($sformatf("%s: first beat not offered before the update", race_name));
    if (race_start_edge == 0 && !race_resolved)
      $display("%s: frame %0d refused through edge %0d", race_name, race_frame, race_edge_number(cycle));
    if (race_start_edge != 0 && !race_resolved)
      fail($sformatf("%s: frame %0d not started by edge %0d, expected at edge %0d", race_name, race_frame,
                     race_edge_number(cycle), race_start_edge));
    race_watch = 1'b0;
  endtask

  function automatic void race_clear();
    race_frame = -1;
    race_before = -1;
    race_back = 1'b0;
    race_woke = 1'b0;
    race_watch = 1'b0;
    race_alt_edge = 0;
    race_took_alt = 1'b0;
    race_wake_allowed = 1'b0;
    race_last_quad_edge = 0;
    release_frame = -1;
    release_last = 1'b0;
    release_cycle = -1;
  endfunction

  // A frame on the pending copy, then a frame start raced against a hand-over of settings
  // of the given kind. Back to back, the last three beats of the frame before are held
  // back and then sent so that its last beat is taken at offer_edge - 1 and the race
  // frame's first beat follows at once. At the last quad, the first beat of the frame
  // before's last quad is held back until offer_edge, and the race frame's first beat
  // follows its seven beats at once. After a gap, that first beat waits behind the frame
  // before, with node_ready high, for ready_wait cycles or more, and is offered exactly at
  // offer_edge. extra_updates hand over other settings while it waits, and hold_pixels
  // keeps the block awake meanwhile with pix_ready low. The frame before has before_quads
  // quads.
  task automatic race_case(int kind, int style, int offer_edge, int extra_updates = 0, int ready_wait = 0,
                           bit hold_pixels = 1'b0, int before_quads = 1);
    settings_t old_copy;
    settings_t new_copy;
    settings_t next_copy;
    settings_t race_copy;
    bit back;
    int start_edge;
    int after;
    int waited;

    // A frame before of several quads needs a copy of that size first: two in a row or
    // three in a column
    if (before_quads > 1) begin
      drain(8000);
      if (before_quads == 2)
        ring_write(random_settings(2, 1));
      else
        ring_write(random_settings(1, before_quads));
      while (!settings_settled())
        @(negedge clk_core);
    end
    old_copy = pending_settings;
    if (!frames_start(old_copy))
      fail("a frame start race needs a pending copy that starts frames");
    new_copy = race_settings(kind, old_copy);
    next_copy = race_settings(RACE_CHANGE, new_copy);
    back = style == RACE_BACK;
    case (style)
      RACE_BACK: race_name = $sformatf("%s back to back", race_kind_names[kind]);
      RACE_LAST_QUAD: race_name = $sformatf("%s at the last quad", race_kind_names[kind]);
      default: race_name = $sformatf("%s after a gap", race_kind_names[kind]);
    endcase
    if (before_quads > 1)
      race_name = $sformatf("%s of %0d quads", race_name, before_quads);
    if (race_late)
      race_name = $sformatf("%s, late edge", race_name);
    race_name = $sformatf("%s, edge %0d, test_mode %b", race_name, offer_edge, test_mode);
    drain(8000);
    if (extra_updates == 0)
      ring_load(new_copy);

    // The outcome is the same after a gap and back to back, since node_ready for a beat
    // that may be a frame's first follows the pending copy either way. At the last quad,
    // the frame start follows the last quad's seven beats.
    start_edge = (style == RACE_LAST_QUAD) ? offer_edge + 7 : offer_edge;
    race_back = back;
    race_edge = start_edge;
    race_woke = 1'b0;
    race_new_allows = frames_start(new_copy);
    if (start_edge <= race_last_old_edge()) begin
      race_start_edge = start_edge;
      race_copy = old_copy;
    end else if (race_new_allows) begin
      race_start_edge = (start_edge > race_new_edge()) ? start_edge : race_new_edge();
      race_copy = new_copy;
    end else begin
      race_start_edge = 0;
      race_copy = next_copy;
    end
    if (race_start_edge == 0)
      $display("%s: frame start expected to wait for the next copy", race_name);
    else
      $display("%s: frame start expected at edge %0d on the %s copy", race_name, race_start_edge,
               (race_copy === old_copy) ? "old" : "new");

    pix_hold = hold_pixels;
    race_before = add_frame(old_copy);
    queue_frame(race_before, FIELD_RANDOM);
    race_frame = add_frame(race_copy);
    queue_frame(race_frame, FIELD_RANDOM);
    race_resolved = 1'b0;
    race_offered = -1;
    race_edge1 = -1;
    release_frame = (style == RACE_GAP) ? race_frame : race_before;
    release_beat = back ? 4 : 0;
    release_last = style != RACE_GAP;
    release_cycle = -1;
    if (style == RACE_LAST_QUAD)
      race_last_quad_edge = offer_edge;

    // Back to back, the next frame's first beat needs room in the node FIFO beside the
    // last quad, so the quads before it must have left
    waited = 0;
    while (node_queue.size() == 0 || node_queue[0].frame != release_frame || node_beat != release_beat
           || (release_last && !frame_last_quad(node_queue[0])) || (back && accepted.size() != 0) || node_valid
           || node_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: node_ready never rose for the held beat", race_name));
        finish_run();
      end
    end
    core_cycles(ready_wait);
    for (int i = 0; i < extra_updates; i++) begin
      ring_write(race_settings(RACE_CHANGE, pending_settings));
      $display("%s: settings handed over while node_ready waits", race_name);
    end
    if (extra_updates > 0)
      ring_load(new_copy);
    if (node_ready !== 1'b1)
      fail($sformatf("%s: node_ready fell before the planned update", race_name));
    planned_update(back ? offer_edge - 3 : offer_edge);
    race_settle();
    pix_hold = 1'b0;

    // Refused: the frame waits for the next copy. Started on the old copy: the frame after
    // it runs on the new copy or waits for the next.
    if (race_start_edge == 0) begin
      after = race_frame;
      race_clear();
      expect_node_refused = 1'b1;
      expect_node_offered = 1'b1;
      drain_pairs_only();
      zero_size_wait(after, new_copy, next_copy);
    end else if (race_copy === old_copy && !race_new_allows) begin
      race_clear();
      after = add_frame(next_copy);
      queue_frame(after, FIELD_RANDOM);
      while (node_queue.size() > 0 && node_queue[0].frame != after)
        @(negedge clk_core);
      drain_pairs_only();
      zero_size_wait(after, new_copy, next_copy);
    end else if (race_copy === old_copy) begin
      race_clear();
      after = add_frame(new_copy);
      queue_frame(after, FIELD_RANDOM);
    end else begin
      race_clear();
    end
  endtask

  int race_only_family = -1;
  int race_only_kind = -1;
  int race_only_start = -1;
  int race_only_edge = -1;
  int race_only_mode = -1;

  function automatic bit race_selected();
    void'($value$plusargs("race_family=%d", race_only_family));
    void'($value$plusargs("race_kind=%d", race_only_kind));
    void'($value$plusargs("race_start=%d", race_only_start));
    void'($value$plusargs("race_edge=%d", race_only_edge));
    void'($value$plusargs("race_mode=%d", race_only_mode));
    return race_only_family >= 0 || race_only_kind >= 0 || race_only_start >= 0 || race_only_edge >= 0
           || race_only_mode >= 0;
  endfunction

  function automatic bit race_wanted(int family, int mode, int start, int kind, int offer_edge);
    return (race_only_family < 0 || family == race_only_family) && (race_only_mode < 0 || mode == race_only_mode)
           && (race_only_start < 0 || start == race_only_start) && (race_only_kind < 0 || kind == race_only_kind)
           && (race_only_edge < 0 || offer_edge == race_only_edge);
  endfunction

  // Sets of frame-start races
  localparam int RACES_BASIC = 0;
  localparam int RACES_LAST_QUAD = 1;
  localparam int RACES_LATE = 2;
  localparam int RACES_WOKEN = 3;

  // Cases of each set, by test_mode, start, kind and the quads of the frame before
  function automatic bit race_planned(int family, int mode, int start, int kind, int quads);
    bit zero_or_disabled;
    zero_or_disabled = kind == RACE_ZERO_WIDTH || kind == RACE_DISABLED;
    case (family)
      RACES_BASIC: return quads == 1 && start <= RACE_BACK;
      RACES_LAST_QUAD: return mode == 0 && quads >= 2 && (start == RACE_BACK || start == RACE_LAST_QUAD)
                              && zero_or_disabled;
      RACES_LATE: return mode == 0 && quads == 1 && ((start <= RACE_BACK && (zero_or_disabled || kind == RACE_CHANGE))
                                                     || (start == RACE_WOKEN && kind == RACE_CHANGE));
      RACES_WOKEN: return mode == 0 && quads == 1 && start >= RACE_WOKEN
                          && (kind == RACE_ZERO_WIDTH || kind == RACE_CHANGE);
      default: return 1'b0;
    endcase
  endfunction

  // One set of races, each against a frame start offered at edges 1 to 8. The basic set
  // runs every kind after a gap and back to back, in operation and with test_mode at 1
  // (scan_en at 0). Test mode only bypasses the reset synchronizers, so every outcome
  // stays the same.
  task automatic race_family(int family);
    int count;
    int case_cycles;
    longint first_cycle;
    count = 0;
    first_cycle = cycle;
    case_cycles = (family == RACES_BASIC) ? 4000 : 6000;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        cycle_limit = cycle + case_cycles * count + 20000;
        count = 0;
        frame_start_free = 1'b1;
        race_late = family == RACES_LATE;
      end
      for (int mode = 0; mode < 2; mode++) begin
        for (int start = 0; start <= RACE_WOKEN_IDLE; start++) begin
          for (int kind = 0; kind < 5; kind++) begin
            for (int quads = 1; quads <= 3; quads++) begin
              for (int offer_edge = 1; offer_edge <= 8; offer_edge++) begin
                if (!race_planned(family, mode, start, kind, quads)
                    || !race_wanted(family, mode, start, kind, offer_edge))
                  continue;
                count++;
                if (pass == 0)
                  continue;
                test_mode = mode[0];
                if (start >= RACE_WOKEN)
                  woken_case(start == RACE_WOKEN_IDLE, kind, offer_edge);
                else
                  race_case(kind, start, offer_edge, 0, 0, 1'b0, quads);
              end
            end
          end
        end
      end
    end
    drain(8000);
    test_mode = 1'b0;
    frame_start_free = 1'b0;
    race_late = 1'b0;
    $display("%0d frame starts of set %0d raced against a hand-over in %0d cycles", count, family, cycle - first_cycle);
  endtask

  // A frame start offered at offer_edge to a block that sleeps until the hand-over. With
  // old_allows at 0 the pending copy has enable 0, so only the hand-over can wake the
  // block. With old_allows at 1 the block sleeps between frames, and the offer may wake it
  // as under Idle, with its readies up at the third edge at the earliest (test=wake). A
  // beat offered that early may then be taken on the old copy, up to the last edge that
  // allows it, and otherwise it waits for the new copy like every later offer.
  task automatic woken_case(bit old_allows, int kind, int offer_edge);
    settings_t old_copy;
    settings_t new_copy;
    settings_t next_copy;
    settings_t race_copy;
    int after;
    drain(8000);
    old_copy = random_settings(1, 1);
    old_copy.enable = old_allows;
    ring_write(old_copy);
    while (!settings_settled())
      @(negedge clk_core);
    new_copy = race_settings(kind, old_copy);
    next_copy = race_settings(RACE_CHANGE, new_copy);
    if (old_allows)
      race_name = $sformatf("%s to a block asleep between frames", race_kind_names[kind]);
    else
      race_name = $sformatf("%s to a block asleep on enable 0", race_kind_names[kind]);
    if (race_late)
      race_name = $sformatf("%s, late edge", race_name);
    race_name = $sformatf("%s, edge %0d", race_name, offer_edge);

    // Asleep before the update, with both fill links offering the next frame's first beats
    core_cycles(100);
    expect_quiet = 1'b1;
    ring_load(new_copy);
    expect_quiet = 1'b0;

    race_before = -1;
    race_back = 1'b0;
    race_edge = offer_edge;
    race_woke = 1'b1;
    race_new_allows = frames_start(new_copy);
    if (race_new_allows) begin
      race_start_edge = (offer_edge > race_new_edge()) ? offer_edge : race_new_edge();
      race_copy = new_copy;
      race_wake_allowed = offer_edge > race_new_edge();
    end else begin
      race_start_edge = 0;
      race_copy = next_copy;
    end
    if (old_allows && offer_edge + 2 <= race_last_old_edge()) begin
      race_alt_edge = offer_edge + 2;
      race_alt_copy = old_copy;
    end
    if (race_start_edge == 0)
      $display("%s: frame start expected to wait for the next copy", race_name);
    else
      $display("%s: frame start expected at edge %0d on the new copy", race_name, race_start_edge);

    race_frame = add_frame(race_copy);
    queue_frame(race_frame, FIELD_RANDOM);
    race_resolved = 1'b0;
    race_offered = -1;
    race_edge1 = -1;
    release_frame = race_frame;
    release_beat = 0;
    release_last = 1'b0;
    release_cycle = -1;
    planned_update(offer_edge);
    race_settle();

    // Refused: the frame waits for the next copy. Started on the old copy: a frame on the
    // new copy follows.
    if (race_start_edge == 0) begin
      after = race_frame;
      race_clear();
      expect_node_refused = 1'b1;
      expect_node_offered = 1'b1;
      zero_size_wait(after, new_copy, next_copy);
    end else if (race_took_alt) begin
      race_clear();
      after = add_frame(new_copy);
      queue_frame(after, FIELD_RANDOM);
    end else begin
      race_clear();
    end
  endtask

  // node_ready waiting high for a frame start while new settings land, from a few cycles
  // to long after the hand-over, with the estimator offering the frame only after the
  // landing. The pixel link is held, so the block stays awake however long it waits.
  task automatic long_waits();
    int ready_waits[5] = '{0, 3, 40, 300, 900};
    int offer_edges[5] = '{5, 6, 7, 60, 500};
    int extra_updates[5] = '{0, 0, 1, 2, 0};
    cycle_limit = cycle + 40000;
    frame_start_free = 1'b1;
    for (int i = 0; i < 5; i++)
      race_case(RACE_CHANGE, RACE_GAP, offer_edges[i], extra_updates[i], ready_waits[i], 1'b1);
    drain(8000);
    frame_start_free = 1'b0;
  endtask

  // Settings handed over to a sleeping block after both resets, with a frame start waiting
  // on the defaults (enable 0), and after a core reset alone, with the frame start offered
  // while the hand-over is pending or once the new copy may start it
  task automatic sleep_race(bit both, int offer_edge);
    settings_t copy;
    int frame;
    cycle_limit = cycle + 20000;
    drain(8000);
    core_cycles(20);
    copy = random_settings(1, 1);
    frame = add_frame(copy);
    slot_release_quad = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};
    if (both) begin
      ring_busy = 1'b1;
      @(negedge clk_ring);
      #5.0;
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      pending_settings = SETTINGS_DEFAULT;
      fill_restart(FRAME_PREVIOUS, frame);
      fill_restart(FRAME_NEXT, frame);
      ring_cycles(3);
      @(posedge clk_core);
      #(period_ns / 4.0);
      rst_core_n = 1'b1;
      @(posedge clk_ring);
      #10.0;
      rst_ring_n = 1'b1;
      ring_cycles(3);
      ring_busy = 1'b0;
      race_name = "both resets, frame start waiting";
    end else begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      rst_core_n = 1'b0;
      fill_restart(FRAME_PREVIOUS, frame);
      fill_restart(FRAME_NEXT, frame);
      core_cycles(4);
      @(posedge clk_core);
      #(period_ns / 4.0);
      rst_core_n = 1'b1;
      race_name = $sformatf("core reset alone, frame start offered at edge %0d", offer_edge);
    end
    core_cycles(100);

    race_frame = frame;
    race_before = -1;
    race_back = 1'b0;
    race_edge = both ? 0 : offer_edge;
    race_woke = 1'b1;
    race_new_allows = 1'b1;
    race_start_edge = (offer_edge > NEW_START_EDGE) ? offer_edge : NEW_START_EDGE;
    race_resolved = 1'b0;
    race_offered = -1;
    release_frame = frame;
    release_beat = 0;
    release_cycle = both ? 0 : -1;
    frame_start_free = 1'b1;
    queue_frame(frame, FIELD_RANDOM);
    ring_load(copy);
    planned_update(offer_edge);
    race_settle();
    race_clear();
    frame_start_free = 1'b0;
    drain(8000);
  endtask

  // Settings handed over while the core alone is in reset, twice, so that one hand-over
  // starts from each value of the acknowledge. The core side of the hand-over runs on both
  // resets, so the copy lands within the reset and the first frame after it runs on it.
  task automatic reset_handover();
    settings_t copy;
    int frame;
    cycle_limit = cycle + 20000;
    for (int i = 0; i < 2; i++) begin
      drain(8000);
      copy = race_settings(RACE_CHANGE, pending_settings);
      frame = add_frame(copy);
      ring_load(copy);
      $display("settings handed over during a core reset");
      fork
        core_reset(frame, 60);
        begin
          ring_cycles(3);
          ring_edge(1'b1, 1'b0, 1'b0);
          ring_busy = 1'b0;
        end
      join
      drain(8000);
    end
  endtask

  // A small frame on the settings handed over last, run to its last pair
  task automatic run_frame(settings_t settings, int field = FIELD_RANDOM);
    int frame;
    frame = add_frame(settings);
    queue_frame(frame, field);
    drain(8000);
  endtask

  function automatic settings_t random_settings(int width, int height);
    return make_settings(width, height, random_range(0, 63), random_range(0, 40), random_range(0, 24));
  endfunction

  // Hand-overs against a second update, a ring reset, a core reset and both resets
  task automatic run_handover();
    settings_t first;
    settings_t shifted;
    settings_t earlier;
    settings_t loaded;
    int handovers;
    int frame;
    cycle_limit = 40000;
    first = random_settings(1, 1);
    power_up(first);
    handovers = 1;
    run_frame(first);

    // An update during a hand-over waits, and the latest one is handed over after it. We
    // shift by one place between the two updates, so the waiting value is the earlier one
    // moved down a bit. The acknowledge of the first cannot be back on the ring side at
    // the next edge, so the second update always waits.
    shifted = make_settings(3, 1, random_range(0, 63), random_range(0, 12), 8);
    earlier = settings_before_shift(shifted, 1'b1);
    ring_load(earlier);
    ring_edge(1'b1, 1'b1, 1'b0);
    ring_edge(1'b1, 1'b0, 1'b0);
    ring_busy = 1'b0;
    handovers += 2;
    run_frame(shifted);

    // Ring reset at each offset after an update, which completes its hand-over regardless
    for (int offset = 0; offset <= 5; offset++) begin
      loaded = random_settings(1, 1);
      ring_load(loaded);
      ring_edge(1'b1, 1'b0, 1'b0);
      ring_cycles(offset);
      $display("ring reset %0d ring cycles after an update", offset);
      ring_reset_pulse();
      pending_settings = loaded;
      ring_busy = 1'b0;
      handovers++;
      run_frame(loaded);
    end

    // Ring reset 2 ns and one core cycle after the update edge, before the core has copied
    // the transfer register
    for (int delay = 0; delay < 2; delay++) begin
      loaded = random_settings(1, 1);
      ring_load(loaded);
      ring_update = 1'b1;
      @(posedge clk_ring);
      #(2.0 + delay * period_ns);
      ring_update = 1'b0;
      $display("ring reset %0.1f ns after an update", 2.0 + delay * period_ns);
      ring_reset_pulse();
      pending_settings = loaded;
      ring_busy = 1'b0;
      handovers++;
      run_frame(loaded);
    end

    // Ring reset right after a second update cancels it, and the first is kept
    shifted = random_settings(1, 1);
    earlier = settings_before_shift(shifted, 1'b1);
    ring_load(earlier);
    ring_edge(1'b1, 1'b1, 1'b0);
    ring_edge(1'b1, 1'b0, 1'b0);
    ring_reset_pulse();
    pending_settings = earlier;
    ring_busy = 1'b0;
    handovers++;
    run_frame(earlier);

    // Ring reset five cycles after the second update, which by then has started
    shifted = make_settings(3, 1, random_range(0, 63), random_range(0, 40), random_range(0, 24));
    earlier = settings_before_shift(shifted, 1'b1);
    ring_load(earlier);
    ring_edge(1'b1, 1'b1, 1'b0);
    ring_edge(1'b1, 1'b0, 1'b0);
    ring_cycles(5);
    ring_reset_pulse();
    pending_settings = shifted;
    ring_busy = 1'b0;
    handovers += 2;
    run_frame(shifted);

    // Core reset during a hand-over, a few ns to three core cycles after the update edge
    for (int delay = 0; delay < 3; delay++) begin
      loaded = random_settings(1, 1);
      ring_load(loaded);
      ring_update = 1'b1;
      @(posedge clk_ring);
      $display("core reset %0.1f ns after an update", 2.0 + delay * period_ns);
      frame = add_frame(loaded);
      release_window = 1'b0;
      fork
        begin
          @(negedge clk_ring);
          ring_update = 1'b0;
        end
        begin
          #(2.0 + delay * period_ns);
          core_reset_now(frame, 4);
        end
      join
      ring_busy = 1'b0;
      handovers++;
      drain(8000);
      release_window = 1'b1;
    end

    // Leave the acknowledge at 1, then both resets and a write from the first edge that acts
    if (handovers % 2 == 0) begin
      loaded = random_settings(1, 1);
      ring_write(loaded);
      run_frame(loaded);
    end
    loaded = random_settings(2, 1);
    both_resets(loaded);
    drain(8000);
    waiting_updates();
    long_waits();
    sleep_race(1'b1, 0);
    sleep_race(1'b0, 4);
    sleep_race(1'b0, 6);
    reset_handover();
    race_family(RACES_LAST_QUAD);
    race_family(RACES_WOKEN);
    finish_run();
  endtask

  // Pause clk_ring so that its next rising edge comes the given fraction of a core period
  // after a rising edge of clk_core, and return at the falling edge before it
  task automatic ring_align(real fraction);
    real rise_ns;
    real offset_ns;
    @(posedge clk_ring);
    rise_ns = $realtime + 40.0;
    offset_ns = rise_ns - period_ns / 2.0;
    offset_ns = offset_ns - period_ns * $floor(offset_ns / period_ns);
    ring_pause_ns = fraction * period_ns - offset_ns;
    if (ring_pause_ns < 0.0)
      ring_pause_ns += period_ns;
    rise_ns += ring_pause_ns;
    @(negedge clk_ring);
    offset_ns = rise_ns - period_ns / 2.0;
    offset_ns = offset_ns - period_ns * $floor(offset_ns / period_ns);
    $display("update at %0.3f ns, %0.3f ns after a clk_core edge", rise_ns, offset_ns);
  endtask

  // Updates that wait for the hand-over in progress, with the first update at twelve
  // phases of clk_ring against clk_core. The second update comes at the next ring edge,
  // at the one after it past a shift, or at both, where the later one replaces the
  // waiting update. The frame after each shows every bit of the copy handed over: its
  // quads split at the thresholds, and a wrong size moves the next frame's positions.
  task automatic waiting_updates();
    settings_t waiting;
    settings_t loaded;
    int variant;
    cycle_limit = cycle + 25000;
    for (int step = 0; step < 12; step++) begin
      if (step % 2 == 0)
        waiting = make_settings(2, 1, random_range(0, 63), random_range(4, 80), random_range(4, 80));
      else
        waiting = make_settings(1, 2, random_range(0, 63), random_range(4, 80), random_range(4, 80));
      stimulus.split_threshold0 = int'(waiting.threshold0);
      stimulus.split_threshold1 = int'(waiting.threshold1);
      variant = step % 3;
      if (variant == 0) begin
        ring_load({waiting[37:0], 1'b1});
        ring_align((step + 0.5) / 12.0);
        ring_edge(1'b1, 1'b1, waiting[38]);
        ring_edge(1'b1, 1'b0, 1'b0);
        $display("second update at the next ring edge waits");
      end else begin
        ring_load({waiting[36:0], 1'b1, 1'b1});
        ring_align((step + 0.5) / 12.0);
        ring_edge(1'b1, 1'b1, waiting[37]);
        ring_edge(variant == 2, 1'b1, waiting[38]);
        ring_edge(1'b1, 1'b0, 1'b0);
        if (variant == 1)
          $display("second update two ring edges later waits");
        else
          $display("third update replaces the waiting second");
      end
      ring_busy = 1'b0;
      run_frame(waiting, FIELD_THRESHOLD);
    end

    // A last frame, whose positions show a wrong size in the last waiting copy
    loaded = random_settings(1, 1);
    ring_write(loaded);
    run_frame(loaded);
  endtask

  // Both resets with the block idle. The ring then updates at edge 3 with the defaults and
  // shifts from the same edge, and the next frame is offered once the hand-over bound is past.
  task automatic both_resets(settings_t settings);
    int frame;
    ring_busy = 1'b1;
    @(negedge clk_ring);
    #5.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(period_ns / 8.0);
    if (node_ready !== 1'b0 || fill_prev_ready !== 1'b0 || fill_next_ready !== 1'b0 || pix_valid !== 1'b0)
      fail("a ready or pix_valid stayed high as both resets were asserted");
    pairs_expected -= expected.size();
    expected.delete();
    accepted.delete();
    head_pairs = 0;
    slot_release_quad = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};
    node_queue.delete();
    node_beat = 0;
    node_gap = 0;
    node_taken = 1'b0;
    node_valid = 1'b0;
    pix_waiting = 1'b0;
    pending_settings = SETTINGS_DEFAULT;
    frame = add_frame(settings);
    fill_restart(FRAME_PREVIOUS, frame);
    fill_restart(FRAME_NEXT, frame);
    queue_frame(frame, FIELD_RANDOM);
    latency_frame = 1'b1;
    ring_cycles(3);
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    ring_cycles(3);
    ring_edge(1'b1, 1'b1, settings[0]);
    for (int i = 1; i < 39; i++)
      ring_edge(1'b0, 1'b1, settings[i]);
    ring_edge(1'b1, 1'b0, 1'b0);
    ring_busy = 1'b0;
  endtask

  task automatic drain_pairs_only();
    while (expected.size() > 0 || node_beat != 0)
      @(negedge clk_core);
  endtask

  // Extreme vectors, phases and thresholds, and the smallest frames
  task automatic run_extremes();
    settings_t list[$];
    int frame;
    cycle_limit = 30000;
    list.push_back(make_settings(1, 1, 0, 0, 0));
    list.push_back(make_settings(1, 3, 63, 255, 255));
    list.push_back(make_settings(3, 1, 63, 0, 255));
    list.push_back(make_settings(2, 2, 0, 255, 0));
    list.push_back(make_settings(1, 1, 63, 254, 1));
    frame = add_frame(list[0]);
    power_up(list[0]);
    queue_frame(frame, FIELD_EXTREME);
    for (int i = 1; i < list.size(); i++) begin
      wait_for_frame_start(frame);
      ring_write(list[i]);
      frame = add_frame(list[i]);
      if (i == 1) begin
        stimulus.uniform_x = -128;
        stimulus.uniform_y = 127;
        queue_quad(frame, 0, 0, FIELD_UNIFORM);
        stimulus.uniform_x = 127;
        stimulus.uniform_y = -128;
        queue_quad(frame, 1, 0, FIELD_UNIFORM);
        queue_quad(frame, 2, 0, FIELD_EXTREME);
      end else begin
        queue_frame(frame, FIELD_EXTREME);
      end
    end
    drain(10000);
    $display("FIGURE clamped_left %0d", model.clamped_left);
    $display("FIGURE clamped_right %0d", model.clamped_right);
    $display("FIGURE clamped_top %0d", model.clamped_top);
    $display("FIGURE clamped_bottom %0d", model.clamped_bottom);
    if (model.clamped_left == 0 || model.clamped_right == 0 || model.clamped_top == 0 || model.clamped_bottom == 0)
      fail("extreme vectors missed a window edge");
    finish_run();
  endtask

  // The widest positions: a frame 255 quads high, then a row 255 quads wide
  task automatic run_large();
    int tall;
    int wide;
    cycle_limit = 300000;
    tall = add_frame(make_settings(1, 255, 48, 24, 10));
    wide = add_frame(make_settings(255, 2, 11, 24, 10));
    power_up(frame_settings[tall]);
    queue_frame(tall, FIELD_RANDOM);
    wait_for_frame_start(tall);
    ring_write(frame_settings[wide]);
    queue_frame(wide, FIELD_RANDOM, 0, 0, 256);
    drain(280000);
    finish_run();
  endtask

  // Wake-ups by each source at offsets 0 to 6 cycles after the block's last transfer
  task automatic wake_up(int source, int offset, longint limit);
    int checked;
    int waited;
    checked = wakes_checked;
    wake_offset = offset;
    if (source == WAKE_NODE)
      node_quad_limit++;
    else
      fill_limit[source] = limit;
    wake_source = source;
    waited = 0;
    while (wakes_checked == checked) begin
      @(negedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("wake-up by source %0d at offset %0d never offered", source, offset));
        wake_source = WAKE_NONE;
        return;
      end
    end
  endtask

  task automatic run_wake();
    settings_t settings;
    int frame;
    int row_beats;
    cycle_limit = 25000;
    settings = make_settings(1, 8, 36, 12, 6);
    row_beats = 3 * 128;
    frame = add_frame(settings);
    fill_limit = '{0, 0};
    node_quad_limit = 1;
    power_up(settings);
    stimulus.uniform_x = 9;
    stimulus.uniform_y = -5;
    queue_quad(frame, 0, 0, FIELD_UNIFORM);
    for (int quad_row = 1; quad_row < 8; quad_row++)
      queue_quad(frame, quad_row, 0, FIELD_RANDOM);

    // A quad of one leaf waiting for its strips, with both fill sources paused, keeps the
    // block awake once the subdivider and leaf setup have passed it on
    wait_for_quads(1);
    core_cycles(200);
    if (expected.size() != 128)
      fail("the first quad did not wait for its strips");
    fill_limit = '{row_beats, row_beats};
    while (fill_beats[FRAME_PREVIOUS] < row_beats || fill_beats[FRAME_NEXT] < row_beats)
      @(negedge clk_core);

    // Each row: previous fill alone, next fill alone, then the row's quad
    for (int offset = 0; offset <= 6; offset++) begin
      wake_up(FRAME_PREVIOUS, offset, row_beats * (offset + 2));
      wake_up(FRAME_NEXT, offset, row_beats * (offset + 2));
      wake_up(WAKE_NODE, offset, 0);
    end

    // A frame start that wakes the block
    settings = make_settings(1, 1, 12, 20, 10);
    ring_write(settings);
    frame = add_frame(settings);
    queue_frame(frame, FIELD_RANDOM);
    wake_up(WAKE_NODE, 4, 0);
    node_quad_limit = -1;
    fill_limit = '{-1, -1};
    drain(8000);
    if (wakes_checked != 22)
      fail($sformatf("%0d wake-ups checked, 22 planned", wakes_checked));
    finish_run();
  endtask

  // A small complete frame, idle with the fill sources still valid, then another frame
  task automatic run_idle();
    int first;
    int second;
    settings_t settings;
    real idle_start_ns;
    real idle_end_ns;
    cycle_limit = 20000;
    settings = make_settings(4, 2, 40, 14, 6);
    first = add_frame(settings);
    power_up(settings);
    queue_frame(first, FIELD_RANDOM);
    drain(8000);
    core_cycles(300);
    expect_quiet = 1'b1;
    expect_next_frame_offered = first + 1;
    idle_start_ns = $realtime;
    core_cycles(3000);
    idle_end_ns = $realtime;
    expect_quiet = 1'b0;
    expect_next_frame_offered = -1;
    $display("FIGURE between_frames_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE between_frames_end_ns %0d", longint'(idle_end_ns));
    second = add_frame(settings);
    queue_frame(second, FIELD_RANDOM);
    drain(8000);
    finish_run();
  endtask

  // Memory self-test

  // Ring-side pins. Done and fail change together, fail is high only with done, and both
  // stay low in a run that never raises mbist_start.
  always @(negedge clk_ring) begin
    if (ring_started) begin
      if (mbist_fail === 1'b1 && mbist_done !== 1'b1)
        fail("mbist_fail high while mbist_done is low");
      if (mbist_fail !== mbist_fail_seen && mbist_done === mbist_done_seen)
        fail($sformatf("mbist_fail changed to %b without mbist_done", mbist_fail));
      if (!mbist_used && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
        fail($sformatf("mbist_done %b and mbist_fail %b with mbist_start at 0", mbist_done, mbist_fail));
      if (mbist_done === 1'b1 && mbist_done_seen !== 1'b1)
        mbist_done_rise_edge = ring_rises.size() - 1;
      if (mbist_done === 1'b0 && mbist_done_seen === 1'b1)
        mbist_done_fall_edge = ring_rises.size() - 1;
    end
    mbist_done_seen = mbist_done;
    mbist_fail_seen = mbist_fail;
  end

  function automatic bit sram_any_enabled();
    for (int i = 0; i < sram_fault_pkg::SRAMS; i++) begin
      if (sram_fault_pkg::enabled[i])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Last fall of a BIST enable, the moment the SRAMs are back in function
  function automatic realtime sram_handback_ns();
    realtime latest;
    latest = -1.0;
    for (int i = 0; i < sram_fault_pkg::SRAMS; i++) begin
      if (sram_fault_pkg::enable_fall_ns[i] > latest)
        latest = sram_fault_pkg::enable_fall_ns[i];
    end
    return latest;
  endfunction

  function automatic int sram_enable_rises();
    int count;
    count = 0;
    for (int i = 0; i < sram_fault_pkg::SRAMS; i++)
      count += sram_fault_pkg::enable_rises[i];
    return count;
  endfunction

  // Rising edges of clk_core, numbered from 0 at the clocks' origin
  function automatic realtime core_edge_ns(longint edge_index);
    return clock_origin_ns + period_ns / 2.0 + edge_index * period_ns;
  endfunction

  // The first core edge after time_ns; one at that very time comes too late to count
  function automatic longint core_edge_after(realtime time_ns);
    return longint'($floor((time_ns - clock_origin_ns - period_ns / 2.0) / period_ns + 1.0e-6)) + 1;
  endfunction

  function automatic longint core_edge_at(realtime time_ns);
    return longint'($floor((time_ns - clock_origin_ns - period_ns / 2.0) / period_ns + 0.5));
  endfunction

  function automatic bit same_time(realtime first_ns, realtime second_ns);
    return first_ns - second_ns < 0.001 && second_ns - first_ns < 0.001;
  endfunction

  // Ring edges that a clean run takes at 7.142 ns, with some to spare
  function automatic int mbist_ring_limit();
    return int'(15400.0 * period_ns / 40.0) + 20;
  endfunction

  // Raise mbist_start at a falling ring edge. Edge 0 of the run is the third core edge
  // after the ring edge that follows the one sampling the pin. The bench stretches one low
  // phase so that this ring edge falls half a core period from the core edges, and the
  // synchronizer never meets its setup window. The readies must be low from the edge
  // after the first one that sees the request.
  longint mbist_edge0 = -1;

  task automatic mbist_raise(bit expect_run = 1'b1);
    realtime sample_ns;
    realtime target_ns;
    @(negedge clk_ring);
    mbist_start = 1'b1;
    mbist_used = 1'b1;
    @(posedge clk_ring);
    sample_ns = $realtime;
    target_ns = clock_origin_ns + period_ns * $ceil((sample_ns + 40.0 - clock_origin_ns) / period_ns);
    ring_pause_ns = target_ns - (sample_ns + 40.0);
    @(posedge clk_ring);
    mbist_edge0 = core_edge_after($realtime) + 2;
    if (expect_run) begin
      mbist_owned = 1'b0;
      mbist_hold_from = mbist_edge0 + 2;
    end
  endtask

  // Stretch one low phase of clk_ring so that a rising edge falls at target_ns
  task automatic ring_place(realtime target_ns);
    real pause_ns;
    while ($realtime < target_ns - 200.0)
      @(negedge clk_ring);
    @(posedge clk_ring);
    pause_ns = target_ns - ($realtime + 40.0);
    ring_pause_ns = pause_ns - 40.0 * $floor(pause_ns / 40.0);
  endtask

  task automatic mbist_wait_done(string name);
    int waited;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < mbist_ring_limit()) begin
      @(negedge clk_ring);
      waited++;
    end
    #1.0;
    if (mbist_done !== 1'b1)
      fail($sformatf("%s: mbist_done low %0d ring cycles after the request", name, waited));
  endtask

  // mbist_done rises at the third ring edge after the core edge of the core's done, or at
  // the fourth when the first of them falls within 1 ns of that core edge
  function automatic void mbist_check_done_edge(longint done_edge, string name);
    realtime done_ns;
    int first;
    bit late_allowed;
    done_ns = core_edge_ns(done_edge);
    first = ring_rises.size();
    while (first > 0 && ring_rises[first - 1] > done_ns + 0.001)
      first--;
    if (first >= ring_rises.size()) begin
      fail($sformatf("%s: no ring edge after the core's done at %0.3f ns", name, done_ns));
      return;
    end
    late_allowed = ring_rises[first] - done_ns < 1.0;
    $display("%s: core done at edge %0d (%0.3f ns), mbist_done at the ring edge %0d after it", name,
             done_edge - mbist_edge0, done_ns, mbist_done_rise_edge - first + 1);
    if (mbist_done_rise_edge != first + 2 && !(late_allowed && mbist_done_rise_edge == first + 3))
      fail($sformatf("%s: mbist_done rose at the ring edge %0d after the core's done at edge %0d, expected the third",
                     name, mbist_done_rise_edge - first + 1, done_edge - mbist_edge0));
  endfunction

  // The pins of every SRAM in a whole clean run: 7,680 writes and 7,680 reads on 15,360
  // consecutive edges, and before them two edges that see the BIST enables high with both
  // ports idle. The enables therefore change at the third edge before the first access.
  function automatic void mbist_check_accesses(longint first_edge, string name);
    for (int i = 0; i < sram_fault_pkg::SRAMS; i++) begin
      if (sram_fault_pkg::writes[i] != 7680 || sram_fault_pkg::reads[i] != 7680)
        fail($sformatf("%s: SRAM %0d took %0d writes and %0d reads, expected 7680 of each", name, i,
                       sram_fault_pkg::writes[i], sram_fault_pkg::reads[i]));
      if (!same_time(sram_fault_pkg::first_access_ns[i], core_edge_ns(first_edge)))
        fail($sformatf("%s: SRAM %0d first access at edge %0d, expected edge %0d", name, i,
                       core_edge_at(sram_fault_pkg::first_access_ns[i]) - mbist_edge0, first_edge - mbist_edge0));
      if (!same_time(sram_fault_pkg::last_access_ns[i], core_edge_ns(first_edge + 15359)))
        fail($sformatf("%s: SRAM %0d last access at edge %0d, expected edge %0d", name, i,
                       core_edge_at(sram_fault_pkg::last_access_ns[i]) - mbist_edge0,
                       first_edge + 15359 - mbist_edge0));
      if (!same_time(sram_fault_pkg::enable_rise_ns[i], core_edge_ns(first_edge - 3)))
        fail($sformatf("%s: SRAM %0d BIST enables rose at edge %0d, expected edge %0d", name, i,
                       core_edge_at(sram_fault_pkg::enable_rise_ns[i]) - mbist_edge0, first_edge - 3 - mbist_edge0));
      if (sram_fault_pkg::failing_read_ns[i] >= 0.0)
        fail($sformatf("%s: SRAM %0d returned a faulty word without a planted fault", name, i));
    end
  endfunction

  function automatic void mbist_prepare();
    sram_fault_pkg::clear_fault();
    sram_fault_pkg::clear_records();
  endfunction

  // A whole clean run. ring_offset_ns puts a ring edge that far from the core edge of the
  // expected done, so that one core cycle more (offset after it) or one less (before it)
  // moves mbist_done by a ring edge. For a run on an awake core the previous-frame fill
  // link offers a strip that the block can take as the start rises, and the beats taken
  // before edge 0 show that it was awake.
  task automatic mbist_clean_run(string name, real ring_offset_ns, bit awake = 1'b0, bit figures = 1'b0);
    longint first_edge;
    longint done_edge;
    longint fill_before;
    mbist_prepare();
    fill_before = fill_beats[FRAME_PREVIOUS];
    if (awake)
      fill_limit[FRAME_PREVIOUS] = fill_before + 128;
    mbist_raise();
    while (core_edge_after($realtime) <= mbist_edge0)
      @(negedge clk_core);
    if (awake && fill_beats[FRAME_PREVIOUS] < fill_before + 8)
      fail($sformatf("%s: %0d fill beats taken before edge 0, the core may have slept", name,
                     fill_beats[FRAME_PREVIOUS] - fill_before));
    first_edge = mbist_edge0 + (awake ? 11 : 12);
    done_edge = mbist_edge0 + (awake ? 15376 : 15377);
    ring_place(core_edge_ns(done_edge) + ring_offset_ns);
    mbist_wait_done(name);
    if (mbist_fail !== 1'b0)
      fail($sformatf("%s: mbist_fail %b without a fault", name, mbist_fail));
    mbist_check_accesses(first_edge, name);
    mbist_check_done_edge(done_edge, name);
    if (figures) begin
      $display("FIGURE mbist_start_ns %0d", longint'(core_edge_ns(mbist_edge0)));
      $display("FIGURE mbist_access_start_ns %0d", longint'(core_edge_ns(first_edge)));
      $display("FIGURE mbist_access_end_ns %0d", longint'(core_edge_ns(first_edge + 15360)));
      $display("FIGURE mbist_end_ns %0d", longint'(core_edge_ns(done_edge)));
    end
  endtask

  // Lower mbist_start. The core hands the SRAMs back, and a done that was high falls after it.
  task automatic mbist_release(string name);
    int waited;
    bit done_before;
    done_before = mbist_done === 1'b1;
    @(negedge clk_ring);
    mbist_start = 1'b0;
    waited = 0;
    while ((mbist_done !== 1'b0 || sram_any_enabled()) && waited < 12) begin
      @(negedge clk_ring);
      waited++;
    end
    #1.0;
    if (sram_any_enabled())
      fail($sformatf("%s: SRAMs not handed back 12 ring cycles after mbist_start fell", name));
    if (mbist_done !== 1'b0)
      fail($sformatf("%s: mbist_done still high 12 ring cycles after mbist_start fell", name));
    else if (done_before && sram_handback_ns() >= ring_rises[mbist_done_fall_edge])
      fail($sformatf("%s: mbist_done fell before the SRAMs were handed back", name));
    mbist_hold_from = -1;
  endtask

  // Wait until every SRAM has taken reads, well into the march
  task automatic mbist_wait_reads(int count);
    int waited;
    waited = 0;
    while (sram_fault_pkg::reads[7] < count && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  // No self-test may start while mbist_start stays high: no enable rises and no done
  task automatic mbist_ignored(string name, int ring_count);
    int rises;
    longint done_edge;
    rises = sram_enable_rises();
    done_edge = mbist_done_rise_edge;
    ring_cycles(ring_count);
    if (sram_enable_rises() != rises || mbist_done_rise_edge != done_edge || mbist_done !== 1'b0)
      fail($sformatf("%s: a run started with mbist_start held high", name));
  endtask

  // Fault of one class in one SRAM. The cells differ between SRAMs and classes, and the
  // coupled bits of a word differ first in background 1 + sram % 5.
  function automatic void mbist_plant(int sram, int fault_class);
    int victim;
    int aggressor;
    victim = (37 * sram + 53 * fault_class + 11) % 256;
    if (fault_class == sram_fault_pkg::FAULT_COUPLING_WORDS && sram < 4)
      aggressor = (sram % 2 == 0) ? (victim + 1) % 256 : (victim + 255) % 256;
    else
      aggressor = (victim + 18 + 29 * sram + 41 * fault_class) % 256;
    if (aggressor == victim)
      aggressor = (victim + 1) % 256;
    sram_fault_pkg::fault_sram = sram;
    sram_fault_pkg::fault_class = fault_class;
    sram_fault_pkg::victim_address = victim;
    sram_fault_pkg::victim_bit = (5 * sram + 7 * fault_class) % 32;
    sram_fault_pkg::aggressor_address = aggressor;
    if (fault_class == sram_fault_pkg::FAULT_COUPLING_BITS)
      sram_fault_pkg::aggressor_bit = sram_fault_pkg::victim_bit ^ (1 << (sram % 5));
    else
      sram_fault_pkg::aggressor_bit = (sram_fault_pkg::victim_bit + 3 * sram + 1) % 32;
    sram_fault_pkg::fault_value = (sram + fault_class) % 2;
  endfunction

  string fault_class_names[6] = '{"none", "stuck-at", "transition", "address decoder", "coupling between words",
                                  "coupling within a word"};

  // A run with one fault must end with mbist_fail high, 13 cycles after the failing read
  task automatic mbist_fault_run(int sram, int fault_class);
    string name;
    longint failing_edge;
    name = $sformatf("%s fault in SRAM %0d", fault_class_names[fault_class], sram);
    sram_fault_pkg::clear_records();
    mbist_plant(sram, fault_class);
    mbist_raise();
    mbist_wait_done(name);
    if (mbist_fail !== 1'b1)
      fail($sformatf("%s: mbist_fail %b", name, mbist_fail));
    for (int i = 0; i < sram_fault_pkg::SRAMS; i++) begin
      if (i == sram && sram_fault_pkg::failing_read_ns[i] < 0.0)
        fail($sformatf("%s: SRAM %0d never returned a faulty word", name, i));
      if (i != sram && sram_fault_pkg::failing_read_ns[i] >= 0.0)
        fail($sformatf("%s: SRAM %0d returned a faulty word", name, i));
    end
    if (sram_fault_pkg::failing_read_ns[sram] >= 0.0) begin
      failing_edge = core_edge_at(sram_fault_pkg::failing_read_ns[sram]);
      $display("%s: victim %0d bit %0d, aggressor %0d bit %0d, value %0d, failing read at edge %0d, access %0d",
               name, sram_fault_pkg::victim_address, sram_fault_pkg::victim_bit, sram_fault_pkg::aggressor_address,
               sram_fault_pkg::aggressor_bit, sram_fault_pkg::fault_value, failing_edge - mbist_edge0,
               core_edge_at(sram_fault_pkg::failing_read_ns[sram]) - core_edge_at(sram_fault_pkg::first_access_ns[sram]));
      mbist_check_done_edge(failing_edge + 13, name);
      if (sram_fault_pkg::last_access_ns[sram] > core_edge_ns(failing_edge + 13))
        fail($sformatf("%s: accesses went on after the done", name));
    end
    sram_fault_pkg::clear_fault();
  endtask

  // A core reset alone, with the links restarted at a new frame that must then run
  task automatic mbist_frame_after_reset(settings_t settings, int cycles_low);
    int frame;
    frame = add_frame(settings);
    core_reset(frame, cycles_low);
    drain(8000);
  endtask

  // Start lowered after a run for low_samples ring edges and raised again before
  // mbist_done fell. The rise starts a new run only if the SRAMs were handed back before
  // the core saw it at edge 0 of the rise; otherwise it waits for another low. The ring
  // edge after the fall sits half a core period from the core edges. The ring edge after
  // the rise does too, or with offset given it is placed so that edge 0 of the rise comes
  // that many edges after the hand-back, as the first case measured it from edge 0 of the
  // fall.
  localparam int OFFSET_FREE = -100;
  longint mbist_handback_delay = -1;

  task automatic mbist_early_restart(string name, int low_samples, int offset = OFFSET_FREE);
    longint done_edge;
    int fall_index;
    longint fall_edge0;
    realtime sample_ns;
    realtime target_ns;
    realtime handback_ns;
    bit fail_expected;
    bit new_run;
    string outcome;
    int waited;
    done_edge = mbist_done_rise_edge;
    fail_expected = sram_fault_pkg::fault_class != sram_fault_pkg::FAULT_NONE;
    sram_fault_pkg::clear_records();

    @(negedge clk_ring);
    mbist_start = 1'b0;
    @(posedge clk_ring);
    fall_index = ring_rises.size() - 1;
    sample_ns = $realtime;
    target_ns = clock_origin_ns + period_ns * $ceil((sample_ns + 40.0 - clock_origin_ns) / period_ns);
    ring_pause_ns = target_ns - (sample_ns + 40.0);
    ring_cycles(low_samples);
    mbist_start = 1'b1;
    @(posedge clk_ring);
    fall_edge0 = core_edge_after(ring_rises[fall_index + 1]) + 2;
    if (offset == OFFSET_FREE) begin
      target_ns = clock_origin_ns + period_ns * $ceil(($realtime + 40.0 - clock_origin_ns) / period_ns);
    end else begin
      target_ns = core_edge_ns(fall_edge0 + mbist_handback_delay + offset - 3) + period_ns / 2.0;
      if (target_ns < $realtime + 40.0) begin
        $display("%s: the rise cannot be seen before edge %0d after the hand-back", name,
                 core_edge_after($realtime + 40.0) + 2 - fall_edge0 - mbist_handback_delay);
        target_ns = clock_origin_ns + period_ns * $ceil(($realtime + 40.0 - clock_origin_ns) / period_ns);
      end
    end
    ring_pause_ns = target_ns - ($realtime + 40.0);
    @(posedge clk_ring);
    mbist_edge0 = core_edge_after($realtime) + 2;

    waited = 0;
    while (core_edge_after($realtime) < mbist_edge0 + 40 || (sram_any_enabled() && waited < 200)) begin
      @(negedge clk_core);
      waited++;
    end
    handback_ns = sram_handback_ns();
    if (handback_ns < 0.0) begin
      fail($sformatf("%s: SRAMs never handed back", name));
      return;
    end
    if (offset == OFFSET_FREE && mbist_handback_delay < 0)
      mbist_handback_delay = core_edge_at(handback_ns) - fall_edge0;
    // The sequencer is idle again two core edges after the BIST enables fall, and a rise
    // starts a run only where edge 0 comes at least four edges after that fall.
    new_run = mbist_edge0 >= core_edge_at(handback_ns) + 4;
    if (new_run)
      outcome = "a new run must start";
    else
      outcome = "the rise must be ignored";
    $display("%s: SRAMs handed back at edge %0d of the fall, rise seen at edge %0d, so %s", name,
             core_edge_at(handback_ns) - fall_edge0, mbist_edge0 - fall_edge0, outcome);

    if (new_run) begin
      mbist_wait_done(name);
      if (mbist_fail !== fail_expected)
        fail($sformatf("%s: mbist_fail %b in the new run, expected %b", name, mbist_fail, fail_expected));
      if (!(mbist_done_fall_edge > done_edge && mbist_done_fall_edge < mbist_done_rise_edge))
        fail($sformatf("%s: mbist_done did not fall before the new result", name));
      if (!fail_expected && (sram_fault_pkg::writes[0] != 7680 || sram_fault_pkg::reads[0] != 7680))
        fail($sformatf("%s: the new run made %0d writes and %0d reads", name, sram_fault_pkg::writes[0],
                       sram_fault_pkg::reads[0]));
    end else begin
      mbist_ignored(name, 40);
    end
    mbist_release(name);
    sram_fault_pkg::clear_fault();
  endtask

  // A frame whose last pair waits alone on the pixel link as mbist_start rises. No BIST
  // enable may rise before the pair is taken, and the first four edges after it.
  task automatic mbist_busy_run(settings_t settings);
    int frame;
    longint rise_edge;
    frame = add_frame(settings);
    queue_frame(frame, FIELD_RANDOM);
    last_pair_hold = 600;
    while (last_pair_hold == 600)
      @(negedge clk_core);
    mbist_prepare();
    mbist_raise();
    drain(2000);
    if (last_pair_hold != 0)
      fail("run behind a waiting pair: the last pair was not held");
    while (!sram_any_enabled())
      @(negedge clk_core);
    rise_edge = core_edge_at(sram_fault_pkg::enable_rise_ns[0]);
    $display("run behind a waiting pair: pair taken at edge %0d, BIST enables up at edge %0d of the run",
             last_pair_edge - mbist_edge0, rise_edge - mbist_edge0);
    if (rise_edge < last_pair_edge + 5)
      fail($sformatf("run behind a waiting pair: BIST enables up %0d edges after the last pair was taken",
                     rise_edge - last_pair_edge));
    mbist_wait_done("run behind a waiting pair");
    if (mbist_fail !== 1'b0)
      fail($sformatf("run behind a waiting pair: mbist_fail %b", mbist_fail));
    mbist_release("run behind a waiting pair");
  endtask

  // Start sampled high at ring edge R0, then a core reset of cycles_low cycles asserted
  // start_edge core edges after R0 and released before the next ring edge. The rise came
  // before the reset, so the start held high must start no run, and a frame offered after
  // the reset must run through. R0 is placed on a falling core edge so that the reset can
  // be counted from it.
  task automatic mbist_reset_after_start(settings_t settings, int cycles_low, int start_edge);
    string name;
    int frame;
    realtime sample_ns;
    realtime release_ns;
    longint done_edge;
    longint fill_before[2];
    int pairs_before;
    int rises;
    int waited;
    bit through;
    name = $sformatf("core reset of %0d cycles at core edge %0d after the start was sampled", cycles_low, start_edge);
    mbist_prepare();
    done_edge = mbist_done_rise_edge;

    @(posedge clk_ring);
    ring_pause_ns = clock_origin_ns + period_ns * $ceil(($realtime + 40.0 - clock_origin_ns) / period_ns)
                    - ($realtime + 40.0);
    @(negedge clk_ring);
    mbist_start = 1'b1;
    mbist_used = 1'b1;
    @(posedge clk_ring);
    sample_ns = $realtime;
    release_ns = sample_ns + (start_edge + cycles_low) * period_ns + period_ns / 4.0;
    if (release_ns >= sample_ns + 40.0)
      fail($sformatf("%s: the reset would end after the next ring edge", name));

    #(start_edge * period_ns + period_ns / 4.0);
    frame = add_frame(settings);
    rst_core_n = 1'b0;
    core_reset_sources(frame, FIELD_RANDOM);
    #(release_ns - $realtime);
    rst_core_n = 1'b1;
    fill_before = fill_beats;
    pairs_before = pairs_received;

    waited = 0;
    while ((node_queue.size() > 0 || expected.size() > 0) && waited < 3000) begin
      @(negedge clk_core);
      waited++;
    end
    through = node_queue.size() == 0 && expected.size() == 0;
    rises = sram_enable_rises();
    $display("%s: %0d of 7 node beats, %0d and %0d fill beats and %0d of 128 pairs taken in %0d cycles, BIST enables up %0d times, mbist_done %b",
             name, through ? 7 : node_beat, fill_beats[FRAME_PREVIOUS] - fill_before[FRAME_PREVIOUS],
             fill_beats[FRAME_NEXT] - fill_before[FRAME_NEXT], pairs_received - pairs_before, waited, rises, mbist_done);
    if (!through)
      fail($sformatf("%s: the frame stopped after %0d of 7 node beats and %0d of 128 pairs, node_ready %b, fill readies %b and %b",
                     name, node_beat, pairs_received - pairs_before, node_ready, fill_prev_ready, fill_next_ready));
    else if (rises != 0)
      fail($sformatf("%s: a self-test run started with the start held through the reset", name));
    else if (mbist_done !== 1'b0 || mbist_done_rise_edge != done_edge)
      fail($sformatf("%s: mbist_done rose with the start held through the reset", name));

    // A run that should not have started is ended by a core reset, which also refills the
    // windows that it wrote, so that the next point meets a clean block
    if (!through || rises != 0) begin
      core_reset(add_frame(settings), 4);
      drain(8000);
    end

    @(negedge clk_ring);
    mbist_start = 1'b0;
    rises = sram_enable_rises();
    done_edge = mbist_done_rise_edge;
    ring_cycles(20);
    if (sram_enable_rises() != rises || sram_any_enabled() || mbist_done !== 1'b0 || mbist_done_rise_edge != done_edge)
      fail($sformatf("%s: lowering the start afterwards started a run or raised mbist_done", name));
  endtask

  // Faulted run with a one-cycle core reset near its end. An undisturbed run gives the
  // failing read and the ring edge of mbist_done, counted from edge 0, and every later
  // attempt must start the same way. The reset at place 0 covers the last core edge before
  // that ring edge, place 1 the one before it, and so on. A done after the reset must
  // carry mbist_fail 1, and no done is also allowed.
  localparam int PLACE_NONE = -1;
  longint near_done_failing = -1;
  longint near_done_rise = -1;
  int near_done_places = 0;

  task automatic mbist_reset_near_done(int sram, int fault_class, int place);
    string name;
    longint failing_edge;
    longint rise_edge;
    longint pulse_edge;
    longint done_edge;
    realtime rise_ns;
    realtime wait_ns;
    logic fail_at_rise;
    bit rose;
    core_cycles(300);

    if (place == PLACE_NONE) begin
      name = "faulted run without a reset";
      mbist_fault_run(sram, fault_class);
      failing_edge = core_edge_at(sram_fault_pkg::failing_read_ns[sram]) - mbist_edge0;
      rise_ns = ring_rises[mbist_done_rise_edge];
      rise_edge = core_edge_after(rise_ns) - 1 - mbist_edge0;
      if (near_done_failing < 0) begin
        near_done_failing = failing_edge;
        near_done_rise = rise_edge;
        near_done_places = 0;
        while (core_edge_ns(mbist_edge0 + rise_edge - near_done_places) > rise_ns - 80.0)
          near_done_places++;
        $display("%s: failing read at edge %0d, mbist_done after edge %0d, %0d core edges in the last two ring cycles",
                 name, failing_edge, rise_edge, near_done_places);
      end else if (failing_edge != near_done_failing || rise_edge != near_done_rise) begin
        fail($sformatf("%s: failing read at edge %0d and mbist_done after edge %0d, the first run gave %0d and %0d",
                       name, failing_edge, rise_edge, near_done_failing, near_done_rise));
      end
      mbist_release(name);
      return;
    end

    name = $sformatf("core reset %0d core edges before mbist_done of a faulted run", place);
    sram_fault_pkg::clear_records();
    mbist_plant(sram, fault_class);
    done_edge = mbist_done_rise_edge;
    mbist_raise();
    pulse_edge = mbist_edge0 + near_done_rise - place;
    wait_ns = core_edge_ns(pulse_edge - 1) + period_ns / 4.0 - $realtime;
    if (wait_ns > 0.0)
      #(wait_ns);
    failing_edge = -1;
    if (sram_fault_pkg::failing_read_ns[sram] >= 0.0)
      failing_edge = core_edge_at(sram_fault_pkg::failing_read_ns[sram]) - mbist_edge0;
    if (wait_ns <= 0.0 || failing_edge != near_done_failing || mbist_done_rise_edge != done_edge) begin
      fail($sformatf("%s: the run did not start as the undisturbed one, failing read at edge %0d, expected %0d",
                     name, failing_edge, near_done_failing));
    end else begin
      rst_core_n = 1'b0;
      #(period_ns);
      rst_core_n = 1'b1;
      rose = 1'b0;
      fail_at_rise = 1'b0;
      repeat (12) begin
        @(negedge clk_ring);
        if (!rose && mbist_done === 1'b1) begin
          rose = 1'b1;
          fail_at_rise = mbist_fail;
        end
      end
      if (rose)
        $display("%s: mbist_done rose with mbist_fail %b", name, fail_at_rise);
      else
        $display("%s: mbist_done stayed low", name);
      if (rose && fail_at_rise !== 1'b1)
        fail($sformatf("%s: mbist_done rose with mbist_fail %b after a failing run", name, fail_at_rise));
      if (sram_enable_rises() != sram_fault_pkg::SRAMS)
        fail($sformatf("%s: a run started again with the start held high after the reset", name));
    end
    mbist_release(name);
    sram_fault_pkg::clear_fault();
  endtask

  // Memory self-test without faults, its pin protocol, resets and early starts
  task automatic run_mbist();
    settings_t settings;
    int frame;
    longint done_edge;
    cycle_limit = 400000;
    settings = make_settings(4, 2, 29, 12, 6);
    frame = add_frame(settings);
    power_up(settings);
    queue_frame(frame, FIELD_RANDOM);
    drain(8000);
    core_cycles(300);

    // Clean runs on a sleeping core, with a ring edge 1.5 ns after and before the core's
    // done, and mbist_start lowered while the core sleeps after the run
    mbist_clean_run("clean run", 1.5, 1'b0, 1'b1);
    core_cycles(600);
    mbist_release("clean run");
    mbist_clean_run("clean run, ring edge before the done", -1.5);
    mbist_release("clean run, ring edge before the done");

    // Runs on an awake core. A frame's first quad has left, its fill links have stopped
    // at the strips that it needed, and its next quad is held.
    frame = add_frame(settings);
    fill_limit = '{fill_beats[FRAME_PREVIOUS] + 384, fill_beats[FRAME_NEXT] + 384};
    node_quad_limit = quads_sent + 1;
    queue_frame(frame, FIELD_RANDOM);
    wait_for_quads(node_quad_limit);
    drain_pairs_only();
    core_cycles(300);
    mbist_clean_run("run on an awake core", 1.5, 1'b1);
    mbist_release("run on an awake core");
    core_cycles(300);
    mbist_clean_run("run on an awake core, ring edge before the done", -1.5, 1'b1);
    mbist_release("run on an awake core, ring edge before the done");
    node_quad_limit = -1;
    fill_limit = '{-1, -1};
    mbist_frame_after_reset(settings, 4);

    // A run waits for a pair still on the pixel link, and for four cycles after it leaves
    mbist_busy_run(settings);

    // Start lowered in a run: the SRAMs are handed back and no done follows
    mbist_prepare();
    done_edge = mbist_done_rise_edge;
    mbist_raise();
    mbist_wait_reads(1000);
    mbist_release("start lowered in a run");
    mbist_ignored("start lowered in a run", 20);

    // Start raised again before mbist_done fell: after three low ring edges, then after one
    // with the rise seen from the edge of the hand-back to four edges after it, or as soon
    // as the ring allows, each behind a short run that a stuck-at fault ends
    mbist_clean_run("whole run before an early restart", 20.0);
    mbist_early_restart("start raised again after 3 low ring edges", 3);
    for (int offset = 0; offset <= 4; offset++) begin
      mbist_fault_run(offset + 2, sram_fault_pkg::FAULT_STUCK_AT);
      mbist_plant(offset + 2, sram_fault_pkg::FAULT_STUCK_AT);
      mbist_early_restart($sformatf("start raised again, seen %0d edges after the hand-back", offset), 1, offset);
    end

    // Core reset in a run with the start held high: the run ends at once, and a frame runs
    // with the start still high
    mbist_prepare();
    mbist_raise();
    mbist_wait_reads(3000);
    mbist_frame_after_reset(settings, 5);
    if (!same_time(sram_handback_ns(), core_reset_fall_ns))
      fail($sformatf("core reset in a run: SRAMs handed back at %0.3f ns, the reset fell at %0.3f ns",
                     sram_handback_ns(), core_reset_fall_ns));
    mbist_ignored("core reset in a run", 20);
    mbist_release("core reset in a run");
    mbist_clean_run("run after a core reset", -1.5);
    mbist_release("run after a core reset");

    // Ring reset in a run with the start held high: done stays low, the SRAMs are handed
    // back, and the start is ignored until it has been low
    mbist_prepare();
    mbist_raise();
    mbist_wait_reads(3000);
    ring_reset_pulse();
    if (sram_any_enabled())
      fail("ring reset in a run: SRAMs not handed back 5 ring cycles after the reset");
    mbist_ignored("ring reset in a run", 30);
    mbist_release("ring reset in a run");

    // After a ring reset the pin counts from edge 3: high from edge 1 is ignored, and so
    // is a low at edge 2 alone, while a low at edge 3 arms it
    mbist_start = 1'b1;
    rst_ring_n = 1'b0;
    ring_cycles(2);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    mbist_ignored("start high from edge 1 after a ring reset", 30);
    rst_ring_n = 1'b0;
    ring_cycles(2);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    ring_cycles(2);
    mbist_start = 1'b0;
    @(negedge clk_ring);
    mbist_start = 1'b1;
    mbist_ignored("start low at edge 2 alone after a ring reset", 30);
    rst_ring_n = 1'b0;
    ring_cycles(2);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    ring_cycles(3);
    mbist_start = 1'b0;
    mbist_prepare();
    mbist_raise();
    mbist_wait_reads(100);
    if (sram_fault_pkg::reads[0] < 100)
      fail("start low at edge 3 after a ring reset: no run on the rise after it");
    mbist_release("start low at edge 3 after a ring reset");
    mbist_clean_run("run after a ring reset", 1.5);

    // A whole run with every link offering a frame, whose readies stay low until the
    // hand-back; after it and a core reset, the frame runs against the model
    mbist_release("run after a ring reset");
    mbist_prepare();
    mbist_raise();
    while (!sram_any_enabled())
      @(negedge clk_core);
    frame = add_frame(settings);
    queue_frame(frame, FIELD_RANDOM);
    mbist_wait_done("run with every link offering");
    if (mbist_fail !== 1'b0)
      fail($sformatf("run with every link offering: mbist_fail %b", mbist_fail));
    mbist_release("run with every link offering");
    mbist_frame_after_reset(settings, 4);

    // Start sampled high, then a short core reset before the next ring edge, with a frame
    // of one quad after it
    settings = make_settings(1, 1, 41, 14, 7);
    ring_write(settings);
    frame = add_frame(settings);
    queue_frame(frame, FIELD_RANDOM);
    drain(8000);
    for (int cycles_low = 1; cycles_low <= 3; cycles_low++) begin
      for (int start_edge = 0; start_edge + cycles_low <= 4; start_edge++) begin
        core_cycles(50);
        mbist_reset_after_start(settings, cycles_low, start_edge);
      end
    end
    finish_run();
  endtask

  // Every fault class in every SRAM, one per run, then a ring reset with the result up
  task automatic run_mbist_faults();
    settings_t settings;
    int frame;
    cycle_limit = 300000;
    settings = make_settings(3, 2, 51, 20, 9);
    frame = add_frame(settings);
    power_up(settings);
    queue_frame(frame, FIELD_RANDOM);
    drain(8000);
    core_cycles(100);

    for (int fault_class = 1; fault_class <= 5; fault_class++) begin
      for (int sram = 0; sram < sram_fault_pkg::SRAMS; sram++) begin
        mbist_fault_run(sram, fault_class);
        if (fault_class < 5 || sram < sram_fault_pkg::SRAMS - 1)
          mbist_release($sformatf("%s fault in SRAM %0d", fault_class_names[fault_class], sram));
      end
    end

    // A ring reset clears mbist_done and mbist_fail at once, and the core hands the SRAMs back
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b0;
    #1.0;
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("ring reset with a result: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    ring_cycles(2);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    ring_cycles(8);
    if (sram_any_enabled())
      fail("ring reset with a result: SRAMs not handed back");
    mbist_release("ring reset with a result");

    // One-cycle core reset at each core edge of the last two ring cycles before mbist_done
    // of a run that a stuck-at fault ends early
    mbist_reset_near_done(6, sram_fault_pkg::FAULT_STUCK_AT, PLACE_NONE);
    for (int place = 0; place < near_done_places; place++)
      mbist_reset_near_done(6, sram_fault_pkg::FAULT_STUCK_AT, place);
    mbist_reset_near_done(6, sram_fault_pkg::FAULT_STUCK_AT, PLACE_NONE);
    core_cycles(300);

    // The flags start clear in the next run
    mbist_clean_run("clean run after the faults", 1.5);
    mbist_release("clean run after the faults");
    mbist_frame_after_reset(settings, 4);
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus.seed(seed);
    content_seed = seed * 32'h01000193;
    if ($test$plusargs("inject_model_error"))
      model.error_pair = 300;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "settings": run_settings();
      "extremes": run_extremes();
      "idle": run_idle();
      "large": run_large();
      "handover": run_handover();
      "wake": run_wake();
      "mbist": run_mbist();
      "mbist_faults": run_mbist_faults();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

  // Both resets fall just after time zero, so that asynchronous resets see an edge
  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  // Watchdog in simulated time, in case the clocks stop being counted
  initial begin
    forever begin
      #10.0us;
      if ($realtime - clock_origin_ns > 5.0e6) begin
        fail("simulation time limit");
        $finish;
      end
    end
  end

endmodule
