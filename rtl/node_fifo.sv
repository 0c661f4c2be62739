// Node vector FIFO with the node link's port registers. Each quad's seven
// beats fill one grid of 25 node registers, and the subdivider reads the
// head grid in place until it releases it. Because node_ready is a register,
// it is computed a cycle ahead and must stay safe whether or not the beat
// offered with the current ready is taken.
module node_fifo #(
  parameter int NODE_FIFO_QUADS = 2
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             ports_enabled,

  // Node link
  input  logic             node_valid,
  output logic             node_ready,
  input  logic [63:0]      node_data,

  // Frame control
  input  logic             frame_at_start,
  input  logic             frame_last_quad,
  input  logic             frame_start_allowed,
  output logic             quad_first_beat,
  output logic             quad_last_beat,
  input  logic             quad_tag,
  input  logic [7:0]       quad_column,
  input  logic [7:0]       quad_row,
  input  logic             quad_row_end,
  output logic             acceptable,

  // Head grid
  output logic             head_valid,
  output logic [24:0][15:0] head_grid,
  output logic             head_tag,
  output logic [7:0]       head_quad_column,
  output logic [7:0]       head_quad_row,
  output logic             head_row_end,
  input  logic             head_release,
  output logic             busy
);

  localparam int POINTER_WIDTH = (NODE_FIFO_QUADS > 1) ? $clog2(NODE_FIFO_QUADS) : 1;
  localparam int BEAT_CAPACITY = 7 * NODE_FIFO_QUADS;
  localparam logic [POINTER_WIDTH-1:0] LAST_GRID = POINTER_WIDTH'(NODE_FIFO_QUADS - 1);

  typedef struct packed {
    logic       tag;
    logic [7:0] quad_column;
    logic [7:0] quad_row;
    logic       row_end;
  } quad_fields;

  logic                     beat_valid;
  logic [63:0]              beat_data;
  logic [2:0]               beat_index;
  logic [POINTER_WIDTH-1:0] write_grid;
  logic [POINTER_WIDTH-1:0] read_grid;
  logic [4:0]               beats_held;
  logic [2:0]               grids_complete;
  logic [24:0][15:0]        grid [NODE_FIFO_QUADS];
  quad_fields               fields [NODE_FIFO_QUADS];
  logic [2:0]               index_after;
  logic                     start_after;
  logic                     end_after;
  logic                     could_start;
  logic                     room;

  // Port registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= node_valid && node_ready;
      if (node_ready) begin
        beat_data <= node_data;
      end
    end
  end

  // Ready
  // We know every beat up to the one in the port register. The beat offered
  // now is taken if node_valid is high, which we cannot see in time, so the
  // next ready counts it as taken for room, and as possibly taken for the
  // frame start rule.
  assign index_after = beat_valid ? ((beat_index == 3'd6) ? 3'd0 : beat_index + 3'd1) : beat_index;
  assign start_after = beat_valid ? ((beat_index == 3'd6) && frame_last_quad) : frame_at_start;
  assign end_after = (index_after == 3'd6) && frame_last_quad;
  assign could_start = start_after || (node_ready && end_after);
  assign room = ({1'b0, beats_held} + {5'd0, beat_valid} + {5'd0, node_ready}) < 6'(BEAT_CAPACITY);
  assign acceptable = room && (!could_start || frame_start_allowed);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      node_ready <= 1'b0;
    end else begin
      node_ready <= ports_enabled && acceptable;
    end
  end

  // Grid writes
  assign quad_first_beat = beat_valid && (beat_index == 3'd0);
  assign quad_last_beat = beat_valid && (beat_index == 3'd6);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int g = 0; g < NODE_FIFO_QUADS; g++) begin
        grid[g] <= '0;
        fields[g] <= '0;
      end
    end else if (beat_valid) begin
      for (int n = 0; n < 25; n++) begin
        if (beat_index == 3'(n / 4)) begin
          grid[write_grid][n] <= beat_data[16 * (n % 4) +: 16];
        end
      end
      if (beat_index == 3'd6) begin
        fields[write_grid].tag <= quad_tag;
        fields[write_grid].quad_column <= quad_column;
        fields[write_grid].quad_row <= quad_row;
        fields[write_grid].row_end <= quad_row_end;
      end
    end
  end

  // Pointers and counts
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_index <= '0;
      write_grid <= '0;
      read_grid <= '0;
      beats_held <= '0;
      grids_complete <= '0;
    end else begin
      if (beat_valid) begin
        beat_index <= (beat_index == 3'd6) ? 3'd0 : beat_index + 3'd1;
      end
      if (quad_last_beat) begin
        write_grid <= (write_grid == LAST_GRID) ? '0 : write_grid + 1'b1;
      end
      if (head_release) begin
        read_grid <= (read_grid == LAST_GRID) ? '0 : read_grid + 1'b1;
      end
      beats_held <= beats_held + {4'd0, beat_valid} - (head_release ? 5'd7 : 5'd0);
      grids_complete <= grids_complete + {2'd0, quad_last_beat} - {2'd0, head_release};
    end
  end

  // Head grid
  assign head_valid = grids_complete != 3'd0;
  assign head_grid = grid[read_grid];
  assign head_tag = fields[read_grid].tag;
  assign head_quad_column = fields[read_grid].quad_column;
  assign head_quad_row = fields[read_grid].quad_row;
  assign head_row_end = fields[read_grid].row_end;

  assign busy = beat_valid || (beats_held != 5'd0);

endmodule
