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
  int expect_next_frame_offered = -1;
  bit expect_node_refused = 1'b0;
  int release_edge_min = 3;
  bit release_window = 1'b1;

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
    wakes_checked++;
    wake_source = WAKE_NONE;
    wake_raise = -1;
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
      end else if (node_beat == 0 && quad.quad_row == 0 && quad.quad_column == 0 && latency_frame) begin
        allowed = !ring_busy && $realtime >= last_update_ns + 3.0 * 40.0 + 4.0 * period_ns;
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

    if (pix_hold)
      pix_ready = 1'b0;
    else
      pix_ready = random_percent(pix_ready_percent);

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
      if (fill_prev_valid !== 1'b1 || fill_next_valid !== 1'b1 || pending_settings.enable !== 1'b1)
        fail("between frames: both fill valids and enable must stay at 1");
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
  task automatic core_reset(int restart_frame, int cycles_low, int field = FIELD_RANDOM);
    @(posedge clk_core);
    #(period_ns / 4.0);
    core_reset_now(restart_frame, cycles_low, field);
  endtask

  task automatic core_reset_now(int restart_frame, int cycles_low, int field = FIELD_RANDOM);
    rst_core_n = 1'b0;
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
    @(posedge clk_core);
    core_cycles(cycles_low);
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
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
    finish_run();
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
