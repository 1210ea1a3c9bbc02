module case_top(clk, rst_n, in_a, coef_data);
  input clk;
  input rst_n;
  input in_a;
  output coef_data;
  wire \u_fit.u_mac.product[0] ;
  wire \u_spare.flag ;
  wire _1_;
  wire _5_;
  sg13g2_dfrbpq_1 \u_fit.u_mac.product[0]$_DFF_PP0_  (
    .D(_1_),
    .CLK(clk),
    .RESET_B(rst_n),
    .Q(\u_fit.u_mac.product[0] )
  );
  sg13g2_nand2_1 _2_ (
    .A(in_a),
    .B(\u_fit.u_mac.product[0] ),
    .Y(_1_)
  );
  sg13g2_buf_1 _3_ (
    .A(\u_fit.u_mac.product[0] ),
    .X(coef_data)
  );
  sg13g2_dfrbpq_1 \u_spare.flag$_DFF_PP0_  (
    .D(in_a),
    .CLK(clk),
    .RESET_B(rst_n),
    .Q(\u_spare.flag )
  );
  sg13g2_nand2_1 _4_ (
    .A(in_a),
    .B(\u_spare.flag ),
    .Y(_5_)
  );
endmodule
