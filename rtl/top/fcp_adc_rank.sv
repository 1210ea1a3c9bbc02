// Falling-edge capture rank for one ADC sample group.
module fcp_adc_rank (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [63:0] pin_data,
  input  logic        pin_valid,
  output logic [63:0] word_data,
  output logic        word_valid
);

  always_ff @(negedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      word_data  <= '0;
      word_valid <= 1'b0;
    end else begin
      word_data  <= pin_data;
      word_valid <= pin_valid;
    end
  end

endmodule
