module case_top (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [1:0] d;
  output [3:0] q;
  wire high;
  wire high_buffered;
  wire low;
  wire high_inverted;
  wire high_gate;
  sg13g2_tiehi tie_high (
    .L_HI(high)
  );
  sg13g2_tielo tie_low (
    .L_LO(low)
  );
  sg13g2_buf_4 hold_buffer (
    .A(high),
    .X(high_buffered)
  );
  sg13g2_inv_1 hold_inverter (
    .A(low),
    .Y(high_inverted)
  );
  sg13g2_dfrbpq_1 \u_side.held[0]$_DFFE_PP0P_  (
    .Q(q[0]),
    .CLK(clk),
    .D(d[0]),
    .RESET_B(high_buffered)
  );
  sg13g2_sdfrbpq_1 \u_side.held[1]$_DFFE_PP0P_  (
    .Q(q[1]),
    .CLK(clk),
    .D(d[1]),
    .SCD(q[0]),
    .SCE(1'b0),
    .RESET_B(high_inverted)
  );
  sg13g2_nand2_1 hold_gate (
    .A(low),
    .B(low),
    .Y(high_gate)
  );
  sg13g2_dfrbpq_1 \u_side.held[2]$_DFFE_PP0P_  (
    .Q(q[3]),
    .CLK(clk),
    .D(d[1]),
    .RESET_B(high_gate)
  );
  sg13g2_dfrbpq_1 \u_side.flag$_DFF_PP0_  (
    .Q(q[2]),
    .CLK(clk),
    .D(d[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_side.request$_DFF_PP0_  (
    .Q(),
    .CLK(clk),
    .D(d[1]),
    .RESET_B(rst_n)
  );
endmodule
