// Self-test collar of one SRAM pair, in the pair's channel. It registers the sequencer's
// command, drives both SRAMs' BIST inputs from one set of registers, builds the data
// background from its number, and compares each SRAM's tap register with the expected
// word in two registered stages. Everything here is clocked only during a run.
module mbist_collar (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             command_own,
  input  logic             command_run,
  input  logic             command_write,
  input  logic             command_read,
  input  logic             command_complement,
  input  logic [2:0]       command_background,
  input  logic [7:0]       command_address,
  input  logic [1:0][31:0] tap,
  output logic [1:0]       bist_enable,
  output logic [1:0]       run,
  output logic [7:0]       write_address,
  output logic             write_memory_enable,
  output logic             write_enable,
  output logic [31:0]      write_data,
  output logic [7:0]       read_address,
  output logic             read_memory_enable,
  output logic             read_enable,
  output logic [1:0]       mismatch
);

  logic collar_clock;

  clock_gate u_collar_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (collar_clock)
  );

  // Data backgrounds, complemented for the "1" operations
  function automatic logic [31:0] pattern(input logic [2:0] background, input logic complement);
    logic [31:0] word;
    case (background)
      3'd1:    word = 32'h5555_5555;
      3'd2:    word = 32'h3333_3333;
      3'd3:    word = 32'h0F0F_0F0F;
      3'd4:    word = 32'h00FF_00FF;
      3'd5:    word = 32'h0000_FFFF;
      default: word = 32'h0000_0000;
    endcase
    return word ^ {32{complement}};
  endfunction

  // Command stage
  logic       own;
  logic       running;
  logic       write;
  logic       read;
  logic       complement;
  logic [2:0] background;
  logic [7:0] address;

  always_ff @(posedge collar_clock or negedge reset_n) begin
    if (!reset_n) begin
      own <= 1'b0;
      running <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      own <= command_own;
      running <= command_run;
      write <= command_write;
      read <= command_read;
    end
  end

  always_ff @(posedge collar_clock) begin
    complement <= command_complement;
    background <= command_background;
    address <= command_address;
  end

  // SRAM BIST inputs
  always_ff @(posedge collar_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_enable <= 2'b00;
      run <= 2'b00;
      write_memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_memory_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      bist_enable <= {2{own}};
      run <= {2{running}};
      write_memory_enable <= write;
      write_enable <= write;
      read_memory_enable <= read;
      read_enable <= read;
    end
  end

  always_ff @(posedge collar_clock) begin
    write_address <= address;
    write_data <= pattern(background, complement);
    read_address <= address;
  end

  // Expected word, aligned with the tap registers
  logic       read_issued;
  logic       read_done;
  logic       compare_valid;
  logic [2:0] background_issued;
  logic [2:0] background_done;
  logic       complement_issued;
  logic       complement_done;
  logic [31:0] expected;

  always_ff @(posedge collar_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_issued <= read;
      read_done <= read_issued;
      compare_valid <= read_done;
    end
  end

  always_ff @(posedge collar_clock) begin
    background_issued <= background;
    complement_issued <= complement;
    background_done <= background_issued;
    complement_done <= complement_issued;
    expected <= pattern(background_done, complement_done);
  end

  // Compare in two stages
  // The run flag masks the taps first, so the compare holds still while the taps load
  // in function.
  logic [1:0][7:0] group_mismatch;

  always_ff @(posedge collar_clock or negedge reset_n) begin
    if (!reset_n) begin
      group_mismatch <= '0;
      mismatch <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int g = 0; g < 8; g++) begin
          group_mismatch[s][g] <= compare_valid
                                  && (((tap[s][4*g +: 4] & {4{run[s]}}) ^ expected[4*g +: 4]) != 4'd0);
        end
        mismatch[s] <= group_mismatch[s] != 8'd0;
      end
    end
  end

endmodule
