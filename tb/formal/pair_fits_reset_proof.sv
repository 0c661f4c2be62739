// Interpolator with an unreset pair_fits, against the frozen interpolator
module pair_fits_reset_proof (
  input logic             clock,
  input logic             reset_n,
  input logic             leaf_valid,
  input logic [1:0]       leaf_size,
  input logic [1:0]       leaf_origin_x,
  input logic [1:0]       leaf_origin_y,
  input logic             leaf_last,
  input logic             leaf_tag,
  input logic [7:0]       leaf_quad_column,
  input logic [7:0]       leaf_quad_row,
  input logic             leaf_row_end,
  input logic [3:0][22:0] leaf_start0,
  input logic [3:0][22:0] leaf_start1,
  input logic [3:0][22:0] leaf_slope,
  input logic [3:0][22:0] leaf_row_step0,
  input logic [3:0][22:0] leaf_row_step1,
  input logic [3:0][22:0] leaf_slope_step,
  input logic [3:0]       slot_full_prev,
  input logic [3:0]       slot_full_next,
  input logic             pair_left
);

  // Frozen and mutated interpolators on the same inputs
  interpolator u_frozen (
    .clock            (clock),
    .reset_n          (reset_n),
    .leaf_valid       (leaf_valid),
    .leaf_size        (leaf_size),
    .leaf_origin_x    (leaf_origin_x),
    .leaf_origin_y    (leaf_origin_y),
    .leaf_last        (leaf_last),
    .leaf_tag         (leaf_tag),
    .leaf_quad_column (leaf_quad_column),
    .leaf_quad_row    (leaf_quad_row),
    .leaf_row_end     (leaf_row_end),
    .leaf_start0      (leaf_start0),
    .leaf_start1      (leaf_start1),
    .leaf_slope       (leaf_slope),
    .leaf_row_step0   (leaf_row_step0),
    .leaf_row_step1   (leaf_row_step1),
    .leaf_slope_step  (leaf_slope_step),
    .slot_full_prev   (slot_full_prev),
    .slot_full_next   (slot_full_next),
    .pair_left        (pair_left)
  );

  interpolator_mutant u_mutant (
    .clock            (clock),
    .reset_n          (reset_n),
    .leaf_valid       (leaf_valid),
    .leaf_size        (leaf_size),
    .leaf_origin_x    (leaf_origin_x),
    .leaf_origin_y    (leaf_origin_y),
    .leaf_last        (leaf_last),
    .leaf_tag         (leaf_tag),
    .leaf_quad_column (leaf_quad_column),
    .leaf_quad_row    (leaf_quad_row),
    .leaf_row_end     (leaf_row_end),
    .leaf_start0      (leaf_start0),
    .leaf_start1      (leaf_start1),
    .leaf_slope       (leaf_slope),
    .leaf_row_step0   (leaf_row_step0),
    .leaf_row_step1   (leaf_row_step1),
    .leaf_slope_step  (leaf_slope_step),
    .slot_full_prev   (slot_full_prev),
    .slot_full_next   (slot_full_next),
    .pair_left        (pair_left)
  );

  // Checks from the first reset
  logic reset_seen;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Outputs
  always_comb begin
    if (reset_seen) begin
      assert (u_mutant.leaf_take == u_frozen.leaf_take);
      assert (u_mutant.slot_release == u_frozen.slot_release);
      assert (u_mutant.quad_done == u_frozen.quad_done);
      assert (u_mutant.quad_done_tag == u_frozen.quad_done_tag);
      assert (u_mutant.tag_in_flight == u_frozen.tag_in_flight);
      assert (u_mutant.busy == u_frozen.busy);
      assert (u_mutant.issue_valid == u_frozen.issue_valid);
      assert (u_mutant.issue_pair_done == u_frozen.issue_pair_done);
      assert (u_mutant.issue_second == u_frozen.issue_second);
      assert (u_mutant.issue_tag == u_frozen.issue_tag);
      assert (u_mutant.issue_position == u_frozen.issue_position);
      assert (u_mutant.issue_prev_row == u_frozen.issue_prev_row);
      assert (u_mutant.issue_prev_word == u_frozen.issue_prev_word);
      assert (u_mutant.issue_prev_luma0_column == u_frozen.issue_prev_luma0_column);
      assert (u_mutant.issue_prev_fx0 == u_frozen.issue_prev_fx0);
      assert (u_mutant.issue_prev_fy0 == u_frozen.issue_prev_fy0);
      assert (u_mutant.issue_prev_luma1_column == u_frozen.issue_prev_luma1_column);
      assert (u_mutant.issue_prev_fx1 == u_frozen.issue_prev_fx1);
      assert (u_mutant.issue_prev_fy1 == u_frozen.issue_prev_fy1);
      assert (u_mutant.issue_prev_chroma_fx == u_frozen.issue_prev_chroma_fx);
      assert (u_mutant.issue_next_row == u_frozen.issue_next_row);
      assert (u_mutant.issue_next_word == u_frozen.issue_next_word);
      assert (u_mutant.issue_next_luma0_column == u_frozen.issue_next_luma0_column);
      assert (u_mutant.issue_next_fx0 == u_frozen.issue_next_fx0);
      assert (u_mutant.issue_next_fy0 == u_frozen.issue_next_fy0);
      assert (u_mutant.issue_next_luma1_column == u_frozen.issue_next_luma1_column);
      assert (u_mutant.issue_next_fx1 == u_frozen.issue_next_fx1);
      assert (u_mutant.issue_next_fy1 == u_frozen.issue_next_fy1);
      assert (u_mutant.issue_next_chroma_fx == u_frozen.issue_next_chroma_fx);
    end
  end

  // Invariant that makes the comparison inductive: every register but pair_fits is
  // equal, and pair_fits is equal while the pair register holds a pair
  always_comb begin
    if (reset_seen) begin
      assert (!u_frozen.pair_valid || u_mutant.pair_fits == u_frozen.pair_fits);
      assert (u_mutant.step_valid == u_frozen.step_valid);
      assert (u_mutant.step_size == u_frozen.step_size);
      assert (u_mutant.step_origin_x == u_frozen.step_origin_x);
      assert (u_mutant.step_origin_y == u_frozen.step_origin_y);
      assert (u_mutant.step_leaf_last == u_frozen.step_leaf_last);
      assert (u_mutant.step_tag == u_frozen.step_tag);
      assert (u_mutant.step_quad_column == u_frozen.step_quad_column);
      assert (u_mutant.step_quad_row == u_frozen.step_quad_row);
      assert (u_mutant.step_row_end == u_frozen.step_row_end);
      assert (u_mutant.step_pair == u_frozen.step_pair);
      assert (u_mutant.step_row == u_frozen.step_row);
      assert (u_mutant.step_row_done == u_frozen.step_row_done);
      assert (u_mutant.step_leaf_done == u_frozen.step_leaf_done);
      assert (u_mutant.pair_valid == u_frozen.pair_valid);
      assert (u_mutant.pair_strips_ok == u_frozen.pair_strips_ok);
      assert (u_mutant.pair_last == u_frozen.pair_last);
      assert (u_mutant.pair_tag == u_frozen.pair_tag);
      assert (u_mutant.pair_quad_column == u_frozen.pair_quad_column);
      assert (u_mutant.pair_row_end == u_frozen.pair_row_end);
      assert (u_mutant.pair_position == u_frozen.pair_position);
      assert (u_mutant.pair_prev == u_frozen.pair_prev);
      assert (u_mutant.pair_next == u_frozen.pair_next);
      assert (u_mutant.second_pending == u_frozen.second_pending);
      assert (u_mutant.issue_prev == u_frozen.issue_prev);
      assert (u_mutant.issue_next == u_frozen.issue_next);
      assert (u_mutant.u_strip_slots.full_prev == u_frozen.u_strip_slots.full_prev);
      assert (u_mutant.u_strip_slots.full_next == u_frozen.u_strip_slots.full_next);
      assert (u_mutant.u_strip_slots.slot_wait == u_frozen.u_strip_slots.slot_wait);
      assert (u_mutant.u_strip_slots.release_delay0 == u_frozen.u_strip_slots.release_delay0);
      assert (u_mutant.u_strip_slots.release_delay1 == u_frozen.u_strip_slots.release_delay1);
      assert (u_mutant.u_pair_credits.credits == u_frozen.u_pair_credits.credits);
      assert (u_mutant.u_pair_credits.issued_count == u_frozen.u_pair_credits.issued_count);
      assert (u_mutant.u_pair_credits.left_count == u_frozen.u_pair_credits.left_count);
      assert (u_mutant.u_pair_credits.tag_last == u_frozen.u_pair_credits.tag_last);
    end
  end

  for (genvar set = 0; set < 4; set++) begin : g_stepper_check
    always_comb begin
      if (reset_seen) begin
        assert (u_mutant.g_stepper[set].u_stepper.leaf_row_step0 == u_frozen.g_stepper[set].u_stepper.leaf_row_step0);
        assert (u_mutant.g_stepper[set].u_stepper.leaf_row_step1 == u_frozen.g_stepper[set].u_stepper.leaf_row_step1);
        assert (u_mutant.g_stepper[set].u_stepper.leaf_slope_step == u_frozen.g_stepper[set].u_stepper.leaf_slope_step);
        assert (u_mutant.g_stepper[set].u_stepper.row_start0 == u_frozen.g_stepper[set].u_stepper.row_start0);
        assert (u_mutant.g_stepper[set].u_stepper.row_start1 == u_frozen.g_stepper[set].u_stepper.row_start1);
        assert (u_mutant.g_stepper[set].u_stepper.row_slope == u_frozen.g_stepper[set].u_stepper.row_slope);
        assert (u_mutant.g_stepper[set].u_stepper.value0 == u_frozen.g_stepper[set].u_stepper.value0);
        assert (u_mutant.g_stepper[set].u_stepper.value1 == u_frozen.g_stepper[set].u_stepper.value1);
      end
    end
  end

endmodule
