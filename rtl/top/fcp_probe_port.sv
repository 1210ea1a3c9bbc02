// Boundary flops between one probe partition and the fit engine.
module fcp_probe_port (
  input  logic        clk,
  input  logic        rst_n,

  // from the partition
  input  logic        probe_phs_valid,
  input  logic [23:0] probe_phs_phase,
  input  logic [3:0]  probe_phs_sample,
  input  logic        probe_phs_subst,
  input  logic        probe_phs_margin,
  input  logic        probe_sts_break,
  input  logic [1:0]  probe_sts_cause,
  input  logic [7:0]  probe_sts_loop_max,

  // to the fit engine and the registers
  output logic        phs_valid,
  output logic [23:0] phs_phase,
  output logic [3:0]  phs_sample,
  output logic        phs_subst,
  output logic        phs_margin,
  output logic        sts_break,
  output logic [1:0]  sts_cause,
  output logic [7:0]  sts_loop_max,

  // from the fit engine
  input  logic        fit_prd_valid,
  input  logic [23:0] fit_prd_phase,
  input  logic [3:0]  fit_prd_sample,
  input  logic        fit_prd_restart,

  // to the partition
  output logic        prd_valid,
  output logic [23:0] prd_phase,
  output logic [3:0]  prd_sample,
  output logic        prd_restart
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phs_valid    <= 1'b0;
      phs_phase    <= '0;
      phs_sample   <= '0;
      phs_subst    <= 1'b0;
      phs_margin   <= 1'b0;
      sts_break    <= 1'b0;
      sts_cause    <= '0;
      sts_loop_max <= '0;
      prd_valid    <= 1'b0;
      prd_phase    <= '0;
      prd_sample   <= '0;
      prd_restart  <= 1'b0;
    end else begin
      phs_valid    <= probe_phs_valid;
      phs_phase    <= probe_phs_phase;
      phs_sample   <= probe_phs_sample;
      phs_subst    <= probe_phs_subst;
      phs_margin   <= probe_phs_margin;
      sts_break    <= probe_sts_break;
      sts_cause    <= probe_sts_cause;
      sts_loop_max <= probe_sts_loop_max;
      prd_valid    <= fit_prd_valid;
      prd_phase    <= fit_prd_phase;
      prd_sample   <= fit_prd_sample;
      prd_restart  <= fit_prd_restart;
    end
  end

endmodule
