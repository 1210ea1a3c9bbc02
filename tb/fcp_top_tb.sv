`timescale 1ns/1ps

module fcp_top_tb;
  import fcp_tb_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  string case_override = "";
  int    seed = 1;
  real   period_ns = 7.142;
  real   adc_period_ns = 49.99;
  real   apb_period_ns = 20.0;
  real   adc_offset_ns = 3.0;
  real   apb_offset_ns = 7.0;
  real   watchdog_us = 1000.0;
  int    error_count = 0;
  int unsigned random_state = 32'h2545_F491;

  localparam real CORE_DRIVE_NS   = 1.0;    // inputs change this long after their clock edge
  localparam real ADC_DRIVE_NS    = 2.0;
  localparam real APB_DRIVE_NS    = 2.0;
  localparam real START_SETTLE_NS = 400.0;  // START reaches the ADC side well within this
  localparam real QUIET_NS        = 2000.0;
  localparam int  RATE_LAG_LIMIT  = 3;      // samples a vector may trail its last ADC word
  localparam int  SWEEP_STEPS     = 150;    // three ADC phases for each of 50 clk_apb cycles
  localparam real SWEEP_FROM_NS   = 2700.0; // first flush after word 0, once vector 0 is out
  localparam real FAST_ADC_NS     = 7.0;    // overflows once vector 0 is out, before an overrun
  localparam int  APB_RESET_POINTS = 14;    // 10 clk_core cycles apart after a vector

  int  core_reset_cycles = 0;
  real adc_reset_ns = 0.0;
  real apb_reset_ns = 0.0;
  real apb_reset_lead = 0.0;

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 60) begin
      $display("BENCH FAIL: too many errors in %s", test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(int limit);
    random_state = xorshift(random_state);
    return int'(random_state % limit);
  endfunction

  // CLOCKS AND RESETS
  logic   clk_core = 0, clk_link = 0, clk_adc = 0, clk_apb = 0;
  logic   rst_core_n = 0, rst_link_n = 0, rst_adc_n = 0, rst_apb_n = 0;
  longint core_cycle = 0;
  real    adc_align_at = 0.0;

  // clk_link toggles on clk_core rising edges, so its rising edges are clk_core rising edges.
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_link = !clk_link;
      core_cycle++;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  endtask

  // A rising clk_adc edge is delayed by less than one period when adc_align_at asks for it.
  // This places the first word of an acquisition at a chosen clk_core phase. It is used only
  // while no acquisition runs.
  task automatic run_adc_clock();
    real late;
    #(adc_offset_ns);
    forever begin
      late = adc_align_at - $realtime;
      if (late > 0.0005 && late < adc_period_ns) #(late);
      clk_adc = 1;
      #(adc_period_ns / 2.0);
      clk_adc = 0;
      #(adc_period_ns / 2.0);
    end
  endtask

  task automatic run_apb_clock();
    #(apb_offset_ns);
    forever begin
      clk_apb = 1;
      #(apb_period_ns / 2.0);
      clk_apb = 0;
      #(apb_period_ns / 2.0);
    end
  endtask

  // DEVICE UNDER TEST
  logic [63:0] adc_data [4] = '{default: '0};
  logic [3:0]  adc_valid = '0;
  wire  [31:0] coef_data;
  wire         coef_valid;
  logic        coef_ready = 0;
  logic        apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready, apb_pslverr;
  wire  [7:0]  scan_out;

  fcp_top dut (
    .clk_core    (clk_core),
    .clk_link    (clk_link),
    .clk_adc     (clk_adc),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_link_n  (rst_link_n),
    .rst_adc_n   (rst_adc_n),
    .rst_apb_n   (rst_apb_n),
    .adc0_data   (adc_data[0]),
    .adc0_valid  (adc_valid[0]),
    .adc1_data   (adc_data[1]),
    .adc1_valid  (adc_valid[1]),
    .adc2_data   (adc_data[2]),
    .adc2_valid  (adc_valid[2]),
    .adc3_data   (adc_data[3]),
    .adc3_valid  (adc_valid[3]),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // CASE DATA
  logic [31:0]  setup [SETUP_WORDS];
  logic [255:0] adc_words [MAX_WORDS];
  logic [31:0]  matrix_lines [1024];
  logic [31:0]  expected_words [MAX_VECTORS * 16];
  logic [47:0]  margin_steps [MAX_VECTORS];   // MARGIN_LIMIT, MARGIN_SEEN, SUBST_NOW of each sample
  int           word_count = 0;
  int           expected_vectors = 0;

  function automatic int count_lines(string path);
    int    fd;
    int    lines = 0;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while ($fgets(text, fd) > 0)
      if (text.len() > 1 && text.substr(0, 1) != "//") lines++;
    $fclose(fd);
    return lines;
  endfunction

  function automatic void need_lines(string path, int lines);
    int found = count_lines(path);
    if (found < 0) begin
      fail({"cannot open ", path});
      $display("BENCH FAIL: case file missing");
      $finish;
    end
    if (found != lines) fail($sformatf("%s has %0d lines, %0d expected", path, found, lines));
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    need_lines({folder, "setup.hex"}, SETUP_WORDS);
    $readmemh({folder, "setup.hex"}, setup);
    word_count = int'(setup[SETUP_WORDS_COUNT]);
    expected_vectors = int'(setup[SETUP_VECTORS]);
    if (word_count < 20 || word_count > MAX_WORDS || expected_vectors < 1 || expected_vectors > MAX_VECTORS
        || expected_vectors * 20 > word_count) begin
      fail($sformatf("case %s: %0d words and %0d vectors do not fit the bench", name, word_count, expected_vectors));
      finish_run();
    end
    need_lines({folder, "adc.hex"}, word_count);
    need_lines({folder, "matrix.hex"}, 1024);
    need_lines({folder, "expect.hex"}, expected_vectors * 16);
    need_lines({folder, "margin.hex"}, expected_vectors);
    $readmemh({folder, "adc.hex"}, adc_words, 0, word_count - 1);
    $readmemh({folder, "matrix.hex"}, matrix_lines);
    $readmemh({folder, "expect.hex"}, expected_words, 0, expected_vectors * 16 - 1);
    $readmemh({folder, "margin.hex"}, margin_steps, 0, expected_vectors - 1);
    note($sformatf("case %s: %0d words, %0d vectors, swap sample %08h, SUBST_SEEN %04h, MARGIN_SEEN %04h",
                   name, word_count, expected_vectors, setup[SETUP_SWAP_SAMPLE], setup[SETUP_SUBST_SEEN],
                   setup[SETUP_MARGIN_SEEN]));
  endtask

  // ADC SIDE
  int     play_next = 0;            // next case word to present
  int     play_until = 0;           // words pause before this one
  bit     play_on = 0;
  real    play_not_before = 0.0;    // word 0 waits for a clk_adc edge at or after this time
  int     idle_words = 0;           // words presented outside an acquisition
  int     mismatch_word = -1;       // case word with one valid held low
  int     mismatch_group = 0;
  bit     mismatch_idle = 0;        // the next idle word has one valid held low
  longint adc_index = 0;            // all-valid cycles since rst_adc_n, as the design should count
  longint adc_index_slack = 0;      // of those, words so close to the release that they may be lost
  real    adc_release_at = 0.0;
  longint start_word_expected = 0;
  longint start_word_slack = 0;

  always @(posedge clk_adc) begin : adc_driver
    real edge_at;
    edge_at = $realtime;
    #(ADC_DRIVE_NS);
    if (idle_words > 0) begin
      for (int g = 0; g < 4; g++) adc_data[g] = {16'hA5C3, 16'(g), 32'(idle_words)};
      adc_valid = 4'hF;
      if (mismatch_idle) adc_valid[mismatch_group] = 1'b0;
      mismatch_idle = 0;
      idle_words--;
    end else if (play_on && play_next < play_until && play_next < word_count
                 && edge_at > play_not_before - 0.01) begin
      for (int g = 0; g < 4; g++) adc_data[g] = adc_words[play_next][64*g +: 64];
      adc_valid = 4'hF;
      if (play_next == mismatch_word) adc_valid[mismatch_group] = 1'b0;
      play_next++;
    end else begin
      adc_valid = 4'h0;
    end
  end

  always @(negedge clk_adc or negedge rst_adc_n) begin : adc_counter
    if (!rst_adc_n) begin
      adc_index = 0;
      adc_index_slack = 0;
    end else if (adc_valid === 4'hF) begin
      adc_index++;
      if ($realtime - adc_release_at < 3.0 * adc_period_ns) adc_index_slack++;
    end
  end

  // FRAMER
  typedef enum int {READY_ALWAYS, READY_HOLD, READY_RANDOM, READY_HICCUP} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_percent = 60;
  int          hiccup_index = -1;     // word INDEX at which coef_ready falls for one cycle
  int unsigned framer_state = 32'h9E37_79B9;

  always @(posedge clk_link) begin : framer
    #(CORE_DRIVE_NS);
    case (ready_mode)
      READY_ALWAYS: coef_ready = 1'b1;
      READY_HOLD:   coef_ready = 1'b0;
      READY_RANDOM: begin
        framer_state = xorshift(framer_state);
        coef_ready = (framer_state % 100) < ready_percent;
      end
      READY_HICCUP: begin
        if (hiccup_index >= 0 && coef_valid === 1'b1 && int'(coef_data[27:24]) == hiccup_index) begin
          coef_ready = 1'b0;
          hiccup_index = -1;
        end else begin
          coef_ready = 1'b1;
        end
      end
    endcase
  end

  // STREAM CHECKER
  bit          acquisition_open = 0;
  bit          check_data = 1;
  bit          check_rate = 0;
  bit          drop_expected = 0;   // the next vector must carry DROP
  bit          drop_allowed = 0;    // the next vector may carry DROP without a gap
  int          next_vector = 0;
  int          skipped_vectors = 0;
  int          received_vectors = 0;
  int          extra_vectors = 0;
  int          link_resets = 0;
  int          unsubstituted_vectors = 0;
  int          rx_serial = 0;
  int          word_position = 0;
  logic [31:0] vector_words [16];
  logic [31:0] last_head = '0;
  logic [31:0] received_words [MAX_VECTORS][16];
  int          received_number [MAX_VECTORS];
  longint      vector_cycle [MAX_VECTORS];
  longint      word0_cycle = 0;
  bit          offered_pending = 0;
  logic [31:0] offered_data = '0;
  int          link_low_cycles = 0;
  int          core_low_cycles = 0;
  bit          link_held = 0;
  bit          core_held = 0;

  function automatic bit vector_matches(int number, bit drop);
    logic [31:0] expected;
    for (int i = 0; i < 16; i++) begin
      expected = expected_words[number * 16 + i];
      expected[TAG_DROP] = drop;
      if (vector_words[i] !== expected) return 0;
    end
    return 1;
  endfunction

  function automatic void report_mismatch(int number, bit drop);
    logic [31:0] expected;
    for (int i = 0; i < 16; i++) begin
      expected = expected_words[number * 16 + i];
      expected[TAG_DROP] = drop;
      if (vector_words[i] !== expected) begin
        fail($sformatf("vector %0d word %0d is %08h, expected %08h, and no later vector matches",
                       number, i, vector_words[i], expected));
        return;
      end
    end
  endfunction

  function automatic void check_vector();
    logic [31:0] head;
    bit          drop;
    int          match;
    head = vector_words[0];
    drop = head[TAG_DROP] === 1'b1;
    match = -1;
    rx_serial++;
    for (int i = 1; i < 16; i++)
      if (vector_words[i][31:28] !== head[31:28]) begin
        fail($sformatf("tag of word %0d (%08h) differs from word 0 (%08h)", i, vector_words[i], head));
        break;
      end
    if (!acquisition_open) begin
      fail($sformatf("vector with word 0 %08h received while no acquisition can send one", head));
      return;
    end
    if (received_vectors < MAX_VECTORS) received_words[received_vectors] = vector_words;
    received_vectors++;
    last_head = head;

    if (!check_data) begin
      if (head[TAG_SUBST] !== 1'b1) unsubstituted_vectors++;
      if (received_vectors <= MAX_VECTORS) received_number[received_vectors - 1] = next_vector;
      if (next_vector < MAX_VECTORS) vector_cycle[next_vector] = word0_cycle;
      next_vector++;
      drop_expected = 0;
      drop_allowed = 0;
      return;
    end

    if (next_vector < expected_vectors && vector_matches(next_vector, drop)) begin
      match = next_vector;
    end else begin
      for (int n = next_vector + 1; n < expected_vectors; n++)
        if (vector_matches(n, drop)) begin
          match = n;
          break;
        end
    end
    if (match < 0) begin
      if (next_vector >= expected_vectors && !drop) extra_vectors++;
      else report_mismatch(next_vector < expected_vectors ? next_vector : expected_vectors - 1, drop);
      if (received_vectors <= MAX_VECTORS) received_number[received_vectors - 1] = next_vector;
      next_vector++;
      return;
    end

    if (match == next_vector) begin
      if (drop && !drop_expected && !drop_allowed)
        fail($sformatf("vector %0d carries DROP but follows the previous vector without a gap", match));
      if (!drop && drop_expected)
        fail($sformatf("vector %0d is the first after a link reset and carries no DROP", match));
    end else begin
      if (!drop)
        fail($sformatf("vectors %0d to %0d are missing and vector %0d carries no DROP",
                       next_vector, match - 1, match));
      skipped_vectors += match - next_vector;
    end
    if (check_rate && play_next / 20 - (match + 1) > RATE_LAG_LIMIT)
      fail($sformatf("vector %0d arrives after %0d words, more than %0d samples late", match, play_next,
                     RATE_LAG_LIMIT));
    vector_cycle[match] = word0_cycle;
    if (received_vectors <= MAX_VECTORS) received_number[received_vectors - 1] = match;
    next_vector = match + 1;
    drop_expected = 0;
    drop_allowed = 0;
  endfunction

  function automatic void receive_word(logic [31:0] word);
    if ($isunknown(word)) fail($sformatf("coef_data %08h is unknown in a transfer", word));
    if (word_position == 0) word0_cycle = core_cycle;
    if (word[27:24] !== 4'(word_position)) begin
      fail($sformatf("stream word %08h has INDEX %0d where %0d is due", word, word[27:24], word_position));
      word_position = 0;
      if (word[27:24] !== 4'd0) return;
      word0_cycle = core_cycle;
    end
    vector_words[word_position] = word;
    word_position++;
    if (word_position == 16) begin
      word_position = 0;
      check_vector();
    end
  endfunction

  // Outputs are sampled at the falling clk_link edge, where they hold the values that the
  // next rising edge transfers; coef_ready changes just after each rising edge. Words taken
  // while a core or link reset is asserted belong to an abandoned vector and are ignored.
  always @(negedge clk_link) begin : stream_monitor
    bit taken;
    link_low_cycles = rst_link_n ? 0 : link_low_cycles + 1;
    core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;
    if (!rst_link_n) link_held = 1;
    if (!rst_core_n) core_held = 1;

    if (link_held && rst_link_n) begin
      link_held = 0;
      if (word_position != 0) note($sformatf("link reset abandoned a vector after %0d words", word_position));
      word_position = 0;
      if (core_held) drop_allowed = 1;
      else drop_expected = 1;
      if (acquisition_open) link_resets++;
    end
    if (core_held && rst_core_n) begin
      core_held = 0;
      word_position = 0;
      acquisition_open = 0;
      drop_allowed = 1;
    end

    if ((link_low_cycles > 3 || core_low_cycles > 4) && coef_valid !== 1'b0)
      fail("coef_valid is not low during a reset");

    taken = coef_valid === 1'b1 && coef_ready === 1'b1;
    if (!rst_link_n || !rst_core_n) begin
      offered_pending = 0;
    end else begin
      if (coef_valid !== 1'b0 && coef_valid !== 1'b1) begin
        fail("coef_valid is unknown");
      end else if (offered_pending) begin
        if (coef_valid !== 1'b1) fail($sformatf("coef_valid fell without a transfer of %08h", offered_data));
        else if (coef_data !== offered_data)
          fail($sformatf("coef_data changed from %08h to %08h while offered", offered_data, coef_data));
      end
      offered_pending = coef_valid === 1'b1 && !taken;
      offered_data = coef_data;
    end
    if (taken && rst_link_n && rst_core_n) receive_word(coef_data);
  end

  // HOST BUS
  int apb_wait_limit = 5000;
  int last_access_cycles = 0;
  bit apb_waiting = 0;        // in the access phase, apb_pready not yet seen

  // Outputs are sampled at the falling clk_apb edge; the access completes at the next rising edge.
  // A chained access starts in the cycle right after the previous one, with no idle cycle.
  task automatic apb_access(input bit write, input int address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit completed,
                            input bit chained = 0);
    int waited;
    waited = 0;
    completed = 0;
    error = 0;
    read_data = 'x;
    if (!chained) begin
      @(posedge clk_apb);
      #(APB_DRIVE_NS);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = 14'(address);
    apb_pwdata = write_data;
    @(posedge clk_apb);
    #(APB_DRIVE_NS);
    apb_penable = 1;
    apb_waiting = 1;
    forever begin
      @(negedge clk_apb);
      if (!rst_apb_n) break;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        completed = 1;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr is unknown");
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail("apb_pready is unknown");
        break;
      end
      waited++;
      if (waited > apb_wait_limit) begin
        fail($sformatf("APB access to %04h waited %0d cycles", address, waited));
        break;
      end
    end
    apb_waiting = 0;
    last_access_cycles = waited;
    if (completed) begin
      @(posedge clk_apb);
      #(APB_DRIVE_NS);
    end
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic reg_write(int address, logic [31:0] data, bit chained = 0);
    logic [31:0] unused;
    bit          error, completed;
    apb_access(1, address, data, unused, error, completed, chained);
    if (!completed) fail($sformatf("write to %04h did not complete", address));
    else if (error) fail($sformatf("write of %08h to %04h got apb_pslverr", data, address));
  endtask

  task automatic reg_read(int address, output logic [31:0] data, input bit chained = 0);
    bit error, completed;
    apb_access(0, address, 0, data, error, completed, chained);
    if (!completed) fail($sformatf("read of %04h did not complete", address));
    else if (error) fail($sformatf("read of %04h got apb_pslverr", address));
    else if ($isunknown(data)) fail($sformatf("read of %04h returned %08h", address, data));
  endtask

  task automatic expect_reg(int address, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic expect_slverr(bit write, int address, string what, bit chained = 0);
    logic [31:0] data;
    bit          error, completed;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, completed, chained);
    if (!completed) fail($sformatf("%s: access to %04h did not complete", what, address));
    else if (!error) fail($sformatf("%s: access to %04h completed without apb_pslverr", what, address));
    else if (!write && data !== 32'h0) fail($sformatf("%s: read with apb_pslverr returned %08h", what, data));
  endtask

  // A negative argument leaves that STATUS field unchecked.
  task automatic expect_status(int running, int armed, int active, int pending, int broken, int dropped,
                               string what);
    logic [31:0] status, expected, mask;
    int          fields [6];
    fields = '{running, armed, active, pending, broken, dropped};
    expected = '0;
    mask = 32'hFFFF_FFC0;
    for (int f = 0; f < 6; f++)
      if (fields[f] >= 0) begin
        mask[f] = 1'b1;
        expected[f] = fields[f][0];
      end
    reg_read(STATUS_ADDR, status);
    if ((status & mask) !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, expected, mask));
  endtask

  // MATRICES
  logic [31:0] matrix_image [2][512];   // physical set, entry
  int          active_set = 0;

  task automatic configure();
    for (int p = 0; p < 16; p++) reg_write(FREQ_ADDR + 4 * p, setup[p], p > 0);
    reg_write(THRESHOLD_ADDR, setup[SETUP_THRESHOLD], 1);
    reg_write(MARGIN_LIMIT_ADDR, setup[SETUP_MARGIN_LIMIT], 1);
  endtask

  // Set A is case set 0, set B case set 1; either goes into the shadow set.
  task automatic load_matrix_set(int case_set, logic [31:0] junk_mask = '0);
    int          shadow;
    logic [31:0] value;
    shadow = 1 - active_set;
    for (int entry = 0; entry < 512; entry++) begin
      value = matrix_lines[case_set * 512 + entry] | (junk_mask & 32'hFFFC_0000 & (32'(entry) * 32'h9E37_79B9));
      reg_write(matrix_address(0, entry), value, entry > 0);
      matrix_image[shadow][entry] = sign_extend18(value);
    end
  endtask

  task automatic spot_check_matrix(bit active, int count, string what);
    int entry;
    int physical;
    physical = active ? active_set : 1 - active_set;
    for (int k = 0; k < count; k++) begin
      entry = random_below(512);
      expect_reg(matrix_address(active, entry), matrix_image[physical][entry],
                 $sformatf("%s, entry %0d", what, entry));
    end
  endtask

  task automatic swap_while_idle();
    reg_write(CTRL_ADDR, CTRL_SWAP);
    active_set = 1 - active_set;
    expect_status(0, 0, active_set, 0, -1, -1, "SWAP while idle");
  endtask

  // RESETS
  task automatic power_on();
    rst_core_n = 0;
    rst_link_n = 0;
    rst_adc_n = 0;
    rst_apb_n = 0;
    #(1000.0);
    fork
      begin
        @(posedge clk_core);
        #(CORE_DRIVE_NS);
        rst_core_n = 1;
      end
      begin
        @(posedge clk_link);
        #(CORE_DRIVE_NS);
        rst_link_n = 1;
      end
      begin
        @(posedge clk_adc);
        #(ADC_DRIVE_NS);
        rst_adc_n = 1;
        adc_release_at = $realtime;
      end
      begin
        @(posedge clk_apb);
        #(APB_DRIVE_NS);
        rst_apb_n = 1;
      end
    join
    active_set = 0;
    drop_expected = 0;
    drop_allowed = 1;
    #(300.0);
  endtask

  task automatic pulse_core_reset();
    @(posedge clk_core);
    #(CORE_DRIVE_NS);
    rst_core_n = 0;
    repeat (core_reset_cycles) @(posedge clk_core);
    #(CORE_DRIVE_NS);
    rst_core_n = 1;
    active_set = 0;
  endtask

  task automatic pulse_link_reset();
    @(posedge clk_link);
    #(CORE_DRIVE_NS);
    rst_link_n = 0;
    repeat (8) @(posedge clk_link);
    #(CORE_DRIVE_NS);
    rst_link_n = 1;
  endtask

  task automatic pulse_adc_reset();
    rst_adc_n = 0;
    #(adc_reset_ns);
    rst_adc_n = 1;
    adc_release_at = $realtime;
  endtask

  // The assertion is placed so that the release falls just after a rising clk_apb edge and
  // the next access can start in the first cycle after it.
  task automatic pulse_apb_reset();
    @(posedge clk_apb);
    #(APB_DRIVE_NS + apb_reset_lead);
    rst_apb_n = 0;
    #(apb_reset_ns);
    rst_apb_n = 1;
  endtask

  // ACQUISITIONS
  task automatic drain_stream();
    real quiet_since, limit;
    ready_mode = READY_ALWAYS;
    quiet_since = $realtime;
    limit = $realtime + 200000.0;
    while ($realtime - quiet_since < QUIET_NS) begin
      @(negedge clk_link);
      if (coef_valid === 1'b1 || word_position != 0) quiet_since = $realtime;
      if ($realtime > limit) begin
        fail("the stream does not go quiet");
        break;
      end
    end
  endtask

  function automatic void open_acquisition(bit compare);
    acquisition_open = 1;
    check_data = compare;
    next_vector = 0;
    skipped_vectors = 0;
    received_vectors = 0;
    extra_vectors = 0;
    link_resets = 0;
    unsubstituted_vectors = 0;
  endfunction

  task automatic start_acquisition(int phase_cycles = 0, real phase_fraction = 0.0, bit compare = 1,
                                   logic [31:0] command = CTRL_START, int words = -1);
    while (idle_words > 0) @(negedge clk_adc);
    @(negedge clk_adc);
    drain_stream();
    open_acquisition(compare);
    start_word_expected = adc_index;
    start_word_slack = adc_index_slack;
    play_on = 0;
    play_next = 0;
    play_until = words < 0 ? word_count : words;
    reg_write(CTRL_ADDR, command);
    @(posedge clk_core);
    play_not_before = $realtime + START_SETTLE_NS + (real'(phase_cycles) + phase_fraction) * period_ns;
    adc_align_at = play_not_before;
    play_on = 1;
    expect_status(0, 1, active_set, 0, -1, -1, "after START");
    expect_reg(VECTORS_ADDR, 0, "VECTORS after START");
  endtask

  task automatic stop_acquisition();
    reg_write(CTRL_ADDR, CTRL_STOP);
    play_on = 0;
    drain_stream();
    if (word_position != 0) fail("a vector is incomplete at the end of the acquisition");
    acquisition_open = 0;
  endtask

  task automatic wait_vectors(int count, string what);
    real limit;
    limit = $realtime + real'(count - next_vector + 6) * 1500.0;
    if (ready_mode == READY_HOLD) limit += 70000.0;
    while (next_vector < count && $realtime < limit) @(negedge clk_link);
    if (next_vector < count) fail($sformatf("%s: %0d of %0d vectors arrived", what, next_vector, count));
  endtask

  task automatic wait_words(int count);
    real limit;
    limit = $realtime + real'(count - play_next + 20) * adc_period_ns + START_SETTLE_NS + 2000.0;
    while (play_next < count && $realtime < limit) @(negedge clk_adc);
    if (play_next < count) fail($sformatf("only %0d of %0d ADC words were presented", play_next, count));
  endtask

  task automatic wait_next_vector();
    int serial;
    real limit;
    serial = rx_serial;
    limit = $realtime + 10000.0;
    while (rx_serial == serial && $realtime < limit) @(negedge clk_link);
    if (rx_serial == serial) fail("no vector arrived within 10 us");
  endtask

  // Polled at rising clk_link edges, where the count of words taken is settled.
  task automatic wait_word_position(int position);
    real limit;
    limit = $realtime + 20000.0;
    do @(posedge clk_link);
    while (word_position != position && $realtime < limit);
    if (word_position != position) fail($sformatf("no vector reached word %0d within 20 us", position));
  endtask

  task automatic check_start_word();
    logic [31:0] value;
    reg_read(START_WORD_ADDR, value);
    if (longint'(value) > start_word_expected || longint'(value) < start_word_expected - start_word_slack)
      fail($sformatf("START_WORD is %0d, expected %0d (or up to %0d less next to an ADC reset)", value,
                     start_word_expected, start_word_slack));
  endtask

  task automatic check_drops(string what);
    logic [31:0] drops;
    reg_read(DROPS_ADDR, drops);
    if (int'(drops) > skipped_vectors || int'(drops) < skipped_vectors - link_resets)
      fail($sformatf("%s: DROPS is %0d, but %0d vectors were skipped in the stream (%0d link resets)", what,
                     drops, skipped_vectors, link_resets));
  endtask

  task automatic check_loop_max(string what, output int largest);
    logic [31:0] loop_max;
    reg_read(LOOP_MAX_ADDR, loop_max);
    largest = 0;
    for (int p = 0; p < 4; p++) begin
      if (loop_max[8*p +: 8] == 0 || loop_max[8*p +: 8] == 8'hFF)
        fail($sformatf("%s: LOOP_MAX of partition %0d is %0d", what, p, loop_max[8*p +: 8]));
      if (int'(loop_max[8*p +: 8]) > largest) largest = int'(loop_max[8*p +: 8]);
    end
    note($sformatf("%s: LOOP_MAX %0d %0d %0d %0d cycles", what, loop_max[7:0], loop_max[15:8],
                   loop_max[23:16], loop_max[31:24]));
  endtask

  // Restart when fewer words are left than a step needs.
  task automatic keep_running(int words_needed);
    if (word_count - play_next >= words_needed) return;
    stop_acquisition();
    start_acquisition();
    wait_vectors(2, "restarted acquisition");
  endtask

  // Between two samples the swap may be done at once or wait for the next sample, so STATUS
  // must show either the old set with SWAP_PENDING or the new set without it.
  task automatic expect_swap_state(string what);
    logic [31:0] status;
    reg_read(STATUS_ADDR, status);
    if (status[STATUS_SWAP_PENDING] === 1'b1 ? status[STATUS_ACTIVE_SET] !== 1'(active_set)
                                             : status[STATUS_ACTIVE_SET] !== 1'(1 - active_set))
      fail($sformatf("%s: STATUS %08h, ACTIVE_SET was %0d", what, status, active_set));
  endtask

  // The whole case, with the swap placed while the words wait.
  task automatic run_whole_case();
    int swap_at;
    swap_at = setup[SETUP_SWAP_SAMPLE] == NO_SWAP ? -1 : int'(setup[SETUP_SWAP_SAMPLE]);
    if (swap_at == 0) begin
      reg_write(CTRL_ADDR, CTRL_SWAP);
      active_set = 1 - active_set;
    end
    start_acquisition();
    if (swap_at > 0) begin
      play_until = 20 * swap_at;
      wait_words(play_until);
      #(3500.0);
      expect_status(1, 0, active_set, 0, 0, -1, "before the case's SWAP");
      reg_write(CTRL_ADDR, CTRL_SWAP);
      expect_swap_state("SWAP while the words wait");
      active_set = 1 - active_set;
      play_until = word_count;
    end
    wait_vectors(1, "first vector");
    check_start_word();
    wait_words(word_count);
    wait_vectors(expected_vectors, "whole case");
    #(3000.0);
    check_rate = 0;
    expect_reg(VECTORS_ADDR, word_count / 20, "VECTORS at the end of the case");
    if (received_vectors != word_count / 20)
      fail($sformatf("%0d vectors received for %0d words", received_vectors, word_count));
    if (extra_vectors > 0) note($sformatf("%0d vectors past the case's list were received unchecked", extra_vectors));
    expect_status(1, 0, active_set, 0, 0, 0, "at the end of the case");
    expect_reg(BREAK_ADDR, 0, "BREAK at the end of the case");
    expect_reg(DROPS_ADDR, 0, "DROPS at the end of the case");
    expect_reg(SUBST_SEEN_ADDR, setup[SETUP_SUBST_SEEN], "SUBST_SEEN at the end of the case");
    expect_reg(MARGIN_SEEN_ADDR, setup[SETUP_MARGIN_SEEN], "MARGIN_SEEN at the end of the case");
  endtask

  task automatic prepare(string default_case, bit second_set = 0);
    power_on();
    load_case(case_override != "" ? case_override : default_case);
    configure();
    load_matrix_set(0);
    swap_while_idle();
    spot_check_matrix(1, 8, "set A in the active set");
    if (second_set || setup[SETUP_SWAP_SAMPLE] != NO_SWAP) begin
      load_matrix_set(1);
      spot_check_matrix(0, 8, "set B in the shadow set");
    end
  endtask

  // TESTS
  task automatic test_workload();
    int  first, last, largest;
    real mean;
    prepare("workload");
    check_rate = 1;
    run_whole_case();
    first = expected_vectors > 8 ? 2 : 0;
    last = expected_vectors - 1;
    if (last <= first) begin
      fail("the workload is too short for a vector rate");
    end else begin
      mean = real'(vector_cycle[last] - vector_cycle[first]) / real'(last - first);
      note($sformatf("mean vector interval %0.3f clk_core cycles over vectors %0d to %0d", mean, first, last));
      $display("FIGURE vector_cycles %0d", $rtoi(mean + 0.5));
    end
    check_loop_max("end of the workload", largest);
    $display("FIGURE loop_cycles %0d", largest);
    stop_acquisition();
    expect_status(0, 0, active_set, 0, 0, 0, "after STOP");
  endtask

  task automatic test_start();
    int  phase, largest;
    real fraction;
    prepare("workload");
    for (int round = 0; round < 12; round++) begin
      phase = round == 0 ? 0 : round == 1 ? 139 : random_below(140);
      fraction = round < 2 ? 0.0 : real'(random_below(1000)) / 1000.0;
      if (round > 0) idle_words = 2 + random_below(6);
      reg_write(LOOP_MAX_ADDR, 32'h0);
      start_acquisition(phase, fraction);
      wait_vectors(1, "first vector");
      // vector 0 may leave before the prediction for sample 1 returns; sample 1's own loop
      // cannot end within this wait
      repeat (100) @(posedge clk_core);
      check_loop_max($sformatf("sample 0, word 0 at phase %0d.%03d", phase, $rtoi(fraction * 1000.0)), largest);
      expect_status(1, 0, active_set, 0, 0, 0, "running after the first vector");
      check_start_word();
      wait_vectors(3, $sformatf("start at phase %0d", phase));
      stop_acquisition();
      expect_status(0, 0, active_set, 0, 0, 0, "after STOP");
      expect_reg(VECTORS_ADDR, received_vectors, "VECTORS after STOP");
    end

    // the two start runs take one half of the sweep each
    restart_sweep(seed % 2 == 1 ? 0 : SWEEP_STEPS / 2, SWEEP_STEPS / 2);
  endtask

  // START and STOP in one write while the words flow, placed one clk_apb cycle later at each
  // step over a whole sample period. The ADC phase moves by one clk_core cycle from step to
  // step, so the flush lands in every clk_core cycle of a sample: within a mixer word, during
  // the CORDIC, in the phase output and in both passes. Each restart must give the case's
  // vector 0.
  task automatic restart_sweep(int first, int count);
    real         flush_at;
    int          phase;
    logic [31:0] causes;
    phase = first % 3;
    start_acquisition(phase);
    for (int step = first; step < first + count; step++) begin
      flush_at = play_not_before + SWEEP_FROM_NS + real'(step / 3) * apb_period_ns;
      while (next_vector == 0 && $realtime < flush_at + 8000.0) @(negedge clk_link);
      if (next_vector == 0) begin
        reg_read(BREAK_ADDR, causes);
        fail($sformatf("%s gave no vector 0 (BREAK %02h)",
                       step == first ? "the first START" : $sformatf("restart %0d", step - 1), causes));
        reg_write(BREAK_ADDR, causes);
      end else if ($realtime > flush_at) begin
        fail($sformatf("restart %0d: vector 0 came %0.1f ns after the planned flush", step, $realtime - flush_at));
      end else begin
        #(flush_at - $realtime);
      end

      play_on = 0;
      reg_write(CTRL_ADDR, CTRL_START | CTRL_STOP);
      @(posedge clk_core);
      phase = (step + 1) % 3;
      play_next = 0;
      play_until = word_count;
      play_not_before = $realtime + START_SETTLE_NS + real'(phase) * period_ns;
      adc_align_at = play_not_before;
      play_on = 1;

      // A vector fitted before the flush is still sent, and is out well before word 0.
      #(START_SETTLE_NS - 20.0);
      open_acquisition(1);
    end
    wait_vectors(3, "after the last restart");
    stop_acquisition();
    expect_status(0, 0, active_set, 0, 0, 0, "after the restart sweep");
    note($sformatf("restart sweep: steps %0d to %0d", first, first + count - 1));
  endtask

  task automatic test_valid_mismatch();
    prepare("workload");

    // armed, the first time before any word since reset; the first restart runs with every
    // probe substituted
    for (int attempt = 0; attempt < 3; attempt++) begin
      drain_stream();
      reg_write(CTRL_ADDR, CTRL_START);
      #(300.0);
      mismatch_group = attempt;
      mismatch_idle = 1;
      idle_words = 1;
      #(1000.0);
      expect_reg(BREAK_ADDR, BREAK_VALID_MISMATCH, "valid mismatch while armed");
      expect_status(0, 0, active_set, 0, 1, 0, "after a valid mismatch while armed");
      reg_write(BREAK_ADDR, BREAK_VALID_MISMATCH);
      if (attempt == 0) reg_write(THRESHOLD_ADDR, 32'h0000_FFFF);
      start_acquisition(0, 0.0, attempt != 0);
      wait_vectors(2, $sformatf("START after a break while armed, attempt %0d", attempt));
      check_start_word();
      stop_acquisition();
      if (attempt == 0) begin
        if (unsubstituted_vectors != 0) fail("vectors without SUBST while every probe is substituted");
        reg_write(THRESHOLD_ADDR, setup[SETUP_THRESHOLD]);
        reg_write(SUBST_SEEN_ADDR, 32'hFFFF);
      end
    end

    // idle: no break
    mismatch_group = 2;
    mismatch_idle = 1;
    idle_words = 3;
    #(1000.0);
    expect_reg(BREAK_ADDR, 0, "valid mismatch while idle");

    // running: one group at a time
    for (int g = 0; g < 4; g++) begin
      start_acquisition();
      mismatch_group = g;
      mismatch_word = 20 * (2 + g) + 3 + 5 * g;
      wait_words(mismatch_word + 40);
      expect_reg(BREAK_ADDR, BREAK_VALID_MISMATCH, $sformatf("valid %0d low at word %0d", g, mismatch_word));
      expect_status(0, 0, active_set, 0, 1, 0, "after a valid mismatch while running");
      play_on = 0;
      drain_stream();
      if (next_vector > mismatch_word / 20 + 1)
        fail($sformatf("%0d vectors sent after a break at word %0d", next_vector, mismatch_word));
      expect_reg(VECTORS_ADDR, received_vectors, "VECTORS after the break");
      acquisition_open = 0;
      mismatch_word = -1;
      reg_write(BREAK_ADDR, BREAK_VALID_MISMATCH);
      expect_status(0, 0, active_set, 0, 0, 0, "after clearing BREAK");
    end

    // samples closer than the loop latency: OVERRUN
    adc_period_ns = 30.0;
    start_acquisition(0, 0.0, 0);
    wait_words(400);
    expect_reg(BREAK_ADDR, BREAK_OVERRUN, "BREAK with samples 84 clk_core cycles apart", BREAK_OVERRUN);
    expect_status(0, 0, active_set, 0, 1, 0, "after an overrun");
    play_on = 0;
    drain_stream();
    acquisition_open = 0;
    adc_period_ns = 49.99;
    reg_write(BREAK_ADDR, 32'h3F);

    // words faster than the ring is read: OVERFLOW, after the vectors fitted before it
    adc_period_ns = FAST_ADC_NS;
    start_acquisition();
    #(6000.0);
    play_on = 0;
    expect_reg(BREAK_ADDR, BREAK_OVERFLOW, $sformatf("BREAK with a word every %0.1f ns", FAST_ADC_NS));
    expect_status(0, 0, active_set, 0, 1, 0, "after an overflow");
    drain_stream();
    if (received_vectors < 1) fail("no vector came out before the overflow");
    note($sformatf("%0d vectors before the overflow", received_vectors));
    acquisition_open = 0;
    adc_period_ns = 49.99;
    reg_write(BREAK_ADDR, 32'h3F);

    start_acquisition();
    wait_vectors(3, "start after the breaks");
    check_start_word();
    stop_acquisition();
  endtask

  task automatic test_adc_reset();
    prepare("workload");

    // while armed
    drain_stream();
    reg_write(CTRL_ADDR, CTRL_START);
    #(300.0);
    pulse_adc_reset();
    expect_status(0, 0, active_set, 0, 1, -1, "after an ADC reset while armed");
    expect_reg(BREAK_ADDR, BREAK_ADC_RESET, "BREAK after an ADC reset while armed");
    reg_write(CTRL_ADDR, CTRL_STOP);
    reg_write(BREAK_ADDR, BREAK_ADC_RESET);

    // while running, at each clk_core cycle of a word
    for (int place = 0; place < 7; place++) begin
      start_acquisition();
      wait_vectors(2 + place % 3, "before the ADC reset");
      @(posedge clk_adc);
      #((real'(place) + 0.3) * period_ns);
      pulse_adc_reset();
      play_on = 0;
      idle_words = 5;
      expect_status(0, 0, active_set, 0, 1, -1, $sformatf("after an ADC reset %0d cycles into a word", place));
      expect_reg(BREAK_ADDR, BREAK_ADC_RESET, "BREAK after an ADC reset");
      drain_stream();
      acquisition_open = 0;
      reg_write(BREAK_ADDR, BREAK_ADC_RESET);
      start_acquisition();
      wait_vectors(3, "restart after the ADC reset");
      check_start_word();
      stop_acquisition();
      expect_reg(BREAK_ADDR, 0, "BREAK after the restart");
    end
  endtask

  task automatic test_apb_reset();
    int          entry_x, entry_y, shadow, hits;
    logic [31:0] value_x, value_y, value_old, value_lost, kept, unused;
    bit          error, completed, hit;
    logic [31:0] id;
    prepare("workload");
    shadow = 1 - active_set;
    hits = 0;
    start_acquisition();
    wait_vectors(2, "before the APB resets");
    for (int point = 0; point < APB_RESET_POINTS; point++) begin
      keep_running(300);
      entry_x = random_below(512);
      entry_y = (entry_x + 1 + random_below(511)) % 512;
      value_old = 32'(random_below(1 << 18));
      value_x = 32'(random_below(1 << 18));
      value_y = 32'(random_below(1 << 18));
      value_lost = 32'(random_below(1 << 18));
      reg_write(matrix_address(0, entry_x), value_old);
      wait_next_vector();
      repeat (point * 10) @(posedge clk_core);
      hit = 0;
      fork
        apb_access(1, matrix_address(0, entry_x), value_lost, unused, error, completed);
        begin
          wait (apb_penable === 1'b1);
          repeat (1 + point % 3) @(posedge clk_apb);
          #(APB_DRIVE_NS + apb_reset_lead);
          if (apb_waiting) begin
            hit = 1;
            rst_apb_n = 0;
            #(apb_reset_ns);
            rst_apb_n = 1;
          end
        end
      join
      if (hit) hits++;
      else note($sformatf("point %0d: the access completed before the reset", point));
      if (point % 2 == 1) begin
        reg_read(ID_ADDR, id, hit);
        if (id[31:8] !== ID_CODE) fail($sformatf("ID read first after an APB reset returned %08h", id));
      end

      // The abandoned write lands whole or not at all.
      reg_read(matrix_address(0, entry_x), kept, hit || point % 2 == 1);
      if (kept !== sign_extend18(value_old) && kept !== sign_extend18(value_lost))
        fail($sformatf("point %0d: entry %0d reads %08h after an abandoned write of %05h over %05h", point,
                       entry_x, kept, value_lost, value_old));
      reg_write(matrix_address(0, entry_x), value_x, 1);
      reg_write(matrix_address(0, entry_y), value_y, 1);
      matrix_image[shadow][entry_x] = sign_extend18(value_x);
      matrix_image[shadow][entry_y] = sign_extend18(value_y);
      expect_reg(matrix_address(0, entry_x), sign_extend18(value_x), $sformatf("point %0d, first word", point));
      expect_reg(matrix_address(0, entry_y), sign_extend18(value_y), $sformatf("point %0d, second word", point));
      #(2000.0);
      expect_reg(matrix_address(0, entry_x), sign_extend18(value_x), $sformatf("point %0d, later", point));
    end
    if (hits < APB_RESET_POINTS / 2 + 1)
      fail($sformatf("only %0d of %0d APB resets fell inside a waiting access", hits, APB_RESET_POINTS));
    else note($sformatf("%0d of %0d APB resets fell inside a waiting access", hits, APB_RESET_POINTS));
    wait_vectors(next_vector + 2, "after the APB resets");
    expect_status(1, 0, active_set, 0, 0, 0, "after the APB resets");
    stop_acquisition();
    spot_check_matrix(1, 8, "active set after the APB resets");
  endtask

  task automatic test_backpressure();
    real limit;
    int  stalled;
    prepare("workload");
    start_acquisition();
    wait_vectors(2, "before the back-pressure");

    // long stall in the middle of a vector
    wait_word_position(5);
    ready_mode = READY_HOLD;
    stalled = next_vector;
    #(70000.0);
    ready_mode = READY_ALWAYS;
    wait_vectors(stalled + 2, "stalled vector and the one after it");
    if (skipped_vectors == 0) fail("the 70 us stall dropped no vector");
    note($sformatf("%0d vectors dropped in the stall", skipped_vectors));

    // one cycle low at each word position
    ready_mode = READY_HICCUP;
    for (int position = 0; position < 16; position++) begin
      wait_next_vector();
      hiccup_index = position;
      limit = $realtime + 5000.0;
      while (hiccup_index >= 0 && $realtime < limit) @(negedge clk_link);
      if (hiccup_index >= 0) fail($sformatf("no word with INDEX %0d was offered", position));
      hiccup_index = -1;
    end
    ready_mode = READY_RANDOM;
    wait_vectors(next_vector + 4, "random coef_ready");

    wait_words(word_count);
    ready_mode = READY_ALWAYS;
    #(4000.0);
    expect_status(1, 0, active_set, 0, 0, 1, "after the stall");
    expect_reg(BREAK_ADDR, 0, "BREAK after the stall");
    stop_acquisition();
    check_drops("after the stall");
    reg_write(DROPS_ADDR, 32'h0000_1234);
    expect_reg(DROPS_ADDR, 0, "DROPS after a write");
    expect_status(0, 0, active_set, 0, 0, 0, "after clearing DROPS");
  endtask

  task automatic swap_then_write(string what);
    int          entry, old_active;
    logic [31:0] value;
    entry = random_below(512);
    value = 32'(random_below(1 << 18));
    old_active = active_set;
    reg_write(CTRL_ADDR, CTRL_SWAP);
    reg_write(matrix_address(0, entry), value, 1);
    note($sformatf("%s: shadow write after SWAP waited %0d clk_apb cycles", what, last_access_cycles));
    active_set = 1 - old_active;
    matrix_image[old_active][entry] = sign_extend18(value);
    expect_reg(matrix_address(0, entry), matrix_image[old_active][entry], {what, ": shadow set after SWAP"});
    expect_reg(matrix_address(1, entry), matrix_image[active_set][entry], {what, ": active set after SWAP"});
    expect_status(-1, 0, active_set, 0, -1, -1, {what, ": after SWAP and write"});
  endtask

  task automatic test_swap();
    int          entry;
    logic [31:0] kept;
    prepare("swap", 1);
    if (setup[SETUP_SWAP_SAMPLE] == NO_SWAP) fail("the swap case has no swap sample");
    run_whole_case();
    stop_acquisition();

    swap_then_write("idle");
    start_acquisition(0, 0.0, 0);
    wait_vectors(2, "unchecked acquisition");
    for (int k = 0; k < 3; k++) begin
      wait_next_vector();
      repeat (k * 45) @(posedge clk_core);
      swap_then_write($sformatf("mid-acquisition, %0d cycles after a vector", k * 45));
    end
    wait_vectors(next_vector + 3, "after the swaps");
    if (last_head[TAG_SET] !== 1'(active_set))
      fail($sformatf("vector after the swaps has SET %0d, ACTIVE_SET is %0d", last_head[TAG_SET], active_set));
    stop_acquisition();

    entry = random_below(512);
    kept = matrix_image[active_set][entry];
    expect_slverr(1, matrix_address(1, entry), "write to the active set");
    expect_reg(matrix_address(1, entry), kept, "active set after a refused write");

    // saturating coefficients, with the case's first set in physical set 1 as the model has it
    load_case("saturate");
    if (active_set == 1) swap_while_idle();
    load_matrix_set(0);
    swap_while_idle();
    configure();
    reg_write(SUBST_SEEN_ADDR, 32'hFFFF);
    reg_write(MARGIN_SEEN_ADDR, 32'hFFFF);
    run_whole_case();
    stop_acquisition();
  endtask

  task automatic test_subst();
    logic [31:0] now;
    prepare("subst");
    if (setup[SETUP_SUBST_SEEN][15:0] == 0) fail("the subst case substitutes no probe");
    run_whole_case();
    reg_read(SUBST_NOW_ADDR, now);
    if ((now[15:0] != 0) !== last_head[TAG_SUBST])
      fail($sformatf("SUBST_NOW %04h disagrees with the SUBST tag of the last vector", now[15:0]));
    if (now[31:16] != 0) fail($sformatf("SUBST_NOW %08h has bits above 15", now));
    stop_acquisition();
    run_margin_steps();

    // a probe comes back from substitution as a swap restarts the extrapolation
    load_case("swap_return");
    load_matrix_set(1);
    configure();
    reg_write(SUBST_SEEN_ADDR, 32'hFFFF);
    reg_write(MARGIN_SEEN_ADDR, 32'hFFFF);
    run_whole_case();
    stop_acquisition();
  endtask

  // One sample at a time, with MARGIN_LIMIT set before each so that the correction of probe
  // n mod 16 lies on it or one above it. THRESHOLD is rewritten beside it, in either order,
  // and must leave the limit alone.
  task automatic run_margin_steps();
    logic [47:0] step;
    reg_write(MARGIN_SEEN_ADDR, 32'hFFFF);
    for (int n = 0; n < expected_vectors; n++) begin
      step = margin_steps[n];
      if (n % 2 == 0) begin
        reg_write(MARGIN_LIMIT_ADDR, {16'h0, step[47:32]});
        reg_write(THRESHOLD_ADDR, setup[SETUP_THRESHOLD], 1);
      end else begin
        reg_write(THRESHOLD_ADDR, setup[SETUP_THRESHOLD]);
        reg_write(MARGIN_LIMIT_ADDR, {16'h0, step[47:32]}, 1);
      end
      if (n == 0) start_acquisition(0, 0.0, 1, CTRL_START, 20);
      else play_until = 20 * (n + 1);
      wait_vectors(n + 1, $sformatf("margin step %0d", n));
      expect_reg(MARGIN_SEEN_ADDR, {16'h0, step[31:16]},
                 $sformatf("MARGIN_SEEN of sample %0d with MARGIN_LIMIT %04h", n, step[47:32]));
      expect_reg(SUBST_NOW_ADDR, {16'h0, step[15:0]}, $sformatf("SUBST_NOW of sample %0d", n));
      reg_write(MARGIN_SEEN_ADDR, 32'hFFFF);
    end
    stop_acquisition();
  endtask

  task automatic test_resets();
    logic [31:0] id;
    prepare("workload");

    // core reset while a vector streams
    start_acquisition();
    ready_mode = READY_RANDOM;
    wait_vectors(2 + random_below(3), "before the core reset");
    wait_word_position(1 + random_below(14));
    fork
      pulse_core_reset();
      begin
        repeat (2) @(posedge clk_apb);
        expect_slverr(0, STATUS_ADDR, "read during a core reset");
      end
    join
    play_on = 0;
    expect_reg(ID_ADDR, {ID_CODE, 8'h01}, "ID first after a core reset", 32'hFFFF_FF0F);
    expect_core_cleared("after a core reset");
    drain_stream();

    // the partitions run with cleared registers too, until the host writes them
    load_case("cleared");
    swap_while_idle();
    start_acquisition();
    wait_vectors(expected_vectors, "acquisition with cleared registers");
    stop_acquisition();
    expect_reg(MARGIN_SEEN_ADDR, setup[SETUP_MARGIN_SEEN], "MARGIN_SEEN with cleared registers");
    expect_reg(SUBST_SEEN_ADDR, setup[SETUP_SUBST_SEEN], "SUBST_SEEN with cleared registers");

    load_case(case_override != "" ? case_override : "workload");
    configure();
    start_acquisition();
    wait_vectors(3, "restart after the core reset");
    check_start_word();
    stop_acquisition();

    // link reset while a vector streams
    start_acquisition();
    ready_mode = READY_RANDOM;
    wait_vectors(2 + random_below(3), "before the link reset");
    wait_word_position(1 + random_below(14));
    pulse_link_reset();
    expect_status(1, 0, active_set, 0, 0, -1, "first access after a link reset");
    wait_vectors(next_vector + 3, "after the link reset");
    expect_reg(BREAK_ADDR, 0, "BREAK after the link reset");
    stop_acquisition();
    check_drops("after the link reset");

    // ADC reset at a random point
    start_acquisition();
    ready_mode = READY_RANDOM;
    wait_vectors(2, "before the ADC reset");
    #(real'(random_below(2000)) * 0.5);
    pulse_adc_reset();
    play_on = 0;
    idle_words = 4;
    expect_status(0, 0, active_set, 0, 1, -1, "first access after an ADC reset");
    expect_reg(BREAK_ADDR, BREAK_ADC_RESET, "BREAK after an ADC reset");
    drain_stream();
    acquisition_open = 0;
    reg_write(BREAK_ADDR, BREAK_ADC_RESET);
    start_acquisition();
    wait_vectors(3, "restart after the ADC reset");
    check_start_word();
    stop_acquisition();

    // APB reset at a random point, with an access in flight
    start_acquisition();
    ready_mode = READY_RANDOM;
    wait_vectors(2, "before the APB reset");
    fork
      begin
        logic [31:0] unused;
        bit          error, completed;
        apb_access(0, VECTORS_ADDR, 0, unused, error, completed);
      end
      begin
        repeat (1 + random_below(8)) @(posedge clk_apb);
        pulse_apb_reset();
      end
    join
    reg_read(ID_ADDR, id, 1);
    if (id[31:8] !== ID_CODE) fail($sformatf("ID read first after an APB reset returned %08h", id));
    wait_vectors(next_vector + 3, "after the APB reset");
    expect_status(1, 0, active_set, 0, 0, -1, "after the APB reset");
    stop_acquisition();
    check_drops("after the APB reset");

    // all four together
    start_acquisition();
    ready_mode = READY_RANDOM;
    wait_vectors(2, "before the four resets");
    wait_word_position(1 + random_below(14));
    @(posedge clk_link);
    #(CORE_DRIVE_NS);
    rst_core_n = 0;
    rst_link_n = 0;
    rst_adc_n = 0;
    rst_apb_n = 0;
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk_core);
        #(CORE_DRIVE_NS);
        rst_core_n = 1;
      end
      begin
        repeat (8) @(posedge clk_link);
        #(CORE_DRIVE_NS);
        rst_link_n = 1;
      end
      begin
        #(adc_reset_ns);
        rst_adc_n = 1;
        adc_release_at = $realtime;
      end
      begin
        #(apb_reset_ns);
        rst_apb_n = 1;
      end
    join
    active_set = 0;
    play_on = 0;
    expect_reg(ID_ADDR, {ID_CODE, 8'h01}, "ID first after the four resets", 32'hFFFF_FF0F);
    expect_core_cleared("after the four resets");
    drain_stream();
    configure();
    swap_while_idle();
    start_acquisition();
    wait_vectors(3, "restart after the four resets");
    check_start_word();
    stop_acquisition();
  endtask

  task automatic expect_core_cleared(string what);
    expect_status(0, 0, 0, 0, 0, 0, what);
    expect_reg(BREAK_ADDR, 0, {"BREAK ", what});
    expect_reg(DROPS_ADDR, 0, {"DROPS ", what});
    expect_reg(SUBST_SEEN_ADDR, 0, {"SUBST_SEEN ", what});
    expect_reg(MARGIN_SEEN_ADDR, 0, {"MARGIN_SEEN ", what});
    expect_reg(THRESHOLD_ADDR, 0, {"THRESHOLD ", what});
    expect_reg(MARGIN_LIMIT_ADDR, 0, {"MARGIN_LIMIT ", what});
    expect_reg(VECTORS_ADDR, 0, {"VECTORS ", what});
    expect_reg(START_WORD_ADDR, 0, {"START_WORD ", what});
    expect_reg(LOOP_MAX_ADDR, 0, {"LOOP_MAX ", what});
    expect_reg(FREQ_ADDR, 0, {"FREQ0 ", what});
    expect_reg(FREQ_ADDR + 60, 0, {"FREQ15 ", what});
  endtask

  task automatic test_regs();
    logic [31:0] id, value, seen;
    int          largest;
    int          undefined [10] = '{'h034, 'h038, 'h03C, 'h080, 'h0FC, 'h100, 'h800, 'hFFC, 'h3000, 'h3FFC};
    int          zero_regs [13] = '{CTRL_ADDR, STATUS_ADDR, BREAK_ADDR, DROPS_ADDR, SUBST_NOW_ADDR, SUBST_SEEN_ADDR,
                                    MARGIN_SEEN_ADDR, THRESHOLD_ADDR, MARGIN_LIMIT_ADDR, VECTORS_ADDR,
                                    START_WORD_ADDR, LOOP_MAX_ADDR, FREQ_ADDR};
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    power_on();

    // reset values
    reg_read(ID_ADDR, id);
    if (id[31:8] !== ID_CODE || id[3:0] !== ID_REVISION) fail($sformatf("ID reads %08h", id));
    if (id[7:4] < 5 || id[7:4] > 7) fail($sformatf("ID gives MAC_COLUMNS %0d", id[7:4]));
    note($sformatf("ID %08h, MAC_COLUMNS %0d", id, id[7:4]));
    foreach (zero_regs[r]) expect_reg(zero_regs[r], 0, "reset value");
    for (int p = 1; p < 16; p++) expect_reg(FREQ_ADDR + 4 * p, 0, "FREQ reset value");

    // read-write registers
    foreach (patterns[k]) begin
      reg_write(THRESHOLD_ADDR, patterns[k]);
      reg_write(MARGIN_LIMIT_ADDR, ~patterns[k]);
      for (int p = 0; p < 16; p++) reg_write(FREQ_ADDR + 4 * p, patterns[k] ^ (32'(p) * 32'h0101_0101), 1);
      expect_reg(THRESHOLD_ADDR, patterns[k] & 32'hFFFF, "THRESHOLD");
      expect_reg(MARGIN_LIMIT_ADDR, ~patterns[k] & 32'hFFFF, "MARGIN_LIMIT");
      for (int p = 0; p < 16; p++) expect_reg(FREQ_ADDR + 4 * p, patterns[k] ^ (32'(p) * 32'h0101_0101), "FREQ");
    end

    // read-only and write-only registers
    reg_write(ID_ADDR, 32'hFFFF_FFFF);
    reg_write(STATUS_ADDR, 32'hFFFF_FFFF);
    reg_write(SUBST_NOW_ADDR, 32'hFFFF_FFFF);
    reg_write(VECTORS_ADDR, 32'hFFFF_FFFF);
    reg_write(START_WORD_ADDR, 32'hFFFF_FFFF);
    reg_write(BREAK_ADDR, 32'hFFFF_FFFF);
    reg_write(SUBST_SEEN_ADDR, 32'hFFFF_FFFF);
    reg_write(MARGIN_SEEN_ADDR, 32'hFFFF_FFFF);
    reg_write(CTRL_ADDR, 32'hFFFF_FFF8);
    expect_reg(ID_ADDR, id, "ID after a write");
    expect_reg(STATUS_ADDR, 0, "STATUS after writes");
    expect_reg(SUBST_NOW_ADDR, 0, "SUBST_NOW after a write");
    expect_reg(VECTORS_ADDR, 0, "VECTORS after a write");
    expect_reg(START_WORD_ADDR, 0, "START_WORD after a write");
    expect_reg(BREAK_ADDR, 0, "BREAK after a write");
    expect_reg(CTRL_ADDR, 0, "CTRL reads 0");

    // undefined addresses
    foreach (undefined[u]) begin
      expect_slverr(0, undefined[u], $sformatf("read of undefined %04h", undefined[u]));
      expect_slverr(1, undefined[u], $sformatf("write to undefined %04h", undefined[u]));
    end
    expect_reg(THRESHOLD_ADDR, patterns[2] & 32'hFFFF, "THRESHOLD after undefined writes");

    // matrix region: bits 31:18 ignored, reads sign-extended
    load_case(case_override != "" ? case_override : "workload");
    configure();
    load_matrix_set(0, 32'hFFFF_FFFF);
    spot_check_matrix(0, 16, "shadow set written with bits 31:18 set");
    swap_while_idle();
    spot_check_matrix(1, 16, "active set after SWAP");
    value = matrix_image[active_set][77];
    expect_slverr(1, matrix_address(1, 77), "write to the active set");
    expect_reg(matrix_address(1, 77), value, "active set after a refused write");

    // BREAK is RW1C
    start_acquisition();
    mismatch_group = 3;
    mismatch_word = 30;
    wait_words(60);
    play_on = 0;
    mismatch_word = -1;
    drain_stream();
    acquisition_open = 0;
    expect_reg(BREAK_ADDR, BREAK_VALID_MISMATCH, "BREAK after a valid mismatch");
    reg_write(BREAK_ADDR, ~BREAK_VALID_MISMATCH);
    expect_reg(BREAK_ADDR, BREAK_VALID_MISMATCH, "BREAK after writing 1 to the other bits");
    expect_status(0, 0, active_set, 0, 1, 0, "STATUS with BREAK set");
    reg_write(BREAK_ADDR, BREAK_VALID_MISMATCH);
    expect_reg(BREAK_ADDR, 0, "BREAK after clearing");
    expect_status(0, 0, active_set, 0, 0, 0, "STATUS with BREAK clear");

    // every probe substituted: SUBST_SEEN and SUBST_NOW
    reg_write(THRESHOLD_ADDR, 32'h0000_FFFF);
    start_acquisition(0, 0.0, 0);
    wait_vectors(4, "all probes substituted");
    expect_reg(SUBST_NOW_ADDR, 32'h0000_FFFF, "SUBST_NOW with THRESHOLD FFFF");
    stop_acquisition();
    if (unsubstituted_vectors != 0)
      fail($sformatf("%0d vectors without SUBST while every probe is substituted", unsubstituted_vectors));
    expect_reg(SUBST_SEEN_ADDR, 32'h0000_FFFF, "SUBST_SEEN with THRESHOLD FFFF");
    reg_write(SUBST_SEEN_ADDR, 32'h0000_0000);
    expect_reg(SUBST_SEEN_ADDR, 32'h0000_FFFF, "SUBST_SEEN after writing 0");
    reg_write(SUBST_SEEN_ADDR, 32'hFFFF_00FF);
    expect_reg(SUBST_SEEN_ADDR, 32'h0000_FF00, "SUBST_SEEN after clearing 7:0");
    reg_write(SUBST_SEEN_ADDR, 32'h0000_FF00);
    expect_reg(SUBST_SEEN_ADDR, 0, "SUBST_SEEN after clearing 15:8");

    // 8000 is still above every magnitude of the case
    reg_write(THRESHOLD_ADDR, 32'h0000_8000);
    start_acquisition(0, 0.0, 0);
    wait_vectors(3, "THRESHOLD 8000");
    expect_reg(SUBST_NOW_ADDR, 32'h0000_FFFF, "SUBST_NOW with THRESHOLD 8000");
    stop_acquisition();
    reg_write(SUBST_SEEN_ADDR, 32'h0000_FFFF);

    // zero margin limit: MARGIN_SEEN
    reg_write(THRESHOLD_ADDR, 32'h0);
    reg_write(MARGIN_LIMIT_ADDR, 32'h0);
    start_acquisition(0, 0.0, 0);
    wait_vectors(6, "zero margin limit");
    stop_acquisition();
    reg_read(MARGIN_SEEN_ADDR, seen);
    if (seen[15:0] == 0 || seen[31:16] != 0) fail($sformatf("MARGIN_SEEN is %08h with MARGIN_LIMIT 0", seen));
    reg_write(MARGIN_SEEN_ADDR, seen & 32'h0F0F);
    expect_reg(MARGIN_SEEN_ADDR, seen & 32'hF0F0, "MARGIN_SEEN after clearing some bits");
    reg_write(MARGIN_SEEN_ADDR, 32'hFFFF_FFFF);
    expect_reg(MARGIN_SEEN_ADDR, 0, "MARGIN_SEEN after clearing");

    // history and the stream, with the case's settings
    configure();
    start_acquisition();
    wait_vectors(20, "history run");
    stop_acquisition();
    expect_reg(VECTORS_ADDR, received_vectors, "VECTORS after the history run");
    if (received_vectors > 64) fail("the history run overran the history");
    for (int r = 0; r < received_vectors && r < 64; r++)
      for (int i = 0; i < 16; i++)
        if (r < 4 || r == received_vectors - 1 || i == r % 16)
          expect_reg(HISTORY_ADDR + 64 * (received_number[r] % 64) + 4 * i, received_words[r][i],
                     $sformatf("history of vector %0d, word %0d", received_number[r], i));

    // START with STOP in one write re-arms a running acquisition
    start_acquisition();
    wait_vectors(2, "before START and STOP together");
    play_on = 0;
    start_acquisition(0, 0.0, 1, CTRL_START | CTRL_STOP);
    wait_vectors(2, "after START and STOP together");
    stop_acquisition();

    // SWAP with START while idle swaps at once, then arms
    reg_write(CTRL_ADDR, CTRL_SWAP | CTRL_START);
    active_set = 1 - active_set;
    expect_status(0, 1, active_set, 0, 0, 0, "after SWAP and START together");
    reg_write(CTRL_ADDR, CTRL_STOP | CTRL_SWAP);
    active_set = 1 - active_set;
    expect_status(0, 0, active_set, 0, 0, 0, "after STOP and SWAP together while armed");

    // LOOP_MAX and DROPS clear on any write
    check_loop_max("history run", largest);
    reg_write(LOOP_MAX_ADDR, 32'hFFFF_FFFF);
    expect_reg(LOOP_MAX_ADDR, 0, "LOOP_MAX after a write");
    reg_write(DROPS_ADDR, 32'hFFFF_FFFF);
    expect_reg(DROPS_ADDR, 0, "DROPS after a write");
  endtask

`ifdef FCP_INJECT
`include "fcp_inject.svh"
`endif

  // RUN
  initial begin : main
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("case=%s", case_override)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if ($value$plusargs("adc_offset_ns=%f", adc_offset_ns)) ;
    if ($value$plusargs("apb_offset_ns=%f", apb_offset_ns)) ;
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) ;
    random_state = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h2545_F491);
    framer_state = xorshift(random_state ^ 32'h6A09_E667);
    core_reset_cycles = 16 + $rtoi($ceil(4.0 * adc_period_ns / period_ns));
    adc_reset_ns = 4.0 * adc_period_ns + 8.0 * period_ns;
    apb_reset_ns = 4.0 * apb_period_ns + 8.0 * period_ns;
    apb_reset_lead = $ceil(apb_reset_ns / apb_period_ns) * apb_period_ns - apb_reset_ns;
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_adc offset %0.3f ns, clk_apb offset %0.3f ns",
                   test_name, seed, period_ns, adc_offset_ns, apb_offset_ns));

    fork
      run_core_clock();
      run_adc_clock();
      run_apb_clock();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":       test_workload();
      "start":          test_start();
      "valid_mismatch": test_valid_mismatch();
      "adc_reset":      test_adc_reset();
      "apb_reset":      test_apb_reset();
      "backpressure":   test_backpressure();
      "swap":           test_swap();
      "subst":          test_subst();
      "resets":         test_resets();
      "regs":           test_regs();
`ifdef FCP_INJECT
      "sample_mismatch": test_sample_mismatch();
      "timeout":         test_timeout();
      "dr2_sweep":       test_dr2_sweep();
`endif
      default:          fail({"unknown test ", test_name});
    endcase
    note($sformatf("%s done", test_name));
    finish_run();
  end

endmodule
