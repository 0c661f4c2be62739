// Clamp, window address and block fit of one frame's pair. Positions come
// in quarter pixels relative to the quad's top left pixel, so the clamp
// bounds are constants and the window word only needs the quad column's two
// low bits.
module pair_address (
  input  logic [8:0] position0_x,
  input  logic [8:0] position0_y,
  input  logic [8:0] position1_x,
  input  logic [8:0] position1_y,
  input  logic [1:0] quad_column,
  output logic [4:0] first_row,
  output logic [4:0] first_word,
  output logic [1:0] luma0_column,
  output logic [1:0] fx0,
  output logic [1:0] fy0,
  output logic [1:0] luma1_column,
  output logic [1:0] fx1,
  output logic [1:0] fy1,
  output logic [1:0] chroma_fx,
  output logic [4:0] second_row,
  output logic [4:0] second_word,
  output logic [1:0] second_luma1_column,
  output logic       fits
);

  localparam logic signed [8:0] X_LOW = -9'sd64;
  localparam logic signed [8:0] X_HIGH = 9'sd119;
  localparam logic signed [8:0] Y_LOW = -9'sd32;
  localparam logic signed [8:0] Y_HIGH = 9'sd91;

  function automatic logic [7:0] clamp(
    input logic [8:0] position,
    input logic signed [8:0] low,
    input logic signed [8:0] high
  );
    if ($signed(position) < low) begin
      clamp = low[7:0];
    end else if ($signed(position) > high) begin
      clamp = high[7:0];
    end else begin
      clamp = position[7:0];
    end
  endfunction

  logic [7:0] x0;
  logic [7:0] y0;
  logic [7:0] x1;
  logic [7:0] y1;
  logic [6:0] column_offset;

  // Clamp
  assign x0 = clamp(position0_x, X_LOW, X_HIGH);
  assign y0 = clamp(position0_y, Y_LOW, Y_HIGH);
  assign x1 = clamp(position1_x, X_LOW, X_HIGH);
  assign y1 = clamp(position1_y, Y_LOW, Y_HIGH);

  // Pixel 0 block and chroma
  // Window row 0 holds quad row 8 rows up, and the window word wraps at 32.
  assign first_row = y0[6:2] + 5'd8;
  assign first_word = {x0[7:6] + quad_column, x0[5:3]};
  assign luma0_column = {1'b0, x0[2]};
  assign fx0 = x0[1:0];
  assign fy0 = y0[1:0];
  assign chroma_fx = x0[2:1];

  // Pixel 1 inside pixel 0's block
  assign column_offset = {x1[7], x1[7:2]} - {x0[7], x0[7:3], 1'b0};
  assign luma1_column = column_offset[1:0];
  assign fx1 = x1[1:0];
  assign fy1 = y1[1:0];
  assign fits = (y1[7:2] == y0[7:2]) && ($signed(column_offset) >= 7'sd0) && ($signed(column_offset) <= 7'sd2);

  // Pixel 1 block of a second read
  assign second_row = y1[6:2] + 5'd8;
  assign second_word = {x1[7:6] + quad_column, x1[5:3]};
  assign second_luma1_column = {1'b0, x1[2]};

endmodule
