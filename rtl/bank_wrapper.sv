// One window bank: two-port SRAM, port A writes and port B reads
module bank_wrapper (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_run,
  input  logic [7:0]  bist_write_address,
  input  logic        bist_write_memory_enable,
  input  logic        bist_write_enable,
  input  logic [31:0] bist_write_data,
  input  logic [7:0]  bist_read_address,
  input  logic        bist_read_memory_enable,
  input  logic        bist_read_enable
);

  logic write_clock;
  logic read_clock;
  logic port_test_enable;

  // Port clocks pulse only in cycles that use the port
  // A self-test run keeps both open through the test enable, so the BIST clock
  // pins share these nets and the SRAM acts only on its BIST enables.
  assign port_test_enable = scan_en | bist_run;

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (port_test_enable),
    .gated_clock (write_clock)
  );

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (port_test_enable),
    .gated_clock (read_clock)
  );

  // Memory, port A writes and port B reads in both modes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (write_clock),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (write_clock),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_write_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (read_clock),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (read_clock),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_read_memory_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_enable),
    .B_BIST_ADDR (bist_read_address),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // The memory has no collision handling. Scan shift drives the enables
  // with shift data, so we check only in operation.
  always_ff @(posedge clock) begin
    if (!scan_en && write_enable && read_enable) begin
      assert (write_address != read_address)
        else $error("bank read and write on address %0d in one cycle", read_address);
    end
    if (!scan_en && bist_enable && bist_write_memory_enable && bist_read_memory_enable) begin
      assert (bist_write_address != bist_read_address)
        else $error("bank self-test read and write on address %0d in one cycle", bist_read_address);
    end
  end

endmodule
