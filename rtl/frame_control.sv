// Quad count, frame start and settings banks. The pending settings become a
// frame's settings when the first beat of its quad 0 is written, and go into
// the bank that the frame before last used, so a frame start waits while any
// quad of that frame is still in the block. The fill units get the new
// frame's size with a one-cycle frame_start pulse.
module frame_control (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [38:0] pending_settings,
  input  logic        handover_pending,

  // Node FIFO writes
  input  logic        quad_first_beat,
  input  logic        quad_last_beat,
  output logic        frame_at_start,
  output logic        frame_last_quad,
  output logic        frame_start_allowed,
  output logic        quad_tag,
  output logic [7:0]  quad_column,
  output logic [7:0]  quad_row,
  output logic        quad_row_end,

  // Quads leaving and pairs in flight
  input  logic        quad_done,
  input  logic        quad_done_tag,
  input  logic [1:0]  tag_in_flight,

  // Fill units
  output logic        frame_start,
  output logic [7:0]  frame_width,
  output logic [7:0]  frame_height,

  // Settings banks
  output logic [7:0]  threshold0_bank0,
  output logic [7:0]  threshold0_bank1,
  output logic [7:0]  threshold1_bank0,
  output logic [7:0]  threshold1_bank1,
  output logic [5:0]  phase_bank0,
  output logic [5:0]  phase_bank1,
  output logic        busy
);

  // Settings fields and their defaults
  localparam logic [7:0] DEFAULT_THRESHOLD0 = 8'd16;
  localparam logic [7:0] DEFAULT_THRESHOLD1 = 8'd8;
  localparam logic [5:0] DEFAULT_PHASE = 6'd32;
  localparam logic [7:0] DEFAULT_WIDTH = 8'd120;
  localparam logic [7:0] DEFAULT_HEIGHT = 8'd68;

  logic       pending_enable;
  logic [7:0] pending_threshold0;
  logic [7:0] pending_threshold1;
  logic [5:0] pending_phase;
  logic [7:0] pending_width;
  logic [7:0] pending_height;
  logic       new_frame;
  logic       column_last;
  logic       row_last;
  logic [1:0][3:0] quads_in_block;
  logic       hazard;
  logic       arriving_tag;

  assign pending_enable = pending_settings[0];
  assign pending_threshold0 = pending_settings[8:1];
  assign pending_threshold1 = pending_settings[16:9];
  assign pending_phase = pending_settings[22:17];
  assign pending_width = pending_settings[30:23];
  assign pending_height = pending_settings[38:31];

  // Quad position of the quad being written
  assign new_frame = quad_first_beat && frame_at_start;
  assign column_last = quad_column == frame_width - 8'd1;
  assign row_last = quad_row == frame_height - 8'd1;
  assign frame_last_quad = column_last && row_last;
  assign quad_row_end = column_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_at_start <= 1'b1;
      quad_column <= '0;
      quad_row <= '0;
    end else if (new_frame) begin
      frame_at_start <= 1'b0;
    end else if (quad_last_beat) begin
      if (!column_last) begin
        quad_column <= quad_column + 8'd1;
      end else begin
        quad_column <= '0;
        if (!row_last) begin
          quad_row <= quad_row + 8'd1;
        end else begin
          quad_row <= '0;
          frame_at_start <= 1'b1;
        end
      end
    end
  end

  // Frame start and settings banks
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quad_tag <= 1'b0;
      frame_start <= 1'b0;
      frame_width <= DEFAULT_WIDTH;
      frame_height <= DEFAULT_HEIGHT;
      threshold0_bank0 <= DEFAULT_THRESHOLD0;
      threshold0_bank1 <= DEFAULT_THRESHOLD0;
      threshold1_bank0 <= DEFAULT_THRESHOLD1;
      threshold1_bank1 <= DEFAULT_THRESHOLD1;
      phase_bank0 <= DEFAULT_PHASE;
      phase_bank1 <= DEFAULT_PHASE;
    end else begin
      frame_start <= new_frame;
      if (new_frame) begin
        quad_tag <= !quad_tag;
        frame_width <= pending_width;
        frame_height <= pending_height;
        if (quad_tag) begin
          threshold0_bank0 <= pending_threshold0;
          threshold1_bank0 <= pending_threshold1;
          phase_bank0 <= pending_phase;
        end else begin
          threshold0_bank1 <= pending_threshold0;
          threshold1_bank1 <= pending_threshold1;
          phase_bank1 <= pending_phase;
        end
      end
    end
  end

  // Quads per tag
  // A quad counts from its first beat until its last pair has issued, and
  // the interpolator reports its pairs after issue per tag.
  assign arriving_tag = frame_at_start ? !quad_tag : quad_tag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quads_in_block <= '0;
    end else begin
      for (int tag = 0; tag < 2; tag++) begin
        if (quad_first_beat && (arriving_tag == tag[0]) && !(quad_done && (quad_done_tag == tag[0]))) begin
          quads_in_block[tag] <= quads_in_block[tag] + 4'd1;
        end else if (quad_done && (quad_done_tag == tag[0]) && !(quad_first_beat && (arriving_tag == tag[0]))) begin
          quads_in_block[tag] <= quads_in_block[tag] - 4'd1;
        end
      end
    end
  end

  assign hazard = quad_tag ? ((quads_in_block[0] != 4'd0) || tag_in_flight[0]) : ((quads_in_block[1] != 4'd0) || tag_in_flight[1]);
  assign frame_start_allowed = pending_enable && !hazard && !handover_pending;

  assign busy = frame_start || (quads_in_block != '0);

endmodule
