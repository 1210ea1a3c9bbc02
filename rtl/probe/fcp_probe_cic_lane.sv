// One lane of the third-order CIC, four probes in rotating state.
module fcp_probe_cic_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [15:0] sample,
  input  logic [5:0]         stage_enable,  // integrators 1 to 3, then combs 1 to 3
  input  logic [5:0]         stage_clear,   // take the stored operand as zero
  output logic [31:0]        result
);

  // Each stage keeps one 32-bit word per probe in a ring that turns once
  // per probe slot, so entry 0 is always the probe in that stage and
  // entry 3 holds the value the stage has just computed.
  logic [3:0][31:0] integrator1;
  logic [3:0][31:0] integrator2;
  logic [3:0][31:0] integrator3;
  logic [3:0][31:0] delay1;  // d of the previous decimated sample
  logic [3:0][31:0] delay2;  // c1 of the previous decimated sample
  logic [3:0][31:0] delay3;  // c2 of the previous decimated sample
  logic [31:0]      comb1;
  logic [31:0]      comb2;

  // stored operands
  logic [31:0] integrator1_old;
  logic [31:0] integrator2_old;
  logic [31:0] integrator3_old;
  logic [31:0] delay1_old;
  logic [31:0] delay2_old;
  logic [31:0] delay3_old;

  assign integrator1_old = stage_clear[0] ? 32'd0 : integrator1[0];
  assign integrator2_old = stage_clear[1] ? 32'd0 : integrator2[0];
  assign integrator3_old = stage_clear[2] ? 32'd0 : integrator3[0];
  assign delay1_old = stage_clear[3] ? 32'd0 : delay1[0];
  assign delay2_old = stage_clear[4] ? 32'd0 : delay2[0];
  assign delay3_old = stage_clear[5] ? 32'd0 : delay3[0];

  // STAGE GATES

  // Each stage's ring turns only in the cycles of its stage flag: the
  // integrators in four of each seven cycles, the combs once a sample.
  logic [5:0] stage_clk;

  for (genvar stage = 0; stage < 6; stage++) begin : g_stage_gate
    fcp_clock_gate u_stage_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // INTEGRATORS

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
    end else begin
      integrator1 <= {integrator1_old + 32'(sample), integrator1[3:1]};
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      integrator2 <= '0;
    end else begin
      integrator2 <= {integrator2_old + integrator1[3], integrator2[3:1]};
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      integrator3 <= '0;
    end else begin
      integrator3 <= {integrator3_old + integrator2[3], integrator3[3:1]};
    end
  end

  // COMBS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb1 <= 32'd0;
      comb2 <= 32'd0;
    end else begin
      comb1 <= integrator3[3] - delay1_old;
      comb2 <= comb1 - delay2_old;
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      delay1 <= '0;
    end else begin
      delay1 <= {integrator3[3], delay1[3:1]};
    end
  end

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      delay2 <= '0;
    end else begin
      delay2 <= {comb1, delay2[3:1]};
    end
  end

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      delay3 <= '0;
    end else begin
      delay3 <= {comb2, delay3[3:1]};
    end
  end

  assign result = comb2 - delay3_old;

endmodule
