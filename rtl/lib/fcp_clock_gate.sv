// Latch-based clock gate with a test enable, the kit's integrated cell.
module fcp_clock_gate (
  input  logic clk,
  input  logic enable,       // registers below may load in this cycle
  input  logic test_enable,  // scan_en: every gated flop shifts
  output logic gated_clk
);

  // The cell is kept as written. It has one drive strength, so the layout
  // puts one clock buffer below it and the group's flops below that.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
