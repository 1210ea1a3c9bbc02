diff -ruN a/tb/fcp_top_tb.sv b/tb/fcp_top_tb.sv
--- a/tb/fcp_top_tb.sv
+++ b/tb/fcp_top_tb.sv
@@ -718,7 +718,7 @@
   endfunction
 
   task automatic start_acquisition(int phase_cycles = 0, real phase_fraction = 0.0, bit compare = 1,
-                                   logic [31:0] command = CTRL_START, int words = -1);
+                                   logic [31:0] command = CTRL_START, int words = -1, int first_word = 0);
     while (idle_words > 0) @(negedge clk_adc);
     @(negedge clk_adc);
     drain_stream();
@@ -726,7 +726,7 @@
     start_word_expected = adc_index;
     start_word_slack = adc_index_slack;
     play_on = 0;
-    play_next = 0;
+    play_next = first_word;
     play_until = words < 0 ? word_count : words;
     reg_write(CTRL_ADDR, command);
     @(posedge clk_core);
@@ -1719,6 +1719,351 @@
     expect_reg(DROPS_ADDR, 0, "DROPS after a write");
   endtask
 
+  // START NEXT TO AN ADC RESET
+  // rst_adc_n is held low for at least eight clk_adc cycles with the valids low, then released just
+  // after a rising clk_adc edge. START is written either during the reset, completing two to three
+  // clk_adc cycles before the release, or as the first access after the release. The case words follow the release
+  // after low_cycles cycles with the valids low, one word every cycle from then on. The word that
+  // START_WORD names must start an acquisition that every partition takes: RUNNING, VECTORS and the
+  // stream are checked six sample periods after the release, and the vectors are compared with those
+  // of a clean START whose first word is the same case word.
+  localparam int START_RESET_CYCLES  = 8;    // clk_adc cycles of the ADC reset
+  localparam int START_RESET_WORDS   = 120;  // six sample periods after the release
+  localparam int START_RESET_VECTORS = 4;    // vectors compared with the clean start
+
+  task automatic start_next_to_adc_reset(bit before_release, int low_cycles, string what);
+    real asserted_at, written_at, release_edge;
+    int  edges;
+    drain_stream();
+    open_acquisition(0);
+    idle_words = 0;
+    play_on = 0;
+    play_next = 0;
+    play_until = word_count;
+    @(posedge clk_adc);
+    asserted_at = $realtime;
+    #(ADC_DRIVE_NS);
+    rst_adc_n = 0;
+    edges = START_RESET_CYCLES;
+    if (before_release) begin
+      // the write takes about three clk_adc cycles; the release follows it by two to three
+      repeat (2) @(posedge clk_adc);
+      #(adc_period_ns / 2.0);
+      reg_write(CTRL_ADDR, CTRL_START);
+      written_at = $realtime;
+      edges = $rtoi($ceil((written_at - asserted_at) / adc_period_ns + 2.0));
+      if (edges < START_RESET_CYCLES) edges = START_RESET_CYCLES;
+    end
+    release_edge = asserted_at + real'(edges) * adc_period_ns;
+    play_not_before = release_edge + real'(low_cycles) * adc_period_ns - 1.0;
+    play_on = 1;
+    fork
+      begin
+        while ($realtime < release_edge - 1.0) @(posedge clk_adc);
+        #(ADC_DRIVE_NS);
+        rst_adc_n = 1;
+        adc_release_at = $realtime;
+      end
+      if (before_release) expect_status(0, 1, active_set, 0, 0, -1, {what, ": STATUS after START"});
+    join
+    note($sformatf("%s: ADC reset of %0d clk_adc cycles, START %s", what, edges,
+                   before_release ? $sformatf("written %0.1f ns before the release", adc_release_at - written_at)
+                                  : "written next"));
+    if (!before_release) begin
+      reg_write(CTRL_ADDR, CTRL_START);
+      expect_status(0, 1, active_set, 0, 0, -1, {what, ": STATUS after START"});
+    end
+  endtask
+
+  task automatic test_start_adc_reset();
+    logic [31:0] trial_words [START_RESET_VECTORS][16];
+    logic [31:0] status, vectors, start_word, clean_word;
+    int          trial_vectors, lost, marked, mismatches;
+    bit          before_release;
+    int          low_cycles;
+    string       what;
+    prepare("workload", 1);
+    for (int trial = 0; trial < 8; trial++) begin
+      before_release = trial < 4;
+      low_cycles = trial % 4;
+      what = $sformatf("START %s the ADC reset's release, valids low %0d cycles after it",
+                       before_release ? "before" : "after", low_cycles);
+      start_next_to_adc_reset(before_release, low_cycles, what);
+
+      wait_words(START_RESET_WORDS);
+      reg_read(STATUS_ADDR, status);
+      reg_read(VECTORS_ADDR, vectors);
+      if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_ARMED] !== 1'b0 || vectors == 0 || next_vector == 0)
+        fail($sformatf("%s: %0d words after the release STATUS %08h (RUNNING %0b, ARMED %0b), VECTORS %0d, %0d vectors on the stream",
+                       what, START_RESET_WORDS, status, status[STATUS_RUNNING], status[STATUS_ARMED], vectors,
+                       next_vector));
+      expect_reg(BREAK_ADDR, 0, {what, ": BREAK"});
+      if (next_vector > 0) wait_vectors(START_RESET_VECTORS, what);
+      reg_read(START_WORD_ADDR, start_word);
+      trial_vectors = received_vectors;
+      for (int v = 0; v < START_RESET_VECTORS && v < trial_vectors; v++) trial_words[v] = received_words[v];
+      stop_acquisition();
+      expect_status(0, 0, active_set, 0, 0, 0, {what, ": after STOP"});
+
+      // The bench counts every all-valid word since the release, the design may have lost the first
+      // few: a clean START gives the difference.
+      start_acquisition(0, 0.0, 0, CTRL_START, 20);
+      wait_vectors(1, {what, ": clean START for the word count"});
+      check_start_word();
+      reg_read(START_WORD_ADDR, clean_word);
+      stop_acquisition();
+      lost = int'(start_word_expected - longint'(clean_word));
+      marked = int'(start_word) + lost;
+      note($sformatf("%s: START_WORD %0d, %0d words lost in the reset, case word %0d marked, %0d vectors",
+                     what, start_word, lost, marked, trial_vectors));
+      if (trial_vectors < START_RESET_VECTORS) begin
+        reg_write(BREAK_ADDR, 32'h3F);
+        continue;
+      end
+      if (marked < 0 || marked >= START_RESET_WORDS) begin
+        fail($sformatf("%s: START_WORD %0d names case word %0d, which the acquisition cannot have started at",
+                       what, start_word, marked));
+        continue;
+      end
+
+      // the vectors must be those of a clean start at the marked word
+      start_acquisition(0, 0.0, 0, CTRL_START, -1, marked);
+      wait_vectors(START_RESET_VECTORS, {what, ": clean START at the marked word"});
+      check_start_word();
+      stop_acquisition();
+      mismatches = 0;
+      for (int v = 0; v < START_RESET_VECTORS && v < received_vectors; v++)
+        for (int i = 0; i < 16; i++)
+          if (trial_words[v][i] !== received_words[v][i]) begin
+            if (mismatches == 0)
+              fail($sformatf("%s: vector %0d word %0d is %08h, a clean START at case word %0d gives %08h",
+                             what, v, i, trial_words[v][i], marked, received_words[v][i]));
+            mismatches++;
+          end
+      expect_reg(BREAK_ADDR, 0, {what, ": BREAK after the clean starts"});
+    end
+  endtask
+
+  // CORE RESET ACROSS A READ
+  // The host reads an address; rst_core_n falls at the k-th rising clk_core edge after T, the rising
+  // clk_apb edge that samples the setup phase, and is held for its minimum length. The read must end
+  // with apb_pslverr and 0, or without apb_pslverr and the addressed value. k runs from 1 to past the
+  // end of an undisturbed access, each k at four clk_apb phases: T falls in each quarter of the
+  // clk_core period, counted from the last rising clk_core edge.
+  localparam int CORE_READ_PHASES = 4;
+  localparam int CORE_READ_WORDS  = 4;   // values recorded for each target
+  localparam int CORE_READ_REPORTS = 6;  // wrong reads reported one by one in a sweep
+
+  typedef enum int {READ_THRESHOLD, READ_ID, READ_MATRIX_IDLE, READ_HISTORY, READ_MATRIX_BUSY} core_read_t;
+
+  int          core_read_address [CORE_READ_WORDS];
+  logic [31:0] core_read_value [CORE_READ_WORDS];
+  int          busy_offset = 0;     // clk_core cycles after a vector to a read that waits for the engine
+  int          idle_matrix_wait = 0;
+
+  function automatic real core_phase(real at);
+    real since;
+    since = at - period_ns / 2.0;
+    return since - period_ns * $floor(since / period_ns);
+  endfunction
+
+  // Returns at a rising clk_apb edge from which apb_access has its setup edge two cycles on, in quarter
+  // `quarter` of the clk_core period. The phase moves by about 1.43 ns a clk_apb cycle.
+  task automatic align_apb_phase(int quarter);
+    real phase, low, high;
+    low = real'(quarter) * period_ns / 4.0 + 0.1;
+    high = real'(quarter + 1) * period_ns / 4.0 - 0.1;
+    repeat (12) begin
+      @(posedge clk_apb);
+      phase = core_phase($realtime + 2.0 * apb_period_ns);
+      if (phase >= low && phase < high) return;
+    end
+    fail($sformatf("no clk_apb edge in quarter %0d of the clk_core period", quarter));
+  endtask
+
+  // an acquisition with the case's registers, three vectors out, and the read placed in a pass
+  task automatic start_busy_read(int quarter);
+    configure();
+    start_acquisition(0, 0.0, 0);
+    wait_vectors(3, "before a read during the acquisition");
+    repeat (busy_offset) @(posedge clk_core);
+    align_apb_phase(quarter);
+  endtask
+
+  // one read with the core reset at the k-th clk_core edge after its setup edge; problem tells what
+  // was wrong with it, or is empty
+  task automatic core_reset_read(core_read_t target, int k, int quarter, int slot, output bit error,
+                                 output string problem);
+    logic [31:0] data;
+    bit          completed;
+    real         setup_at;
+    case (target)
+      READ_THRESHOLD: begin
+        reg_write(THRESHOLD_ADDR, core_read_value[slot]);
+        align_apb_phase(quarter);
+      end
+      READ_MATRIX_BUSY: start_busy_read(quarter);
+      default: align_apb_phase(quarter);
+    endcase
+    fork
+      apb_access(0, core_read_address[slot], 0, data, error, completed);
+      begin
+        repeat (2) @(posedge clk_apb);
+        setup_at = $realtime;
+        repeat (k) @(posedge clk_core);
+        #(CORE_DRIVE_NS);
+        rst_core_n = 0;
+        repeat (core_reset_cycles) @(posedge clk_core);
+        #(CORE_DRIVE_NS);
+        rst_core_n = 1;
+      end
+    join
+    active_set = 0;
+    if (target == READ_MATRIX_BUSY) begin
+      play_on = 0;
+      drain_stream();
+    end
+    problem = "";
+    if (!completed)
+      problem = "did not complete";
+    else if (error && data !== 32'h0)
+      problem = $sformatf("with apb_pslverr returned %08h", data);
+    else if (!error && data !== core_read_value[slot])
+      problem = $sformatf("without apb_pslverr returned %08h, expected %08h", data, core_read_value[slot]);
+    if (problem != "")
+      problem = $sformatf("core reset at k = %0d, T %0.3f ns after a clk_core edge: read of %04h %s", k,
+                          core_phase(setup_at), core_read_address[slot], problem);
+  endtask
+
+  task automatic core_reset_sweep(core_read_t target, string what);
+    int    last_k, slverr_reads, value_reads, wrong_reads, longest;
+    int    last_slverr_k, first_value_k, first_wrong_k, last_wrong_k;
+    bit    error;
+    string problem;
+    // the undisturbed access gives the range of k
+    longest = 0;
+    for (int quarter = 0; quarter < CORE_READ_PHASES; quarter++) begin
+      if (target == READ_THRESHOLD) reg_write(THRESHOLD_ADDR, core_read_value[quarter % CORE_READ_WORDS]);
+      if (target == READ_MATRIX_BUSY) start_busy_read(quarter);
+      else align_apb_phase(quarter);
+      expect_reg(core_read_address[quarter % CORE_READ_WORDS], core_read_value[quarter % CORE_READ_WORDS],
+                 {what, ", undisturbed"});
+      note($sformatf("%s, undisturbed, setup edge in quarter %0d: %0d wait cycles", what, quarter,
+                     last_access_cycles));
+      if (last_access_cycles > longest) longest = last_access_cycles;
+      if (target == READ_MATRIX_BUSY) begin
+        if (last_access_cycles <= idle_matrix_wait)
+          fail($sformatf("%s: the read did not wait for the fit engine (%0d wait cycles, %0d idle)", what,
+                         last_access_cycles, idle_matrix_wait));
+        stop_acquisition();
+      end
+    end
+    last_k = $rtoi($ceil(real'(longest + 2) * apb_period_ns / period_ns)) + 3;
+    slverr_reads = 0;
+    value_reads = 0;
+    wrong_reads = 0;
+    last_slverr_k = -1;
+    first_value_k = -1;
+    first_wrong_k = -1;
+    last_wrong_k = -1;
+    for (int k = 1; k <= last_k; k++)
+      for (int quarter = 0; quarter < CORE_READ_PHASES; quarter++) begin
+        // an acquisition a read is costly: two phases a k there, all four over two k
+        if (target == READ_MATRIX_BUSY && quarter % 2 != k % 2) continue;
+        core_reset_read(target, k, quarter, (k + quarter) % CORE_READ_WORDS, error, problem);
+        if (problem != "") begin
+          // the first few each, then a count
+          if (wrong_reads < CORE_READ_REPORTS) fail({what, ": ", problem});
+          wrong_reads++;
+          if (first_wrong_k < 0) first_wrong_k = k;
+          last_wrong_k = k;
+        end else if (error) begin
+          slverr_reads++;
+          last_slverr_k = k;
+        end else begin
+          value_reads++;
+          if (first_value_k < 0) first_value_k = k;
+        end
+      end
+    note($sformatf("%s: k 1 to %0d (undisturbed access %0d wait cycles): %0d reads with apb_pslverr (last at k = %0d), %0d with the value (first at k = %0d), %0d wrong",
+                   what, last_k, longest, slverr_reads, last_slverr_k, value_reads, first_value_k, wrong_reads));
+    if (wrong_reads > CORE_READ_REPORTS)
+      fail($sformatf("%s: %0d reads wrong in all, at k = %0d to %0d", what, wrong_reads, first_wrong_k,
+                     last_wrong_k));
+    if (slverr_reads == 0 || value_reads == 0)
+      fail($sformatf("%s: the sweep did not cross the access (%0d reads with apb_pslverr, %0d with the value)", what,
+                     slverr_reads, value_reads));
+  endtask
+
+  task automatic test_core_reset_read();
+    logic [31:0] id;
+    int          entry, number, best;
+    prepare("workload", 1);
+
+    // history: vectors 0 to 5 in slots 0 to 5, as the stream gave them
+    start_acquisition();
+    wait_vectors(6, "history fill");
+    stop_acquisition();
+    reg_read(ID_ADDR, id);
+    if (id[31:8] !== ID_CODE || id[3:0] !== ID_REVISION) fail($sformatf("ID reads %08h", id));
+
+    // THRESHOLD and ID
+    for (int w = 0; w < CORE_READ_WORDS; w++) begin
+      core_read_address[w] = THRESHOLD_ADDR;
+      core_read_value[w] = 32'h4005;
+    end
+    core_reset_sweep(READ_THRESHOLD, "THRESHOLD");
+    for (int w = 0; w < CORE_READ_WORDS; w++) begin
+      core_read_address[w] = ID_ADDR;
+      core_read_value[w] = id;
+    end
+    core_reset_sweep(READ_ID, "ID");
+
+    // history words, recorded by a read before the sweep
+    for (int w = 0; w < CORE_READ_WORDS; w++) begin
+      number = received_number[w + 1];
+      core_read_address[w] = HISTORY_ADDR + 64 * (number % 64) + 4 * ((5 * w + 3) % 16);
+      reg_read(core_read_address[w], core_read_value[w]);
+      if (core_read_value[w] !== received_words[w + 1][(5 * w + 3) % 16])
+        fail($sformatf("history of vector %0d reads %08h, the stream gave %08h", number, core_read_value[w],
+                       received_words[w + 1][(5 * w + 3) % 16]));
+    end
+    core_reset_sweep(READ_HISTORY, "history word");
+
+    // shadow set, engine idle: after a core reset the active set is physical set 0
+    if (active_set != 0) fail("the active set is not 0 after the core resets");
+    for (int w = 0; w < CORE_READ_WORDS; w++) begin
+      entry = random_below(512);
+      core_read_address[w] = matrix_address(0, entry);
+      reg_read(core_read_address[w], core_read_value[w]);
+      if (core_read_value[w] !== matrix_image[1][entry])
+        fail($sformatf("shadow entry %0d reads %08h, %08h written", entry, core_read_value[w],
+                       matrix_image[1][entry]));
+      if (last_access_cycles > idle_matrix_wait) idle_matrix_wait = last_access_cycles;
+    end
+    core_reset_sweep(READ_MATRIX_IDLE, "shadow coefficient, engine idle");
+
+    // the same during an acquisition: the offset after a vector where the read waits longest
+    configure();
+    start_acquisition(0, 0.0, 0);
+    wait_vectors(3, "before the offset search");
+    best = -1;
+    for (int offset = 0; offset < 140; offset += 5) begin
+      wait_next_vector();
+      repeat (offset) @(posedge clk_core);
+      expect_reg(core_read_address[0], core_read_value[0], "shadow coefficient in the offset search");
+      if (best < 0 || last_access_cycles > best) begin
+        best = last_access_cycles;
+        busy_offset = offset;
+      end
+    end
+    stop_acquisition();
+    note($sformatf("a shadow read %0d clk_core cycles after a vector waits %0d clk_apb cycles, %0d with the engine idle",
+                   busy_offset, best, idle_matrix_wait));
+    if (best <= idle_matrix_wait) fail("no read during the acquisition waited for the fit engine");
+    core_reset_sweep(READ_MATRIX_BUSY, "shadow coefficient during an acquisition");
+  endtask
+
 `ifdef FCP_INJECT
 `include "fcp_inject.svh"
 `endif
@@ -1770,6 +2115,8 @@
       "hold_reset":     test_hold_reset();
       "resets":         test_resets();
       "regs":           test_regs();
+      "start_adc_reset": test_start_adc_reset();
+      "core_reset_read": test_core_reset_read();
 `ifdef FCP_INJECT
       "sample_mismatch": test_sample_mismatch();
       "timeout":         test_timeout();
