// Stops the core clock at the main gate while nothing is pending, and starts it again on
// a valid that the block could take or on a settings hand-over. Before the gate closes,
// ports_enabled falls and stays low for DRAIN_CYCLES edges with nothing pending, so the
// registered ready outputs fall and a beat taken at the last ready edge reaches its
// registers and banks on a running clock. After a wake-up the gate opens at the next
// edge and ports_enabled one edge later, two edges after the wake-up flops caught the
// valid, so the registered readies rise two cycles after the gate opens.
module idle_control (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,
  input  logic node_valid,
  input  logic fill_prev_valid,
  input  logic fill_next_valid,
  input  logic node_acceptable,
  input  logic fill_prev_acceptable,
  input  logic fill_next_acceptable,
  input  logic handover_pending,
  input  logic busy,
  output logic gated_clock,
  output logic ports_enabled
);

  // One edge for the readies to fall, one for the last beat to reach the port register,
  // and one for a register stage between it and the banks
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    SLEEP,
    WAKE,
    RUN,
    DRAIN
  } state_type;

  state_type  state;
  logic [1:0] count;
  logic       awake;
  logic       node_valid_seen;
  logic       fill_prev_valid_seen;
  logic       fill_next_valid_seen;
  logic       wake;
  logic       quiet;

  // Wake-up flops, the port registers of the three valids
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      node_valid_seen <= 1'b0;
      fill_prev_valid_seen <= 1'b0;
      fill_next_valid_seen <= 1'b0;
    end else begin
      node_valid_seen <= node_valid;
      fill_prev_valid_seen <= fill_prev_valid;
      fill_next_valid_seen <= fill_next_valid;
    end
  end

  // The acceptable inputs come from gated registers, so they hold still while we sleep
  assign wake = (node_valid_seen & node_acceptable)
              | (fill_prev_valid_seen & fill_prev_acceptable)
              | (fill_next_valid_seen & fill_next_acceptable)
              | handover_pending;
  assign quiet = !wake & !busy;

  // Sleep sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= WAKE;
      count <= 2'd0;
      awake <= 1'b1;
      ports_enabled <= 1'b0;
    end else begin
      case (state)
        SLEEP: begin
          if (wake) begin
            state <= WAKE;
            awake <= 1'b1;
          end
        end
        WAKE: begin
          state <= RUN;
          ports_enabled <= 1'b1;
        end
        RUN: begin
          if (quiet) begin
            state <= DRAIN;
            count <= DRAIN_CYCLES - 2'd1;
            ports_enabled <= 1'b0;
          end
        end
        default: begin
          if (!quiet) begin
            state <= RUN;
            ports_enabled <= 1'b1;
          end else if (count == 2'd0) begin
            state <= SLEEP;
            awake <= 1'b0;
          end else begin
            count <= count - 2'd1;
          end
        end
      endcase
    end
  end

  // Main gate next to the clock pin
  clock_gate u_main_gate (
    .clock       (clock),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

endmodule
