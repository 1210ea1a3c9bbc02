// Pipeline flop that carries a synchronized reset to a far partition.
module fcp_reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;

  // No reset of its own: an asynchronous clear here would put the whole
  // wire from the synchronizer back on the timed reset path.
  always_ff @(posedge clk) begin
    stage <= rst_in_n;
  end

  // scan bypass
  assign rst_n = test_mode ? rst_in_n : stage;

endmodule
