// Self-checking top-level testbench of cheju_mc
`timescale 1ns / 1ps

module cheju_mc_tb;
  import cheju_mc_model_pkg::*;
  import cheju_mc_stimulus_pkg::*;

  // Clocks
  real period_ns = 7.142;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The ring clock starts at an offset that no multiple of the core period meets
  initial begin
    #13.37;
    forever begin
      #20.0;
      clk_ring = ~clk_ring;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 60000;
  cheju_mc_model model = new();

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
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
  bit frame_start_free = 1'b0;

  // Settings ring, as the bench expects it to be
  settings_t ring_shift_model = SETTINGS_DEFAULT;
  settings_t ring_hold_model = SETTINGS_DEFAULT;
  settings_t pending_settings = SETTINGS_DEFAULT;
  int ring_edges_after_reset = 0;
  real last_update_ns = -1.0e9;
  bit ring_busy = 1'b0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_shift_model <= SETTINGS_DEFAULT;
      ring_hold_model <= SETTINGS_DEFAULT;
      ring_edges_after_reset <= 0;
    end else begin
      ring_edges_after_reset <= ring_edges_after_reset + 1;
      if (ring_edges_after_reset >= 2) begin
        if (ring_update) begin
          ring_hold_model <= ring_shift_model;
          pending_settings <= ring_shift_model;
          last_update_ns <= $realtime;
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

  // A hand-over takes at most 3 ring cycles and 4 core cycles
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
  bit expect_node_refused = 1'b0;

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
          if (edge_number < 3 || edge_number > 8)
            fail($sformatf("first node beat after reset taken at edge %0d, outside 3 to 8", edge_number));
        end
        if (quad.quad_row == 0 && quad.quad_column == 0) begin
          frame_start_edge[quad.frame] = cycle - 1;
          if (!pending_settings.enable)
            fail($sformatf("frame %0d started while enable is 0", quad.frame));
          else if (pending_settings !== frame_settings[quad.frame])
            fail($sformatf("bench started frame %0d with settings %h, planned %h",
                           quad.frame, pending_settings, frame_settings[quad.frame]));
        end
      end
      if (node_beat == 6) begin
        model.quad(quad.grid, frame_settings[quad.frame], quad.quad_row, quad.quad_column, expected);
        pairs_expected += 128;
        quads_sent++;
        void'(node_queue.pop_front());
        node_beat = 0;
      end else begin
        node_beat++;
      end
      node_valid = 1'b0;
      if (node_gap_percent > 0 && random_percent(node_gap_percent))
        node_gap = random_range(1, 12);
    end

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
      end else if (node_beat == 0 && quad.quad_row == 0 && quad.quad_column == 0
                   && !frame_start_free && !settings_settled()) begin
        allowed = 1'b0;
      end
      if (allowed) begin
        node_valid = 1'b1;
        node_data = node_beat_data(quad, node_beat);
      end
    end

    node_taken = node_valid && ready;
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
      fill_advance(link);
      fill_offer[link] = 1'b0;
      if (fill_gap_percent > 0 && random_percent(fill_gap_percent))
        fill_gap[link] = random_range(1, 20);
    end

    if (!fill_offer[link]) begin
      if (fill_gap[link] > 0)
        fill_gap[link]--;
      else if (frame_settings.size() > 0)
        fill_offer[link] = 1'b1;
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
  endtask

  task automatic pixel_step(logic valid, logic [31:0] data, logic [22:0] position);
    if (pix_waiting) begin
      if (!valid)
        fail("pix_valid fell before the pair was taken");
      else if (data !== pix_data_held || position !== pix_pos_held)
        fail($sformatf("pixel pair changed before it was taken: %h at %h became %h at %h",
                       pix_data_held, pix_pos_held, data, position));
    end

    if (pix_hold)
      pix_ready = 1'b0;
    else
      pix_ready = random_percent(pix_ready_percent);

    if (valid && pix_ready) begin
      pairs_received++;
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
    if (expect_node_refused && node_ready_now !== 1'b0)
      fail("node_ready high while enable is 0 at a frame start");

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

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d cycles, %0d of %0d pairs received, %0d quads left to send",
                     cycle, pairs_received, pairs_expected + 128 * node_queue.size(), node_queue.size()));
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
  task automatic core_reset(int restart_frame, int cycles_low);
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    #(period_ns / 8.0);
    if (node_ready !== 1'b0 || fill_prev_ready !== 1'b0 || fill_next_ready !== 1'b0 || pix_valid !== 1'b0)
      fail("a ready or pix_valid stayed high as the core reset was asserted");
    $display("core reset at %0.1f ns with %0d pairs of interrupted quads dropped", $realtime, expected.size());
    pairs_expected -= expected.size();
    expected.delete();
    node_queue.delete();
    node_beat = 0;
    node_gap = 0;
    node_taken = 1'b0;
    node_valid = 1'b0;
    pix_waiting = 1'b0;
    fill_restart(FRAME_PREVIOUS, restart_frame);
    fill_restart(FRAME_NEXT, restart_frame);
    queue_frame(restart_frame, FIELD_RANDOM);
    release_node_edge = -1;
    check_release = 1'b1;
    @(posedge clk_core);
    core_cycles(cycles_low);
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
  endtask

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

  task automatic finish_run();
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
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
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

  // Random gaps on every link, then a long back-pressure at the end
  task automatic run_gaps();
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
    drain(8000);
    finish_run();
  endtask

  // Core reset alone in mid-quad and in mid-strip
  task automatic run_core_reset();
    int first;
    int second;
    int third;
    settings_t settings;
    cycle_limit = 20000;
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
    finish_run();
  endtask

  // Ring reset alone in mid-traffic, with accesses right after it
  task automatic run_ring_reset();
    settings_t settings;
    settings_t changed;
    settings_t last;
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
    drain(8000);
    finish_run();
  endtask

  // Settings updates against frame starts, and enable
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
    cycle_limit = 30000;
    first_settings = make_settings(5, 2, 20, 12, 6);
    second_settings = make_settings(3, 2, 45, 30, 3);
    third_settings = make_settings(6, 2, 7, 4, 20);
    disabled = make_settings(6, 2, 50, 8, 8, 1'b0);
    last_settings = make_settings(2, 3, 33, 16, 8);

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
    drain(8000);
    finish_run();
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

  // A small complete frame, idle with the fill sources still valid, then another frame
  task automatic run_idle();
    int first;
    int second;
    settings_t settings;
    cycle_limit = 20000;
    settings = make_settings(4, 2, 40, 14, 6);
    first = add_frame(settings);
    power_up(settings);
    queue_frame(first, FIELD_RANDOM);
    drain(8000);
    core_cycles(300);
    expect_quiet = 1'b1;
    core_cycles(3000);
    expect_quiet = 1'b0;
    second = add_frame(settings);
    queue_frame(second, FIELD_RANDOM);
    drain(8000);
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
    #5.0ms;
    fail("simulation time limit");
    $finish;
  end

endmodule
