// Reset synchronizer with both edges taken through two clock edges.
module fcp_reset_sync_both (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The pin is sampled like data so that assertion, too, follows a clock
  // edge and every flop it clears changes on a timed path.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // scan bypass
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
