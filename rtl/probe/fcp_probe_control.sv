// Acquisition state, breaks and flush of the core side.
module fcp_probe_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       arm,
  input  logic       stop,         // flush from the top
  input  logic       marker,
  input  logic       adc_ready,
  input  logic       overflow,
  input  logic       overrun,
  input  logic       mismatch,
  output logic       running,
  output logic       start,
  output logic       flush,
  output logic       sts_running,
  output logic       sts_break,
  output logic [1:0] sts_cause
);

  logic adc_lost;
  logic found;
  logic [1:0] cause;

  assign start = marker & arm & ~running & ~stop;
  assign adc_lost = ~adc_ready;
  assign found = running & (adc_lost | overflow | overrun | mismatch);
  assign flush = stop | found;

  // one cause a pulse, the first in this order
  always_comb begin
    if (adc_lost) begin
      cause = 2'd1;
    end else if (overflow) begin
      cause = 2'd0;
    end else if (overrun) begin
      cause = 2'd2;
    end else begin
      cause = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sts_running <= 1'b0;
      sts_break <= 1'b0;
      sts_cause <= 2'd0;
    end else begin
      if (flush) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
      sts_running <= running & ~flush;
      sts_break <= found;
      sts_cause <= found ? cause : 2'd0;
    end
  end

endmodule
