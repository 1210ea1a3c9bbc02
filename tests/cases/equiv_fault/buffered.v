module fcp_top (clk_link,
    coef_data);
 input clk_link;
 output [1:0] coef_data;

 wire net1821;
 wire net1822;
 wire net10351;
 wire net22744;

 sg13g2_sdfrbpq_1 \u_stream.coef_data[0]$_DFFE_PP0P_  (.Q(net1821),
    .CLK(clk_link),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(net10351),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_stream.coef_data[1]$_DFFE_PP0P_  (.Q(net1822),
    .CLK(clk_link),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(net22744),
    .SCE(1'b0));
 sg13g2_buf_1 output1822 (.A(net1822),
    .X(coef_data[1]));
 sg13g2_buf_2 output1821 (.A(net1821),
    .X(coef_data[0]));
endmodule
