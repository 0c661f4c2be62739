// Settings ring with an unreset acknowledge synchronizer output, against the frozen ring
module acknowledge_reset_proof (
  input logic clk_ring,
  input logic rst_core_n,
  input logic rst_ring_n,
  input logic ring_in,
  input logic ring_shift,
  input logic ring_update,
  input logic transfer_acknowledge
);

  logic        both_reset_raw_n;
  logic        ring_reset_n;
  logic        both_ring_reset_n;
  logic        frozen_ring_out;
  logic [38:0] frozen_transfer_data;
  logic        frozen_transfer_request;
  logic        mutant_ring_out;
  logic [38:0] mutant_transfer_data;
  logic        mutant_transfer_request;
  logic        reset_seen;

  // Ring-side resets as the top level makes them, in operation
  assign both_reset_raw_n = rst_core_n | rst_ring_n;

  reset_synchronizer u_reset_ring (
    .clock                (clk_ring),
    .reset_n              (rst_ring_n),
    .test_mode            (1'b0),
    .synchronized_reset_n (ring_reset_n)
  );

  reset_synchronizer u_reset_both_ring (
    .clock                (clk_ring),
    .reset_n              (both_reset_raw_n),
    .test_mode            (1'b0),
    .synchronized_reset_n (both_ring_reset_n)
  );

  // Frozen and mutated rings on the same inputs
  settings_ring u_frozen (
    .clock                (clk_ring),
    .reset_n              (ring_reset_n),
    .both_reset_n         (both_ring_reset_n),
    .ring_in              (ring_in),
    .ring_shift           (ring_shift),
    .ring_update          (ring_update),
    .ring_out             (frozen_ring_out),
    .transfer_data        (frozen_transfer_data),
    .transfer_request     (frozen_transfer_request),
    .transfer_acknowledge (transfer_acknowledge)
  );

  settings_ring_mutant u_mutant (
    .clock                (clk_ring),
    .reset_n              (ring_reset_n),
    .both_reset_n         (both_ring_reset_n),
    .ring_in              (ring_in),
    .ring_shift           (ring_shift),
    .ring_update          (ring_update),
    .ring_out             (mutant_ring_out),
    .transfer_data        (mutant_transfer_data),
    .transfer_request     (mutant_transfer_request),
    .transfer_acknowledge (transfer_acknowledge)
  );

  // Outputs compared from the first time both resets are asserted
  always_ff @(posedge clk_ring or negedge both_reset_raw_n) begin
    if (!both_reset_raw_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (mutant_ring_out == frozen_ring_out);
      assert (mutant_transfer_data == frozen_transfer_data);
      assert (mutant_transfer_request == frozen_transfer_request);
    end
  end

endmodule
