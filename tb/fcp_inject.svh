  // PARTITION FAULTS
  // These runs put partition 2 out of step by forcing the RTL's own signals, so they build
  // with FCP_INJECT against the RTL alone. The sign-off's mutant check simulates a flat
  // netlist that has none of these names, and this build does not compile there.

  typedef enum int {FAULT_NONE, FAULT_SAMPLE, FAULT_LATE, FAULT_PREDICTION} fault_t;

  typedef struct packed {
    logic        valid;
    logic [23:0] phase;
    logic [3:0]  sample;
    logic        subst;
    logic        margin;
  } phase_beat_t;

  localparam int BEAT_DEPTH   = 64;     // core cycles of partition 2's output kept
  localparam int DR2_STEPS    = 21;     // START placements over one sample period
  localparam int DR2_VECTORS  = 3;
  localparam int LATE_INSIDE  = 24;     // delivery this late stays inside the timeout
  localparam int LATE_OUTSIDE = 40;     // and this late is past it

  phase_beat_t beats [BEAT_DEPTH];      // u_probe2's phs_ outputs, one a clk_core cycle
  longint      beat_cycle = 0;
  fault_t      fault_kind = FAULT_NONE;
  int          fault_sample = 0;
  int          fault_late = 0;          // cycles a burst is held back, or -1 to drop it
  longint      fault_from = -1;         // cycle of the burst's first beat
  bit          fault_done = 0;
  bit          crossing_on = 0;
  bit          late_pointer = 0;
  bit          late_toggle = 0;
  logic [8:0]  pointer_seen [3];        // u_probe2's synchronized write pointer, newest first
  logic        toggle_seen [3];
  bit          phs_before [4];
  longint      first_phase [4] = '{-1, -1, -1, -1};   // cycle of each partition's first phs_valid of sample 0
  longint      first_running [4] = '{-1, -1, -1, -1}; // cycle each partition started its acquisition

  // CAPTURE AND FORCES
  // Everything is sampled and forced at the falling clk_core edge. A forced value is then in
  // place before the rising edge where the flops behind it take it, as the real one would be.
  always @(negedge clk_core) begin : partition_fault
    phase_beat_t beat;
    phase_beat_t shown;
    longint      source;
    bit          valid_now [4];
    bit          running_now [4];

    beat_cycle++;
    beats[beat_cycle % BEAT_DEPTH] = {dut.u_probe2.phs_valid, dut.u_probe2.phs_phase, dut.u_probe2.phs_sample,
                                      dut.u_probe2.phs_subst, dut.u_probe2.phs_margin};
    beat = beats[beat_cycle % BEAT_DEPTH];

    // first phases of sample 0
    valid_now = '{dut.u_probe0.phs_valid, dut.u_probe1.phs_valid, dut.u_probe2.phs_valid, dut.u_probe3.phs_valid};
    for (int g = 0; g < 4; g++) begin
      if (valid_now[g] === 1'b1 && !phs_before[g] && first_phase[g] < 0) begin
        case (g)
          0: if (dut.u_probe0.phs_sample == 4'd0) first_phase[g] = beat_cycle;
          1: if (dut.u_probe1.phs_sample == 4'd0) first_phase[g] = beat_cycle;
          2: if (dut.u_probe2.phs_sample == 4'd0) first_phase[g] = beat_cycle;
          3: if (dut.u_probe3.phs_sample == 4'd0) first_phase[g] = beat_cycle;
        endcase
      end
      phs_before[g] = valid_now[g] === 1'b1;
    end

    // partition starts
    running_now = '{dut.u_probe0.u_control.running, dut.u_probe1.u_control.running,
                    dut.u_probe2.u_control.running, dut.u_probe3.u_control.running};
    for (int g = 0; g < 4; g++)
      if (running_now[g] === 1'b1 && first_running[g] < 0) first_running[g] = beat_cycle;

    // synchronized pointer and start toggle, one cycle late
    pointer_seen[2] = pointer_seen[1];
    pointer_seen[1] = pointer_seen[0];
    pointer_seen[0] = dut.u_probe2.u_ring.gray_binary;
    toggle_seen[2] = toggle_seen[1];
    toggle_seen[1] = toggle_seen[0];
    toggle_seen[0] = dut.u_probe2.u_ring.toggle_sync;
    if (crossing_on) begin
      if (late_pointer) force dut.u_probe2.u_ring.write_seen = pointer_seen[2];
      if (late_toggle) force dut.u_probe2.u_ring.toggle_seen = toggle_seen[2];
    end

    // the first beat of the chosen burst opens the fault
    if (fault_kind != FAULT_NONE && fault_from < 0) begin
      if (fault_kind == FAULT_PREDICTION) begin
        if (dut.fit_prd_valid === 1'b1 && dut.fit_prd_sample == 4'(fault_sample)) begin
          fault_from = beat_cycle;
          force dut.g_group[2].u_port.prd_sample = 4'(fault_sample + 1);
        end
      end else if (beat.valid === 1'b1 && beat.sample == 4'(fault_sample)
                   && beats[(beat_cycle - 1) % BEAT_DEPTH].valid !== 1'b1) begin
        fault_from = beat_cycle;
        if (fault_kind == FAULT_SAMPLE) force dut.g_group[2].u_port.phs_sample = 4'(fault_sample + 1);
      end
    end

    // A late burst is replayed from the captured beats. Until the replay ends, the boundary
    // flops show partition 2 as idle.
    if (fault_kind == FAULT_LATE && fault_from >= 0) begin
      source = beat_cycle - 1 - (fault_late < 0 ? 0 : fault_late);
      shown = beats[source % BEAT_DEPTH];
      shown.valid = fault_late >= 0 && source >= fault_from && source < fault_from + 4;
      force dut.g_group[2].u_port.phs_valid = shown.valid;
      force dut.g_group[2].u_port.phs_phase = shown.phase;
      force dut.g_group[2].u_port.phs_sample = shown.sample;
      force dut.g_group[2].u_port.phs_subst = shown.subst;
      force dut.g_group[2].u_port.phs_margin = shown.margin;
    end

    // close the fault once the last beat has been taken
    if (fault_from >= 0 && beat_cycle >= fault_from + 7 + (fault_late > 0 ? fault_late : 0)) begin
      release dut.g_group[2].u_port.phs_valid;
      release dut.g_group[2].u_port.phs_phase;
      release dut.g_group[2].u_port.phs_sample;
      release dut.g_group[2].u_port.phs_subst;
      release dut.g_group[2].u_port.phs_margin;
      release dut.g_group[2].u_port.prd_sample;
      fault_kind = FAULT_NONE;
      fault_from = -1;
      fault_done = 1;
    end
  end

  task automatic arm_fault(fault_t kind, int sample, int late = 0);
    fault_done = 0;
    fault_from = -1;
    fault_sample = sample;
    fault_late = late;
    fault_kind = kind;
  endtask

  task automatic release_crossing();
    crossing_on = 0;
    @(negedge clk_core);
    release dut.u_probe2.u_ring.write_seen;
    release dut.u_probe2.u_ring.toggle_seen;
  endtask

  // BREAK ROUND
  // Vectors before the fault are sent, nothing is fitted from the faulty sample on while the
  // words go on, and a new START gives the case's vectors again.
  task automatic break_round(fault_t kind, int sample, int late, logic [31:0] cause, string what);
    int serial;
    start_acquisition();
    arm_fault(kind, sample, late);
    wait_words(20 * (sample + 3));
    if (!fault_done) fail({what, ": the fault never found its burst"});
    expect_reg(BREAK_ADDR, cause, {what, ": BREAK"});
    expect_status(0, 0, active_set, 0, 1, 0, {what, ": after the break"});
    drain_stream();
    if (next_vector != sample || received_vectors != sample)
      fail($sformatf("%s: %0d vectors up to vector %0d were sent, vectors 0 to %0d expected", what,
                     received_vectors, next_vector - 1, sample - 1));
    expect_reg(VECTORS_ADDR, sample, {what, ": VECTORS after the break"});
    acquisition_open = 0;

    serial = rx_serial;
    wait_words(play_next + 60);
    if (rx_serial != serial) fail({what, ": a vector was sent after the break"});
    expect_status(0, 0, active_set, 0, 1, 0, {what, ": three samples after the break"});
    expect_reg(BREAK_ADDR, cause, {what, ": BREAK three samples after the break"});
    expect_reg(VECTORS_ADDR, sample, {what, ": VECTORS three samples after the break"});
    play_on = 0;
    reg_write(BREAK_ADDR, cause);
    expect_reg(BREAK_ADDR, 0, {what, ": BREAK after clearing"});

    start_acquisition();
    wait_vectors(3, {what, ": START after the break"});
    if (received_vectors > 0 && (received_words[0][0][TAG_FIRST] !== 1'b1 || received_words[0][0][TAG_DROP] !== 1'b0))
      fail($sformatf("%s: first vector after the new START has tag %02h, FIRST without DROP expected", what,
                     received_words[0][0][31:24]));
    check_start_word();
    expect_status(1, 0, active_set, 0, 0, 0, {what, ": running after the new START"});
    stop_acquisition();
    note($sformatf("%s: BREAK %02h, %0d vectors before it, restart clean", what, cause, sample));
  endtask

  // TESTS
  task automatic test_sample_mismatch();
    prepare("workload");
    break_round(FAULT_SAMPLE, 3, 0, BREAK_SAMPLE_MISMATCH, "partition 2 numbers sample 3 as 4");
    break_round(FAULT_SAMPLE, 0, 0, BREAK_SAMPLE_MISMATCH, "partition 2 numbers sample 0 as 1 while armed");
    break_round(FAULT_PREDICTION, 5, 0, BREAK_SAMPLE_MISMATCH, "prediction for sample 5 reaches partition 2 as 6");
  endtask

  task automatic test_timeout();
    prepare("workload");

    // late, but inside the limit
    start_acquisition();
    arm_fault(FAULT_LATE, 2, LATE_INSIDE);
    wait_vectors(6, $sformatf("partition 2 delivers sample 2 %0d cycles late", LATE_INSIDE));
    if (!fault_done) fail("the late delivery never found its burst");
    expect_status(1, 0, active_set, 0, 0, 0, $sformatf("after a delivery %0d cycles late", LATE_INSIDE));
    expect_reg(BREAK_ADDR, 0, $sformatf("BREAK after a delivery %0d cycles late", LATE_INSIDE));
    stop_acquisition();

    break_round(FAULT_LATE, 3, LATE_OUTSIDE, BREAK_TIMEOUT,
                $sformatf("partition 2 delivers sample 3 %0d cycles late", LATE_OUTSIDE));
    break_round(FAULT_LATE, 1, -1, BREAK_TIMEOUT, "partition 2 never delivers sample 1");
    break_round(FAULT_LATE, 0, -1, BREAK_TIMEOUT, "partition 2 never delivers sample 0");
  endtask

  // DR-2: partition 2's pointer synchronizer, its start toggle synchronizer or both resolve
  // one clk_core cycle late, and START is placed over a whole sample period. Each start must
  // give the case's vectors with no break, or a SAMPLE_MISMATCH break. Vectors that differ
  // from the model with no break are a silent slip, which the stream checker reports.
  task automatic test_dr2_sweep();
    int          phase, in_step, broken, errors_before;
    int          lag_count [3];
    real         fraction, limit;
    logic [31:0] causes;
    string       variant [3] = '{"pointer", "toggle", "pointer and toggle"};
    string       lags;
    prepare("workload");
    in_step = 0;
    broken = 0;
    lag_count = '{0, 0, 0};
    lags = "";
    for (int step = 0; step < DR2_STEPS; step++) begin
      phase = step * 140 / DR2_STEPS;
      fraction = real'((step * 3) % 10) / 10.0;
      late_pointer = step % 3 != 1;
      late_toggle = step % 3 != 0;
      crossing_on = 1;
      errors_before = error_count;
      first_phase = '{-1, -1, -1, -1};
      first_running = '{-1, -1, -1, -1};
      start_acquisition(phase, fraction);
      limit = $realtime + START_SETTLE_NS + real'(DR2_VECTORS + 3) * 1000.0 + real'(phase) * period_ns;
      while (next_vector < DR2_VECTORS && $realtime < limit) @(negedge clk_link);
      reg_read(BREAK_ADDR, causes);
      if (causes == 0 && next_vector >= DR2_VECTORS && error_count == errors_before) begin
        in_step++;
        expect_status(1, 0, active_set, 0, 0, 0, "in step after the DR-2 start");
      end else if (causes == BREAK_SAMPLE_MISMATCH) begin
        broken++;
      end else begin
        fail($sformatf("DR-2 start at phase %0d.%0d, late %s: BREAK %02h, %0d vectors, %0d errors", phase,
                       $rtoi(fraction * 10.0), variant[step % 3], causes, next_vector, error_count - errors_before));
      end
      // the injection itself: partition 2 starts one cycle late exactly when its toggle is late
      if (first_running[0] < 0 || first_running[2] - first_running[0] != longint'(late_toggle)
          || first_running[1] != first_running[0] || first_running[3] != first_running[0])
        fail($sformatf("DR-2 start at phase %0d: partitions started at cycles %0d %0d %0d %0d", phase,
                       first_running[0], first_running[1], first_running[2], first_running[3]));
      if (first_phase[0] < 0 || first_phase[2] < 0) begin
        if (causes == 0) fail($sformatf("DR-2 start at phase %0d: sample 0 left no phases", phase));
      end else begin
        if (first_phase[0] != first_phase[1] || first_phase[0] != first_phase[3])
          fail($sformatf("DR-2 start at phase %0d: partitions 0, 1 and 3 left sample 0 apart", phase));
        if (first_phase[2] != first_phase[0]) lag_count[step % 3]++;
        lags = {lags, $sformatf(" %0d", first_phase[2] - first_phase[0])};
      end
      stop_acquisition();
      release_crossing();
      if (causes != 0) reg_write(BREAK_ADDR, causes);
    end
    note($sformatf("DR-2 sweep: %0d starts, %0d in step, %0d SAMPLE_MISMATCH breaks; lag of partition 2 at sample 0:%s",
                   DR2_STEPS, in_step, broken, lags));
    if (lag_count[0] == 0) fail("the late pointer never delayed partition 2's sample 0");
    $display("FIGURE dr2_in_step %0d", in_step);
  endtask
