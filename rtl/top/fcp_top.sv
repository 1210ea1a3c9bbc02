// Top level of Dongola-FCP, the field-camera probe processor.
module fcp_top #(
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
  fcp_reset_sync_both u_reset_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  fcp_reset_sync_both u_reset_link (
    .clk       (clk_link),
    .rst_pin_n (rst_link_n),
    .test_mode (test_mode),
    .rst_n     (link_reset_n)
  );

  fcp_reset_sync u_reset_adc (
    .clk       (clk_adc),
    .rst_pin_n (rst_adc_n),
    .test_mode (test_mode),
    .rst_n     (adc_reset_n)
  );

  fcp_reset_sync u_reset_apb (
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
    fcp_reset_pipe u_reset_core_probe (
      .clk       (clk_core),
      .rst_in_n  (core_reset_n),
      .test_mode (test_mode),
      .rst_n     (probe_core_reset_n[g])
    );

    fcp_reset_sync u_reset_adc_probe (
      .clk       (clk_adc),
      .rst_pin_n (rst_adc_n),
      .test_mode (test_mode),
      .rst_n     (probe_adc_reset_n[g])
    );

    fcp_adc_rank u_rank (
      .clk_adc    (clk_adc),
      .rst_adc_n  (adc_reset_n),
      .pin_data   (adc_pin_data[g]),
      .pin_valid  (adc_pin_valid[g]),
      .word_data  (rank_data[g]),
      .word_valid (rank_valid[g])
    );

    fcp_probe_port u_port (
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

  fcp_start_marker u_marker (
    .clk_adc        (clk_adc),
    .rst_adc_n      (adc_reset_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .scan_en        (scan_en),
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

  fcp_probe u_probe0 (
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

  fcp_probe u_probe1 (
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

  fcp_probe u_probe2 (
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

  fcp_probe u_probe3 (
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

  fcp_fit #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_fit (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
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

  fcp_control u_control (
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

  fcp_apb_bridge u_bridge (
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

  fcp_regs #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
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

  fcp_history u_history (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .link_rst_n      (link_reset_n),
    .scan_en         (scan_en),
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

  fcp_stream_out u_stream (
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
