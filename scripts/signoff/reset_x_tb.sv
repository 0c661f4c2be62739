// Four-state reset of cheju_mc: no control output may be unknown after reset
`timescale 1ns / 1ps

module reset_x_tb;
  // clk_core as in design.json
  localparam real CORE_PERIOD_NS = 6.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;

  wire        node_ready;
  wire        fill_prev_ready;
  wire        fill_next_ready;
  wire        pix_valid;
  wire [31:0] pix_data;
  wire [22:0] pix_pos;
  wire        ring_out;
  wire [8:0]  scan_out;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #13.37;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // Every input is idle and known. pix_ready stays low, so that a link
  // register without a reset keeps its unknown value.
  cheju_mc dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  int unknown = 0;
  int checked = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;

  // Narrow outputs are widened with zeros, which are never unknown
  task automatic judge(string name, logic [8:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("FAIL %s is %0b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Core outputs, sampled in the middle of the low phase
  always @(negedge clk_core) begin
    if (core_checking) begin
      judge("node_ready", {8'd0, node_ready});
      judge("fill_prev_ready", {8'd0, fill_prev_ready});
      judge("fill_next_ready", {8'd0, fill_next_ready});
      judge("pix_valid", {8'd0, pix_valid});
      judge("scan_out", scan_out);
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checking)
      judge("ring_out", {8'd0, ring_out});
  end

  initial begin
    // Both resets with the clocks running
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_ring);
    @(posedge clk_core);
    core_checking = 1'b1;
    @(posedge clk_ring);
    ring_checking = 1'b1;

    // Release, then the outputs must stay known
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);

    if (checked == 0)
      $display("FAIL nothing was sampled");
    $display("reset-x: %0d samples, %0d unknown", checked, unknown);
    if (unknown == 0 && checked > 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
