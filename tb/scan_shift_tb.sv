`timescale 1ns/1ps

module scan_shift_tb;

  // TEST CLOCK
  localparam real PERIOD       = 40.0;
  localparam real DRIVE_DELAY  = 5.0;   // scan_in changes this long after the rising edge
  localparam real SAMPLE_DELAY = 30.0;  // scan_out is read this long after it, with the clock low

  localparam int CHAINS       = 8;
  localparam int MARGIN       = 512;    // cycles compared behind the last chain's first bit
  localparam int MAX_CYCLES   = 8192;
  localparam int REPORT_LIMIT = 8;      // errors printed a chain
  localparam int TAIL         = 256;    // samples a candidate delay must match in a failed chain

  logic test_clock = 0;

  initial forever begin
    #(PERIOD / 2.0);
    test_clock = 1;
    #(PERIOD / 2.0);
    test_clock = 0;
  end

  // DEVICE UNDER TEST
  // scan_in starts at x, so every chain holds x until the pattern reaches
  // its end, and the first known bit at scan_out marks the chain's length.
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [31:0]       coef_data;
  wire               coef_valid;
  wire  [31:0]       apb_prdata;
  wire               apb_pready, apb_pslverr;

  fcp_top dut (
    .clk_core    (test_clock),
    .clk_link    (test_clock),
    .clk_adc     (test_clock),
    .clk_apb     (test_clock),
    .rst_core_n  (1'b1),
    .rst_link_n  (1'b1),
    .rst_adc_n   (1'b1),
    .rst_apb_n   (1'b1),
    .adc0_data   (64'h0),
    .adc1_data   (64'h0),
    .adc2_data   (64'h0),
    .adc3_data   (64'h0),
    .adc0_valid  (1'b0),
    .adc1_valid  (1'b0),
    .adc2_valid  (1'b0),
    .adc3_valid  (1'b0),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_ready  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (1'b1),
    .test_mode   (1'b1)
  );

  // PATTERNS
  // One xorshift generator a chain, each from its own seed.
  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0]       generator [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // CHAIN RECORDS
  // The flops that the netlist holds on a chain come as +chain_flops_N.
  // Without one the chain is compared at the length it shows.
  int expected     [CHAINS];  // flops on the chain, -1 when not given
  int arrival      [CHAINS];  // cycle of the first known bit, -1 before it
  int mismatches   [CHAINS];
  int unknowns     [CHAINS];
  int early_changes[CHAINS];
  int first_fault  [CHAINS];  // cycle of the first fault in the compared bits
  int cycles = 0;

  function automatic void fault(int chain, int cycle, string message);
    if (first_fault[chain] < 0) first_fault[chain] = cycle;
    if (mismatches[chain] + unknowns[chain] + early_changes[chain] <= REPORT_LIMIT) $error("%s", message);
  endfunction

  function automatic int length(int chain);
    return expected[chain] >= 0 ? expected[chain] : arrival[chain];
  endfunction

  function automatic void check(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic bit_seen = seen[cycle][chain];
      if (arrival[chain] < 0 && !$isunknown(bit_seen)) begin
        arrival[chain] = cycle;
        $display("[%0.3f ns] scan_out[%0d]: first known bit at cycle %0d", $realtime, chain, cycle);
      end
      if (length(chain) < 0 || cycle < length(chain)) continue;
      if ($isunknown(bit_seen)) begin
        unknowns[chain]++;
        fault(chain, cycle, $sformatf("chain %0d: scan_out is %b at cycle %0d, bit %0d of the pattern",
                                      chain, bit_seen, cycle, cycle - length(chain)));
      end else if (bit_seen !== sent[cycle - length(chain)][chain]) begin
        mismatches[chain]++;
        fault(chain, cycle, $sformatf("chain %0d: scan_out is %b at cycle %0d, bit %0d of the pattern is %b",
                                      chain, bit_seen, cycle, cycle - length(chain),
                                      sent[cycle - length(chain)][chain]));
      end
    end
  endfunction

  // The output lockup latch holds each bit from the falling edge past the
  // next rising edge, so scan_out read at the next drive time must still
  // show the bit read at the sample time.
  function automatic void check_held(int cycle, logic [CHAINS-1:0] held);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (held[chain] === seen[cycle][chain]) continue;
      early_changes[chain]++;
      fault(chain, cycle, $sformatf("chain %0d: scan_out changed from %b to %b within %0.1f ns of the rising edge after cycle %0d",
                                    chain, seen[cycle][chain], held[chain], DRIVE_DELAY, cycle));
    end
  endfunction

  // A delay under which the chain's last TAIL samples match the pattern,
  // or -1: it tells a chain of another length from a broken one.
  function automatic int tail_delay(int chain);
    for (int delay = 1; delay <= cycles - TAIL; delay++) begin
      bit match = 1;
      for (int cycle = cycles - TAIL; cycle < cycles && match; cycle++)
        if (seen[cycle][chain] !== sent[cycle - delay][chain]) match = 0;
      if (match) return delay;
    end
    return -1;
  endfunction

  // SHIFT
  int last_arrival = 0;

  initial begin
    bit done;

    for (int chain = 0; chain < CHAINS; chain++) begin
      generator[chain] = 32'h2545F491 ^ (32'(chain + 1) * 32'h9E3779B9);
      if (!$value$plusargs($sformatf("chain_flops_%0d=%%d", chain), expected[chain])) expected[chain] = -1;
      arrival[chain] = -1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      early_changes[chain] = 0;
      first_fault[chain] = -1;
    end

    done = 0;
    while (!done && cycles < MAX_CYCLES) begin
      @(posedge test_clock);
      #(DRIVE_DELAY);
      if (cycles > 0) check_held(cycles - 1, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycles][chain] = generator[chain][0];
        generator[chain] = next_state(generator[chain]);
      end
      scan_in = sent[cycles];
      #(SAMPLE_DELAY - DRIVE_DELAY);
      seen[cycles] = scan_out;
      check(cycles);
      cycles++;

      done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] < 0) done = 0;
        else if (length(chain) > last_arrival) last_arrival = length(chain);
        if (arrival[chain] > last_arrival) last_arrival = arrival[chain];
      end
      if (cycles < last_arrival + MARGIN) done = 0;
    end

    report();
    $finish;
  end

  // REPORT
  function automatic void report();
    int failed = 0;
    int total = 0;
    int delay;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_failed = 0;
      if (arrival[chain] < 0) begin
        failed++;
        $error("chain %0d: scan_out held x or z for all %0d cycles", chain, cycles);
        $display("SCAN CHAIN %0d LENGTH unknown", chain);
        continue;
      end
      total += arrival[chain];
      $display("SCAN CHAIN %0d LENGTH %0d", chain, arrival[chain]);
      if (arrival[chain] == 0) begin
        chain_failed = 1;
        $error("chain %0d: scan_out was known before the first bit was shifted in", chain);
      end
      if (expected[chain] >= 0 && arrival[chain] != expected[chain]) begin
        chain_failed = 1;
        $error("chain %0d: first known bit at cycle %0d, but the chain holds %0d flops",
               chain, arrival[chain], expected[chain]);
      end
      if (mismatches[chain] + unknowns[chain] + early_changes[chain] > 0) begin
        chain_failed = 1;
        $error("chain %0d: %0d mismatches, %0d x or z samples and %0d early changes in %0d cycles, the first at cycle %0d%s",
               chain, mismatches[chain], unknowns[chain], early_changes[chain], cycles - length(chain),
               first_fault[chain], first_fault[chain] < length(chain) ? ", before the first bit was due"
               : $sformatf(" (bit %0d of the pattern)", first_fault[chain] - length(chain)));
        delay = tail_delay(chain);
        if (delay < 0) $display("chain %0d: no delay matches the last %0d samples", chain, TAIL);
        else $display("chain %0d: the last %0d samples match a delay of %0d cycles", chain, TAIL, delay);
      end
      failed += chain_failed;
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles of length in all, every scan_out equal to its pattern for %0d to %0d cycles behind its first bit, %0d cycles of %0.1f ns",
               CHAINS, total, cycles - last_arrival, cycles - minimum_arrival(), cycles, PERIOD);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed in %0d cycles of %0.1f ns", failed, CHAINS, cycles, PERIOD);
  endfunction

  function automatic int minimum_arrival();
    int minimum = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++)
      if (arrival[chain] >= 0 && arrival[chain] < minimum) minimum = arrival[chain];
    return minimum;
  endfunction

endmodule
