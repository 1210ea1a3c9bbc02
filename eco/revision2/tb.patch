diff -ruN a/tb/fcp_tb_pkg.sv b/tb/fcp_tb_pkg.sv
--- a/tb/fcp_tb_pkg.sv
+++ b/tb/fcp_tb_pkg.sv
@@ -39,7 +39,7 @@
   localparam logic [31:0] BREAK_OVERRUN         = 32'h20;
 
   localparam logic [23:0] ID_CODE     = 24'h464350;
-  localparam logic [3:0]  ID_REVISION = 4'h1;
+  localparam logic [3:0]  ID_REVISION = 4'h2;
 
   // STREAM TAG
   localparam int TAG_FIRST = 31;
diff -ruN a/tb/fcp_top_tb.sv b/tb/fcp_top_tb.sv
--- a/tb/fcp_top_tb.sv
+++ b/tb/fcp_top_tb.sv
@@ -6,6 +6,7 @@
   // RUN SETTINGS
   string test_name = "workload";
   string case_override = "";
+  string case_folder = "tests/cases";
   int    seed = 1;
   real   period_ns = 7.142;
   real   adc_period_ns = 49.99;
@@ -26,6 +27,11 @@
   localparam real SWEEP_FROM_NS   = 2700.0; // first flush after word 0, once vector 0 is out
   localparam real FAST_ADC_NS     = 7.0;    // overflows once vector 0 is out, before an overrun
   localparam int  APB_RESET_POINTS = 14;    // 10 clk_core cycles apart after a vector
+  localparam int  SUBST_STEPS     = 6;      // samples 0 to 5 of the substitution case
+  localparam int  HOVER_CLEAR     = 8;      // a held sample of the hovering probe
+  localparam int  HOLD_START_END  = 5;      // last sample before the acquisition ends in mid-hold
+  localparam int  HOLD_BREAK_END  = 7;
+  localparam int  HOLD_RESET_END  = 9;
 
   int  core_reset_cycles = 0;
   real adc_reset_ns = 0.0;
@@ -188,7 +194,7 @@
 
   task automatic load_case(string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, "/", name, "/"};
     need_lines({folder, "setup.hex"}, SETUP_WORDS);
     $readmemh({folder, "setup.hex"}, setup);
     word_count = int'(setup[SETUP_WORDS_COUNT]);
@@ -840,6 +846,11 @@
     end
     wait_vectors(1, "first vector");
     check_start_word();
+    finish_case();
+  endtask
+
+  // rest of the words, then the checks at the end of the case
+  task automatic finish_case();
     wait_words(word_count);
     wait_vectors(expected_vectors, "whole case");
     #(3000.0);
@@ -1255,6 +1266,10 @@
       fail($sformatf("SUBST_NOW %04h disagrees with the SUBST tag of the last vector", now[15:0]));
     if (now[31:16] != 0) fail($sformatf("SUBST_NOW %08h has bits above 15", now));
     stop_acquisition();
+
+    // samples 0 and 1 start no hold
+    run_subst_steps(SUBST_STEPS - 1, -1);
+    stop_acquisition();
     run_margin_steps();
 
     // a probe comes back from substitution as a swap restarts the extrapolation
@@ -1293,6 +1308,113 @@
     stop_acquisition();
   endtask
 
+  // One sample at a time up to sample last, each with SUBST_NOW, SUBST_SEEN and the vector's
+  // SUBST tag checked against the case. SUBST_SEEN is cleared before sample clear_at, where a
+  // probe that takes its prediction must set it again.
+  task automatic run_subst_steps(int last, int clear_at);
+    logic [15:0] now, seen;
+    if (clear_at >= 0 && margin_steps[clear_at][15:0] == 0)
+      fail($sformatf("no probe takes its prediction in sample %0d, so SUBST_SEEN cannot be set again", clear_at));
+    reg_write(SUBST_SEEN_ADDR, 32'hFFFF);
+    reg_write(MARGIN_SEEN_ADDR, 32'hFFFF, 1);
+    seen = '0;
+    for (int n = 0; n <= last; n++) begin
+      now = margin_steps[n][15:0];
+      if (n == clear_at) begin
+        reg_write(SUBST_SEEN_ADDR, 32'hFFFF);
+        expect_reg(SUBST_SEEN_ADDR, 0, $sformatf("SUBST_SEEN cleared before sample %0d", n));
+        seen = '0;
+      end
+      if (n == 0) start_acquisition(0, 0.0, 1, CTRL_START, 20);
+      else play_until = 20 * (n + 1);
+      wait_vectors(n + 1, $sformatf("substitution step %0d", n));
+      seen |= now;
+      expect_reg(SUBST_NOW_ADDR, {16'h0, now}, $sformatf("SUBST_NOW of sample %0d", n));
+      expect_reg(SUBST_SEEN_ADDR, {16'h0, seen}, $sformatf("SUBST_SEEN after sample %0d", n));
+      if (last_head[TAG_SUBST] !== (now != 0))
+        fail($sformatf("vector %0d has SUBST %0b, SUBST_NOW %04h expected", n, last_head[TAG_SUBST], now));
+    end
+  endtask
+
+  // HOLDS
+  task automatic test_hover();
+    prepare("hover");
+    run_whole_case();
+    stop_acquisition();
+    run_subst_steps(expected_vectors - 1, HOVER_CLEAR);
+    play_until = word_count;
+    finish_case();
+    stop_acquisition();
+  endtask
+
+  // The case again from word 0, sample 0 alone first. A hold left over would put its probe
+  // on its prediction there, with SUBST.
+  task automatic replay_case(logic [31:0] command, string what);
+    if (margin_steps[0][15:0] != 0)
+      fail({what, ": the case substitutes in sample 0, where a hold left over would show"});
+    reg_write(SUBST_SEEN_ADDR, 32'hFFFF);
+    reg_write(MARGIN_SEEN_ADDR, 32'hFFFF, 1);
+    start_acquisition(0, 0.0, 1, command, 20);
+    wait_vectors(1, {what, ": vector 0 again"});
+    if (received_vectors > 0 && received_words[0][0][TAG_SUBST] !== 1'b0)
+      fail({what, ": vector 0 carries SUBST, a hold is left over"});
+    expect_reg(SUBST_NOW_ADDR, 0, {what, ": SUBST_NOW of sample 0"});
+    check_start_word();
+    play_until = word_count;
+    finish_case();
+    stop_acquisition();
+    note({what, ": the case again from word 0"});
+  endtask
+
+  task automatic test_hold_start();
+    prepare("hold_start");
+    run_subst_steps(HOLD_START_END, HOLD_START_END);
+    expect_status(1, 0, active_set, 0, 0, 0, "in mid-hold");
+    replay_case(CTRL_START | CTRL_STOP, "STOP and START in one write in mid-hold");
+  endtask
+
+  task automatic test_hold_break();
+    prepare("hold_break");
+    run_subst_steps(HOLD_BREAK_END, HOLD_BREAK_END);
+    expect_status(1, 0, active_set, 0, 0, 0, "in mid-hold");
+
+    // the next word with one valid low
+    mismatch_group = random_below(4);
+    mismatch_word = 20 * (HOLD_BREAK_END + 1);
+    play_until = mismatch_word + 1;
+    wait_words(play_until);
+    repeat (4) @(posedge clk_adc);
+    expect_reg(BREAK_ADDR, BREAK_VALID_MISMATCH,
+               $sformatf("valid %0d low at word %0d in mid-hold", mismatch_group, mismatch_word));
+    expect_status(0, 0, active_set, 0, 1, 0, "after a valid mismatch in mid-hold");
+    play_on = 0;
+    mismatch_word = -1;
+    drain_stream();
+    if (next_vector != HOLD_BREAK_END + 1)
+      fail($sformatf("%0d vectors sent before the break, %0d expected", next_vector, HOLD_BREAK_END + 1));
+    acquisition_open = 0;
+    reg_write(BREAK_ADDR, BREAK_VALID_MISMATCH);
+    expect_reg(BREAK_ADDR, 0, "BREAK after clearing");
+    replay_case(CTRL_START, "START after a break in mid-hold");
+  endtask
+
+  task automatic test_hold_reset();
+    prepare("hold_reset");
+    run_subst_steps(HOLD_RESET_END, HOLD_RESET_END);
+    expect_status(1, 0, active_set, 0, 0, 0, "in mid-hold");
+    play_on = 0;
+    pulse_core_reset();
+    expect_reg(ID_ADDR, {ID_CODE, 4'h0, ID_REVISION}, "ID first after a core reset in mid-hold", 32'hFFFF_FF0F);
+    expect_core_cleared("after a core reset in mid-hold");
+    expect_reg(SUBST_NOW_ADDR, 0, "SUBST_NOW after a core reset in mid-hold");
+
+    // registers written again, set A active again
+    configure();
+    swap_while_idle();
+    spot_check_matrix(1, 8, "set A in the active set after the core reset");
+    replay_case(CTRL_START, "START after a core reset in mid-hold");
+  endtask
+
   task automatic test_resets();
     logic [31:0] id;
     prepare("workload");
@@ -1310,7 +1432,7 @@
       end
     join
     play_on = 0;
-    expect_reg(ID_ADDR, {ID_CODE, 8'h01}, "ID first after a core reset", 32'hFFFF_FF0F);
+    expect_reg(ID_ADDR, {ID_CODE, 4'h0, ID_REVISION}, "ID first after a core reset", 32'hFFFF_FF0F);
     expect_core_cleared("after a core reset");
     drain_stream();
 
@@ -1416,7 +1538,7 @@
     join
     active_set = 0;
     play_on = 0;
-    expect_reg(ID_ADDR, {ID_CODE, 8'h01}, "ID first after the four resets", 32'hFFFF_FF0F);
+    expect_reg(ID_ADDR, {ID_CODE, 4'h0, ID_REVISION}, "ID first after the four resets", 32'hFFFF_FF0F);
     expect_core_cleared("after the four resets");
     drain_stream();
     configure();
@@ -1605,6 +1727,9 @@
   initial begin : main
     if ($value$plusargs("test=%s", test_name)) ;
     if ($value$plusargs("case=%s", case_override)) ;
+    if ($value$plusargs("case_folder=%s", case_folder)) ;
+    // revision 2 cases by a flag, since a run takes its name from its plusargs
+    if ($test$plusargs("revision2_cases")) case_folder = "eco/revision2/cases";
     if ($value$plusargs("seed=%d", seed)) ;
     if ($value$plusargs("period_ns=%f", period_ns)) ;
     if ($value$plusargs("adc_offset_ns=%f", adc_offset_ns)) ;
@@ -1639,6 +1764,10 @@
       "backpressure":   test_backpressure();
       "swap":           test_swap();
       "subst":          test_subst();
+      "hover":          test_hover();
+      "hold_start":     test_hold_start();
+      "hold_break":     test_hold_break();
+      "hold_reset":     test_hold_reset();
       "resets":         test_resets();
       "regs":           test_regs();
 `ifdef FCP_INJECT
