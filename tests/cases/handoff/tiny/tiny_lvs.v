module tiny (clk_a,
    clk_b,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    test_mode,
    VDD,
    VSS,
    din,
    dout);
 input clk_a;
 input clk_b;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 input test_mode;
 inout VDD;
 inout VSS;
 input [3:0] din;
 output [1:0] dout;

 wire _0_;
 wire _1_;
 wire \u_core.count[0] ;
 wire \u_core.count[1] ;
 wire \u_sync.stage1 ;

 sg13g2_antennanp ANTENNA_1 (.A(din[0]),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_antennanp ANTENNA_2 (.A(scan_in),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_xor2_1 _2_ (.A(din[0]),
    .B(din[1]),
    .X(_0_),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_mux2_1 _3_ (.A0(_0_),
    .A1(scan_in),
    .S(scan_en),
    .X(_1_),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbp_1 \u_core.count[0]$_DFF_PN0_  (.CLK(clk_a),
    .D(_1_),
    .Q(\u_core.count[0] ),
    .Q_N(),
    .RESET_B(rst_n),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbp_1 \u_core.count[1]$_DFF_PN0_  (.CLK(clk_a),
    .D(\u_core.count[0] ),
    .Q(\u_core.count[1] ),
    .RESET_B(rst_n),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbp_1 \u_sync.stage1$_DFF_PN0_  (.CLK(clk_b),
    .D(\u_core.count[1] ),
    .Q(\u_sync.stage1 ),
    .RESET_B(rst_n),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbp_1 \u_sync.stage2$_DFF_PN0_  (.CLK(clk_b),
    .D(\u_sync.stage1 ),
    .Q(scan_out),
    .RESET_B(rst_n),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_and2_1 _4_ (.A(din[2]),
    .B(test_mode),
    .X(dout[0]),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_or2_1 _5_ (.A(din[3]),
    .B(\u_sync.stage1 ),
    .X(dout[1]),
    .VDD(VDD),
    .VSS(VSS));
endmodule
