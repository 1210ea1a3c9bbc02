// Send buffer and the coefficient stream output register.
module fcp_stream_out (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_link,
  input  logic         rst_link_n,

  // core side
  input  logic [3:0]   buffer_load,
  input  logic [127:0] buffer_data,
  input  logic         send_offer,
  output logic         send_done,

  // stream
  output logic [31:0]  coef_data,
  output logic         coef_valid,
  input  logic         coef_ready
);

  logic [15:0][31:0] send_buffer;
  logic [4:0]        load_count;    // words of the vector loaded so far
  logic              words_left;
  logic              load_next;

  // SEND BUFFER

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      send_buffer <= '0;
    end else begin
      for (int row = 0; row < 4; row++) begin
        if (buffer_load[row]) begin
          send_buffer[4*row +: 4] <= buffer_data;
        end
      end
    end
  end

  // LINK SIDE

  // The buffer and send_offer are clk_core flops read on timed paths; the
  // buffer holds still from send_offer rising until send_done is seen.
  assign words_left = send_offer & ~send_done & ~load_count[4];

  // coef_ready goes through two gates only: its arrival is late
  assign load_next = words_left & (~coef_valid | coef_ready);

  // A core reset clears send_offer in the same edge as it falls, so only
  // coef_valid needs the reset itself; this keeps the large reset net off
  // the data and enable paths.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      coef_valid <= 1'b0;
      coef_data  <= '0;
      load_count <= '0;
      send_done  <= 1'b0;
    end else begin
      coef_valid <= rst_core_n & (words_left | (coef_valid & ~coef_ready));
      if (load_next) begin
        coef_data <= send_buffer[load_count[3:0]];
      end
      if (!send_offer) begin
        load_count <= '0;
        send_done  <= 1'b0;
      end else begin
        if (load_next) begin
          load_count <= load_count + 5'd1;
        end
        if (coef_valid && coef_ready && load_count[4]) begin
          send_done <= 1'b1;
        end
      end
    end
  end

endmodule
