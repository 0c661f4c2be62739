// Start and step values of the bilinear stepper for the next leaf. The four
// corners are reduced to a base, an across and a down difference and a twist
// term, which are multiplied by the frame factor, phase for the next frame
// and phase - 64 for the previous one. The two frames share the multipliers
// in consecutive cycles, and the result waits in the output register until
// the interpolator starts the leaf.
module leaf_setup (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [5:0]       phase_bank0,
  input  logic [5:0]       phase_bank1,

  // Leaf register of the subdivider, corners in Z order
  input  logic             leaf_valid,
  output logic             leaf_take,
  input  logic [3:0][15:0] leaf_corners,
  input  logic [1:0]       leaf_size,
  input  logic [1:0]       leaf_origin_x,
  input  logic [1:0]       leaf_origin_y,
  input  logic             leaf_last,
  input  logic             leaf_tag,
  input  logic [7:0]       leaf_quad_column,
  input  logic [7:0]       leaf_quad_row,
  input  logic             leaf_row_end,

  // Output register, with the sets previous x, previous y, next x and next y
  output logic             setup_valid,
  input  logic             setup_take,
  output logic [1:0]       setup_size,
  output logic [1:0]       setup_origin_x,
  output logic [1:0]       setup_origin_y,
  output logic             setup_last,
  output logic             setup_tag,
  output logic [7:0]       setup_quad_column,
  output logic [7:0]       setup_quad_row,
  output logic             setup_row_end,
  output logic [3:0][22:0] setup_start0,
  output logic [3:0][22:0] setup_start1,
  output logic [3:0][22:0] setup_slope,
  output logic [3:0][22:0] setup_row_step0,
  output logic [3:0][22:0] setup_row_step1,
  output logic [3:0][22:0] setup_slope_step,
  output logic             busy
);

  typedef struct packed {
    logic [1:0] size;
    logic [1:0] origin_x;
    logic [1:0] origin_y;
    logic       last;
    logic       tag;
    logic [7:0] quad_column;
    logic [7:0] quad_row;
    logic       row_end;
  } leaf_fields;

  // Corner terms of one component
  typedef struct packed {
    logic [7:0] base;
    logic [8:0] across;
    logic [8:0] down;
    logic [9:0] twist;
  } corner_terms;

  // The same terms times the frame factor
  typedef struct packed {
    logic [16:0] base;
    logic [16:0] across;
    logic [16:0] down;
    logic [16:0] twist;
  } product_terms;

  leaf_fields         leaf_in;
  leaf_fields         difference_leaf;
  leaf_fields         product_leaf;
  logic               difference_valid;
  logic               difference_frame;
  logic [5:0]         difference_phase;
  corner_terms [1:0]  difference;
  logic               product_valid;
  logic               product_frame;
  product_terms [1:0] product;
  logic               product_moves;
  logic               difference_moves;
  logic               difference_load;
  logic [6:0]         factor;

  function automatic corner_terms terms(input logic [7:0] c00, input logic [7:0] c10, input logic [7:0] c01, input logic [7:0] c11);
    terms.base = c00;
    terms.across = {c10[7], c10} - {c00[7], c00};
    terms.down = {c01[7], c01} - {c00[7], c00};
    terms.twist = {{2{c00[7]}}, c00} - {{2{c10[7]}}, c10} - {{2{c01[7]}}, c01} + {{2{c11[7]}}, c11};
  endfunction

  function automatic logic [16:0] scale(input logic [9:0] term, input logic [6:0] factor_in);
    logic signed [16:0] wide;
    wide = $signed(term) * $signed(factor_in);
    scale = wide;
  endfunction

  function automatic product_terms scale_terms(input corner_terms in, input logic [6:0] factor_in);
    scale_terms.base = scale({{2{in.base[7]}}, in.base}, factor_in);
    scale_terms.across = scale({in.across[8], in.across}, factor_in);
    scale_terms.down = scale({in.down[8], in.down}, factor_in);
    scale_terms.twist = scale(in.twist, factor_in);
  endfunction

  function automatic logic [22:0] widen(input logic [16:0] value);
    widen = {{6{value[16]}}, value};
  endfunction

  assign leaf_in.size = leaf_size;
  assign leaf_in.origin_x = leaf_origin_x;
  assign leaf_in.origin_y = leaf_origin_y;
  assign leaf_in.last = leaf_last;
  assign leaf_in.tag = leaf_tag;
  assign leaf_in.quad_column = leaf_quad_column;
  assign leaf_in.quad_row = leaf_quad_row;
  assign leaf_in.row_end = leaf_row_end;

  // Stage moves
  // Every stage moves on registered state only, so nothing here waits on
  // the interpolator's issue decision. The output register refills the
  // cycle after it is taken, which the shortest leaf of 8 pairs hides.
  assign product_moves = product_valid && !setup_valid;
  assign difference_moves = difference_valid && (!product_valid || product_moves);
  assign difference_load = !difference_valid || (difference_moves && difference_frame);
  assign leaf_take = leaf_valid && difference_load;

  // Corner differences
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
      difference_frame <= 1'b0;
      difference_phase <= '0;
      difference_leaf <= '0;
      difference <= '0;
    end else if (difference_load) begin
      difference_valid <= leaf_valid;
      difference_frame <= 1'b0;
      if (leaf_valid) begin
        difference_phase <= leaf_tag ? phase_bank1 : phase_bank0;
        difference_leaf <= leaf_in;
        difference[0] <= terms(leaf_corners[0][7:0], leaf_corners[1][7:0], leaf_corners[2][7:0], leaf_corners[3][7:0]);
        difference[1] <= terms(leaf_corners[0][15:8], leaf_corners[1][15:8], leaf_corners[2][15:8], leaf_corners[3][15:8]);
      end
    end else if (difference_moves) begin
      difference_frame <= 1'b1;
    end
  end

  // Products, previous frame first
  assign factor = {~difference_frame, difference_phase};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_frame <= 1'b0;
      product_leaf <= '0;
      product <= '0;
    end else if (difference_moves) begin
      product_valid <= 1'b1;
      product_frame <= difference_frame;
      product_leaf <= difference_leaf;
      product[0] <= scale_terms(difference[0], factor);
      product[1] <= scale_terms(difference[1], factor);
    end else if (product_moves) begin
      product_valid <= 1'b0;
    end
  end

  // Start and step values
  // The sums carry the rounding half (8192) and the pixel position in units
  // of 65536, so the stepper's bits 22:14 are already the rounded sample
  // position relative to the quad.
  logic [2:0]       row_shift;
  logic [2:0]       twist_shift;
  logic [1:0][22:0] start0;
  logic [1:0][22:0] start1;
  logic [1:0][22:0] slope;
  logic [1:0][22:0] row_step0;
  logic [1:0][22:0] row_step1;
  logic [1:0][22:0] slope_step;

  always_comb begin
    case (product_leaf.size)
      2'd0: begin
        row_shift = 3'd4;
        twist_shift = 3'd0;
      end
      2'd1: begin
        row_shift = 3'd5;
        twist_shift = 3'd2;
      end
      default: begin
        row_shift = 3'd6;
        twist_shift = 3'd4;
      end
    endcase
  end

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      logic [1:0]  origin;
      logic [22:0] position;
      logic [22:0] unit_across;
      logic [22:0] unit_down;
      origin = (component == 0) ? product_leaf.origin_x : product_leaf.origin_y;
      position = {3'b000, origin, 18'd0};
      unit_across = (component == 0) ? 23'd65536 : 23'd0;
      unit_down = (component == 0) ? 23'd0 : 23'd65536;
      start0[component] = (widen(product[component].base) << 8) + 23'd8192 + position;
      slope[component] = (widen(product[component].across) << row_shift) + unit_across;
      row_step0[component] = (widen(product[component].down) << row_shift) + unit_down;
      slope_step[component] = widen(product[component].twist) << twist_shift;
      start1[component] = start0[component] + slope[component];
      row_step1[component] = row_step0[component] + slope_step[component];
    end
  end

  // Output register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      setup_valid <= 1'b0;
      setup_size <= '0;
      setup_origin_x <= '0;
      setup_origin_y <= '0;
      setup_last <= 1'b0;
      setup_tag <= 1'b0;
      setup_quad_column <= '0;
      setup_quad_row <= '0;
      setup_row_end <= 1'b0;
      setup_start0 <= '0;
      setup_start1 <= '0;
      setup_slope <= '0;
      setup_row_step0 <= '0;
      setup_row_step1 <= '0;
      setup_slope_step <= '0;
    end else if (product_moves) begin
      setup_valid <= product_frame;
      setup_size <= product_leaf.size;
      setup_origin_x <= product_leaf.origin_x;
      setup_origin_y <= product_leaf.origin_y;
      setup_last <= product_leaf.last;
      setup_tag <= product_leaf.tag;
      setup_quad_column <= product_leaf.quad_column;
      setup_quad_row <= product_leaf.quad_row;
      setup_row_end <= product_leaf.row_end;
      for (int component = 0; component < 2; component++) begin
        setup_start0[2 * product_frame + component] <= start0[component];
        setup_start1[2 * product_frame + component] <= start1[component];
        setup_slope[2 * product_frame + component] <= slope[component];
        setup_row_step0[2 * product_frame + component] <= row_step0[component];
        setup_row_step1[2 * product_frame + component] <= row_step1[component];
        setup_slope_step[2 * product_frame + component] <= slope_step[component];
      end
    end else if (setup_take) begin
      setup_valid <= 1'b0;
    end
  end

  assign busy = difference_valid || product_valid || setup_valid;

endmodule
