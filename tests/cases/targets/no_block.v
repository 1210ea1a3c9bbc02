module fcp_top (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;

  sg13g2_buf_1 u_buffer (.A(data_in), .X(data_out));
endmodule
