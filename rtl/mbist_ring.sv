// Ring side of the memory self-test. The start pin becomes a request only on a rise seen
// after the pin was low since the ring reset, so a reset in mid-run never starts another
// run. The done from the core is synchronized, and the fail is taken with its rise.
module mbist_ring (
  input  logic clock,
  input  logic reset_n,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail,
  output logic request,
  input  logic core_done,
  input  logic core_fail
);

  logic start_sample;
  logic sample_valid;
  logic start_armed;
  logic done_synchronized;

  // Start pin
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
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
  synchronizer #(.WIDTH(1)) u_done_sync (
    .clock        (clock),
    .reset_n      (reset_n),
    .data         (core_done),
    .synchronized (done_synchronized)
  );

  // The core holds its fail still while its done is high, so the fail is copied
  // unsynchronized at the edge where the synchronized done rises.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= done_synchronized;
      if (!done_synchronized) begin
        mbist_fail <= 1'b0;
      end else if (!mbist_done) begin
        mbist_fail <= core_fail;
      end
    end
  end

endmodule
