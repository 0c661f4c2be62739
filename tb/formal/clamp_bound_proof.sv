// Mutant 15 of the release 2.2 draw: pixel 1's x clamp of u_prev_address
// compares against 118 instead of 119 and still clamps to 119, which gives
// the same position, so every output of the two copies must agree.
module clamp_bound_proof (
  input logic [8:0] position0_x,
  input logic [8:0] position0_y,
  input logic [8:0] position1_x,
  input logic [8:0] position1_y,
  input logic [1:0] quad_column
);

  logic [47:0] frozen_outputs;
  logic [47:0] mutant_outputs;

  pair_address u_frozen (
    .position0_x         (position0_x),
    .position0_y         (position0_y),
    .position1_x         (position1_x),
    .position1_y         (position1_y),
    .quad_column         (quad_column),
    .first_row           (frozen_outputs[4:0]),
    .first_word          (frozen_outputs[9:5]),
    .luma0_column        (frozen_outputs[11:10]),
    .fx0                 (frozen_outputs[13:12]),
    .fy0                 (frozen_outputs[15:14]),
    .luma1_column        (frozen_outputs[17:16]),
    .fx1                 (frozen_outputs[19:18]),
    .fy1                 (frozen_outputs[21:20]),
    .chroma_fx           (frozen_outputs[23:22]),
    .second_row          (frozen_outputs[28:24]),
    .second_word         (frozen_outputs[33:29]),
    .second_luma1_column (frozen_outputs[35:34]),
    .fits                (frozen_outputs[36])
  );

  pair_address_mutant u_mutant (
    .position0_x         (position0_x),
    .position0_y         (position0_y),
    .position1_x         (position1_x),
    .position1_y         (position1_y),
    .quad_column         (quad_column),
    .first_row           (mutant_outputs[4:0]),
    .first_word          (mutant_outputs[9:5]),
    .luma0_column        (mutant_outputs[11:10]),
    .fx0                 (mutant_outputs[13:12]),
    .fy0                 (mutant_outputs[15:14]),
    .luma1_column        (mutant_outputs[17:16]),
    .fx1                 (mutant_outputs[19:18]),
    .fy1                 (mutant_outputs[21:20]),
    .chroma_fx           (mutant_outputs[23:22]),
    .second_row          (mutant_outputs[28:24]),
    .second_word         (mutant_outputs[33:29]),
    .second_luma1_column (mutant_outputs[35:34]),
    .fits                (mutant_outputs[36])
  );

  assign frozen_outputs[47:37] = '0;
  assign mutant_outputs[47:37] = '0;

  always_comb begin
    assert (mutant_outputs == frozen_outputs);
  end

endmodule
