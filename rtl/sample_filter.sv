// Quarter-pel bilinear filter of one frame. It takes the 2x2 block of words
// that a read returns, picks each pixel's luma columns and the block's
// chroma, and weighs the taps first across and then down, so the result
// equals (sum of weight x tap + 8) >> 4 without an intermediate rounding.
// The first read of a conflicting pair gives pixel 0 and chroma, the second
// read pixel 1, and the merged pair leaves with the second.
module sample_filter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        issue_valid,
  input  logic        issue_pair_done,
  input  logic        issue_second,
  input  logic [1:0]  issue_luma0_column,
  input  logic [1:0]  issue_fx0,
  input  logic [1:0]  issue_fy0,
  input  logic [1:0]  issue_luma1_column,
  input  logic [1:0]  issue_fx1,
  input  logic [1:0]  issue_fy1,
  input  logic [1:0]  issue_chroma_fx,
  input  logic [31:0] tap_top_left,
  input  logic [31:0] tap_top_right,
  input  logic [31:0] tap_bottom_left,
  input  logic [31:0] tap_bottom_right,
  output logic        sample_valid,
  output logic [7:0]  sample_luma0,
  output logic [7:0]  sample_luma1,
  output logic [7:0]  sample_cb,
  output logic [7:0]  sample_cr
);

  // A weighted pair (4 - f) x a + f x b is written as
  // 2 x (f[1] ? b : a) + a + (f[0] ? b : a), which needs only two
  // multiplexers and one three-input adder. We apply it across the columns
  // and then down the rows.

  typedef struct packed {
    logic       pair_done;
    logic       second;
    logic       luma0_column;
    logic [1:0] fx0;
    logic [1:0] fy0;
    logic [1:0] luma1_column;
    logic [1:0] fx1;
    logic [1:0] fy1;
    logic [1:0] chroma_fx;
  } read_fields;

  // Luma column selects, one-hot over the block's four columns. Left is the
  // pixel's left tap, high and low are the taps that the fraction's high and
  // low bits choose.
  typedef struct packed {
    logic [3:0] left;
    logic [3:0] high;
    logic [3:0] low;
  } column_select;

  function automatic logic [3:0] one_hot(input logic [1:0] index);
    one_hot = 4'b0001 << index;
  endfunction

  function automatic column_select select_columns(input logic [1:0] left, input logic [1:0] fraction);
    select_columns.left = one_hot(left);
    select_columns.high = one_hot(left + {1'b0, fraction[1]});
    select_columns.low = one_hot(left + {1'b0, fraction[0]});
  endfunction

  // Pixel 0 starts in column 0 or 1, so its selects reach column 2 at most
  typedef struct packed {
    logic [1:0] left;
    logic [2:0] high;
    logic [2:0] low;
  } pixel0_select;

  function automatic pixel0_select select_pixel0(input logic left, input logic [1:0] fraction);
    column_select columns;
    columns = select_columns({1'b0, left}, fraction);
    select_pixel0.left = columns.left[1:0];
    select_pixel0.high = columns.high[2:0];
    select_pixel0.low = columns.low[2:0];
  endfunction

  function automatic logic [7:0] pick(input logic [3:0][7:0] columns, input logic [3:0] select);
    pick = 8'd0;
    for (int k = 0; k < 4; k++) begin
      pick = pick | (columns[k] & {8{select[k]}});
    end
  endfunction

  // Result x4
  function automatic logic [9:0] weigh_across(
    input logic [7:0] left,
    input logic [7:0] high,
    input logic [7:0] low
  );
    weigh_across = {1'b0, high, 1'b0} + {2'b00, left} + {2'b00, low};
  endfunction

  // Rounds the x16 sum back to a sample
  function automatic logic [7:0] weigh_down(
    input logic [9:0] top,
    input logic [9:0] bottom,
    input logic [1:0] fraction
  );
    logic [9:0]  high;
    logic [9:0]  low;
    logic [11:0] sum;
    high = fraction[1] ? bottom : top;
    low = fraction[0] ? bottom : top;
    sum = {1'b0, high, 1'b0} + {2'b00, top} + {2'b00, low} + 12'd8;
    weigh_down = sum[11:4];
  endfunction

  // Read fields, delayed to meet the taps
  read_fields issue_fields;
  read_fields fields_address;
  read_fields fields_data;
  read_fields fields_tap;
  logic [3:0] valid_delay;

  assign issue_fields.pair_done = issue_pair_done;
  assign issue_fields.second = issue_second;
  assign issue_fields.luma0_column = issue_luma0_column[0];
  assign issue_fields.fx0 = issue_fx0;
  assign issue_fields.fy0 = issue_fy0;
  assign issue_fields.luma1_column = issue_luma1_column;
  assign issue_fields.fx1 = issue_fx1;
  assign issue_fields.fy1 = issue_fy1;
  assign issue_fields.chroma_fx = issue_chroma_fx;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_delay <= 4'b0000;
    end else begin
      valid_delay <= {valid_delay[2:0], issue_valid};
    end
  end

  always_ff @(posedge clock) begin
    if (issue_valid) begin
      fields_address <= issue_fields;
    end
    if (valid_delay[0]) begin
      fields_data <= fields_address;
    end
    if (valid_delay[1]) begin
      fields_tap <= fields_data;
    end
  end

  // Filter input register
  // The column selects are decoded on the way in, so the horizontal stage
  // starts from one-hot selects.
  logic [31:0]  top_left;
  logic [31:0]  top_right;
  logic [31:0]  bottom_left;
  logic [31:0]  bottom_right;
  pixel0_select luma0_select;
  column_select luma1_select;
  logic [1:0]   chroma_fx;
  logic [1:0]   fy0_input;
  logic [1:0]   fy1_input;
  logic         pair_done_input;
  logic         second_input;

  always_ff @(posedge clock) begin
    if (valid_delay[2]) begin
      top_left <= tap_top_left;
      top_right <= tap_top_right;
      bottom_left <= tap_bottom_left;
      bottom_right <= tap_bottom_right;
      luma0_select <= select_pixel0(fields_tap.luma0_column, fields_tap.fx0);
      luma1_select <= select_columns(fields_tap.luma1_column, fields_tap.fx1);
      chroma_fx <= fields_tap.chroma_fx;
      fy0_input <= fields_tap.fy0;
      fy1_input <= fields_tap.fy1;
      pair_done_input <= fields_tap.pair_done;
      second_input <= fields_tap.second;
    end
  end

  // Luma columns of the block
  logic [3:0][7:0] top_luma;
  logic [3:0][7:0] bottom_luma;

  assign top_luma = {top_right[23:16], top_right[7:0], top_left[23:16], top_left[7:0]};
  assign bottom_luma = {bottom_right[23:16], bottom_right[7:0], bottom_left[23:16], bottom_left[7:0]};

  logic [3:0] luma0_left;
  logic [3:0] luma0_high;
  logic [3:0] luma0_low;

  assign luma0_left = {2'b00, luma0_select.left};
  assign luma0_high = {1'b0, luma0_select.high};
  assign luma0_low = {1'b0, luma0_select.low};

  // Chroma taps
  logic [7:0] cb_top_high;
  logic [7:0] cb_top_low;
  logic [7:0] cb_bottom_high;
  logic [7:0] cb_bottom_low;
  logic [7:0] cr_top_high;
  logic [7:0] cr_top_low;
  logic [7:0] cr_bottom_high;
  logic [7:0] cr_bottom_low;

  assign cb_top_high = chroma_fx[1] ? top_right[15:8] : top_left[15:8];
  assign cb_top_low = chroma_fx[0] ? top_right[15:8] : top_left[15:8];
  assign cb_bottom_high = chroma_fx[1] ? bottom_right[15:8] : bottom_left[15:8];
  assign cb_bottom_low = chroma_fx[0] ? bottom_right[15:8] : bottom_left[15:8];
  assign cr_top_high = chroma_fx[1] ? top_right[31:24] : top_left[31:24];
  assign cr_top_low = chroma_fx[0] ? top_right[31:24] : top_left[31:24];
  assign cr_bottom_high = chroma_fx[1] ? bottom_right[31:24] : bottom_left[31:24];
  assign cr_bottom_low = chroma_fx[0] ? bottom_right[31:24] : bottom_left[31:24];

  // Horizontal stage
  logic       valid_across;
  logic       pair_done_across;
  logic       second_across;
  logic [1:0] fy0_across;
  logic [1:0] fy1_across;
  logic [9:0] luma0_top;
  logic [9:0] luma0_bottom;
  logic [9:0] luma1_top;
  logic [9:0] luma1_bottom;
  logic [9:0] cb_top;
  logic [9:0] cb_bottom;
  logic [9:0] cr_top;
  logic [9:0] cr_bottom;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_across <= 1'b0;
    end else begin
      valid_across <= valid_delay[3];
    end
  end

  always_ff @(posedge clock) begin
    if (valid_delay[3]) begin
      pair_done_across <= pair_done_input;
      second_across <= second_input;
      fy0_across <= fy0_input;
      fy1_across <= fy1_input;
      luma0_top <= weigh_across(pick(top_luma, luma0_left), pick(top_luma, luma0_high), pick(top_luma, luma0_low));
      luma0_bottom <= weigh_across(pick(bottom_luma, luma0_left), pick(bottom_luma, luma0_high), pick(bottom_luma, luma0_low));
      luma1_top <= weigh_across(pick(top_luma, luma1_select.left), pick(top_luma, luma1_select.high), pick(top_luma, luma1_select.low));
      luma1_bottom <= weigh_across(pick(bottom_luma, luma1_select.left), pick(bottom_luma, luma1_select.high), pick(bottom_luma, luma1_select.low));
      cb_top <= weigh_across(top_left[15:8], cb_top_high, cb_top_low);
      cb_bottom <= weigh_across(bottom_left[15:8], cb_bottom_high, cb_bottom_low);
      cr_top <= weigh_across(top_left[31:24], cr_top_high, cr_top_low);
      cr_bottom <= weigh_across(bottom_left[31:24], cr_bottom_high, cr_bottom_low);
    end
  end

  // Vertical stage and pair merge
  // Pixel 0 and chroma load on every read but the second of a conflicting
  // pair, and pixel 1 on the read that completes the pair, so the registers
  // hold the first read's values until the second arrives.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= valid_across & pair_done_across;
    end
  end

  always_ff @(posedge clock) begin
    if (valid_across && !second_across) begin
      sample_luma0 <= weigh_down(luma0_top, luma0_bottom, fy0_across);
      sample_cb <= weigh_down(cb_top, cb_bottom, fy0_across);
      sample_cr <= weigh_down(cr_top, cr_bottom, fy0_across);
    end
    if (valid_across && pair_done_across) begin
      sample_luma1 <= weigh_down(luma1_top, luma1_bottom, fy1_across);
    end
  end

  // Column ranges of the read interface
  always_ff @(posedge clock) begin
    if (issue_valid && !issue_second) begin
      assert (issue_luma0_column <= 2'd1)
        else $error("pixel 0 luma column %0d outside the block", issue_luma0_column);
    end
    if (issue_valid && issue_pair_done) begin
      assert (issue_luma1_column <= 2'd2)
        else $error("pixel 1 luma column %0d outside the block", issue_luma1_column);
    end
  end

endmodule
