module fcp_top (clk_core,
    d,
    q0,
    q1,
    q2,
    q3);
 input clk_core;
 input d;
 output q0;
 output q1;
 output q2;
 output q3;
 wire root;
 wire gated;
 wire leaf;
 wire tap;
 wire held_clock;
 wire delayed;
 sg13g2_buf_8 clock_trunk_clk_core_root (.A(clk_core),
    .X(root));
 sg13g2_slgcp_1 \u_bank_gate.u_cell  (.GATE(d),
    .SCE(d),
    .CLK(root),
    .GCLK(gated));
 sg13g2_buf_8 clkbuf_0_gated (.A(gated),
    .X(leaf));
 sg13g2_sdfrbpq_1 \u_bank.word[0]$_DFF_PP0_  (.CLK(leaf),
    .D(d),
    .RESET_B(d),
    .SCD(d),
    .SCE(d),
    .Q(q0));
 sg13g2_buf_8 clock_branch_core_fit_northeast (.A(root),
    .X(tap));
 sg13g2_sdfrbpq_1 u_free (.CLK(tap),
    .D(d),
    .RESET_B(d),
    .SCD(d),
    .SCE(d),
    .Q(q1));
 sg13g2_buf_1 hold7 (.A(root),
    .X(held_clock));
 sg13g2_sdfrbpq_1 u_late (.CLK(held_clock),
    .D(d),
    .RESET_B(d),
    .SCD(d),
    .SCE(d),
    .Q(q2));
 sg13g2_dlygate4sd3_1 hold8 (.A(d),
    .X(delayed));
 sg13g2_sdfrbpq_1 u_held (.CLK(tap),
    .D(delayed),
    .RESET_B(d),
    .SCD(d),
    .SCE(d),
    .Q(q3));
endmodule
