// Shift and hold registers of the settings ring and the ring side of the hand-over. An
// update loads the hold register and, when no hand-over is in progress, also loads the
// transfer register and toggles the request at the same edge. An update during a
// hand-over waits in the hold register until the acknowledge returns, and a later update
// replaces it. The transfer register, the request and the acknowledge synchronizer are
// reset only with both domains, so a ring reset alone lets a hand-over complete.
module settings_ring (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        both_reset_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic [38:0] transfer_data,
  output logic        transfer_request,
  input  logic        transfer_acknowledge
);

  // Defaults of height, width, phase, threshold1, threshold0 and enable
  localparam logic [38:0] DEFAULTS = {8'd68, 8'd120, 6'd32, 8'd8, 8'd16, 1'b0};

  logic [38:0] shift;
  logic [38:0] hold;
  logic        waiting;
  logic        acknowledge_synchronized;
  logic        in_progress;
  logic        start_now;
  logic        start_waiting;

  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clock        (clock),
    .reset_n      (both_reset_n),
    .data         (transfer_acknowledge),
    .synchronized (acknowledge_synchronized)
  );

  assign in_progress = transfer_request ^ acknowledge_synchronized;

  // We also gate a start with the synchronized ring reset. The transfer register ignores
  // that reset, so an update during a ring reset would otherwise hand over the defaults.
  assign start_now = reset_n & ring_update & !in_progress;
  assign start_waiting = waiting & !ring_update & !in_progress;

  // Shift and hold registers, the first flops behind the ring pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shift <= DEFAULTS;
    end else if (ring_shift) begin
      shift <= {ring_in, shift[38:1]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold <= DEFAULTS;
    end else if (ring_update) begin
      hold <= shift;
    end
  end

  assign ring_out = shift[0];

  // Update waiting for the hand-over in progress
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      waiting <= 1'b0;
    end else if (ring_update & in_progress) begin
      waiting <= 1'b1;
    end else if (!in_progress) begin
      waiting <= 1'b0;
    end
  end

  // Transfer register and request
  always_ff @(posedge clock or negedge both_reset_n) begin
    if (!both_reset_n) begin
      transfer_data <= DEFAULTS;
      transfer_request <= 1'b0;
    end else if (start_now) begin
      transfer_data <= shift;
      transfer_request <= !transfer_request;
    end else if (start_waiting) begin
      transfer_data <= hold;
      transfer_request <= !transfer_request;
    end
  end

  // The transfer register must not move while the core may be copying it
  always_ff @(posedge clock) begin
    if (both_reset_n) begin
      assert (!(in_progress & (start_now | start_waiting)))
        else $error("transfer register loaded during a hand-over");
    end
  end

endmodule
