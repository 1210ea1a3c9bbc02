// Vectoring CORDIC giving the raw phase of each probe in turn.
module fcp_probe_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        cic_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cic_i,      // c3 fits 29 bits, and the shift by 5 drops the rest
  input  logic [31:0] cic_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] threshold,
  output logic        raw_valid,
  output logic [15:0] raw_phase,
  output logic        raw_subst   // magnitude below the threshold
);

  // INPUT BUFFER

  // The combs deliver probes 0 to 3 in consecutive cycles, and the next
  // sample follows no sooner than 80 cycles later, after the engine has
  // taken all four. Writes and loads both shift towards entry 0.
  logic [3:0][47:0] buffer;
  logic [1:0]       write_count;
  logic             sample_ready;
  logic             load;
  logic             buffer_enable;
  logic             buffer_clk;

  assign buffer_enable = cic_valid | load;

  fcp_clock_gate u_buffer_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      buffer <= {cic_i[28:5], cic_q[28:5], buffer[3:1]};
    end
  end

  // ENGINE

  logic               busy;
  logic [1:0]         probe;
  logic [4:0]         step;
  logic               finish;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [15:0]        z;

  assign finish = busy & step[4];
  assign load = (sample_ready & ~busy) | (finish & (probe != 2'd3));

  // pre-rotation into the right half-plane
  logic signed [25:0] x_start;
  logic signed [25:0] y_start;
  logic signed [25:0] x_load;
  logic signed [25:0] y_load;
  logic [15:0]        z_load;

  assign x_start = 26'(signed'(buffer[0][47:24]));
  assign y_start = 26'(signed'(buffer[0][23:0]));
  assign x_load = x_start[25] ? -x_start : x_start;
  assign y_load = x_start[25] ? -y_start : y_start;
  assign z_load = x_start[25] ? 16'h8000 : 16'h0000;

  // A(i) = round(65536 atan(2^-i) / (2 pi))
  logic [15:0] angle;

  always_comb begin
    case (step[3:0])
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      4'd14: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // one iteration
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic signed [25:0] x_step;
  logic signed [25:0] y_step;
  logic [15:0]        z_step;

  assign x_shifted = x >>> step[3:0];
  assign y_shifted = y >>> step[3:0];
  assign x_step = y[25] ? x - y_shifted : x + y_shifted;
  assign y_step = y[25] ? y + x_shifted : y - x_shifted;
  assign z_step = y[25] ? z - angle : z + angle;

  // The vector registers change on a load and in every step before the
  // last, and never in a flush cycle.
  logic vector_enable;
  logic vector_clk;

  assign vector_enable = ~flush & (load | (busy & ~finish));

  fcp_clock_gate u_vector_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (vector_enable),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 26'sd0;
      y <= 26'sd0;
      z <= 16'd0;
    end else if (load) begin
      x <= x_load;
      y <= y_load;
      z <= z_load;
    end else begin
      x <= x_step;
      y <= y_step;
      z <= z_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 2'd0;
      sample_ready <= 1'b0;
      busy <= 1'b0;
      probe <= 2'd0;
      step <= 5'd0;
    end else if (flush) begin
      write_count <= 2'd0;
      sample_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (cic_valid) begin
        write_count <= write_count + 2'd1;
      end
      if (cic_valid && write_count == 2'd3) begin
        sample_ready <= 1'b1;
      end else if (load && !busy) begin
        sample_ready <= 1'b0;
      end

      if (load) begin
        step <= 5'd0;
        busy <= 1'b1;
        probe <= busy ? probe + 2'd1 : 2'd0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 5'd1;
      end
    end
  end

  // RESULT

  // M = x >> 9 fits 16 bits, because the 24-bit inputs grow by at most
  // 1.65 times the square root of two.
  // The phase register holds between results.
  logic result_clk;

  fcp_clock_gate u_result_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_subst <= 1'b0;
    end else begin
      raw_valid <= finish & ~flush;
      raw_subst <= x[24:9] < threshold;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_phase <= 16'd0;
    end else begin
      raw_phase <= z;
    end
  end

endmodule
