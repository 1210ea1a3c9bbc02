`timescale 1ns/1ps

package fcp_tb_pkg;

  // REGISTER MAP
  localparam int ID_ADDR           = 'h000;
  localparam int CTRL_ADDR         = 'h004;
  localparam int STATUS_ADDR       = 'h008;
  localparam int BREAK_ADDR        = 'h00C;
  localparam int DROPS_ADDR        = 'h010;
  localparam int SUBST_NOW_ADDR    = 'h014;
  localparam int SUBST_SEEN_ADDR   = 'h018;
  localparam int MARGIN_SEEN_ADDR  = 'h01C;
  localparam int THRESHOLD_ADDR    = 'h020;
  localparam int MARGIN_LIMIT_ADDR = 'h024;
  localparam int VECTORS_ADDR      = 'h028;
  localparam int START_WORD_ADDR   = 'h02C;
  localparam int LOOP_MAX_ADDR     = 'h030;
  localparam int FREQ_ADDR         = 'h040;
  localparam int MATRIX_ADDR       = 'h1000;
  localparam int HISTORY_ADDR      = 'h2000;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP  = 32'h2;
  localparam logic [31:0] CTRL_SWAP  = 32'h4;

  localparam int STATUS_RUNNING      = 0;
  localparam int STATUS_ARMED        = 1;
  localparam int STATUS_ACTIVE_SET   = 2;
  localparam int STATUS_SWAP_PENDING = 3;
  localparam int STATUS_BREAK        = 4;
  localparam int STATUS_DROPPED      = 5;

  localparam logic [31:0] BREAK_OVERFLOW        = 32'h01;
  localparam logic [31:0] BREAK_ADC_RESET       = 32'h02;
  localparam logic [31:0] BREAK_SAMPLE_MISMATCH = 32'h04;
  localparam logic [31:0] BREAK_VALID_MISMATCH  = 32'h08;
  localparam logic [31:0] BREAK_TIMEOUT         = 32'h10;
  localparam logic [31:0] BREAK_OVERRUN         = 32'h20;

  localparam logic [23:0] ID_CODE     = 24'h464350;
  localparam logic [3:0]  ID_REVISION = 4'h1;

  // STREAM TAG
  localparam int TAG_FIRST = 31;
  localparam int TAG_DROP  = 30;
  localparam int TAG_SUBST = 29;
  localparam int TAG_SET   = 28;

  // CASE FILES
  localparam int MAX_WORDS   = 32768;
  localparam int MAX_VECTORS = 1024;
  localparam int SETUP_WORDS = 23;
  localparam int SETUP_THRESHOLD    = 16;
  localparam int SETUP_MARGIN_LIMIT = 17;
  localparam int SETUP_SWAP_SAMPLE  = 18;
  localparam int SETUP_WORDS_COUNT  = 19;
  localparam int SETUP_VECTORS      = 20;
  localparam int SETUP_SUBST_SEEN   = 21;
  localparam int SETUP_MARGIN_SEEN  = 22;
  localparam logic [31:0] NO_SWAP   = 32'hFFFF_FFFF;

  // Entry k of a set is W (k < 256) or P, row (k mod 256) / 16, column k mod 16.
  function automatic int matrix_address(bit active, int entry);
    return MATRIX_ADDR | (int'(active) << 11) | ((entry / 256) << 10) | (((entry % 256) / 16) << 6)
           | ((entry % 16) << 2);
  endfunction

  function automatic logic [31:0] sign_extend18(logic [31:0] value);
    return {{14{value[17]}}, value[17:0]};
  endfunction

  function automatic string hex32(logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

endpackage
