// Fit engine, which fits the coefficient vector of a sample and predicts the next phases.
module fcp_fit #(parameter int MAC_COLUMNS = 5) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // acquisition control
  input  logic              acq_active,
  input  logic              acq_start,
  input  logic              acq_flush,
  // phases from the partitions
  input  logic [3:0]        phs_valid,
  input  logic [3:0][23:0]  phs_phase,
  input  logic [3:0][3:0]   phs_sample,
  input  logic [3:0]        phs_subst,
  input  logic [3:0]        phs_margin,
  // predictions to the partitions
  output logic              prd_valid,
  output logic [3:0][23:0]  prd_phase,       // [g] = e(4g+p) in cycle p
  output logic [3:0]        prd_sample,
  output logic              prd_restart,
  // fitted vector
  output logic              vec_valid,
  output logic [15:0][23:0] vec_coef,        // held until the next vec_valid
  output logic              vec_first,
  output logic              vec_set,
  output logic [15:0]       vec_subst,
  output logic [15:0]       vec_margin,
  // matrix swap
  input  logic              swap_req,
  output logic              swap_pending,
  output logic              active_set,
  // host access to the matrix memories
  input  logic              host_req,        // held until host_ack
  input  logic              host_wr,
  input  logic              host_active,
  input  logic              host_matrix,
  input  logic [3:0]        host_row,
  input  logic [3:0]        host_col,
  input  logic [17:0]       host_wdata,
  output logic              host_ack,
  output logic              host_err,
  output logic [17:0]       host_rdata,
  // errors
  output logic              err_sample,
  output logic              err_timeout
);

  localparam int WORDS = (256 + MAC_COLUMNS - 1) / MAC_COLUMNS;   // matrix words of W or P
  localparam int FINALIZE_DELAY = 4;                              // steps from a word's issue to its row's end
  localparam int FIT_LAST = WORDS - 1 + FINALIZE_DELAY;           // step that finalizes c(15)
  localparam int PREDICTION_FIRST = FIT_LAST;
  localparam int PREDICTION_LAST = PREDICTION_FIRST + WORDS - 1;
  localparam int PASS_LAST = PREDICTION_LAST + FINALIZE_DELAY;    // step that finalizes e(15)

  logic                         abort;
  logic                         take;
  logic                         swap_waiting;
  logic                         swap_now;
  logic                         restart_next;
  logic                         first_next;
  logic                         pass_first;
  logic                         engine_busy;
  logic [6:0]                   step;
  logic                         prediction_active;
  logic [1:0]                   prediction_count;

  logic                         fit_issue;
  logic                         prediction_issue;
  logic                         engine_read;
  logic [6:0]                   engine_word;
  logic [8:0]                   word_first_product;
  logic                         last_word;
  logic [MAC_COLUMNS-1:0]       row_slots;
  logic [MAC_COLUMNS-1:0]       next_row_slots;
  logic                         row_closes;

  logic                         host_access;
  logic                         host_access_write;
  logic                         host_reading;
  logic [7:0]                   host_address;
  logic [MAC_COLUMNS-1:0]       host_slot;
  logic                         memory_enable;
  logic                         memory_write;
  logic [7:0]                   memory_address;
  logic [127:0]                 write_data;
  logic [127:0]                 write_mask;
  logic [127:0]                 read_data;

  logic                         access_fit;
  logic                         access_prediction;
  logic [MAC_COLUMNS-1:0]       access_row_slots;
  logic [MAC_COLUMNS-1:0]       access_next_row_slots;
  logic                         access_row_closes;
  logic                         multiply_next;
  logic [MAC_COLUMNS-1:0][17:0] matrix_word;
  logic [MAC_COLUMNS-1:0][25:0] operand;
  logic                         multiply_valid;
  logic                         multiply_prediction;
  logic [MAC_COLUMNS-1:0]       multiply_row_slots;
  logic [MAC_COLUMNS-1:0]       multiply_next_row_slots;
  logic                         multiply_row_closes;

  logic                         sum_valid;
  logic                         sum_prediction;
  logic [30:0]                  row_sum;
  logic                         fit_row;
  logic                         prediction_row;
  logic                         row_overflow;
  logic [23:0]                  coefficient;
  logic [25:0]                  extrapolation;
  logic                         vector_done;

  logic [15:0]                  phase_write;
  logic                         sample_ready;
  logic [15:0]                  substituted;
  logic [15:0]                  margin_flagged;
  /* verilator lint_off MULTIDRIVEN */
  logic [15:0][23:0]            phase_bank;         // u of the sample, then its predictions e
  /* verilator lint_on MULTIDRIVEN */
  logic [15:0][23:0]            phase_bank_next;
  logic [15:0][25:0]            extrapolation_bank; // q
  logic [15:0][23:0]            coefficient_bank;   // c(n-1), shifted out while c(n) shifts in

  assign abort = acq_flush || acq_start;

  // PHASE COLLECTION

  fcp_fit_collect u_collect (
    .clk             (clk),
    .rst_n           (rst_n),
    .acq_active      (acq_active),
    .acq_start       (acq_start),
    .abort           (abort),
    .engine_busy     (engine_busy),
    .take            (take),
    .phs_valid       (phs_valid),
    .phs_sample      (phs_sample),
    .phs_subst       (phs_subst),
    .phs_margin      (phs_margin),
    .phase_write     (phase_write),
    .sample_ready    (sample_ready),
    .sample_expected (prd_sample),
    .substituted     (substituted),
    .margin_flagged  (margin_flagged),
    .err_sample      (err_sample),
    .err_timeout     (err_timeout)
  );

  // SWAP AND START

  // A swap and a start never share a cycle, so that a pass sees one set.
  assign swap_waiting = swap_req || swap_pending;
  assign swap_now = swap_waiting && !engine_busy;
  assign take = sample_ready && !engine_busy && !prediction_active && !swap_waiting && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      swap_pending <= 1'b0;
      restart_next <= 1'b0;
      first_next <= 1'b0;
      prd_restart <= 1'b0;
      pass_first <= 1'b0;
    end else begin
      if (swap_now) begin
        active_set <= !active_set;
      end
      swap_pending <= swap_waiting && engine_busy;

      if (acq_start || swap_now) begin
        restart_next <= 1'b1;
      end else if (take) begin
        restart_next <= 1'b0;
      end

      if (acq_start) begin
        first_next <= 1'b1;
      end else if (take) begin
        first_next <= 1'b0;
      end

      if (take) begin
        prd_restart <= restart_next;
        pass_first <= first_next;
      end
    end
  end

  // SCHEDULE

  // Step 0 issues W word 0. P word 0 is issued in the step that shifts q(15)
  // into its bank, so that its operands are taken one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      step <= '0;
      prediction_active <= 1'b0;
      prediction_count <= '0;
    end else begin
      if (abort) begin
        engine_busy <= 1'b0;
      end else if (take) begin
        engine_busy <= 1'b1;
      end else if (step == 7'(PASS_LAST)) begin
        engine_busy <= 1'b0;
      end

      if (take) begin
        step <= '0;
      end else if (engine_busy) begin
        step <= step + 7'd1;
      end

      if (abort) begin
        prediction_active <= 1'b0;
      end else if (engine_busy && step == 7'(PASS_LAST)) begin
        prediction_active <= 1'b1;
      end else if (prediction_count == 2'd3) begin
        prediction_active <= 1'b0;
      end

      if (prediction_active) begin
        prediction_count <= prediction_count + 2'd1;
      end else begin
        prediction_count <= '0;
      end
    end
  end

  // WORD ISSUE

  assign fit_issue = engine_busy && step < 7'(WORDS);
  assign prediction_issue = engine_busy && step >= 7'(PREDICTION_FIRST) && step <= 7'(PREDICTION_LAST);
  assign engine_read = fit_issue || prediction_issue;
  assign engine_word = fit_issue ? step : step - 7'(PREDICTION_FIRST - WORDS);

  // Slots up to the next multiple of 16 belong to the word's first row. The
  // slots past product 255 in the last word are padding.
  assign last_word = word_first_product > 9'(256 - MAC_COLUMNS);
  assign row_closes = 5'(word_first_product[3:0]) + 5'(MAC_COLUMNS) >= 5'd16;

  always_comb begin
    for (int slot = 0; slot < MAC_COLUMNS; slot++) begin
      row_slots[slot] = 5'(word_first_product[3:0]) + 5'(slot) < 5'd16;
      next_row_slots[slot] = !row_slots[slot] && !last_word;
    end
  end

  // first product of the word
  logic issue_enable;
  logic issue_clk;

  assign issue_enable = abort || engine_read;

  fcp_clock_gate u_issue_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first_product <= '0;
    end else if (abort || last_word) begin
      word_first_product <= '0;
    end else begin
      word_first_product <= word_first_product + 9'(MAC_COLUMNS);
    end
  end

  // MATRIX MEMORIES

  fcp_fit_host #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_host (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .host_req       (host_req),
    .host_wr        (host_wr),
    .host_active    (host_active),
    .host_matrix    (host_matrix),
    .host_row       (host_row),
    .host_col       (host_col),
    .engine_read    (engine_read),
    .swap_waiting   (swap_waiting),
    .active_set     (active_set),
    .matrix_word    (matrix_word),
    .access         (host_access),
    .access_write   (host_access_write),
    .reading        (host_reading),
    .access_address (host_address),
    .access_slot    (host_slot),
    .host_ack       (host_ack),
    .host_err       (host_err),
    .host_rdata     (host_rdata)
  );

  // The engine goes first. A host write carries its coefficient in every
  // slot and masks all but one.
  assign memory_enable = engine_read || host_access;
  assign memory_write = host_access && host_access_write;
  assign memory_address = engine_read ? {active_set, engine_word} : host_address;

  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int slot = 0; slot < MAC_COLUMNS; slot++) begin
      write_data[18 * slot +: 18] = host_wdata;
      write_mask[18 * slot +: 18] = {18{host_slot[slot]}};
    end
  end

  fcp_sram_1p_256x64 u_matrix0 (
    .clk     (clk),
    .en      (memory_enable),
    .wr      (memory_write),
    .addr    (memory_address),
    .wr_data (write_data[63:0]),
    .wr_mask (write_mask[63:0]),
    .rd_data (read_data[63:0])
  );

  fcp_sram_1p_256x64 u_matrix1 (
    .clk     (clk),
    .en      (memory_enable),
    .wr      (memory_write),
    .addr    (memory_address),
    .wr_data (write_data[127:64]),
    .wr_mask (write_mask[127:64]),
    .rd_data (read_data[127:64])
  );

  // OPERAND STAGE

  assign multiply_next = (access_fit || access_prediction) && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_fit <= 1'b0;
      access_prediction <= 1'b0;
      access_row_slots <= '0;
      access_next_row_slots <= '0;
      access_row_closes <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_prediction <= 1'b0;
      multiply_row_slots <= '0;
      multiply_next_row_slots <= '0;
      multiply_row_closes <= 1'b0;
    end else begin
      access_fit <= fit_issue && !abort;
      access_prediction <= prediction_issue && !abort;
      access_row_slots <= row_slots;
      access_next_row_slots <= next_row_slots;
      access_row_closes <= row_closes;
      multiply_valid <= multiply_next;
      multiply_prediction <= access_prediction;
      multiply_row_slots <= access_row_slots;
      multiply_next_row_slots <= access_next_row_slots;
      multiply_row_closes <= access_row_closes;
    end
  end

  // matrix word
  // The read data goes straight into matrix_word, but only for a word whose
  // product is used and for a host read, which takes its coefficient from
  // here. Between passes the multipliers' inputs hold.
  logic matrix_word_enable;
  logic matrix_word_clk;

  assign matrix_word_enable = multiply_next || host_reading;

  fcp_clock_gate u_matrix_word_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (matrix_word_enable),
    .test_enable (scan_en),
    .gated_clk   (matrix_word_clk)
  );

  always_ff @(posedge matrix_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_word <= '0;
    end else begin
      matrix_word <= read_data[18 * MAC_COLUMNS - 1:0];
    end
  end

  // operands
  // The operand banks rotate by one word per access, so that column s
  // always takes entry s.
  logic operand_enable;
  logic operand_clk;

  assign operand_enable = multiply_next;

  fcp_clock_gate u_operand_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      for (int column = 0; column < MAC_COLUMNS; column++) begin
        if (access_prediction) begin
          operand[column] <= extrapolation_bank[column];
        end else begin
          operand[column] <= 26'(signed'(phase_bank[column]));
        end
      end
    end
  end

  // PRODUCTS AND ROW SUMS

  fcp_fit_mac #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_mac (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .abort           (abort),
    .word_valid      (multiply_valid),
    .word_prediction (multiply_prediction),
    .row_slots       (multiply_row_slots),
    .next_row_slots  (multiply_next_row_slots),
    .row_closes      (multiply_row_closes),
    .coefficient     (matrix_word),
    .operand         (operand),
    .sum_valid       (sum_valid),
    .sum_prediction  (sum_prediction),
    .row_sum         (row_sum)
  );

  // FINALIZATION

  // Rows finish in order, so the banks shift. After 16 rows, entry i holds row i.
  assign fit_row = sum_valid && !sum_prediction;
  assign prediction_row = sum_valid && sum_prediction;
  assign row_overflow = row_sum[30:23] != {8{row_sum[23]}};
  assign coefficient = row_overflow ? {row_sum[30], {23{!row_sum[30]}}} : row_sum[23:0];

  always_comb begin
    if (prd_restart) begin
      extrapolation = 26'(signed'(coefficient));
    end else begin
      extrapolation = 26'(signed'({coefficient, 1'b0})) - 26'(signed'(coefficient_bank[0]));
    end
  end

  // BANKS

  // Each phase entry has its own gate, which opens for an access, a
  // prediction row or a write of that probe. The rotation of an access is
  // therefore the default here.
  always_comb begin
    phase_bank_next = {phase_bank[MAC_COLUMNS-1:0], phase_bank[15:MAC_COLUMNS]};
    if (prediction_row) begin
      phase_bank_next = {row_sum[23:0], phase_bank[15:1]};
    end
    for (int probe = 0; probe < 16; probe++) begin
      if (phase_write[probe]) begin
        phase_bank_next[probe] = phs_phase[probe / 4];
      end
    end
  end

  for (genvar probe = 0; probe < 16; probe++) begin : g_phase_bank
    logic phase_bank_enable;
    logic phase_bank_clk;

    assign phase_bank_enable = access_fit || prediction_row || phase_write[probe];

    fcp_clock_gate u_phase_bank_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (phase_bank_enable),
      .test_enable (scan_en),
      .gated_clk   (phase_bank_clk)
    );

    always_ff @(posedge phase_bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_bank[probe] <= '0;
      end else begin
        phase_bank[probe] <= phase_bank_next[probe];
      end
    end
  end

  // extrapolations
  logic extrapolation_bank_enable;
  logic extrapolation_bank_clk;

  assign extrapolation_bank_enable = fit_row || access_prediction;

  fcp_clock_gate u_extrapolation_bank_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (extrapolation_bank_enable),
    .test_enable (scan_en),
    .gated_clk   (extrapolation_bank_clk)
  );

  always_ff @(posedge extrapolation_bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      extrapolation_bank <= '0;
    end else if (fit_row) begin
      extrapolation_bank <= {extrapolation, extrapolation_bank[15:1]};
    end else begin
      extrapolation_bank <= {extrapolation_bank[MAC_COLUMNS-1:0], extrapolation_bank[15:MAC_COLUMNS]};
    end
  end

  // previous coefficients
  logic coefficient_bank_enable;
  logic coefficient_bank_clk;

  assign coefficient_bank_enable = fit_row;

  fcp_clock_gate u_coefficient_bank_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (coefficient_bank_enable),
    .test_enable (scan_en),
    .gated_clk   (coefficient_bank_clk)
  );

  always_ff @(posedge coefficient_bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_bank <= '0;
    end else begin
      coefficient_bank <= {coefficient, coefficient_bank[15:1]};
    end
  end

  // OUTPUTS

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      prd_phase[group] = phase_bank[4 * group + 32'(prediction_count)];
    end
  end

  assign prd_valid = prediction_active;
  assign vector_done = engine_busy && step == 7'(FIT_LAST) && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= vector_done;
    end
  end

  // fitted vector
  logic vector_enable;
  logic vector_clk;

  assign vector_enable = vector_done;

  fcp_clock_gate u_vector_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (vector_enable),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_coef <= '0;
      vec_first <= 1'b0;
      vec_set <= 1'b0;
      vec_subst <= '0;
      vec_margin <= '0;
    end else begin
      vec_coef <= {coefficient, coefficient_bank[15:1]};
      vec_first <= pass_first;
      vec_set <= active_set;
      vec_subst <= substituted;
      vec_margin <= margin_flagged;
    end
  end

endmodule
