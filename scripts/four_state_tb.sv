// ============================================================================
// four_state_tb.sv  Control outputs known after reset, four states
// ============================================================================

`timescale 1ns / 1ps

module tb_four_state;

  localparam real CORE_PERIOD   = 8.0;
  localparam real APB_PERIOD    = 20.0;
  localparam real APB_PHASE     = 3.7;
  localparam int  RESET_CYCLES  = 8;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  REPORT_LIMIT  = 10;
  localparam int  RETRY_LIMIT   = 20;
  localparam int  WAIT_LIMIT    = 100;

  localparam logic [13:0] ADDRESS_STATUS       = 14'h0004;
  localparam logic [13:0] ADDRESS_TRIGGER_MODE = 14'h0014;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;

  // Every input is unknown until the resets are asserted.
  logic        rst_core_n = 1'bx;
  logic        rst_apb_n = 1'bx;
  logic [63:0] adc_data = 'x;
  logic        adc_valid = 1'bx;
  logic        cap_req_valid = 1'bx;
  logic [10:0] cap_req_addr = 'x;
  logic        cap_rsp_ready = 1'bx;
  logic [13:0] apb_paddr = 'x;
  logic        apb_psel = 1'bx;
  logic        apb_penable = 1'bx;
  logic        apb_pwrite = 1'bx;
  logic [31:0] apb_pwdata = 'x;
  logic        test_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [7:0]  scan_in = 'x;

  wire         trig_valid;
  wire         trig_slope;
  wire  [2:0]  trig_lane;
  wire  [15:0] trig_cmp;
  wire         cap_req_ready;
  wire         cap_rsp_valid;
  wire  [31:0] cap_rsp_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  initial begin : core_clock
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : apb_clock
    #(APB_PHASE);
    forever begin
      clk_apb = ~clk_apb;
      #(APB_PERIOD / 2.0);
    end
  end

  puppis_trig dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .trig_valid    (trig_valid),
    .trig_slope    (trig_slope),
    .trig_lane     (trig_lane),
    .trig_cmp      (trig_cmp),
    .cap_req_valid (cap_req_valid),
    .cap_req_ready (cap_req_ready),
    .cap_req_addr  (cap_req_addr),
    .cap_rsp_valid (cap_rsp_valid),
    .cap_rsp_ready (cap_rsp_ready),
    .cap_rsp_data  (cap_rsp_data),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int errors = 0;
  int samples = 0;
  bit armed = 1'b0;

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("%0.1f ns ERROR %s", $realtime, message);
    end
  endtask

  // Core-domain outputs
  always @(negedge clk_core) begin
    if (armed) begin
      samples = samples + 1;
      if ($isunknown({trig_valid, trig_slope, trig_lane})) begin
        report_error($sformatf("trigger event unknown: valid %b slope %b lane %b", trig_valid, trig_slope, trig_lane));
      end
      if ($isunknown(trig_cmp)) begin
        report_error($sformatf("trig_cmp unknown: %b", trig_cmp));
      end
      if ($isunknown({cap_req_ready, cap_rsp_valid})) begin
        report_error($sformatf("capture handshake unknown: cap_req_ready %b cap_rsp_valid %b", cap_req_ready,
                               cap_rsp_valid));
      end
      if ($isunknown(scan_out)) begin
        report_error($sformatf("scan_out unknown: %b", scan_out));
      end
    end
  end

  // APB-domain outputs
  always @(negedge clk_apb) begin
    if (armed) begin
      samples = samples + 1;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        report_error($sformatf("APB response unknown: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB read
  // --------------------------------------------------------------------------

  // A read right after the core reset may end in error, so it is repeated
  // until the core answers.
  task automatic apb_read(input logic [13:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic        error;
    int          attempts;
    int          waited;

    attempts = 0;
    do begin
      @(negedge clk_apb);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(negedge clk_apb);
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1) begin
        if (waited == WAIT_LIMIT) begin
          report_error($sformatf("read of %s never completed", name));
          return;
        end
        waited = waited + 1;
        @(negedge clk_apb);
      end
      data = apb_prdata;
      error = apb_pslverr;
      @(posedge clk_apb);
      @(negedge clk_apb);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      attempts = attempts + 1;
    end while (error === 1'b1 && attempts < RETRY_LIMIT);

    if (error !== 1'b0) begin
      report_error($sformatf("read of %s ended with apb_pslverr %b after %0d attempts", name, error, attempts));
    end else if ($isunknown(data)) begin
      report_error($sformatf("read of %s returned %b", name, data));
    end else if (data !== expected) begin
      report_error($sformatf("read of %s returned %h, expected %h", name, data, expected));
    end else begin
      $display("%0.1f ns read %s = %h", $realtime, name, data);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset and idle run
  // --------------------------------------------------------------------------

  initial begin : run
    #1.0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    adc_data = 64'd0;
    adc_valid = 1'b0;
    cap_req_valid = 1'b0;
    cap_req_addr = 11'd0;
    cap_rsp_ready = 1'b1;
    apb_paddr = 14'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'd0;

    // Outputs are judged from the first falling edge of clk_apb on.
    @(negedge clk_apb);
    armed = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_apb);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_apb);
    rst_apb_n = 1'b1;

    repeat (IDLE_CYCLES / 2) @(negedge clk_core);
    apb_read(ADDRESS_STATUS, 32'h0000_0010, "STATUS");
    apb_read(ADDRESS_TRIGGER_MODE, 32'h0000_0001, "TRIGGER_MODE");
    repeat (IDLE_CYCLES / 2) @(negedge clk_core);

    $display("%0d samples of the control outputs after reset", samples);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FOUR-STATE FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
