// Output FIFO and pixel link. A pair's position is written into its FIFO
// entry when the pair's last read leaves the issue register, and the
// blended pixel word follows into the same entry about eight cycles later,
// so positions need no delay line. The interpolator's credits cover every
// pair from issue to the link, so an entry is always free at issue.
module pixel_output (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        issue_valid,
  input  logic        issue_pair_done,
  input  logic [22:0] issue_position,
  input  logic        blend_valid,
  input  logic [31:0] blend_data,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [31:0] pix_data,
  output logic [22:0] pix_pos,
  output logic        pair_left,
  output logic        busy
);

  localparam int OUTPUT_FIFO_DEPTH = 16;
  localparam int POINTER_WIDTH = $clog2(OUTPUT_FIFO_DEPTH) + 1;

  logic [OUTPUT_FIFO_DEPTH-1:0][22:0] position_entry;
  logic [OUTPUT_FIFO_DEPTH-1:0][31:0] data_entry;
  logic [POINTER_WIDTH-1:0]           reserve_pointer;
  logic [POINTER_WIDTH-1:0]           data_pointer;
  logic [POINTER_WIDTH-1:0]           read_pointer;
  logic                               reserve;
  logic                               data_ready;
  logic                               load;

  // Entry reserved by the pair's last read
  assign reserve = issue_valid & issue_pair_done;

  always_ff @(posedge clock) begin
    if (reserve) begin
      position_entry[reserve_pointer[POINTER_WIDTH-2:0]] <= issue_position;
    end
    if (blend_valid) begin
      data_entry[data_pointer[POINTER_WIDTH-2:0]] <= blend_data;
    end
  end

  // Link register
  // The link register loads when it is empty or its pair is being taken.
  // pix_ready only selects between holding and loading, so its path from
  // the pin stays short.
  assign data_ready = data_pointer != read_pointer;
  assign load = data_ready & (~pix_valid | pix_ready);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reserve_pointer <= '0;
      data_pointer <= '0;
      read_pointer <= '0;
      pix_valid <= 1'b0;
      pix_data <= '0;
      pix_pos <= '0;
      pair_left <= 1'b0;
    end else begin
      if (reserve) begin
        reserve_pointer <= reserve_pointer + 1'b1;
        assert (reserve_pointer - read_pointer < POINTER_WIDTH'(OUTPUT_FIFO_DEPTH))
          else $error("pair issued without a free output entry");
      end
      if (blend_valid) begin
        data_pointer <= data_pointer + 1'b1;
        assert (data_pointer != reserve_pointer)
          else $error("pixel word without a reserved entry");
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
        pix_data <= data_entry[read_pointer[POINTER_WIDTH-2:0]];
        pix_pos <= position_entry[read_pointer[POINTER_WIDTH-2:0]];
      end
      pix_valid <= load | (pix_valid & ~pix_ready);
      pair_left <= pix_valid & pix_ready;
    end
  end

  // Pairs reserved or on the link
  assign busy = (reserve_pointer != read_pointer) | pix_valid;

endmodule
