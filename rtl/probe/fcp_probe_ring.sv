// Raw-sample ring between the ADC clock and the core clock.
module fcp_probe_ring (
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_start,
  input  logic        running,
  input  logic        start,
  input  logic        flush,
  output logic        marker,      // a start marker was seen this cycle
  output logic        adc_ready,   // the ADC side is out of reset
  output logic        overflow,
  output logic [63:0] word,
  output logic        word_valid
);

  // RESETS

  logic ring_reset_n;
  logic write_reset_n;

  // A core reset clears the write side too, to leave no stale pointer behind.
  assign ring_reset_n = rst_core_n & rst_adc_n;

  fcp_reset_sync u_write_reset (
    .clk       (clk_adc),
    .rst_pin_n (ring_reset_n),
    .test_mode (test_mode),
    .rst_n     (write_reset_n)
  );

  // WRITE SIDE

  logic       write_ready;   // no words are taken until the reset is released
  logic       write_enable;
  logic [8:0] write_pointer;
  logic [8:0] write_next;
  logic [8:0] write_gray;
  logic [7:0] start_address;
  logic       start_toggle;

  assign write_enable = adc_valid & write_ready;
  assign write_next = write_pointer + 9'd1;

  always_ff @(posedge clk_adc or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_ready <= 1'b0;
      write_pointer <= 9'd0;
      write_gray <= 9'd0;
      start_address <= 8'd0;
      start_toggle <= 1'b0;
    end else begin
      write_ready <= 1'b1;
      if (write_enable) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
      if (write_enable && adc_start) begin
        start_address <= write_pointer[7:0];
        start_toggle <= ~start_toggle;
      end
    end
  end

  // MEMORY

  logic        read_issue;
  logic [8:0]  read_pointer;
  logic [63:0] read_data;

  fcp_sram_2p_256x32 u_ram_low (
    .wr_clk  (clk_adc),
    .wr_en   (write_enable),
    .wr_addr (write_pointer[7:0]),
    .wr_data (adc_data[31:0]),
    .rd_clk  (clk_core),
    .rd_en   (read_issue),
    .rd_addr (read_pointer[7:0]),
    .rd_data (read_data[31:0])
  );

  fcp_sram_2p_256x32 u_ram_high (
    .wr_clk  (clk_adc),
    .wr_en   (write_enable),
    .wr_addr (write_pointer[7:0]),
    .wr_data (adc_data[63:32]),
    .rd_clk  (clk_core),
    .rd_en   (read_issue),
    .rd_addr (read_pointer[7:0]),
    .rd_data (read_data[63:32])
  );

  // CROSSING INTO THE CORE CLOCK

  logic       adc_ready_sync;
  logic [8:0] gray_sync;
  logic       toggle_sync;

  fcp_sync2 u_adc_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_adc_n),
    .q     (adc_ready_sync)
  );

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_pointer_sync
    fcp_sync2 u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[bit_index]),
      .q     (gray_sync[bit_index])
    );
  end

  fcp_sync2 u_toggle_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (start_toggle),
    .q     (toggle_sync)
  );

  // gray to binary
  logic [8:0] gray_binary;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_gray_binary
    assign gray_binary[bit_index] = ^gray_sync[8:bit_index];
  end

  // The pointer and the toggle take one flop more than the ADC reset, so
  // that a write side cleared in mid-count is always seen as a reset first.
  logic [8:0] write_seen;
  logic       toggle_seen;
  logic       toggle_copy;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_seen <= 9'd0;
      toggle_seen <= 1'b0;
      toggle_copy <= 1'b0;
    end else begin
      write_seen <= gray_binary;
      toggle_seen <= toggle_sync;
      toggle_copy <= toggle_seen;
    end
  end

  assign adc_ready = adc_ready_sync;
  assign marker = (toggle_seen != toggle_copy) & adc_ready_sync;

  // READ SIDE

  logic [8:0] start_pointer;
  logic [8:0] occupancy;
  logic [1:0] read_gap;
  logic       read_done;
  logic       read_taken;   // a read was issued in the last cycle
  logic       word_clk;

  // The start address was written before the toggle flipped, so it is
  // stable here, and it lies at most one lap behind the write pointer.
  assign start_pointer = {write_seen[8] ^ (start_address > write_seen[7:0]), start_address};

  // at most one read every four cycles, one cycle for each probe
  assign occupancy = write_seen - read_pointer;
  assign read_issue = running & (write_seen != read_pointer) & (read_gap == 2'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= 9'd0;
      read_gap <= 2'd0;
      overflow <= 1'b0;
      read_done <= 1'b0;
      read_taken <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (start) begin
        read_pointer <= start_pointer;
        read_gap <= 2'd0;
      end else if (!running) begin
        // idle: discard words
        read_pointer <= write_seen;
        read_gap <= 2'd0;
      end else if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
        read_gap <= 2'd3;
      end else if (read_gap != 2'd0) begin
        read_gap <= read_gap - 2'd1;
      end
      overflow <= running & (occupancy > 9'd192);
      read_done <= read_issue & ~flush;
      read_taken <= read_issue;
      word_valid <= read_done & ~flush;
    end
  end

  // The read access takes most of the period, so nothing may stand between
  // the memory and the word register. The memory holds its output between
  // reads, so the word only needs a clock in the cycle after a read.
  fcp_clock_gate u_word_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word <= 64'd0;
    end else begin
      word <= read_data;
    end
  end

endmodule
