// ============================================================================
// tb_core_reset.sv  Core reset against APB accesses and SRAM inputs
// ============================================================================

`timescale 1ns / 1ps

// The clock delays come from +period_ns, so they are never zero at run time.
/* verilator lint_off ZERODLY */

module tb_core_reset;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [13:0] ADDRESS_CONTROL       = 14'h0000;
  localparam logic [13:0] ADDRESS_STATUS        = 14'h0004;
  localparam logic [13:0] ADDRESS_SET_SELECT    = 14'h0008;
  localparam logic [13:0] ADDRESS_POST_COUNT    = 14'h000C;
  localparam logic [13:0] ADDRESS_HOLD_LIMIT    = 14'h0010;
  localparam logic [13:0] ADDRESS_TRIGGER_MODE  = 14'h0014;
  localparam logic [13:0] ADDRESS_COEF_WINDOW   = 14'h1000;
  localparam logic [13:0] ADDRESS_OFFSET_WINDOW = 14'h2000;

  localparam logic [31:0] COMMAND_START = 32'h0000_0001;
  localparam logic [31:0] COMMAND_STOP  = 32'h0000_0002;
  localparam logic [31:0] COMMAND_LOAD  = 32'h0000_0004;

  localparam logic [31:0] STATUS_RUN       = 32'h0000_0001;
  localparam logic [31:0] STATUS_LOADING   = 32'h0000_0004;
  localparam logic [31:0] STATUS_TRIGGERED = 32'h0000_0008;
  localparam logic [31:0] STATUS_READABLE  = 32'h0000_0010;

  // CONTROL to RING_POINTER, one word apart
  localparam int REGISTERS = 8;

  function automatic string register_name(input int index);
    case (index)
      0:       return "CONTROL";
      1:       return "STATUS";
      2:       return "SET_SELECT";
      3:       return "POST_COUNT";
      4:       return "HOLD_LIMIT";
      5:       return "TRIGGER_MODE";
      6:       return "TRIGGER_POSITION";
      default: return "RING_POINTER";
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input int index);
    case (index)
      1:       return STATUS_READABLE;
      5:       return 32'd1;
      default: return 32'd0;
    endcase
  endfunction

  // Settings written away from their reset values. PRE_COUNT (bits 24:16 of
  // POST_COUNT) exists from release 1.1 on and is ignored before it.
  function automatic logic [31:0] setting_value(input int setting);
    case (setting)
      0:       return 32'h0000_01A5;
      1:       return 32'h00AA_0155;
      2:       return 32'h0000_00A5;
      default: return 32'h0000_0002;
    endcase
  endfunction

  function automatic logic [13:0] setting_address(input int setting);
    return ADDRESS_SET_SELECT + 14'(setting * 4);
  endfunction

  // --------------------------------------------------------------------------
  // Bench settings
  // --------------------------------------------------------------------------

  localparam real    APB_PERIOD     = 20.0;
  localparam real    APB_FIRST_RISE = 0.5;   // clk_core rises 3.5 or 7.5 ns later at 8 ns
  localparam int     PLACEMENTS     = 24;
  localparam int     PHASE_GROUPS   = 8;
  localparam longint CUT_FIRST_PS   = 1000;
  localparam int     CUT_WIDTHS     = 3;
  localparam longint SRAM_WIDTH_PS  = 3000;
  localparam longint GUARD_PS       = 100;
  localparam longint NUDGE_PS       = 200;
  localparam int     APB_WAIT_LIMIT = 400;
  localparam int     READY_POLLS    = 30;
  localparam int     ERRORS_SHOWN   = 60;
  localparam int     SRAM_SHOWN     = 12;

  localparam int     OWN_SET        = 3;
  localparam int     REFERENCE_SET  = 9;
  localparam int     RUN_POST       = 400;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real         core_period = 8.0;
  longint      core_half_ps = 4000;
  bit          clocks_ready = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_apb_n = 1'b1;

  logic [63:0] adc_data = {8{8'h80}};
  logic        adc_valid = 1'b0;
  wire         trig_valid;
  wire         trig_slope;
  wire  [2:0]  trig_lane;
  wire  [15:0] trig_cmp;

  logic        cap_req_valid = 1'b0;
  wire         cap_req_ready;
  logic [10:0] cap_req_addr = 11'd0;
  wire         cap_rsp_valid;
  logic        cap_rsp_ready = 1'b1;
  wire  [31:0] cap_rsp_data;

  logic [13:0] apb_paddr = 14'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  // Outputs as they stand just before each rising edge, read by the clock
  // processes before they raise the clock
  logic        apb_ready_before;
  logic        apb_error_before;
  logic [31:0] apb_rdata_before;
  logic        cap_req_ready_before;
  logic        cap_rsp_valid_before;

  // Phase steps of clk_apb, taken at its next falling edge
  longint      apb_stretch_ps = 0;

  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(real'(core_half_ps) / 1000.0);
      if (clk_core == 1'b0) begin
        cap_req_ready_before = cap_req_ready;
        cap_rsp_valid_before = cap_rsp_valid;
      end
      clk_core = ~clk_core;
    end
  end

  initial begin : apb_clock
    longint stretch;
    #(APB_FIRST_RISE);
    forever begin
      apb_ready_before = apb_pready;
      apb_error_before = apb_pslverr;
      apb_rdata_before = apb_prdata;
      clk_apb = 1'b1;
      #(APB_PERIOD / 2.0);
      clk_apb = 1'b0;
      stretch = apb_stretch_ps;
      apb_stretch_ps = 0;
      #(APB_PERIOD / 2.0 + real'(stretch) / 1000.0);
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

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
  // Run state and verdict
  // --------------------------------------------------------------------------

  string           test_name = "start";
  int              error_count = 0;
  int unsigned     watchdog_cycles = 40000;
  longint unsigned core_edges = 0;
  bit              finished = 1'b0;

  // $realtime is read into a variable first, because some simulators give it
  // in whole ns when it stands in the return expression of a function.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string ns_text(input longint time_ps);
    return $sformatf("%0.3f", real'(time_ps) / 1000.0);
  endfunction

  // The SRAM input rule has its own limit of printed errors, to avoid hiding
  // those of the other checks.
  int sram_errors_shown = 0;

  function automatic void report_error(input string message, input bit sram_rule = 1'b0);
    error_count = error_count + 1;
    if (sram_rule) begin
      sram_errors_shown = sram_errors_shown + 1;
      if (sram_errors_shown <= SRAM_SHOWN) begin
        $error("%0.3f ns %s", $realtime, message);
      end
    end else if (error_count - sram_errors_shown <= ERRORS_SHOWN) begin
      $error("%0.3f ns %s", $realtime, message);
    end
  endfunction

  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
    if (core_edges > watchdog_cycles && !finished) begin
      report_error($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_edges));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Clock edge arithmetic
  // --------------------------------------------------------------------------

  // clk_core rises at odd multiples of its half period.
  function automatic longint core_rise_phase(input longint time_ps);
    longint phase;
    phase = (time_ps - core_half_ps) % (2 * core_half_ps);
    return phase < 0 ? phase + 2 * core_half_ps : phase;
  endfunction

  function automatic bit at_core_rise(input longint time_ps);
    return core_rise_phase(time_ps) == 0;
  endfunction

  function automatic bit near_core_rise(input longint time_ps);
    longint phase;
    phase = core_rise_phase(time_ps);
    return phase < GUARD_PS || 2 * core_half_ps - phase < GUARD_PS;
  endfunction

  function automatic longint to_next_core_rise(input longint time_ps);
    longint phase;
    phase = core_rise_phase(time_ps);
    return phase == 0 ? 0 : 2 * core_half_ps - phase;
  endfunction

  // Delay of a reset pulse from its reference, moved later in steps until
  // neither of its edges lies within the guard of a rising edge of clk_core
  int nudges = 0;

  function automatic longint placed_delay(input longint reference_ps, input longint delay_ps,
                                          input longint width_ps);
    longint placed;
    placed = delay_ps;
    while (near_core_rise(reference_ps + placed) || near_core_rise(reference_ps + placed + width_ps)) begin
      placed = placed + NUDGE_PS;
    end
    if (placed != delay_ps) begin
      nudges = nudges + 1;
    end
    return placed;
  endfunction

  task automatic stretch_apb(input longint extra_ps);
    apb_stretch_ps = extra_ps;
    repeat (3) @(posedge clk_apb);
  endtask

  // --------------------------------------------------------------------------
  // SRAM inputs
  // --------------------------------------------------------------------------

`ifdef RING_LANE_SRAMS
  localparam int SRAMS = 10;
`else
  localparam int SRAMS = 4;
`endif
  localparam int FIRST_RING = 2;

  string           sram_names [SRAMS];
  wire [SRAMS-1:0] sram_enable;
  longint unsigned sram_at_edge [SRAMS];
  longint unsigned sram_between [SRAMS];
  bit              sram_judging = 1'b0;
  int              core_resets = 0;

  // Changes after the first reset
  function automatic void note_sram_change(input int index);
    longint now;
    if (!sram_judging) begin
      return;
    end
    now = now_ps();
    if (at_core_rise(now)) begin
      sram_at_edge[index] = sram_at_edge[index] + 1;
    end else begin
      sram_between[index] = sram_between[index] + 1;
      report_error($sformatf("%s inputs changed %s ns before the next rising edge of clk_core, rst_core_n %b",
                             sram_names[index], ns_text(to_next_core_rise(now)), rst_core_n), 1'b1);
    end
  endfunction

// The monitor reaches inside the design, so it is built only with
// SRAM_INPUTS. Without it the bench uses the ports alone.
`ifdef SRAM_INPUTS
`define WATCH_SRAM(INDEX, NAME, MACRO) \
  assign sram_enable[INDEX] = MACRO.A_MEN; \
  always @(MACRO.A_MEN or MACRO.A_WEN or MACRO.A_REN or MACRO.A_ADDR or MACRO.A_DIN or MACRO.A_BM) begin \
    note_sram_change(INDEX); \
  end \
  initial begin \
    sram_names[INDEX] = NAME; \
  end

  `WATCH_SRAM(0, "u_coef_ram", dut.u_loader.u_coef_ram.u_macro)
  `WATCH_SRAM(1, "u_offs_ram", dut.u_loader.u_offs_ram.u_macro)
`ifdef RING_LANE_SRAMS
  `WATCH_SRAM(2, "u_ring_ram[0]", dut.u_ring.u_ring_ram[0].u_sram.u_macro)
  `WATCH_SRAM(3, "u_ring_ram[1]", dut.u_ring.u_ring_ram[1].u_sram.u_macro)
  `WATCH_SRAM(4, "u_ring_ram[2]", dut.u_ring.u_ring_ram[2].u_sram.u_macro)
  `WATCH_SRAM(5, "u_ring_ram[3]", dut.u_ring.u_ring_ram[3].u_sram.u_macro)
  `WATCH_SRAM(6, "u_ring_ram[4]", dut.u_ring.u_ring_ram[4].u_sram.u_macro)
  `WATCH_SRAM(7, "u_ring_ram[5]", dut.u_ring.u_ring_ram[5].u_sram.u_macro)
  `WATCH_SRAM(8, "u_ring_ram[6]", dut.u_ring.u_ring_ram[6].u_sram.u_macro)
  `WATCH_SRAM(9, "u_ring_ram[7]", dut.u_ring.u_ring_ram[7].u_sram.u_macro)
`else
  `WATCH_SRAM(2, "u_ring_ram_lower", dut.u_ring.u_ring_ram_lower.u_macro)
  `WATCH_SRAM(3, "u_ring_ram_upper", dut.u_ring.u_ring_ram_upper.u_macro)
`endif

`undef WATCH_SRAM
`endif

  initial begin
    foreach (sram_at_edge[index]) begin
      sram_at_edge[index] = 0;
      sram_between[index] = 0;
    end
  end

  always @(negedge rst_core_n) begin
    if (sram_judging) begin
      core_resets = core_resets + 1;
    end
  end

  function automatic void report_sram_inputs;
`ifdef SRAM_INPUTS
    longint unsigned at_edge;
    longint unsigned between;
    string           counts;
    at_edge = 0;
    between = 0;
    counts = "";
    foreach (sram_names[index]) begin
      at_edge = at_edge + sram_at_edge[index];
      between = between + sram_between[index];
      counts = {counts, $sformatf("%s %s %0d/%0d", index == 0 ? "" : ",", sram_names[index], sram_at_edge[index],
                                  sram_between[index])};
    end
    $display("sram inputs: test %s, %0d SRAMs, %0d core resets after the first, %0d changes at clk_core edges, %0d between edges (at/between:%s)",
             test_name, SRAMS, core_resets, at_edge, between, counts);
    foreach (sram_names[index]) begin
      if (sram_at_edge[index] == 0) begin
        report_error($sformatf("%s inputs never changed, so the monitor did not reach them", sram_names[index]));
      end
    end
`endif
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus at the core ports
  // --------------------------------------------------------------------------

  bit              adc_on = 1'b0;
  bit              adc_quiet = 1'b1;
  longint unsigned responses = 0;

  // Mid-scale quiet blocks
  always @(negedge clk_core) begin
    adc_valid = adc_on;
    adc_data = adc_quiet ? {8{8'h80}} : {$urandom, $urandom};
  end

  always @(posedge clk_core) begin
    if (cap_rsp_valid_before === 1'b1 && cap_rsp_ready === 1'b1) begin
      responses = responses + 1;
    end
  end

  longint unsigned transfers = 0;

  always @(posedge clk_core) begin
    if (cap_req_valid === 1'b1 && cap_req_ready_before === 1'b1) begin
      transfers = transfers + 1;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Capture requests
  task automatic capture_request(input int row, input int pair);
    int waited;
    @(negedge clk_core);
    cap_req_valid = 1'b1;
    cap_req_addr = {9'(row), 2'(pair)};
    waited = 0;
    do begin
      @(posedge clk_core);
      waited = waited + 1;
      if (waited > 200) begin
        report_error($sformatf("capture request of row %0d pair %0d never taken", row, pair));
        break;
      end
    end while (cap_req_ready_before !== 1'b1);
    @(negedge clk_core);
    cap_req_valid = 1'b0;
  endtask

  task automatic capture_rows(input int rows);
    longint unsigned first;
    first = responses;
    for (int row = 0; row < rows; row++) begin
      for (int pair = 0; pair < 4; pair++) begin
        capture_request(row, pair);
      end
    end
    core_cycles(8);
    if (responses - first != longint'(rows * 4)) begin
      report_error($sformatf("%0d capture responses for %0d requests", responses - first, rows * 4));
    end
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // The outcome is read as it stood just before the rising edge that ends the
  // transfer. A setup that directly follows an end keeps apb_psel high, which
  // puts the two transfers back to back.
  int apb_accesses = 0;
  int apb_errors = 0;

  task automatic apb_setup(input bit write, input logic [13:0] address, input logic [31:0] data);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
  endtask

  task automatic apb_finish(output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited = waited + 1;
      if (waited > APB_WAIT_LIMIT) begin
        report_error($sformatf("APB access to %h never completed", apb_paddr));
        finish_run();
      end
    end while (apb_ready_before !== 1'b1);
    read_data = apb_rdata_before;
    error = apb_error_before;
    apb_accesses = apb_accesses + 1;
    apb_errors = apb_errors + int'(error === 1'b1);
    if ($isunknown(error)) begin
      report_error($sformatf("apb_pslverr unknown at the end of the access to %h", apb_paddr));
    end
  endtask

  task automatic apb_idle;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    apb_setup(write, address, data);
    apb_finish(read_data, error);
    apb_idle();
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      report_error($sformatf("write of %h to %h ended with pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      report_error($sformatf("read of %h ended with pslverr", address));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             output logic [31:0] status);
    for (int poll = 0; poll <= limit; poll++) begin
      apb_read(ADDRESS_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    report_error($sformatf("STATUS stayed %h waiting for %h under mask %h", status, value, mask));
  endtask

  // Core-in-reset flag cleared
  task automatic wait_core_ready(output int polls);
    logic [31:0] status;
    logic        error;
    polls = 0;
    do begin
      polls = polls + 1;
      apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, status, error);
      if (polls > READY_POLLS) begin
        report_error($sformatf("APB accesses still end with pslverr %0d accesses after a core reset", polls));
        finish_run();
      end
    end while (error !== 1'b0);
  endtask

  // Reset values, read back to back
  task automatic check_reset_values(output string mismatches, output logic [31:0] status);
    logic [31:0] values [REGISTERS];
    logic        errors [REGISTERS];
    for (int index = 0; index < REGISTERS; index++) begin
      apb_setup(1'b0, 14'(index * 4), 32'd0);
      apb_finish(values[index], errors[index]);
    end
    apb_idle();
    mismatches = "";
    status = values[1];
    for (int index = 0; index < REGISTERS; index++) begin
      if (errors[index] !== 1'b0) begin
        mismatches = {mismatches, $sformatf(" %s read ended with pslverr;", register_name(index))};
      end else if (values[index] !== register_reset(index)) begin
        mismatches = {mismatches, $sformatf(" %s %h, reset value %h;", register_name(index), values[index],
                                            register_reset(index))};
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core resets
  // --------------------------------------------------------------------------

  // A reset that came with a failed check leaves the block in an unknown
  // state, so a long one follows before the next placement.
  task automatic recover;
    int polls;
    @(negedge clk_core);
    #1;
    rst_core_n = 1'b0;
    #(4.0 * APB_PERIOD);
    rst_core_n = 1'b1;
    wait_core_ready(polls);
  endtask

  // Core reset pulse placed after the rising edge of clk_apb that samples the
  // setup phase of the armed access (a0)
  bit     cut_armed = 1'b0;
  bit     cut_done = 1'b0;
  longint cut_width_ps = 2000;
  longint cut_delay_ps = 0;
  longint cut_placed_ps = 0;
  longint cut_a0_ps = 0;

  always @(posedge clk_apb) begin
    if (cut_armed && apb_psel === 1'b1 && apb_penable === 1'b0) begin
      cut_armed = 1'b0;
      cut_a0_ps = now_ps();
      cut_placed_ps = placed_delay(cut_a0_ps, cut_delay_ps, cut_width_ps);
      #(real'(cut_placed_ps) / 1000.0);
      rst_core_n = 1'b0;
      #(real'(cut_width_ps) / 1000.0);
      rst_core_n = 1'b1;
      cut_done = 1'b1;
    end
  end

  task automatic arm_cut(input longint delay_ps);
    cut_delay_ps = delay_ps;
    cut_done = 1'b0;
    cut_armed = 1'b1;
  endtask

  // Pulse placed after the first rising edge of clk_core that leaves an
  // SRAM's A_MEN set. A_MEN is read 1 ps after each edge, once the registers
  // have taken their new values.
  bit     sram_cut_on_access = 1'b0;
  longint sram_cut_placed_ps = 0;

  task automatic cut_sram_access(input int index, input longint delay_ps);
    longint edge_ps;
    do begin
      @(posedge clk_core);
      edge_ps = now_ps();
      #0.001;
    end while (sram_enable[index] !== 1'b1);
    sram_cut_placed_ps = placed_delay(edge_ps, delay_ps, SRAM_WIDTH_PS);
    #(real'(edge_ps + sram_cut_placed_ps - now_ps()) / 1000.0);
    sram_cut_on_access = sram_enable[index] === 1'b1;
    rst_core_n = 1'b0;
    #(real'(SRAM_WIDTH_PS) / 1000.0);
    rst_core_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Capture requests across a core reset
  // --------------------------------------------------------------------------

  // A request is held valid from the release of each reset on, so the port
  // takes requests from the first edge at which cap_req_ready rises. Every
  // request taken must be answered.
  task automatic test_reset_capture;
    int              polls;
    longint unsigned first_transfers;
    longint unsigned first_responses;
    longint          width_ps;
    for (int placement = 0; placement < 16; placement++) begin
      width_ps = placement < 8 ? 2000 : 20000;
      @(negedge clk_core);
      cap_req_addr = {9'(placement), 2'(placement % 4)};
      #(real'(placement % 8) * core_period / 8.0 + 0.3);
      rst_core_n = 1'b0;
      #(real'(width_ps) / 1000.0);
      rst_core_n = 1'b1;
      first_transfers = transfers;
      first_responses = responses;
      cap_req_valid = 1'b1;
      core_cycles(24);
      cap_req_valid = 1'b0;
      core_cycles(12);
      if (transfers == first_transfers) begin
        report_error($sformatf("reset_capture placement %0d: no request taken after the reset", placement));
      end else if (responses - first_responses != transfers - first_transfers) begin
        report_error($sformatf("reset_capture placement %0d: %0d responses for %0d requests taken after the reset",
                               placement, responses - first_responses, transfers - first_transfers));
      end
      wait_core_ready(polls);
    end
    $display("reset_capture: 16 resets, %0d requests taken, %0d responses", transfers, responses);
  endtask

  // --------------------------------------------------------------------------
  // Sets and acquisitions
  // --------------------------------------------------------------------------

  function automatic logic [13:0] coef_address(input int set);
    return ADDRESS_COEF_WINDOW + 14'(set * 8);
  endfunction

  function automatic logic [13:0] offset_address(input int set);
    return ADDRESS_OFFSET_WINDOW + 14'(set * 4);
  endfunction

  // Unity tap c0 and shift 0, levels at +40 and -40, hysteresis 4, k 6
  localparam logic [31:0] OWN_COEF_LOW  = 32'h0000_0001;
  localparam logic [31:0] OWN_COEF_HIGH = 32'h0000_0000;
  localparam logic [31:0] OWN_OFFSET    = {2'b00, 4'd6, 6'd4, 10'h3D8, 10'h028};

  logic [31:0] own_coef_low = OWN_COEF_LOW;
  logic [31:0] own_offset = OWN_OFFSET;
  logic [31:0] reference_words [3];

  task automatic write_sets;
    apb_write(coef_address(OWN_SET), OWN_COEF_LOW);
    apb_write(coef_address(OWN_SET) + 14'd4, OWN_COEF_HIGH);
    apb_write(offset_address(OWN_SET), OWN_OFFSET);
    foreach (reference_words[index]) begin
      reference_words[index] = $urandom;
    end
    apb_write(coef_address(REFERENCE_SET), reference_words[0]);
    apb_write(coef_address(REFERENCE_SET) + 14'd4, reference_words[1]);
    apb_write(offset_address(REFERENCE_SET), reference_words[2]);
  endtask

  task automatic check_word(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s at %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic check_sets;
    check_word(coef_address(OWN_SET), own_coef_low, "COEF low word of the own set");
    check_word(coef_address(OWN_SET) + 14'd4, OWN_COEF_HIGH, "COEF high word of the own set");
    check_word(offset_address(OWN_SET), own_offset, "OFFSET word of the own set");
    check_word(coef_address(REFERENCE_SET), reference_words[0], "COEF low word of the reference set");
    check_word(coef_address(REFERENCE_SET) + 14'd4, reference_words[1], "COEF high word of the reference set");
    check_word(offset_address(REFERENCE_SET), reference_words[2], "OFFSET word of the reference set");
  endtask

  // SET_SELECT, POST_COUNT, HOLD_LIMIT and TRIGGER_MODE back to back
  task automatic write_run_settings;
    logic [31:0] data [4];
    logic [31:0] unused;
    logic        error;
    data = '{32'(OWN_SET), 32'(RUN_POST), 32'd5, 32'd3};
    for (int setting = 0; setting < 4; setting++) begin
      apb_setup(1'b1, setting_address(setting), data[setting]);
      apb_finish(unused, error);
      if (error !== 1'b0) begin
        report_error($sformatf("write of %h to %s ended with pslverr", data[setting], register_name(setting + 2)));
      end
    end
    apb_idle();
  endtask

  task automatic load_own_set;
    logic [31:0] status;
    write_run_settings();
    apb_write(ADDRESS_CONTROL, COMMAND_LOAD);
    wait_status(STATUS_LOADING, 32'd0, 20, status);
  endtask

  // Run with a trigger recorded: quiet blocks first, so the trigger row is
  // not row 0, then random blocks that cross both levels
  task automatic run_to_trigger;
    logic [31:0] status;
    adc_on = 1'b1;
    adc_quiet = 1'b1;
    apb_write(ADDRESS_CONTROL, COMMAND_START);
    wait_status(STATUS_RUN, STATUS_RUN, 20, status);
    core_cycles(6);
    adc_quiet = 1'b0;
    wait_status(STATUS_TRIGGERED, STATUS_TRIGGERED, 20, status);
    if ((status & STATUS_RUN) == 0) begin
      report_error($sformatf("STATUS %h after the trigger, the acquisition is no longer running", status));
    end
  endtask

  task automatic stop_and_wait;
    logic [31:0] status;
    apb_write(ADDRESS_CONTROL, COMMAND_STOP);
    wait_status(STATUS_READABLE, STATUS_READABLE, 20, status);
  endtask

  // --------------------------------------------------------------------------
  // Placements
  // --------------------------------------------------------------------------

  // 2 ns first, then the shortest and the longest pulse of the known fault
  function automatic longint cut_width(input int index);
    case (index)
      0:       return 2000;
      1:       return 300;
      default: return 17000;
    endcase
  endfunction

  localparam int MAX_PLACEMENTS = CUT_WIDTHS * PHASE_GROUPS * PLACEMENTS;

  int     placements_run = 0;
  int     placements_failed = 0;
  int     placements_with_error = 0;
  longint placement_width [MAX_PLACEMENTS];
  longint placement_delay [MAX_PLACEMENTS];
  longint placement_phase [MAX_PLACEMENTS];
  bit     placement_failed [MAX_PLACEMENTS];

  // Offset k of a0 + 1 ns + k * 20 ns / 24, within the first APB cycle
  function automatic longint placement_delay_ps(input int placement);
    longint cycle_ps;
    cycle_ps = longint'(APB_PERIOD * 1000.0);
    return (CUT_FIRST_PS + longint'(placement) * cycle_ps / PLACEMENTS) % cycle_ps;
  endfunction

  // Outcome of one placement
  task automatic judge_placement(input string what, input int group, input int placement, input logic error);
    string       mismatches;
    logic [31:0] status;
    int          polls;
    longint      phase;
    int          slot;
    wait (cut_done);
    wait_core_ready(polls);
    check_reset_values(mismatches, status);
    phase = to_next_core_rise(cut_a0_ps);
    slot = placements_run;
    placements_run = placements_run + 1;
    placement_width[slot] = cut_width_ps;
    placement_delay[slot] = cut_placed_ps;
    placement_phase[slot] = phase;
    placement_failed[slot] = mismatches != "" || error !== 1'b1;
    placements_with_error = placements_with_error + int'(error === 1'b1);
    $display("%s, %s ns pulse, group %0d placement %2d: reset at a0 + %s ns, clk_core edge at a0 + %s ns, pslverr %b, STATUS %h, %0d polls, %s",
             what, ns_text(cut_width_ps), group, placement, ns_text(cut_placed_ps), ns_text(phase), error, status,
             polls, placement_failed[slot] ? "FAIL" : "pass");
    if (error !== 1'b1) begin
      report_error($sformatf("%s cut by a %s ns core reset at a0 + %s ns ended without pslverr", what,
                             ns_text(cut_width_ps), ns_text(cut_placed_ps)));
    end
    if (mismatches != "") begin
      report_error($sformatf("%s cut by a %s ns core reset at a0 + %s ns (clk_core edge at a0 + %s ns):%s", what,
                             ns_text(cut_width_ps), ns_text(cut_placed_ps), ns_text(phase), mismatches));
    end
    if (placement_failed[slot]) begin
      placements_failed = placements_failed + 1;
      recover();
    end
  endtask

  // Failures by width and clk_core phase
  bit placements_reported = 1'b0;

  function automatic int phase_bin(input longint phase_ps);
    longint bin;
    bin = phase_ps * PHASE_GROUPS / (2 * core_half_ps);
    return bin >= PHASE_GROUPS ? PHASE_GROUPS - 1 : int'(bin);
  endfunction

  function automatic longint bin_start(input int bin);
    return longint'(bin) * 2 * core_half_ps / PHASE_GROUPS;
  endfunction

  function automatic void report_placements(input string what);
    placements_reported = 1'b1;
    $display("%s placements: %0d run, %0d ended with pslverr, %0d failed, %0d moved off a clk_core edge", what,
             placements_run, placements_with_error, placements_failed, nudges);
    for (int width = 0; width < CUT_WIDTHS; width++) begin
      for (int bin = PHASE_GROUPS - 1; bin >= 0; bin--) begin
        string delays;
        int    total;
        int    failed;
        delays = "";
        total = 0;
        failed = 0;
        for (int slot = 0; slot < placements_run; slot++) begin
          if (placement_width[slot] == cut_width(width) && phase_bin(placement_phase[slot]) == bin) begin
            total = total + 1;
            if (placement_failed[slot]) begin
              failed = failed + 1;
              delays = {delays, " ", ns_text(placement_delay[slot])};
            end
          end
        end
        if (total > 0) begin
          $display("%s, %s ns pulses, clk_core edge at a0 + %s to %s ns: %0d of %0d failed%s%s", what,
                   ns_text(cut_width(width)), ns_text(bin_start(bin)), ns_text(bin_start(bin + 1)), failed, total,
                   failed > 0 ? ", reset at a0 +" : "", delays);
        end
      end
    end
    if (placements_run == 0) begin
      report_error($sformatf("no %s placement was run", what));
    end
  endfunction

  // After each group the low phase of one clk_apb cycle is lengthened by an
  // eighth of the core period, with the bus idle. In the last four groups an
  // idle APB cycle comes before the STOP or the cut write, which moves a0 by
  // 20 ns against the core edges.
  task automatic run_placements(input bit settings);
    for (int width = 0; width < CUT_WIDTHS; width++) begin
      cut_width_ps = cut_width(width);
      for (int group = 0; group < PHASE_GROUPS; group++) begin
        for (int placement = 0; placement < PLACEMENTS; placement++) begin
          if (settings) begin
            cut_settings(group, placement, group >= PHASE_GROUPS / 2);
          end else begin
            cut_start(group, placement, group >= PHASE_GROUPS / 2);
          end
        end
        stretch_apb(2 * core_half_ps / PHASE_GROUPS);
      end
    end
    adc_on = 1'b0;
    report_placements(test_name);
  endtask

  // --------------------------------------------------------------------------
  // Test start
  // --------------------------------------------------------------------------

  // Run, then STOP and START back to back
  task automatic cut_start(input int group, input int placement, input bit spaced);
    logic [31:0] unused;
    logic        stop_error;
    logic        start_error;
    load_own_set();
    run_to_trigger();
    if (spaced) begin
      @(negedge clk_apb);
    end
    apb_setup(1'b1, ADDRESS_CONTROL, COMMAND_STOP);
    apb_finish(unused, stop_error);
    arm_cut(placement_delay_ps(placement));
    apb_setup(1'b1, ADDRESS_CONTROL, COMMAND_START);
    apb_finish(unused, start_error);
    apb_idle();
    if (stop_error !== 1'b0) begin
      report_error("STOP in Run ended with pslverr");
    end
    judge_placement("start", group, placement, start_error);
  endtask

  // --------------------------------------------------------------------------
  // Test settings
  // --------------------------------------------------------------------------

  // Three settings, then the cut fourth, back to back unless spaced
  task automatic cut_settings(input int group, input int placement, input bit spaced);
    logic [31:0] unused;
    logic        error;
    int          target;
    target = (placement + group) % 4;
    for (int setting = 0; setting < 4; setting++) begin
      if (setting != target) begin
        apb_setup(1'b1, setting_address(setting), setting_value(setting));
        apb_finish(unused, error);
        if (error !== 1'b0) begin
          report_error($sformatf("write to %s in Idle ended with pslverr", register_name(setting + 2)));
        end
      end
    end
    if (spaced) begin
      apb_idle();
    end
    arm_cut(placement_delay_ps(placement));
    apb_setup(1'b1, setting_address(target), setting_value(target));
    apb_finish(unused, error);
    apb_idle();
    judge_placement({"settings ", register_name(target + 2)}, group, placement, error);
  endtask

  // --------------------------------------------------------------------------
  // Test sram
  // --------------------------------------------------------------------------

  // Pulses 0.25 and 0.6 of a period after the enabling edge
  function automatic longint sram_delay_ps(input int variant);
    return variant == 0 ? core_half_ps / 2 : core_half_ps * 6 / 5;
  endfunction

  task automatic after_sram_cut(input string what, input string outcome);
    string       mismatches;
    logic [31:0] status;
    int          polls;
    if (!sram_cut_on_access) begin
      report_error($sformatf("%s: A_MEN had fallen when the core reset came", what));
    end
    wait_core_ready(polls);
    check_reset_values(mismatches, status);
    $display("sram %s: reset at the enabling edge + %s ns, %s, STATUS %h, %0d polls", what,
             ns_text(sram_cut_placed_ps), outcome, status, polls);
    if (mismatches != "") begin
      report_error($sformatf("after a core reset during %s:%s", what, mismatches));
      recover();
    end
  endtask

  // Window write of a new word, cut while the SRAM is enabled. The write may
  // or may not have taken effect, so the word must read as either.
  task automatic cut_window_write(input int index, input logic [13:0] address, input int variant,
                                  inout logic [31:0] word);
    logic [31:0] unused;
    logic [31:0] written;
    logic [31:0] value;
    logic        error;
    string       what;
    what = $sformatf("%s window write, pulse %0d", sram_names[index], variant);
    written = ~word;
    fork
      apb_transfer(1'b1, address, written, unused, error);
      cut_sram_access(index, sram_delay_ps(variant));
    join
    after_sram_cut(what, $sformatf("pslverr %b", error));
    if (error !== 1'b1) begin
      report_error($sformatf("%s ended without pslverr", what));
    end
    apb_read(address, value);
    if (value !== word && value !== written) begin
      report_error($sformatf("%s: word reads %h, neither the old %h nor the written %h", what, value, word,
                             written));
    end
    word = value;
  endtask

  // The LOAD access ends before its SRAM read, so its outcome is only shown.
  task automatic cut_load(input int variant);
    logic [31:0] unused;
    logic        error;
    write_run_settings();
    fork
      apb_transfer(1'b1, ADDRESS_CONTROL, COMMAND_LOAD, unused, error);
      cut_sram_access(0, sram_delay_ps(variant));
    join
    after_sram_cut($sformatf("LOAD, pulse %0d", variant), $sformatf("pslverr %b", error));
  endtask

  task automatic cut_ring_write(input int variant);
    load_own_set();
    adc_on = 1'b1;
    adc_quiet = 1'b0;
    apb_write(ADDRESS_CONTROL, COMMAND_START);
    cut_sram_access(FIRST_RING, sram_delay_ps(variant));
    adc_on = 1'b0;
    after_sram_cut($sformatf("ring write, pulse %0d", variant), "running");
  endtask

  task automatic cut_capture_read(input int variant);
    fork
      capture_request(variant + 1, 0);
      cut_sram_access(FIRST_RING, sram_delay_ps(variant));
    join
    after_sram_cut($sformatf("capture read of row %0d, pulse %0d", variant + 1, variant), "request taken");
  endtask

  task automatic test_sram;
    for (int variant = 0; variant < 2; variant++) begin
      cut_window_write(0, coef_address(OWN_SET), variant, own_coef_low);
      cut_window_write(1, offset_address(OWN_SET), variant, own_offset);
    end

    // own set restored
    apb_write(coef_address(OWN_SET), OWN_COEF_LOW);
    apb_write(offset_address(OWN_SET), OWN_OFFSET);
    own_coef_low = OWN_COEF_LOW;
    own_offset = OWN_OFFSET;

    for (int variant = 0; variant < 2; variant++) begin
      cut_load(variant);
      cut_ring_write(variant);
      cut_capture_read(variant);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // First reset and one access to every SRAM
  task automatic prologue;
    string       mismatches;
    logic [31:0] status;
    int          polls;
    #1;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (4) @(negedge clk_apb);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    sram_judging = 1'b1;
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    wait_core_ready(polls);
    check_reset_values(mismatches, status);
    if (mismatches != "") begin
      report_error({"after the first reset:", mismatches});
    end
    write_sets();
    load_own_set();
    run_to_trigger();
    stop_and_wait();
    adc_on = 1'b0;
    capture_rows(4);
  endtask

  task automatic finish_run;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if ((test_name == "start" || test_name == "settings") && !placements_reported) begin
      report_placements(test_name);
    end
    report_sram_inputs();
    $display("%0d APB accesses, %0d ended with pslverr, %0d core cycles", apb_accesses, apb_errors, core_edges);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0.3f ns test %s: %0d errors", $realtime, test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    int seed;
    if ($value$plusargs("test=%s", test_name) == 0) begin
      test_name = "start";
    end
    if ($value$plusargs("seed=%d", seed) == 0) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", core_period) == 0) begin
      core_period = 8.0;
    end
    void'($urandom(seed));
    watchdog_cycles = test_name == "start" ? 400000 : test_name == "settings" ? 200000 : 40000;
    core_half_ps = longint'(core_period * 500.0);
    clocks_ready = 1'b1;
    $display("test %s, seed %0d, clk_core %0d ps, clk_apb %0d ps", test_name, seed, 2 * core_half_ps,
             longint'(APB_PERIOD * 1000.0));
    if (test_name != "start" && test_name != "settings" && test_name != "sram" && test_name != "reset_capture") begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
`ifndef SRAM_INPUTS
    if (test_name == "sram") begin
      report_error("test sram needs the SRAM input monitor (SRAM_INPUTS)");
      finish_run();
    end
`endif

    prologue();
    if (test_name == "start" || test_name == "settings") begin
      run_placements(test_name == "settings");
    end else if (test_name == "reset_capture") begin
      test_reset_capture();
    end else begin
      test_sram();
    end
    check_sets();
    core_cycles(10);
    finish_run();
  end

endmodule
