// Unwrap of the raw phases against the predicted phases.
module fcp_probe_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        start,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        raw_valid,
  input  logic [15:0] raw_phase,
  input  logic        raw_subst,
  input  logic        prd_valid,
  input  logic [23:0] prd_phase,
  input  logic [3:0]  prd_sample,
  input  logic        prd_restart,
  input  logic [15:0] margin_limit,
  output logic        prd_first,      // first cycle of a prediction
  output logic        overrun,
  output logic        mismatch,
  output logic        phs_first,      // with the first phs_valid cycle of a sample
  output logic        phs_valid,
  output logic [23:0] phs_phase,
  output logic [3:0]  phs_sample,
  output logic        phs_subst,
  output logic        phs_margin
);

  // RAW PHASES

  logic [3:0][15:0] raw_phases;
  logic [3:0]       raw_substituted;
  logic [1:0]       raw_count;
  logic             raw_full;

  // PREDICTIONS

  logic [3:0][23:0] predictions;
  logic [3:0]       restarts;
  logic [1:0]       prd_count;
  logic             prd_storing;   // an accepted prediction is coming in
  logic             prd_held;      // a whole prediction waits for its raw phases
  logic             prd_expected;

  // SAMPLE STATE

  logic       sample_first;    // sample 0 is next
  logic [3:0] sample_number;   // next sample mod 16
  logic [3:0] substituted1;    // per probe, in sample n-1
  logic [3:0] substituted2;    // per probe, in sample n-2
  logic [3:0][15:0] corrections;  // per probe, d of sample n-1

  // LAUNCH

  logic launch_zero;
  logic launch_port;
  logic launch_held;
  logic launch;

  assign prd_first = prd_valid & (prd_count == 2'd0);
  assign prd_expected = ~sample_first & ~prd_held & ~prd_storing & (prd_sample == sample_number);

  assign launch_zero = running & raw_full & sample_first;
  assign launch_port = running & raw_full & prd_first & prd_expected;
  assign launch_held = running & raw_full & prd_held;
  assign launch = launch_zero | launch_port | launch_held;

  // One gate for each entry, opened by the write that selects it. A
  // prediction that is taken straight away is still written to the buffer,
  // and the stream runs one cycle behind it.
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic raw_enable;
    logic raw_clk;
    logic prediction_enable;
    logic prediction_clk;
    logic [15:0] raw_phase_entry;
    logic raw_subst_entry;
    logic [23:0] prediction_entry;
    logic restart_entry;

    assign raw_enable = raw_valid & (raw_count == 2'(entry));
    assign prediction_enable = prd_valid & (prd_count == 2'(entry));

    fcp_clock_gate u_raw_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (raw_enable),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    fcp_clock_gate u_prediction_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (prediction_enable),
      .test_enable (scan_en),
      .gated_clk   (prediction_clk)
    );

    always_ff @(posedge raw_clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_phase_entry <= 16'd0;
        raw_subst_entry <= 1'b0;
      end else begin
        raw_phase_entry <= raw_phase;
        raw_subst_entry <= raw_subst;
      end
    end

    always_ff @(posedge prediction_clk or negedge rst_n) begin
      if (!rst_n) begin
        prediction_entry <= 24'd0;
        restart_entry <= 1'b0;
      end else begin
        prediction_entry <= prd_phase;
        restart_entry <= prd_restart;
      end
    end

    assign raw_phases[entry] = raw_phase_entry;
    assign raw_substituted[entry] = raw_subst_entry;
    assign predictions[entry] = prediction_entry;
    assign restarts[entry] = restart_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_count <= 2'd0;
      raw_full <= 1'b0;
      prd_count <= 2'd0;
      prd_storing <= 1'b0;
      prd_held <= 1'b0;
      sample_first <= 1'b0;
      sample_number <= 4'd0;
      overrun <= 1'b0;
      mismatch <= 1'b0;
    end else if (flush || !running) begin
      raw_count <= 2'd0;
      raw_full <= 1'b0;
      prd_count <= 2'd0;
      prd_storing <= 1'b0;
      prd_held <= 1'b0;
      sample_first <= 1'b1;
      sample_number <= 4'd0;
      overrun <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      if (raw_valid) begin
        raw_count <= raw_count + 2'd1;
      end
      if (raw_valid && raw_count == 2'd3) begin
        raw_full <= 1'b1;
      end else if (launch) begin
        raw_full <= 1'b0;
      end

      if (prd_valid) begin
        prd_count <= prd_count + 2'd1;
      end
      if (prd_first && prd_expected && !launch_port) begin
        prd_storing <= 1'b1;
      end else if (prd_valid && prd_count == 2'd3) begin
        prd_storing <= 1'b0;
      end
      if (prd_storing && prd_valid && prd_count == 2'd3) begin
        prd_held <= 1'b1;
      end else if (launch_held) begin
        prd_held <= 1'b0;
      end

      if (launch) begin
        sample_first <= 1'b0;
        sample_number <= sample_number + 4'd1;
      end

      // The stream reads raw phase 0 one cycle after the launch, so a new
      // phase 0 in the launch cycle counts as an overrun as well.
      overrun <= raw_valid & (raw_count == 2'd0) & raw_full;
      mismatch <= prd_first & ~prd_expected;
    end
  end

  // STREAM

  logic [3:0] stream;         // one-hot probe in stage one
  logic       stream_zero;    // sample 0 takes a zero prediction
  logic [3:0] stream_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= 4'd0;
      stream_zero <= 1'b0;
      stream_sample <= 4'd0;
    end else begin
      stream <= flush ? 4'd0 : {stream[2:0], launch};
      if (launch) begin
        stream_zero <= launch_zero;
        stream_sample <= sample_number;
      end
    end
  end

  // STAGE ONE

  // corrected prediction and correction
  logic [1:0]  probe;
  logic [23:0] prediction;
  logic        restart;
  logic [15:0] raw;
  logic        subst;
  logic        step_back;
  logic [15:0] previous;

  always_comb begin
    probe = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (stream[p]) begin
        probe = 2'(p);
      end
    end
  end

  assign prediction = stream_zero ? 24'd0 : predictions[probe];
  assign restart = restarts[probe];
  assign raw = raw_phases[probe];
  assign subst = raw_substituted[probe];

  // Back from substitution, the prediction loses the step that the last
  // correction put into the extrapolation.
  assign step_back = substituted2[probe] & ~substituted1[probe] & ~restart;
  assign previous = step_back ? corrections[probe] : 16'd0;

  logic        stage_valid;
  logic        stage_first;
  logic [1:0]  stage_probe;
  logic [3:0]  stage_sample;
  logic        stage_subst;
  logic        stage_zero;
  logic [23:0] stage_prediction;
  logic [15:0] stage_correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_probe <= 2'd0;
      stage_sample <= 4'd0;
      stage_subst <= 1'b0;
      stage_zero <= 1'b0;
      stage_prediction <= 24'd0;
      stage_correction <= 16'd0;
    end else begin
      stage_valid <= |stream & ~flush;
      stage_first <= stream[0];
      stage_probe <= probe;
      stage_sample <= stream_sample;
      stage_subst <= subst;
      stage_zero <= stream_zero;
      stage_prediction <= prediction - 24'(signed'(previous));
      stage_correction <= raw - prediction[15:0] + previous;
    end
  end

  // STAGE TWO

  // unwrapped phase and margin alarm
  logic [23:0] unwrapped;
  logic [15:0] correction;
  logic [16:0] correction_size;
  logic        margin;

  assign correction = stage_subst ? 16'd0 : stage_correction;
  assign unwrapped = stage_prediction + 24'(signed'(correction));
  assign correction_size = correction[15] ? 17'd0 - 17'(signed'(correction)) : 17'(correction);
  // Sample 0 has no real prediction, so its correction raises no alarm
  assign margin = ~stage_zero & (correction_size > 17'(margin_limit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      substituted1 <= 4'd0;
      substituted2 <= 4'd0;
    end else if (start) begin
      substituted1 <= 4'd0;
      substituted2 <= 4'd0;
    end else if (stage_valid) begin
      substituted1[stage_probe] <= stage_subst;
      substituted2[stage_probe] <= substituted1[stage_probe];
    end
  end

  // A start clears the substitution history but keeps the corrections.
  for (genvar entry = 0; entry < 4; entry++) begin : g_correction
    logic correction_enable;
    logic correction_clk;
    logic [15:0] correction_entry;

    assign correction_enable = ~start & stage_valid & (stage_probe == 2'(entry));

    fcp_clock_gate u_correction_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (correction_enable),
      .test_enable (scan_en),
      .gated_clk   (correction_clk)
    );

    always_ff @(posedge correction_clk or negedge rst_n) begin
      if (!rst_n) begin
        correction_entry <= 16'd0;
      end else begin
        correction_entry <= correction;
      end
    end

    assign corrections[entry] = correction_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phs_first <= 1'b0;
      phs_valid <= 1'b0;
      phs_phase <= 24'd0;
      phs_sample <= 4'd0;
      phs_subst <= 1'b0;
      phs_margin <= 1'b0;
    end else begin
      phs_first <= stage_valid & stage_first & ~flush;
      phs_valid <= stage_valid & ~flush;
      phs_phase <= unwrapped;
      phs_sample <= stage_sample;
      phs_subst <= stage_subst;
      phs_margin <= margin;
    end
  end

endmodule
