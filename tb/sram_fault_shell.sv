// SRAM model with planted faults for the memory self-test runs of the testbench
`timescale 1ns / 1ps

package sram_fault_pkg;

  localparam int SRAMS = 8;
  localparam int MARCH_ACCESSES = 15360;

  // Fault classes
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK_AT = 1;
  localparam int FAULT_TRANSITION = 2;
  localparam int FAULT_ADDRESS_DECODER = 3;
  localparam int FAULT_COUPLING_WORDS = 4;
  localparam int FAULT_COUPLING_BITS = 5;

  // Fault of the next self-test run, set by the testbench
  int fault_class = FAULT_NONE;
  int fault_sram = -1;
  int victim_address = 0;
  int victim_bit = 0;
  int aggressor_address = 0;
  int aggressor_bit = 0;
  bit fault_value = 1'b0;

  // Core clock and reset pins, copied here by the testbench for the pin checks
  logic core_clock = 1'b0;
  logic core_reset_n = 1'b1;

  // What the pins of each SRAM showed, in the order of the self-test flags
  int      found_mask = 0;
  bit      enabled[SRAMS] = '{default: 1'b0};
  int      enable_rises[SRAMS] = '{default: 0};
  int      enable_falls[SRAMS] = '{default: 0};
  realtime enable_rise_ns[SRAMS] = '{default: -1.0};
  realtime enable_fall_ns[SRAMS] = '{default: -1.0};
  int      writes[SRAMS] = '{default: 0};
  int      reads[SRAMS] = '{default: 0};
  realtime first_access_ns[SRAMS] = '{default: -1.0};
  realtime last_access_ns[SRAMS] = '{default: -1.0};
  realtime failing_read_ns[SRAMS] = '{default: -1.0};
  longint  checked_cycles = 0;

  function automatic void clear_records();
    for (int i = 0; i < SRAMS; i++) begin
      enable_rises[i] = 0;
      enable_falls[i] = 0;
      enable_rise_ns[i] = -1.0;
      enable_fall_ns[i] = -1.0;
      writes[i] = 0;
      reads[i] = 0;
      first_access_ns[i] = -1.0;
      last_access_ns[i] = -1.0;
      failing_read_ns[i] = -1.0;
    end
  endfunction

  function automatic void clear_fault();
    fault_class = FAULT_NONE;
    fault_sram = -1;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Flag index from the instance path, which in a flat netlist is one escaped name
  function automatic int sram_index(string path);
    int window;
    int bank;
    window = -1;
    bank = -1;
    if (contains(path, "u_window_prev"))
      window = 0;
    else if (contains(path, "u_window_next"))
      window = 1;
    if (contains(path, "u_bank_r0_w0"))
      bank = 0;
    else if (contains(path, "u_bank_r0_w1"))
      bank = 1;
    else if (contains(path, "u_bank_r1_w0"))
      bank = 2;
    else if (contains(path, "u_bank_r1_w1"))
      bank = 3;
    if (window < 0 || bank < 0)
      return -1;
    return 4 * window + bank;
  endfunction

  function automatic logic [31:0] background_word(int background);
    case (background)
      1: return 32'h5555_5555;
      2: return 32'h3333_3333;
      3: return 32'h0F0F_0F0F;
      4: return 32'h00FF_00FF;
      5: return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Access number step of a clean March C- run: six backgrounds of w0 up, r0 w1 up,
  // r1 w0 up, r0 w1 down, r1 w0 down and r0 up, one access a cycle
  function automatic void march_access(int step, output bit write, output logic [7:0] address,
                                       output logic [31:0] data);
    int background;
    int position;
    int element;
    int index;
    bit complement;
    background = step / 2560;
    position = step % 2560;
    if (position < 256) begin
      element = 0;
      index = position;
      write = 1'b1;
    end else if (position < 2304) begin
      element = 1 + (position - 256) / 512;
      index = ((position - 256) % 512) / 2;
      write = (position % 2) == 1;
    end else begin
      element = 5;
      index = position - 2304;
      write = 1'b0;
    end
    address = (element == 3 || element == 4) ? 8'(255 - index) : 8'(index);
    complement = (element == 1 || element == 3) ? write : (element == 2 || element == 4) ? !write : 1'b0;
    data = background_word(background) ^ {32{complement}};
  endfunction

endpackage

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  import sram_fault_pkg::*;

  logic [31:0] core_read_data;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (core_read_data),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // Place among the eight SRAMs
  string path;
  int    index = -1;

  initial begin
    path = $sformatf("%m");
    index = sram_index(path);
    if (index >= 0)
      found_mask |= 1 << index;
  end

  function automatic bit faulted();
    return index >= 0 && fault_sram == index && fault_class != FAULT_NONE;
  endfunction

  // Shadow of the faulty cells: the victim bit, the aggressor bit and, for a decoder
  // fault, the victim word. Each becomes known at its first self-test write.
  logic        victim_cell = 1'b0;
  logic        victim_known = 1'b0;
  logic        aggressor_cell = 1'b0;
  logic        aggressor_known = 1'b0;
  logic [31:0] victim_word = '0;
  logic        word_known = 1'b0;

  // Self-test writes on port A
  always @(posedge A_BIST_CLK or negedge A_BIST_EN) begin
    if (!A_BIST_EN) begin
      victim_known <= 1'b0;
      aggressor_known <= 1'b0;
      word_known <= 1'b0;
    end else if (A_BIST_MEN && A_BIST_WEN) begin
      if (index >= 0) begin
        if (first_access_ns[index] < 0.0)
          first_access_ns[index] = $realtime;
        last_access_ns[index] = $realtime;
        writes[index]++;
      end

      if (faulted()) begin
        case (fault_class)
          // The cell keeps its value when a write would take it to fault_value
          FAULT_TRANSITION: begin
            if (A_BIST_ADDR == 8'(victim_address) && A_BIST_BM[victim_bit]) begin
              if (!(victim_known && victim_cell != A_BIST_DIN[victim_bit] && A_BIST_DIN[victim_bit] == fault_value))
                victim_cell <= A_BIST_DIN[victim_bit];
              victim_known <= 1'b1;
            end
          end

          // A write to the aggressor address also lands in the victim word
          FAULT_ADDRESS_DECODER: begin
            if (A_BIST_ADDR == 8'(victim_address) || A_BIST_ADDR == 8'(aggressor_address)) begin
              victim_word <= ((word_known ? victim_word : u_core.mem_arr[victim_address]) & ~A_BIST_BM)
                             | (A_BIST_DIN & A_BIST_BM);
              word_known <= 1'b1;
            end
          end

          // A rising write of the aggressor cell in another word sets the victim cell
          // to fault_value
          FAULT_COUPLING_WORDS: begin
            if (A_BIST_ADDR == 8'(aggressor_address) && A_BIST_BM[aggressor_bit]) begin
              if (aggressor_known && !aggressor_cell && A_BIST_DIN[aggressor_bit]) begin
                victim_cell <= fault_value;
                victim_known <= 1'b1;
              end
              aggressor_cell <= A_BIST_DIN[aggressor_bit];
              aggressor_known <= 1'b1;
            end
            if (A_BIST_ADDR == 8'(victim_address) && A_BIST_BM[victim_bit]) begin
              victim_cell <= A_BIST_DIN[victim_bit];
              victim_known <= 1'b1;
            end
          end

          // A write that leaves the aggressor bit at fault_value pulls the victim bit of
          // the same word to it
          FAULT_COUPLING_BITS: begin
            if (A_BIST_ADDR == 8'(victim_address) && A_BIST_BM[victim_bit]) begin
              victim_cell <= (A_BIST_DIN[aggressor_bit] == fault_value) ? fault_value : A_BIST_DIN[victim_bit];
              victim_known <= 1'b1;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // Self-test reads on port B, with the faulty bits of the word read
  logic [31:0] read_mask = '0;
  logic [31:0] read_value = '0;

  always @(posedge B_BIST_CLK or negedge B_BIST_EN) begin
    if (!B_BIST_EN) begin
      read_mask <= '0;
    end else if (B_BIST_MEN && B_BIST_REN) begin
      logic [31:0] mask;
      logic [31:0] value;
      logic [31:0] stored;
      mask = '0;
      value = '0;
      if (faulted() && B_BIST_ADDR == 8'(victim_address)) begin
        case (fault_class)
          FAULT_STUCK_AT: begin
            mask[victim_bit] = 1'b1;
            value[victim_bit] = fault_value;
          end
          FAULT_ADDRESS_DECODER: begin
            if (word_known) begin
              mask = '1;
              value = victim_word;
            end
          end
          default: begin
            if (victim_known) begin
              mask[victim_bit] = 1'b1;
              value[victim_bit] = victim_cell;
            end
          end
        endcase
      end
      read_mask <= mask;
      read_value <= value;

      if (index >= 0) begin
        stored = u_core.mem_arr[B_BIST_ADDR];
        if (((stored & ~mask) | (value & mask)) != stored && failing_read_ns[index] < 0.0)
          failing_read_ns[index] = $realtime;
        if (first_access_ns[index] < 0.0)
          first_access_ns[index] = $realtime;
        last_access_ns[index] = $realtime;
        reads[index]++;
      end
    end
  end

  assign B_DOUT = B_BIST_EN ? ((core_read_data & ~read_mask) | (read_value & read_mask)) : core_read_data;

  // Enable records
  always @(A_BIST_EN or B_BIST_EN) begin
    if (index >= 0 && enabled[index] != (A_BIST_EN || B_BIST_EN)) begin
      enabled[index] = A_BIST_EN || B_BIST_EN;
      if (enabled[index]) begin
        enable_rises[index]++;
        enable_rise_ns[index] = $realtime;
      end else begin
        enable_falls[index]++;
        enable_fall_ns[index] = $realtime;
      end
    end
  end

  // Pin checks, sampled at the falling edge of the core clock for the rising edge after it
  logic [1:0] enable_before = 2'b00;
  bit         ports_idle_before = 1'b1;
  bit         sampled = 1'b0;
  int         march_step = 0;

  always @(negedge core_clock) begin
    logic [1:0]  enable_now;
    bit          ports_idle_now;
    bit          access_a;
    bit          access_b;
    bit          write_a;
    bit          write_b;
    logic [7:0]  address_a;
    logic [7:0]  address_b;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;

    enable_now = {B_BIST_EN, A_BIST_EN};
    ports_idle_now = !(A_MEN || B_MEN || A_BIST_MEN || B_BIST_MEN);
    if (index == 0)
      checked_cycles++;

    // BIST enables change only between idle port edges; a core reset clears them at once
    if (sampled && core_reset_n && enable_now != enable_before) begin
      assert (ports_idle_before)
        else $error("%s: BIST enable %b to %b with a port enabled at the edge before", path, enable_before,
                    enable_now);
      assert (ports_idle_now)
        else $error("%s: BIST enable %b to %b with a port enabled at the edge after", path, enable_before,
                    enable_now);
    end
    if (core_reset_n) begin
      assert (A_BIST_EN == B_BIST_EN)
        else $error("%s: A_BIST_EN %b and B_BIST_EN %b differ", path, A_BIST_EN, B_BIST_EN);
    end

    // The macro has no collision handling
    access_a = A_BIST_EN ? A_BIST_MEN && (A_BIST_WEN || A_BIST_REN) : A_MEN && (A_WEN || A_REN);
    access_b = B_BIST_EN ? B_BIST_MEN && (B_BIST_WEN || B_BIST_REN) : B_MEN && (B_WEN || B_REN);
    write_a = A_BIST_EN ? A_BIST_MEN && A_BIST_WEN : A_MEN && A_WEN;
    write_b = B_BIST_EN ? B_BIST_MEN && B_BIST_WEN : B_MEN && B_WEN;
    address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    if (core_reset_n && access_a && access_b && (write_a || write_b)) begin
      assert (address_a != address_b)
        else $error("%s: address %0d read and written in one cycle", path, address_a);
    end

    // Self-test accesses in March C- order, one a cycle
    if (!A_BIST_EN && !B_BIST_EN) begin
      march_step = 0;
    end else if (core_reset_n && (A_BIST_MEN || B_BIST_MEN)) begin
      march_access(march_step, write, address, data);
      if (march_step >= MARCH_ACCESSES) begin
        $error("%s: self-test access %0d, after the last of March C-", path, march_step);
      end else if (write) begin
        assert (A_BIST_MEN && A_BIST_WEN && !A_BIST_REN && !B_BIST_MEN && A_BIST_ADDR == address
                && A_BIST_DIN == data && A_BIST_BM == '1)
          else $error("%s: self-test access %0d should write %h at %0d, A men %b wen %b ren %b address %0d data %h mask %h, B men %b",
                      path, march_step, data, address, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN,
                      A_BIST_BM, B_BIST_MEN);
      end else begin
        assert (B_BIST_MEN && B_BIST_REN && !B_BIST_WEN && !A_BIST_MEN && B_BIST_ADDR == address)
          else $error("%s: self-test access %0d should read %0d, B men %b ren %b wen %b address %0d, A men %b",
                      path, march_step, address, B_BIST_MEN, B_BIST_REN, B_BIST_WEN, B_BIST_ADDR, A_BIST_MEN);
      end
      march_step++;
    end

    enable_before = enable_now;
    ports_idle_before = ports_idle_now;
    sampled = 1'b1;
  end

endmodule
