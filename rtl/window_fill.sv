// Writes one frame's reference window from its fill link and keeps the strip scoreboard.
// For every quad row the link sends strips -1 to width, 32 rows of 4 beats each, and strip
// s goes into slot s mod 4 once the interpolator has released that slot. A beat is taken
// straight into the write register, and we compute fill_ready from the next state so that
// any beat offered while it is high can be stored.
module window_fill (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ports_enabled,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,
  input  logic        frame_start,
  input  logic [7:0]  frame_width,
  input  logic [7:0]  frame_height,
  input  logic [3:0]  slot_release,
  output logic [3:0]  slot_full,
  output logic        acceptable,
  output logic        write,
  output logic [4:0]  write_row,
  output logic [3:0]  write_word_pair,
  output logic [63:0] write_data
);

  // Frame being filled and the one queued behind it
  logic       active;
  logic [7:0] width;
  logic [7:0] height;
  logic       queued;
  logic [7:0] queued_width;
  logic [7:0] queued_height;

  // Position of the next beat, strip counted from 0 for strip -1
  logic [8:0] strip;
  logic [4:0] row;
  logic [1:0] beat;
  logic [7:0] quad_row;
  logic [1:0] slot;

  logic       take;
  logic       strip_end;
  logic       last_strip;
  logic       last_quad_row;
  logic       frame_end;
  logic       ends_empty;

  logic [3:0] full_idle;
  logic [3:0] full_take;
  logic [1:0] slot_take;
  logic       active_idle;
  logic       active_take;
  logic       acceptable_idle;
  logic       acceptable_take;

  logic       active_next;
  logic [7:0] width_next;
  logic [7:0] height_next;
  logic       queued_next;
  logic [7:0] queued_width_next;
  logic [7:0] queued_height_next;

  // Strip -1 lands in slot 3
  assign slot = strip[1:0] - 2'd1;

  assign acceptable = active & !slot_full[slot];
  assign take = fill_valid & fill_ready;

  assign strip_end = (row == 5'd31) & (beat == 2'd3);
  assign last_strip = (strip == {1'b0, width} + 9'd1);
  assign last_quad_row = (quad_row == height - 8'd1);
  assign frame_end = strip_end & last_strip & last_quad_row;
  assign ends_empty = take & frame_end & !queued;

  // Scoreboard and frame state with and without a beat
  assign full_idle = slot_full & ~slot_release;
  assign full_take = strip_end ? (full_idle | (4'b0001 << slot)) : full_idle;
  assign slot_take = (strip_end & last_strip) ? 2'd3 : (strip_end ? slot + 2'd1 : slot);
  assign active_idle = active | frame_start;
  assign active_take = frame_end ? (queued | frame_start) : 1'b1;
  assign acceptable_idle = active_idle & !full_idle[slot];
  assign acceptable_take = active_take & !full_take[slot_take];

  // Frame queue
  always_comb begin
    active_next = take ? active_take : active_idle;
    width_next = width;
    height_next = height;
    queued_next = queued;
    queued_width_next = queued_width;
    queued_height_next = queued_height;

    if (take & frame_end) begin
      width_next = queued_width;
      height_next = queued_height;
      queued_next = 1'b0;
    end

    if (frame_start & active & !ends_empty) begin
      queued_next = 1'b1;
      queued_width_next = frame_width;
      queued_height_next = frame_height;
    end else if (frame_start) begin
      width_next = frame_width;
      height_next = frame_height;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      width <= 8'd0;
      height <= 8'd0;
      queued <= 1'b0;
      queued_width <= 8'd0;
      queued_height <= 8'd0;
    end else begin
      active <= active_next;
      width <= width_next;
      height <= height_next;
      queued <= queued_next;
      queued_width <= queued_width_next;
      queued_height <= queued_height_next;
    end
  end

  // Beat, row, strip and quad row counters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat <= 2'd0;
      row <= 5'd0;
      strip <= 9'd0;
      quad_row <= 8'd0;
    end else if (take) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        row <= row + 5'd1;
      end
      if (strip_end & last_strip) begin
        strip <= 9'd0;
      end else if (strip_end) begin
        strip <= strip + 9'd1;
      end
      if (frame_end) begin
        quad_row <= 8'd0;
      end else if (strip_end & last_strip) begin
        quad_row <= quad_row + 8'd1;
      end
    end
  end

  // Scoreboard
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_full <= 4'd0;
    end else begin
      slot_full <= take ? full_take : full_idle;
    end
  end

  // Link ready, one cycle behind ports_enabled
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ports_enabled & (take ? acceptable_take : acceptable_idle);
    end
  end

  // Write register at the pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write <= 1'b0;
      write_row <= 5'd0;
      write_word_pair <= 4'd0;
    end else begin
      write <= take;
      if (take) begin
        write_row <= row;
        write_word_pair <= {slot, beat};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      write_data <= fill_data;
    end
  end

  // Link and queue rules
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!take | acceptable)
        else $error("fill beat taken with no released slot");
      assert (!(frame_start & queued & !(take & frame_end)))
        else $error("third frame started while two are filling");
    end
  end

endmodule
