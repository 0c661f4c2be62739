// Steps the pixel pairs of every leaf for both frames and issues their reads.
// The steppers hold the pair after the one in the pair register, and the pair
// register already holds its bank addresses, strip check and conflict flag,
// so the issue decision is a few gates on registers and gates only the
// steppers, the pair register and the issue register. A pair issues against
// a credit for an output FIFO entry, and only once both fill units hold its
// quad's strips.
module interpolator (
  input  logic             clock,
  input  logic             reset_n,

  // Next leaf, with the sets previous x, previous y, next x and next y
  input  logic             leaf_valid,
  output logic             leaf_take,
  input  logic [1:0]       leaf_size,
  input  logic [1:0]       leaf_origin_x,
  input  logic [1:0]       leaf_origin_y,
  input  logic             leaf_last,
  input  logic             leaf_tag,
  input  logic [7:0]       leaf_quad_column,
  input  logic [7:0]       leaf_quad_row,
  input  logic             leaf_row_end,
  input  logic [3:0][22:0] leaf_start0,
  input  logic [3:0][22:0] leaf_start1,
  input  logic [3:0][22:0] leaf_slope,
  input  logic [3:0][22:0] leaf_row_step0,
  input  logic [3:0][22:0] leaf_row_step1,
  input  logic [3:0][22:0] leaf_slope_step,

  // Strips, credits and frame control
  input  logic [3:0]       slot_full_prev,
  input  logic [3:0]       slot_full_next,
  output logic [3:0]       slot_release,
  input  logic             pair_left,
  output logic             quad_done,
  output logic             quad_done_tag,
  output logic [1:0]       tag_in_flight,
  output logic             busy,

  // Issue register
  output logic             issue_valid,
  output logic             issue_pair_done,
  output logic             issue_second,
  output logic             issue_tag,
  output logic [22:0]      issue_position,
  output logic [4:0]       issue_prev_row,
  output logic [4:0]       issue_prev_word,
  output logic [1:0]       issue_prev_luma0_column,
  output logic [1:0]       issue_prev_fx0,
  output logic [1:0]       issue_prev_fy0,
  output logic [1:0]       issue_prev_luma1_column,
  output logic [1:0]       issue_prev_fx1,
  output logic [1:0]       issue_prev_fy1,
  output logic [1:0]       issue_prev_chroma_fx,
  output logic [4:0]       issue_next_row,
  output logic [4:0]       issue_next_word,
  output logic [1:0]       issue_next_luma0_column,
  output logic [1:0]       issue_next_fx0,
  output logic [1:0]       issue_next_fy0,
  output logic [1:0]       issue_next_luma1_column,
  output logic [1:0]       issue_next_fx1,
  output logic [1:0]       issue_next_fy1,
  output logic [1:0]       issue_next_chroma_fx
);

  typedef struct packed {
    logic [4:0] first_row;
    logic [4:0] first_word;
    logic [1:0] luma0_column;
    logic [1:0] fx0;
    logic [1:0] fy0;
    logic [1:0] luma1_column;
    logic [1:0] fx1;
    logic [1:0] fy1;
    logic [1:0] chroma_fx;
    logic [4:0] second_row;
    logic [4:0] second_word;
    logic [1:0] second_luma1_column;
  } frame_fields;

  typedef struct packed {
    logic [4:0] row;
    logic [4:0] word;
    logic [1:0] luma0_column;
    logic [1:0] fx0;
    logic [1:0] fy0;
    logic [1:0] luma1_column;
    logic [1:0] fx1;
    logic [1:0] fy1;
    logic [1:0] chroma_fx;
  } read_fields;

  // Fields of the first or the second read of a pair
  function automatic read_fields read_of(input frame_fields fields, input logic second);
    read_of.row = second ? fields.second_row : fields.first_row;
    read_of.word = second ? fields.second_word : fields.first_word;
    read_of.luma0_column = fields.luma0_column;
    read_of.fx0 = fields.fx0;
    read_of.fy0 = fields.fy0;
    read_of.luma1_column = second ? fields.second_luma1_column : fields.luma1_column;
    read_of.fx1 = fields.fx1;
    read_of.fy1 = fields.fy1;
    read_of.chroma_fx = fields.chroma_fx;
  endfunction

  // Stepper stage
  logic             step_valid;
  logic [1:0]       step_size;
  logic [1:0]       step_origin_x;
  logic [1:0]       step_origin_y;
  logic             step_leaf_last;
  logic             step_tag;
  logic [7:0]       step_quad_column;
  logic [7:0]       step_quad_row;
  logic             step_row_end;
  logic [2:0]       step_pair;
  logic [3:0]       step_row;
  logic [2:0]       last_pair;
  logic [3:0]       last_row;
  logic             step_row_done;
  logic             step_leaf_done;
  logic             step_advance;
  logic             step_load;
  logic [3:0][22:0] value0;
  logic [3:0][22:0] value1;

  // Pair register
  logic             pair_valid;
  logic             pair_fits;
  logic             pair_strips_ok;
  logic             pair_last;
  logic             pair_tag;
  logic [1:0]       pair_quad_column;
  logic             pair_row_end;
  logic [22:0]      pair_position;
  frame_fields      pair_prev;
  frame_fields      pair_next;
  frame_fields      new_prev;
  frame_fields      new_next;
  logic             new_prev_fits;
  logic             new_next_fits;
  logic             second_pending;
  read_fields       issue_prev;
  read_fields       issue_next;

  // Issue decision
  logic             credit_ok;
  logic             read;
  logic             advance;
  logic             pair_accept;

  // Strips and credits
  logic             step_strips_ok;
  logic             pair_strips_ready;
  logic             slots_busy;
  logic             credits_busy;

  // Last pair of a row and last row of the leaf, for sizes 16, 8 and 4
  always_comb begin
    case (step_size)
      2'd0: begin
        last_pair = 3'd7;
        last_row = 4'd15;
      end
      2'd1: begin
        last_pair = 3'd3;
        last_row = 4'd7;
      end
      default: begin
        last_pair = 3'd1;
        last_row = 4'd3;
      end
    endcase
  end

  // Issue decision
  // This is the loop that must close in one cycle. Its inputs come straight
  // from registers, and the result only enables the steppers, the pair
  // register and the issue register.
  assign read = pair_valid && pair_strips_ok && (second_pending || credit_ok);
  assign advance = read && (pair_fits || second_pending);
  assign pair_accept = !pair_valid || advance;
  assign step_advance = step_valid && pair_accept;
  assign step_load = leaf_valid && (!step_valid || (step_advance && step_leaf_done));
  assign leaf_take = step_load;

  // Steppers
  for (genvar set = 0; set < 4; set++) begin : g_stepper
    lane_stepper u_stepper (
      .clock      (clock),
      .reset_n    (reset_n),
      .enable     (step_advance || step_load),
      .load       (step_load),
      .next_row   (step_row_done),
      .start0     (leaf_start0[set]),
      .start1     (leaf_start1[set]),
      .slope      (leaf_slope[set]),
      .row_step0  (leaf_row_step0[set]),
      .row_step1  (leaf_row_step1[set]),
      .slope_step (leaf_slope_step[set]),
      .value0     (value0[set]),
      .value1     (value1[set])
    );
  end

  // Stepper stage state
  // The row and leaf end flags are registers, so the adders' operand
  // selects in the steppers do not wait on a decode of the counters.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
      step_size <= '0;
      step_origin_x <= '0;
      step_origin_y <= '0;
      step_leaf_last <= 1'b0;
      step_tag <= 1'b0;
      step_quad_column <= '0;
      step_quad_row <= '0;
      step_row_end <= 1'b0;
      step_pair <= '0;
      step_row <= '0;
      step_row_done <= 1'b0;
      step_leaf_done <= 1'b0;
    end else if (step_load) begin
      step_valid <= 1'b1;
      step_size <= leaf_size;
      step_origin_x <= leaf_origin_x;
      step_origin_y <= leaf_origin_y;
      step_leaf_last <= leaf_last;
      step_tag <= leaf_tag;
      step_quad_column <= leaf_quad_column;
      step_quad_row <= leaf_quad_row;
      step_row_end <= leaf_row_end;
      step_pair <= '0;
      step_row <= '0;
      step_row_done <= 1'b0;
      step_leaf_done <= 1'b0;
    end else if (step_advance) begin
      if (step_leaf_done) begin
        step_valid <= 1'b0;
      end
      if (step_row_done) begin
        step_pair <= '0;
        step_row <= step_row + 4'd1;
        step_row_done <= 1'b0;
        step_leaf_done <= 1'b0;
      end else begin
        step_pair <= step_pair + 3'd1;
        step_row_done <= step_pair + 3'd1 == last_pair;
        step_leaf_done <= (step_pair + 3'd1 == last_pair) && (step_row == last_row);
      end
    end
  end

  // Addresses of the stepped pair
  pair_address u_prev_address (
    .position0_x         (value0[0][22:14]),
    .position0_y         (value0[1][22:14]),
    .position1_x         (value1[0][22:14]),
    .position1_y         (value1[1][22:14]),
    .quad_column         (step_quad_column[1:0]),
    .first_row           (new_prev.first_row),
    .first_word          (new_prev.first_word),
    .luma0_column        (new_prev.luma0_column),
    .fx0                 (new_prev.fx0),
    .fy0                 (new_prev.fy0),
    .luma1_column        (new_prev.luma1_column),
    .fx1                 (new_prev.fx1),
    .fy1                 (new_prev.fy1),
    .chroma_fx           (new_prev.chroma_fx),
    .second_row          (new_prev.second_row),
    .second_word         (new_prev.second_word),
    .second_luma1_column (new_prev.second_luma1_column),
    .fits                (new_prev_fits)
  );

  pair_address u_next_address (
    .position0_x         (value0[2][22:14]),
    .position0_y         (value0[3][22:14]),
    .position1_x         (value1[2][22:14]),
    .position1_y         (value1[3][22:14]),
    .quad_column         (step_quad_column[1:0]),
    .first_row           (new_next.first_row),
    .first_word          (new_next.first_word),
    .luma0_column        (new_next.luma0_column),
    .fx0                 (new_next.fx0),
    .fy0                 (new_next.fy0),
    .luma1_column        (new_next.luma1_column),
    .fx1                 (new_next.fx1),
    .fy1                 (new_next.fy1),
    .chroma_fx           (new_next.chroma_fx),
    .second_row          (new_next.second_row),
    .second_word         (new_next.second_word),
    .second_luma1_column (new_next.second_luma1_column),
    .fits                (new_next_fits)
  );

  // Strips and credits
  strip_slots u_strip_slots (
    .clock             (clock),
    .reset_n           (reset_n),
    .slot_full_prev    (slot_full_prev),
    .slot_full_next    (slot_full_next),
    .step_quad_column  (step_quad_column[1:0]),
    .pair_quad_column  (pair_quad_column),
    .pair_valid        (pair_valid),
    .pair_last         (pair_last),
    .pair_row_end      (pair_row_end),
    .advance           (advance),
    .step_strips_ok    (step_strips_ok),
    .pair_strips_ready (pair_strips_ready),
    .slot_release      (slot_release),
    .busy              (slots_busy)
  );

  pair_credits u_pair_credits (
    .clock         (clock),
    .reset_n       (reset_n),
    .first_read    (read && !second_pending),
    .advance       (advance),
    .pair_tag      (pair_tag),
    .pair_left     (pair_left),
    .credit_ok     (credit_ok),
    .tag_in_flight (tag_in_flight),
    .busy          (credits_busy)
  );

  // Pair register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      pair_fits <= 1'b0;
      pair_strips_ok <= 1'b0;
      pair_last <= 1'b0;
      pair_tag <= 1'b0;
      pair_quad_column <= '0;
      pair_row_end <= 1'b0;
      pair_position <= '0;
      pair_prev <= '0;
      pair_next <= '0;
    end else if (step_advance) begin
      pair_valid <= 1'b1;
      pair_fits <= new_prev_fits && new_next_fits;
      pair_strips_ok <= step_strips_ok;
      pair_last <= step_leaf_last && step_leaf_done;
      pair_tag <= step_tag;
      pair_quad_column <= step_quad_column[1:0];
      pair_row_end <= step_row_end;
      pair_position <= {step_quad_row, step_quad_column, {step_origin_y, 2'b00} + step_row, {step_origin_x, 1'b0} + step_pair};
      pair_prev <= new_prev;
      pair_next <= new_next;
    end else begin
      pair_strips_ok <= pair_strips_ready;
      if (advance) begin
        pair_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_pending <= 1'b0;
    end else if (read) begin
      second_pending <= !second_pending && !pair_fits;
    end
  end

  // Issue register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_pair_done <= 1'b0;
    end else begin
      issue_valid <= read;
      issue_pair_done <= advance;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_second <= 1'b0;
      issue_tag <= 1'b0;
      issue_position <= '0;
      issue_prev <= '0;
      issue_next <= '0;
    end else if (read) begin
      issue_second <= second_pending;
      issue_tag <= pair_tag;
      issue_position <= pair_position;
      issue_prev <= read_of(pair_prev, second_pending);
      issue_next <= read_of(pair_next, second_pending);
    end
  end

  assign issue_prev_row = issue_prev.row;
  assign issue_prev_word = issue_prev.word;
  assign issue_prev_luma0_column = issue_prev.luma0_column;
  assign issue_prev_fx0 = issue_prev.fx0;
  assign issue_prev_fy0 = issue_prev.fy0;
  assign issue_prev_luma1_column = issue_prev.luma1_column;
  assign issue_prev_fx1 = issue_prev.fx1;
  assign issue_prev_fy1 = issue_prev.fy1;
  assign issue_prev_chroma_fx = issue_prev.chroma_fx;
  assign issue_next_row = issue_next.row;
  assign issue_next_word = issue_next.word;
  assign issue_next_luma0_column = issue_next.luma0_column;
  assign issue_next_fx0 = issue_next.fx0;
  assign issue_next_fy0 = issue_next.fy0;
  assign issue_next_luma1_column = issue_next.luma1_column;
  assign issue_next_fx1 = issue_next.fx1;
  assign issue_next_fy1 = issue_next.fy1;
  assign issue_next_chroma_fx = issue_next.chroma_fx;

  // Quad done
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quad_done <= 1'b0;
      quad_done_tag <= 1'b0;
    end else begin
      quad_done <= advance && pair_last;
      quad_done_tag <= pair_tag;
    end
  end

  assign busy = step_valid || pair_valid || issue_valid || credits_busy || slots_busy;

endmodule
