// Bilinear stepper of one vector component in one frame. It holds the exact
// sums of both pixels of a pair, with the rounding half and the pixel
// position already added, so bits 22:14 are the sample position in quarter
// pixels relative to the quad. Across a leaf row both sums step by twice the
// row slope, and down a row they restart from the row starts.
module lane_stepper (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        load,
  input  logic        next_row,
  input  logic [22:0] start0,
  input  logic [22:0] start1,
  input  logic [22:0] slope,
  input  logic [22:0] row_step0,
  input  logic [22:0] row_step1,
  input  logic [22:0] slope_step,
  output logic [22:0] value0,
  output logic [22:0] value1
);

  logic [22:0] row_start0;
  logic [22:0] row_start1;
  logic [22:0] row_slope;
  logic [22:0] leaf_row_step0;
  logic [22:0] leaf_row_step1;
  logic [22:0] leaf_slope_step;
  logic [22:0] next_row_start0;
  logic [22:0] next_row_start1;
  logic [22:0] next_row_slope;
  logic [22:0] across0;
  logic [22:0] across1;

  // Candidate values
  // All sums wrap at 23 bits. Every value that reaches a pair is a real
  // pixel's sum and fits, so the wrap of a discarded candidate is harmless.
  assign next_row_start0 = row_start0 + leaf_row_step0;
  assign next_row_start1 = row_start1 + leaf_row_step1;
  assign next_row_slope = row_slope + leaf_slope_step;
  assign across0 = value0 + {row_slope[21:0], 1'b0};
  assign across1 = value1 + {row_slope[21:0], 1'b0};

  // Leaf constants
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      leaf_row_step0 <= '0;
      leaf_row_step1 <= '0;
      leaf_slope_step <= '0;
    end else if (enable && load) begin
      leaf_row_step0 <= row_step0;
      leaf_row_step1 <= row_step1;
      leaf_slope_step <= slope_step;
    end
  end

  // Row starts and slope
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_start0 <= '0;
      row_start1 <= '0;
      row_slope <= '0;
    end else if (enable) begin
      if (load) begin
        row_start0 <= start0;
        row_start1 <= start1;
        row_slope <= slope;
      end else if (next_row) begin
        row_start0 <= next_row_start0;
        row_start1 <= next_row_start1;
        row_slope <= next_row_slope;
      end
    end
  end

  // Pair values
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      value0 <= '0;
      value1 <= '0;
    end else if (enable) begin
      if (load) begin
        value0 <= start0;
        value1 <= start1;
      end else if (next_row) begin
        value0 <= next_row_start0;
        value1 <= next_row_start1;
      end else begin
        value0 <= across0;
        value1 <= across1;
      end
    end
  end

endmodule
