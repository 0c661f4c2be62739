// Reference window of one frame, with four banks split by row and word
// parity and the read address and tap registers placed at the banks. A read
// fetches a 2x2 block of words, one word from every bank, and we return it
// as the block's top-left, top-right, bottom-left and bottom-right words.
//
// Sample path, in clock edges after the issue register takes a read
//   1  bank address register
//   2  SRAM read
//   3  tap register
//   4  filter input register
//   5  filter horizontal stage
//   6  filter vertical stage, pair merged
//   7  blend products
//   8  blend sum
//   9  output FIFO write
//   10 pix_valid, pix_data and pix_pos, if the FIFO was empty
// A pair is thus offered on the pixel link 10 cycles after its last read
// is issued, and its position is written into the output FIFO at edge 1.
module reference_window (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        fill_write,
  input  logic [4:0]  fill_row,
  input  logic [3:0]  fill_word_pair,
  input  logic [63:0] fill_data,
  input  logic        read_valid,
  input  logic [4:0]  read_row,
  input  logic [4:0]  read_word,
  output logic [31:0] tap_top_left,
  output logic [31:0] tap_top_right,
  output logic [31:0] tap_bottom_left,
  output logic [31:0] tap_bottom_right,
  input  logic        collar_enable,
  input  logic        command_own,
  input  logic        command_run,
  input  logic        command_write,
  input  logic        command_read,
  input  logic        command_complement,
  input  logic [2:0]  command_background,
  input  logic [7:0]  command_address,
  output logic [3:0]  mismatch
);

  // Banks are indexed {row parity, word parity}
  logic [3:0]       write_enable;
  logic [7:0]       write_address;
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [3:0][31:0] read_data;
  logic [3:0]       data_valid;
  logic [3:0]       tap_clock;

  // Fill writes
  assign write_address = {fill_row[4:1], fill_word_pair};
  assign write_enable[0] = fill_write & ~fill_row[0];
  assign write_enable[1] = fill_write & ~fill_row[0];
  assign write_enable[2] = fill_write & fill_row[0];
  assign write_enable[3] = fill_write & fill_row[0];

  // Bank addresses of the block
  logic [3:0]      row_pair;
  logic [3:0]      row_pair_next;
  logic [3:0]      word_pair;
  logic [3:0]      word_pair_next;
  logic [3:0][3:0] row_address;
  logic [3:0][3:0] word_address;

  // An odd top row puts the block's second row into the next row pair of
  // the even banks. An odd left word puts the right word into the next word
  // pair of the even banks, which wraps from 15 to 0.
  assign row_pair = read_row[4:1];
  assign row_pair_next = read_row[4:1] + 4'd1;
  assign word_pair = read_word[4:1];
  assign word_pair_next = read_word[4:1] + 4'd1;

  assign row_address[0] = read_row[0] ? row_pair_next : row_pair;
  assign row_address[1] = read_row[0] ? row_pair_next : row_pair;
  assign row_address[2] = row_pair;
  assign row_address[3] = row_pair;
  assign word_address[0] = read_word[0] ? word_pair_next : word_pair;
  assign word_address[1] = word_pair;
  assign word_address[2] = read_word[0] ? word_pair_next : word_pair;
  assign word_address[3] = word_pair;

  // Address register at the banks
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 4'b0000;
      data_valid <= 4'b0000;
    end else begin
      read_enable <= {4{read_valid}};
      data_valid <= read_enable;
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 4; b++) begin
      read_address[b] <= {row_address[b], word_address[b]};
    end
  end

  // Block parities, aligned with the taps
  // The last stage holds, for each corner of the block, a one-hot choice of
  // bank, so the multiplexers behind the taps need no decoding.
  logic [1:0]      parity_address;
  logic [1:0]      parity_data;
  logic [3:0][3:0] tap_order;

  always_ff @(posedge clock) begin
    if (read_valid) begin
      parity_address <= {read_row[0], read_word[0]};
    end
    if (read_enable[0]) begin
      parity_data <= parity_address;
    end
    if (data_valid[0]) begin
      for (int corner = 0; corner < 4; corner++) begin
        tap_order[corner] <= 4'b0001 << (parity_data ^ 2'(corner));
      end
    end
  end

  // Self-test collars, one per pair, indexed {word parity}; a collar's SRAMs are {r1, r0}
  logic [3:0]       tap_test_enable;
  logic [31:0]      tap_r0_w0;
  logic [31:0]      tap_r0_w1;
  logic [31:0]      tap_r1_w0;
  logic [31:0]      tap_r1_w1;
  logic [1:0][1:0]  bist_enable;
  logic [1:0][1:0]  bist_run;
  logic [1:0][7:0]  bist_write_address;
  logic [1:0]       bist_write_memory_enable;
  logic [1:0]       bist_write_enable;
  logic [1:0][31:0] bist_write_data;
  logic [1:0][7:0]  bist_read_address;
  logic [1:0]       bist_read_memory_enable;
  logic [1:0]       bist_read_enable;
  logic [1:0][1:0]  collar_mismatch;

  mbist_collar u_collar_w0 (
    .clock               (clock),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .enable              (collar_enable),
    .command_own         (command_own),
    .command_run         (command_run),
    .command_write       (command_write),
    .command_read        (command_read),
    .command_complement  (command_complement),
    .command_background  (command_background),
    .command_address     (command_address),
    .tap                 ({tap_r1_w0, tap_r0_w0}),
    .bist_enable         (bist_enable[0]),
    .run                 (bist_run[0]),
    .write_address       (bist_write_address[0]),
    .write_memory_enable (bist_write_memory_enable[0]),
    .write_enable        (bist_write_enable[0]),
    .write_data          (bist_write_data[0]),
    .read_address        (bist_read_address[0]),
    .read_memory_enable  (bist_read_memory_enable[0]),
    .read_enable         (bist_read_enable[0]),
    .mismatch            (collar_mismatch[0])
  );

  mbist_collar u_collar_w1 (
    .clock               (clock),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .enable              (collar_enable),
    .command_own         (command_own),
    .command_run         (command_run),
    .command_write       (command_write),
    .command_read        (command_read),
    .command_complement  (command_complement),
    .command_background  (command_background),
    .command_address     (command_address),
    .tap                 ({tap_r1_w1, tap_r0_w1}),
    .bist_enable         (bist_enable[1]),
    .run                 (bist_run[1]),
    .write_address       (bist_write_address[1]),
    .write_memory_enable (bist_write_memory_enable[1]),
    .write_enable        (bist_write_enable[1]),
    .write_data          (bist_write_data[1]),
    .read_address        (bist_read_address[1]),
    .read_memory_enable  (bist_read_memory_enable[1]),
    .read_enable         (bist_read_enable[1]),
    .mismatch            (collar_mismatch[1])
  );

  // Mismatches in bank order
  assign mismatch = {collar_mismatch[1][1], collar_mismatch[0][1], collar_mismatch[1][0], collar_mismatch[0][0]};

  // Banks
  bank_wrapper u_bank_r0_w0 (
    .clock         (clock),
    .scan_en       (scan_en),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (fill_data[31:0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .bist_enable              (bist_enable[0][0]),
    .bist_run                 (bist_run[0][0]),
    .bist_write_address       (bist_write_address[0]),
    .bist_write_memory_enable (bist_write_memory_enable[0]),
    .bist_write_enable        (bist_write_enable[0]),
    .bist_write_data          (bist_write_data[0]),
    .bist_read_address        (bist_read_address[0]),
    .bist_read_memory_enable  (bist_read_memory_enable[0]),
    .bist_read_enable         (bist_read_enable[0])
  );

  bank_wrapper u_bank_r0_w1 (
    .clock         (clock),
    .scan_en       (scan_en),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (fill_data[63:32]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .bist_enable              (bist_enable[1][0]),
    .bist_run                 (bist_run[1][0]),
    .bist_write_address       (bist_write_address[1]),
    .bist_write_memory_enable (bist_write_memory_enable[1]),
    .bist_write_enable        (bist_write_enable[1]),
    .bist_write_data          (bist_write_data[1]),
    .bist_read_address        (bist_read_address[1]),
    .bist_read_memory_enable  (bist_read_memory_enable[1]),
    .bist_read_enable         (bist_read_enable[1])
  );

  bank_wrapper u_bank_r1_w0 (
    .clock         (clock),
    .scan_en       (scan_en),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (fill_data[31:0]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .bist_enable              (bist_enable[0][1]),
    .bist_run                 (bist_run[0][1]),
    .bist_write_address       (bist_write_address[0]),
    .bist_write_memory_enable (bist_write_memory_enable[0]),
    .bist_write_enable        (bist_write_enable[0]),
    .bist_write_data          (bist_write_data[0]),
    .bist_read_address        (bist_read_address[0]),
    .bist_read_memory_enable  (bist_read_memory_enable[0]),
    .bist_read_enable         (bist_read_enable[0])
  );

  bank_wrapper u_bank_r1_w1 (
    .clock         (clock),
    .scan_en       (scan_en),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (fill_data[63:32]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .bist_enable              (bist_enable[1][1]),
    .bist_run                 (bist_run[1][1]),
    .bist_write_address       (bist_write_address[1]),
    .bist_write_memory_enable (bist_write_memory_enable[1]),
    .bist_write_enable        (bist_write_enable[1]),
    .bist_write_data          (bist_write_data[1]),
    .bist_read_address        (bist_read_address[1]),
    .bist_read_memory_enable  (bist_read_memory_enable[1]),
    .bist_read_enable         (bist_read_enable[1])
  );

  // Tap registers
  // A run loads every tap in every cycle through the gates' test enables.
  assign tap_test_enable = {scan_en | bist_run[1][1], scan_en | bist_run[0][1],
                            scan_en | bist_run[1][0], scan_en | bist_run[0][0]};

  // The SRAM read takes most of the cycle, so each bank's tap register is
  // gated by its own cell and has nothing in front of its D input.
  clock_gate u_tap_gate_r0_w0 (
    .clock       (clock),
    .enable      (data_valid[0]),
    .test_enable (tap_test_enable[0]),
    .gated_clock (tap_clock[0])
  );

  clock_gate u_tap_gate_r0_w1 (
    .clock       (clock),
    .enable      (data_valid[1]),
    .test_enable (tap_test_enable[1]),
    .gated_clock (tap_clock[1])
  );

  clock_gate u_tap_gate_r1_w0 (
    .clock       (clock),
    .enable      (data_valid[2]),
    .test_enable (tap_test_enable[2]),
    .gated_clock (tap_clock[2])
  );

  clock_gate u_tap_gate_r1_w1 (
    .clock       (clock),
    .enable      (data_valid[3]),
    .test_enable (tap_test_enable[3]),
    .gated_clock (tap_clock[3])
  );

  always_ff @(posedge tap_clock[0]) begin
    tap_r0_w0 <= read_data[0];
  end

  always_ff @(posedge tap_clock[1]) begin
    tap_r0_w1 <= read_data[1];
  end

  always_ff @(posedge tap_clock[2]) begin
    tap_r1_w0 <= read_data[2];
  end

  always_ff @(posedge tap_clock[3]) begin
    tap_r1_w1 <= read_data[3];
  end

  // Taps in block order
  logic [3:0][31:0] tap;
  logic [3:0][31:0] corner_tap;

  assign tap = {tap_r1_w1, tap_r1_w0, tap_r0_w1, tap_r0_w0};

  always_comb begin
    for (int corner = 0; corner < 4; corner++) begin
      corner_tap[corner] = 32'd0;
      for (int b = 0; b < 4; b++) begin
        corner_tap[corner] = corner_tap[corner] | (tap[b] & {32{tap_order[corner][b]}});
      end
    end
  end

  assign tap_top_left = corner_tap[0];
  assign tap_top_right = corner_tap[1];
  assign tap_bottom_left = corner_tap[2];
  assign tap_bottom_right = corner_tap[3];

  // Row range of the read interface
  always_ff @(posedge clock) begin
    if (read_valid) begin
      assert (read_row <= 5'd30)
        else $error("window read of row %0d has no second row", read_row);
    end
  end

endmodule
