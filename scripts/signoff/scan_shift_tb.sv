// Scan shift through every chain of the cheju_mc netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 40.0;

  // Both clocks run at the shift rate, in phase, since no chain crosses them
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        node_ready;
  wire        fill_prev_ready;
  wire        fill_next_ready;
  wire        pix_valid;
  wire [31:0] pix_data;
  wire [22:0] pix_pos;
  wire        ring_out;

  cheju_mc dut (
    .clk_core        (clock),
    .rst_core_n      (1'b1),
    .clk_ring        (clock),
    .rst_ring_n      (1'b1),
    .node_valid      (1'b0),
    .node_ready      (node_ready),
    .node_data       (64'd0),
    .fill_prev_valid (1'b0),
    .fill_prev_ready (fill_prev_ready),
    .fill_prev_data  (64'd0),
    .fill_next_valid (1'b0),
    .fill_next_ready (fill_next_ready),
    .fill_next_data  (64'd0),
    .pix_valid       (pix_valid),
    .pix_ready       (1'b0),
    .pix_data        (pix_data),
    .pix_pos         (pix_pos),
    .ring_in         (1'b0),
    .ring_out        (ring_out),
    .ring_shift      (1'b0),
    .ring_update     (1'b0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS] = '{default: 0};
  int longest = 0;
  int cycles;
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  // Delay from scan_in to scan_out at which every compared bit agrees, or -1
  function automatic int arrival(int chain);
    bit agrees;
    for (int delay = 0; delay < cycles - 64; delay++) begin
      agrees = 1'b1;
      for (int cycle = delay; cycle < cycles && agrees; cycle++)
        agrees = seen[cycle][chain] === sent[cycle - delay][chain];
      if (agrees)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int failures = 0;
    int seed = 1;
    int count = 0;
    string lengths;
    int delay;
    int compared;

    // Chain lengths, in chain order: +lengths=691,691,...
    if (!$value$plusargs("lengths=%s", lengths))
      lengths = "";
    foreach (lengths[i]) begin
      if (lengths[i] == ",") begin
        count++;
      end else if (lengths[i] >= "0" && lengths[i] <= "9" && count < CHAINS) begin
        length[count] = length[count] * 10 + int'(lengths[i] - "0");
      end else begin
        count = CHAINS + 1;
      end
    end
    if (lengths.len() == 0 || count != CHAINS - 1) begin
      $display("FAIL lengths: '%s' does not give %0d chain lengths", lengths, CHAINS);
      $finish;
    end
    foreach (length[chain]) begin
      if (length[chain] < 1) begin
        $display("FAIL lengths: chain %0d has none", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Each chain first fills with the pattern, then shows at least 64 of its bits
    cycles = 2 * longest + 64;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4.0);
      seen.push_back(scan_out);
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
      #(PERIOD_NS / 4.0);
      clock = 1'b1;
      #(PERIOD_NS / 2.0);
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = arrival(chain);
      compared = cycles - length[chain];
      if (delay == length[chain]) begin
        $display("PASS chain %0d: %0d bits arrived after exactly %0d shifts", chain, compared, delay);
      end else begin
        failures++;
        if (delay < 0)
          $display("FAIL chain %0d: the pattern never arrives whole at scan_out[%0d], %0d flops expected",
                   chain, chain, length[chain]);
        else
          $display("FAIL chain %0d: the pattern arrives after %0d shifts, %0d flops expected",
                   chain, delay, length[chain]);
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
