// Strip slot bookkeeping of the interpolator. A quad may issue once both
// fill units hold its three live strips, and when its last pair issues, its
// finished slots go to a wait state and are released to the fill units two
// cycles later, when the last read has reached the banks. A slot leaves the
// wait state once both fill units show it empty.
module strip_slots (
  input  logic       clock,
  input  logic       reset_n,
  input  logic [3:0] slot_full_prev,
  input  logic [3:0] slot_full_next,
  input  logic [1:0] step_quad_column,
  input  logic [1:0] pair_quad_column,
  input  logic       pair_valid,
  input  logic       pair_last,
  input  logic       pair_row_end,
  input  logic       advance,
  output logic       step_strips_ok,
  output logic       pair_strips_ready,
  output logic [3:0] slot_release,
  output logic       busy
);

  logic [3:0] full_prev;
  logic [3:0] full_next;
  logic [3:0] slot_wait;
  logic [3:0] available;
  logic [3:0] returning;
  logic [3:0] release_delay0;
  logic [3:0] release_delay1;

  // Slots of the strips q-1, q and q+1 of quad column q
  function automatic logic [3:0] live_slots(input logic [1:0] column);
    live_slots = ~(4'b0001 << (column + 2'd2));
  endfunction

  // Slots returned after quad column q, all three after the row's last quad
  function automatic logic [3:0] returned_slots(input logic [1:0] column, input logic row_end);
    if (row_end) begin
      returned_slots = live_slots(column);
    end else begin
      returned_slots = 4'b0001 << (column - 2'd1);
    end
  endfunction

  // Availability
  // A quad that follows the pair register's last pair must not count the
  // slots that this pair is about to return, because their wait bits are set
  // only at the edge where it issues.
  assign available = full_prev & full_next & ~slot_wait;
  assign returning = (pair_valid && pair_last) ? returned_slots(pair_quad_column, pair_row_end) : 4'b0000;
  assign step_strips_ok = &(~live_slots(step_quad_column) | (available & ~returning));
  assign pair_strips_ready = &(~live_slots(pair_quad_column) | available);

  // Wait bits and release
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      full_prev <= '0;
      full_next <= '0;
      slot_wait <= '0;
      release_delay0 <= '0;
      release_delay1 <= '0;
      slot_release <= '0;
    end else begin
      full_prev <= slot_full_prev;
      full_next <= slot_full_next;
      slot_wait <= (advance ? returning : 4'b0000) | (slot_wait & (full_prev | full_next));
      release_delay0 <= advance ? returning : 4'b0000;
      release_delay1 <= release_delay0;
      slot_release <= release_delay1;
    end
  end

  assign busy = (|release_delay0) || (|release_delay1) || (|slot_release);

endmodule
