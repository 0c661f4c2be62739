// Cheju-MC motion compensator, top level.
module cheju_mc #(
  parameter int NODE_FIFO_QUADS = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        node_valid,
  output logic        node_ready,
  input  logic [63:0] node_data,

  input  logic        fill_prev_valid,
  output logic        fill_prev_ready,
  input  logic [63:0] fill_prev_data,

  input  logic        fill_next_valid,
  output logic        fill_next_ready,
  input  logic [63:0] fill_next_data,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [31:0] pix_data,
  output logic [22:0] pix_pos,

  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;
  logic both_reset_raw_n;
  logic both_core_reset_n;
  logic both_ring_reset_n;
  logic either_reset_raw_n;
  logic either_ring_reset_n;

  reset_synchronizer u_reset_core (
    .clock                (clk_core),
    .reset_n              (rst_core_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (core_reset_n)
  );

  reset_synchronizer u_reset_ring (
    .clock                (clk_ring),
    .reset_n              (rst_ring_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (ring_reset_n)
  );

  // Both resets asserted
  // The hand-over state is reset only when both domains are in reset, so a
  // reset of one side alone can neither start nor lose a hand-over.
  assign both_reset_raw_n = rst_core_n | rst_ring_n;

  reset_synchronizer u_reset_both_core (
    .clock                (clk_core),
    .reset_n              (both_reset_raw_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (both_core_reset_n)
  );

  reset_synchronizer u_reset_both_ring (
    .clock                (clk_ring),
    .reset_n              (both_reset_raw_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (both_ring_reset_n)
  );

  // Either reset asserted
  // The self-test's start is armed anew after a reset of either domain.
  assign either_reset_raw_n = rst_core_n & rst_ring_n;

  reset_synchronizer u_reset_either_ring (
    .clock                (clk_ring),
    .reset_n              (either_reset_raw_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (either_ring_reset_n)
  );

  // Settings ring and hand-over
  logic [38:0] transfer_data;
  logic        transfer_request;
  logic        transfer_acknowledge;
  logic [38:0] pending_settings;
  logic        handover_pending;
  logic        handover_landing;
  logic        handover_wake;

  settings_ring u_settings_ring (
    .clock                (clk_ring),
    .reset_n              (ring_reset_n),
    .both_reset_n         (both_ring_reset_n),
    .ring_in              (ring_in),
    .ring_shift           (ring_shift),
    .ring_update          (ring_update),
    .ring_out             (ring_out),
    .transfer_data        (transfer_data),
    .transfer_request     (transfer_request),
    .transfer_acknowledge (transfer_acknowledge)
  );

  settings_core u_settings_core (
    .clock                (clk_core),
    .both_reset_n         (both_core_reset_n),
    .transfer_request     (transfer_request),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .pending_settings     (pending_settings),
    .handover_pending     (handover_pending),
    .handover_landing     (handover_landing)
  );

  assign handover_wake = handover_pending || handover_landing;

  // Memory self-test signals
  logic       mbist_request;
  logic       mbist_core_pass;
  logic       mbist_core_fail;
  logic       mbist_wake;
  logic       mbist_hold;
  logic       collar_enable;
  logic       command_own;
  logic       command_run;
  logic       command_write;
  logic       command_read;
  logic       command_complement;
  logic [2:0] command_background;
  logic [7:0] command_address;
  logic [3:0] prev_mismatch;
  logic [3:0] next_mismatch;

  // Idle control and the gated core clock
  logic core_clock;
  logic idle_ports_enabled;
  logic ports_enabled;
  logic node_acceptable;
  logic fill_prev_acceptable;
  logic fill_next_acceptable;
  logic busy;

  idle_control u_idle_control (
    .clock                (clk_core),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .node_valid           (node_valid),
    .fill_prev_valid      (fill_prev_valid),
    .fill_next_valid      (fill_next_valid),
    .node_acceptable      (node_acceptable),
    .fill_prev_acceptable (fill_prev_acceptable),
    .fill_next_acceptable (fill_next_acceptable),
    .handover_pending     (handover_wake || mbist_wake),
    .busy                 (busy),
    .gated_clock          (core_clock),
    .ports_enabled        (idle_ports_enabled)
  );

  // Memory self-test
  mbist_ring u_mbist_ring (
    .clock          (clk_ring),
    .reset_n        (ring_reset_n),
    .start_reset_n  (either_ring_reset_n),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .request        (mbist_request),
    .core_done_pass (mbist_core_pass),
    .core_done_fail (mbist_core_fail)
  );

  mbist_sequencer u_mbist_sequencer (
    .clock              (clk_core),
    .core_clock         (core_clock),
    .reset_n            (core_reset_n),
    .both_reset_n       (both_core_reset_n),
    .scan_en            (scan_en),
    .request            (mbist_request),
    .busy               (busy),
    .mismatch           ({next_mismatch, prev_mismatch}),
    .wake               (mbist_wake),
    .hold               (mbist_hold),
    .collar_enable      (collar_enable),
    .command_own        (command_own),
    .command_run        (command_run),
    .command_write      (command_write),
    .command_read       (command_read),
    .command_complement (command_complement),
    .command_background (command_background),
    .command_address    (command_address),
    .done_pass          (mbist_core_pass),
    .done_fail          (mbist_core_fail)
  );

  // No link takes a beat while the self-test owns the SRAMs
  assign ports_enabled = idle_ports_enabled && !mbist_hold;

  // Node FIFO and frame control
  logic             frame_at_start;
  logic             frame_last_quad;
  logic             frame_start_allowed;
  logic             quad_first_beat;
  logic             quad_last_beat;
  logic             quad_tag;
  logic [7:0]       quad_column;
  logic [7:0]       quad_row;
  logic             quad_row_end;
  logic             head_valid;
  logic [24:0][15:0] head_grid;
  logic             head_tag;
  logic [7:0]       head_quad_column;
  logic [7:0]       head_quad_row;
  logic             head_row_end;
  logic             head_release;
  logic             node_fifo_busy;
  logic             quad_done;
  logic             quad_done_tag;
  logic [1:0]       tag_in_flight;
  logic             frame_start;
  logic [7:0]       frame_width;
  logic [7:0]       frame_height;
  logic [7:0]       threshold0_bank0;
  logic [7:0]       threshold0_bank1;
  logic [7:0]       threshold1_bank0;
  logic [7:0]       threshold1_bank1;
  logic [5:0]       phase_bank0;
  logic [5:0]       phase_bank1;
  logic             frame_busy;

  node_fifo #(
    .NODE_FIFO_QUADS (NODE_FIFO_QUADS)
  ) u_node_fifo (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .ports_enabled       (ports_enabled),
    .node_valid          (node_valid),
    .node_ready          (node_ready),
    .node_data           (node_data),
    .frame_at_start      (frame_at_start),
    .frame_last_quad     (frame_last_quad),
    .frame_start_allowed (frame_start_allowed),
    .quad_first_beat     (quad_first_beat),
    .quad_last_beat      (quad_last_beat),
    .quad_tag            (quad_tag),
    .quad_column         (quad_column),
    .quad_row            (quad_row),
    .quad_row_end        (quad_row_end),
    .acceptable          (node_acceptable),
    .head_valid          (head_valid),
    .head_grid           (head_grid),
    .head_tag            (head_tag),
    .head_quad_column    (head_quad_column),
    .head_quad_row       (head_quad_row),
    .head_row_end        (head_row_end),
    .head_release        (head_release),
    .busy                (node_fifo_busy)
  );

  frame_control u_frame_control (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .pending_settings    (pending_settings),
    .handover_pending    (handover_pending),
    .quad_first_beat     (quad_first_beat),
    .quad_last_beat      (quad_last_beat),
    .frame_at_start      (frame_at_start),
    .frame_last_quad     (frame_last_quad),
    .frame_start_allowed (frame_start_allowed),
    .quad_tag            (quad_tag),
    .quad_column         (quad_column),
    .quad_row            (quad_row),
    .quad_row_end        (quad_row_end),
    .quad_done           (quad_done),
    .quad_done_tag       (quad_done_tag),
    .tag_in_flight       (tag_in_flight),
    .frame_start         (frame_start),
    .frame_width         (frame_width),
    .frame_height        (frame_height),
    .threshold0_bank0    (threshold0_bank0),
    .threshold0_bank1    (threshold0_bank1),
    .threshold1_bank0    (threshold1_bank0),
    .threshold1_bank1    (threshold1_bank1),
    .phase_bank0         (phase_bank0),
    .phase_bank1         (phase_bank1),
    .busy                (frame_busy)
  );

  // Subdivider
  logic             leaf_valid;
  logic             leaf_take;
  logic [3:0][15:0] leaf_corners;
  logic [1:0]       leaf_size;
  logic [1:0]       leaf_origin_x;
  logic [1:0]       leaf_origin_y;
  logic             leaf_last;
  logic             leaf_tag;
  logic [7:0]       leaf_quad_column;
  logic [7:0]       leaf_quad_row;
  logic             leaf_row_end;
  logic             subdivider_busy;

  subdivider u_subdivider (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .head_valid       (head_valid),
    .head_grid        (head_grid),
    .head_tag         (head_tag),
    .head_quad_column (head_quad_column),
    .head_quad_row    (head_quad_row),
    .head_row_end     (head_row_end),
    .head_release     (head_release),
    .threshold0_bank0 (threshold0_bank0),
    .threshold0_bank1 (threshold0_bank1),
    .threshold1_bank0 (threshold1_bank0),
    .threshold1_bank1 (threshold1_bank1),
    .leaf_valid       (leaf_valid),
    .leaf_take        (leaf_take),
    .leaf_corners     (leaf_corners),
    .leaf_size        (leaf_size),
    .leaf_origin_x    (leaf_origin_x),
    .leaf_origin_y    (leaf_origin_y),
    .leaf_last        (leaf_last),
    .leaf_tag         (leaf_tag),
    .leaf_quad_column (leaf_quad_column),
    .leaf_quad_row    (leaf_quad_row),
    .leaf_row_end     (leaf_row_end),
    .busy             (subdivider_busy)
  );

  // Leaf setup
  logic             setup_valid;
  logic             setup_take;
  logic [1:0]       setup_size;
  logic [1:0]       setup_origin_x;
  logic [1:0]       setup_origin_y;
  logic             setup_last;
  logic             setup_tag;
  logic [7:0]       setup_quad_column;
  logic [7:0]       setup_quad_row;
  logic             setup_row_end;
  logic [3:0][22:0] setup_start0;
  logic [3:0][22:0] setup_start1;
  logic [3:0][22:0] setup_slope;
  logic [3:0][22:0] setup_row_step0;
  logic [3:0][22:0] setup_row_step1;
  logic [3:0][22:0] setup_slope_step;
  logic             leaf_setup_busy;

  leaf_setup u_leaf_setup (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .phase_bank0       (phase_bank0),
    .phase_bank1       (phase_bank1),
    .leaf_valid        (leaf_valid),
    .leaf_take         (leaf_take),
    .leaf_corners      (leaf_corners),
    .leaf_size         (leaf_size),
    .leaf_origin_x     (leaf_origin_x),
    .leaf_origin_y     (leaf_origin_y),
    .leaf_last         (leaf_last),
    .leaf_tag          (leaf_tag),
    .leaf_quad_column  (leaf_quad_column),
    .leaf_quad_row     (leaf_quad_row),
    .leaf_row_end      (leaf_row_end),
    .setup_valid       (setup_valid),
    .setup_take        (setup_take),
    .setup_size        (setup_size),
    .setup_origin_x    (setup_origin_x),
    .setup_origin_y    (setup_origin_y),
    .setup_last        (setup_last),
    .setup_tag         (setup_tag),
    .setup_quad_column (setup_quad_column),
    .setup_quad_row    (setup_quad_row),
    .setup_row_end     (setup_row_end),
    .setup_start0      (setup_start0),
    .setup_start1      (setup_start1),
    .setup_slope       (setup_slope),
    .setup_row_step0   (setup_row_step0),
    .setup_row_step1   (setup_row_step1),
    .setup_slope_step  (setup_slope_step),
    .busy              (leaf_setup_busy)
  );

  // Interpolator and issue register
  logic [3:0]  slot_full_prev;
  logic [3:0]  slot_full_next;
  logic [3:0]  slot_release;
  logic        pair_left;
  logic        interpolator_busy;
  logic        issue_valid;
  logic        issue_pair_done;
  logic        issue_second;
  logic        issue_tag;
  logic [22:0] issue_position;
  logic [4:0]  issue_prev_row;
  logic [4:0]  issue_prev_word;
  logic [1:0]  issue_prev_luma0_column;
  logic [1:0]  issue_prev_fx0;
  logic [1:0]  issue_prev_fy0;
  logic [1:0]  issue_prev_luma1_column;
  logic [1:0]  issue_prev_fx1;
  logic [1:0]  issue_prev_fy1;
  logic [1:0]  issue_prev_chroma_fx;
  logic [4:0]  issue_next_row;
  logic [4:0]  issue_next_word;
  logic [1:0]  issue_next_luma0_column;
  logic [1:0]  issue_next_fx0;
  logic [1:0]  issue_next_fy0;
  logic [1:0]  issue_next_luma1_column;
  logic [1:0]  issue_next_fx1;
  logic [1:0]  issue_next_fy1;
  logic [1:0]  issue_next_chroma_fx;

  interpolator u_interpolator (
    .clock                   (core_clock),
    .reset_n                 (core_reset_n),
    .leaf_valid              (setup_valid),
    .leaf_take               (setup_take),
    .leaf_size               (setup_size),
    .leaf_origin_x           (setup_origin_x),
    .leaf_origin_y           (setup_origin_y),
    .leaf_last               (setup_last),
    .leaf_tag                (setup_tag),
    .leaf_quad_column        (setup_quad_column),
    .leaf_quad_row           (setup_quad_row),
    .leaf_row_end            (setup_row_end),
    .leaf_start0             (setup_start0),
    .leaf_start1             (setup_start1),
    .leaf_slope              (setup_slope),
    .leaf_row_step0          (setup_row_step0),
    .leaf_row_step1          (setup_row_step1),
    .leaf_slope_step         (setup_slope_step),
    .slot_full_prev          (slot_full_prev),
    .slot_full_next          (slot_full_next),
    .slot_release            (slot_release),
    .pair_left               (pair_left),
    .quad_done               (quad_done),
    .quad_done_tag           (quad_done_tag),
    .tag_in_flight           (tag_in_flight),
    .busy                    (interpolator_busy),
    .issue_valid             (issue_valid),
    .issue_pair_done         (issue_pair_done),
    .issue_second            (issue_second),
    .issue_tag               (issue_tag),
    .issue_position          (issue_position),
    .issue_prev_row          (issue_prev_row),
    .issue_prev_word         (issue_prev_word),
    .issue_prev_luma0_column (issue_prev_luma0_column),
    .issue_prev_fx0          (issue_prev_fx0),
    .issue_prev_fy0          (issue_prev_fy0),
    .issue_prev_luma1_column (issue_prev_luma1_column),
    .issue_prev_fx1          (issue_prev_fx1),
    .issue_prev_fy1          (issue_prev_fy1),
    .issue_prev_chroma_fx    (issue_prev_chroma_fx),
    .issue_next_row          (issue_next_row),
    .issue_next_word         (issue_next_word),
    .issue_next_luma0_column (issue_next_luma0_column),
    .issue_next_fx0          (issue_next_fx0),
    .issue_next_fy0          (issue_next_fy0),
    .issue_next_luma1_column (issue_next_luma1_column),
    .issue_next_fx1          (issue_next_fx1),
    .issue_next_fy1          (issue_next_fy1),
    .issue_next_chroma_fx    (issue_next_chroma_fx)
  );

  // Window fill
  logic        fill_prev_write;
  logic [4:0]  fill_prev_row;
  logic [3:0]  fill_prev_word_pair;
  logic [63:0] fill_prev_write_data;
  logic        fill_next_write;
  logic [4:0]  fill_next_row;
  logic [3:0]  fill_next_word_pair;
  logic [63:0] fill_next_write_data;

  window_fill u_fill_prev (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .ports_enabled   (ports_enabled),
    .fill_valid      (fill_prev_valid),
    .fill_ready      (fill_prev_ready),
    .fill_data       (fill_prev_data),
    .frame_start     (frame_start),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .slot_release    (slot_release),
    .slot_full       (slot_full_prev),
    .acceptable      (fill_prev_acceptable),
    .write           (fill_prev_write),
    .write_row       (fill_prev_row),
    .write_word_pair (fill_prev_word_pair),
    .write_data      (fill_prev_write_data)
  );

  window_fill u_fill_next (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .ports_enabled   (ports_enabled),
    .fill_valid      (fill_next_valid),
    .fill_ready      (fill_next_ready),
    .fill_data       (fill_next_data),
    .frame_start     (frame_start),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .slot_release    (slot_release),
    .slot_full       (slot_full_next),
    .acceptable      (fill_next_acceptable),
    .write           (fill_next_write),
    .write_row       (fill_next_row),
    .write_word_pair (fill_next_word_pair),
    .write_data      (fill_next_write_data)
  );

  // Reference windows
  logic [31:0] prev_top_left;
  logic [31:0] prev_top_right;
  logic [31:0] prev_bottom_left;
  logic [31:0] prev_bottom_right;
  logic [31:0] next_top_left;
  logic [31:0] next_top_right;
  logic [31:0] next_bottom_left;
  logic [31:0] next_bottom_right;

  reference_window u_window_prev (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .fill_write       (fill_prev_write),
    .fill_row         (fill_prev_row),
    .fill_word_pair   (fill_prev_word_pair),
    .fill_data        (fill_prev_write_data),
    .read_valid       (issue_valid),
    .read_row         (issue_prev_row),
    .read_word        (issue_prev_word),
    .tap_top_left     (prev_top_left),
    .tap_top_right    (prev_top_right),
    .tap_bottom_left  (prev_bottom_left),
    .tap_bottom_right (prev_bottom_right),
    .collar_enable      (collar_enable),
    .command_own        (command_own),
    .command_run        (command_run),
    .command_write      (command_write),
    .command_read       (command_read),
    .command_complement (command_complement),
    .command_background (command_background),
    .command_address    (command_address),
    .mismatch           (prev_mismatch)
  );

  reference_window u_window_next (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .fill_write       (fill_next_write),
    .fill_row         (fill_next_row),
    .fill_word_pair   (fill_next_word_pair),
    .fill_data        (fill_next_write_data),
    .read_valid       (issue_valid),
    .read_row         (issue_next_row),
    .read_word        (issue_next_word),
    .tap_top_left     (next_top_left),
    .tap_top_right    (next_top_right),
    .tap_bottom_left  (next_bottom_left),
    .tap_bottom_right (next_bottom_right),
    .collar_enable      (collar_enable),
    .command_own        (command_own),
    .command_run        (command_run),
    .command_write      (command_write),
    .command_read       (command_read),
    .command_complement (command_complement),
    .command_background (command_background),
    .command_address    (command_address),
    .mismatch           (next_mismatch)
  );

  // Sample filters
  logic       prev_sample_valid;
  logic [7:0] prev_luma0;
  logic [7:0] prev_luma1;
  logic [7:0] prev_cb;
  logic [7:0] prev_cr;
  logic       next_sample_valid;
  logic [7:0] next_luma0;
  logic [7:0] next_luma1;
  logic [7:0] next_cb;
  logic [7:0] next_cr;

  sample_filter u_filter_prev (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .issue_valid        (issue_valid),
    .issue_pair_done    (issue_pair_done),
    .issue_second       (issue_second),
    .issue_luma0_column (issue_prev_luma0_column),
    .issue_fx0          (issue_prev_fx0),
    .issue_fy0          (issue_prev_fy0),
    .issue_luma1_column (issue_prev_luma1_column),
    .issue_fx1          (issue_prev_fx1),
    .issue_fy1          (issue_prev_fy1),
    .issue_chroma_fx    (issue_prev_chroma_fx),
    .tap_top_left       (prev_top_left),
    .tap_top_right      (prev_top_right),
    .tap_bottom_left    (prev_bottom_left),
    .tap_bottom_right   (prev_bottom_right),
    .sample_valid       (prev_sample_valid),
    .sample_luma0       (prev_luma0),
    .sample_luma1       (prev_luma1),
    .sample_cb          (prev_cb),
    .sample_cr          (prev_cr)
  );

  sample_filter u_filter_next (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .issue_valid        (issue_valid),
    .issue_pair_done    (issue_pair_done),
    .issue_second       (issue_second),
    .issue_luma0_column (issue_next_luma0_column),
    .issue_fx0          (issue_next_fx0),
    .issue_fy0          (issue_next_fy0),
    .issue_luma1_column (issue_next_luma1_column),
    .issue_fx1          (issue_next_fx1),
    .issue_fy1          (issue_next_fy1),
    .issue_chroma_fx    (issue_next_chroma_fx),
    .tap_top_left       (next_top_left),
    .tap_top_right      (next_top_right),
    .tap_bottom_left    (next_bottom_left),
    .tap_bottom_right   (next_bottom_right),
    .sample_valid       (next_sample_valid),
    .sample_luma0       (next_luma0),
    .sample_luma1       (next_luma1),
    .sample_cb          (next_cb),
    .sample_cr          (next_cr)
  );

  // Blend and pixel output
  logic        blend_valid;
  logic [31:0] blend_data;
  logic        output_busy;

  blend u_blend (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .issue_tag      (issue_tag),
    .phase_bank0    (phase_bank0),
    .phase_bank1    (phase_bank1),
    .previous_valid (prev_sample_valid),
    .previous_luma0 (prev_luma0),
    .previous_luma1 (prev_luma1),
    .previous_cb    (prev_cb),
    .previous_cr    (prev_cr),
    .next_valid     (next_sample_valid),
    .next_luma0     (next_luma0),
    .next_luma1     (next_luma1),
    .next_cb        (next_cb),
    .next_cr        (next_cr),
    .blend_valid    (blend_valid),
    .blend_data     (blend_data)
  );

  pixel_output u_pixel_output (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .issue_valid     (issue_valid),
    .issue_pair_done (issue_pair_done),
    .issue_position  (issue_position),
    .blend_valid     (blend_valid),
    .blend_data      (blend_data),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_pos         (pix_pos),
    .pair_left       (pair_left),
    .busy            (output_busy)
  );

  assign busy = node_fifo_busy || frame_busy || subdivider_busy || leaf_setup_busy || interpolator_busy || output_busy;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
