// CIC decimator for the I and Q lanes of the four probes.
module fcp_probe_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               scan_en,
  input  logic               mix_valid,
  input  logic               mix_first,
  input  logic               mix_last,
  input  logic               mix_sample_first,
  input  logic signed [15:0] mix_i,
  input  logic signed [15:0] mix_q,
  output logic               cic_valid,
  output logic [31:0]        cic_i,
  output logic [31:0]        cic_q
);

  // STAGE FLAGS

  // One add per stage and cycle: integrator 1 takes the mixer output, and
  // each later stage runs one cycle behind the one before it.
  logic [5:0] stage_valid;
  logic [2:0] stage_first;         // integrators
  logic [2:1] stage_last;          // integrators 2 and 3
  logic [5:1] stage_sample_first;  // integrators 2 and 3, then combs

  assign stage_valid[0] = mix_valid;
  assign stage_first[0] = mix_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[5:1] <= 5'd0;
      stage_first[2:1] <= 2'd0;
      stage_last <= 2'd0;
      stage_sample_first <= 5'd0;
    end else begin
      stage_valid[1] <= stage_valid[0] & ~flush;
      stage_valid[2] <= stage_valid[1] & ~flush;
      stage_valid[3] <= stage_valid[2] & stage_last[2] & ~flush;
      stage_valid[4] <= stage_valid[3] & ~flush;
      stage_valid[5] <= stage_valid[4] & ~flush;
      stage_first[1] <= mix_first;
      stage_first[2] <= stage_first[1];
      stage_last[1] <= mix_last;
      stage_last[2] <= stage_last[1];
      stage_sample_first[1] <= mix_sample_first;
      stage_sample_first[5:2] <= stage_sample_first[4:1];
    end
  end

  // LANES

  logic [5:0] stage_clear;

  assign stage_clear = {stage_sample_first[5:3], stage_first};

  fcp_probe_cic_lane u_lane_i (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample       (mix_i),
    .stage_enable (stage_valid),
    .stage_clear  (stage_clear),
    .result       (cic_i)
  );

  fcp_probe_cic_lane u_lane_q (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample       (mix_q),
    .stage_enable (stage_valid),
    .stage_clear  (stage_clear),
    .result       (cic_q)
  );

  assign cic_valid = stage_valid[5];

endmodule
