// Probe partition: four NMR probes from raw samples to unwrapped phases.
module fcp_probe (
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_start,
  output logic        phs_valid,
  output logic [23:0] phs_phase,
  output logic [3:0]  phs_sample,
  output logic        phs_subst,
  output logic        phs_margin,
  input  logic        prd_valid,
  input  logic [23:0] prd_phase,
  input  logic [3:0]  prd_sample,
  input  logic        prd_restart,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        cfg_arm,
  input  logic        cfg_break,
  output logic        sts_running,
  output logic        sts_break,
  output logic [1:0]  sts_cause,
  output logic [7:0]  sts_loop_max,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // The scan chains are stitched into the netlist after placement.
  assign scan_out = 8'd0;

  // PORT REGISTERS

  // The top drives these from flops about 2 mm away, so each input gets a
  // full cycle to its first flop.
  logic        prd_valid_q;
  logic [23:0] prd_phase_q;
  logic [3:0]  prd_sample_q;
  logic        prd_restart_q;
  logic        cfg_valid_q;
  logic [2:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        cfg_arm_q;
  logic        cfg_break_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prd_valid_q <= 1'b0;
      prd_phase_q <= 24'd0;
      prd_sample_q <= 4'd0;
      prd_restart_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_addr_q <= 3'd0;
      cfg_data_q <= 32'd0;
      cfg_arm_q <= 1'b0;
      cfg_break_q <= 1'b0;
    end else begin
      prd_valid_q <= prd_valid;
      prd_phase_q <= prd_phase;
      prd_sample_q <= prd_sample;
      prd_restart_q <= prd_restart;
      cfg_valid_q <= cfg_valid;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
      cfg_arm_q <= cfg_arm;
      cfg_break_q <= cfg_break;
    end
  end

  // CONFIGURATION

  logic [3:0][31:0] frequency;
  logic [15:0]      threshold;
  logic [15:0]      margin_limit;
  logic             loop_clear;

  // Each host word has a gate of its own, opened by its write.
  for (genvar probe = 0; probe < 4; probe++) begin : g_frequency
    logic        frequency_enable;
    logic        frequency_clk;
    logic [31:0] frequency_word;

    assign frequency_enable = cfg_valid_q & (cfg_addr_q == 3'(probe));

    fcp_clock_gate u_frequency_gate (
      .clk         (clk_core),
      .reset_n     (rst_core_n),
      .enable      (frequency_enable),
      .test_enable (scan_en),
      .gated_clk   (frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        frequency_word <= 32'd0;
      end else begin
        frequency_word <= cfg_data_q;
      end
    end

    assign frequency[probe] = frequency_word;
  end

  logic threshold_enable;
  logic threshold_clk;
  logic margin_enable;
  logic margin_clk;

  assign threshold_enable = cfg_valid_q & (cfg_addr_q == 3'd4);
  assign margin_enable = cfg_valid_q & (cfg_addr_q == 3'd5);

  fcp_clock_gate u_threshold_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  fcp_clock_gate u_margin_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (margin_enable),
    .test_enable (scan_en),
    .gated_clk   (margin_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      threshold <= 16'd0;
    end else begin
      threshold <= cfg_data_q[15:0];
    end
  end

  always_ff @(posedge margin_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      margin_limit <= 16'd0;
    end else begin
      margin_limit <= cfg_data_q[15:0];
    end
  end

  assign loop_clear = cfg_valid_q & (cfg_addr_q == 3'd6);

  // UNITS

  logic               running;
  logic               start;
  logic               flush;
  logic               marker;
  logic               adc_ready;
  logic               overflow;
  logic [63:0]        word;
  logic               word_valid;
  logic               mix_valid;
  logic               mix_first;
  logic               mix_last;
  logic               mix_sample_first;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;
  logic               cic_valid;
  logic [31:0]        cic_i;
  logic [31:0]        cic_q;
  logic               raw_valid;
  logic [15:0]        raw_phase;
  logic               raw_subst;
  logic               overrun;
  logic               mismatch;
  logic               prd_first;
  logic               phs_first;

  fcp_probe_ring u_ring (
    .scan_en    (scan_en),
    .clk_core   (clk_core),
    .clk_adc    (clk_adc),
    .rst_core_n (rst_core_n),
    .rst_adc_n  (rst_adc_n),
    .test_mode  (test_mode),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .adc_start  (adc_start),
    .running    (running),
    .start      (start),
    .flush      (flush),
    .marker     (marker),
    .adc_ready  (adc_ready),
    .overflow   (overflow),
    .word       (word),
    .word_valid (word_valid)
  );

  fcp_probe_control u_control (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .arm         (cfg_arm_q),
    .stop        (cfg_break_q),
    .marker      (marker),
    .adc_ready   (adc_ready),
    .overflow    (overflow),
    .overrun     (overrun),
    .mismatch    (mismatch),
    .running     (running),
    .start       (start),
    .flush       (flush),
    .sts_running (sts_running),
    .sts_break   (sts_break),
    .sts_cause   (sts_cause)
  );

  fcp_probe_mixer u_mixer (
    .scan_en    (scan_en),
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .start            (start),
    .flush            (flush),
    .word             (word),
    .word_valid       (word_valid),
    .frequency        (frequency),
    .mix_valid        (mix_valid),
    .mix_first        (mix_first),
    .mix_last         (mix_last),
    .mix_sample_first (mix_sample_first),
    .mix_i            (mix_i),
    .mix_q            (mix_q)
  );

  fcp_probe_cic u_cic (
    .scan_en    (scan_en),
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .flush            (flush),
    .mix_valid        (mix_valid),
    .mix_first        (mix_first),
    .mix_last         (mix_last),
    .mix_sample_first (mix_sample_first),
    .mix_i            (mix_i),
    .mix_q            (mix_q),
    .cic_valid        (cic_valid),
    .cic_i            (cic_i),
    .cic_q            (cic_q)
  );

  fcp_probe_cordic u_cordic (
    .scan_en    (scan_en),
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .flush     (flush),
    .cic_valid (cic_valid),
    .cic_i     (cic_i),
    .cic_q     (cic_q),
    .threshold (threshold),
    .raw_valid (raw_valid),
    .raw_phase (raw_phase),
    .raw_subst (raw_subst)
  );

  fcp_probe_unwrap u_unwrap (
    .scan_en    (scan_en),
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .running      (running),
    .start        (start),
    .flush        (flush),
    .raw_valid    (raw_valid),
    .raw_phase    (raw_phase),
    .raw_subst    (raw_subst),
    .prd_valid    (prd_valid_q),
    .prd_phase    (prd_phase_q),
    .prd_sample   (prd_sample_q),
    .prd_restart  (prd_restart_q),
    .margin_limit (margin_limit),
    .prd_first    (prd_first),
    .overrun      (overrun),
    .mismatch     (mismatch),
    .phs_first    (phs_first),
    .phs_valid    (phs_valid),
    .phs_phase    (phs_phase),
    .phs_sample   (phs_sample),
    .phs_subst    (phs_subst),
    .phs_margin   (phs_margin)
  );

  fcp_probe_loop_monitor u_loop_monitor (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .flush     (flush),
    .clear     (loop_clear),
    .phs_first (phs_first),
    .prd_first (prd_first),
    .loop_max  (sts_loop_max)
  );

endmodule
