// Multiply-accumulate columns of the fit engine.
module fcp_fit_mac #(
  parameter int MAC_COLUMNS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         abort,
  input  logic                         word_valid,      // the operands belong to an engine word
  input  logic                         word_prediction, // P pass word
  input  logic [MAC_COLUMNS-1:0]       row_slots,       // slots in the word's first row
  input  logic [MAC_COLUMNS-1:0]       next_row_slots,  // slots in the row after it
  input  logic                         row_closes,      // the word ends its first row
  input  logic [MAC_COLUMNS-1:0][17:0] coefficient,
  input  logic [MAC_COLUMNS-1:0][25:0] operand,
  output logic                         sum_valid,
  output logic                         sum_prediction,
  output logic [30:0]                  row_sum          // row total >>> 15
);

  logic [MAC_COLUMNS-1:0][41:0] product;
  logic                         product_valid;
  logic                         product_prediction;
  logic [MAC_COLUMNS-1:0]       product_row_slots;
  logic [MAC_COLUMNS-1:0]       product_next_row_slots;
  logic                         product_row_closes;
  logic [45:0]                  accumulator;
  logic [45:0]                  row_total;
  logic [45:0]                  next_row_total;

  // PRODUCTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= word_valid && !abort;
    end
  end

  // products and their row flags
  // They load only for a valid word and keep stale values between words, so
  // every reader must qualify them with product_valid.
  logic product_enable;
  logic product_clk;

  assign product_enable = word_valid && !abort;

  fcp_clock_gate u_product_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Only the low 42 bits are kept. They are exact for the W pass, and the P
  // pass needs no more than its low 39 bits.
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_prediction <= 1'b0;
      product_row_slots <= '0;
      product_next_row_slots <= '0;
      product_row_closes <= 1'b0;
    end else begin
      for (int column = 0; column < MAC_COLUMNS; column++) begin
        product[column] <= 42'(signed'(coefficient[column]) * signed'(operand[column]));
      end
      product_prediction <= word_prediction;
      product_row_slots <= row_slots;
      product_next_row_slots <= next_row_slots;
      product_row_closes <= row_closes;
    end
  end

  // ROW REDUCTION

  always_comb begin
    row_total = accumulator;
    next_row_total = '0;
    for (int column = 0; column < MAC_COLUMNS; column++) begin
      row_total = row_total + (46'(signed'(product[column])) & {46{product_row_slots[column]}});
      next_row_total = next_row_total + (46'(signed'(product[column])) & {46{product_next_row_slots[column]}});
    end
  end

  // ACCUMULATION

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_row_closes && !abort;
    end
  end

  // accumulator
  logic accumulator_enable;
  logic accumulator_clk;

  assign accumulator_enable = abort || product_valid;

  fcp_clock_gate u_accumulator_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (abort) begin
      accumulator <= '0;
    end else if (product_row_closes) begin
      accumulator <= next_row_total;
    end else begin
      accumulator <= row_total;
    end
  end

  // row sum, qualified by sum_valid
  logic sum_enable;
  logic sum_clk;

  assign sum_enable = product_valid && product_row_closes && !abort;

  fcp_clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_prediction <= 1'b0;
      row_sum <= '0;
    end else begin
      sum_prediction <= product_prediction;
      row_sum <= row_total[45:15];
    end
  end

endmodule
