// Ring side of the memory self-test. The start pin becomes a request only on a rise seen
// after the pin was low since the last reset of either domain, so a reset in mid-run never
// starts another run. The core's result comes as two levels, a pass and a fail, each
// through its own synchronizer, so the done and its fail are taken from one crossing.
module mbist_ring (
  input  logic clock,
  input  logic reset_n,
  input  logic start_reset_n,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail,
  output logic request,
  input  logic core_done_pass,
  input  logic core_done_fail
);

  logic       start_sample;
  logic       sample_valid;
  logic       start_armed;
  logic [1:0] result_synchronized;

  // Start pin
  // A core reset alone also resets the arming and the request, since a request already
  // on its way to the core would otherwise meet a core that armed again after its reset.
  always_ff @(posedge clock or negedge start_reset_n) begin
    if (!start_reset_n) begin
      start_sample <= 1'b0;
      sample_valid <= 1'b0;
      start_armed <= 1'b0;
      request <= 1'b0;
    end else begin
      start_sample <= mbist_start;
      sample_valid <= 1'b1;
      if (sample_valid && !start_sample) begin
        start_armed <= 1'b1;
      end
      request <= start_sample && start_armed;
    end
  end

  // Done and fail pins
  // At most one of the two levels is high, and a core reset lowers it, so whatever the
  // crossing catches of it carries its own result.
  synchronizer #(.WIDTH(2)) u_result_sync (
    .clock        (clock),
    .reset_n      (reset_n),
    .data         ({core_done_fail, core_done_pass}),
    .synchronized (result_synchronized)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= result_synchronized != 2'b00;
      mbist_fail <= result_synchronized[1];
    end
  end

endmodule
