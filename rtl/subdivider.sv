// Split decisions and leaf walk of the head quad. We run the level 0 square
// and the four 8x8 squares one per cycle through a corner multiplexer, a
// maximum and minimum stage and the threshold compare, then walk the leaves
// in Z order through the same multiplexer. The head grid is released at the
// edge where the quad's last leaf takes its corners.
module subdivider (
  input  logic             clock,
  input  logic             reset_n,

  // Head of the node FIFO
  input  logic             head_valid,
  input  logic [24:0][15:0] head_grid,
  input  logic             head_tag,
  input  logic [7:0]       head_quad_column,
  input  logic [7:0]       head_quad_row,
  input  logic             head_row_end,
  output logic             head_release,

  // Thresholds of both settings banks
  input  logic [7:0]       threshold0_bank0,
  input  logic [7:0]       threshold0_bank1,
  input  logic [7:0]       threshold1_bank0,
  input  logic [7:0]       threshold1_bank1,

  // Leaf register
  output logic             leaf_valid,
  input  logic             leaf_take,
  output logic [3:0][15:0] leaf_corners,
  output logic [1:0]       leaf_size,
  output logic [1:0]       leaf_origin_x,
  output logic [1:0]       leaf_origin_y,
  output logic             leaf_last,
  output logic             leaf_tag,
  output logic [7:0]       leaf_quad_column,
  output logic [7:0]       leaf_quad_row,
  output logic             leaf_row_end,
  output logic             busy
);

  localparam logic [1:0] SIZE16 = 2'd0;
  localparam logic [1:0] SIZE8 = 2'd1;
  localparam logic [1:0] SIZE4 = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    SPLIT,
    WALK
  } walk_state;

  walk_state        state;
  logic             quad_tag;
  logic [7:0]       quad_column;
  logic [7:0]       quad_row;
  logic             quad_row_end;
  logic [7:0]       threshold0;
  logic [7:0]       threshold1;

  // Corner multiplexer
  logic [1:0]       select_top;
  logic [1:0]       select_left;
  logic [1:0]       select_bottom;
  logic [1:0]       select_right;
  logic [3:0][15:0] corners;

  always_comb begin
    logic [3:0][3:0][15:0] top_left;
    logic [3:0][3:0][15:0] top_right;
    logic [3:0][3:0][15:0] bottom_left;
    logic [3:0][3:0][15:0] bottom_right;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        top_left[r][c] = head_grid[5 * r + c];
        top_right[r][c] = head_grid[5 * r + c + 1];
        bottom_left[r][c] = head_grid[5 * r + c + 5];
        bottom_right[r][c] = head_grid[5 * r + c + 6];
      end
    end
    corners[0] = top_left[select_top][select_left];
    corners[1] = top_right[select_top][select_right];
    corners[2] = bottom_left[select_bottom][select_left];
    corners[3] = bottom_right[select_bottom][select_right];
  end

  // Split pipeline
  logic [2:0]       split_count;
  logic             square_valid;
  logic [2:0]       square_index;
  logic [3:0][15:0] square_corners;
  logic             spread_valid;
  logic [2:0]       spread_index;
  logic [7:0]       maximum_x;
  logic [7:0]       minimum_x;
  logic [7:0]       maximum_y;
  logic [7:0]       minimum_y;
  logic             square_split;
  logic [4:0]       split;

  // Leaf walk
  logic [1:0]       quarter;
  logic [1:0]       part;
  logic             walk_split1;
  logic [1:0]       walk_size;
  logic             walk_last;
  logic             capture;
  logic [1:0]       select_quarter;
  logic [1:0]       select_size;

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    larger = ($signed(a) > $signed(b)) ? a : b;
  endfunction

  function automatic logic [7:0] smaller(input logic [7:0] a, input logic [7:0] b);
    smaller = ($signed(a) < $signed(b)) ? a : b;
  endfunction

  function automatic logic exceeds(input logic [7:0] maximum, input logic [7:0] minimum, input logic [7:0] threshold);
    logic [8:0] spread;
    spread = {maximum[7], maximum} - {minimum[7], minimum};
    exceeds = spread > {1'b0, threshold};
  endfunction

  // Square and leaf selection
  // Square 0 is the quad, squares 1 to 4 its quarters in Z order. A square
  // of 16 has corner rows and columns 0 and 4, a quarter q starts at node
  // (2 q[1], 2 q[0]) and spans two nodes, a leaf of 4 spans one.
  assign walk_split1 = split[3'd1 + {1'b0, quarter}];

  always_comb begin
    if (state == SPLIT) begin
      select_quarter = split_count[1:0] - 2'd1;
      select_size = (split_count == 3'd0) ? SIZE16 : SIZE8;
    end else begin
      select_quarter = quarter;
      select_size = walk_size;
    end
  end

  always_comb begin
    case (select_size)
      SIZE16: begin
        select_top = 2'd0;
        select_left = 2'd0;
        select_bottom = 2'd3;
        select_right = 2'd3;
      end
      SIZE8: begin
        select_top = {select_quarter[1], 1'b0};
        select_left = {select_quarter[0], 1'b0};
        select_bottom = {select_quarter[1], 1'b1};
        select_right = {select_quarter[0], 1'b1};
      end
      default: begin
        select_top = {select_quarter[1], part[1]};
        select_left = {select_quarter[0], part[0]};
        select_bottom = {select_quarter[1], part[1]};
        select_right = {select_quarter[0], part[0]};
      end
    endcase
  end

  // Corners, extremes and split flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
      square_index <= '0;
      square_corners <= '0;
      spread_valid <= 1'b0;
      spread_index <= '0;
      maximum_x <= '0;
      minimum_x <= '0;
      maximum_y <= '0;
      minimum_y <= '0;
    end else begin
      square_valid <= (state == SPLIT) && (split_count != 3'd5);
      square_index <= split_count;
      if (state == SPLIT) begin
        square_corners <= corners;
      end
      spread_valid <= square_valid;
      spread_index <= square_index;
      if (square_valid) begin
        maximum_x <= larger(larger(square_corners[0][7:0], square_corners[1][7:0]), larger(square_corners[2][7:0], square_corners[3][7:0]));
        minimum_x <= smaller(smaller(square_corners[0][7:0], square_corners[1][7:0]), smaller(square_corners[2][7:0], square_corners[3][7:0]));
        maximum_y <= larger(larger(square_corners[0][15:8], square_corners[1][15:8]), larger(square_corners[2][15:8], square_corners[3][15:8]));
        minimum_y <= smaller(smaller(square_corners[0][15:8], square_corners[1][15:8]), smaller(square_corners[2][15:8], square_corners[3][15:8]));
      end
    end
  end

  always_comb begin
    logic [7:0] threshold;
    threshold = (spread_index == 3'd0) ? threshold0 : threshold1;
    square_split = exceeds(maximum_x, minimum_x, threshold) || exceeds(maximum_y, minimum_y, threshold);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      split <= '0;
    end else if (spread_valid) begin
      split[spread_index] <= square_split;
    end
  end

  // Leaf walk
  always_comb begin
    if (!split[0]) begin
      walk_size = SIZE16;
      walk_last = 1'b1;
    end else if (!walk_split1) begin
      walk_size = SIZE8;
      walk_last = quarter == 2'd3;
    end else begin
      walk_size = SIZE4;
      walk_last = (quarter == 2'd3) && (part == 2'd3);
    end
  end

  assign capture = (state == WALK) && (!leaf_valid || leaf_take);
  assign head_release = capture && walk_last;

  // Walk state
  // The split flags are complete two cycles after the last square leaves
  // the multiplexer, so the walk starts when the fifth flag is written.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      split_count <= '0;
      quarter <= '0;
      part <= '0;
      quad_tag <= 1'b0;
      quad_column <= '0;
      quad_row <= '0;
      quad_row_end <= 1'b0;
      threshold0 <= '0;
      threshold1 <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid) begin
            state <= SPLIT;
            split_count <= '0;
            quad_tag <= head_tag;
            quad_column <= head_quad_column;
            quad_row <= head_quad_row;
            quad_row_end <= head_row_end;
            threshold0 <= head_tag ? threshold0_bank1 : threshold0_bank0;
            threshold1 <= head_tag ? threshold1_bank1 : threshold1_bank0;
          end
        end
        SPLIT: begin
          if (split_count != 3'd5) begin
            split_count <= split_count + 3'd1;
          end
          if (spread_valid && (spread_index == 3'd4)) begin
            state <= WALK;
            quarter <= '0;
            part <= '0;
          end
        end
        default: begin
          if (capture) begin
            if (walk_last) begin
              state <= IDLE;
            end else if (walk_size == SIZE4) begin
              part <= part + 2'd1;
              if (part == 2'd3) begin
                quarter <= quarter + 2'd1;
              end
            end else begin
              quarter <= quarter + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Leaf register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      leaf_valid <= 1'b0;
      leaf_corners <= '0;
      leaf_size <= '0;
      leaf_origin_x <= '0;
      leaf_origin_y <= '0;
      leaf_last <= 1'b0;
      leaf_tag <= 1'b0;
      leaf_quad_column <= '0;
      leaf_quad_row <= '0;
      leaf_row_end <= 1'b0;
    end else if (capture) begin
      leaf_valid <= 1'b1;
      leaf_corners <= corners;
      leaf_size <= walk_size;
      leaf_origin_x <= select_left;
      leaf_origin_y <= select_top;
      leaf_last <= walk_last;
      leaf_tag <= quad_tag;
      leaf_quad_column <= quad_column;
      leaf_quad_row <= quad_row;
      leaf_row_end <= quad_row_end;
    end else if (leaf_take) begin
      leaf_valid <= 1'b0;
    end
  end

  assign busy = (state != IDLE) || leaf_valid;

endmodule
