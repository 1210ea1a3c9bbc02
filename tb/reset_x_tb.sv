`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS AND RESET LENGTHS
  localparam real CORE_PERIOD = 7.142;
  localparam real LINK_PERIOD = 2.0 * CORE_PERIOD;
  localparam real ADC_PERIOD  = 49.99;
  localparam real APB_PERIOD  = 20.0;
  localparam real ADC_OFFSET  = 3.0;
  localparam real APB_OFFSET  = 7.0;
  localparam real DRIVE_DELAY = 1.0;   // inputs change this long after their clock edge

  localparam real CORE_RESET_NS = 16.0 * CORE_PERIOD + 4.0 * ADC_PERIOD;
  localparam real LINK_RESET_NS = 8.0 * LINK_PERIOD;
  localparam real ADC_RESET_NS  = 4.0 * ADC_PERIOD + 8.0 * CORE_PERIOD;
  localparam real APB_RESET_NS  = 4.0 * APB_PERIOD + 8.0 * CORE_PERIOD;

  localparam int CHECK_CYCLES    = 400;  // clk_core cycles after the last release
  localparam int APB_IDLE_CYCLES = 8;
  localparam int READ_LIMIT      = 40;   // clk_apb cycles a read may take
  localparam int REPORT_LIMIT    = 20;

  localparam logic [23:0] ID_CODE = 24'h464350;

  logic clk_core = 0, clk_link = 0, clk_adc = 0, clk_apb = 0;
  logic rst_core_n = 0, rst_link_n = 0, rst_adc_n = 0, rst_apb_n = 0;
  bit   link_released = 0, apb_released = 0, all_released = 0;
  int   core_cycle = 0;                // clk_core cycles after the last release

  // clk_link toggles on clk_core rising edges, as it does at chip level.
  initial forever begin
    #(CORE_PERIOD / 2.0);
    clk_core = 1;
    clk_link = !clk_link;
    #(CORE_PERIOD / 2.0);
    clk_core = 0;
  end

  initial begin
    #(ADC_OFFSET);
    forever begin
      clk_adc = 1;
      #(ADC_PERIOD / 2.0);
      clk_adc = 0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    #(APB_OFFSET);
    forever begin
      clk_apb = 1;
      #(APB_PERIOD / 2.0);
      clk_apb = 0;
      #(APB_PERIOD / 2.0);
    end
  end

  // DEVICE UNDER TEST
  logic [63:0] adc_data [4] = '{default: '0};
  logic [3:0]  adc_valid = '0;
  logic        coef_ready = 0;
  logic        apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] coef_data;
  wire         coef_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready, apb_pslverr;
  wire  [7:0]  scan_out;

  fcp_top dut (
    .clk_core    (clk_core),
    .clk_link    (clk_link),
    .clk_adc     (clk_adc),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_link_n  (rst_link_n),
    .rst_adc_n   (rst_adc_n),
    .rst_apb_n   (rst_apb_n),
    .adc0_data   (adc_data[0]),
    .adc1_data   (adc_data[1]),
    .adc2_data   (adc_data[2]),
    .adc3_data   (adc_data[3]),
    .adc0_valid  (adc_valid[0]),
    .adc1_valid  (adc_valid[1]),
    .adc2_valid  (adc_valid[2]),
    .adc3_valid  (adc_valid[3]),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // INPUTS
  // Every ADC cycle carries a valid word, so the rings and the word index
  // run through and after the resets.
  int unsigned adc_word = 0;

  always @(posedge clk_adc) begin
    #(DRIVE_DELAY);
    for (int g = 0; g < 4; g++) adc_data[g] = {16'(g), 16'h5A3C, adc_word};
    adc_valid = 4'hF;
    adc_word++;
  end

  // coef_ready stays low for the first half of the check, where the valid
  // flop has to hold its own state, then toggles every clk_link cycle.
  int link_cycle = 0;

  always @(posedge clk_link) begin
    #(DRIVE_DELAY);
    link_cycle++;
    coef_ready = all_released && core_cycle > CHECK_CYCLES / 2 ? link_cycle[0] : 1'b0;
  end

  // RESETS
  initial begin
    fork
      begin
        #(CORE_RESET_NS) rst_core_n = 1;
      end
      begin
        #(LINK_RESET_NS) rst_link_n = 1;
        link_released = 1;
      end
      begin
        #(ADC_RESET_NS) rst_adc_n = 1;
      end
      begin
        #(APB_RESET_NS) rst_apb_n = 1;
        apb_released = 1;
      end
    join
    all_released = 1;
    $display("[%0.3f ns] resets released: link %0.3f, APB %0.3f, ADC %0.3f, core %0.3f ns",
             $realtime, LINK_RESET_NS, APB_RESET_NS, ADC_RESET_NS, CORE_RESET_NS);
  end

  // CHECKS
  // Each control output is sampled on every falling edge of clk_core and
  // clk_apb, from the release of its own domain's reset on. scan_out ends
  // chains through every domain, so it waits for the last release.
  int control_samples = 0;
  int control_unknown = 0;
  int data_samples = 0;
  int data_unknown = 0;

  function automatic void check(string name, logic [31:0] value, int width, bit control);
    string bits = $sformatf("%b", value);
    bit    unknown = $isunknown(value);
    if (control) begin
      control_samples++;
      if (unknown) control_unknown++;
      if (unknown && control_unknown <= REPORT_LIMIT)
        $error("%s is %s at %0.3f ns", name, bits.substr(32 - width, 31), $realtime);
    end else begin
      data_samples++;
      if (unknown) data_unknown++;
      if (unknown && data_unknown == 1)
        $display("[%0.3f ns] note: data output %s is %s", $realtime, name, bits.substr(32 - width, 31));
    end
  endfunction

  always @(negedge clk_core or negedge clk_apb) begin
    if (link_released) check("coef_valid", 32'(coef_valid), 1, 1);
    if (apb_released) begin
      check("apb_pready", 32'(apb_pready), 1, 1);
      check("apb_pslverr", 32'(apb_pslverr), 1, 1);
    end
    if (all_released) begin
      check("scan_out", 32'(scan_out), 8, 1);
      check("coef_data", coef_data, 32, 0);
      check("apb_prdata", apb_prdata, 32, 0);
    end
  end

  always @(posedge clk_core) if (all_released) core_cycle++;

  // REGISTER READS
  // After the idle cycles every register is read once. Each read must end
  // with apb_pready, without apb_pslverr and with a known value, which
  // shows the registers out of reset as well.
  int read_count = 0;
  int read_faults = 0;

  function automatic void read_fault(string message);
    read_faults++;
    $error("%s", message);
  endfunction

  task automatic read_register(logic [13:0] address);
    logic [31:0] value;
    bit          done = 0;
    @(posedge clk_apb);
    #(DRIVE_DELAY);
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = address;
    @(posedge clk_apb);
    #(DRIVE_DELAY);
    apb_penable = 1;
    for (int cycle = 0; cycle < READ_LIMIT && !done; cycle++) begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) begin
        done = 1;
        value = apb_prdata;
        if (apb_pslverr !== 1'b0) read_fault($sformatf("read of %h ended with apb_pslverr %b", address, apb_pslverr));
        else if ($isunknown(value)) read_fault($sformatf("read of %h returned %h", address, value));
        else if (address == 14'h000 && value[31:8] !== ID_CODE) read_fault($sformatf("ID reads %h", value));
      end
    end
    if (!done) read_fault($sformatf("read of %h got no apb_pready in %0d clk_apb cycles", address, READ_LIMIT));
    #(DRIVE_DELAY);
    apb_psel = 0;
    apb_penable = 0;
    read_count++;
  endtask

  // RUN
  initial begin
    wait (all_released);
    wait (core_cycle >= CHECK_CYCLES);
    repeat (APB_IDLE_CYCLES) @(posedge clk_apb);
    for (int word = 0; word < 32; word++)
      if (word <= 12 || word >= 16) read_register(14'(4 * word));
    repeat (APB_IDLE_CYCLES) @(posedge clk_apb);

    if (control_samples == 0) $error("no control output was sampled");
    $display("register reads: %0d, %0d failed", read_count, read_faults);
    $display("data outputs: %0d of %0d samples of coef_data and apb_prdata hold x or z",
             data_unknown, data_samples);
    if (control_unknown == 0 && control_samples > 0 && read_faults == 0)
      $display("RESET X CHECK PASS: coef_valid, apb_pready, apb_pslverr and scan_out known in %0d samples over %0d clk_core cycles after the last release, %0d registers read",
               control_samples, core_cycle, read_count);
    else
      $display("RESET X CHECK FAIL: %0d of %0d control output samples hold x or z, %0d of %0d register reads failed",
               control_unknown, control_samples, read_faults, read_count);
    $finish;
  end

  initial begin
    #(CORE_RESET_NS + 2 * CHECK_CYCLES * CORE_PERIOD + 32 * (READ_LIMIT + 2) * APB_PERIOD);
    $error("watchdog: the run did not end");
    $display("RESET X CHECK FAIL: watchdog");
    $finish;
  end

endmodule
