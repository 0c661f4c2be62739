// Asynchronous assertion, synchronous two-stage release
module reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic synchronized_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan drives the reset from the pin so that the flops it resets stay controllable
  assign synchronized_reset_n = test_mode ? reset_n : stage2;

endmodule
