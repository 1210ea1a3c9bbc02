// Release 1.1 RTL (release-1.1) with modules renamed r11_*, written by scripts/reference_rtl.py; do not edit.

// rtl/lib/fcp_sync2.sv
// Two-flop synchronizer for one level signal.
module r11_fcp_sync2 #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

// rtl/lib/fcp_reset_sync.sv
// Reset synchronizer: asynchronous assertion, release after two clock edges.
module r11_fcp_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan bypass
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule

// rtl/lib/fcp_reset_sync_both.sv
// Reset synchronizer with both edges taken through two clock edges.
module r11_fcp_reset_sync_both (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The pin is sampled like data so that assertion, too, follows a clock
  // edge and every flop it clears changes on a timed path.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // scan bypass
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule

// rtl/lib/fcp_reset_pipe.sv
// Pipeline flop that carries a synchronized reset to a far partition.
module r11_fcp_reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;

  // No reset of its own: an asynchronous clear here would put the whole
  // wire from the synchronizer back on the timed reset path.
  always_ff @(posedge clk) begin
    stage <= rst_in_n;
  end

  // scan bypass
  assign rst_n = test_mode ? rst_in_n : stage;

endmodule

// rtl/lib/fcp_sram_1p_256x64.sv
// Single-port 256x64 SRAM wrapper with a bit mask.
module r11_fcp_sram_1p_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic [63:0] rd_data
);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (wr),
    .A_REN       (~wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

endmodule

// rtl/lib/fcp_sram_2p_256x32.sv
// Two-port 256x32 SRAM wrapper: port A writes, port B reads.
module r11_fcp_sram_2p_256x32 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] unused_a_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        (32'h0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

endmodule

// rtl/probe/fcp_probe_sine_table.sv
// Quarter-wave sine table of the NCO, written by fcp_probe_sine_table.py.
module r11_fcp_probe_sine_table (
  input  logic [7:0]  index,
  output logic [14:0] value
);

  // Q(i) = round(32767 sin(2 pi (i + 0.5) / 1024))
  always_comb begin
    case (index)
      8'd0: value = 15'd101;
      8'd1: value = 15'd302;
      8'd2: value = 15'd503;
      8'd3: value = 15'd704;
      8'd4: value = 15'd905;
      8'd5: value = 15'd1106;
      8'd6: value = 15'd1307;
      8'd7: value = 15'd1507;
      8'd8: value = 15'd1708;
      8'd9: value = 15'd1909;
      8'd10: value = 15'd2110;
      8'd11: value = 15'd2310;
      8'd12: value = 15'd2511;
      8'd13: value = 15'd2711;
      8'd14: value = 15'd2911;
      8'd15: value = 15'd3112;
      8'd16: value = 15'd3312;
      8'd17: value = 15'd3512;
      8'd18: value = 15'd3712;
      8'd19: value = 15'd3911;
      8'd20: value = 15'd4111;
      8'd21: value = 15'd4310;
      8'd22: value = 15'd4509;
      8'd23: value = 15'd4708;
      8'd24: value = 15'd4907;
      8'd25: value = 15'd5106;
      8'd26: value = 15'd5305;
      8'd27: value = 15'd5503;
      8'd28: value = 15'd5701;
      8'd29: value = 15'd5899;
      8'd30: value = 15'd6096;
      8'd31: value = 15'd6294;
      8'd32: value = 15'd6491;
      8'd33: value = 15'd6688;
      8'd34: value = 15'd6885;
      8'd35: value = 15'd7081;
      8'd36: value = 15'd7277;
      8'd37: value = 15'd7473;
      8'd38: value = 15'd7669;
      8'd39: value = 15'd7864;
      8'd40: value = 15'd8059;
      8'd41: value = 15'd8254;
      8'd42: value = 15'd8448;
      8'd43: value = 15'd8642;
      8'd44: value = 15'd8836;
      8'd45: value = 15'd9030;
      8'd46: value = 15'd9223;
      8'd47: value = 15'd9416;
      8'd48: value = 15'd9608;
      8'd49: value = 15'd9800;
      8'd50: value = 15'd9992;
      8'd51: value = 15'd10183;
      8'd52: value = 15'd10374;
      8'd53: value = 15'd10564;
      8'd54: value = 15'd10754;
      8'd55: value = 15'd10944;
      8'd56: value = 15'd11133;
      8'd57: value = 15'd11322;
      8'd58: value = 15'd11511;
      8'd59: value = 15'd11699;
      8'd60: value = 15'd11886;
      8'd61: value = 15'd12074;
      8'd62: value = 15'd12260;
      8'd63: value = 15'd12446;
      8'd64: value = 15'd12632;
      8'd65: value = 15'd12817;
      8'd66: value = 15'd13002;
      8'd67: value = 15'd13187;
      8'd68: value = 15'd13370;
      8'd69: value = 15'd13554;
      8'd70: value = 15'd13736;
      8'd71: value = 15'd13919;
      8'd72: value = 15'd14101;
      8'd73: value = 15'd14282;
      8'd74: value = 15'd14462;
      8'd75: value = 15'd14643;
      8'd76: value = 15'd14822;
      8'd77: value = 15'd15001;
      8'd78: value = 15'd15180;
      8'd79: value = 15'd15358;
      8'd80: value = 15'd15535;
      8'd81: value = 15'd15712;
      8'd82: value = 15'd15888;
      8'd83: value = 15'd16063;
      8'd84: value = 15'd16238;
      8'd85: value = 15'd16413;
      8'd86: value = 15'd16586;
      8'd87: value = 15'd16759;
      8'd88: value = 15'd16932;
      8'd89: value = 15'd17104;
      8'd90: value = 15'd17275;
      8'd91: value = 15'd17445;
      8'd92: value = 15'd17615;
      8'd93: value = 15'd17784;
      8'd94: value = 15'd17953;
      8'd95: value = 15'd18121;
      8'd96: value = 15'd18288;
      8'd97: value = 15'd18454;
      8'd98: value = 15'd18620;
      8'd99: value = 15'd18785;
      8'd100: value = 15'd18950;
      8'd101: value = 15'd19113;
      8'd102: value = 15'd19276;
      8'd103: value = 15'd19438;
      8'd104: value = 15'd19600;
      8'd105: value = 15'd19761;
      8'd106: value = 15'd19921;
      8'd107: value = 15'd20080;
      8'd108: value = 15'd20238;
      8'd109: value = 15'd20396;
      8'd110: value = 15'd20553;
      8'd111: value = 15'd20709;
      8'd112: value = 15'd20865;
      8'd113: value = 15'd21019;
      8'd114: value = 15'd21173;
      8'd115: value = 15'd21326;
      8'd116: value = 15'd21479;
      8'd117: value = 15'd21630;
      8'd118: value = 15'd21781;
      8'd119: value = 15'd21930;
      8'd120: value = 15'd22079;
      8'd121: value = 15'd22227;
      8'd122: value = 15'd22375;
      8'd123: value = 15'd22521;
      8'd124: value = 15'd22667;
      8'd125: value = 15'd22812;
      8'd126: value = 15'd22956;
      8'd127: value = 15'd23099;
      8'd128: value = 15'd23241;
      8'd129: value = 15'd23382;
      8'd130: value = 15'd23522;
      8'd131: value = 15'd23662;
      8'd132: value = 15'd23801;
      8'd133: value = 15'd23938;
      8'd134: value = 15'd24075;
      8'd135: value = 15'd24211;
      8'd136: value = 15'd24346;
      8'd137: value = 15'd24480;
      8'd138: value = 15'd24613;
      8'd139: value = 15'd24746;
      8'd140: value = 15'd24877;
      8'd141: value = 15'd25007;
      8'd142: value = 15'd25137;
      8'd143: value = 15'd25265;
      8'd144: value = 15'd25393;
      8'd145: value = 15'd25519;
      8'd146: value = 15'd25645;
      8'd147: value = 15'd25770;
      8'd148: value = 15'd25893;
      8'd149: value = 15'd26016;
      8'd150: value = 15'd26138;
      8'd151: value = 15'd26259;
      8'd152: value = 15'd26378;
      8'd153: value = 15'd26497;
      8'd154: value = 15'd26615;
      8'd155: value = 15'd26732;
      8'd156: value = 15'd26848;
      8'd157: value = 15'd26962;
      8'd158: value = 15'd27076;
      8'd159: value = 15'd27189;
      8'd160: value = 15'd27300;
      8'd161: value = 15'd27411;
      8'd162: value = 15'd27521;
      8'd163: value = 15'd27629;
      8'd164: value = 15'd27737;
      8'd165: value = 15'd27843;
      8'd166: value = 15'd27949;
      8'd167: value = 15'd28053;
      8'd168: value = 15'd28157;
      8'd169: value = 15'd28259;
      8'd170: value = 15'd28360;
      8'd171: value = 15'd28460;
      8'd172: value = 15'd28560;
      8'd173: value = 15'd28658;
      8'd174: value = 15'd28755;
      8'd175: value = 15'd28850;
      8'd176: value = 15'd28945;
      8'd177: value = 15'd29039;
      8'd178: value = 15'd29131;
      8'd179: value = 15'd29223;
      8'd180: value = 15'd29313;
      8'd181: value = 15'd29403;
      8'd182: value = 15'd29491;
      8'd183: value = 15'd29578;
      8'd184: value = 15'd29664;
      8'd185: value = 15'd29749;
      8'd186: value = 15'd29832;
      8'd187: value = 15'd29915;
      8'd188: value = 15'd29997;
      8'd189: value = 15'd30077;
      8'd190: value = 15'd30156;
      8'd191: value = 15'd30234;
      8'd192: value = 15'd30311;
      8'd193: value = 15'd30387;
      8'd194: value = 15'd30462;
      8'd195: value = 15'd30535;
      8'd196: value = 15'd30607;
      8'd197: value = 15'd30679;
      8'd198: value = 15'd30749;
      8'd199: value = 15'd30818;
      8'd200: value = 15'd30885;
      8'd201: value = 15'd30952;
      8'd202: value = 15'd31017;
      8'd203: value = 15'd31082;
      8'd204: value = 15'd31145;
      8'd205: value = 15'd31206;
      8'd206: value = 15'd31267;
      8'd207: value = 15'd31327;
      8'd208: value = 15'd31385;
      8'd209: value = 15'd31442;
      8'd210: value = 15'd31498;
      8'd211: value = 15'd31553;
      8'd212: value = 15'd31607;
      8'd213: value = 15'd31659;
      8'd214: value = 15'd31710;
      8'd215: value = 15'd31760;
      8'd216: value = 15'd31809;
      8'd217: value = 15'd31857;
      8'd218: value = 15'd31903;
      8'd219: value = 15'd31949;
      8'd220: value = 15'd31993;
      8'd221: value = 15'd32036;
      8'd222: value = 15'd32077;
      8'd223: value = 15'd32118;
      8'd224: value = 15'd32157;
      8'd225: value = 15'd32195;
      8'd226: value = 15'd32232;
      8'd227: value = 15'd32267;
      8'd228: value = 15'd32302;
      8'd229: value = 15'd32335;
      8'd230: value = 15'd32367;
      8'd231: value = 15'd32397;
      8'd232: value = 15'd32427;
      8'd233: value = 15'd32455;
      8'd234: value = 15'd32482;
      8'd235: value = 15'd32508;
      8'd236: value = 15'd32533;
      8'd237: value = 15'd32556;
      8'd238: value = 15'd32578;
      8'd239: value = 15'd32599;
      8'd240: value = 15'd32619;
      8'd241: value = 15'd32637;
      8'd242: value = 15'd32655;
      8'd243: value = 15'd32671;
      8'd244: value = 15'd32685;
      8'd245: value = 15'd32699;
      8'd246: value = 15'd32711;
      8'd247: value = 15'd32722;
      8'd248: value = 15'd32732;
      8'd249: value = 15'd32741;
      8'd250: value = 15'd32748;
      8'd251: value = 15'd32755;
      8'd252: value = 15'd32759;
      8'd253: value = 15'd32763;
      8'd254: value = 15'd32766;
      8'd255: value = 15'd32767;
      default: value = 15'd0;
    endcase
  end

endmodule

// rtl/probe/fcp_probe_ring.sv
// Raw-sample ring between the ADC clock and the core clock.
module r11_fcp_probe_ring (
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        test_mode,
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

  r11_fcp_reset_sync u_write_reset (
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

  r11_fcp_sram_2p_256x32 u_ram_low (
    .wr_clk  (clk_adc),
    .wr_en   (write_enable),
    .wr_addr (write_pointer[7:0]),
    .wr_data (adc_data[31:0]),
    .rd_clk  (clk_core),
    .rd_en   (read_issue),
    .rd_addr (read_pointer[7:0]),
    .rd_data (read_data[31:0])
  );

  r11_fcp_sram_2p_256x32 u_ram_high (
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

  r11_fcp_sync2 u_adc_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_adc_n),
    .q     (adc_ready_sync)
  );

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_pointer_sync
    r11_fcp_sync2 u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[bit_index]),
      .q     (gray_sync[bit_index])
    );
  end

  r11_fcp_sync2 u_toggle_sync (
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
      word <= 64'd0;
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
      // The read access takes most of the period, so nothing may stand
      // between the memory and this flop. The memory holds its output
      // between reads, which keeps the word for all four probe slots.
      word <= read_data;
      word_valid <= read_done & ~flush;
    end
  end

endmodule

// rtl/probe/fcp_probe_control.sv
// Acquisition state, breaks and flush of the core side.
module r11_fcp_probe_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       arm,
  input  logic       stop,         // flush from the top
  input  logic       marker,
  input  logic       adc_ready,
  input  logic       overflow,
  input  logic       overrun,
  input  logic       mismatch,
  output logic       running,
  output logic       start,
  output logic       flush,
  output logic       sts_running,
  output logic       sts_break,
  output logic [1:0] sts_cause
);

  logic adc_lost;
  logic found;
  logic [1:0] cause;

  assign start = marker & arm & ~running & ~stop;
  assign adc_lost = ~adc_ready;
  assign found = running & (adc_lost | overflow | overrun | mismatch);
  assign flush = stop | found;

  // one cause a pulse, the first in this order
  always_comb begin
    if (adc_lost) begin
      cause = 2'd1;
    end else if (overflow) begin
      cause = 2'd0;
    end else if (overrun) begin
      cause = 2'd2;
    end else begin
      cause = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sts_running <= 1'b0;
      sts_break <= 1'b0;
      sts_cause <= 2'd0;
    end else begin
      if (flush) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
      sts_running <= running & ~flush;
      sts_break <= found;
      sts_cause <= found ? cause : 2'd0;
    end
  end

endmodule

// rtl/probe/fcp_probe_mixer.sv
// NCO and mixer shared by the four probes, one probe a cycle.
module r11_fcp_probe_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               flush,
  input  logic [63:0]        word,
  input  logic               word_valid,
  input  logic [3:0][31:0]   frequency,
  output logic               mix_valid,
  output logic               mix_first,         // word 0 of the acquisition
  output logic               mix_last,          // last word of a decimated sample
  output logic               mix_sample_first,  // word of decimated sample 0
  output logic signed [15:0] mix_i,
  output logic signed [15:0] mix_q
);

  // PROBE SLOTS

  logic [2:0] slot;          // probes 1 to 3 of the current word
  logic [3:0] probe_select;  // one-hot
  logic       slot_active;

  assign probe_select = {slot, word_valid};
  assign slot_active = |probe_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else if (flush) begin
      slot <= 3'd0;
    end else begin
      slot <= {slot[1:0], word_valid};
    end
  end

  // word position in the acquisition
  logic       word_first;
  logic       sample_first;
  logic [4:0] word_count;
  logic       word_last;

  assign word_last = word_count == 5'd19;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first <= 1'b0;
      sample_first <= 1'b0;
      word_count <= 5'd0;
    end else if (start) begin
      word_first <= 1'b1;
      sample_first <= 1'b1;
      word_count <= 5'd0;
    end else if (slot[2]) begin
      word_first <= 1'b0;
      if (word_last) begin
        word_count <= 5'd0;
        sample_first <= 1'b0;
      end else begin
        word_count <= word_count + 5'd1;
      end
    end
  end

  // NCO

  logic [3:0][31:0] phase;  // entry 0 belongs to the probe in its slot
  logic [31:0]      phase_used;
  logic [31:0]      frequency_selected;
  logic signed [15:0] sample;

  always_comb begin
    frequency_selected = 32'd0;
    sample = 16'sd0;
    for (int p = 0; p < 4; p++) begin
      if (probe_select[p]) begin
        frequency_selected = frequency_selected | frequency[p];
        sample = sample | word[16 * p +: 16];
      end
    end
  end

  assign phase_used = word_first ? 32'd0 : phase[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (slot_active) begin
      phase <= {phase_used + frequency_selected, phase[3:1]};
    end
  end

  // sine and cosine
  logic [1:0]  quadrant;
  logic [7:0]  table_index;
  logic [7:0]  sine_index;
  logic [7:0]  cosine_index;
  logic [14:0] sine_value;
  logic [14:0] cosine_value;
  logic        sine_negative;
  logic        cosine_negative;

  assign quadrant = phase_used[31:30];
  assign table_index = phase_used[29:22];
  assign sine_index = quadrant[0] ? ~table_index : table_index;
  assign cosine_index = quadrant[0] ? table_index : ~table_index;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  r11_fcp_probe_sine_table u_sine (
    .index (sine_index),
    .value (sine_value)
  );

  r11_fcp_probe_sine_table u_cosine (
    .index (cosine_index),
    .value (cosine_value)
  );

  // The sign of the table value goes onto the sample, so that each lane is
  // one product of the signed sample and a 15-bit magnitude.
  logic signed [16:0] sample_wide;
  logic signed [16:0] sample_negated;

  assign sample_wide = 17'(sample);
  assign sample_negated = -sample_wide;

  // MIXER PIPELINE

  logic               table_valid;
  logic               table_first;
  logic               table_last;
  logic               table_sample_first;
  logic signed [16:0] factor_i;
  logic signed [16:0] factor_q;
  logic [14:0]        magnitude_i;
  logic [14:0]        magnitude_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_first <= 1'b0;
      table_last <= 1'b0;
      table_sample_first <= 1'b0;
      factor_i <= 17'sd0;
      factor_q <= 17'sd0;
      magnitude_i <= 15'd0;
      magnitude_q <= 15'd0;
    end else begin
      table_valid <= slot_active & ~flush;
      table_first <= word_first;
      table_last <= word_last;
      table_sample_first <= sample_first;
      factor_i <= cosine_negative ? sample_negated : sample_wide;
      factor_q <= sine_negative ? sample_wide : sample_negated;
      magnitude_i <= cosine_value;
      magnitude_q <= sine_value;
    end
  end

  // partial products, split at bit 7 of the magnitude
  logic signed [25:0] partial_i_high;
  logic signed [24:0] partial_i_low;
  logic signed [25:0] partial_q_high;
  logic signed [24:0] partial_q_low;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic               partial_sample_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_sample_first <= 1'b0;
      partial_i_high <= 26'sd0;
      partial_i_low <= 25'sd0;
      partial_q_high <= 26'sd0;
      partial_q_low <= 25'sd0;
    end else begin
      partial_valid <= table_valid & ~flush;
      partial_first <= table_first;
      partial_last <= table_last;
      partial_sample_first <= table_sample_first;
      partial_i_high <= factor_i * signed'({1'b0, magnitude_i[14:7]});
      partial_i_low <= factor_i * signed'({1'b0, magnitude_i[6:0]});
      partial_q_high <= factor_q * signed'({1'b0, magnitude_q[14:7]});
      partial_q_low <= factor_q * signed'({1'b0, magnitude_q[6:0]});
    end
  end

  // sum and scale
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] product_i;  // bits 30:15 are the lane value
  logic signed [31:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_i = (32'(partial_i_high) <<< 7) + 32'(partial_i_low);
  assign product_q = (32'(partial_q_high) <<< 7) + 32'(partial_q_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_first <= 1'b0;
      mix_last <= 1'b0;
      mix_sample_first <= 1'b0;
      mix_i <= 16'sd0;
      mix_q <= 16'sd0;
    end else begin
      mix_valid <= partial_valid & ~flush;
      mix_first <= partial_first;
      mix_last <= partial_last;
      mix_sample_first <= partial_sample_first;
      mix_i <= product_i[30:15];
      mix_q <= product_q[30:15];
    end
  end

endmodule

// rtl/probe/fcp_probe_cic_lane.sv
// One lane of the third-order CIC, four probes in rotating state.
module r11_fcp_probe_cic_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] sample,
  input  logic [5:0]         stage_enable,  // integrators 1 to 3, then combs 1 to 3
  input  logic [5:0]         stage_clear,   // take the stored operand as zero
  output logic [31:0]        result
);

  // Each stage keeps one 32-bit word per probe in a ring that turns once
  // per probe slot, so entry 0 is always the probe in that stage and
  // entry 3 holds the value the stage has just computed.
  logic [3:0][31:0] integrator1;
  logic [3:0][31:0] integrator2;
  logic [3:0][31:0] integrator3;
  logic [3:0][31:0] delay1;  // d of the previous decimated sample
  logic [3:0][31:0] delay2;  // c1 of the previous decimated sample
  logic [3:0][31:0] delay3;  // c2 of the previous decimated sample
  logic [31:0]      comb1;
  logic [31:0]      comb2;

  // stored operands
  logic [31:0] integrator1_old;
  logic [31:0] integrator2_old;
  logic [31:0] integrator3_old;
  logic [31:0] delay1_old;
  logic [31:0] delay2_old;
  logic [31:0] delay3_old;

  assign integrator1_old = stage_clear[0] ? 32'd0 : integrator1[0];
  assign integrator2_old = stage_clear[1] ? 32'd0 : integrator2[0];
  assign integrator3_old = stage_clear[2] ? 32'd0 : integrator3[0];
  assign delay1_old = stage_clear[3] ? 32'd0 : delay1[0];
  assign delay2_old = stage_clear[4] ? 32'd0 : delay2[0];
  assign delay3_old = stage_clear[5] ? 32'd0 : delay3[0];

  // INTEGRATORS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else begin
      if (stage_enable[0]) begin
        integrator1 <= {integrator1_old + 32'(sample), integrator1[3:1]};
      end
      if (stage_enable[1]) begin
        integrator2 <= {integrator2_old + integrator1[3], integrator2[3:1]};
      end
      if (stage_enable[2]) begin
        integrator3 <= {integrator3_old + integrator2[3], integrator3[3:1]};
      end
    end
  end

  // COMBS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1 <= '0;
      delay2 <= '0;
      delay3 <= '0;
      comb1 <= 32'd0;
      comb2 <= 32'd0;
    end else begin
      comb1 <= integrator3[3] - delay1_old;
      comb2 <= comb1 - delay2_old;
      if (stage_enable[3]) begin
        delay1 <= {integrator3[3], delay1[3:1]};
      end
      if (stage_enable[4]) begin
        delay2 <= {comb1, delay2[3:1]};
      end
      if (stage_enable[5]) begin
        delay3 <= {comb2, delay3[3:1]};
      end
    end
  end

  assign result = comb2 - delay3_old;

endmodule

// rtl/probe/fcp_probe_cic.sv
// CIC decimator for the I and Q lanes of the four probes.
module r11_fcp_probe_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               mix_valid,
  input  logic               mix_first,
  input  logic               mix_last,
  input  logic               mix_sample_first,
  input  logic signed [15:0] mix_i,
  input  logic signed [15:0] mix_q,
  output logic               cic_valid,
  output logic [31:0]        cic_i,
  output logic [31:0]        cic_q
);

  // STAGE FLAGS

  // One add per stage and cycle: integrator 1 takes the mixer output, and
  // each later stage runs one cycle behind the one before it.
  logic [5:0] stage_valid;
  logic [2:0] stage_first;         // integrators
  logic [2:1] stage_last;          // integrators 2 and 3
  logic [5:1] stage_sample_first;  // integrators 2 and 3, then combs

  assign stage_valid[0] = mix_valid;
  assign stage_first[0] = mix_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[5:1] <= 5'd0;
      stage_first[2:1] <= 2'd0;
      stage_last <= 2'd0;
      stage_sample_first <= 5'd0;
    end else begin
      stage_valid[1] <= stage_valid[0] & ~flush;
      stage_valid[2] <= stage_valid[1] & ~flush;
      stage_valid[3] <= stage_valid[2] & stage_last[2] & ~flush;
      stage_valid[4] <= stage_valid[3] & ~flush;
      stage_valid[5] <= stage_valid[4] & ~flush;
      stage_first[1] <= mix_first;
      stage_first[2] <= stage_first[1];
      stage_last[1] <= mix_last;
      stage_last[2] <= stage_last[1];
      stage_sample_first[1] <= mix_sample_first;
      stage_sample_first[5:2] <= stage_sample_first[4:1];
    end
  end

  // LANES

  logic [5:0] stage_clear;

  assign stage_clear = {stage_sample_first[5:3], stage_first};

  r11_fcp_probe_cic_lane u_lane_i (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (mix_i),
    .stage_enable (stage_valid),
    .stage_clear  (stage_clear),
    .result       (cic_i)
  );

  r11_fcp_probe_cic_lane u_lane_q (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (mix_q),
    .stage_enable (stage_valid),
    .stage_clear  (stage_clear),
    .result       (cic_q)
  );

  assign cic_valid = stage_valid[5];

endmodule

// rtl/probe/fcp_probe_cordic.sv
// Vectoring CORDIC giving the raw phase of each probe in turn.
module r11_fcp_probe_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        cic_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cic_i,      // c3 fits 29 bits, and the shift by 5 drops the rest
  input  logic [31:0] cic_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] threshold,
  output logic        raw_valid,
  output logic [15:0] raw_phase,
  output logic        raw_subst   // magnitude below the threshold
);

  // INPUT BUFFER

  // The combs deliver probes 0 to 3 in consecutive cycles, and the next
  // sample follows no sooner than 80 cycles later, after the engine has
  // taken all four. Writes and loads both shift towards entry 0.
  logic [3:0][47:0] buffer;
  logic [1:0]       write_count;
  logic             sample_ready;
  logic             load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (cic_valid || load) begin
      buffer <= {cic_i[28:5], cic_q[28:5], buffer[3:1]};
    end
  end

  // ENGINE

  logic               busy;
  logic [1:0]         probe;
  logic [4:0]         step;
  logic               finish;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [15:0]        z;

  assign finish = busy & step[4];
  assign load = (sample_ready & ~busy) | (finish & (probe != 2'd3));

  // pre-rotation into the right half-plane
  logic signed [25:0] x_start;
  logic signed [25:0] y_start;
  logic signed [25:0] x_load;
  logic signed [25:0] y_load;
  logic [15:0]        z_load;

  assign x_start = 26'(signed'(buffer[0][47:24]));
  assign y_start = 26'(signed'(buffer[0][23:0]));
  assign x_load = x_start[25] ? -x_start : x_start;
  assign y_load = x_start[25] ? -y_start : y_start;
  assign z_load = x_start[25] ? 16'h8000 : 16'h0000;

  // A(i) = round(65536 atan(2^-i) / (2 pi))
  logic [15:0] angle;

  always_comb begin
    case (step[3:0])
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      4'd14: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // one iteration
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic signed [25:0] x_step;
  logic signed [25:0] y_step;
  logic [15:0]        z_step;

  assign x_shifted = x >>> step[3:0];
  assign y_shifted = y >>> step[3:0];
  assign x_step = y[25] ? x - y_shifted : x + y_shifted;
  assign y_step = y[25] ? y + x_shifted : y - x_shifted;
  assign z_step = y[25] ? z - angle : z + angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 2'd0;
      sample_ready <= 1'b0;
      busy <= 1'b0;
      probe <= 2'd0;
      step <= 5'd0;
      x <= 26'sd0;
      y <= 26'sd0;
      z <= 16'd0;
    end else if (flush) begin
      write_count <= 2'd0;
      sample_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (cic_valid) begin
        write_count <= write_count + 2'd1;
      end
      if (cic_valid && write_count == 2'd3) begin
        sample_ready <= 1'b1;
      end else if (load && !busy) begin
        sample_ready <= 1'b0;
      end

      if (load) begin
        x <= x_load;
        y <= y_load;
        z <= z_load;
        step <= 5'd0;
        busy <= 1'b1;
        probe <= busy ? probe + 2'd1 : 2'd0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        x <= x_step;
        y <= y_step;
        z <= z_step;
        step <= step + 5'd1;
      end
    end
  end

  // RESULT

  // M = x >> 9 fits 16 bits, because the 24-bit inputs grow by at most
  // 1.65 times the square root of two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_phase <= 16'd0;
      raw_subst <= 1'b0;
    end else begin
      raw_valid <= finish & ~flush;
      raw_phase <= z;
      raw_subst <= x[24:9] < threshold;
    end
  end

endmodule

// rtl/probe/fcp_probe_unwrap.sv
// Unwrap of the raw phases against the predicted phases.
module r11_fcp_probe_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        start,
  input  logic        flush,
  input  logic        raw_valid,
  input  logic [15:0] raw_phase,
  input  logic        raw_subst,
  input  logic        prd_valid,
  input  logic [23:0] prd_phase,
  input  logic [3:0]  prd_sample,
  input  logic        prd_restart,
  input  logic [15:0] margin_limit,
  output logic        prd_first,      // first cycle of a prediction
  output logic        overrun,
  output logic        mismatch,
  output logic        phs_first,      // with the first phs_valid cycle of a sample
  output logic        phs_valid,
  output logic [23:0] phs_phase,
  output logic [3:0]  phs_sample,
  output logic        phs_subst,
  output logic        phs_margin
);

  // RAW PHASES

  logic [3:0][15:0] raw_phases;
  logic [3:0]       raw_substituted;
  logic [1:0]       raw_count;
  logic             raw_full;

  // PREDICTIONS

  logic [3:0][23:0] predictions;
  logic [3:0]       restarts;
  logic [1:0]       prd_count;
  logic             prd_storing;   // an accepted prediction is coming in
  logic             prd_held;      // a whole prediction waits for its raw phases
  logic             prd_expected;

  // SAMPLE STATE

  logic       sample_first;    // sample 0 is next
  logic [3:0] sample_number;   // next sample mod 16
  logic [3:0] substituted1;    // per probe, in sample n-1
  logic [3:0] substituted2;    // per probe, in sample n-2
  logic [3:0][15:0] corrections;  // per probe, d of sample n-1

  // LAUNCH

  logic launch_zero;
  logic launch_port;
  logic launch_held;
  logic launch;

  assign prd_first = prd_valid & (prd_count == 2'd0);
  assign prd_expected = ~sample_first & ~prd_held & ~prd_storing & (prd_sample == sample_number);

  assign launch_zero = running & raw_full & sample_first;
  assign launch_port = running & raw_full & prd_first & prd_expected;
  assign launch_held = running & raw_full & prd_held;
  assign launch = launch_zero | launch_port | launch_held;

  // A prediction that is taken straight away is still written to the
  // buffer, and the stream runs one cycle behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_phases <= '0;
      raw_substituted <= 4'd0;
      predictions <= '0;
      restarts <= 4'd0;
    end else begin
      if (raw_valid) begin
        raw_phases[raw_count] <= raw_phase;
        raw_substituted[raw_count] <= raw_subst;
      end
      if (prd_valid) begin
        predictions[prd_count] <= prd_phase;
        restarts[prd_count] <= prd_restart;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_count <= 2'd0;
      raw_full <= 1'b0;
      prd_count <= 2'd0;
      prd_storing <= 1'b0;
      prd_held <= 1'b0;
      sample_first <= 1'b0;
      sample_number <= 4'd0;
      overrun <= 1'b0;
      mismatch <= 1'b0;
    end else if (flush || !running) begin
      raw_count <= 2'd0;
      raw_full <= 1'b0;
      prd_count <= 2'd0;
      prd_storing <= 1'b0;
      prd_held <= 1'b0;
      sample_first <= 1'b1;
      sample_number <= 4'd0;
      overrun <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      if (raw_valid) begin
        raw_count <= raw_count + 2'd1;
      end
      if (raw_valid && raw_count == 2'd3) begin
        raw_full <= 1'b1;
      end else if (launch) begin
        raw_full <= 1'b0;
      end

      if (prd_valid) begin
        prd_count <= prd_count + 2'd1;
      end
      if (prd_first && prd_expected && !launch_port) begin
        prd_storing <= 1'b1;
      end else if (prd_valid && prd_count == 2'd3) begin
        prd_storing <= 1'b0;
      end
      if (prd_storing && prd_valid && prd_count == 2'd3) begin
        prd_held <= 1'b1;
      end else if (launch_held) begin
        prd_held <= 1'b0;
      end

      if (launch) begin
        sample_first <= 1'b0;
        sample_number <= sample_number + 4'd1;
      end

      // The stream reads raw phase 0 one cycle after the launch, so a new
      // phase 0 in the launch cycle counts as an overrun as well.
      overrun <= raw_valid & (raw_count == 2'd0) & raw_full;
      mismatch <= prd_first & ~prd_expected;
    end
  end

  // STREAM

  logic [3:0] stream;         // one-hot probe in stage one
  logic       stream_zero;    // sample 0 takes a zero prediction
  logic [3:0] stream_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= 4'd0;
      stream_zero <= 1'b0;
      stream_sample <= 4'd0;
    end else begin
      stream <= flush ? 4'd0 : {stream[2:0], launch};
      if (launch) begin
        stream_zero <= launch_zero;
        stream_sample <= sample_number;
      end
    end
  end

  // STAGE ONE

  // corrected prediction and correction
  logic [1:0]  probe;
  logic [23:0] prediction;
  logic        restart;
  logic [15:0] raw;
  logic        subst;
  logic        step_back;
  logic [15:0] previous;

  always_comb begin
    probe = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (stream[p]) begin
        probe = 2'(p);
      end
    end
  end

  assign prediction = stream_zero ? 24'd0 : predictions[probe];
  assign restart = restarts[probe];
  assign raw = raw_phases[probe];
  assign subst = raw_substituted[probe];

  // Back from substitution, the prediction loses the step that the last
  // correction put into the extrapolation.
  assign step_back = substituted2[probe] & ~substituted1[probe] & ~restart;
  assign previous = step_back ? corrections[probe] : 16'd0;

  logic        stage_valid;
  logic        stage_first;
  logic [1:0]  stage_probe;
  logic [3:0]  stage_sample;
  logic        stage_subst;
  logic        stage_zero;
  logic [23:0] stage_prediction;
  logic [15:0] stage_correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_probe <= 2'd0;
      stage_sample <= 4'd0;
      stage_subst <= 1'b0;
      stage_zero <= 1'b0;
      stage_prediction <= 24'd0;
      stage_correction <= 16'd0;
    end else begin
      stage_valid <= |stream & ~flush;
      stage_first <= stream[0];
      stage_probe <= probe;
      stage_sample <= stream_sample;
      stage_subst <= subst;
      stage_zero <= stream_zero;
      stage_prediction <= prediction - 24'(signed'(previous));
      stage_correction <= raw - prediction[15:0] + previous;
    end
  end

  // STAGE TWO

  // unwrapped phase and margin alarm
  logic [23:0] unwrapped;
  logic [15:0] correction;
  logic [16:0] correction_size;
  logic        margin;

  assign correction = stage_subst ? 16'd0 : stage_correction;
  assign unwrapped = stage_prediction + 24'(signed'(correction));
  assign correction_size = correction[15] ? 17'd0 - 17'(signed'(correction)) : 17'(correction);
  // Sample 0 has no real prediction, so its correction raises no alarm
  assign margin = ~stage_zero & (correction_size > 17'(margin_limit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      substituted1 <= 4'd0;
      substituted2 <= 4'd0;
      corrections <= '0;
    end else if (start) begin
      substituted1 <= 4'd0;
      substituted2 <= 4'd0;
    end else if (stage_valid) begin
      substituted1[stage_probe] <= stage_subst;
      substituted2[stage_probe] <= substituted1[stage_probe];
      corrections[stage_probe] <= correction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phs_first <= 1'b0;
      phs_valid <= 1'b0;
      phs_phase <= 24'd0;
      phs_sample <= 4'd0;
      phs_subst <= 1'b0;
      phs_margin <= 1'b0;
    end else begin
      phs_first <= stage_valid & stage_first & ~flush;
      phs_valid <= stage_valid & ~flush;
      phs_phase <= unwrapped;
      phs_sample <= stage_sample;
      phs_subst <= stage_subst;
      phs_margin <= margin;
    end
  end

endmodule

// rtl/probe/fcp_probe_loop_monitor.sv
// Longest latency from a sample's phases to the next prediction.
module r11_fcp_probe_loop_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       clear,
  input  logic       phs_first,  // in the cycle of the first phs_valid at the port
  input  logic       prd_first,  // one cycle after the first prd_valid at the port
  output logic [7:0] loop_max
);

  logic       measuring;
  logic [7:0] count;
  logic       record;
  logic [7:0] loop_next;

  // The count starts at 0 in the cycle after the phases leave, so it holds
  // the latency in port cycles when the registered prediction comes in.
  assign record = measuring & prd_first;
  assign loop_next = (record && count > loop_max) ? count : loop_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      count <= 8'd0;
      loop_max <= 8'd0;
    end else begin
      if (flush) begin
        measuring <= 1'b0;
      end else if (phs_first) begin
        measuring <= 1'b1;
      end else if (record) begin
        measuring <= 1'b0;
      end

      if (phs_first) begin
        count <= 8'd0;
      end else if (measuring && count != 8'd255) begin
        count <= count + 8'd1;
      end

      // A write that clears and a new latency in the same cycle leave the
      // new latency.
      if (clear) begin
        loop_max <= record ? count : 8'd0;
      end else begin
        loop_max <= loop_next;
      end
    end
  end

endmodule

// rtl/probe/fcp_probe.sv
// Probe partition: four NMR probes from raw samples to unwrapped phases.
module r11_fcp_probe (
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_start,
  output logic        phs_valid,
  output logic [23:0] phs_phase,
  output logic [3:0]  phs_sample,
  output logic        phs_subst,
  output logic        phs_margin,
  input  logic        prd_valid,
  input  logic [23:0] prd_phase,
  input  logic [3:0]  prd_sample,
  input  logic        prd_restart,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        cfg_arm,
  input  logic        cfg_break,
  output logic        sts_running,
  output logic        sts_break,
  output logic [1:0]  sts_cause,
  output logic [7:0]  sts_loop_max,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode
);

  // The scan chains are stitched into the netlist after placement.
  assign scan_out = 8'd0;

  // PORT REGISTERS

  // The top drives these from flops about 2 mm away, so each input gets a
  // full cycle to its first flop.
  logic        prd_valid_q;
  logic [23:0] prd_phase_q;
  logic [3:0]  prd_sample_q;
  logic        prd_restart_q;
  logic        cfg_valid_q;
  logic [2:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        cfg_arm_q;
  logic        cfg_break_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prd_valid_q <= 1'b0;
      prd_phase_q <= 24'd0;
      prd_sample_q <= 4'd0;
      prd_restart_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_addr_q <= 3'd0;
      cfg_data_q <= 32'd0;
      cfg_arm_q <= 1'b0;
      cfg_break_q <= 1'b0;
    end else begin
      prd_valid_q <= prd_valid;
      prd_phase_q <= prd_phase;
      prd_sample_q <= prd_sample;
      prd_restart_q <= prd_restart;
      cfg_valid_q <= cfg_valid;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
      cfg_arm_q <= cfg_arm;
      cfg_break_q <= cfg_break;
    end
  end

  // CONFIGURATION

  logic [3:0][31:0] frequency;
  logic [15:0]      threshold;
  logic [15:0]      margin_limit;
  logic             loop_clear;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frequency <= '0;
      threshold <= 16'd0;
      margin_limit <= 16'd0;
    end else if (cfg_valid_q) begin
      if (cfg_addr_q[2] == 1'b0) begin
        frequency[cfg_addr_q[1:0]] <= cfg_data_q;
      end
      if (cfg_addr_q == 3'd4) begin
        threshold <= cfg_data_q[15:0];
      end
      if (cfg_addr_q == 3'd5) begin
        margin_limit <= cfg_data_q[15:0];
      end
    end
  end

  assign loop_clear = cfg_valid_q & (cfg_addr_q == 3'd6);

  // UNITS

  logic               running;
  logic               start;
  logic               flush;
  logic               marker;
  logic               adc_ready;
  logic               overflow;
  logic [63:0]        word;
  logic               word_valid;
  logic               mix_valid;
  logic               mix_first;
  logic               mix_last;
  logic               mix_sample_first;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;
  logic               cic_valid;
  logic [31:0]        cic_i;
  logic [31:0]        cic_q;
  logic               raw_valid;
  logic [15:0]        raw_phase;
  logic               raw_subst;
  logic               overrun;
  logic               mismatch;
  logic               prd_first;
  logic               phs_first;

  r11_fcp_probe_ring u_ring (
    .clk_core   (clk_core),
    .clk_adc    (clk_adc),
    .rst_core_n (rst_core_n),
    .rst_adc_n  (rst_adc_n),
    .test_mode  (test_mode),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .adc_start  (adc_start),
    .running    (running),
    .start      (start),
    .flush      (flush),
    .marker     (marker),
    .adc_ready  (adc_ready),
    .overflow   (overflow),
    .word       (word),
    .word_valid (word_valid)
  );

  r11_fcp_probe_control u_control (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .arm         (cfg_arm_q),
    .stop        (cfg_break_q),
    .marker      (marker),
    .adc_ready   (adc_ready),
    .overflow    (overflow),
    .overrun     (overrun),
    .mismatch    (mismatch),
    .running     (running),
    .start       (start),
    .flush       (flush),
    .sts_running (sts_running),
    .sts_break   (sts_break),
    .sts_cause   (sts_cause)
  );

  r11_fcp_probe_mixer u_mixer (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .start            (start),
    .flush            (flush),
    .word             (word),
    .word_valid       (word_valid),
    .frequency        (frequency),
    .mix_valid        (mix_valid),
    .mix_first        (mix_first),
    .mix_last         (mix_last),
    .mix_sample_first (mix_sample_first),
    .mix_i            (mix_i),
    .mix_q            (mix_q)
  );

  r11_fcp_probe_cic u_cic (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .flush            (flush),
    .mix_valid        (mix_valid),
    .mix_first        (mix_first),
    .mix_last         (mix_last),
    .mix_sample_first (mix_sample_first),
    .mix_i            (mix_i),
    .mix_q            (mix_q),
    .cic_valid        (cic_valid),
    .cic_i            (cic_i),
    .cic_q            (cic_q)
  );

  r11_fcp_probe_cordic u_cordic (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .flush     (flush),
    .cic_valid (cic_valid),
    .cic_i     (cic_i),
    .cic_q     (cic_q),
    .threshold (threshold),
    .raw_valid (raw_valid),
    .raw_phase (raw_phase),
    .raw_subst (raw_subst)
  );

  r11_fcp_probe_unwrap u_unwrap (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .running      (running),
    .start        (start),
    .flush        (flush),
    .raw_valid    (raw_valid),
    .raw_phase    (raw_phase),
    .raw_subst    (raw_subst),
    .prd_valid    (prd_valid_q),
    .prd_phase    (prd_phase_q),
    .prd_sample   (prd_sample_q),
    .prd_restart  (prd_restart_q),
    .margin_limit (margin_limit),
    .prd_first    (prd_first),
    .overrun      (overrun),
    .mismatch     (mismatch),
    .phs_first    (phs_first),
    .phs_valid    (phs_valid),
    .phs_phase    (phs_phase),
    .phs_sample   (phs_sample),
    .phs_subst    (phs_subst),
    .phs_margin   (phs_margin)
  );

  r11_fcp_probe_loop_monitor u_loop_monitor (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .flush     (flush),
    .clear     (loop_clear),
    .phs_first (phs_first),
    .prd_first (prd_first),
    .loop_max  (sts_loop_max)
  );

endmodule

// rtl/top/fcp_adc_rank.sv
// Falling-edge capture rank for one ADC sample group.
module r11_fcp_adc_rank (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [63:0] pin_data,
  input  logic        pin_valid,
  output logic [63:0] word_data,
  output logic        word_valid
);

  always_ff @(negedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      word_data  <= '0;
      word_valid <= 1'b0;
    end else begin
      word_data  <= pin_data;
      word_valid <= pin_valid;
    end
  end

endmodule

// rtl/top/fcp_start_marker.sv
// Start marker, ADC word index and valid check across the ADC groups.
module r11_fcp_start_marker (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // ADC side
  input  logic [3:0]  word_valid,     // captured valids of the four ranks
  output logic        adc_start,

  // core side
  input  logic        armed,
  input  logic        acquiring,
  output logic        partition_arm,  // cfg_arm of the partitions
  output logic        valid_mismatch, // one-cycle pulse
  output logic        adc_reset,      // one-cycle pulse as the ADC reset is seen
  output logic [31:0] start_word
);

  logic        request;
  logic        request_adc;
  logic        served;
  logic        served_core;
  logic        acquiring_adc;
  logic        all_valid;
  logic        any_valid;
  logic [31:0] word_index;
  logic [31:0] start_word_adc;
  logic        mismatch_toggle;
  logic        mismatch_toggle_core;
  logic        adc_running_core;
  logic        adc_running_before;
  logic        served_before;
  logic        answered;
  logic [4:0]  quiet_cycles;
  logic        marked;
  logic        marker_event;
  logic        mismatch_seen;
  logic        mismatch_change;

  // ADC SIDE

  r11_fcp_sync2 u_request_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (request),
    .q     (request_adc)
  );

  r11_fcp_sync2 u_acquiring_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (acquiring),
    .q     (acquiring_adc)
  );

  assign all_valid = &word_valid;
  assign any_valid = |word_valid;

  // a request not yet served marks the next word valid in all groups
  assign adc_start = request_adc & ~served & all_valid;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      served          <= 1'b0;
      mismatch_toggle <= 1'b0;
      word_index      <= '0;
      start_word_adc  <= '0;
    end else begin
      if (!request_adc) begin
        served <= 1'b0;
      end else if (adc_start) begin
        served <= 1'b1;
      end
      if (adc_start) begin
        start_word_adc <= word_index;
      end
      if (all_valid) begin
        word_index <= word_index + 32'd1;
      end
      if (acquiring_adc && any_valid && !all_valid) begin
        mismatch_toggle <= ~mismatch_toggle;
      end
    end
  end

  // CORE SIDE

  r11_fcp_sync2 u_served_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (served),
    .q     (served_core)
  );

  r11_fcp_sync2 u_mismatch_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (mismatch_toggle),
    .q     (mismatch_toggle_core)
  );

  r11_fcp_sync2 u_adc_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_adc_n),
    .q     (adc_running_core)
  );

  // The request is a level with a four-phase return through served. It
  // falls when answered, or when the acquisition ends first; a new one waits
  // until both levels have been low for 31 cycles, longer than the ADC side
  // takes to see a fall (three clk_adc edges) and report a last service. So
  // a marker that comes late to an ended request reaches the partitions
  // before they are armed again, and every marker after belongs to the new
  // request. An ADC reset clears served, so it cancels the request too; one
  // that had not been answered is made again.
  //
  // The served level and the mismatch toggle are cleared with the ADC reset,
  // and their synchronizers may resolve a cycle apart, so their changes are
  // judged one cycle late, against the reset as seen then.
  assign marker_event   = answered & adc_running_core & partition_arm;
  assign valid_mismatch = mismatch_change & adc_running_core;
  assign adc_reset      = adc_running_before & ~adc_running_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request            <= 1'b0;
      partition_arm      <= 1'b0;
      served_before      <= 1'b0;
      adc_running_before <= 1'b0;
      answered           <= 1'b0;
      quiet_cycles       <= '0;
      marked             <= 1'b0;
      mismatch_seen      <= 1'b0;
      mismatch_change    <= 1'b0;
      start_word         <= '0;
    end else begin
      served_before      <= served_core;
      adc_running_before <= adc_running_core;
      answered           <= served_core & ~served_before;
      mismatch_seen      <= mismatch_toggle_core;
      mismatch_change    <= mismatch_toggle_core ^ mismatch_seen;

      if (request || served_core) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 5'd31) begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end

      if (!armed) begin
        partition_arm <= 1'b0;
        marked        <= 1'b0;
      end else if (marker_event) begin
        marked     <= 1'b1;
        start_word <= start_word_adc;
      end else if (!marked && quiet_cycles == 5'd31 && adc_running_core) begin
        partition_arm <= 1'b1;
      end

      if (request) begin
        if (served_core || !armed || !adc_running_core) begin
          request <= 1'b0;
        end
      end else if (armed && !marked && quiet_cycles == 5'd31 && adc_running_core) begin
        request <= 1'b1;
      end
    end
  end

endmodule

// rtl/top/fcp_probe_port.sv
// Boundary flops between one probe partition and the fit engine.
module r11_fcp_probe_port (
  input  logic        clk,
  input  logic        rst_n,

  // from the partition
  input  logic        probe_phs_valid,
  input  logic [23:0] probe_phs_phase,
  input  logic [3:0]  probe_phs_sample,
  input  logic        probe_phs_subst,
  input  logic        probe_phs_margin,
  input  logic        probe_sts_break,
  input  logic [1:0]  probe_sts_cause,
  input  logic [7:0]  probe_sts_loop_max,

  // to the fit engine and the registers
  output logic        phs_valid,
  output logic [23:0] phs_phase,
  output logic [3:0]  phs_sample,
  output logic        phs_subst,
  output logic        phs_margin,
  output logic        sts_break,
  output logic [1:0]  sts_cause,
  output logic [7:0]  sts_loop_max,

  // from the fit engine
  input  logic        fit_prd_valid,
  input  logic [23:0] fit_prd_phase,
  input  logic [3:0]  fit_prd_sample,
  input  logic        fit_prd_restart,

  // to the partition
  output logic        prd_valid,
  output logic [23:0] prd_phase,
  output logic [3:0]  prd_sample,
  output logic        prd_restart
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phs_valid    <= 1'b0;
      phs_phase    <= '0;
      phs_sample   <= '0;
      phs_subst    <= 1'b0;
      phs_margin   <= 1'b0;
      sts_break    <= 1'b0;
      sts_cause    <= '0;
      sts_loop_max <= '0;
      prd_valid    <= 1'b0;
      prd_phase    <= '0;
      prd_sample   <= '0;
      prd_restart  <= 1'b0;
    end else begin
      phs_valid    <= probe_phs_valid;
      phs_phase    <= probe_phs_phase;
      phs_sample   <= probe_phs_sample;
      phs_subst    <= probe_phs_subst;
      phs_margin   <= probe_phs_margin;
      sts_break    <= probe_sts_break;
      sts_cause    <= probe_sts_cause;
      sts_loop_max <= probe_sts_loop_max;
      prd_valid    <= fit_prd_valid;
      prd_phase    <= fit_prd_phase;
      prd_sample   <= fit_prd_sample;
      prd_restart  <= fit_prd_restart;
    end
  end

endmodule

// rtl/top/fcp_fit_collect.sv
// Phase collection of the fit engine, with the sample number and timeout checks.
module r11_fcp_fit_collect (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            acq_active,
  input  logic            acq_start,
  input  logic            abort,
  input  logic            engine_busy,   // a pass is running, so no phases are due
  input  logic            take,          // the engine starts on the collected sample
  input  logic [3:0]      phs_valid,
  input  logic [3:0][3:0] phs_sample,
  input  logic [3:0]      phs_subst,
  input  logic [3:0]      phs_margin,
  output logic [15:0]     phase_write,   // probe 4g+p takes phs_phase[g] at this edge
  output logic            sample_ready,
  output logic [3:0]      sample_expected,
  output logic [15:0]     substituted,
  output logic [15:0]     margin_flagged,
  output logic            err_sample,
  output logic            err_timeout
);

  logic [3:0][1:0] probe_count;
  logic [3:0]      delivered;
  logic [3:0][3:0] partition_sample;
  logic [5:0]      timer;
  logic            halted;
  logic [3:0]      accept;
  logic            unexpected;
  logic            all_delivered;
  logic            mismatch;
  logic            collecting;
  logic            timeout;
  logic            wrong_sample;
  logic            discard;
  logic [3:0]      blank;         // cycles left in which phases are dropped

  // DELIVERIES

  // A phase is unexpected from a partition that has already delivered its
  // sample, or while a pass runs. Either way the partition has run ahead.
  // Phases are dropped for a few cycles after a flush or a start: a burst
  // that a STOP cut short can still be in the boundary flops when the next
  // START arrives, and one stale phase would otherwise open a delivery.
  always_comb begin
    unexpected = 1'b0;
    for (int group = 0; group < 4; group++) begin
      accept[group] = phs_valid[group] && acq_active && !halted && blank == 4'd0 && !delivered[group] && !engine_busy;
      unexpected = unexpected || (phs_valid[group] && acq_active && !halted && blank == 4'd0 && (delivered[group] || engine_busy));
      for (int probe = 0; probe < 4; probe++) begin
        phase_write[4 * group + probe] = accept[group] && probe_count[group] == 2'(probe);
      end
    end
  end

  // CHECKS

  always_comb begin
    mismatch = 1'b0;
    for (int group = 0; group < 4; group++) begin
      mismatch = mismatch || partition_sample[group] != sample_expected;
    end
  end

  assign all_delivered = &delivered;
  assign sample_ready = all_delivered && !mismatch;
  assign collecting = |delivered || probe_count != '0 || |accept;
  assign timeout = timer == 6'd32 && !all_delivered;
  assign wrong_sample = unexpected || (all_delivered && mismatch);
  assign discard = abort || take || wrong_sample || timeout;

  // STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_count <= '0;
      delivered <= '0;
      partition_sample <= '0;
      timer <= '0;
      halted <= 1'b0;
      blank <= 4'd0;
      sample_expected <= '0;
      substituted <= '0;
      margin_flagged <= '0;
      err_sample <= 1'b0;
      err_timeout <= 1'b0;
    end else begin
      if (discard) begin
        probe_count <= '0;
        delivered <= '0;
        timer <= '0;
      end else begin
        for (int group = 0; group < 4; group++) begin
          if (accept[group]) begin
            probe_count[group] <= probe_count[group] + 2'd1;
            delivered[group] <= probe_count[group] == 2'd3;
          end
          if (accept[group] && probe_count[group] == 2'd0) begin
            partition_sample[group] <= phs_sample[group];
          end
        end
        if (collecting && !all_delivered) begin
          timer <= timer + 6'd1;
        end
      end

      for (int probe = 0; probe < 16; probe++) begin
        if (phase_write[probe]) begin
          substituted[probe] <= phs_subst[probe / 4];
          margin_flagged[probe] <= phs_margin[probe / 4];
        end
      end

      // After an error the phases are ignored until the flush that the top
      // answers it with, so that the rest of a delivery raises nothing more.
      if (abort) begin
        halted <= 1'b0;
      end else if (wrong_sample || timeout) begin
        halted <= 1'b1;
      end

      if (abort || acq_start) begin
        blank <= 4'd12;
      end else if (blank != 4'd0) begin
        blank <= blank - 4'd1;
      end

      if (acq_start) begin
        sample_expected <= '0;
      end else if (take) begin
        sample_expected <= sample_expected + 4'd1;
      end

      err_sample <= !abort && wrong_sample;
      err_timeout <= !abort && timeout;
    end
  end

endmodule

// rtl/top/fcp_fit_mac.sv
// Multiply-accumulate columns of the fit engine.
module r11_fcp_fit_mac #(
  parameter int MAC_COLUMNS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         abort,
  input  logic                         word_valid,      // the operands belong to an engine word
  input  logic                         word_prediction, // P pass word
  input  logic [MAC_COLUMNS-1:0]       row_slots,       // slots in the word's first row
  input  logic [MAC_COLUMNS-1:0]       next_row_slots,  // slots in the row after it
  input  logic                         row_closes,      // the word ends its first row
  input  logic [MAC_COLUMNS-1:0][17:0] coefficient,
  input  logic [MAC_COLUMNS-1:0][25:0] operand,
  output logic                         sum_valid,
  output logic                         sum_prediction,
  output logic [30:0]                  row_sum          // row total >>> 15
);

  logic [MAC_COLUMNS-1:0][41:0] product;
  logic                         product_valid;
  logic                         product_prediction;
  logic [MAC_COLUMNS-1:0]       product_row_slots;
  logic [MAC_COLUMNS-1:0]       product_next_row_slots;
  logic                         product_row_closes;
  logic [45:0]                  accumulator;
  logic [45:0]                  row_total;
  logic [45:0]                  next_row_total;

  // PRODUCTS

  // Only the low 42 bits are kept. They are exact for the W pass, and the P
  // pass needs no more than its low 39 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_valid <= 1'b0;
      product_prediction <= 1'b0;
      product_row_slots <= '0;
      product_next_row_slots <= '0;
      product_row_closes <= 1'b0;
    end else begin
      for (int column = 0; column < MAC_COLUMNS; column++) begin
        product[column] <= 42'(signed'(coefficient[column]) * signed'(operand[column]));
      end
      product_valid <= word_valid && !abort;
      product_prediction <= word_prediction;
      product_row_slots <= row_slots;
      product_next_row_slots <= next_row_slots;
      product_row_closes <= row_closes;
    end
  end

  // ROW REDUCTION

  always_comb begin
    row_total = accumulator;
    next_row_total = '0;
    for (int column = 0; column < MAC_COLUMNS; column++) begin
      row_total = row_total + (46'(signed'(product[column])) & {46{product_row_slots[column]}});
      next_row_total = next_row_total + (46'(signed'(product[column])) & {46{product_next_row_slots[column]}});
    end
  end

  // ACCUMULATION

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      sum_valid <= 1'b0;
      sum_prediction <= 1'b0;
      row_sum <= '0;
    end else begin
      if (abort) begin
        accumulator <= '0;
      end else if (product_valid) begin
        accumulator <= product_row_closes ? next_row_total : row_total;
      end
      sum_valid <= product_valid && product_row_closes && !abort;
      sum_prediction <= product_prediction;
      row_sum <= row_total[45:15];
    end
  end

endmodule

// rtl/top/fcp_fit_host.sv
// Host access to the matrix memories of the fit engine.
module r11_fcp_fit_host #(
  parameter int MAC_COLUMNS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         host_req,
  input  logic                         host_wr,
  input  logic                         host_active,
  input  logic                         host_matrix,
  input  logic [3:0]                   host_row,
  input  logic [3:0]                   host_col,
  input  logic                         engine_read,    // the engine holds the memories in this cycle
  input  logic                         swap_waiting,   // a swap is requested or pending
  input  logic                         active_set,
  input  logic [MAC_COLUMNS-1:0][17:0] matrix_word,    // read data, two cycles after the access
  output logic                         access,         // the host holds the memories in this cycle
  output logic                         access_write,
  output logic [7:0]                   access_address,
  output logic [MAC_COLUMNS-1:0]       access_slot,    // one-hot
  output logic                         host_ack,
  output logic                         host_err,
  output logic [17:0]                  host_rdata
);

  localparam int WORDS = (256 + MAC_COLUMNS - 1) / MAC_COLUMNS;

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    READING
  } state_type;

  state_type  state;
  logic [7:0] index;
  logic [6:0] word;
  logic       request_active;
  logic       request_write;
  logic       request;
  logic       refused;

  // REQUEST

  // The acknowledge cycle is skipped because the request is still high in it.
  assign request = host_req && !host_ack && state == IDLE;
  assign refused = request && host_wr && host_active;
  assign index = {host_row, host_col};

  // ACCESS

  // A shadow access waits for a swap so that it lands in the new shadow set.
  assign access = state == WAITING && !engine_read && !(swap_waiting && !request_active);
  assign access_write = request_write;
  assign access_address = {request_active ? active_set : !active_set, word};

  always_comb begin
    host_rdata = '0;
    for (int slot = 0; slot < MAC_COLUMNS; slot++) begin
      host_rdata = host_rdata | (matrix_word[slot] & {18{access_slot[slot]}});
    end
  end

  // STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= '0;
      access_slot <= '0;
      request_active <= 1'b0;
      request_write <= 1'b0;
      host_ack <= 1'b0;
      host_err <= 1'b0;
    end else begin
      host_ack <= 1'b0;
      host_err <= 1'b0;
      case (state)
        IDLE: begin
          if (refused) begin
            host_ack <= 1'b1;
            host_err <= 1'b1;
          end else if (request) begin
            state <= WAITING;
            word <= 7'(host_matrix ? WORDS : 0) + 7'(index / 8'(MAC_COLUMNS));
            for (int slot = 0; slot < MAC_COLUMNS; slot++) begin
              access_slot[slot] <= index % 8'(MAC_COLUMNS) == 8'(slot);
            end
            request_active <= host_active;
            request_write <= host_wr;
          end
        end
        WAITING: begin
          if (access && request_write) begin
            state <= IDLE;
            host_ack <= 1'b1;
          end else if (access) begin
            state <= READING;
          end
        end
        READING: begin
          state <= IDLE;
          host_ack <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

// rtl/top/fcp_fit.sv
// Fit engine, which fits the coefficient vector of a sample and predicts the next phases.
module r11_fcp_fit #(parameter int MAC_COLUMNS = 5) (
  input  logic              clk,
  input  logic              rst_n,
  // acquisition control
  input  logic              acq_active,
  input  logic              acq_start,
  input  logic              acq_flush,
  // phases from the partitions
  input  logic [3:0]        phs_valid,
  input  logic [3:0][23:0]  phs_phase,
  input  logic [3:0][3:0]   phs_sample,
  input  logic [3:0]        phs_subst,
  input  logic [3:0]        phs_margin,
  // predictions to the partitions
  output logic              prd_valid,
  output logic [3:0][23:0]  prd_phase,       // [g] = e(4g+p) in cycle p
  output logic [3:0]        prd_sample,
  output logic              prd_restart,
  // fitted vector
  output logic              vec_valid,
  output logic [15:0][23:0] vec_coef,        // held until the next vec_valid
  output logic              vec_first,
  output logic              vec_set,
  output logic [15:0]       vec_subst,
  output logic [15:0]       vec_margin,
  // matrix swap
  input  logic              swap_req,
  output logic              swap_pending,
  output logic              active_set,
  // host access to the matrix memories
  input  logic              host_req,        // held until host_ack
  input  logic              host_wr,
  input  logic              host_active,
  input  logic              host_matrix,
  input  logic [3:0]        host_row,
  input  logic [3:0]        host_col,
  input  logic [17:0]       host_wdata,
  output logic              host_ack,
  output logic              host_err,
  output logic [17:0]       host_rdata,
  // errors
  output logic              err_sample,
  output logic              err_timeout
);

  localparam int WORDS = (256 + MAC_COLUMNS - 1) / MAC_COLUMNS;   // matrix words of W or P
  localparam int FINALIZE_DELAY = 4;                              // steps from a word's issue to its row's end
  localparam int FIT_LAST = WORDS - 1 + FINALIZE_DELAY;           // step that finalizes c(15)
  localparam int PREDICTION_FIRST = FIT_LAST;
  localparam int PREDICTION_LAST = PREDICTION_FIRST + WORDS - 1;
  localparam int PASS_LAST = PREDICTION_LAST + FINALIZE_DELAY;    // step that finalizes e(15)

  logic                         abort;
  logic                         take;
  logic                         swap_waiting;
  logic                         swap_now;
  logic                         restart_next;
  logic                         first_next;
  logic                         pass_first;
  logic                         engine_busy;
  logic [6:0]                   step;
  logic                         prediction_active;
  logic [1:0]                   prediction_count;

  logic                         fit_issue;
  logic                         prediction_issue;
  logic                         engine_read;
  logic [6:0]                   engine_word;
  logic [8:0]                   word_first_product;
  logic                         last_word;
  logic [MAC_COLUMNS-1:0]       row_slots;
  logic [MAC_COLUMNS-1:0]       next_row_slots;
  logic                         row_closes;

  logic                         host_access;
  logic                         host_access_write;
  logic [7:0]                   host_address;
  logic [MAC_COLUMNS-1:0]       host_slot;
  logic                         memory_enable;
  logic                         memory_write;
  logic [7:0]                   memory_address;
  logic [127:0]                 write_data;
  logic [127:0]                 write_mask;
  logic [127:0]                 read_data;

  logic                         access_fit;
  logic                         access_prediction;
  logic [MAC_COLUMNS-1:0]       access_row_slots;
  logic [MAC_COLUMNS-1:0]       access_next_row_slots;
  logic                         access_row_closes;
  logic [MAC_COLUMNS-1:0][17:0] matrix_word;
  logic [MAC_COLUMNS-1:0][25:0] operand;
  logic                         multiply_valid;
  logic                         multiply_prediction;
  logic [MAC_COLUMNS-1:0]       multiply_row_slots;
  logic [MAC_COLUMNS-1:0]       multiply_next_row_slots;
  logic                         multiply_row_closes;

  logic                         sum_valid;
  logic                         sum_prediction;
  logic [30:0]                  row_sum;
  logic                         fit_row;
  logic                         prediction_row;
  logic                         row_overflow;
  logic [23:0]                  coefficient;
  logic [25:0]                  extrapolation;
  logic                         vector_done;

  logic [15:0]                  phase_write;
  logic                         sample_ready;
  logic [15:0]                  substituted;
  logic [15:0]                  margin_flagged;
  logic [15:0][23:0]            phase_bank;         // u of the sample, then its predictions e
  logic [15:0][23:0]            phase_bank_next;
  logic [15:0][25:0]            extrapolation_bank; // q
  logic [15:0][23:0]            coefficient_bank;   // c(n-1), shifted out while c(n) shifts in

  assign abort = acq_flush || acq_start;

  // PHASE COLLECTION

  r11_fcp_fit_collect u_collect (
    .clk             (clk),
    .rst_n           (rst_n),
    .acq_active      (acq_active),
    .acq_start       (acq_start),
    .abort           (abort),
    .engine_busy     (engine_busy),
    .take            (take),
    .phs_valid       (phs_valid),
    .phs_sample      (phs_sample),
    .phs_subst       (phs_subst),
    .phs_margin      (phs_margin),
    .phase_write     (phase_write),
    .sample_ready    (sample_ready),
    .sample_expected (prd_sample),
    .substituted     (substituted),
    .margin_flagged  (margin_flagged),
    .err_sample      (err_sample),
    .err_timeout     (err_timeout)
  );

  // SWAP AND START

  // A swap and a start never share a cycle, so that a pass sees one set.
  assign swap_waiting = swap_req || swap_pending;
  assign swap_now = swap_waiting && !engine_busy;
  assign take = sample_ready && !engine_busy && !prediction_active && !swap_waiting && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      swap_pending <= 1'b0;
      restart_next <= 1'b0;
      first_next <= 1'b0;
      prd_restart <= 1'b0;
      pass_first <= 1'b0;
    end else begin
      if (swap_now) begin
        active_set <= !active_set;
      end
      swap_pending <= swap_waiting && engine_busy;

      if (acq_start || swap_now) begin
        restart_next <= 1'b1;
      end else if (take) begin
        restart_next <= 1'b0;
      end

      if (acq_start) begin
        first_next <= 1'b1;
      end else if (take) begin
        first_next <= 1'b0;
      end

      if (take) begin
        prd_restart <= restart_next;
        pass_first <= first_next;
      end
    end
  end

  // SCHEDULE

  // Step 0 issues W word 0. P word 0 is issued in the step that shifts q(15)
  // into its bank, so that its operands are taken one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      step <= '0;
      prediction_active <= 1'b0;
      prediction_count <= '0;
    end else begin
      if (abort) begin
        engine_busy <= 1'b0;
      end else if (take) begin
        engine_busy <= 1'b1;
      end else if (step == 7'(PASS_LAST)) begin
        engine_busy <= 1'b0;
      end

      if (take) begin
        step <= '0;
      end else if (engine_busy) begin
        step <= step + 7'd1;
      end

      if (abort) begin
        prediction_active <= 1'b0;
      end else if (engine_busy && step == 7'(PASS_LAST)) begin
        prediction_active <= 1'b1;
      end else if (prediction_count == 2'd3) begin
        prediction_active <= 1'b0;
      end

      if (prediction_active) begin
        prediction_count <= prediction_count + 2'd1;
      end else begin
        prediction_count <= '0;
      end
    end
  end

  // WORD ISSUE

  assign fit_issue = engine_busy && step < 7'(WORDS);
  assign prediction_issue = engine_busy && step >= 7'(PREDICTION_FIRST) && step <= 7'(PREDICTION_LAST);
  assign engine_read = fit_issue || prediction_issue;
  assign engine_word = fit_issue ? step : step - 7'(PREDICTION_FIRST - WORDS);

  // Slots up to the next multiple of 16 belong to the word's first row. The
  // slots past product 255 in the last word are padding.
  assign last_word = word_first_product > 9'(256 - MAC_COLUMNS);
  assign row_closes = 5'(word_first_product[3:0]) + 5'(MAC_COLUMNS) >= 5'd16;

  always_comb begin
    for (int slot = 0; slot < MAC_COLUMNS; slot++) begin
      row_slots[slot] = 5'(word_first_product[3:0]) + 5'(slot) < 5'd16;
      next_row_slots[slot] = !row_slots[slot] && !last_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first_product <= '0;
    end else if (abort || (engine_read && last_word)) begin
      word_first_product <= '0;
    end else if (engine_read) begin
      word_first_product <= word_first_product + 9'(MAC_COLUMNS);
    end
  end

  // MATRIX MEMORIES

  r11_fcp_fit_host #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_host (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_req       (host_req),
    .host_wr        (host_wr),
    .host_active    (host_active),
    .host_matrix    (host_matrix),
    .host_row       (host_row),
    .host_col       (host_col),
    .engine_read    (engine_read),
    .swap_waiting   (swap_waiting),
    .active_set     (active_set),
    .matrix_word    (matrix_word),
    .access         (host_access),
    .access_write   (host_access_write),
    .access_address (host_address),
    .access_slot    (host_slot),
    .host_ack       (host_ack),
    .host_err       (host_err),
    .host_rdata     (host_rdata)
  );

  // The engine goes first. A host write carries its coefficient in every
  // slot and masks all but one.
  assign memory_enable = engine_read || host_access;
  assign memory_write = host_access && host_access_write;
  assign memory_address = engine_read ? {active_set, engine_word} : host_address;

  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int slot = 0; slot < MAC_COLUMNS; slot++) begin
      write_data[18 * slot +: 18] = host_wdata;
      write_mask[18 * slot +: 18] = {18{host_slot[slot]}};
    end
  end

  r11_fcp_sram_1p_256x64 u_matrix0 (
    .clk     (clk),
    .en      (memory_enable),
    .wr      (memory_write),
    .addr    (memory_address),
    .wr_data (write_data[63:0]),
    .wr_mask (write_mask[63:0]),
    .rd_data (read_data[63:0])
  );

  r11_fcp_sram_1p_256x64 u_matrix1 (
    .clk     (clk),
    .en      (memory_enable),
    .wr      (memory_write),
    .addr    (memory_address),
    .wr_data (write_data[127:64]),
    .wr_mask (write_mask[127:64]),
    .rd_data (read_data[127:64])
  );

  // OPERAND STAGE

  // The read data goes straight into matrix_word. The operand banks rotate by
  // one word per access, so that column s always takes entry s.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_fit <= 1'b0;
      access_prediction <= 1'b0;
      access_row_slots <= '0;
      access_next_row_slots <= '0;
      access_row_closes <= 1'b0;
      matrix_word <= '0;
      operand <= '0;
      multiply_valid <= 1'b0;
      multiply_prediction <= 1'b0;
      multiply_row_slots <= '0;
      multiply_next_row_slots <= '0;
      multiply_row_closes <= 1'b0;
    end else begin
      access_fit <= fit_issue && !abort;
      access_prediction <= prediction_issue && !abort;
      access_row_slots <= row_slots;
      access_next_row_slots <= next_row_slots;
      access_row_closes <= row_closes;

      matrix_word <= read_data[18 * MAC_COLUMNS - 1:0];
      for (int column = 0; column < MAC_COLUMNS; column++) begin
        if (access_prediction) begin
          operand[column] <= extrapolation_bank[column];
        end else begin
          operand[column] <= 26'(signed'(phase_bank[column]));
        end
      end
      multiply_valid <= (access_fit || access_prediction) && !abort;
      multiply_prediction <= access_prediction;
      multiply_row_slots <= access_row_slots;
      multiply_next_row_slots <= access_next_row_slots;
      multiply_row_closes <= access_row_closes;
    end
  end

  // PRODUCTS AND ROW SUMS

  r11_fcp_fit_mac #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_mac (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .word_valid      (multiply_valid),
    .word_prediction (multiply_prediction),
    .row_slots       (multiply_row_slots),
    .next_row_slots  (multiply_next_row_slots),
    .row_closes      (multiply_row_closes),
    .coefficient     (matrix_word),
    .operand         (operand),
    .sum_valid       (sum_valid),
    .sum_prediction  (sum_prediction),
    .row_sum         (row_sum)
  );

  // FINALIZATION

  // Rows finish in order, so the banks shift. After 16 rows, entry i holds row i.
  assign fit_row = sum_valid && !sum_prediction;
  assign prediction_row = sum_valid && sum_prediction;
  assign row_overflow = row_sum[30:23] != {8{row_sum[23]}};
  assign coefficient = row_overflow ? {row_sum[30], {23{!row_sum[30]}}} : row_sum[23:0];

  always_comb begin
    if (prd_restart) begin
      extrapolation = 26'(signed'(coefficient));
    end else begin
      extrapolation = 26'(signed'({coefficient, 1'b0})) - 26'(signed'(coefficient_bank[0]));
    end
  end

  // BANKS

  always_comb begin
    phase_bank_next = phase_bank;
    if (access_fit) begin
      phase_bank_next = {phase_bank[MAC_COLUMNS-1:0], phase_bank[15:MAC_COLUMNS]};
    end
    if (prediction_row) begin
      phase_bank_next = {row_sum[23:0], phase_bank[15:1]};
    end
    for (int probe = 0; probe < 16; probe++) begin
      if (phase_write[probe]) begin
        phase_bank_next[probe] = phs_phase[probe / 4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_bank <= '0;
      extrapolation_bank <= '0;
      coefficient_bank <= '0;
    end else begin
      phase_bank <= phase_bank_next;
      if (fit_row) begin
        extrapolation_bank <= {extrapolation, extrapolation_bank[15:1]};
        coefficient_bank <= {coefficient, coefficient_bank[15:1]};
      end else if (access_prediction) begin
        extrapolation_bank <= {extrapolation_bank[MAC_COLUMNS-1:0], extrapolation_bank[15:MAC_COLUMNS]};
      end
    end
  end

  // OUTPUTS

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      prd_phase[group] = phase_bank[4 * group + 32'(prediction_count)];
    end
  end

  assign prd_valid = prediction_active;
  assign vector_done = engine_busy && step == 7'(FIT_LAST) && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      vec_coef <= '0;
      vec_first <= 1'b0;
      vec_set <= 1'b0;
      vec_subst <= '0;
      vec_margin <= '0;
    end else begin
      vec_valid <= vector_done;
      if (vector_done) begin
        vec_coef <= {coefficient, coefficient_bank[15:1]};
        vec_first <= pass_first;
        vec_set <= active_set;
        vec_subst <= substituted;
        vec_margin <= margin_flagged;
      end
    end
  end

endmodule

// rtl/top/fcp_control.sv
// Acquisition control: start, stop, swap and acquisition breaks.
module r11_fcp_control (
  input  logic       clk,
  input  logic       rst_n,

  // CTRL writes
  input  logic       ctrl_write,
  input  logic       ctrl_start,
  input  logic       ctrl_stop,
  input  logic       ctrl_swap,

  // events
  input  logic       vec_valid,
  input  logic [3:0] partition_break,
  input  logic [7:0] partition_cause,   // two bits a partition
  input  logic       fit_err_sample,
  input  logic       fit_err_timeout,
  input  logic       valid_mismatch,
  input  logic       adc_reset,         // seen by the top, armed or running

  // state and commands
  output logic       armed,
  output logic       running,
  output logic       acquiring,          // armed or running, from its own flop
  output logic       cfg_break,
  output logic       acq_start,
  output logic       acq_flush,
  output logic       swap_req,
  output logic [5:0] break_causes        // BREAK bits to set in this cycle
);

  localparam int OVERFLOW        = 0;
  localparam int ADC_RESET       = 1;
  localparam int SAMPLE_MISMATCH = 2;
  localparam int VALID_MISMATCH  = 3;
  localparam int TIMEOUT         = 4;
  localparam int OVERRUN         = 5;

  logic [5:0] causes;
  logic       fit_sample_late;
  logic       fit_timeout_late;
  logic       start_pending;
  logic       flush;
  logic       stop_now;
  logic       end_now;
  logic       arm_now;

  // cause decode
  always_comb begin
    causes = '0;
    for (int g = 0; g < 4; g++) begin
      if (partition_break[g]) begin
        case (partition_cause[2*g +: 2])
          2'd0:    causes[OVERFLOW]        = 1'b1;
          2'd1:    causes[ADC_RESET]       = 1'b1;
          2'd2:    causes[OVERRUN]         = 1'b1;
          default: causes[SAMPLE_MISMATCH] = 1'b1;
        endcase
      end
    end
    if (fit_sample_late) begin
      causes[SAMPLE_MISMATCH] = 1'b1;
    end
    if (fit_timeout_late) begin
      causes[TIMEOUT] = 1'b1;
    end
    if (valid_mismatch) begin
      causes[VALID_MISMATCH] = 1'b1;
    end
    if (adc_reset) begin
      causes[ADC_RESET] = 1'b1;
    end
  end

  // The fit errors take one flop, as the partition causes do at the
  // boundary, so that causes raised in one cycle are recorded together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_sample_late  <= 1'b0;
      fit_timeout_late <= 1'b0;
    end else begin
      fit_sample_late  <= fit_err_sample;
      fit_timeout_late <= fit_err_timeout;
    end
  end

  assign break_causes = acquiring ? causes : '0;

  // A START acts one cycle after its write, so that a STOP in the same
  // write has already ended the acquisition.
  assign stop_now = ctrl_write & ctrl_stop & acquiring;
  assign end_now  = stop_now | (|break_causes);
  assign arm_now  = start_pending & ~acquiring;

  assign cfg_break = flush;
  assign acq_flush = flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      swap_req      <= 1'b0;
      flush         <= 1'b0;
      acq_start     <= 1'b0;
      armed         <= 1'b0;
      running       <= 1'b0;
      acquiring     <= 1'b0;
    end else begin
      start_pending <= ctrl_write & ctrl_start;
      swap_req      <= ctrl_write & ctrl_swap;
      flush         <= end_now;
      acq_start     <= arm_now;
      if (end_now) begin
        armed     <= 1'b0;
        running   <= 1'b0;
        acquiring <= 1'b0;
      end else if (arm_now) begin
        armed     <= 1'b1;
        acquiring <= 1'b1;
      end else if (armed && vec_valid) begin
        armed   <= 1'b0;
        running <= 1'b1;
      end
    end
  end

endmodule

// rtl/top/fcp_apb_bridge.sv
// APB3 slave with a four-phase request and acknowledge into the core clock.
module r11_fcp_apb_bridge (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_pin_n,   // core reset pin, before its synchronizer

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  output logic        access_request,  // an access waits for its executor
  output logic        access_live,     // the APB side still asks for it
  output logic [11:0] access_address,  // word address
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_abandon,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    BUS_WAIT_IDLE,
    BUS_IDLE,
    BUS_REQUEST
  } bus_state_t;

  bus_state_t  bus_state;
  logic        request;
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        acknowledge_apb;
  logic        core_running_apb;
  logic        request_core;
  logic        request_fell;
  logic        bus_access;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  // APB SIDE

  // Both synchronizers leave reset showing a busy, running core, so that
  // the first request waits until the real acknowledge level is seen low.
  // The core reset is taken from its pin: two clk_apb edges outlast the two
  // clk_core edges of its own synchronizer, so an access that starts after
  // the release is served.
  r11_fcp_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  r11_fcp_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (rst_core_pin_n),
    .q     (core_running_apb)
  );

  assign bus_access = apb_psel & apb_penable & ~apb_pready;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      bus_state       <= BUS_WAIT_IDLE;
      request         <= 1'b0;
      held_address    <= '0;
      held_write      <= 1'b0;
      held_write_data <= '0;
      apb_prdata      <= '0;
      apb_pready      <= 1'b0;
      apb_pslverr     <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (bus_state)
        BUS_WAIT_IDLE: begin
          if (!acknowledge_apb) begin
            bus_state <= BUS_IDLE;
          end
        end
        BUS_IDLE: begin
          if (bus_access) begin
            if (!core_running_apb) begin
              apb_prdata  <= '0;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              request         <= 1'b1;
              held_address    <= apb_paddr[13:2];
              held_write      <= apb_pwrite;
              held_write_data <= apb_pwdata;
              bus_state       <= BUS_REQUEST;
            end
          end
        end
        default: begin
          if (!core_running_apb) begin
            request     <= 1'b0;
            apb_prdata  <= '0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            bus_state   <= BUS_WAIT_IDLE;
          end else if (acknowledge_apb) begin
            request     <= 1'b0;
            apb_prdata  <= response_data;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            bus_state   <= BUS_WAIT_IDLE;
          end
        end
      endcase
    end
  end

  // CORE SIDE

  r11_fcp_sync2 u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_core)
  );

  // Once the request has fallen under an access, a new request from a
  // reset APB side must not revive it.
  assign access_live = request_core & ~request_fell;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_request    <= 1'b0;
      request_fell      <= 1'b0;
      access_address    <= '0;
      access_write      <= 1'b0;
      access_write_data <= '0;
      acknowledge       <= 1'b0;
      response_data     <= '0;
      response_error    <= 1'b0;
    end else begin
      if (!access_request && !acknowledge && request_core) begin
        access_request    <= 1'b1;
        access_address    <= held_address;
        access_write      <= held_write;
        access_write_data <= held_write_data;
      end
      if (access_done || access_abandon) begin
        access_request <= 1'b0;
        request_fell   <= 1'b0;
      end else if (access_request && !request_core) begin
        request_fell <= 1'b1;
      end
      if (access_done) begin
        acknowledge    <= 1'b1;
        response_data  <= access_read_data;
        response_error <= access_error;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule

// rtl/top/fcp_regs.sv
// Host registers and the core side of every host access.
module r11_fcp_regs #(
  parameter int MAC_COLUMNS = 6
) (
  input  logic              clk,
  input  logic              rst_n,

  // access from the host bridge
  input  logic              access_request,
  input  logic              access_live,
  input  logic [11:0]       access_address,
  input  logic              access_write,
  input  logic [31:0]       access_write_data,
  output logic              access_done,
  output logic              access_abandon,
  output logic [31:0]       access_read_data,
  output logic              access_error,

  // acquisition control
  output logic              ctrl_write,
  output logic [2:0]        ctrl_bits,        // START, STOP, SWAP
  input  logic              armed,
  input  logic              running,
  input  logic              acq_start,
  input  logic [5:0]        break_causes,
  input  logic              swap_pending,
  input  logic              active_set,

  // vectors, stream and ADC side
  input  logic              vec_valid,
  input  logic [15:0]       vec_subst,
  input  logic [15:0]       vec_margin,
  input  logic [6:0]        drop_count,       // vectors dropped in this cycle
  input  logic [31:0]       start_word,
  input  logic [31:0]       loop_max,

  // matrix port of the fit engine
  output logic              host_req,
  output logic              host_wr,
  output logic              host_active,
  output logic              host_matrix,
  output logic [3:0]        host_row,
  output logic [3:0]        host_col,
  output logic [17:0]       host_wdata,
  input  logic              host_ack,
  input  logic              host_err,
  input  logic [17:0]       host_rdata,

  // history port
  output logic              history_request,
  input  logic              history_grant,
  input  logic              history_ready,
  input  logic [127:0]      history_word,

  // partition configuration
  output logic [3:0]        cfg_valid,
  output logic [2:0]        cfg_addr,
  output logic [31:0]       cfg_data
);

  // register word offsets
  localparam logic [4:0] ID           = 5'd0;
  localparam logic [4:0] CTRL         = 5'd1;
  localparam logic [4:0] STATUS       = 5'd2;
  localparam logic [4:0] BREAK        = 5'd3;
  localparam logic [4:0] DROPS        = 5'd4;
  localparam logic [4:0] SUBST_NOW    = 5'd5;
  localparam logic [4:0] SUBST_SEEN   = 5'd6;
  localparam logic [4:0] MARGIN_SEEN  = 5'd7;
  localparam logic [4:0] THRESHOLD    = 5'd8;
  localparam logic [4:0] MARGIN_LIMIT = 5'd9;
  localparam logic [4:0] VECTORS      = 5'd10;
  localparam logic [4:0] START_WORD   = 5'd11;
  localparam logic [4:0] LOOP_MAX     = 5'd12;

  localparam logic [23:0] ID_CODE  = 24'h464350;
  localparam logic [3:0]  REVISION = 4'd1;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_MATRIX,
    ACCESS_HISTORY,
    ACCESS_HISTORY_DATA
  } access_state_t;

  access_state_t    access_state;
  logic [4:0]       offset;
  logic             in_registers;
  logic             in_matrix;
  logic             in_history;
  logic             register_defined;
  logic             fresh;
  logic             register_write;
  logic [31:0]      register_value;
  logic [31:0]      history_value;

  logic [15:0][31:0] frequency;
  logic [15:0]      threshold;
  logic [15:0]      margin_limit;
  logic [5:0]       break_flags;
  logic [15:0]      drops;
  logic [16:0]      drops_sum;
  logic [15:0]      subst_now;
  logic [15:0]      subst_seen;
  logic [15:0]      margin_seen;
  logic [31:0]      vectors;

  // ADDRESS DECODE

  assign offset       = access_address[4:0];
  assign in_registers = access_address[11:10] == 2'b00;
  assign in_matrix    = access_address[11:10] == 2'b01;
  assign in_history   = access_address[11:10] == 2'b10;

  assign register_defined = in_registers
                          & (access_address[9:5] == 5'd0)
                          & (offset[4] | (offset <= LOOP_MAX));

  assign fresh          = access_request & (access_state == ACCESS_IDLE);
  assign register_write = fresh & access_live & access_write & register_defined;

  // ACCESS SEQUENCE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (fresh && access_live) begin
            if (in_matrix) begin
              access_state <= ACCESS_MATRIX;
            end else if (in_history && !access_write) begin
              access_state <= ACCESS_HISTORY;
            end
          end
        end
        ACCESS_MATRIX: begin
          if (host_ack) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_HISTORY: begin
          if (history_grant) begin
            access_state <= ACCESS_HISTORY_DATA;
          end else if (!access_live) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (history_ready) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign host_req        = access_state == ACCESS_MATRIX;
  assign history_request = access_state == ACCESS_HISTORY;

  assign host_wr     = access_write;
  assign host_active = access_address[9];
  assign host_matrix = access_address[8];
  assign host_row    = access_address[7:4];
  assign host_col    = access_address[3:0];
  assign host_wdata  = access_write_data[17:0];

  assign history_value = history_word[32*access_address[1:0] +: 32];

  // An access whose request has fallen is dropped where it waits. One
  // already handed to the fit engine or the SRAM runs to its end unseen.
  always_comb begin
    access_done      = 1'b0;
    access_abandon   = 1'b0;
    access_read_data = '0;
    access_error     = 1'b0;
    case (access_state)
      ACCESS_IDLE: begin
        if (fresh) begin
          if (!access_live) begin
            access_abandon = 1'b1;
          end else if (!in_matrix && !(in_history && !access_write)) begin
            access_done  = 1'b1;
            access_error = ~register_defined & ~in_history;
            if (register_defined && !access_write) begin
              access_read_data = register_value;
            end
          end
        end
      end
      ACCESS_MATRIX: begin
        if (host_ack) begin
          access_done    = access_live;
          access_abandon = ~access_live;
          access_error   = host_err;
          if (!access_write && !host_err) begin
            access_read_data = {{14{host_rdata[17]}}, host_rdata};
          end
        end
      end
      ACCESS_HISTORY: begin
        access_abandon = ~history_grant & ~access_live;
      end
      default: begin
        if (history_ready) begin
          access_done      = access_live;
          access_abandon   = ~access_live;
          access_read_data = history_value;
        end
      end
    endcase
  end

  // READ VALUES

  always_comb begin
    register_value = '0;
    if (offset[4]) begin
      register_value = frequency[offset[3:0]];
    end else begin
      case (offset)
        ID:           register_value = {ID_CODE, 4'(MAC_COLUMNS), REVISION};
        STATUS:       register_value = {26'd0, drops != 16'd0, break_flags != 6'd0,
                                        swap_pending, active_set, armed, running};
        BREAK:        register_value = {26'd0, break_flags};
        DROPS:        register_value = {16'd0, drops};
        SUBST_NOW:    register_value = {16'd0, subst_now};
        SUBST_SEEN:   register_value = {16'd0, subst_seen};
        MARGIN_SEEN:  register_value = {16'd0, margin_seen};
        THRESHOLD:    register_value = {16'd0, threshold};
        MARGIN_LIMIT: register_value = {16'd0, margin_limit};
        VECTORS:      register_value = vectors;
        START_WORD:   register_value = start_word;
        LOOP_MAX:     register_value = loop_max;
        default:      register_value = '0;
      endcase
    end
  end

  // CONTROL

  assign ctrl_write = register_write & (offset == CTRL);
  assign ctrl_bits  = access_write_data[2:0];

  // REGISTERS

  assign drops_sum = {1'b0, drops} + {10'd0, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency    <= '0;
      threshold    <= '0;
      margin_limit <= '0;
      break_flags  <= '0;
      drops        <= '0;
      subst_now    <= '0;
      subst_seen   <= '0;
      margin_seen  <= '0;
      vectors      <= '0;
    end else begin
      if (register_write && offset[4]) begin
        frequency[offset[3:0]] <= access_write_data;
      end
      if (register_write && offset == THRESHOLD) begin
        threshold <= access_write_data[15:0];
      end
      if (register_write && offset == MARGIN_LIMIT) begin
        margin_limit <= access_write_data[15:0];
      end

      // sticky bits: a new event wins over the clear
      if (register_write && offset == BREAK) begin
        break_flags <= (break_flags & ~access_write_data[5:0]) | break_causes;
      end else begin
        break_flags <= break_flags | break_causes;
      end
      if (register_write && offset == SUBST_SEEN) begin
        subst_seen <= (subst_seen & ~access_write_data[15:0]) | (vec_valid ? vec_subst : 16'd0);
      end else if (vec_valid) begin
        subst_seen <= subst_seen | vec_subst;
      end
      if (register_write && offset == MARGIN_SEEN) begin
        margin_seen <= (margin_seen & ~access_write_data[15:0]) | (vec_valid ? vec_margin : 16'd0);
      end else if (vec_valid) begin
        margin_seen <= margin_seen | vec_margin;
      end

      // drop count saturates
      if (register_write && offset == DROPS) begin
        drops <= {9'd0, drop_count};
      end else if (drops_sum[16]) begin
        drops <= 16'hFFFF;
      end else begin
        drops <= drops_sum[15:0];
      end

      if (vec_valid) begin
        subst_now <= vec_subst;
      end
      if (acq_start) begin
        vectors <= '0;
      end else if (vec_valid) begin
        vectors <= vectors + 32'd1;
      end
    end
  end

  // PARTITION CONFIGURATION

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end else begin
      cfg_valid <= '0;
      if (register_write) begin
        if (offset[4]) begin
          cfg_valid[offset[3:2]] <= 1'b1;
          cfg_addr               <= {1'b0, offset[1:0]};
          cfg_data               <= access_write_data;
        end else if (offset == THRESHOLD) begin
          cfg_valid <= 4'hF;
          cfg_addr  <= 3'd4;
          cfg_data  <= {16'd0, access_write_data[15:0]};
        end else if (offset == MARGIN_LIMIT) begin
          cfg_valid <= 4'hF;
          cfg_addr  <= 3'd5;
          cfg_data  <= {16'd0, access_write_data[15:0]};
        end else if (offset == LOOP_MAX) begin
          cfg_valid <= 4'hF;
          cfg_addr  <= 3'd6;
        end
      end
    end
  end

endmodule

// rtl/top/fcp_history.sv
// Vector history in two SRAMs, which also queues the output stream.
module r11_fcp_history (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_rst_n,        // synchronized link reset, seen as data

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
      write_slot <= '0;
      next_slot  <= '0;
      tag_first  <= 1'b0;
      tag_set    <= 1'b0;
      tag_subst  <= 1'b0;
    end else begin
      if (vec_valid) begin
        write_busy <= 1'b1;
        write_word <= '0;
        write_slot <= vector_slot;
        next_slot  <= vector_slot + 6'd1;
        tag_first  <= vec_first;
        tag_set    <= vec_set;
        tag_subst  <= vec_subst_any;
      end else if (write_busy) begin
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3) begin
          write_busy <= 1'b0;
        end
      end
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
      history_word  <= '0;
    end else begin
      landing_host  <= history_grant;
      history_ready <= landing_host;
      if (landing_host) begin
        history_word <= sram_read_data;
      end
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

  r11_fcp_sram_1p_256x64 u_sram_low (
    .clk     (clk),
    .en      (sram_enable),
    .wr      (sram_write),
    .addr    (sram_address),
    .wr_data (sram_data[63:0]),
    .wr_mask (sram_mask[63:0]),
    .rd_data (sram_read_data[63:0])
  );

  r11_fcp_sram_1p_256x64 u_sram_high (
    .clk     (clk),
    .en      (sram_enable),
    .wr      (sram_write),
    .addr    (sram_address),
    .wr_data (sram_data[127:64]),
    .wr_mask (sram_mask[127:64]),
    .rd_data (sram_read_data[127:64])
  );

endmodule

// rtl/top/fcp_stream_out.sv
// Send buffer and the coefficient stream output register.
module r11_fcp_stream_out (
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

// rtl/top/fcp_top.sv
// Top level of Dongola-FCP, the field-camera probe processor.
module r11_fcp_top #(
  parameter int MAC_COLUMNS = 5
) (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        clk_adc,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_adc_n,
  input  logic        rst_apb_n,
  input  logic [63:0] adc0_data,
  input  logic [63:0] adc1_data,
  input  logic [63:0] adc2_data,
  input  logic [63:0] adc3_data,
  input  logic        adc0_valid,
  input  logic        adc1_valid,
  input  logic        adc2_valid,
  input  logic        adc3_valid,
  output logic [31:0] coef_data,
  output logic        coef_valid,
  input  logic        coef_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // resets
  logic              core_reset_n;
  logic              link_reset_n;
  logic              adc_reset_n;
  logic              apb_reset_n;
  logic [3:0]        probe_core_reset_n;
  logic [3:0]        probe_adc_reset_n;

  // ADC groups
  logic [3:0][63:0]  adc_pin_data;
  logic [3:0]        adc_pin_valid;
  logic [3:0][63:0]  rank_data;
  logic [3:0]        rank_valid;
  logic              adc_start;

  // partition boundary
  logic [3:0]        probe_phs_valid;
  logic [3:0][23:0]  probe_phs_phase;
  logic [3:0][3:0]   probe_phs_sample;
  logic [3:0]        probe_phs_subst;
  logic [3:0]        probe_phs_margin;
  logic [3:0]        probe_sts_break;
  logic [3:0][1:0]   probe_sts_cause;
  logic [3:0][7:0]   probe_sts_loop_max;
  logic [3:0]        phs_valid;
  logic [3:0][23:0]  phs_phase;
  logic [3:0][3:0]   phs_sample;
  logic [3:0]        phs_subst;
  logic [3:0]        phs_margin;
  logic [3:0]        sts_break;
  logic [3:0][1:0]   sts_cause;
  logic [3:0][7:0]   sts_loop_max;
  logic [3:0]        prd_valid;
  logic [3:0][23:0]  prd_phase;
  logic [3:0][3:0]   prd_sample;
  logic [3:0]        prd_restart;
  logic [3:0]        cfg_valid;
  logic [2:0]        cfg_addr;
  logic [31:0]       cfg_data;

  // fit engine
  logic              fit_prd_valid;
  logic [3:0][23:0]  fit_prd_phase;
  logic [3:0]        fit_prd_sample;
  logic              fit_prd_restart;
  logic              vec_valid;
  logic [15:0][23:0] vec_coef;
  logic              vec_first;
  logic              vec_set;
  logic [15:0]       vec_subst;
  logic [15:0]       vec_margin;
  logic              swap_pending;
  logic              active_set;
  logic              host_req;
  logic              host_wr;
  logic              host_active;
  logic              host_matrix;
  logic [3:0]        host_row;
  logic [3:0]        host_col;
  logic [17:0]       host_wdata;
  logic              host_ack;
  logic              host_err;
  logic [17:0]       host_rdata;
  logic              err_sample;
  logic              err_timeout;

  // control
  logic              ctrl_write;
  logic [2:0]        ctrl_bits;
  logic              armed;
  logic              partition_arm;
  logic              running;
  logic              acquiring;
  logic              cfg_break;
  logic              acq_start;
  logic              acq_flush;
  logic              swap_req;
  logic [5:0]        break_causes;
  logic              valid_mismatch;
  logic              adc_reset;
  logic [31:0]       start_word;

  // host access
  logic              access_request;
  logic              access_live;
  logic [11:0]       access_address;
  logic              access_write;
  logic [31:0]       access_write_data;
  logic              access_done;
  logic              access_abandon;
  logic [31:0]       access_read_data;
  logic              access_error;

  // history and stream
  logic              history_request;
  logic              history_grant;
  logic              history_ready;
  logic [127:0]      history_word;
  logic [6:0]        drop_count;
  logic [3:0]        buffer_load;
  logic [127:0]      buffer_data;
  logic              send_offer;
  logic              send_done;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // RESET SYNCHRONIZERS

  // core and link exchange signals directly, so both edges are synchronized
  r11_fcp_reset_sync_both u_reset_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  r11_fcp_reset_sync_both u_reset_link (
    .clk       (clk_link),
    .rst_pin_n (rst_link_n),
    .test_mode (test_mode),
    .rst_n     (link_reset_n)
  );

  r11_fcp_reset_sync u_reset_adc (
    .clk       (clk_adc),
    .rst_pin_n (rst_adc_n),
    .test_mode (test_mode),
    .rst_n     (adc_reset_n)
  );

  r11_fcp_reset_sync u_reset_apb (
    .clk       (clk_apb),
    .rst_pin_n (rst_apb_n),
    .test_mode (test_mode),
    .rst_n     (apb_reset_n)
  );

  // ADC CAPTURE AND START MARKER

  assign adc_pin_data  = {adc3_data, adc2_data, adc1_data, adc0_data};
  assign adc_pin_valid = {adc3_valid, adc2_valid, adc1_valid, adc0_valid};

  for (genvar g = 0; g < 4; g++) begin : g_group
    // Each partition gets its resets from flops placed beside it, so that
    // the long wire from the centre is a one-cycle path to one flop and not
    // part of the partition's own reset tree.
    r11_fcp_reset_pipe u_reset_core_probe (
      .clk       (clk_core),
      .rst_in_n  (core_reset_n),
      .test_mode (test_mode),
      .rst_n     (probe_core_reset_n[g])
    );

    r11_fcp_reset_sync u_reset_adc_probe (
      .clk       (clk_adc),
      .rst_pin_n (rst_adc_n),
      .test_mode (test_mode),
      .rst_n     (probe_adc_reset_n[g])
    );

    r11_fcp_adc_rank u_rank (
      .clk_adc    (clk_adc),
      .rst_adc_n  (adc_reset_n),
      .pin_data   (adc_pin_data[g]),
      .pin_valid  (adc_pin_valid[g]),
      .word_data  (rank_data[g]),
      .word_valid (rank_valid[g])
    );

    r11_fcp_probe_port u_port (
      .clk                (clk_core),
      .rst_n              (core_reset_n),
      .probe_phs_valid    (probe_phs_valid[g]),
      .probe_phs_phase    (probe_phs_phase[g]),
      .probe_phs_sample   (probe_phs_sample[g]),
      .probe_phs_subst    (probe_phs_subst[g]),
      .probe_phs_margin   (probe_phs_margin[g]),
      .probe_sts_break    (probe_sts_break[g]),
      .probe_sts_cause    (probe_sts_cause[g]),
      .probe_sts_loop_max (probe_sts_loop_max[g]),
      .phs_valid          (phs_valid[g]),
      .phs_phase          (phs_phase[g]),
      .phs_sample         (phs_sample[g]),
      .phs_subst          (phs_subst[g]),
      .phs_margin         (phs_margin[g]),
      .sts_break          (sts_break[g]),
      .sts_cause          (sts_cause[g]),
      .sts_loop_max       (sts_loop_max[g]),
      .fit_prd_valid      (fit_prd_valid),
      .fit_prd_phase      (fit_prd_phase[g]),
      .fit_prd_sample     (fit_prd_sample),
      .fit_prd_restart    (fit_prd_restart),
      .prd_valid          (prd_valid[g]),
      .prd_phase          (prd_phase[g]),
      .prd_sample         (prd_sample[g]),
      .prd_restart        (prd_restart[g])
    );
  end

  r11_fcp_start_marker u_marker (
    .clk_adc        (clk_adc),
    .rst_adc_n      (adc_reset_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .word_valid     (rank_valid),
    .adc_start      (adc_start),
    .armed          (armed),
    .acquiring      (acquiring),
    .partition_arm  (partition_arm),
    .valid_mismatch (valid_mismatch),
    .adc_reset      (adc_reset),
    .start_word     (start_word)
  );

  // PARTITIONS

  r11_fcp_probe u_probe0 (
    .clk_core     (clk_core),
    .clk_adc      (clk_adc),
    .rst_core_n   (probe_core_reset_n[0]),
    .rst_adc_n    (probe_adc_reset_n[0]),
    .adc_data     (rank_data[0]),
    .adc_valid    (rank_valid[0]),
    .adc_start    (adc_start),
    .phs_valid    (probe_phs_valid[0]),
    .phs_phase    (probe_phs_phase[0]),
    .phs_sample   (probe_phs_sample[0]),
    .phs_subst    (probe_phs_subst[0]),
    .phs_margin   (probe_phs_margin[0]),
    .prd_valid    (prd_valid[0]),
    .prd_phase    (prd_phase[0]),
    .prd_sample   (prd_sample[0]),
    .prd_restart  (prd_restart[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_arm      (partition_arm),
    .cfg_break    (cfg_break),
    .sts_running  (),
    .sts_break    (probe_sts_break[0]),
    .sts_cause    (probe_sts_cause[0]),
    .sts_loop_max (probe_sts_loop_max[0]),
    .scan_in      (8'd0),
    .scan_out     (),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  r11_fcp_probe u_probe1 (
    .clk_core     (clk_core),
    .clk_adc      (clk_adc),
    .rst_core_n   (probe_core_reset_n[1]),
    .rst_adc_n    (probe_adc_reset_n[1]),
    .adc_data     (rank_data[1]),
    .adc_valid    (rank_valid[1]),
    .adc_start    (adc_start),
    .phs_valid    (probe_phs_valid[1]),
    .phs_phase    (probe_phs_phase[1]),
    .phs_sample   (probe_phs_sample[1]),
    .phs_subst    (probe_phs_subst[1]),
    .phs_margin   (probe_phs_margin[1]),
    .prd_valid    (prd_valid[1]),
    .prd_phase    (prd_phase[1]),
    .prd_sample   (prd_sample[1]),
    .prd_restart  (prd_restart[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_arm      (partition_arm),
    .cfg_break    (cfg_break),
    .sts_running  (),
    .sts_break    (probe_sts_break[1]),
    .sts_cause    (probe_sts_cause[1]),
    .sts_loop_max (probe_sts_loop_max[1]),
    .scan_in      (8'd0),
    .scan_out     (),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  r11_fcp_probe u_probe2 (
    .clk_core     (clk_core),
    .clk_adc      (clk_adc),
    .rst_core_n   (probe_core_reset_n[2]),
    .rst_adc_n    (probe_adc_reset_n[2]),
    .adc_data     (rank_data[2]),
    .adc_valid    (rank_valid[2]),
    .adc_start    (adc_start),
    .phs_valid    (probe_phs_valid[2]),
    .phs_phase    (probe_phs_phase[2]),
    .phs_sample   (probe_phs_sample[2]),
    .phs_subst    (probe_phs_subst[2]),
    .phs_margin   (probe_phs_margin[2]),
    .prd_valid    (prd_valid[2]),
    .prd_phase    (prd_phase[2]),
    .prd_sample   (prd_sample[2]),
    .prd_restart  (prd_restart[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_arm      (partition_arm),
    .cfg_break    (cfg_break),
    .sts_running  (),
    .sts_break    (probe_sts_break[2]),
    .sts_cause    (probe_sts_cause[2]),
    .sts_loop_max (probe_sts_loop_max[2]),
    .scan_in      (8'd0),
    .scan_out     (),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  r11_fcp_probe u_probe3 (
    .clk_core     (clk_core),
    .clk_adc      (clk_adc),
    .rst_core_n   (probe_core_reset_n[3]),
    .rst_adc_n    (probe_adc_reset_n[3]),
    .adc_data     (rank_data[3]),
    .adc_valid    (rank_valid[3]),
    .adc_start    (adc_start),
    .phs_valid    (probe_phs_valid[3]),
    .phs_phase    (probe_phs_phase[3]),
    .phs_sample   (probe_phs_sample[3]),
    .phs_subst    (probe_phs_subst[3]),
    .phs_margin   (probe_phs_margin[3]),
    .prd_valid    (prd_valid[3]),
    .prd_phase    (prd_phase[3]),
    .prd_sample   (prd_sample[3]),
    .prd_restart  (prd_restart[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_arm      (partition_arm),
    .cfg_break    (cfg_break),
    .sts_running  (),
    .sts_break    (probe_sts_break[3]),
    .sts_cause    (probe_sts_cause[3]),
    .sts_loop_max (probe_sts_loop_max[3]),
    .scan_in      (8'd0),
    .scan_out     (),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // FIT ENGINE

  r11_fcp_fit #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_fit (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .acq_active   (acquiring),
    .acq_start    (acq_start),
    .acq_flush    (acq_flush),
    .phs_valid    (phs_valid),
    .phs_phase    (phs_phase),
    .phs_sample   (phs_sample),
    .phs_subst    (phs_subst),
    .phs_margin   (phs_margin),
    .prd_valid    (fit_prd_valid),
    .prd_phase    (fit_prd_phase),
    .prd_sample   (fit_prd_sample),
    .prd_restart  (fit_prd_restart),
    .vec_valid    (vec_valid),
    .vec_coef     (vec_coef),
    .vec_first    (vec_first),
    .vec_set      (vec_set),
    .vec_subst    (vec_subst),
    .vec_margin   (vec_margin),
    .swap_req     (swap_req),
    .swap_pending (swap_pending),
    .active_set   (active_set),
    .host_req     (host_req),
    .host_wr      (host_wr),
    .host_active  (host_active),
    .host_matrix  (host_matrix),
    .host_row     (host_row),
    .host_col     (host_col),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_err     (host_err),
    .host_rdata   (host_rdata),
    .err_sample   (err_sample),
    .err_timeout  (err_timeout)
  );

  // CONTROL AND REGISTERS

  r11_fcp_control u_control (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .ctrl_write      (ctrl_write),
    .ctrl_start      (ctrl_bits[0]),
    .ctrl_stop       (ctrl_bits[1]),
    .ctrl_swap       (ctrl_bits[2]),
    .vec_valid       (vec_valid),
    .partition_break (sts_break),
    .partition_cause (sts_cause),
    .fit_err_sample  (err_sample),
    .fit_err_timeout (err_timeout),
    .valid_mismatch  (valid_mismatch),
    .adc_reset       (adc_reset),
    .armed           (armed),
    .running         (running),
    .acquiring       (acquiring),
    .cfg_break       (cfg_break),
    .acq_start       (acq_start),
    .acq_flush       (acq_flush),
    .swap_req        (swap_req),
    .break_causes    (break_causes)
  );

  r11_fcp_apb_bridge u_bridge (
    .clk_apb           (clk_apb),
    .rst_apb_n         (apb_reset_n),
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .rst_core_pin_n    (rst_core_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .access_request    (access_request),
    .access_live       (access_live),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_abandon    (access_abandon),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  r11_fcp_regs #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .access_request    (access_request),
    .access_live       (access_live),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_abandon    (access_abandon),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .ctrl_write        (ctrl_write),
    .ctrl_bits         (ctrl_bits),
    .armed             (armed),
    .running           (running),
    .acq_start         (acq_start),
    .break_causes      (break_causes),
    .swap_pending      (swap_pending),
    .active_set        (active_set),
    .vec_valid         (vec_valid),
    .vec_subst         (vec_subst),
    .vec_margin        (vec_margin),
    .drop_count        (drop_count),
    .start_word        (start_word),
    .loop_max          (sts_loop_max),
    .host_req          (host_req),
    .host_wr           (host_wr),
    .host_active       (host_active),
    .host_matrix       (host_matrix),
    .host_row          (host_row),
    .host_col          (host_col),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack),
    .host_err          (host_err),
    .host_rdata        (host_rdata),
    .history_request   (history_request),
    .history_grant     (history_grant),
    .history_ready     (history_ready),
    .history_word      (history_word),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data)
  );

  // HISTORY AND STREAM

  r11_fcp_history u_history (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .link_rst_n      (link_reset_n),
    .vec_valid       (vec_valid),
    .vec_coef        (vec_coef),
    .vec_first       (vec_first),
    .vec_set         (vec_set),
    .vec_subst_any   (|vec_subst),
    .history_request (history_request),
    .history_address (access_address[9:2]),
    .history_grant   (history_grant),
    .history_ready   (history_ready),
    .history_word    (history_word),
    .drop_count      (drop_count),
    .buffer_load     (buffer_load),
    .buffer_data     (buffer_data),
    .send_offer      (send_offer),
    .send_done       (send_done)
  );

  r11_fcp_stream_out u_stream (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .clk_link    (clk_link),
    .rst_link_n  (link_reset_n),
    .buffer_load (buffer_load),
    .buffer_data (buffer_data),
    .send_offer  (send_offer),
    .send_done   (send_done),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready)
  );

endmodule
