// Acquisition control: start, stop, swap and acquisition breaks.
module fcp_control (
  input  logic       clk,
  input  logic       rst_n,

  // CTRL writes
  input  logic       ctrl_write,
  input  logic       ctrl_start,
  input  logic       ctrl_stop,
  input  logic       ctrl_swap,

  // events
  input  logic       vec_valid,
  input  logic [3:0] partition_break,
  input  logic [7:0] partition_cause,   // two bits a partition
  input  logic       fit_err_sample,
  input  logic       fit_err_timeout,
  input  logic       valid_mismatch,
  input  logic       adc_reset,         // seen by the top, armed or running

  // state and commands
  output logic       armed,
  output logic       running,
  output logic       acquiring,          // armed or running, from its own flop
  output logic       cfg_break,
  output logic       acq_start,
  output logic       acq_flush,
  output logic       swap_req,
  output logic [5:0] break_causes        // BREAK bits to set in this cycle
);

  localparam int OVERFLOW        = 0;
  localparam int ADC_RESET       = 1;
  localparam int SAMPLE_MISMATCH = 2;
  localparam int VALID_MISMATCH  = 3;
  localparam int TIMEOUT         = 4;
  localparam int OVERRUN         = 5;

  logic [5:0] causes;
  logic       fit_sample_late;
  logic       fit_timeout_late;
  logic       start_pending;
  logic       flush;
  logic       stop_now;
  logic       end_now;
  logic       arm_now;

  // cause decode
  always_comb begin
    causes = '0;
    for (int g = 0; g < 4; g++) begin
      if (partition_break[g]) begin
        case (partition_cause[2*g +: 2])
          2'd0:    causes[OVERFLOW]        = 1'b1;
          2'd1:    causes[ADC_RESET]       = 1'b1;
          2'd2:    causes[OVERRUN]         = 1'b1;
          default: causes[SAMPLE_MISMATCH] = 1'b1;
        endcase
      end
    end
    if (fit_sample_late) begin
      causes[SAMPLE_MISMATCH] = 1'b1;
    end
    if (fit_timeout_late) begin
      causes[TIMEOUT] = 1'b1;
    end
    if (valid_mismatch) begin
      causes[VALID_MISMATCH] = 1'b1;
    end
    if (adc_reset) begin
      causes[ADC_RESET] = 1'b1;
    end
  end

  // The fit errors take one flop, as the partition causes do at the
  // boundary, so that causes raised in one cycle are recorded together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_sample_late  <= 1'b0;
      fit_timeout_late <= 1'b0;
    end else begin
      fit_sample_late  <= fit_err_sample;
      fit_timeout_late <= fit_err_timeout;
    end
  end

  assign break_causes = acquiring ? causes : '0;

  // A START acts one cycle after its write, so that a STOP in the same
  // write has already ended the acquisition.
  assign stop_now = ctrl_write & ctrl_stop & acquiring;
  assign end_now  = stop_now | (|break_causes);
  assign arm_now  = start_pending & ~acquiring;

  assign cfg_break = flush;
  assign acq_flush = flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      swap_req      <= 1'b0;
      flush         <= 1'b0;
      acq_start     <= 1'b0;
      armed         <= 1'b0;
      running       <= 1'b0;
      acquiring     <= 1'b0;
    end else begin
      start_pending <= ctrl_write & ctrl_start;
      swap_req      <= ctrl_write & ctrl_swap;
      flush         <= end_now;
      acq_start     <= arm_now;
      if (end_now) begin
        armed     <= 1'b0;
        running   <= 1'b0;
        acquiring <= 1'b0;
      end else if (arm_now) begin
        armed     <= 1'b1;
        acquiring <= 1'b1;
      end else if (armed && vec_valid) begin
        armed   <= 1'b0;
        running <= 1'b1;
      end
    end
  end

endmodule
