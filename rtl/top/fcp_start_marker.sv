// Start marker, ADC word index and valid check across the ADC groups.
module fcp_start_marker (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // ADC side
  input  logic [3:0]  word_valid,     // captured valids of the four ranks
  output logic        adc_start,

  // core side
  input  logic        armed,
  input  logic        acquiring,
  output logic        partition_arm,  // cfg_arm of the partitions
  output logic        valid_mismatch, // one-cycle pulse
  output logic        adc_reset,      // one-cycle pulse as the ADC reset is seen
  output logic [31:0] start_word
);

  logic        request;
  logic        request_adc;
  logic        served;
  logic        served_core;
  logic        acquiring_adc;
  logic        all_valid;
  logic        any_valid;
  logic [31:0] word_index;
  logic [31:0] start_word_adc;
  logic        mismatch_toggle;
  logic        mismatch_toggle_core;
  logic        adc_running_core;
  logic        adc_running_before;
  logic        served_before;
  logic        answered;
  logic [4:0]  quiet_cycles;
  logic        marked;
  logic        marker_event;
  logic        mismatch_seen;
  logic        mismatch_change;

  // ADC SIDE

  fcp_sync2 u_request_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (request),
    .q     (request_adc)
  );

  fcp_sync2 u_acquiring_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (acquiring),
    .q     (acquiring_adc)
  );

  assign all_valid = &word_valid;
  assign any_valid = |word_valid;

  // a request not yet served marks the next word valid in all groups
  assign adc_start = request_adc & ~served & all_valid;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      served          <= 1'b0;
      mismatch_toggle <= 1'b0;
      word_index      <= '0;
      start_word_adc  <= '0;
    end else begin
      if (!request_adc) begin
        served <= 1'b0;
      end else if (adc_start) begin
        served <= 1'b1;
      end
      if (adc_start) begin
        start_word_adc <= word_index;
      end
      if (all_valid) begin
        word_index <= word_index + 32'd1;
      end
      if (acquiring_adc && any_valid && !all_valid) begin
        mismatch_toggle <= ~mismatch_toggle;
      end
    end
  end

  // CORE SIDE

  fcp_sync2 u_served_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (served),
    .q     (served_core)
  );

  fcp_sync2 u_mismatch_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (mismatch_toggle),
    .q     (mismatch_toggle_core)
  );

  fcp_sync2 u_adc_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_adc_n),
    .q     (adc_running_core)
  );

  // The request is a level with a four-phase return through served. It
  // falls when answered, or when the acquisition ends first; a new one waits
  // until both levels have been low for 31 cycles, longer than the ADC side
  // takes to see a fall (three clk_adc edges) and report a last service. So
  // a marker that comes late to an ended request reaches the partitions
  // before they are armed again, and every marker after belongs to the new
  // request. An ADC reset clears served, so it cancels the request too; one
  // that had not been answered is made again.
  //
  // The served level and the mismatch toggle are cleared with the ADC reset,
  // and their synchronizers may resolve a cycle apart, so their changes are
  // judged one cycle late, against the reset as seen then.
  assign marker_event   = answered & adc_running_core & partition_arm;
  assign valid_mismatch = mismatch_change & adc_running_core;
  assign adc_reset      = adc_running_before & ~adc_running_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request            <= 1'b0;
      partition_arm      <= 1'b0;
      served_before      <= 1'b0;
      adc_running_before <= 1'b0;
      answered           <= 1'b0;
      quiet_cycles       <= '0;
      marked             <= 1'b0;
      mismatch_seen      <= 1'b0;
      mismatch_change    <= 1'b0;
    end else begin
      served_before      <= served_core;
      adc_running_before <= adc_running_core;
      answered           <= served_core & ~served_before;
      mismatch_seen      <= mismatch_toggle_core;
      mismatch_change    <= mismatch_toggle_core ^ mismatch_seen;

      if (request || served_core) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 5'd31) begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end

      if (!armed) begin
        partition_arm <= 1'b0;
        marked        <= 1'b0;
      end else if (marker_event) begin
        marked <= 1'b1;
      end else if (!marked && quiet_cycles == 5'd31 && adc_running_core) begin
        partition_arm <= 1'b1;
      end

      if (request) begin
        if (served_core || !armed || !adc_running_core) begin
          request <= 1'b0;
        end
      end else if (armed && !marked && quiet_cycles == 5'd31 && adc_running_core) begin
        request <= 1'b1;
      end
    end
  end

  // start word
  logic start_word_enable;
  logic start_word_clk;

  assign start_word_enable = armed && marker_event;

  fcp_clock_gate u_start_word_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (start_word_enable),
    .test_enable (scan_en),
    .gated_clk   (start_word_clk)
  );

  always_ff @(posedge start_word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_word <= '0;
    end else begin
      start_word <= start_word_adc;
    end
  end

endmodule
