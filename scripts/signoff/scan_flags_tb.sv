// Memory self-test with one faulty SRAM, then its flags and record shifted out of the chains
`timescale 1ns / 1ps

module scan_flags_tb;
  localparam int CHAINS = 9;
  localparam int SRAMS = 8;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real SHIFT_PERIOD_NS = 40.0;

  real core_period_ns = 7.142;

  // Clocks
  // Both generators park low when stopped, and the pins take the shift clock
  // only while they are parked, so that no pin sees a short pulse.
  bit   running = 1'b0;
  bit   shifting = 1'b0;
  logic core_source = 1'b0;
  logic ring_source = 1'b0;
  logic shift_clock = 1'b0;
  wire  clk_core = shifting ? shift_clock : core_source;
  wire  clk_ring = shifting ? shift_clock : ring_source;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_source = running ? ~core_source : 1'b0;
    end
  end

  // The ring clock keeps an odd offset so that its edges never meet a core edge
  initial begin
    #13.37;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_source = running ? ~ring_source : 1'b0;
    end
  end

  // Pins
  // The flops start random. Each run lowers the resets with test_mode high, so
  // that every reset pin in the netlist falls with them: the cell models reset
  // on that edge, and a synchronized reset that starts low would never give one.
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic mbist_start = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  mbist_done;
  wire  mbist_fail;
  wire  node_ready;
  wire  fill_prev_ready;
  wire  fill_next_ready;
  wire  pix_valid;
  wire  [31:0] pix_data;
  wire  [22:0] pix_pos;
  wire  ring_out;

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
    .pix_ready       (1'b1),
    .pix_data        (pix_data),
    .pix_pos         (pix_pos),
    .ring_in         (1'b0),
    .ring_out        (ring_out),
    .ring_shift      (1'b0),
    .ring_update     (1'b0),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The SRAM models check their pins on the core clock in function only, because
  // shifting loads their BIST enables with scan data.
  always @(clk_core)
    if (!shifting)
      sram_fault_pkg::core_clock = clk_core;

  always @(rst_core_n)
    sram_fault_pkg::core_reset_n = rst_core_n;

  // Places from the chain list
  typedef struct {
    string name;
    string register;
    int    bit_index;
    int    chain;
    int    flop;
    int    length;
    bit    inverted;
    bit    seen_set;
    bit    seen_clear;
  } place_t;

  place_t places[$];
  int shifts = 0;
  int failures = 0;
  int runs = 0;

  function automatic void read_places(string path);
    int file;
    string line;
    place_t entry;
    string register;
    int bit_index;
    int chain;
    int flop;
    int length;
    int inverted;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL places: cannot read %s", path);
      failures++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %d %d %d %d %d", register, bit_index, chain, flop, length, inverted) != 6)
        continue;
      entry.register = register;
      entry.bit_index = bit_index;
      entry.chain = chain;
      entry.flop = flop;
      entry.length = length;
      entry.inverted = inverted != 0;
      entry.seen_set = 1'b0;
      entry.seen_clear = 1'b0;
      entry.name = $sformatf("%s[%0d]", register, bit_index);
      if (entry.chain < 0 || entry.chain >= CHAINS || entry.flop < 1 || entry.flop > entry.length
          || entry.length > shifts) begin
        $display("FAIL places: %s at chain %0d flop %0d of %0d cannot be read in %0d shifts", entry.name, entry.chain,
                 entry.flop, entry.length, shifts);
        failures++;
        continue;
      end
      places.push_back(entry);
    end
    $fclose(file);
  endfunction

  string fault_names[6] = '{"no fault", "stuck-at", "transition", "address decoder", "coupling between words",
                            "coupling within a word"};
  string bank_names[4] = '{"r0_w0", "r0_w1", "r1_w0", "r1_w1"};

  // Faults
  // Each SRAM gets a fault whose first failing read lands at another element,
  // background or address, so that every record bit is read both ways over the
  // eight runs: stuck-at 1 and 0, a falling transition and a coupling between
  // words show in background 0 at elements 1 to 4, and couplings within a word
  // show first in the background whose pattern tells the two bits apart.
  function automatic string plant(int sram);
    int victims[SRAMS] = '{8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h0F, 8'hF0, 8'h99, 8'h66};
    sram_fault_pkg::fault_sram = sram;
    sram_fault_pkg::victim_address = victims[sram];
    sram_fault_pkg::aggressor_address = 0;
    sram_fault_pkg::aggressor_bit = 0;
    case (sram)
      0: begin
        sram_fault_pkg::fault_class = sram_fault_pkg::FAULT_STUCK_AT;
        sram_fault_pkg::victim_bit = 3;
        sram_fault_pkg::fault_value = 1'b1;
      end
      1: begin
        sram_fault_pkg::fault_class = sram_fault_pkg::FAULT_STUCK_AT;
        sram_fault_pkg::victim_bit = 17;
        sram_fault_pkg::fault_value = 1'b0;
      end
      2: begin
        sram_fault_pkg::fault_class = sram_fault_pkg::FAULT_TRANSITION;
        sram_fault_pkg::victim_bit = 8;
        sram_fault_pkg::fault_value = 1'b0;
      end
      3: begin
        sram_fault_pkg::fault_class = sram_fault_pkg::FAULT_COUPLING_WORDS;
        sram_fault_pkg::victim_bit = 5;
        sram_fault_pkg::aggressor_address = 8'h12;
        sram_fault_pkg::aggressor_bit = 20;
        sram_fault_pkg::fault_value = 1'b0;
      end
      default: begin
        sram_fault_pkg::fault_class = sram_fault_pkg::FAULT_COUPLING_BITS;
        sram_fault_pkg::aggressor_address = victims[sram];
        sram_fault_pkg::fault_value = sram[0];
        case (sram)
          4: sram_fault_pkg::victim_bit = 10;
          5: sram_fault_pkg::victim_bit = 4;
          6: sram_fault_pkg::victim_bit = 2;
          default: sram_fault_pkg::victim_bit = 1;
        endcase
        sram_fault_pkg::aggressor_bit = sram_fault_pkg::victim_bit ^ (1 << (sram - 4));
      end
    endcase
    return $sformatf("%s, address %0d bit %0d, value %0d%s",
                     fault_names[sram_fault_pkg::fault_class], sram_fault_pkg::victim_address,
                     sram_fault_pkg::victim_bit, sram_fault_pkg::fault_value,
                     sram_fault_pkg::fault_class == sram_fault_pkg::FAULT_COUPLING_WORDS
                       ? $sformatf(", aggressor address %0d bit %0d", sram_fault_pkg::aggressor_address,
                                   sram_fault_pkg::aggressor_bit)
                       : sram_fault_pkg::fault_class == sram_fault_pkg::FAULT_COUPLING_BITS
                         ? $sformatf(", aggressor bit %0d", sram_fault_pkg::aggressor_bit) : "");
  endfunction

  // March C- position of an access: element and background as the sequencer
  // records them, and the logical address
  function automatic void march_position(int step, output int element, output int background,
                                         output logic [7:0] address, output bit write);
    int position;
    logic [31:0] data;
    background = step / 2560;
    position = step % 2560;
    if (position < 256)
      element = 0;
    else if (position < 2304)
      element = 1 + (position - 256) / 512;
    else
      element = 5;
    sram_fault_pkg::march_access(step, write, address, data);
  endfunction

  // Function
  task automatic reset_and_run(output bit done);
    int waited;
    int limit;

    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    mbist_start = 1'b0;
    #1.0;
    shifting = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    running = 1'b1;
    repeat (4) @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;

    // The start pin counts from the third ring edge after the reset
    repeat (6) @(posedge clk_ring);
    @(negedge clk_ring);
    mbist_start = 1'b1;

    // A clean run takes 15,377 core cycles
    limit = int'(15400.0 * core_period_ns / RING_PERIOD_NS) + 100;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < limit) begin
      @(negedge clk_ring);
      waited++;
    end
    done = mbist_done === 1'b1;
  endtask

  // Shift
  // scan_out is sampled before each shift edge, so sample s holds the flop s
  // places before scan_out.
  logic [CHAINS-1:0] samples[$];

  task automatic shift_out();
    running = 1'b0;
    #(core_period_ns + RING_PERIOD_NS);
    if (core_source !== 1'b0 || ring_source !== 1'b0) begin
      $display("FAIL clocks: not parked low before the shift");
      failures++;
    end
    shifting = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    samples.delete();
    #(SHIFT_PERIOD_NS);
    for (int shift = 0; shift < shifts; shift++) begin
      #(SHIFT_PERIOD_NS / 4.0);
      samples.push_back(scan_out);
      #(SHIFT_PERIOD_NS / 4.0);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clock = 1'b0;
    end
  endtask

  function automatic logic read_place(place_t entry);
    logic value;
    value = samples[entry.length - entry.flop][entry.chain];
    return entry.inverted ? ~value : value;
  endfunction

  // One faulty SRAM
  task automatic fault_run(int sram);
    string description;
    string label;
    string window;
    bit done;
    int errors;
    int step;
    int element;
    int background;
    logic [7:0] address;
    bit write;
    logic expected;
    logic value;
    int flags_read;

    errors = 0;
    flags_read = 0;
    runs++;
    label = $sformatf("SRAM %0d", sram);
    sram_fault_pkg::clear_fault();
    sram_fault_pkg::clear_records();
    description = plant(sram);
    window = "previous";
    if (sram >= 4)
      window = "next";
    $display("%s, %s window %s: %s", label, window, bank_names[sram % 4], description);

    reset_and_run(done);
    if (!done) begin
      $display("FAIL %s: mbist_done still low after a whole run", label);
      failures++;
      return;
    end
    #1.0;
    if (mbist_fail !== 1'b1) begin
      $display("FAIL %s: mbist_fail %b with mbist_done", label, mbist_fail);
      errors++;
    end

    // Expected record: the March C- position of the first read at which the
    // faulty SRAM returned a wrong word, counted from its first access
    if (sram_fault_pkg::found_mask != 8'hFF) begin
      $display("FAIL %s: the fault model sits in SRAMs %b, not in all eight", label, 8'(sram_fault_pkg::found_mask));
      failures++;
      return;
    end
    for (int other = 0; other < SRAMS; other++) begin
      if (other != sram && sram_fault_pkg::failing_read_ns[other] >= 0.0) begin
        $display("FAIL %s: SRAM %0d returned a wrong word too", label, other);
        errors++;
      end
    end
    if (sram_fault_pkg::failing_read_ns[sram] < 0.0 || sram_fault_pkg::first_access_ns[sram] < 0.0) begin
      $display("FAIL %s: the fault never showed at a read", label);
      failures++;
      return;
    end
    step = int'((sram_fault_pkg::failing_read_ns[sram] - sram_fault_pkg::first_access_ns[sram]) / core_period_ns);
    march_position(step, element, background, address, write);
    $display("%s: first wrong word at access %0d, element %0d, background %0d, address %0d", label, step, element,
             background, address);
    if (write || address != 8'(sram_fault_pkg::victim_address)) begin
      $display("FAIL %s: access %0d (write %0d, address %0d) is not the read of the faulty word at %0d", label, step,
               write, address, sram_fault_pkg::victim_address);
      failures++;
      return;
    end

    // Scan
    shift_out();
    foreach (places[i]) begin
      case (places[i].register)
        "flag":              expected = places[i].bit_index == sram;
        "record_element":    expected = element[places[i].bit_index];
        "record_background": expected = background[places[i].bit_index];
        default:             expected = address[places[i].bit_index];
      endcase
      value = read_place(places[i]);
      if (places[i].register == "flag")
        flags_read++;
      if (value === 1'b1)
        places[i].seen_set = 1'b1;
      if (value === 1'b0)
        places[i].seen_clear = 1'b1;
      if (value !== expected) begin
        $display("FAIL %s: %s reads %b at chain %0d flop %0d, expected %b", label, places[i].name, value,
                 places[i].chain, places[i].flop, expected);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS %s: %0d flags and %0d record bits as expected (flag[%0d] set, %s)", label, flags_read,
               places.size() - flags_read, sram,
               $sformatf("element %0d, background %0d, address %0d", element, background, address));
    else
      failures++;
  endtask

  initial begin
    string selection;
    int selected[$];

    if (!$value$plusargs("shifts=%d", shifts) || shifts < 1) begin
      $display("FAIL shifts: no chain length");
      $finish;
    end
    if (!$value$plusargs("places=%s", selection)) begin
      $display("FAIL places: no file");
      $finish;
    end
    read_places(selection);

    // SRAMs to fault, as digits: +srams=0123
    if (!$value$plusargs("srams=%s", selection))
      selection = "01234567";
    foreach (selection[i]) begin
      if (selection[i] >= "0" && selection[i] <= "7")
        selected.push_back(int'(selection[i] - "0"));
    end

    #1.0;
    foreach (selected[i])
      fault_run(selected[i]);

    // Bits that no run read both ways
    foreach (places[i]) begin
      if (!places[i].seen_set || !places[i].seen_clear)
        $display("note: %s was never read as %0d", places[i].name, places[i].seen_set ? 0 : 1);
    end

    $display("scan flags: %0d runs, %0d failed", runs, failures);
    $finish;
  end

endmodule
