// Host registers and the core side of every host access.
module fcp_regs #(
  parameter int MAC_COLUMNS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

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
  localparam logic [3:0]  REVISION = 4'd1;   // kept ties in u_revision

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

  /* verilator lint_off MULTIDRIVEN */
  logic [15:0][31:0] frequency;             // one clock gate an entry
  /* verilator lint_on MULTIDRIVEN */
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

  // REVISION
  logic [3:0]       revision;

  fcp_revision #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // READ VALUES

  always_comb begin
    register_value = '0;
    if (offset[4]) begin
      register_value = frequency[offset[3:0]];
    end else begin
      case (offset)
        ID:           register_value = {ID_CODE, 4'(MAC_COLUMNS), revision};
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
      break_flags <= '0;
      drops       <= '0;
    end else begin
      // sticky bits: a new event wins over the clear
      if (register_write && offset == BREAK) begin
        break_flags <= (break_flags & ~access_write_data[5:0]) | break_causes;
      end else begin
        break_flags <= break_flags | break_causes;
      end

      // drop count saturates
      if (register_write && offset == DROPS) begin
        drops <= {9'd0, drop_count};
      end else if (drops_sum[16]) begin
        drops <= 16'hFFFF;
      end else begin
        drops <= drops_sum[15:0];
      end
    end
  end

  // frequencies
  for (genvar entry = 0; entry < 16; entry++) begin : g_frequency
    logic frequency_enable;
    logic frequency_clk;

    assign frequency_enable = register_write && offset[4] && offset[3:0] == 4'(entry);

    fcp_clock_gate u_frequency_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (frequency_enable),
      .test_enable (scan_en),
      .gated_clk   (frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_n) begin
      if (!rst_n) begin
        frequency[entry] <= '0;
      end else begin
        frequency[entry] <= access_write_data;
      end
    end
  end

  // threshold
  logic threshold_enable;
  logic threshold_clk;

  assign threshold_enable = register_write && offset == THRESHOLD;

  fcp_clock_gate u_threshold_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= access_write_data[15:0];
    end
  end

  // margin limit
  logic margin_limit_enable;
  logic margin_limit_clk;

  assign margin_limit_enable = register_write && offset == MARGIN_LIMIT;

  fcp_clock_gate u_margin_limit_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (margin_limit_enable),
    .test_enable (scan_en),
    .gated_clk   (margin_limit_clk)
  );

  always_ff @(posedge margin_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      margin_limit <= '0;
    end else begin
      margin_limit <= access_write_data[15:0];
    end
  end

  // substitutions seen, sticky
  logic subst_seen_enable;
  logic subst_seen_clk;

  assign subst_seen_enable = (register_write && offset == SUBST_SEEN) || vec_valid;

  fcp_clock_gate u_subst_seen_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (subst_seen_enable),
    .test_enable (scan_en),
    .gated_clk   (subst_seen_clk)
  );

  always_ff @(posedge subst_seen_clk or negedge rst_n) begin
    if (!rst_n) begin
      subst_seen <= '0;
    end else if (register_write && offset == SUBST_SEEN) begin
      subst_seen <= (subst_seen & ~access_write_data[15:0]) | (vec_valid ? vec_subst : 16'd0);
    end else begin
      subst_seen <= subst_seen | vec_subst;
    end
  end

  // margin alarms seen, sticky
  logic margin_seen_enable;
  logic margin_seen_clk;

  assign margin_seen_enable = (register_write && offset == MARGIN_SEEN) || vec_valid;

  fcp_clock_gate u_margin_seen_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (margin_seen_enable),
    .test_enable (scan_en),
    .gated_clk   (margin_seen_clk)
  );

  always_ff @(posedge margin_seen_clk or negedge rst_n) begin
    if (!rst_n) begin
      margin_seen <= '0;
    end else if (register_write && offset == MARGIN_SEEN) begin
      margin_seen <= (margin_seen & ~access_write_data[15:0]) | (vec_valid ? vec_margin : 16'd0);
    end else begin
      margin_seen <= margin_seen | vec_margin;
    end
  end

  // substitutions of the last vector
  logic subst_now_enable;
  logic subst_now_clk;

  assign subst_now_enable = vec_valid;

  fcp_clock_gate u_subst_now_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (subst_now_enable),
    .test_enable (scan_en),
    .gated_clk   (subst_now_clk)
  );

  always_ff @(posedge subst_now_clk or negedge rst_n) begin
    if (!rst_n) begin
      subst_now <= '0;
    end else begin
      subst_now <= vec_subst;
    end
  end

  // vector count
  logic vectors_enable;
  logic vectors_clk;

  assign vectors_enable = acq_start || vec_valid;

  fcp_clock_gate u_vectors_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (vectors_enable),
    .test_enable (scan_en),
    .gated_clk   (vectors_clk)
  );

  always_ff @(posedge vectors_clk or negedge rst_n) begin
    if (!rst_n) begin
      vectors <= '0;
    end else if (acq_start) begin
      vectors <= '0;
    end else begin
      vectors <= vectors + 32'd1;
    end
  end

  // PARTITION CONFIGURATION

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_addr  <= '0;
    end else begin
      cfg_valid <= '0;
      if (register_write) begin
        if (offset[4]) begin
          cfg_valid[offset[3:2]] <= 1'b1;
          cfg_addr               <= {1'b0, offset[1:0]};
        end else if (offset == THRESHOLD) begin
          cfg_valid <= 4'hF;
          cfg_addr  <= 3'd4;
        end else if (offset == MARGIN_LIMIT) begin
          cfg_valid <= 4'hF;
          cfg_addr  <= 3'd5;
        end else if (offset == LOOP_MAX) begin
          cfg_valid <= 4'hF;
          cfg_addr  <= 3'd6;
        end
      end
    end
  end

  // configuration data
  // A LOOP_MAX write sends no data, so cfg_data keeps the last word.
  logic cfg_data_enable;
  logic cfg_data_clk;

  assign cfg_data_enable = register_write && (offset[4] || offset == THRESHOLD || offset == MARGIN_LIMIT);

  fcp_clock_gate u_cfg_data_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (cfg_data_enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_data_clk)
  );

  always_ff @(posedge cfg_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_data <= '0;
    end else begin
      cfg_data <= offset[4] ? access_write_data : {16'd0, access_write_data[15:0]};
    end
  end

endmodule
