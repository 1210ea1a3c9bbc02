// NCO and mixer shared by the four probes, one probe a cycle.
module fcp_probe_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               flush,
  input  logic               scan_en,
  input  logic [63:0]        word,
  input  logic               word_valid,
  input  logic [3:0][31:0]   frequency,
  output logic               mix_valid,
  output logic               mix_first,         // word 0 of the acquisition
  output logic               mix_last,          // last word of a decimated sample
  output logic               mix_sample_first,  // word of decimated sample 0
  output logic signed [15:0] mix_i,
  output logic signed [15:0] mix_q
);

  // PROBE SLOTS

  logic [2:0] slot;          // probes 1 to 3 of the current word
  logic [3:0] probe_select;  // one-hot
  logic       slot_active;

  assign probe_select = {slot, word_valid};
  assign slot_active = |probe_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else if (flush) begin
      slot <= 3'd0;
    end else begin
      slot <= {slot[1:0], word_valid};
    end
  end

  // word position in the acquisition
  logic       word_first;
  logic       sample_first;
  logic [4:0] word_count;
  logic       word_last;

  assign word_last = word_count == 5'd19;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first <= 1'b0;
      sample_first <= 1'b0;
      word_count <= 5'd0;
    end else if (start) begin
      word_first <= 1'b1;
      sample_first <= 1'b1;
      word_count <= 5'd0;
    end else if (slot[2]) begin
      word_first <= 1'b0;
      if (word_last) begin
        word_count <= 5'd0;
        sample_first <= 1'b0;
      end else begin
        word_count <= word_count + 5'd1;
      end
    end
  end

  // NCO

  logic [3:0][31:0] phase;  // entry 0 belongs to the probe in its slot
  logic [31:0]      phase_used;
  logic [31:0]      frequency_selected;
  logic signed [15:0] sample;

  always_comb begin
    frequency_selected = 32'd0;
    sample = 16'sd0;
    for (int p = 0; p < 4; p++) begin
      if (probe_select[p]) begin
        frequency_selected = frequency_selected | frequency[p];
        sample = sample | word[16 * p +: 16];
      end
    end
  end

  assign phase_used = word_first ? 32'd0 : phase[0];

  // The phases turn once per probe slot, four of each seven cycles in the
  // workload, so the slot opens their gate. The same gate holds the table
  // stage between samples.
  logic slot_clk;

  fcp_clock_gate u_slot_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (slot_active),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase_used + frequency_selected, phase[3:1]};
    end
  end

  // sine and cosine
  logic [1:0]  quadrant;
  logic [7:0]  table_index;
  logic [7:0]  sine_index;
  logic [7:0]  cosine_index;
  logic [14:0] sine_value;
  logic [14:0] cosine_value;
  logic        sine_negative;
  logic        cosine_negative;

  assign quadrant = phase_used[31:30];
  assign table_index = phase_used[29:22];
  assign sine_index = quadrant[0] ? ~table_index : table_index;
  assign cosine_index = quadrant[0] ? table_index : ~table_index;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  fcp_probe_sine_table u_sine (
    .index (sine_index),
    .value (sine_value)
  );

  fcp_probe_sine_table u_cosine (
    .index (cosine_index),
    .value (cosine_value)
  );

  // The sign of the table value goes onto the sample, so that each lane is
  // one product of the signed sample and a 15-bit magnitude.
  logic signed [16:0] sample_wide;
  logic signed [16:0] sample_negated;

  assign sample_wide = 17'(sample);
  assign sample_negated = -sample_wide;

  // MIXER PIPELINE

  logic               table_valid;
  logic               table_first;
  logic               table_last;
  logic               table_sample_first;
  logic signed [16:0] factor_i;
  logic signed [16:0] factor_q;
  logic [14:0]        magnitude_i;
  logic [14:0]        magnitude_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_first <= 1'b0;
      table_last <= 1'b0;
      table_sample_first <= 1'b0;
    end else begin
      table_valid <= slot_active & ~flush;
      table_first <= word_first;
      table_last <= word_last;
      table_sample_first <= sample_first;
    end
  end

  // operands held between samples
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_i <= 17'sd0;
      factor_q <= 17'sd0;
      magnitude_i <= 15'd0;
      magnitude_q <= 15'd0;
    end else begin
      factor_i <= cosine_negative ? sample_negated : sample_wide;
      factor_q <= sine_negative ? sample_wide : sample_negated;
      magnitude_i <= cosine_value;
      magnitude_q <= sine_value;
    end
  end

  // partial products, split at bit 7 of the magnitude
  logic signed [25:0] partial_i_high;
  logic signed [24:0] partial_i_low;
  logic signed [25:0] partial_q_high;
  logic signed [24:0] partial_q_low;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic               partial_sample_first;

  logic partial_clk;

  fcp_clock_gate u_partial_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_sample_first <= 1'b0;
    end else begin
      partial_valid <= table_valid & ~flush;
      partial_first <= table_first;
      partial_last <= table_last;
      partial_sample_first <= table_sample_first;
    end
  end

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i_high <= 26'sd0;
      partial_i_low <= 25'sd0;
      partial_q_high <= 26'sd0;
      partial_q_low <= 25'sd0;
    end else begin
      partial_i_high <= factor_i * signed'({1'b0, magnitude_i[14:7]});
      partial_i_low <= factor_i * signed'({1'b0, magnitude_i[6:0]});
      partial_q_high <= factor_q * signed'({1'b0, magnitude_q[14:7]});
      partial_q_low <= factor_q * signed'({1'b0, magnitude_q[6:0]});
    end
  end

  // sum and scale
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] product_i;  // bits 30:15 are the lane value
  logic signed [31:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_i = (32'(partial_i_high) <<< 7) + 32'(partial_i_low);
  assign product_q = (32'(partial_q_high) <<< 7) + 32'(partial_q_low);

  logic product_clk;

  fcp_clock_gate u_product_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_first <= 1'b0;
      mix_last <= 1'b0;
      mix_sample_first <= 1'b0;
    end else begin
      mix_valid <= partial_valid & ~flush;
      mix_first <= partial_first;
      mix_last <= partial_last;
      mix_sample_first <= partial_sample_first;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= 16'sd0;
      mix_q <= 16'sd0;
    end else begin
      mix_i <= product_i[30:15];
      mix_q <= product_q[30:15];
    end
  end

endmodule
