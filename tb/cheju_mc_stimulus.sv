// Node vector fields and random numbers of the testbench
`timescale 1ns / 1ps
package cheju_mc_stimulus_pkg;
  import cheju_mc_model_pkg::*;

  localparam int FIELD_WORKLOAD = 0;
  localparam int FIELD_RANDOM = 1;
  localparam int FIELD_UNIFORM = 2;
  localparam int FIELD_EXTREME = 3;
  localparam int FIELD_THRESHOLD = 4;

  class cheju_mc_stimulus;

    // Own generator, so that runs repeat whatever the simulator does to $urandom
    int unsigned state = 32'h2545f491;
    int saturated_nodes = 0;
    int uniform_x = 0;
    int uniform_y = 0;
    int split_threshold0 = 16;
    int split_threshold1 = 8;

    function void seed(int unsigned value);
      state = mix(value + 32'h6d2b79f5) | 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int value);
      return (next() % 100) < value;
    endfunction

    function logic [7:0] saturate(int value);
      if (value > 127) begin
        saturated_nodes++;
        return 8'sd127;
      end
      if (value < -128) begin
        saturated_nodes++;
        return -8'sd128;
      end
      return 8'(value);
    endfunction

    // Pan, a zoom of 1/32 about the centre of a 1920x1088 frame and an object moving on its own
    function logic [15:0] workload_node(int x, int y);
      int vector_x;
      int vector_y;
      vector_x = 6 + (x - 960) / 8;
      vector_y = -8 + (y - 544) / 8;
      if (x >= 610 && x < 1122 && y >= 6 && y < 400) begin
        vector_x = vector_x - 36;
        vector_y = vector_y + 28;
      end
      return {saturate(vector_y), saturate(vector_x)};
    endfunction

    // Corner spreads exactly at the thresholds and one above them. An even quad spreads
    // threshold0 in x and stays whole. An odd quad spreads threshold0 + 1 and splits, and
    // in y its top left quarter spreads threshold1 and its top right threshold1 + 1. So a
    // threshold that differs in any bit changes the split of one quad or quarter. The
    // nodes that no split decision reads lie 12 off the corners' plane in x or in y, so
    // that every change of split moves pixels.
    function logic [15:0] threshold_node(int row, int column, bit odd_quad);
      int x;
      int y;
      int offset;
      x = -(split_threshold0 + 1) / 2;
      y = -split_threshold1 / 2;
      offset = ((row + 2 * column) % 4 < 2) ? 12 : -12;
      if (!odd_quad) begin
        if (row == 0 && column == 4) begin
          x += split_threshold0;
        end else if (row % 4 != 0 || column % 4 != 0) begin
          x += offset;
          y -= offset;
        end
      end else begin
        if (row == 4 && column == 4) begin
          x += split_threshold0 + 1;
        end else if (row == 2 && column == 2) begin
          y += split_threshold1;
        end else if (row == 2 && column == 4) begin
          y -= 1;
        end else if (row % 2 != 0 || column % 2 != 0) begin
          x += offset;
          y -= offset;
        end
      end
      return {saturate(y), saturate(x)};
    endfunction

    // Random quads are smooth, cut by a step edge, or noisy
    function void grid(int field, int quad_row, int quad_column, output grid_t result);
      int kind;
      int base_x;
      int base_y;
      int slope_x;
      int slope_y;
      int edge_row;
      int edge_column;
      int step_x;
      int step_y;
      kind = range(0, 2);
      base_x = range(-60, 60);
      base_y = range(-60, 60);
      slope_x = range(-3, 3);
      slope_y = range(-3, 3);
      edge_row = range(1, 4);
      edge_column = range(1, 4);
      step_x = range(-50, 50);
      step_y = range(-50, 50);
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          int x;
          int y;
          case (field)
            FIELD_WORKLOAD: begin
              result[5 * i + j] = workload_node(16 * quad_column + 4 * j, 16 * quad_row + 4 * i);
            end
            FIELD_RANDOM: begin
              x = base_x + slope_x * j;
              y = base_y + slope_y * i;
              if (kind == 1 && (i >= edge_row || j >= edge_column)) begin
                x += step_x;
                y += step_y;
              end else if (kind == 2) begin
                x += range(-40, 40);
                y += range(-40, 40);
              end
              result[5 * i + j] = {saturate(y), saturate(x)};
            end
            FIELD_UNIFORM: begin
              result[5 * i + j] = {8'(uniform_y), 8'(uniform_x)};
            end
            FIELD_THRESHOLD: begin
              result[5 * i + j] = threshold_node(i, j, (quad_row + quad_column) % 2 == 1);
            end
            default: begin
              x = percent(50) ? 127 : -128;
              y = percent(50) ? 127 : -128;
              if (percent(20))
                x = range(-128, 127);
              result[5 * i + j] = {8'(y), 8'(x)};
            end
          endcase
        end
      end
    endfunction

  endclass

endpackage
