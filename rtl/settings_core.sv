// Core side of the settings hand-over, on the ungated core clock
module settings_core (
  input  logic        clock,
  input  logic        both_reset_n,
  input  logic        transfer_request,
  input  logic [38:0] transfer_data,
  output logic        transfer_acknowledge,
  output logic [38:0] pending_settings,
  output logic        handover_pending,
  output logic        handover_landing
);

  // Defaults of height, width, phase, threshold1, threshold0 and enable
  localparam logic [38:0] DEFAULTS = {8'd68, 8'd120, 6'd32, 8'd8, 8'd16, 1'b0};

  logic request_synchronized;
  logic request_landing;
  logic transfer_enable;

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clock        (clock),
    .reset_n      (both_reset_n),
    .data         (transfer_request),
    .synchronized (request_synchronized)
  );

  // The copy lands one cycle after the request leaves the synchronizer, and
  // frame starts stop from that first cycle, so that a frame whose first beat
  // was allowed on the old copy latches it before the new one lands.
  always_ff @(posedge clock or negedge both_reset_n) begin
    if (!both_reset_n) begin
      request_landing <= 1'b0;
    end else begin
      request_landing <= request_synchronized;
    end
  end

  assign handover_pending = request_synchronized ^ transfer_acknowledge;
  assign handover_landing = request_landing ^ transfer_acknowledge;

  // A frame starts only with a nonzero width and height, so settings with either at
  // zero are taken with enable 0
  assign transfer_enable = transfer_data[0] && (transfer_data[30:23] != 8'd0) && (transfer_data[38:31] != 8'd0);

  // The transfer register has been stable since the request toggled, so we copy it
  // without synchronizing its bits
  always_ff @(posedge clock or negedge both_reset_n) begin
    if (!both_reset_n) begin
      pending_settings <= DEFAULTS;
      transfer_acknowledge <= 1'b0;
    end else if (handover_landing) begin
      pending_settings <= {transfer_data[38:1], transfer_enable};
      transfer_acknowledge <= request_landing;
    end
  end

endmodule
