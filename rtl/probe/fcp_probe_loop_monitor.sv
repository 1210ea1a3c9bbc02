// Longest latency from a sample's phases to the next prediction.
module fcp_probe_loop_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       clear,
  input  logic       phs_first,  // in the cycle of the first phs_valid at the port
  input  logic       prd_first,  // one cycle after the first prd_valid at the port
  output logic [7:0] loop_max
);

  logic       measuring;
  logic [7:0] count;
  logic       record;
  logic [7:0] loop_next;

  // The count starts at 0 in the cycle after the phases leave, so it holds
  // the latency in port cycles when the registered prediction comes in.
  assign record = measuring & prd_first;
  assign loop_next = (record && count > loop_max) ? count : loop_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      count <= 8'd0;
      loop_max <= 8'd0;
    end else begin
      if (flush) begin
        measuring <= 1'b0;
      end else if (phs_first) begin
        measuring <= 1'b1;
      end else if (record) begin
        measuring <= 1'b0;
      end

      if (phs_first) begin
        count <= 8'd0;
      end else if (measuring && count != 8'd255) begin
        count <= count + 8'd1;
      end

      // A write that clears and a new latency in the same cycle leave the
      // new latency.
      if (clear) begin
        loop_max <= record ? count : 8'd0;
      end else begin
        loop_max <= loop_next;
      end
    end
  end

endmodule
