// Phase collection of the fit engine, with the sample number and timeout checks.
module fcp_fit_collect (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            acq_active,
  input  logic            acq_start,
  input  logic            abort,
  input  logic            engine_busy,   // a pass is running, so no phases are due
  input  logic            take,          // the engine starts on the collected sample
  input  logic [3:0]      phs_valid,
  input  logic [3:0][3:0] phs_sample,
  input  logic [3:0]      phs_subst,
  input  logic [3:0]      phs_margin,
  output logic [15:0]     phase_write,   // probe 4g+p takes phs_phase[g] at this edge
  output logic            sample_ready,
  output logic [3:0]      sample_expected,
  output logic [15:0]     substituted,
  output logic [15:0]     margin_flagged,
  output logic            err_sample,
  output logic            err_timeout
);

  logic [3:0][1:0] probe_count;
  logic [3:0]      delivered;
  logic [3:0][3:0] partition_sample;
  logic [5:0]      timer;
  logic            halted;
  logic [3:0]      accept;
  logic            unexpected;
  logic            all_delivered;
  logic            mismatch;
  logic            collecting;
  logic            timeout;
  logic            wrong_sample;
  logic            discard;
  logic [3:0]      blank;         // cycles left in which phases are dropped

  // DELIVERIES

  // A phase is unexpected from a partition that has already delivered its
  // sample, or while a pass runs. Either way the partition has run ahead.
  // Phases are dropped for a few cycles after a flush or a start: a burst
  // that a STOP cut short can still be in the boundary flops when the next
  // START arrives, and one stale phase would otherwise open a delivery.
  always_comb begin
    unexpected = 1'b0;
    for (int group = 0; group < 4; group++) begin
      accept[group] = phs_valid[group] && acq_active && !halted && blank == 4'd0 && !delivered[group] && !engine_busy;
      unexpected = unexpected || (phs_valid[group] && acq_active && !halted && blank == 4'd0 && (delivered[group] || engine_busy));
      for (int probe = 0; probe < 4; probe++) begin
        phase_write[4 * group + probe] = accept[group] && probe_count[group] == 2'(probe);
      end
    end
  end

  // CHECKS

  always_comb begin
    mismatch = 1'b0;
    for (int group = 0; group < 4; group++) begin
      mismatch = mismatch || partition_sample[group] != sample_expected;
    end
  end

  assign all_delivered = &delivered;
  assign sample_ready = all_delivered && !mismatch;
  assign collecting = |delivered || probe_count != '0 || |accept;
  assign timeout = timer == 6'd32 && !all_delivered;
  assign wrong_sample = unexpected || (all_delivered && mismatch);
  assign discard = abort || take || wrong_sample || timeout;

  // STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_count <= '0;
      delivered <= '0;
      partition_sample <= '0;
      timer <= '0;
      halted <= 1'b0;
      blank <= 4'd0;
      sample_expected <= '0;
      substituted <= '0;
      margin_flagged <= '0;
      err_sample <= 1'b0;
      err_timeout <= 1'b0;
    end else begin
      if (discard) begin
        probe_count <= '0;
        delivered <= '0;
        timer <= '0;
      end else begin
        for (int group = 0; group < 4; group++) begin
          if (accept[group]) begin
            probe_count[group] <= probe_count[group] + 2'd1;
            delivered[group] <= probe_count[group] == 2'd3;
          end
          if (accept[group] && probe_count[group] == 2'd0) begin
            partition_sample[group] <= phs_sample[group];
          end
        end
        if (collecting && !all_delivered) begin
          timer <= timer + 6'd1;
        end
      end

      for (int probe = 0; probe < 16; probe++) begin
        if (phase_write[probe]) begin
          substituted[probe] <= phs_subst[probe / 4];
          margin_flagged[probe] <= phs_margin[probe / 4];
        end
      end

      // After an error the phases are ignored until the flush that the top
      // answers it with, so that the rest of a delivery raises nothing more.
      if (abort) begin
        halted <= 1'b0;
      end else if (wrong_sample || timeout) begin
        halted <= 1'b1;
      end

      if (abort || acq_start) begin
        blank <= 4'd12;
      end else if (blank != 4'd0) begin
        blank <= blank - 4'd1;
      end

      if (acq_start) begin
        sample_expected <= '0;
      end else if (take) begin
        sample_expected <= sample_expected + 4'd1;
      end

      err_sample <= !abort && wrong_sample;
      err_timeout <= !abort && timeout;
    end
  end

endmodule
