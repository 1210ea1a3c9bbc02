// Latch-based clock gate with a test enable, the kit's integrated cell.
module fcp_clock_gate (
  input  logic clk,
  input  logic reset_n,      // the gated registers' own reset
  input  logic enable,       // registers below may load in this cycle
  input  logic test_enable,  // scan_en: every gated flop shifts
  output logic gated_clk
);

  // The gate is open while the registers below are held in reset. Their
  // reset is asynchronous and acts without a clock in silicon, but a
  // two-state simulation from a random start sees a reset that starts low
  // only on a clock edge, and a closed gate would give none.
  logic gate_open;

  assign gate_open = enable | ~reset_n;

  // The cell is kept as written. It has one drive strength, so the layout
  // puts one clock buffer below it and the group's flops below that.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_open),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
