// Reference model of the motion compensator's pixel output
`timescale 1ns / 1ps
package cheju_mc_model_pkg;

  // Settings in ring order, enable in bit 0
  typedef struct packed {
    logic [7:0] height;
    logic [7:0] width;
    logic [5:0] phase;
    logic [7:0] threshold1;
    logic [7:0] threshold0;
    logic       enable;
  } settings_t;

  localparam settings_t SETTINGS_DEFAULT = '{height: 8'd68, width: 8'd120, phase: 6'd32,
                                             threshold1: 8'd8, threshold0: 8'd16, enable: 1'b0};

  // Settings with a zero width or height act as enable 0
  function automatic bit frames_start(settings_t settings);
    return settings.enable && settings.width != 8'd0 && settings.height != 8'd0;
  endfunction

  // Node vectors in raster order, {y, x} each
  typedef logic [15:0] grid_t [25];

  typedef struct {
    logic [31:0] data;
    logic [22:0] position;
    bit          conflict;
    int          leaf_size;
  } pair_t;

  localparam int FRAME_PREVIOUS = 0;
  localparam int FRAME_NEXT = 1;

  localparam int COMPONENT_LUMA = 0;
  localparam int COMPONENT_CB = 1;
  localparam int COMPONENT_CR = 2;

  // Window contents
  int unsigned content_seed = 0;

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Luma takes a frame column, chroma a chroma column (frame columns 2c and 2c+1).
  // Rows and columns outside the frame are the client's padding, from the same function.
  function automatic int sample(int frame, int row, int column, int component);
    int unsigned value;
    value = mix(content_seed ^ (32'h9e3779b9 * (frame * 4 + component + 1)));
    value = mix(value ^ row);
    value = mix(value ^ (column * 32'h85ebca6b));
    return int'(value[7:0]);
  endfunction

  function automatic logic [31:0] window_word(int frame, int row, int word);
    logic [31:0] result;
    result[7:0] = 8'(sample(frame, row, 2 * word, COMPONENT_LUMA));
    result[15:8] = 8'(sample(frame, row, word, COMPONENT_CB));
    result[23:16] = 8'(sample(frame, row, 2 * word + 1, COMPONENT_LUMA));
    result[31:24] = 8'(sample(frame, row, word, COMPONENT_CR));
    return result;
  endfunction

  // Beat k of window row r of strip s, for quad row qr
  function automatic logic [63:0] fill_beat(int frame, int quad_row, int strip, int row, int beat);
    int frame_row;
    int word;
    frame_row = 16 * quad_row - 8 + row;
    word = 8 * strip + 2 * beat;
    return {window_word(frame, frame_row, word + 1), window_word(frame, frame_row, word)};
  endfunction

  function automatic int node_x(logic [15:0] node);
    return int'($signed(node[7:0]));
  endfunction

  function automatic int node_y(logic [15:0] node);
    return int'($signed(node[15:8]));
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int bilinear(int tap00, int tap10, int tap01, int tap11, int fraction_x, int fraction_y);
    int sum;
    sum = (4 - fraction_x) * (4 - fraction_y) * tap00 + fraction_x * (4 - fraction_y) * tap10
        + (4 - fraction_x) * fraction_y * tap01 + fraction_x * fraction_y * tap11;
    return (sum + 8) >>> 4;
  endfunction

  class cheju_mc_model;

    int leaves16 = 0;
    int leaves8 = 0;
    int leaves4 = 0;
    int split_quads = 0;
    int conflicts = 0;
    int clamped_pixels = 0;
    int clamped_left = 0;
    int clamped_right = 0;
    int clamped_top = 0;
    int clamped_bottom = 0;
    int pairs = 0;

    // Pair number whose bit 0 is inverted, to show that the bench fails
    int error_pair = -1;

    local function int spread(int values[4]);
      int low;
      int high;
      low = values[0];
      high = values[0];
      for (int i = 1; i < 4; i++) begin
        if (values[i] < low)
          low = values[i];
        if (values[i] > high)
          high = values[i];
      end
      return high - low;
    endfunction

    // Square of the grid with its top left node at (row, column)
    local function bit splits(grid_t grid, int row, int column, int step, int threshold);
      int corner_x[4];
      int corner_y[4];
      int nodes[4];
      nodes[0] = 5 * row + column;
      nodes[1] = 5 * row + column + step;
      nodes[2] = 5 * (row + step) + column;
      nodes[3] = 5 * (row + step) + column + step;
      for (int i = 0; i < 4; i++) begin
        corner_x[i] = node_x(grid[nodes[i]]);
        corner_y[i] = node_y(grid[nodes[i]]);
      end
      return (spread(corner_x) > threshold) || (spread(corner_y) > threshold);
    endfunction

    local function int displacement(int c00, int c10, int c01, int c11, int size, int u, int v, int factor);
      int scale;
      int sum;
      scale = 256 / (size * size);
      sum = scale * ((size - u) * (size - v) * c00 + u * (size - v) * c10
          + (size - u) * v * c01 + u * v * c11) * factor;
      return (sum + 8192) >>> 14;
    endfunction

    // Clamped quarter-pel positions of one pixel in one frame
    local function void position(grid_t grid, int size, int leaf_x, int leaf_y, int u, int v,
                                 int phase, int frame, int quad_row, int quad_column,
                                 output int quarter_x, output int quarter_y, output bit clamped);
      int corner_row;
      int corner_column;
      int step;
      int factor;
      int dx;
      int dy;
      int raw_x;
      int raw_y;
      corner_row = leaf_y / 4;
      corner_column = leaf_x / 4;
      step = size / 4;
      factor = (frame == FRAME_NEXT) ? phase : phase - 64;
      dx = displacement(node_x(grid[5 * corner_row + corner_column]),
                        node_x(grid[5 * corner_row + corner_column + step]),
                        node_x(grid[5 * (corner_row + step) + corner_column]),
                        node_x(grid[5 * (corner_row + step) + corner_column + step]),
                        size, u, v, factor);
      dy = displacement(node_y(grid[5 * corner_row + corner_column]),
                        node_y(grid[5 * corner_row + corner_column + step]),
                        node_y(grid[5 * (corner_row + step) + corner_column]),
                        node_y(grid[5 * (corner_row + step) + corner_column + step]),
                        size, u, v, factor);
      raw_x = 4 * (16 * quad_column + leaf_x + u) + dx;
      raw_y = 4 * (16 * quad_row + leaf_y + v) + dy;
      quarter_x = clamp(raw_x, 64 * quad_column - 64, 64 * quad_column + 119);
      quarter_y = clamp(raw_y, 64 * quad_row - 32, 64 * quad_row + 91);
      clamped = (quarter_x != raw_x) || (quarter_y != raw_y);
      if (raw_x < quarter_x)
        clamped_left++;
      if (raw_x > quarter_x)
        clamped_right++;
      if (raw_y < quarter_y)
        clamped_top++;
      if (raw_y > quarter_y)
        clamped_bottom++;
    endfunction

    local function int luma(int frame, int quarter_x, int quarter_y);
      int x;
      int y;
      x = quarter_x >>> 2;
      y = quarter_y >>> 2;
      return bilinear(sample(frame, y, x, COMPONENT_LUMA), sample(frame, y, x + 1, COMPONENT_LUMA),
                      sample(frame, y + 1, x, COMPONENT_LUMA), sample(frame, y + 1, x + 1, COMPONENT_LUMA),
                      quarter_x & 3, quarter_y & 3);
    endfunction

    local function int chroma(int frame, int component, int quarter_x, int quarter_y);
      int chroma_quarter;
      int c;
      int y;
      chroma_quarter = quarter_x >>> 1;
      c = chroma_quarter >>> 2;
      y = quarter_y >>> 2;
      return bilinear(sample(frame, y, c, component), sample(frame, y, c + 1, component),
                      sample(frame, y + 1, c, component), sample(frame, y + 1, c + 1, component),
                      chroma_quarter & 3, quarter_y & 3);
    endfunction

    local function int blend(int phase, int previous, int next);
      return (phase * next + (64 - phase) * previous + 32) >>> 6;
    endfunction

    // Pixel 1 inside the 2x2 word block of pixel 0
    local function bit fits(int quarter_x0, int quarter_y0, int quarter_x1, int quarter_y1);
      int word;
      word = quarter_x0 >>> 3;
      return ((quarter_y1 >>> 2) == (quarter_y0 >>> 2))
          && ((quarter_x1 >>> 2) >= 2 * word)
          && ((quarter_x1 >>> 2) <= 2 * word + 2);
    endfunction

    local function void leaf(grid_t grid, settings_t settings, int quad_row, int quad_column,
                             int leaf_x, int leaf_y, int size, ref pair_t result[$]);
      int phase;
      phase = int'(settings.phase);
      case (size)
        16: leaves16++;
        8: leaves8++;
        default: leaves4++;
      endcase

      for (int v = 0; v < size; v++) begin
        for (int u = 0; u < size; u += 2) begin
          int quarter_x[2][2];
          int quarter_y[2][2];
          bit clamped[2][2];
          int component[2][4];
          pair_t pair;

          for (int frame = 0; frame < 2; frame++) begin
            for (int pixel = 0; pixel < 2; pixel++) begin
              position(grid, size, leaf_x, leaf_y, u + pixel, v, phase, frame, quad_row, quad_column,
                       quarter_x[frame][pixel], quarter_y[frame][pixel], clamped[frame][pixel]);
            end
            component[frame][0] = luma(frame, quarter_x[frame][0], quarter_y[frame][0]);
            component[frame][1] = chroma(frame, COMPONENT_CB, quarter_x[frame][0], quarter_y[frame][0]);
            component[frame][2] = luma(frame, quarter_x[frame][1], quarter_y[frame][1]);
            component[frame][3] = chroma(frame, COMPONENT_CR, quarter_x[frame][0], quarter_y[frame][0]);
          end

          for (int i = 0; i < 4; i++)
            pair.data[8 * i +: 8] = 8'(blend(phase, component[FRAME_PREVIOUS][i], component[FRAME_NEXT][i]));
          pair.position = {8'(quad_row), 8'(quad_column), 4'(leaf_y + v), 3'((leaf_x + u) / 2)};
          pair.conflict = !(fits(quarter_x[0][0], quarter_y[0][0], quarter_x[0][1], quarter_y[0][1])
                         && fits(quarter_x[1][0], quarter_y[1][0], quarter_x[1][1], quarter_y[1][1]));
          pair.leaf_size = size;

          if (pairs == error_pair)
            pair.data[0] = !pair.data[0];
          if (pair.conflict)
            conflicts++;
          for (int frame = 0; frame < 2; frame++)
            for (int pixel = 0; pixel < 2; pixel++)
              if (clamped[frame][pixel])
                clamped_pixels++;
          pairs++;
          result.push_back(pair);
        end
      end
    endfunction

    // The 128 pairs of one top quad, in output order
    function void quad(grid_t grid, settings_t settings, int quad_row, int quad_column, ref pair_t result[$]);
      int threshold0;
      int threshold1;
      threshold0 = int'(settings.threshold0);
      threshold1 = int'(settings.threshold1);

      if (!splits(grid, 0, 0, 4, threshold0)) begin
        leaf(grid, settings, quad_row, quad_column, 0, 0, 16, result);
        return;
      end

      split_quads++;
      for (int quarter = 0; quarter < 4; quarter++) begin
        int origin_x;
        int origin_y;
        origin_x = 8 * (quarter % 2);
        origin_y = 8 * (quarter / 2);
        if (!splits(grid, origin_y / 4, origin_x / 4, 2, threshold1)) begin
          leaf(grid, settings, quad_row, quad_column, origin_x, origin_y, 8, result);
        end else begin
          for (int part = 0; part < 4; part++)
            leaf(grid, settings, quad_row, quad_column,
                 origin_x + 4 * (part % 2), origin_y + 4 * (part / 2), 4, result);
        end
      end
    endfunction

  endclass

endpackage
