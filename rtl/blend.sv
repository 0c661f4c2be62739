// Temporal blend of the two frames' samples by the pair's phase. We delay
// the pair's bank tag from the issue register to the filters' output and
// select the phase there, one cycle before the products use it.
module blend (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        issue_tag,
  input  logic [5:0]  phase_bank0,
  input  logic [5:0]  phase_bank1,
  input  logic        previous_valid,
  input  logic [7:0]  previous_luma0,
  input  logic [7:0]  previous_luma1,
  input  logic [7:0]  previous_cb,
  input  logic [7:0]  previous_cr,
  input  logic        next_valid,
  input  logic [7:0]  next_luma0,
  input  logic [7:0]  next_luma1,
  input  logic [7:0]  next_cb,
  input  logic [7:0]  next_cr,
  output logic        blend_valid,
  output logic [31:0] blend_data
);

  // Tag delay
  // The filters give a pair 6 edges after its read leaves the issue
  // register. The tag takes 5 of them here and the phase register the 6th.
  localparam int TAG_DELAY = 5;

  logic [TAG_DELAY-1:0] tag_delay;
  logic [5:0]           phase;
  logic [6:0]           phase_complement;

  // The tag is reset so that the phase choice is never unknown, even when
  // both banks hold the same phase.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_delay <= '0;
    end else begin
      tag_delay <= {tag_delay[TAG_DELAY-2:0], issue_tag};
    end
  end

  always_ff @(posedge clock) begin
    if (tag_delay[TAG_DELAY-1]) begin
      phase <= phase_bank1;
      phase_complement <= 7'd64 - {1'b0, phase_bank1};
    end else begin
      phase <= phase_bank0;
      phase_complement <= 7'd64 - {1'b0, phase_bank0};
    end
  end

  // Components in pixel word order {Cr, Y1, Cb, Y0}
  logic [7:0] previous_sample [4];
  logic [7:0] next_sample [4];

  assign previous_sample[0] = previous_luma0;
  assign previous_sample[1] = previous_cb;
  assign previous_sample[2] = previous_luma1;
  assign previous_sample[3] = previous_cr;
  assign next_sample[0] = next_luma0;
  assign next_sample[1] = next_cb;
  assign next_sample[2] = next_luma1;
  assign next_sample[3] = next_cr;

  // Products
  logic             valid_products;
  logic [3:0][13:0] next_product;
  logic [3:0][13:0] previous_product;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_products <= 1'b0;
    end else begin
      valid_products <= previous_valid;
      assert (previous_valid == next_valid)
        else $error("frame filters out of step");
    end
  end

  always_ff @(posedge clock) begin
    if (previous_valid) begin
      for (int c = 0; c < 4; c++) begin
        next_product[c] <= phase * next_sample[c];
        previous_product[c] <= phase_complement * previous_sample[c];
      end
    end
  end

  // Rounded sum
  logic [14:0] sum [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sum[c] = next_product[c] + previous_product[c] + 15'd32;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= valid_products;
    end
  end

  always_ff @(posedge clock) begin
    if (valid_products) begin
      for (int c = 0; c < 4; c++) begin
        blend_data[8 * c +: 8] <= sum[c][13:6];
      end
    end
  end

endmodule
