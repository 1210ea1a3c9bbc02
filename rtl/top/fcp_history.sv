// Vector history in two SRAMs, which also queues the output stream.
module fcp_history (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_rst_n,        // synchronized link reset, seen as data
  input  logic              scan_en,

  // fitted vectors
  input  logic              vec_valid,
  input  logic [15:0][23:0] vec_coef,
  input  logic              vec_first,
  input  logic              vec_set,
  input  logic              vec_subst_any,

  // host reads
  input  logic              history_request,
  input  logic [7:0]        history_address,   // slot and 128-bit word
  output logic              history_grant,
  output logic              history_ready,
  output logic [127:0]      history_word,

  // drops, for the DROPS register
  output logic [6:0]        drop_count,        // a cycle after the drops

  // send buffer
  output logic [3:0]        buffer_load,
  output logic [127:0]      buffer_data,
  output logic              send_offer,
  input  logic              send_done
);

  localparam logic [127:0] DROP_BITS = {4{32'h4000_0000}};  // DROP of each stream word

  // writer
  logic              write_busy;
  logic              write_start;       // first write cycle of a vector
  logic [1:0]        write_word;
  logic [5:0]        write_slot;
  logic [5:0]        next_slot;
  logic [5:0]        vector_slot;
  logic              tag_first;
  logic              tag_set;
  logic              tag_subst;
  logic [127:0]      write_data;

  // queue
  logic [5:0]        copy_slot;
  logic [6:0]        queued;
  logic [6:0]        queued_after_copy;
  logic              drop_all;
  logic              drop_oldest;
  logic              drop_pending;
  logic [6:0]        dropped_now;
  logic              link_running;      // link reset as seen by the core

  // copy to the send buffer
  logic              copy_active;
  logic              copy_waiting;
  logic [2:0]        copy_step;         // 0 to 3 mark DROP, 4 to 7 read
  logic              copy_drop;
  logic              copy_wants;
  logic              copy_grant;
  logic              copy_commit;
  logic              copy_done;
  logic              copy_abort;
  logic              landing_copy;
  logic [1:0]        landing_row;
  logic              landing_last;
  logic              landing_host;

  // SRAM port
  logic              sram_enable;
  logic              sram_write;
  logic [7:0]        sram_address;
  logic [127:0]      sram_data;
  logic [127:0]      sram_mask;
  logic [127:0]      sram_read_data;

  // WRITER

  assign vector_slot = vec_first ? 6'd0 : next_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_word <= '0;
    end else begin
      if (vec_valid) begin
        write_busy <= 1'b1;
        write_word <= '0;
      end else if (write_busy) begin
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3) begin
          write_busy <= 1'b0;
        end
      end
    end
  end

  // slot and tags
  logic vector_enable;
  logic vector_clk;

  assign vector_enable = vec_valid;

  fcp_clock_gate u_vector_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (vector_enable),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      next_slot  <= '0;
      tag_first  <= 1'b0;
      tag_set    <= 1'b0;
      tag_subst  <= 1'b0;
    end else begin
      write_slot <= vector_slot;
      next_slot  <= vector_slot + 6'd1;
      tag_first  <= vec_first;
      tag_set    <= vec_set;
      tag_subst  <= vec_subst_any;
    end
  end

  assign write_start = write_busy & (write_word == 2'd0);

  // stream words {FIRST, DROP, SUBST, SET, INDEX, coefficient}
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_data[32*lane +: 32] = {tag_first, 1'b0, tag_subst, tag_set,
                                   write_word, 2'(lane),
                                   vec_coef[{write_word, 2'(lane)}]};
    end
  end

  // QUEUE AND DROPS

  // A vector counts as copied once its last word is in the send buffer, so
  // the one being copied can still be dropped, which aborts its copy. The
  // queue takes a new vector in its first write cycle, when the copy has no
  // access to the SRAMs. Slots restart at 0 with each acquisition, so its
  // first vector drops whatever the last one left uncopied.
  assign queued_after_copy = queued - {6'd0, copy_done};
  assign drop_all          = write_start & tag_first;
  assign drop_oldest       = write_start & ~tag_first & queued[6] & ~copy_done;
  assign dropped_now       = drop_all ? queued_after_copy : {6'd0, drop_oldest};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_slot  <= '0;
      queued     <= '0;
      drop_count <= '0;
    end else begin
      drop_count <= dropped_now;
      if (drop_all) begin
        copy_slot <= 6'd0;
        queued    <= 7'd1;
      end else begin
        copy_slot <= copy_slot + {5'd0, copy_done | drop_oldest};
        if (write_start && !drop_oldest && !copy_done) begin
          queued <= queued + 7'd1;
        end else if (copy_done && !write_start) begin
          queued <= queued - 7'd1;
        end
      end
    end
  end

  // COPY

  // The synchronized link reset is taken into a core flop first, so that
  // its wide net leads to one timed path and not into the queue logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_running <= 1'b0;
    end else begin
      link_running <= link_rst_n;
    end
  end

  assign copy_wants    = copy_active & ~copy_waiting;
  assign copy_grant    = copy_wants & ~write_busy;
  assign copy_commit   = ~copy_active & (queued != 7'd0) & ~send_offer & ~send_done
                       & link_running & ~write_start;
  assign copy_done     = copy_active & landing_last & link_running;
  assign copy_abort    = copy_active & ~copy_done & (~link_running | drop_all | drop_oldest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active  <= 1'b0;
      copy_waiting <= 1'b0;
      copy_step    <= '0;
      copy_drop    <= 1'b0;
      drop_pending <= 1'b0;
      send_offer   <= 1'b0;
      landing_copy <= 1'b0;
      landing_row  <= '0;
      landing_last <= 1'b0;
    end else begin
      if (copy_commit) begin
        copy_active  <= 1'b1;
        copy_waiting <= 1'b0;
        copy_step    <= drop_pending ? 3'd0 : 3'd4;
        copy_drop    <= drop_pending;
      end else if (copy_done || copy_abort) begin
        copy_active <= 1'b0;
      end else if (copy_grant) begin
        if (copy_step == 3'd7) begin
          copy_waiting <= 1'b1;
        end else begin
          copy_step <= copy_step + 3'd1;
        end
      end

      // DROP goes on the next vector copied after a drop or an abandoned send
      if (copy_commit) begin
        drop_pending <= 1'b0;
      end else if ((dropped_now != 7'd0)
                   || (copy_abort && copy_drop)
                   || (send_offer && !send_done && !link_running)) begin
        drop_pending <= 1'b1;
      end

      if (!link_running || send_done) begin
        send_offer <= 1'b0;
      end else if (copy_done) begin
        send_offer <= 1'b1;
      end

      landing_copy <= copy_grant & copy_step[2];
      landing_row  <= copy_step[1:0];
      landing_last <= copy_grant & (copy_step == 3'd7);
    end
  end

  assign buffer_data = sram_read_data;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      buffer_load[row] = landing_copy & (landing_row == 2'(row));
    end
  end

  // HOST READS

  assign history_grant = history_request & ~write_busy & ~copy_wants;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_host  <= 1'b0;
      history_ready <= 1'b0;
    end else begin
      landing_host  <= history_grant;
      history_ready <= landing_host;
    end
  end

  // read word
  logic history_word_enable;
  logic history_word_clk;

  assign history_word_enable = landing_host;

  fcp_clock_gate u_history_word_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (history_word_enable),
    .test_enable (scan_en),
    .gated_clk   (history_word_clk)
  );

  always_ff @(posedge history_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_word <= '0;
    end else begin
      history_word <= sram_read_data;
    end
  end

  // SRAM ARBITER

  // writer first, then the copy, then the host
  assign sram_enable = write_busy | copy_grant | history_grant;
  assign sram_write  = write_busy | (copy_grant & ~copy_step[2]);

  always_comb begin
    if (write_busy) begin
      sram_address = {write_slot, write_word};
    end else if (copy_grant) begin
      sram_address = {copy_slot, copy_step[1:0]};
    end else begin
      sram_address = history_address;
    end
  end

  assign sram_data = write_busy ? write_data : DROP_BITS;
  assign sram_mask = write_busy ? '1 : DROP_BITS;

  fcp_sram_1p_256x64 u_sram_low (
    .clk     (clk),
    .en      (sram_enable),
    .wr      (sram_write),
    .addr    (sram_address),
    .wr_data (sram_data[63:0]),
    .wr_mask (sram_mask[63:0]),
    .rd_data (sram_read_data[63:0])
  );

  fcp_sram_1p_256x64 u_sram_high (
    .clk     (clk),
    .en      (sram_enable),
    .wr      (sram_write),
    .addr    (sram_address),
    .wr_data (sram_data[127:64]),
    .wr_mask (sram_mask[127:64]),
    .rd_data (sram_read_data[127:64])
  );

endmodule
