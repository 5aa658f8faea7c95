// ============================================================================
// tb_puppis_trig.sv  Self-checking top-level testbench for puppis_trig
// ============================================================================

`timescale 1ns / 1ps

// The clock delays come from +period_ns, so they are never zero at run time.
/* verilator lint_off ZERODLY */

module tb_puppis_trig;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [13:0] ADDRESS_CONTROL          = 14'h0000;
  localparam logic [13:0] ADDRESS_STATUS           = 14'h0004;
  localparam logic [13:0] ADDRESS_SET_SELECT       = 14'h0008;
  localparam logic [13:0] ADDRESS_POST_COUNT       = 14'h000C;
  localparam logic [13:0] ADDRESS_HOLD_LIMIT       = 14'h0010;
  localparam logic [13:0] ADDRESS_TRIGGER_MODE     = 14'h0014;
  localparam logic [13:0] ADDRESS_TRIGGER_POSITION = 14'h0018;
  localparam logic [13:0] ADDRESS_RING_POINTER     = 14'h001C;
  localparam logic [13:0] ADDRESS_COEF_WINDOW      = 14'h1000;
  localparam logic [13:0] ADDRESS_OFFSET_WINDOW    = 14'h2000;

  localparam logic [31:0] COMMAND_START = 32'h0000_0001;
  localparam logic [31:0] COMMAND_STOP  = 32'h0000_0002;
  localparam logic [31:0] COMMAND_LOAD  = 32'h0000_0004;

  localparam logic [31:0] STATUS_RUN           = 32'h0000_0001;
  localparam logic [31:0] STATUS_DRAIN         = 32'h0000_0002;
  localparam logic [31:0] STATUS_LOADING       = 32'h0000_0004;
  localparam logic [31:0] STATUS_TRIGGERED     = 32'h0000_0008;
  localparam logic [31:0] STATUS_READABLE      = 32'h0000_0010;
  localparam logic [31:0] STATUS_WRAPPED       = 32'h0000_0020;
  localparam logic [31:0] STATUS_START_PENDING = 32'h0000_0040;

  localparam logic [31:0] MASK_SET_SELECT   = 32'h0000_01FF;
  localparam logic [31:0] MASK_POST_COUNT   = 32'h0000_01FF;
  localparam logic [31:0] MASK_HOLD_LIMIT   = 32'h0000_00FF;
  localparam logic [31:0] MASK_TRIGGER_MODE = 32'h0000_0003;

  // --------------------------------------------------------------------------
  // Bench limits and timing rules
  // --------------------------------------------------------------------------

  localparam logic [31:0] CASE_FORMAT_TAG = 32'h5054_0001;
  localparam int          STREAM_DEPTH    = 32768;
  localparam int          TRIG_TAIL       = 16;
  localparam int          SEEN_DEPTH      = STREAM_DEPTH + 4096;
  localparam int          RING_ROWS       = 512;
  localparam int          RING_WORDS      = 2048;
  localparam int          NON_LIVE_BLOCKS = 4;
  localparam int          TRIGGER_LATENCY = 8;
  localparam int          RING_WRITE_EDGE = 5;
  localparam int          DRAIN_CYCLES    = 8;
  localparam int          CAPTURE_LATENCY = 3;
  localparam int          ERROR_LIMIT     = 25;
  localparam int          APB_WAIT_LIMIT  = 4000;
  localparam real         APB_PERIOD      = 20.0;
  localparam real         APB_PHASE       = 3.7;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real         core_period = 8.0;
  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_apb_n = 1'b1;

  logic [63:0] adc_data = 64'd0;
  logic        adc_valid = 1'b0;
  wire         trig_valid;
  wire         trig_slope;
  wire  [2:0]  trig_lane;
  wire  [15:0] trig_cmp;

  logic        cap_req_valid = 1'b0;
  wire         cap_req_ready;
  logic [10:0] cap_req_addr = 11'd0;
  wire         cap_rsp_valid;
  logic        cap_rsp_ready = 1'b0;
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

  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", core_period) == 0) begin
      core_period = 8.0;
    end
    forever begin
      #(core_period / 2.0);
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
  // Run state
  // --------------------------------------------------------------------------

  string       test_name = "workload";
  int          error_count = 0;
  int          aims_planned = 0;
  int          aims_hit = 0;
  int unsigned watchdog_cycles = 100000;
  bit          checking = 1'b0;
  bit          expect_not_readable = 1'b0;
  bit          capture_active = 1'b0;

  // Rising edges of clk_core, read at falling edges
  int unsigned core_edge = 0;
  real         core_edge_time = 0.0;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    core_edge_time <= $realtime;
  end

  // Edge times in ps, from the first edges and the spacing measured in the run.
  // Accesses are placed from them, so an uneven clock fails the run.
  longint      core_first_ps = -1;
  longint      core_period_ps = 0;
  longint      apb_first_rise_ps = -1;
  longint      apb_first_fall_ps = -1;
  longint      apb_period_ps = 0;
  int unsigned apb_rise_count = 0;
  int unsigned apb_fall_count = 0;
  longint      apb_setup_ps = 0;   // setup edge of the last access
  int          apb_setup_fall = 0;

  bit finished = 1'b0;

  task automatic finish_run;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("clk_core %0d ps and clk_apb %0d ps as measured", core_period_ps, apb_period_ps);
    $display("AIMS %0d of %0d hit", aims_hit, aims_planned);
    if (error_count == 0) begin
      $display("%0.1f ns test %s finished after %0d core cycles", $realtime, test_name, core_edge);
      $display("BENCH PASS");
    end else begin
      $display("%0.1f ns test %s: %0d errors", $realtime, test_name, error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count = error_count + 1;
    $display("%0.1f ns ERROR %s", $realtime, message);
  endtask

  task automatic report_fatal(input string message);
    error_count = error_count + 1;
    $display("%0.1f ns ERROR %s", $realtime, message);
    finish_run();
  endtask

  always @(error_count) begin
    if (error_count >= ERROR_LIMIT) begin
      $display("%0.1f ns error limit reached", $realtime);
      finish_run();
    end
  end

  always @(posedge clk_core) begin
    if (core_edge > watchdog_cycles) begin
      report_fatal($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_edge));
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // A reset is judged from the sample after the one that first saw it, so it has
  // reached the registers whatever the order of processes at that instant.
  logic core_reset_sampled = 1'b1;
  logic apb_reset_sampled = 1'b1;

  // Core-domain outputs, judged only once the first reset has acted
  always @(negedge clk_core) begin
    if (checking && !(rst_core_n === 1'b0 && core_reset_sampled !== 1'b0)) begin
      if (rst_core_n === 1'b0) begin
        if (trig_valid !== 1'b0) begin
          report_error("trig_valid is not low during core reset");
        end
        if (cap_req_ready !== 1'b0) begin
          report_error("cap_req_ready is not low during core reset");
        end
      end else begin
        if ($isunknown({trig_valid, trig_slope, trig_lane, trig_cmp})) begin
          report_error($sformatf("trig outputs unknown: %b %b %b %b", trig_valid, trig_slope, trig_lane, trig_cmp));
        end
        if ($isunknown({cap_req_ready, cap_rsp_valid})) begin
          report_error($sformatf("capture handshake unknown: ready %b valid %b", cap_req_ready, cap_rsp_valid));
        end
        if (expect_not_readable && cap_req_ready !== 1'b0) begin
          report_error("cap_req_ready is high while an acquisition is running or starting");
        end
        if (!capture_active && cap_rsp_valid !== 1'b0) begin
          report_error("cap_rsp_valid is high with no capture read outstanding");
        end
      end
    end
    core_reset_sampled = rst_core_n;
  end

  always @(negedge clk_apb) begin
    if (checking && rst_apb_n === 1'b0 && apb_reset_sampled === 1'b0 && apb_pready !== 1'b0) begin
      report_error("apb_pready is not low during APB reset");
    end
    apb_reset_sampled = rst_apb_n;
  end

  // --------------------------------------------------------------------------
  // Data path clock gate
  // --------------------------------------------------------------------------

  // The gate must be on in Run, Drain and the start cycle, and off in Idle and
  // while a start waits. The bench follows the acquisition from the ports, but the
  // enable itself lies inside the design, which this bench may not reach. The
  // wrapper tb_gate_rules therefore sets gate_rules and passes the enable to
  // judge_datapath_gate at every falling edge of clk_core. Without the wrapper
  // gate_rules stays 0 and nothing below acts.
  //
  // Where a command acts at an edge that the ports do not show, the edges inside
  // its APB access are left unjudged, so no rule needs a tolerance of a cycle.
  localparam int GATE_HISTORY = 65536;
  localparam int GATE_NEVER   = 32'h7FFF_FFFF;

  // Acquisition as seen from the ports
  localparam int GATE_UNKNOWN  = 0;  // before the first reset, not judged
  localparam int GATE_IDLE     = 1;
  localparam int GATE_STARTING = 2;  // START written, not yet seen to act, not judged
  localparam int GATE_RUN      = 3;
  localparam int GATE_DRAIN    = 4;  // on through gate_on_until, off from gate_off_from

  bit   gate_rules = 1'b0;
  int   gate_state = GATE_UNKNOWN;
  int   gate_on_until = 0;
  int   gate_off_from = GATE_NEVER;
  int   gate_freeze_line = -1;
  int   gate_freeze_edge = -1;
  bit   gate_start_open = 1'b0;
  bit   gate_stop_open = 1'b0;
  bit   gate_start_watch = 1'b0;
  bit   gate_start_aimed = 1'b0;  // a START set up in Run that the test aims into a drain
  int   gate_start_first = 0;
  bit   gate_mismatch = 1'b0;
  logic gate_reset_sampled = 1'b1;

  // Enable per rising edge, as read at the falling edge before it
  bit   gate_history [0:GATE_HISTORY-1];

  // Summary figures
  int   gate_edges_off = 0;
  int   gate_edges_on = 0;
  int   gate_start_edges = 0;
  int   gate_drains = 0;

  function automatic string gate_state_text(input int state);
    case (state)
      GATE_IDLE:     return "Idle";
      GATE_STARTING: return "a start";
      GATE_RUN:      return "Run";
      GATE_DRAIN:    return "Drain";
      default:       return "an unknown state";
    endcase
  endfunction

  function automatic bit gate_control_write(input bit write, input logic [13:0] address);
    return write && (address & 14'h3FFC) == ADDRESS_CONTROL;
  endfunction

  // A START or STOP that reaches the bus at edge first_edge can act from edge
  // first_edge + 1, and a STOP in Run then stops at an edge D of at least that one.
  // A START that a test aims into the drain of a freeze is set up in Run and
  // taken as written in Drain.
  function automatic void gate_note_setup(input bit write, input logic [13:0] address, input logic [31:0] data,
                                          input int first_edge);
    if (!gate_rules || !checking || !gate_control_write(write, address)) begin
      return;
    end
    if (data[2:0] == COMMAND_START[2:0]
        && (gate_state == GATE_IDLE || gate_state == GATE_DRAIN || gate_state == GATE_RUN && gate_start_aimed)) begin
      gate_start_open = 1'b1;
      if (gate_state == GATE_IDLE) begin
        gate_state = GATE_STARTING;
        // In Idle only a start clears a nonzero trigger bus, so the bus shows the start edge.
        gate_start_watch = rst_core_n === 1'b1 && trig_seen_fields() !== 20'd0;
        gate_start_first = first_edge + 1;
      end
    end else if (data[2:0] == COMMAND_STOP[2:0] && gate_state == GATE_RUN) begin
      gate_state = GATE_DRAIN;
      gate_stop_open = 1'b1;
      gate_on_until = first_edge + 1 + DRAIN_CYCLES;
      // a freeze due before the stop can act ends Run first
      if (gate_freeze_edge >= 0 && gate_freeze_edge + DRAIN_CYCLES < gate_on_until) begin
        gate_on_until = gate_freeze_edge + DRAIN_CYCLES;
      end
      gate_off_from = GATE_NEVER;
    end
  endfunction

  // A START access completes only once the start has acted, and a STOP has acted
  // by the end of its access, so its drain is over after edge last_edge + 8. A
  // STATUS read that shows READABLE means Idle with no start pending.
  function automatic void gate_note_end(input bit write, input logic [13:0] address, input logic [31:0] data,
                                        input logic error, input int last_edge);
    if (!gate_rules || !checking) begin
      return;
    end
    if (gate_control_write(write, address) && data[2:0] == COMMAND_START[2:0]) begin
      if (gate_start_open && error === 1'b0) begin
        gate_state = GATE_RUN;
      end else if (gate_state == GATE_STARTING) begin
        gate_state = GATE_IDLE;
      end
      gate_start_open = 1'b0;
      gate_start_watch = 1'b0;
    end else if (gate_control_write(write, address) && data[2:0] == COMMAND_STOP[2:0]) begin
      if (gate_stop_open && gate_state == GATE_DRAIN) begin
        gate_off_from = last_edge + DRAIN_CYCLES + 1;
      end
      gate_stop_open = 1'b0;
    end else if (!write && (address & 14'h3FFC) == ADDRESS_STATUS && error === 1'b0
                 && (data & STATUS_READABLE) != 0) begin
      gate_state = GATE_IDLE;
    end
  endfunction

  // Called by tb_gate_rules at every falling edge of clk_core. The enable read
  // there decides whether the next rising edge reaches the data path.
  task automatic judge_datapath_gate(input logic enable);
    int gate_edge;
    int expected;

    if (!gate_rules) begin
      return;
    end
    gate_edge = int'(core_edge) + 1;
    gate_history[gate_edge % GATE_HISTORY] = enable === 1'b1;

    // core reset
    if (checking && rst_core_n === 1'b0) begin
      gate_state = GATE_IDLE;
      gate_start_open = 1'b0;
      gate_stop_open = 1'b0;
      gate_start_watch = 1'b0;
      gate_freeze_edge = -1;
    end

    if (checking && gate_state != GATE_UNKNOWN) begin
      // freeze at edge F, drain through F + 8
      if (gate_freeze_edge >= 0 && gate_edge > gate_freeze_edge) begin
        if (gate_state == GATE_RUN) begin
          gate_state = GATE_DRAIN;
          gate_on_until = gate_freeze_edge + DRAIN_CYCLES;
          gate_off_from = gate_freeze_edge + DRAIN_CYCLES + 1;
        end
        gate_freeze_edge = -1;
      end
      if (gate_state == GATE_DRAIN && gate_edge >= gate_off_from) begin
        gate_state = gate_start_open ? GATE_STARTING : GATE_IDLE;
      end

      // A start seen at edge S has the gate off from the START write up to edge
      // S - 1 and on at S, the start cycle, and Run follows.
      if (gate_start_watch && gate_state == GATE_STARTING && trig_now() === 21'd0) begin
        for (int past = gate_start_first; past < int'(core_edge); past++) begin
          if (gate_history[past % GATE_HISTORY] !== 1'b0) begin
            report_error($sformatf("data path clock gate on for edge %0d while a start waits (start edge %0d)",
                                   past, core_edge));
            break;
          end
        end
        if (gate_history[core_edge % GATE_HISTORY] !== 1'b1) begin
          report_error($sformatf("data path clock gate off for the start edge %0d", core_edge));
        end
        gate_start_edges = gate_start_edges + 1;
        gate_start_watch = 1'b0;
        gate_state = GATE_RUN;
      end

      case (gate_state)
        GATE_IDLE:  expected = 0;
        GATE_RUN:   expected = 1;
        GATE_DRAIN: expected = gate_edge <= gate_on_until ? 1 : -1;
        default:    expected = -1;
      endcase

      // judged from the sample after the one that first saw a core reset
      if (!(rst_core_n === 1'b0 && gate_reset_sampled !== 1'b0)) begin
        if ($isunknown(enable)) begin
          report_error($sformatf("data path clock gate enable unknown for edge %0d", gate_edge));
        end else if (expected >= 0 && enable !== 1'(expected)) begin
          // one report for each stretch of wrong edges
          if (!gate_mismatch) begin
            report_error($sformatf("data path clock gate %s for edge %0d in %s, expected %s",
                                   enable ? "on" : "off", gate_edge, gate_state_text(gate_state),
                                   expected == 1 ? "on" : "off"));
          end
          gate_mismatch = 1'b1;
        end else begin
          gate_mismatch = 1'b0;
        end
        gate_edges_off = gate_edges_off + int'(expected == 0);
        gate_edges_on = gate_edges_on + int'(expected == 1);
      end
    end
    gate_reset_sampled = rst_core_n;
  endtask

  // Every test passes through Idle and Run, so judging neither means the enable
  // never reached the bench.
  task automatic report_gate_rules;
    if (!gate_rules) begin
      return;
    end
    $display("%0.1f ns data path gate: %0d edges judged off, %0d on, %0d start edges, %0d drains from a known edge",
             $realtime, gate_edges_off, gate_edges_on, gate_start_edges, gate_drains);
    if (gate_edges_off == 0 || gate_edges_on == 0) begin
      report_error("the data path gate rules judged no edge in Idle or none in Run");
    end
  endtask

  // Stop whose last accepted block D lies between edges first_block and
  // last_block. The gate must be on for edges first_block + 1 to first_block + 8
  // and off from last_block + 9 up to now.
  task automatic check_gate_drain(input int first_block, input int last_block, input string what);
    if (!gate_rules) begin
      return;
    end
    gate_drains = gate_drains + 1;
    for (int gate_edge = first_block + 1; gate_edge <= first_block + DRAIN_CYCLES; gate_edge++) begin
      if (gate_history[gate_edge % GATE_HISTORY] !== 1'b1) begin
        report_error($sformatf("%s: data path clock gate off for edge %0d, in the drain after edge %0d", what,
                               gate_edge, first_block));
        return;
      end
    end
    if (int'(core_edge) - last_block >= GATE_HISTORY) begin
      report_fatal($sformatf("%s: edge %0d is no longer in the gate history", what, last_block));
    end
    for (int gate_edge = last_block + DRAIN_CYCLES + 1; gate_edge <= int'(core_edge); gate_edge++) begin
      if (gate_history[gate_edge % GATE_HISTORY] !== 1'b0) begin
        report_error($sformatf("%s: data path clock gate on for edge %0d, after the drain from edge %0d", what,
                               gate_edge, last_block));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Utilities
  // --------------------------------------------------------------------------

  // Every process that draws numbers seeds its own generator from +seed, because
  // a simulator may keep one generator per process.
  function automatic void seed_process(input int stream);
    int seed;
    if ($value$plusargs("seed=%d", seed) == 0) begin
      seed = 1;
    end
    void'($urandom(seed * 16 + stream));
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [13:0] coef_address(input int set);
    return ADDRESS_COEF_WINDOW + 14'(set * 8);
  endfunction

  function automatic logic [13:0] offset_address(input int set);
    return ADDRESS_OFFSET_WINDOW + 14'(set * 4);
  endfunction

  function automatic logic [31:0] offset_word(input int upper, input int lower, input int hysteresis,
                                              input int time_constant);
    logic [31:0] word;
    word = 32'd0;
    word[9:0] = 10'(upper);
    word[19:10] = 10'(lower);
    word[25:20] = 6'(hysteresis);
    word[29:26] = 4'(time_constant);
    return word;
  endfunction

  function automatic string trig_text(input logic [20:0] value);
    return $sformatf("valid %b slope %b lane %0d cmp %h", value[20], value[19], value[18:16], value[15:0]);
  endfunction

  function automatic logic [20:0] trig_now();
    return {trig_valid, trig_slope, trig_lane, trig_cmp};
  endfunction

  function automatic logic [19:0] trig_seen_fields();
    return {trig_slope, trig_lane, trig_cmp};
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge clk_apb);
  endtask

  // --------------------------------------------------------------------------
  // Clock edges
  // --------------------------------------------------------------------------

  // $realtime is read into a variable first, because Verilator gives it in whole
  // ns when it stands in the return expression of a function.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk_core) begin
    if (core_edge == 0) begin
      core_first_ps = now_ps();
    end else if (core_edge == 1) begin
      core_period_ps = now_ps() - core_first_ps;
    end else if (now_ps() != core_first_ps + longint'(core_edge) * core_period_ps) begin
      report_error($sformatf("clk_core edge %0d at %0d ps breaks the spacing of %0d ps", core_edge + 1, now_ps(),
                             core_period_ps));
    end
  end

  always @(posedge clk_apb) begin
    if (apb_rise_count == 0) begin
      apb_first_rise_ps = now_ps();
    end else if (apb_rise_count == 1) begin
      apb_period_ps = now_ps() - apb_first_rise_ps;
    end else if (now_ps() != apb_first_rise_ps + longint'(apb_rise_count) * apb_period_ps) begin
      report_error($sformatf("clk_apb rising edge at %0d ps breaks the spacing of %0d ps", now_ps(), apb_period_ps));
    end
    apb_rise_count <= apb_rise_count + 1;
  end

  always @(negedge clk_apb) begin
    if (apb_fall_count == 0) begin
      apb_first_fall_ps = now_ps();
    end else if (now_ps() != apb_first_fall_ps + longint'(apb_fall_count) * apb_period_ps) begin
      report_error($sformatf("clk_apb falling edge at %0d ps breaks the spacing of %0d ps", now_ps(), apb_period_ps));
    end
    apb_fall_count <= apb_fall_count + 1;
  end

  function automatic longint core_edge_ps(input int target_edge);
    return core_first_ps + (longint'(target_edge) - 1) * core_period_ps;
  endfunction

  function automatic longint apb_fall_ps(input int fall);
    return apb_first_fall_ps + (longint'(fall) - 1) * apb_period_ps;
  endfunction

  // Rising edge of clk_apb after a time, 0 being the first one after it
  function automatic longint apb_rise_after_ps(input longint time_ps, input int rise);
    longint rises_before;
    rises_before = time_ps < apb_first_rise_ps ? 0 : (time_ps - apb_first_rise_ps) / apb_period_ps + 1;
    return apb_first_rise_ps + (rises_before + longint'(rise)) * apb_period_ps;
  endfunction

  // --------------------------------------------------------------------------
  // APB crossing
  // --------------------------------------------------------------------------

  // An access leaves the APB domain at a rising edge of clk_apb some cycles after
  // its setup edge. A read then samples its register, and a write acts, a fixed
  // number of clk_core edges after the first core edge that follows. Reads and
  // writes leave at the same rising edge. The bench keeps every rising edge and
  // edge count that agree with all accesses measured so far, and places an
  // access only where all of them give the same edge.
  //
  // Where a core edge lies within the guard of the rising edge, the order of
  // the two is left open, because it is a race in a simulator.
  localparam int     CROSSING_RISES    = 4;
  localparam int     CROSSING_EDGES    = 16;
  localparam longint CROSSING_GUARD_PS = 50;
  localparam int     ACCESS_READ       = 0;
  localparam int     ACCESS_WRITE      = 1;

  // Edge counts still open for each rising edge, reads and writes apart
  logic [CROSSING_EDGES-1:0] crossing_open [0:1][0:CROSSING_RISES-1];
  int                        crossing_seen [0:1] = '{0, 0};

  initial begin
    foreach (crossing_open[kind, rise]) begin
      crossing_open[kind][rise] = '1;
    end
  end

  // First rising edge of clk_core after a time, or -1 within the guard of an edge
  function automatic int core_edge_after(input longint time_ps);
    longint since;
    longint rest;
    if (core_period_ps <= 0 || time_ps < core_first_ps) begin
      return -1;
    end
    since = time_ps - core_first_ps;
    rest = since % core_period_ps;
    if (rest <= CROSSING_GUARD_PS || core_period_ps - rest <= CROSSING_GUARD_PS) begin
      return -1;
    end
    return int'(since / core_period_ps) + 2;
  endfunction

  function automatic bit crossing_rise_open(input int rise);
    return crossing_open[ACCESS_READ][rise] != 0 && crossing_open[ACCESS_WRITE][rise] != 0;
  endfunction

  // Edge at which an access set up at setup_ps samples (read) or acts (write), or
  // -1 where the measured crossings disagree or an edge lies within the guard
  function automatic int crossing_edge(input int kind, input longint setup_ps);
    logic [CROSSING_EDGES-1:0] counts;
    int                        target_edge;
    int                        first;
    target_edge = -1;
    if (crossing_seen[kind] == 0) begin
      return -1;
    end
    for (int rise = 0; rise < CROSSING_RISES; rise++) begin
      counts = crossing_open[kind][rise];
      if (crossing_rise_open(rise)) begin
        first = core_edge_after(apb_rise_after_ps(setup_ps, rise));
        if (first < 0 || $countones(counts) != 1 || target_edge >= 0 && first + $clog2(counts) != target_edge) begin
          return -1;
        end
        target_edge = first + $clog2(counts);
      end
    end
    return target_edge;
  endfunction

  // Whether a read set up at setup_ps would tell the open candidates apart, as
  // two of them outside the guard give different edges
  function automatic bit crossing_splits(input longint setup_ps);
    int first;
    int seen;
    seen = -1;
    for (int rise = 0; rise < CROSSING_RISES; rise++) begin
      first = core_edge_after(apb_rise_after_ps(setup_ps, rise));
      if (crossing_rise_open(rise) && first >= 0) begin
        for (int count = 0; count < CROSSING_EDGES; count++) begin
          if (crossing_open[ACCESS_READ][rise][count]) begin
            if (seen >= 0 && first + count != seen) begin
              return 1'b1;
            end
            seen = first + count;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Whether no open rising edge after setup_ps lies within the guard of a core edge
  function automatic bit crossing_clear(input longint setup_ps);
    for (int rise = 0; rise < CROSSING_RISES; rise++) begin
      if (crossing_rise_open(rise) && core_edge_after(apb_rise_after_ps(setup_ps, rise)) < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // An access set up at setup_ps that was seen to sample or act at target_edge
  task automatic crossing_observe(input int kind, input longint setup_ps, input int target_edge, input string what);
    int first;
    int count;
    bit open;
    for (int rise = 0; rise < CROSSING_RISES; rise++) begin
      first = core_edge_after(apb_rise_after_ps(setup_ps, rise));
      count = target_edge - first;
      if (first >= 0) begin
        crossing_open[kind][rise] = count >= 0 && count < CROSSING_EDGES
                                    ? crossing_open[kind][rise] & CROSSING_EDGES'(1) << count : '0;
      end
    end
    crossing_seen[kind] = crossing_seen[kind] + 1;
    open = 1'b0;
    for (int rise = 0; rise < CROSSING_RISES; rise++) begin
      open = open || crossing_rise_open(rise);
    end
    if (!open) begin
      report_error($sformatf("%s set up at %0d ps and seen at edge %0d fits no crossing", what, setup_ps, target_edge));
    end
  endtask

  task automatic report_crossing;
    string pairs;
    pairs = "";
    for (int kind = 0; kind < 2; kind++) begin
      for (int rise = 0; rise < CROSSING_RISES; rise++) begin
        for (int count = 0; count < CROSSING_EDGES; count++) begin
          if (crossing_rise_open(rise) && crossing_open[kind][rise][count]) begin
            pairs = {pairs, $sformatf(" %s %0d+%0d", kind == ACCESS_READ ? "read" : "write", rise, count)};
          end
        end
      end
    end
    $display("%0.1f ns crossing from %0d reads and %0d writes, clk_core %0d ps, clk_apb %0d ps, rising edge + edges:%s",
             $realtime, crossing_seen[ACCESS_READ], crossing_seen[ACCESS_WRITE], core_period_ps, apb_period_ps, pairs);
  endtask

  // Tests post their questions to one process, so the loops of the crossing are
  // compiled once. A question asks for the edge of an access set up at a given
  // time, or for the first falling edge of clk_apb after `after_fall` at which
  // an access set up samples or acts at an edge from first_edge to last_edge,
  // at which a read splits the open candidates, or at which no open rising edge
  // is within the guard. The last two search only the falls up to the core edge
  // last_edge. A fall or edge that cannot be given is -1.
  localparam int QUESTION_EDGE  = 0;
  localparam int QUESTION_PLAN  = 1;
  localparam int QUESTION_SPLIT = 2;
  localparam int QUESTION_CLEAR = 3;
  localparam int PLAN_FALLS     = 400;

  bit     crossing_asked = 1'b0;
  int     crossing_question;
  int     crossing_kind;
  longint crossing_setup_ps;
  int     crossing_after_fall;
  int     crossing_first_edge;
  int     crossing_last_edge;
  int     crossing_fall;
  int     crossing_answer;

  initial begin : crossing_desk
    forever begin
      wait (crossing_asked == 1'b1);
      crossing_fall = -1;
      crossing_answer = -1;
      if (crossing_question == QUESTION_EDGE) begin
        crossing_answer = crossing_edge(crossing_kind, crossing_setup_ps);
      end else if (crossing_question == QUESTION_PLAN) begin
        for (int fall = crossing_after_fall + 1; fall <= crossing_after_fall + PLAN_FALLS; fall++) begin
          crossing_answer = crossing_edge(crossing_kind, apb_fall_ps(fall));
          if (crossing_answer >= crossing_first_edge && crossing_answer <= crossing_last_edge) begin
            crossing_fall = fall;
            break;
          end
        end
        if (crossing_fall < 0) begin
          crossing_answer = -1;
        end
      end else begin
        for (int fall = crossing_after_fall + 1; apb_fall_ps(fall) < core_edge_ps(crossing_last_edge); fall++) begin
          if (crossing_question == QUESTION_SPLIT ? crossing_splits(apb_fall_ps(fall))
                                                  : crossing_clear(apb_fall_ps(fall))) begin
            crossing_fall = fall;
            break;
          end
        end
      end
      crossing_asked = 1'b0;
    end
  end

  task automatic access_edge(input int kind, input longint setup_ps, output int target_edge);
    crossing_question = QUESTION_EDGE;
    crossing_kind = kind;
    crossing_setup_ps = setup_ps;
    crossing_asked = 1'b1;
    wait (crossing_asked == 1'b0);
    target_edge = crossing_answer;
  endtask

  task automatic plan_access(input int kind, input int after_fall, input int first_edge, input int last_edge,
                             output int fall, output int target_edge);
    crossing_question = QUESTION_PLAN;
    crossing_kind = kind;
    crossing_after_fall = after_fall;
    crossing_first_edge = first_edge;
    crossing_last_edge = last_edge;
    crossing_asked = 1'b1;
    wait (crossing_asked == 1'b0);
    fall = crossing_fall;
    target_edge = crossing_answer;
  endtask

  // First fall after after_fall, set up no later than core edge last_edge, at
  // which an access meets the question, or -1
  task automatic find_fall(input int question, input int after_fall, input int last_edge, output int fall);
    crossing_question = question;
    crossing_after_fall = after_fall;
    crossing_last_edge = last_edge;
    crossing_asked = 1'b1;
    wait (crossing_asked == 1'b0);
    fall = crossing_fall;
  endtask

  // The next access posted is set up at falling edge `fall`, which must lie ahead
  // and find the bus free
  task automatic wait_for_fall(input int fall);
    wait (int'(apb_fall_count) >= fall - 1);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Aims
  // --------------------------------------------------------------------------

  // Every access or event that a run places at a chosen core edge is reported in
  // one line, and one that misses its edge fails the run.
  task automatic report_aim(input string label, input int target_edge, input bit hit, input string detail);
    aims_planned = aims_planned + 1;
    if (hit) begin
      aims_hit = aims_hit + 1;
      $display("AIM %s edge %0d hit", label, target_edge);
    end else begin
      $display("AIM %s edge %0d missed", label, target_edge);
      report_error($sformatf("aim %s at edge %0d missed: %s", label, target_edge, detail));
    end
  endtask

  // Whether the last access was set up at falling edge `fall` and samples or
  // acts at target_edge, with what it did instead
  task automatic check_plan(input int kind, input int fall, input int target_edge, output bit on_plan,
                            output string text);
    int seen;
    access_edge(kind, apb_setup_ps, seen);
    on_plan = fall >= 0 && apb_setup_fall == fall && seen == target_edge;
    text = $sformatf("set up at fall %0d, its edge %0d", apb_setup_fall, seen);
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  int unsigned apb_start_edge;
  int unsigned apb_end_edge;
  int          apb_wait_cycles;

  // One process drives the bus and checks every access, and the tasks below only
  // post an access. The simulators expand a task at each call, so this keeps the
  // compiled bench small.
  localparam int APB_RAW   = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_READ  = 2;
  localparam int APB_CHECK = 3;
  localparam int APB_ERROR = 4;
  localparam int APB_POLL  = 5;

  bit          apb_pending = 1'b0;
  int          apb_command_kind;
  bit          apb_command_write;
  logic [13:0] apb_command_address;
  logic [31:0] apb_command_data;
  logic [31:0] apb_command_mask;
  string       apb_command_text;
  int          apb_poll_limit = 50;
  logic [31:0] apb_result_data;
  logic        apb_result_error;

  task automatic apb_operation(input int kind, input bit write, input logic [13:0] address, input logic [31:0] data,
                               input logic [31:0] mask, input string what);
    apb_command_kind = kind;
    apb_command_write = write;
    apb_command_address = address;
    apb_command_data = data;
    apb_command_mask = mask;
    apb_command_text = what;
    apb_pending = 1'b1;
    wait (apb_pending == 1'b0);
  endtask

  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    apb_operation(APB_RAW, write, address, write_data, 32'd0, "");
    read_data = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    apb_operation(APB_WRITE, 1'b1, address, data, 32'd0, "");
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    apb_operation(APB_READ, 1'b0, address, 32'd0, 32'd0, "");
    data = apb_result_data;
  endtask

  task automatic apb_check(input logic [13:0] address, input logic [31:0] expected, input string what);
    apb_operation(APB_CHECK, 1'b0, address, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic apb_expect_error(input bit write, input logic [13:0] address, input logic [31:0] data,
                                  input string what);
    apb_operation(APB_ERROR, write, address, data, 32'd0, what);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             output logic [31:0] status);
    apb_poll_limit = limit;
    apb_operation(APB_POLL, 1'b0, ADDRESS_STATUS, value, mask, "");
    status = apb_result_data;
  endtask

  // Setup at a falling edge of clk_apb, completion at the rising edge after pready
  initial begin : apb_master
    int waited;
    int polls;
    seed_process(1);
    forever begin
      wait (apb_pending == 1'b1);
      polls = 0;
      forever begin
        @(negedge clk_apb);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_command_write;
        apb_paddr = apb_command_address;
        apb_pwdata = apb_command_write ? apb_command_data : $urandom;
        apb_start_edge = core_edge;
        apb_setup_ps = now_ps();
        apb_setup_fall = int'(apb_fall_count) + 1;
        gate_note_setup(apb_command_write, apb_command_address, apb_pwdata, int'(apb_start_edge));
        @(negedge clk_apb);
        apb_penable = 1'b1;
        waited = 0;
        while (apb_pready !== 1'b1) begin
          if (rst_apb_n === 1'b1 && apb_pready !== 1'b0 && checking) begin
            report_error($sformatf("apb_pready unknown during access to %h", apb_command_address));
          end
          if (waited > APB_WAIT_LIMIT) begin
            report_fatal($sformatf("APB access to %h never completed", apb_command_address));
          end
          waited = waited + 1;
          @(negedge clk_apb);
        end
        apb_wait_cycles = waited;
        apb_result_data = apb_prdata;
        apb_result_error = apb_pslverr;
        @(posedge clk_apb);
        apb_end_edge = core_edge;
        gate_note_end(apb_command_write, apb_command_address, apb_command_write ? apb_pwdata : apb_result_data,
                      apb_result_error, int'(apb_end_edge));
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (apb_command_kind != APB_POLL || apb_result_error !== 1'b0
            || (apb_result_data & apb_command_mask) === apb_command_data) begin
          break;
        end
        polls = polls + 1;
        if (polls > apb_poll_limit) begin
          report_fatal($sformatf("STATUS stayed %h waiting for %h under mask %h", apb_result_data, apb_command_data,
                                 apb_command_mask));
        end
      end

      // outcome
      if ($isunknown(apb_result_error)) begin
        report_error($sformatf("apb_pslverr unknown at the end of access to %h", apb_command_address));
      end else if (!apb_command_write && apb_result_error === 1'b0 && $isunknown(apb_result_data)) begin
        report_error($sformatf("apb_prdata unknown in read of %h: %h", apb_command_address, apb_result_data));
      end
      if (apb_command_kind == APB_ERROR) begin
        if (apb_result_error !== 1'b1) begin
          report_error($sformatf("%s: %s of %h completed without pslverr", apb_command_text,
                                 apb_command_write ? "write" : "read", apb_command_address));
        end
      end else if (apb_command_kind != APB_RAW && apb_result_error !== 1'b0) begin
        report_error($sformatf("%s of %h (data %h) ended with pslverr", apb_command_write ? "write" : "read",
                               apb_command_address, apb_command_data));
      end else if (apb_command_kind == APB_CHECK && apb_result_data !== apb_command_data) begin
        report_error($sformatf("%s: read %h from %h, expected %h", apb_command_text, apb_result_data,
                               apb_command_address, apb_command_data));
      end
      apb_pending = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  logic [31:0] model_set_select;
  logic [31:0] model_post_count;
  logic [31:0] model_hold_limit;
  logic [31:0] model_trigger_mode;

  task automatic reset_register_model;
    model_set_select = 32'd0;
    model_post_count = 32'd0;
    model_hold_limit = 32'd0;
    model_trigger_mode = 32'd1;
  endtask

  task automatic perform_check_settings(input string what);
    apb_check(ADDRESS_SET_SELECT, model_set_select, {what, ": SET_SELECT"});
    apb_check(ADDRESS_POST_COUNT, model_post_count, {what, ": POST_COUNT"});
    apb_check(ADDRESS_HOLD_LIMIT, model_hold_limit, {what, ": HOLD_LIMIT"});
    apb_check(ADDRESS_TRIGGER_MODE, model_trigger_mode, {what, ": TRIGGER_MODE"});
  endtask

  task automatic perform_check_reset_values(input string what);
    apb_check(ADDRESS_CONTROL, 32'd0, {what, ": CONTROL"});
    apb_check(ADDRESS_STATUS, STATUS_READABLE, {what, ": STATUS"});
    perform_check_settings(what);
    apb_check(ADDRESS_TRIGGER_POSITION, 32'd0, {what, ": TRIGGER_POSITION"});
    apb_check(ADDRESS_RING_POINTER, 32'd0, {what, ": RING_POINTER"});
  endtask

  task automatic perform_write_settings(input logic [31:0] set, input logic [31:0] post_count,
                                        input logic [31:0] hold_limit, input logic [31:0] trigger_mode);
    apb_write(ADDRESS_SET_SELECT, set);
    apb_write(ADDRESS_POST_COUNT, post_count);
    apb_write(ADDRESS_HOLD_LIMIT, hold_limit);
    apb_write(ADDRESS_TRIGGER_MODE, trigger_mode);
    model_set_select = set & MASK_SET_SELECT;
    model_post_count = post_count & MASK_POST_COUNT;
    model_hold_limit = hold_limit & MASK_HOLD_LIMIT;
    model_trigger_mode = trigger_mode & MASK_TRIGGER_MODE;
    perform_check_settings("settings read-back");
  endtask

  task automatic perform_write_set(input int set, input logic [31:0] low, input logic [31:0] high,
                                   input logic [31:0] offset);
    apb_write(coef_address(set), low);
    apb_write(coef_address(set) + 14'd4, high);
    apb_write(offset_address(set), offset);
    apb_check(coef_address(set), low, $sformatf("COEF low read-back of set %0d", set));
    apb_check(coef_address(set) + 14'd4, high, $sformatf("COEF high read-back of set %0d", set));
    apb_check(offset_address(set), offset, $sformatf("OFFSET read-back of set %0d", set));
  endtask

  task automatic perform_load_set;
    logic [31:0] status;
    apb_write(ADDRESS_CONTROL, COMMAND_LOAD);
    wait_status(STATUS_LOADING, 32'd0, 50, status);
  endtask

  task automatic perform_start;
    logic [31:0] status;
    apb_write(ADDRESS_CONTROL, COMMAND_START);
    expect_not_readable = 1'b1;
    wait_status(STATUS_RUN, STATUS_RUN, 20, status);
    if (status !== STATUS_RUN) begin
      report_error($sformatf("STATUS is %h at the start of an acquisition, expected %h", status, STATUS_RUN));
    end
  endtask

  task automatic perform_stop(output logic [31:0] status);
    expect_not_readable = 1'b0;
    apb_write(ADDRESS_CONTROL, COMMAND_STOP);
    wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  string        case_directory = "tests/cases";
  string        case_name = "";
  logic [31:0]  case_config [0:15];
  logic [64:0]  case_stream [0:STREAM_DEPTH-1];
  logic [20:0]  case_trig [0:STREAM_DEPTH+TRIG_TAIL-1];
  logic [128:0] case_ring [0:RING_ROWS-1];
  int           case_length = 0;
  int           case_set = 0;

  function automatic string case_path(input string name, input string kind);
    return $sformatf("%s/%s.%s.hex", case_directory, name, kind);
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit case_available(input string name);
    return file_exists(case_path(name, "cfg")) && file_exists(case_path(name, "stream"))
        && file_exists(case_path(name, "trig")) && file_exists(case_path(name, "ring"));
  endfunction

  task automatic perform_load_case(input string name);
    if (!case_available(name)) begin
      report_fatal($sformatf("case %s is missing from %s", name, case_directory));
      return;
    end
    case_name = name;
    for (int index = 0; index < 16; index++) begin
      case_config[index] = 32'hx;
    end
    $readmemh(case_path(name, "cfg"), case_config, 0, 13);
    if (case_config[0] !== CASE_FORMAT_TAG) begin
      report_fatal($sformatf("case %s: format tag %h", name, case_config[0]));
      return;
    end
    if (case_config[1] == 32'd0 || case_config[1] > STREAM_DEPTH || case_config[2] >= RING_ROWS) begin
      report_fatal($sformatf("case %s: stream length %0d or set %0d out of range", name, case_config[1],
                             case_config[2]));
      return;
    end
    case_length = int'(case_config[1]);
    case_set = int'(case_config[2]);
    for (int index = 0; index < case_length + TRIG_TAIL; index++) begin
      case_trig[index] = 21'hx;
      if (index < case_length) begin
        case_stream[index] = 65'hx;
      end
    end
    $readmemh(case_path(name, "stream"), case_stream, 0, case_length - 1);
    $readmemh(case_path(name, "trig"), case_trig, 0, case_length + TRIG_TAIL - 1);
    $readmemh(case_path(name, "ring"), case_ring);
    for (int index = 0; index < case_length + TRIG_TAIL; index++) begin
      if ($isunknown(case_trig[index]) || (index < case_length && $isunknown(case_stream[index]))) begin
        report_fatal($sformatf("case %s: stream or trig file shorter than %0d lines", name, case_length));
        return;
      end
    end
    $display("%0.1f ns case %s: %0d cycles, set %0d", $realtime, name, case_length, case_set);
  endtask

  function automatic bit case_freezes();
    return case_config[12][0];
  endfunction

  function automatic int case_freeze_line();
    return case_config[12][0] ? int'(case_config[13]) : -1;
  endfunction

  function automatic int first_event_line();
    for (int line = 0; line < case_length + TRIG_TAIL; line++) begin
      if (case_trig[line][20]) begin
        return line;
      end
    end
    return -1;
  endfunction

  function automatic int event_count();
    int count;
    count = 0;
    for (int line = 0; line < case_length + TRIG_TAIL; line++) begin
      count = count + int'(case_trig[line][20]);
    end
    return count;
  endfunction

  // Stream line of accepted block number `block`, or -1 past the stream
  function automatic int line_of_block(input int block);
    int seen;
    seen = 0;
    for (int line = 0; line < case_length; line++) begin
      if (case_stream[line][64]) begin
        if (seen == block) begin
          return line;
        end
        seen = seen + 1;
      end
    end
    return -1;
  endfunction

  function automatic bit early_blocks_continuous(input int count);
    for (int line = 0; line < count && line < case_length; line++) begin
      if (!case_stream[line][64]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Rows the model writes in the whole case. The freeze edge F writes the row of the
  // block taken at edge F-5.
  function automatic int model_rows_written();
    int blocks;
    int last_line;
    blocks = 0;
    last_line = case_freezes() ? case_freeze_line() - 5 : case_length - 1;
    for (int line = 0; line <= last_line && line < case_length; line++) begin
      blocks = blocks + int'(case_stream[line][64]);
    end
    return blocks > NON_LIVE_BLOCKS ? blocks - NON_LIVE_BLOCKS : 0;
  endfunction

  function automatic logic [20:0] expected_trig(input int line);
    if (line < case_length + TRIG_TAIL) begin
      return case_trig[line];
    end
    return {1'b0, case_trig[case_length + TRIG_TAIL - 1][19:0]};
  endfunction

  // --------------------------------------------------------------------------
  // ADC stream and trigger recording
  // --------------------------------------------------------------------------

  logic [20:0] seen_trig [0:SEEN_DEPTH-1];
  int          stream_line = 0;
  int          stream_recorded = 0;
  int unsigned line0_edge = 0;
  real         line0_time = 0.0;
  bit          tail_valid = 1'b0;
  int          cut_line = STREAM_DEPTH;

  // Line `line` is driven so that rising edge `line` samples it
  task automatic drive_line(input int line);
    if (line < case_length && line < cut_line) begin
      adc_valid = case_stream[line][64];
      adc_data = case_stream[line][63:0];
    end else begin
      adc_valid = tail_valid && line < cut_line;
      adc_data = random_data();
    end
  endtask

  bit stream_pending = 1'b0;
  int stream_total = 0;
  int ready_low_until = -1;

  // A case that freezes becomes readable when its drain ends, so the player rather
  // than the monitor holds cap_req_ready low up to that line.
  task automatic stream_case(input int total_lines);
    if (total_lines > SEEN_DEPTH) begin
      report_fatal($sformatf("stream of %0d lines is longer than the bench allows", total_lines));
    end
    ready_low_until = -1;
    gate_freeze_line = -1;
    if (case_length > 0 && case_freezes() && expect_not_readable) begin
      ready_low_until = case_freeze_line() + DRAIN_CYCLES - 1;
      gate_freeze_line = case_freeze_line();
      expect_not_readable = 1'b0;
    end
    stream_total = total_lines;
    stream_pending = 1'b1;
    wait (stream_pending == 1'b0);
  endtask

  initial begin : stream_player
    seed_process(2);
    forever begin
      wait (stream_pending == 1'b1);
      @(negedge clk_core);
      line0_edge = core_edge + 1;
      gate_freeze_edge = gate_freeze_line >= 0 ? int'(line0_edge) + gate_freeze_line : -1;
      drive_line(0);
      for (int line = 0; line < stream_total; line++) begin
        @(negedge clk_core);
        if (line == 0) begin
          line0_time = core_edge_time;
        end
        seen_trig[line] = trig_now();
        if (line <= ready_low_until && cap_req_ready !== 1'b0) begin
          report_error($sformatf("case %s: cap_req_ready high at line %0d, before the drain after the freeze at %0d",
                                 case_name, line, case_freeze_line()));
        end
        stream_line = line + 1;
        drive_line(line + 1);
      end
      adc_valid = 1'b0;
      stream_recorded = stream_total;
      stream_line = 0;
      stream_pending = 1'b0;
    end
  end

  task automatic compare_trig(input int first_line, input int last_line);
    for (int line = first_line; line <= last_line; line++) begin
      if (seen_trig[line] !== expected_trig(line)) begin
        report_error($sformatf("case %s trig line %0d (edge %0d): expected %s, seen %s", case_name, line,
                               line0_edge + line, trig_text(expected_trig(line)), trig_text(seen_trig[line])));
      end
    end
  endtask

  // After the last driven event the bus must stay quiet and hold its fields
  task automatic compare_trig_truncated(input int last_exact, input int last_line);
    logic [19:0] held;
    compare_trig(0, last_exact);
    held = seen_trig[last_exact][19:0];
    for (int line = last_exact + 1; line <= last_line; line++) begin
      if (seen_trig[line] !== {1'b0, held}) begin
        report_error($sformatf("case %s trig line %0d after the acquisition ended: expected %s, seen %s", case_name,
                               line, trig_text({1'b0, held}), trig_text(seen_trig[line])));
      end
    end
  endtask

  task automatic adc_idle(input int cycles, input bit valid);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      adc_valid = valid;
      adc_data = random_data();
      if (trig_valid !== 1'b0 && rst_core_n === 1'b1) begin
        report_error("trig_valid high with no acquisition running");
      end
    end
    @(negedge clk_core);
    adc_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Capture port
  // --------------------------------------------------------------------------

  logic [10:0]  capture_address [0:RING_WORDS-1];
  logic [31:0]  capture_expected [0:RING_WORDS-1];
  bit           capture_compare [0:RING_WORDS-1];
  logic [31:0]  capture_seen [0:RING_WORDS-1];
  int unsigned  capture_accept_edge [0:RING_WORDS-1];
  int           capture_list_count = 0;
  int           capture_accepted = 0;
  int           capture_received = 0;
  int unsigned  capture_first_edge = 0;
  int unsigned  capture_last_accept = 0;
  int unsigned  capture_last_response = 0;
  bit           capture_stop = 1'b0;
  int           capture_hold_cycles = 0;
  int           capture_response_override = -1;

  function automatic logic [31:0] ring_pair(input logic [128:0] row, input int pair);
    return row[32 * pair +: 32];
  endfunction

  task automatic capture_clear_list;
    capture_list_count = 0;
  endtask

  task automatic capture_add(input int row, input int pair, input logic [31:0] expected, input bit compare);
    capture_address[capture_list_count] = {9'(row), 2'(pair)};
    capture_expected[capture_list_count] = expected;
    capture_compare[capture_list_count] = compare;
    capture_list_count = capture_list_count + 1;
  endtask

  task automatic capture_add_case_rows;
    for (int row = 0; row < RING_ROWS; row++) begin
      if (case_ring[row][128]) begin
        for (int pair = 0; pair < 4; pair++) begin
          capture_add(row, pair, ring_pair(case_ring[row], pair), 1'b1);
        end
      end
    end
  endtask

  // Sends `total` requests cycling through the list and checks every response. With
  // `total` 0 it sends until capture_stop and then holds a refused request for
  // capture_hold_cycles more cycles.
  bit capture_pending = 1'b0;
  int capture_total;
  int capture_request_percent;
  int capture_response_percent;
  bit capture_rate_check;

  task automatic capture_run(input int total, input int request_percent, input int response_percent,
                             input bit rate_check);
    capture_total = total;
    capture_request_percent = request_percent;
    capture_response_percent = response_percent;
    capture_rate_check = rate_check;
    capture_pending = 1'b1;
    wait (capture_pending == 1'b0);
  endtask

  initial begin : capture_master
    int          index;
    int          idle;
    int          request_limit;
    bit          request_fired;
    bit          response_pending;
    logic [31:0] response_last;
    int unsigned edge_next;
    int          hold_left;
    int          latency;

    seed_process(3);
    forever begin
      wait (capture_pending == 1'b1);
      capture_accepted = 0;
      capture_received = 0;
      capture_first_edge = 0;
      request_fired = 1'b0;
      response_pending = 1'b0;
      response_last = 32'd0;
      hold_left = capture_hold_cycles;
      idle = 0;
      request_limit = capture_total;
      capture_active = 1'b1;
      if (capture_list_count == 0) begin
        report_fatal("capture list is empty");
      end

      forever begin
        @(negedge clk_core);
        edge_next = core_edge + 1;
        if (request_fired) begin
          capture_accepted = capture_accepted + 1;
        end

        // held response
        if (response_pending && (cap_rsp_valid !== 1'b1 || cap_rsp_data !== response_last)) begin
          report_error($sformatf("response %0d changed before it was taken: valid %b data %h, held %h",
                                 capture_received, cap_rsp_valid, cap_rsp_data, response_last));
        end

        // request side
        if (capture_total == 0 && capture_stop) begin
          if (hold_left > 0) begin
            hold_left = hold_left - 1;
          end else begin
            request_limit = capture_accepted;
          end
        end
        if (request_limit != 0 && capture_accepted >= request_limit) begin
          cap_req_valid = 1'b0;
        end else if (request_fired || cap_req_valid == 1'b0) begin
          cap_req_valid = chance(capture_request_percent);
          cap_req_addr = capture_address[capture_accepted % capture_list_count];
        end
        request_fired = cap_req_valid && cap_req_ready === 1'b1;
        if (request_fired) begin
          capture_accept_edge[capture_accepted % RING_WORDS] = edge_next;
          capture_last_accept = edge_next;
          if (capture_accepted == 0) begin
            capture_first_edge = edge_next;
          end
        end else if (capture_rate_check && cap_req_valid && capture_accepted > 0) begin
          report_error($sformatf("request %0d refused at full rate", capture_accepted));
        end

        // response side
        cap_rsp_ready = chance(capture_response_override >= 0 ? capture_response_override : capture_response_percent);
        response_pending = 1'b0;
        if (cap_rsp_valid === 1'b1) begin
          if (capture_received >= capture_accepted) begin
            report_fatal($sformatf("response with no request outstanding (%0d answered)", capture_received));
          end
          if (cap_rsp_ready) begin
            index = capture_received % capture_list_count;
            capture_seen[capture_received % RING_WORDS] = cap_rsp_data;
            if (capture_compare[index] && cap_rsp_data !== capture_expected[index]) begin
              report_error($sformatf("case %s capture row %0d pair %0d: expected %h, seen %h", case_name,
                                     capture_address[index][10:2], capture_address[index][1:0],
                                     capture_expected[index], cap_rsp_data));
            end
            // driven from the third edge after acceptance, so taken at the fourth
            latency = int'(edge_next - capture_accept_edge[capture_received % RING_WORDS]);
            if (capture_rate_check && latency != CAPTURE_LATENCY + 1) begin
              report_error($sformatf("response %0d taken %0d edges after its request, expected %0d", capture_received,
                                     latency, CAPTURE_LATENCY + 1));
            end
            capture_last_response = edge_next;
            capture_received = capture_received + 1;
          end else begin
            response_pending = 1'b1;
            response_last = cap_rsp_data;
          end
        end

        // end when every request is answered and the request side is done
        if (request_limit != 0 && capture_accepted + int'(request_fired) >= request_limit
            && capture_received >= request_limit) begin
          break;
        end
        idle = (request_fired || (cap_rsp_valid === 1'b1 && cap_rsp_ready)) ? 0 : idle + 1;
        if (idle > 2000) begin
          report_fatal($sformatf("capture port stalled: %0d requests accepted, %0d answered", capture_accepted,
                                 capture_received));
        end
      end

      @(negedge clk_core);
      cap_req_valid = 1'b0;
      cap_rsp_ready = 1'b0;
      capture_active = 1'b0;
      capture_pending = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Case procedure
  // --------------------------------------------------------------------------

  task automatic perform_case_stream(input int extra_lines);
    int total;
    total = case_length + TRIG_TAIL + extra_lines;
    stream_case(total);
    compare_trig(0, total - 1);
  endtask

  task automatic perform_final_registers(input logic [31:0] status_expected, input logic [31:0] position_expected,
                                         input logic [31:0] pointer_expected);
    logic [31:0] value;
    apb_read(ADDRESS_STATUS, value);
    if (value !== status_expected) begin
      report_error($sformatf("case %s: STATUS %h, expected %h", case_name, value, status_expected));
    end
    apb_read(ADDRESS_TRIGGER_POSITION, value);
    if (value !== position_expected) begin
      report_error($sformatf("case %s: TRIGGER_POSITION %h, expected %h", case_name, value, position_expected));
    end
    apb_read(ADDRESS_RING_POINTER, value);
    if (value !== pointer_expected) begin
      report_error($sformatf("case %s: RING_POINTER %h, expected %h", case_name, value, pointer_expected));
    end
  endtask

  // A start clears TRIGGER_POSITION, so an acquisition without a trigger shows 0
  function automatic logic [31:0] case_position_expected();
    return (case_config[9] & STATUS_TRIGGERED) != 0 ? case_config[10] : 32'd0;
  endfunction

  task automatic perform_case_finish;
    logic [31:0] status;
    apb_read(ADDRESS_STATUS, status);
    if (case_freezes() && (status & STATUS_RUN) != 0) begin
      report_error($sformatf("case %s: STATUS %h after the stream, the ring should have frozen at line %0d",
                             case_name, status, case_freeze_line()));
    end
    if (!case_freezes() && (status & STATUS_RUN) == 0) begin
      report_error($sformatf("case %s: STATUS %h after the stream, RUN cleared with no freeze expected", case_name,
                             status));
    end
    if ((status & STATUS_RUN) != 0) begin
      perform_stop(status);
    end else begin
      wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
    end
    expect_not_readable = 1'b0;
    perform_final_registers(case_config[9], case_position_expected(), case_config[11]);
  endtask

  task automatic perform_case_readback;
    capture_clear_list();
    capture_add_case_rows();
    if (capture_list_count > 0) begin
      capture_run(capture_list_count, 100, 100, 1'b0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Procedure runner
  // --------------------------------------------------------------------------

  // The case procedure also runs in one process, and tests post its steps. A
  // composite step is expanded into single steps so that each body is compiled once.
  localparam int STEP_LOAD_CASE       = 0;
  localparam int STEP_WRITE_SET       = 1;
  localparam int STEP_WRITE_SETTINGS  = 2;
  localparam int STEP_CHECK_SETTINGS  = 3;
  localparam int STEP_CHECK_RESET     = 4;
  localparam int STEP_LOAD_SET        = 5;
  localparam int STEP_START           = 6;
  localparam int STEP_STOP            = 7;
  localparam int STEP_CASE_STREAM     = 8;
  localparam int STEP_CASE_FINISH     = 9;
  localparam int STEP_CASE_READBACK   = 10;
  localparam int STEP_FINAL_REGISTERS = 11;
  localparam int STEP_CASE_SET        = 12;
  localparam int STEP_CASE_SETTINGS   = 13;
  localparam int STEP_CASE_SETUP      = 14;
  localparam int STEP_RUN_CASE        = 15;

  bit          step_pending = 1'b0;
  int          step_kind;
  string       step_text;
  logic [31:0] step_argument [0:3];
  logic [31:0] step_result;

  task automatic run_step(input int kind, input string text, input logic [31:0] first, input logic [31:0] second,
                          input logic [31:0] third, input logic [31:0] fourth);
    step_kind = kind;
    step_text = text;
    step_argument[0] = first;
    step_argument[1] = second;
    step_argument[2] = third;
    step_argument[3] = fourth;
    step_pending = 1'b1;
    wait (step_pending == 1'b0);
  endtask

  initial begin : step_runner
    int kinds [0:7];
    int count;
    int kind;
    forever begin
      wait (step_pending == 1'b1);
      if (step_kind == STEP_RUN_CASE) begin
        kinds = '{STEP_LOAD_CASE, STEP_CASE_SET, STEP_CASE_SETTINGS, STEP_LOAD_SET, STEP_START, STEP_CASE_STREAM,
                  STEP_CASE_FINISH, STEP_CASE_READBACK};
        count = 8;
        step_argument[0] = 32'd0;
      end else if (step_kind == STEP_CASE_SETUP) begin
        kinds[0] = STEP_CASE_SET;
        kinds[1] = STEP_CASE_SETTINGS;
        kinds[2] = STEP_LOAD_SET;
        count = 3;
      end else begin
        kinds[0] = step_kind;
        count = 1;
      end

      for (int index = 0; index < count; index++) begin
        kind = kinds[index];
        if (kind == STEP_CASE_SET) begin
          step_argument = '{32'(case_set), case_config[3], case_config[4], case_config[5]};
          kind = STEP_WRITE_SET;
        end else if (kind == STEP_CASE_SETTINGS) begin
          step_argument = '{32'(case_set), case_config[6], case_config[7], case_config[8]};
          kind = STEP_WRITE_SETTINGS;
        end else if (kind == STEP_CASE_STREAM && count > 1) begin
          step_argument[0] = 32'd0;
        end
        case (kind)
          STEP_LOAD_CASE:       perform_load_case(step_text);
          STEP_WRITE_SET:       perform_write_set(int'(step_argument[0]), step_argument[1], step_argument[2],
                                                  step_argument[3]);
          STEP_WRITE_SETTINGS:  perform_write_settings(step_argument[0], step_argument[1], step_argument[2],
                                                       step_argument[3]);
          STEP_CHECK_SETTINGS:  perform_check_settings(step_text);
          STEP_CHECK_RESET:     perform_check_reset_values(step_text);
          STEP_LOAD_SET:        perform_load_set();
          STEP_START:           perform_start();
          STEP_STOP:            perform_stop(step_result);
          STEP_CASE_STREAM:     perform_case_stream(int'(step_argument[0]));
          STEP_CASE_FINISH:     perform_case_finish();
          STEP_CASE_READBACK:   perform_case_readback();
          STEP_FINAL_REGISTERS: perform_final_registers(step_argument[0], step_argument[1], step_argument[2]);
          default:              report_fatal($sformatf("unknown step %0d", kind));
        endcase
      end
      step_pending = 1'b0;
    end
  end

  task automatic load_case(input string name);
    run_step(STEP_LOAD_CASE, name, 32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic write_set(input int set, input logic [31:0] low, input logic [31:0] high, input logic [31:0] offset);
    run_step(STEP_WRITE_SET, "", 32'(set), low, high, offset);
  endtask

  task automatic write_settings(input logic [31:0] set, input logic [31:0] post_count,
                                input logic [31:0] hold_limit, input logic [31:0] trigger_mode);
    run_step(STEP_WRITE_SETTINGS, "", set, post_count, hold_limit, trigger_mode);
  endtask

  task automatic check_settings(input string what);
    run_step(STEP_CHECK_SETTINGS, what, 32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic check_reset_values(input string what);
    run_step(STEP_CHECK_RESET, what, 32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic load_selected_set;
    run_step(STEP_LOAD_SET, "", 32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic start_acquisition;
    run_step(STEP_START, "", 32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic stop_and_wait_idle(output logic [31:0] status);
    run_step(STEP_STOP, "", 32'd0, 32'd0, 32'd0, 32'd0);
    status = step_result;
  endtask

  task automatic case_setup;
    run_step(STEP_CASE_SETUP, "", 32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic case_stream_and_compare(input int extra_lines);
    run_step(STEP_CASE_STREAM, "", 32'(extra_lines), 32'd0, 32'd0, 32'd0);
  endtask

  task automatic case_finish;
    run_step(STEP_CASE_FINISH, "", 32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic case_readback;
    run_step(STEP_CASE_READBACK, "", 32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic run_case(input string name);
    run_step(STEP_RUN_CASE, name, 32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic check_final_registers(input logic [31:0] status_expected, input logic [31:0] position_expected,
                                       input logic [31:0] pointer_expected);
    run_step(STEP_FINAL_REGISTERS, "", status_expected, position_expected, pointer_expected, 32'd0);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic reset_both;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    apb_cycles(4);
    checking = 1'b1;
    apb_cycles(2);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_cycles(10);
    reset_register_model();
  endtask

  // Accesses right after a core reset may end in error, so the read is repeated
  // until the core answers.
  task automatic read_after_core_reset(input logic [13:0] address, output logic [31:0] data);
    logic error;
    int   attempts;
    attempts = 0;
    apb_transfer(1'b0, address, 32'd0, data, error);
    while (error !== 1'b0) begin
      attempts = attempts + 1;
      if (attempts > 20) begin
        report_fatal($sformatf("read of %h still ends in error long after the core reset", address));
      end
      apb_transfer(1'b0, address, 32'd0, data, error);
    end
  endtask

  task automatic pulse_core_reset(input int apb_cycles_low);
    @(negedge clk_core);
    #1;
    rst_core_n = 1'b0;
    expect_not_readable = 1'b0;
    apb_cycles(apb_cycles_low);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_register_model();
  endtask

  // --------------------------------------------------------------------------
  // Own sets for the measurements
  // --------------------------------------------------------------------------

  // Unity tap c0, shift 0, so eq equals the signed sample
  localparam logic [31:0] UNITY_COEF_LOW  = 32'h0000_0001;
  localparam logic [31:0] UNITY_COEF_HIGH = 32'h0000_0000;

  task automatic setup_own_set(input int set, input logic [31:0] offset, input logic [31:0] post_count,
                               input logic [31:0] trigger_mode);
    case_name = "bench";
    write_set(set, UNITY_COEF_LOW, UNITY_COEF_HIGH, offset);
    write_settings(32'(set), post_count, 32'd0, trigger_mode);
    load_selected_set();
  endtask

  // --------------------------------------------------------------------------
  // Crossing measurement
  // --------------------------------------------------------------------------

  // RING_POINTER reads and a STOP during an acquisition without gaps. The pointer
  // moves at every edge there, so each read shows the edge that it sampled, and
  // the rows written show the edge at which the STOP acted. Idle cycles of 0 to
  // 2 between the reads vary the phase of their setup edges. Further reads are
  // then set up where the candidates left disagree, and the STOP where none of
  // their rising edges is within the guard, so that it gives the write edge for
  // each of them. Tests post the measurement to one process, so its body is
  // compiled once.
  bit measure_pending = 1'b0;

  task automatic measure_crossing;
    measure_pending = 1'b1;
    wait (measure_pending == 1'b0);
  endtask

  initial begin : crossing_measurement
    localparam int READS       = 10;
    localparam int SPLIT_READS = 6;
    logic [31:0] pointer;
    logic [31:0] status;
    longint      stop_setup;
    int          lines;
    int          last_setup;
    int          fall;
    forever begin
      wait (measure_pending == 1'b1);
      lines = int'(real'(READS + SPLIT_READS) * 10.0 * APB_PERIOD / core_period) + 80;
      if (lines > RING_ROWS) begin
        lines = RING_ROWS;
      end
      setup_own_set(507, offset_word(100, -100, 4, 6), 32'd0, 32'd0);
      start_acquisition();
      case_length = 0;
      tail_valid = 1'b1;
      fork
        stream_case(lines);
        begin
          wait (stream_line >= 16);
          // Accesses set up after last_setup could act after the stream has ended.
          last_setup = int'(line0_edge) + lines - NON_LIVE_BLOCKS - RING_WRITE_EDGE - CROSSING_EDGES
                       - int'(real'(CROSSING_RISES) * APB_PERIOD / core_period) - 2;
          for (int read = 0; read < READS + SPLIT_READS; read++) begin
            if (read < READS) begin
              apb_cycles(read % 3);
            end else begin
              find_fall(QUESTION_SPLIT, int'(apb_fall_count) + 1, last_setup, fall);
              if (fall < 0) begin
                break;
              end
              wait_for_fall(fall);
            end
            apb_read(ADDRESS_RING_POINTER, pointer);
            if (pointer > 0 && int'(pointer) < lines - NON_LIVE_BLOCKS) begin
              crossing_observe(ACCESS_READ, apb_setup_ps,
                               int'(line0_edge) + int'(pointer) + NON_LIVE_BLOCKS + RING_WRITE_EDGE - 1,
                               "RING_POINTER read");
            end
          end
          find_fall(QUESTION_CLEAR, int'(apb_fall_count) + 1, last_setup, fall);
          wait_for_fall(fall);
          expect_not_readable = 1'b0;
          apb_write(ADDRESS_CONTROL, COMMAND_STOP);
          stop_setup = apb_setup_ps;
        end
      join
      tail_valid = 1'b0;
      wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
      apb_read(ADDRESS_RING_POINTER, pointer);
      if (status !== STATUS_READABLE || pointer == 0 || int'(pointer) >= lines - NON_LIVE_BLOCKS) begin
        report_error($sformatf("crossing measurement: STATUS %h, RING_POINTER %0d after a STOP in %0d lines", status,
                               pointer, lines));
      end else begin
        crossing_observe(ACCESS_WRITE, stop_setup, int'(line0_edge) + int'(pointer) + NON_LIVE_BLOCKS - 1, "STOP");
      end
      report_crossing();
      measure_pending = 1'b0;
    end
  end

  // Stream whose line 0 is sampled at edge first_edge, which must lie ahead
  task automatic stream_case_at(input int first_edge, input int total_lines);
    @(negedge clk_core);
    while (int'(core_edge) < first_edge - 2) begin
      @(negedge clk_core);
    end
    stream_case(total_lines);
  endtask

  // --------------------------------------------------------------------------
  // Test workload
  // --------------------------------------------------------------------------

  task automatic measure_throughput(output real samples_per_cycle);
    localparam int LINES = 2052;
    logic [31:0] pointer;
    logic [31:0] pointer_last;
    logic [31:0] status;
    int          rows;
    bit          streaming;

    setup_own_set(510, offset_word(100, -100, 4, 6), 32'd0, 32'd0);
    start_acquisition();
    rows = 0;
    pointer_last = 32'd0;
    streaming = 1'b1;
    fork
      begin
        for (int line = 0; line < LINES; line++) begin
          @(negedge clk_core);
          adc_valid = 1'b1;
          adc_data = random_data();
          if (trig_valid !== 1'b0) begin
            report_error("trig_valid high with TRIGGER_MODE 0");
          end
        end
        @(negedge clk_core);
        adc_valid = 1'b0;
        streaming = 1'b0;
      end
      begin
        // Fewer than 512 rows pass between two reads, so the deltas add up exactly
        while (streaming) begin
          apb_read(ADDRESS_RING_POINTER, pointer);
          rows = rows + int'((pointer - pointer_last) & 32'h1FF);
          pointer_last = pointer;
        end
      end
    join
    core_cycles(16);
    stop_and_wait_idle(status);
    apb_read(ADDRESS_RING_POINTER, pointer);
    rows = rows + int'((pointer - pointer_last) & 32'h1FF);
    if (status !== (STATUS_READABLE | STATUS_WRAPPED)) begin
      report_error($sformatf("throughput acquisition: STATUS %h", status));
    end
    if (rows != LINES - NON_LIVE_BLOCKS) begin
      report_error($sformatf("throughput acquisition: %0d rows written for %0d valid blocks", rows, LINES));
    end
    samples_per_cycle = 8.0 * real'(rows + NON_LIVE_BLOCKS) / real'(LINES);
  endtask

  // Flat input (x = 10) with k = 4 seeds A to 160, so every live block restores to 0.
  // Block 24 carries x = 100 in lane 3, the only crossing of the run.
  task automatic measure_latency(output int latency);
    localparam int LINES = 64;
    localparam int PULSE_BLOCK = 24;
    logic [20:0] expected;
    logic [127:0] row;
    int first_seen;

    setup_own_set(509, offset_word(40, -40, 8, 4), 32'd3, 32'd1);
    start_acquisition();
    for (int line = 0; line < LINES; line++) begin
      case_stream[line] = {1'b1, {8{8'd138}}};
    end
    case_stream[PULSE_BLOCK][31:24] = 8'd228;
    case_length = LINES;
    case_config[12] = 32'd1;
    case_config[13] = 32'(PULSE_BLOCK + 3 + 5);
    stream_case(LINES);
    case_length = 0;

    first_seen = -1;
    for (int line = 0; line < LINES; line++) begin
      expected = line == PULSE_BLOCK + TRIGGER_LATENCY - 1 ? {1'b1, 1'b1, 3'd3, 16'h0008} : 21'd0;
      if (seen_trig[line] !== expected) begin
        report_error($sformatf("latency run line %0d: expected %s, seen %s", line, trig_text(expected),
                               trig_text(seen_trig[line])));
      end
      if (first_seen < 0 && seen_trig[line][20] === 1'b1) begin
        first_seen = line;
      end
    end
    // seen after edge t means the receiver samples it at edge t + 1
    latency = first_seen < 0 ? -1 : first_seen + 1 - PULSE_BLOCK;

    // Block 24 is row 20 and the freeze writes row 23, where b is already 15.
    case_name = "latency";
    check_final_registers(STATUS_READABLE | STATUS_TRIGGERED, 32'h0003_0014, 32'd24);
    capture_clear_list();
    for (int index = 0; index < 24; index++) begin
      row = 128'd0;
      if (index == 20) begin
        row[63:48] = 16'd90;
      end
      if (index == 23) begin
        row = {8{16'hFFFB}};
      end
      for (int pair = 0; pair < 4; pair++) begin
        capture_add(index, pair, row[32 * pair +: 32], 1'b1);
      end
    end
    capture_run(capture_list_count, 100, 100, 1'b0);
  endtask

  task automatic test_workload;
    real         full_load_start;
    real         full_load_end;
    real         idle_start;
    real         idle_end;
    real         samples_per_cycle;
    int          latency;
    int          last_line;

    load_case("workload");
    case_setup();
    start_acquisition();
    case_stream_and_compare(0);
    last_line = case_freezes() ? case_freeze_line() : case_length - 1;
    full_load_start = line0_time;
    full_load_end = line0_time + real'(last_line) * core_period;
    case_finish();

    @(negedge clk_core);
    idle_start = $realtime + core_period / 2.0;
    adc_idle(1200, 1'b1);
    idle_end = idle_start + 1199.0 * core_period;
    case_readback();

    measure_throughput(samples_per_cycle);
    measure_latency(latency);
    if (latency != TRIGGER_LATENCY) begin
      report_error($sformatf("trigger latency %0d cycles, expected %0d", latency, TRIGGER_LATENCY));
    end

    $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE full_load_start_ns %0.3f", full_load_start);
    $display("FIGURE full_load_end_ns %0.3f", full_load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // --------------------------------------------------------------------------
  // Test datapath and seed
  // --------------------------------------------------------------------------

  // The taps case is taps_c5 for five taps and taps_all for six; one of them must exist
  task automatic test_datapath;
    string names [0:19];
    names = '{"gaps", "saturation_low_shift", "saturation_high_shift", "hysteresis", "first_lane",
              "modes_rise", "modes_fall", "modes_none", "dc_above", "k6", "k10", "k6_again", "k_clamp0",
              "k_clamp2", "k_clamp15", "seed_steady", "seed_history", "post_small", "post_big", "no_trigger"};
    foreach (names[index]) begin
      run_case(names[index]);
    end
    if (case_available("taps_c5") || !case_available("taps_all")) begin
      run_case("taps_c5");
    end
    if (case_available("taps_all")) begin
      run_case("taps_all");
    end
  endtask

  task automatic test_seed;
    string names [0:2];
    names = '{"seed_steady", "seed_history", "dc_above"};
    foreach (names[index]) begin
      load_case(names[index]);
      if (index < 2 && event_count() != 0) begin
        report_error($sformatf("case %s holds %0d trigger events, the seed cases must hold none", case_name,
                               event_count()));
      end
      run_case(names[index]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stop in flight
  // --------------------------------------------------------------------------

  int unsigned stop_start_edge;
  int unsigned stop_end_edge;
  longint      stop_setup_ps;

  // Stream from edge first_edge on, with a STOP set up at falling edge `fall` of
  // clk_apb while the stream runs
  task automatic stream_with_stop(input int fall, input int first_edge, input int total_lines);
    tail_valid = 1'b1;
    fork
      stream_case_at(first_edge, total_lines);
      begin
        wait_for_fall(fall);
        expect_not_readable = 1'b0;
        ready_low_until = -1;
        apb_write(ADDRESS_CONTROL, COMMAND_STOP);
        stop_start_edge = apb_start_edge;
        stop_end_edge = apb_end_edge;
        stop_setup_ps = apb_setup_ps;
      end
    join
    tail_valid = 1'b0;
  endtask

  // Stopped acquisition against its case, returning the rows written
  task automatic check_stopped_case(output int rows);
    logic [31:0] status;
    logic [31:0] pointer;
    logic [31:0] position;
    logic [31:0] status_expected;
    int          last_block_line;
    int          stop_edge;
    int          model_rows;
    int          event_line;

    wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
    apb_read(ADDRESS_RING_POINTER, pointer);
    apb_read(ADDRESS_TRIGGER_POSITION, position);
    rows = int'(pointer) + ((status & STATUS_WRAPPED) != 0 ? RING_ROWS : 0);
    last_block_line = line_of_block(rows + NON_LIVE_BLOCKS - 1);
    if (last_block_line < 0) begin
      report_fatal($sformatf("case %s stopped with %0d rows, more than the stream holds", case_name, rows));
    end

    // the first refused block must fall inside the STOP access
    stop_edge = int'(line0_edge) + line_of_block(rows + NON_LIVE_BLOCKS);
    if (stop_edge < int'(stop_start_edge) || stop_edge > int'(stop_end_edge) + 1) begin
      report_error($sformatf("case %s: first refused block at edge %0d, STOP access ran from edge %0d to %0d",
                             case_name, stop_edge, stop_start_edge, stop_end_edge));
    end

    // The acquisition stopped at an edge from the last accepted block to the one
    // before the first refused block, which is known where the two are adjacent.
    if (line_of_block(rows + NON_LIVE_BLOCKS) >= 0) begin
      check_gate_drain(int'(line0_edge) + last_block_line, stop_edge - 1, {"case ", case_name, " stopped"});
      if (stop_edge == int'(line0_edge) + last_block_line + 1) begin
        crossing_observe(ACCESS_WRITE, stop_setup_ps, stop_edge - 1, {"STOP of case ", case_name});
      end
    end
    compare_trig_truncated(last_block_line + TRIGGER_LATENCY - 1, stream_recorded - 1);

    event_line = first_event_line();
    status_expected = STATUS_READABLE | (rows >= RING_ROWS ? STATUS_WRAPPED : 32'd0);
    if (event_line >= 0 && event_line <= last_block_line + TRIGGER_LATENCY - 1) begin
      status_expected = status_expected | STATUS_TRIGGERED;
      if (position !== case_config[10]) begin
        report_error($sformatf("case %s: TRIGGER_POSITION %h, expected %h", case_name, position, case_config[10]));
      end
    end else if (position !== 32'd0) begin
      report_error($sformatf("case %s: TRIGGER_POSITION %h, expected 0 after a start without a trigger", case_name,
                             position));
    end
    if (status !== status_expected) begin
      report_error($sformatf("case %s stopped: STATUS %h, expected %h", case_name, status, status_expected));
    end

    // rows whose last writer is the same block in the model and here
    model_rows = model_rows_written();
    if (model_rows % RING_ROWS != int'(case_config[11])) begin
      report_error($sformatf("case %s: %0d model rows do not give RING_POINTER %h", case_name, model_rows,
                             case_config[11]));
    end
    capture_clear_list();
    for (int row = 0; row < rows && row < RING_ROWS; row++) begin
      for (int pair = 0; pair < 4; pair++) begin
        capture_add(row, pair, ring_pair(case_ring[row], pair),
                    case_ring[row][128] && (row + ((rows - 1 - row) / RING_ROWS) * RING_ROWS)
                                           == (row + ((model_rows - 1 - row) / RING_ROWS) * RING_ROWS));
      end
    end
    if (capture_list_count > 0) begin
      capture_run(capture_list_count, 100, 100, 1'b0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test restart
  // --------------------------------------------------------------------------

  logic [127:0] ring_snapshot [0:RING_ROWS-1];
  bit           start_done = 1'b0;

  task automatic snapshot_rows(input int rows);
    for (int index = 0; index < rows * 4; index++) begin
      ring_snapshot[index / 4][32 * (index % 4) +: 32] = capture_seen[index];
    end
  endtask

  // Rows are read at full rate while START is written, and no request may enter once
  // the start acts. The start clears the trigger bus, which shows its edge when the bus
  // held a nonzero value. Refused responses are taken again `release_cycles` after the
  // START setup.
  task automatic start_under_reads(input int rows, input int response_percent, input int delay_cycles,
                                   input int release_cycles, output int unsigned start_edge);
    logic [19:0] held;
    bit          watching;
    int          release_edge;
    int          command_edge;
    int          fall;

    capture_clear_list();
    for (int row = 0; row < rows; row++) begin
      for (int pair = 0; pair < 4; pair++) begin
        capture_add(row, pair, ring_snapshot[row][32 * pair +: 32], 1'b1);
      end
    end
    held = trig_seen_fields();
    start_edge = 0;
    start_done = 1'b0;
    capture_stop = 1'b0;
    capture_hold_cycles = 12;
    watching = 1'b1;
    fork
      capture_run(0, 100, response_percent, 1'b0);
      begin
        core_cycles(delay_cycles);

        // a START that must act before the release is set up where its edge is known
        if (release_cycles > 0) begin
          plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, int'(core_edge) + 1, int'(core_edge) + release_cycles,
                      fall, command_edge);
          wait_for_fall(fall);
        end
        apb_write(ADDRESS_CONTROL, COMMAND_START);
        access_edge(ACCESS_WRITE, apb_setup_ps, command_edge);
        expect_not_readable = 1'b1;
        start_done = 1'b1;
        capture_stop = 1'b1;
      end
      begin
        core_cycles(delay_cycles + release_cycles);
        capture_response_override = 100;
        release_edge = int'(core_edge) + 1;
      end
      begin
        while (watching) begin
          @(negedge clk_core);
          if (start_edge == 0 && held != 20'd0 && trig_now() === 21'd0) begin
            start_edge = core_edge;
          end
          if (start_done && !capture_active) begin
            watching = 1'b0;
          end
        end
      end
    join
    capture_hold_cycles = 0;
    capture_stop = 1'b0;
    capture_response_override = -1;
    $display("%0.1f ns start under reads: %0d reads, last accepted at edge %0d, start seen at edge %0d",
             $realtime, capture_accepted, capture_last_accept, start_edge);
    if (start_edge != 0 && capture_last_accept + 1 >= start_edge) begin
      report_error($sformatf("read accepted at edge %0d, start acted at edge %0d with it still in the read path",
                             capture_last_accept, start_edge));
    end
    if (held == 20'd0) begin
      $display("%0.1f ns note: trigger bus held 0, start edge not visible", $realtime);
    end

    // Held responses are released only after the START has acted behind them.
    if (release_cycles > 0) begin
      report_aim("drain.start_held", command_edge, command_edge > int'(capture_first_edge)
                                                   && command_edge < release_edge,
                 $sformatf("first read accepted at edge %0d, responses released at edge %0d", capture_first_edge,
                           release_edge));
    end
  endtask

  // First event line whose bus fields stay nonzero for six more lines, so the
  // value held after a stop near it is nonzero and a later start shows its edge
  function automatic int held_event_line();
    bit held;
    for (int line = 20; line + 6 < case_length; line++) begin
      if (case_trig[line][20]) begin
        held = 1'b1;
        for (int next = line; next <= line + 6; next++) begin
          held = held && case_trig[next][19:0] != 20'd0;
        end
        if (held) begin
          return line;
        end
      end
    end
    return -1;
  endfunction

  task automatic test_restart;
    localparam int STOP_AFTER = 5;
    int          rows;
    int          event_line;
    int          crossing_line;
    int          stop_line;
    int          fall;
    int          stop_edge;
    int          first_edge;
    int unsigned start_edge;
    logic [31:0] status;
    logic [31:0] offset_first;

    measure_crossing();

    // First acquisition, stopped with a crossing in flight. The stream starts so
    // that the STOP acts at the block before line crossing_line + STOP_AFTER.
    load_case("k6");
    event_line = held_event_line();
    crossing_line = event_line - TRIGGER_LATENCY + 1;
    if (event_line < 0 || case_freezes() && case_freeze_line() < event_line + 40
        || !early_blocks_continuous(event_line)) begin
      report_fatal($sformatf("case %s does not suit the restart test", case_name));
    end
    offset_first = case_config[5];
    case_setup();
    start_acquisition();
    plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, int'(core_edge) + 4 + crossing_line + STOP_AFTER, GATE_NEVER,
                fall, stop_edge);
    first_edge = stop_edge - (crossing_line + STOP_AFTER - 1);
    stream_with_stop(fall, first_edge, event_line + 60);
    check_stopped_case(rows);
    stop_line = line_of_block(rows + NON_LIVE_BLOCKS);
    $display("%0.1f ns crossing block at line %0d, its event at line %0d, first refused block at line %0d",
             $realtime, crossing_line, event_line, stop_line);
    report_aim("restart.stop", stop_edge, fall >= 0 && int'(line0_edge) == first_edge
                                          && stop_line == crossing_line + STOP_AFTER,
               $sformatf("line 0 at edge %0d for %0d, first refused block at line %0d", line0_edge, first_edge,
                         stop_line));
    snapshot_rows(rows);

    // new levels, start while the ring is being read
    load_case("first_lane");
    if (case_config[5] == offset_first) begin
      report_fatal("restart cases share their levels");
    end
    case_setup();
    start_under_reads(rows, 100, 6, 0, start_edge);
    wait_status(STATUS_RUN, STATUS_RUN, 20, status);
    if (status !== STATUS_RUN) begin
      report_error($sformatf("STATUS %h after the restart", status));
    end
    case_stream_and_compare(0);
    case_finish();
    case_readback();
  endtask

  // --------------------------------------------------------------------------
  // Test capture
  // --------------------------------------------------------------------------

  task automatic test_capture;
    int unsigned cycles;
    int          order [0:RING_WORDS-1];
    int          swap;
    int          temporary;

    load_case("post_big");
    case_setup();
    start_acquisition();
    case_stream_and_compare(0);
    case_finish();

    // whole ring at full rate
    capture_clear_list();
    for (int row = 0; row < RING_ROWS; row++) begin
      for (int pair = 0; pair < 4; pair++) begin
        capture_add(row, pair, ring_pair(case_ring[row], pair), case_ring[row][128]);
      end
    end
    capture_run(RING_WORDS, 100, 100, 1'b1);
    cycles = capture_last_response - capture_first_edge;
    $display("%0.1f ns full-rate read: %0d words in %0d cycles", $realtime, RING_WORDS, cycles + 1);
    if (cycles + 1 > RING_WORDS + CAPTURE_LATENCY + 1) begin
      report_error($sformatf("full-rate read of %0d words took %0d cycles", RING_WORDS, cycles + 1));
    end

    // whole ring again in random order with both sides toggling
    for (int index = 0; index < RING_WORDS; index++) begin
      order[index] = index;
    end
    for (int index = RING_WORDS - 1; index > 0; index--) begin
      swap = int'($urandom % (index + 1));
      temporary = order[index];
      order[index] = order[swap];
      order[swap] = temporary;
    end
    capture_clear_list();
    for (int index = 0; index < RING_WORDS; index++) begin
      capture_add(order[index] / 4, order[index] % 4, ring_pair(case_ring[order[index] / 4], order[index] % 4),
                  case_ring[order[index] / 4][128]);
    end
    capture_run(RING_WORDS, 60, 55, 1'b0);
    capture_run(256, 90, 20, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Test apb
  // --------------------------------------------------------------------------

  // Every word is read back after the other words of its set and of the next set
  // were written, because a window write must enable only the SRAM it addresses.
  task automatic window_order_check(input int set);
    logic [31:0] words [0:5];

    // OFFSET first, then COEF
    for (int index = 0; index < 6; index++) begin
      words[index] = $urandom;
    end
    apb_write(offset_address(set), words[2]);
    apb_write(offset_address(set + 1), words[5]);
    apb_cycles(8);
    apb_write(coef_address(set), words[0]);
    apb_write(coef_address(set) + 14'd4, words[1]);
    apb_cycles(8);
    apb_write(coef_address(set + 1), words[3]);
    apb_write(coef_address(set + 1) + 14'd4, words[4]);
    apb_check(offset_address(set), words[2], $sformatf("OFFSET of set %0d after its COEF writes", set));
    apb_check(offset_address(set + 1), words[5], $sformatf("OFFSET of set %0d after its COEF writes", set + 1));
    apb_check(coef_address(set), words[0], $sformatf("COEF low of set %0d", set));
    apb_check(coef_address(set) + 14'd4, words[1], $sformatf("COEF high of set %0d", set));
    apb_check(coef_address(set + 1), words[3], $sformatf("COEF low of set %0d", set + 1));
    apb_check(coef_address(set + 1) + 14'd4, words[4], $sformatf("COEF high of set %0d", set + 1));

    // COEF first, then OFFSET
    for (int index = 0; index < 6; index++) begin
      words[index] = ~words[index];
    end
    apb_write(coef_address(set), words[0]);
    apb_write(coef_address(set) + 14'd4, words[1]);
    apb_write(coef_address(set + 1), words[3]);
    apb_cycles(8);
    apb_write(coef_address(set + 1) + 14'd4, words[4]);
    apb_write(offset_address(set), words[2]);
    apb_cycles(8);
    apb_write(offset_address(set + 1), words[5]);
    apb_check(coef_address(set), words[0], $sformatf("COEF low of set %0d after the OFFSET writes", set));
    apb_check(coef_address(set) + 14'd4, words[1], $sformatf("COEF high of set %0d after the OFFSET writes", set));
    apb_check(coef_address(set + 1), words[3], $sformatf("COEF low of set %0d after the OFFSET writes", set + 1));
    apb_check(coef_address(set + 1) + 14'd4, words[4],
              $sformatf("COEF high of set %0d after the OFFSET writes", set + 1));
    apb_check(offset_address(set), words[2], $sformatf("OFFSET of set %0d", set));
    apb_check(offset_address(set + 1), words[5], $sformatf("OFFSET of set %0d", set + 1));
  endtask

  task automatic test_apb;
    logic [13:0] unmapped [0:11];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] words [0:17];
    int          sets [0:5];
    int          garbage_set;
    logic [31:0] garbage [0:2];
    logic        error;

    // reset values and field widths
    check_reset_values("after reset");
    write_settings(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    for (int round = 0; round < 3; round++) begin
      write_settings($urandom, $urandom, $urandom, $urandom);
    end
    apb_write(ADDRESS_SET_SELECT | 14'h3, 32'h0000_0123);
    model_set_select = 32'h123;
    apb_check(ADDRESS_SET_SELECT | 14'h2, 32'h0000_0123, "SET_SELECT through paddr[1:0] = 2");
    apb_check(ADDRESS_CONTROL, 32'd0, "CONTROL");

    // window words
    sets = '{0, 1, 255, 256, 511, 2 + int'($urandom % 253)};
    foreach (sets[index]) begin
      words[3 * index] = $urandom;
      words[3 * index + 1] = $urandom;
      words[3 * index + 2] = $urandom;
      apb_write(coef_address(sets[index]), words[3 * index]);
      apb_write(coef_address(sets[index]) + 14'd4, words[3 * index + 1]);
      apb_write(offset_address(sets[index]), words[3 * index + 2]);
    end
    foreach (sets[index]) begin
      apb_check(coef_address(sets[index]), words[3 * index], $sformatf("COEF low of set %0d", sets[index]));
      apb_check(coef_address(sets[index]) + 14'd4, words[3 * index + 1],
                $sformatf("COEF high of set %0d", sets[index]));
      apb_check(offset_address(sets[index]), words[3 * index + 2], $sformatf("OFFSET of set %0d", sets[index]));
    end

    // window accesses in both orders
    window_order_check(260);

    // unmapped addresses, including aliases of the registers and windows
    unmapped = '{14'h0020, 14'h0028, 14'h003C, 14'h0100, 14'h0800, 14'h0FFC,
                 14'h2800, 14'h2C00, 14'h2FFC, 14'h3000, 14'h3004, 14'h3FFC};
    foreach (unmapped[index]) begin
      apb_transfer(1'b0, unmapped[index], 32'd0, value, error);
      if (error !== 1'b1 || value !== 32'd0) begin
        report_error($sformatf("read of unmapped %h: pslverr %b data %h, expected error and 0", unmapped[index],
                               error, value));
      end
      apb_expect_error(1'b1, unmapped[index], 32'h0000_0001, "unmapped");
    end
    check_settings("after unmapped writes");
    apb_check(ADDRESS_STATUS, STATUS_READABLE, "STATUS after unmapped writes");
    foreach (sets[index]) begin
      apb_check(coef_address(sets[index]), words[3 * index],
                $sformatf("COEF low of set %0d after unmapped writes", sets[index]));
      apb_check(coef_address(sets[index]) + 14'd4, words[3 * index + 1],
                $sformatf("COEF high of set %0d after unmapped writes", sets[index]));
      apb_check(offset_address(sets[index]), words[3 * index + 2],
                $sformatf("OFFSET of set %0d after unmapped writes", sets[index]));
    end

    // read-only registers and commands in Idle
    apb_expect_error(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS");
    apb_expect_error(1'b1, ADDRESS_TRIGGER_POSITION, 32'hFFFF_FFFF, "TRIGGER_POSITION");
    apb_expect_error(1'b1, ADDRESS_RING_POINTER, 32'hFFFF_FFFF, "RING_POINTER");
    check_read_only_values();
    apb_write(ADDRESS_CONTROL, COMMAND_STOP);
    apb_write(ADDRESS_CONTROL, 32'd0);
    apb_write(ADDRESS_CONTROL, 32'hFFFF_FFF8);
    apb_check(ADDRESS_STATUS, STATUS_READABLE, "STATUS after STOP and empty commands in Idle");

    // an acquisition that runs on after its stream
    load_case("first_lane");
    if (case_freezes()) begin
      report_fatal($sformatf("case %s freezes, the APB test needs one that keeps running", case_name));
    end
    case_setup();
    garbage_set = (case_set + 7) % RING_ROWS;
    for (int index = 0; index < 3; index++) begin
      garbage[index] = $urandom;
    end
    write_set(garbage_set, garbage[0], garbage[1], garbage[2]);
    apb_write(ADDRESS_SET_SELECT, 32'(garbage_set));
    model_set_select = 32'(garbage_set);
    apb_expect_error(1'b1, ADDRESS_CONTROL, COMMAND_START | COMMAND_STOP, "START with STOP");
    apb_expect_error(1'b1, ADDRESS_CONTROL, COMMAND_START | COMMAND_LOAD, "START with LOAD");
    apb_expect_error(1'b1, ADDRESS_CONTROL, COMMAND_STOP | COMMAND_LOAD, "STOP with LOAD");
    apb_expect_error(1'b1, ADDRESS_CONTROL, 32'h0000_0007, "all three commands");
    apb_check(ADDRESS_STATUS, STATUS_READABLE, "STATUS after refused commands");
    start_acquisition();
    fork
      stream_case(case_length + TRIG_TAIL);
      begin
        wait (stream_line >= 8);
        apb_read(ADDRESS_STATUS, value);
        if ((value & ~STATUS_TRIGGERED) !== STATUS_RUN) begin
          report_error($sformatf("STATUS %h during the stream", value));
        end
        apb_check(ADDRESS_SET_SELECT, model_set_select, "SET_SELECT during the stream");
        apb_check(ADDRESS_TRIGGER_MODE, model_trigger_mode, "TRIGGER_MODE during the stream");
        apb_read(ADDRESS_RING_POINTER, value);
        if (value > 32'd84) begin
          report_error($sformatf("RING_POINTER %h during the stream", value));
        end
      end
    join
    compare_trig(0, case_length + TRIG_TAIL - 1);

    // refused and ignored accesses in Run
    apb_expect_error(1'b0, coef_address(case_set), 32'd0, "COEF read in Run");
    apb_expect_error(1'b1, coef_address(garbage_set), 32'h1234_5678, "COEF write in Run");
    apb_expect_error(1'b0, offset_address(case_set), 32'd0, "OFFSET read in Run");
    apb_expect_error(1'b1, offset_address(garbage_set) , 32'h1234_5678, "OFFSET write in Run");
    apb_expect_error(1'b1, ADDRESS_SET_SELECT, 32'(case_set), "SET_SELECT write in Run");
    apb_expect_error(1'b1, ADDRESS_POST_COUNT, 32'h5, "POST_COUNT write in Run");
    apb_expect_error(1'b1, ADDRESS_HOLD_LIMIT, 32'h0, "HOLD_LIMIT write in Run");
    apb_expect_error(1'b1, ADDRESS_TRIGGER_MODE, 32'h2, "TRIGGER_MODE write in Run");
    apb_expect_error(1'b1, ADDRESS_CONTROL, COMMAND_LOAD, "LOAD in Run");
    apb_expect_error(1'b1, ADDRESS_CONTROL, COMMAND_START | COMMAND_STOP, "START with STOP in Run");
    apb_expect_error(1'b1, ADDRESS_STATUS, 32'h0, "STATUS write in Run");
    apb_expect_error(1'b1, ADDRESS_RING_POINTER, 32'h0, "RING_POINTER write in Run");
    apb_expect_error(1'b0, 14'h0800, 32'd0, "unmapped read in Run");
    apb_write(ADDRESS_CONTROL, COMMAND_START);
    apb_write(ADDRESS_CONTROL, 32'd0);
    check_settings("settings after refused writes in Run");
    status = STATUS_RUN | (case_config[9] & (STATUS_TRIGGERED | STATUS_WRAPPED));
    apb_check(ADDRESS_STATUS, status, "STATUS in Run after the stream");
    apb_check(ADDRESS_RING_POINTER, case_config[11], "RING_POINTER in Run after the stream");
    case_finish();
    case_readback();

    // after the acquisition
    apb_write(ADDRESS_CONTROL, COMMAND_STOP);
    apb_check(ADDRESS_STATUS, case_config[9], "STATUS after STOP in Idle");
    apb_check(coef_address(case_set), case_config[3], "COEF low after the acquisition");
    apb_check(coef_address(case_set) + 14'd4, case_config[4], "COEF high after the acquisition");
    apb_check(offset_address(case_set), case_config[5], "OFFSET after the acquisition");
    apb_check(coef_address(garbage_set), garbage[0], "COEF word untouched by the refused write");
    apb_check(offset_address(garbage_set), garbage[2], "OFFSET word untouched by the refused write");
    apb_write(coef_address(garbage_set), ~garbage[0]);
    apb_check(coef_address(garbage_set), ~garbage[0], "COEF window write after the acquisition");
  endtask

  task automatic check_read_only_values;
    apb_check(ADDRESS_STATUS, STATUS_READABLE, "STATUS after read-only writes");
    apb_check(ADDRESS_TRIGGER_POSITION, 32'd0, "TRIGGER_POSITION after read-only writes");
    apb_check(ADDRESS_RING_POINTER, 32'd0, "RING_POINTER after read-only writes");
  endtask

  // --------------------------------------------------------------------------
  // Test core_reset
  // --------------------------------------------------------------------------

  // First fall at which a write set up acts at a known edge that comes more
  // than the guard after lead_ps from its setup, or -1
  task automatic plan_cut_write(input longint lead_ps, output int fall);
    int command_edge;
    fall = -1;
    for (int next = int'(apb_fall_count) + 2; next <= int'(apb_fall_count) + PLAN_FALLS; next++) begin
      access_edge(ACCESS_WRITE, apb_fall_ps(next), command_edge);
      if (command_edge >= 0 && apb_fall_ps(next) + lead_ps + CROSSING_GUARD_PS < core_edge_ps(command_edge)) begin
        fall = next;
        break;
      end
    end
  endtask

  // Core reset while a write waits for the core, `apb_edges` falling APB edges
  // after setup. The reset must come before the edge at which the write would
  // act, so the write is set up where the crossing gives that edge.
  task automatic write_under_core_reset(input logic [13:0] address, input logic [31:0] data, input int apb_edges,
                                        input string label);
    logic [31:0] unused;
    logic        error;
    int unsigned reset_edge;
    longint      reset_ps;
    int          command_edge;
    int          fall;
    plan_cut_write(longint'(apb_edges) * apb_period_ps, fall);
    wait_for_fall(fall);
    fork
      begin
        apb_transfer(1'b1, address, data, unused, error);
      end
      begin
        @(negedge clk_apb);
        apb_cycles(apb_edges);
        rst_core_n = 1'b0;
        reset_edge = core_edge;
        reset_ps = now_ps();
      end
    join
    access_edge(ACCESS_WRITE, apb_setup_ps, command_edge);
    report_aim(label, command_edge, command_edge >= 0 && reset_ps > apb_setup_ps
                                    && reset_ps + CROSSING_GUARD_PS < core_edge_ps(command_edge),
               $sformatf("core reset at %0d ps, write set up at %0d ps", reset_ps, apb_setup_ps));
    if (error !== 1'b1) begin
      report_error($sformatf("write to %h cut by a core reset completed without pslverr", address));
    end
    if (apb_end_edge - reset_edge > 3 * 8) begin
      report_error($sformatf("write cut by a core reset took %0d core cycles to end", apb_end_edge - reset_edge));
    end
  endtask

  // A core reset of one core cycle, set and released while the write is on its
  // way to the core, ends before the bridge sees it. The write must not be served
  // once the core is out of reset.
  task automatic write_under_short_core_reset(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    longint      reset_ps;
    longint      release_ps;
    int          command_edge;
    int          fall;
    plan_cut_write(apb_period_ps + core_period_ps, fall);
    wait_for_fall(fall);
    fork
      begin
        apb_transfer(1'b1, address, data, unused, error);
      end
      begin
        apb_cycles(2);
        rst_core_n = 1'b0;
        reset_ps = now_ps();
        #(core_period);
        rst_core_n = 1'b1;
        release_ps = now_ps();
      end
    join
    reset_register_model();
    access_edge(ACCESS_WRITE, apb_setup_ps, command_edge);
    report_aim("core_reset.short", command_edge, command_edge >= 0 && reset_ps > apb_setup_ps
                                                 && release_ps + CROSSING_GUARD_PS < core_edge_ps(command_edge),
               $sformatf("core reset from %0d to %0d ps, write set up at %0d ps", reset_ps, release_ps, apb_setup_ps));
    if (error !== 1'b1) begin
      report_error($sformatf("write to %h across a short core reset completed without pslverr", address));
    end
  endtask

  task automatic access_during_core_reset;
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, ADDRESS_SET_SELECT, 32'h0000_0055, unused, error);
    if (error !== 1'b1 || apb_wait_cycles > 2) begin
      report_error($sformatf("write in core reset: pslverr %b after %0d wait cycles", error, apb_wait_cycles));
    end
    apb_transfer(1'b0, ADDRESS_TRIGGER_MODE, 32'd0, unused, error);
    if (error !== 1'b1 || apb_wait_cycles > 2) begin
      report_error($sformatf("read in core reset: pslverr %b after %0d wait cycles", error, apb_wait_cycles));
    end
  endtask

  task automatic release_core_reset;
    apb_cycles(2);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_register_model();
  endtask

  // The set loaded before the reset has levels on both sides of 0, nonzero taps and
  // a nonzero shift, and both slopes are enabled, so a setting kept through the
  // reset shows on the bus or in the ring. POST_COUNT lies past the stream to keep
  // a wrong event from freezing the ring before the bus is compared.
  task automatic start_without_load;
    localparam int LINES = 48;
    logic [31:0] value;
    logic [31:0] status;

    case_name = "reset settings";
    write_set(505, 32'h0000_0008, 32'h0003_0000, offset_word(-20, 20, 9, 7));
    write_settings(32'd505, 32'd0, 32'd0, 32'd3);
    load_selected_set();
    pulse_core_reset(12);
    read_after_core_reset(ADDRESS_STATUS, value);
    check_reset_values("after a core reset with a set loaded");

    // random blocks, two of them at full scale
    for (int line = 0; line < LINES; line++) begin
      case_stream[line] = {1'b1, random_data()};
    end
    case_stream[12] = {1'b1, {8{8'h00}}};
    case_stream[13] = {1'b1, {8{8'hFF}}};

    // acquisition on the reset values, the bus quiet throughout
    write_settings(32'd0, 32'd300, 32'd0, 32'd3);
    start_acquisition();
    case_length = LINES;
    case_config[12] = 32'd0;
    stream_case(LINES + TRIG_TAIL);
    case_length = 0;
    for (int line = 0; line < LINES + TRIG_TAIL; line++) begin
      if (seen_trig[line] !== 21'd0) begin
        report_error($sformatf("trig line %0d without a LOAD: expected %s, seen %s", line, trig_text(21'd0),
                               trig_text(seen_trig[line])));
      end
    end

    // every written row holds zeros
    stop_and_wait_idle(status);
    check_final_registers(STATUS_READABLE, 32'd0, 32'(LINES - NON_LIVE_BLOCKS));
    capture_clear_list();
    for (int row = 0; row < LINES - NON_LIVE_BLOCKS; row++) begin
      for (int pair = 0; pair < 4; pair++) begin
        capture_add(row, pair, 32'd0, 1'b1);
      end
    end
    capture_run(capture_list_count, 100, 100, 1'b0);
  endtask

  task automatic test_core_reset;
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] old_words [0:2];
    logic [31:0] new_words [0:2];
    logic        error;
    int          reset_line;
    int          model_rows;

    measure_crossing();

    // SRAM words and settings away from their reset values
    for (int index = 0; index < 3; index++) begin
      old_words[index] = $urandom;
      new_words[index] = ~old_words[index];
    end
    write_set(77, old_words[0], old_words[1], old_words[2]);
    write_settings(32'd77, 32'd300, 32'd9, 32'd2);

    // reset one APB cycle after the write is set up
    write_under_core_reset(coef_address(77), new_words[0], 1, "core_reset.window_write_early");
    access_during_core_reset();
    release_core_reset();
    read_after_core_reset(ADDRESS_STATUS, value);
    core_cycles(40);
    check_reset_values("after a core reset during a window write");
    apb_check(coef_address(77), old_words[0], "COEF word written as the core reset began");
    apb_check(coef_address(77) + 14'd4, old_words[1], "COEF high word kept through core reset");
    apb_check(offset_address(77), old_words[2], "OFFSET word kept through core reset");

    // short reset outlived by the request
    write_settings(32'd76, 32'd299, 32'd8, 32'd2);
    write_under_short_core_reset(coef_address(77) + 14'd4, new_words[1]);
    read_after_core_reset(ADDRESS_STATUS, value);
    core_cycles(40);
    check_reset_values("after a short core reset during a window write");
    apb_check(coef_address(77) + 14'd4, old_words[1], "COEF word written across a short core reset");

    // register write cut in the middle
    write_settings(32'd78, 32'd301, 32'd10, 32'd3);
    write_under_core_reset(ADDRESS_POST_COUNT, 32'd5, 2, "core_reset.register_write");
    release_core_reset();
    read_after_core_reset(ADDRESS_STATUS, value);
    core_cycles(40);
    check_reset_values("after a core reset during a register write");

    // window write cut in the middle
    write_under_core_reset(offset_address(77), new_words[2], 2, "core_reset.window_write");
    release_core_reset();
    read_after_core_reset(offset_address(77), first_value);
    if (first_value !== old_words[2] && first_value !== new_words[2]) begin
      report_error($sformatf("OFFSET word %h after a cut write of %h over %h", first_value, new_words[2],
                             old_words[2]));
    end
    core_cycles(60);
    apb_check(offset_address(77), first_value, "OFFSET word changed after the core reset ended");
    check_reset_values("after a core reset during a window write");

    // access in the first cycle after the reset ends
    write_settings(32'd79, 32'd302, 32'd11, 32'd0);
    pulse_core_reset(12);
    apb_transfer(1'b1, ADDRESS_HOLD_LIMIT, 32'h0000_0042, value, error);
    read_after_core_reset(ADDRESS_HOLD_LIMIT, value);
    if (error === 1'b0 && value !== 32'h42 || error === 1'b1 && value !== 32'h0 || $isunknown(error)) begin
      report_error($sformatf("write right after core reset: pslverr %b, HOLD_LIMIT then %h", error, value));
    end
    model_hold_limit = value;
    pulse_core_reset(12);
    apb_transfer(1'b0, ADDRESS_TRIGGER_MODE, 32'd0, value, error);
    if (error === 1'b0 && value !== 32'h1 || $isunknown(error)) begin
      report_error($sformatf("read right after core reset: pslverr %b, TRIGGER_MODE %h", error, value));
    end
    read_after_core_reset(ADDRESS_STATUS, value);
    check_reset_values("after the first-cycle accesses");

    // core reset during an acquisition
    load_case("saturation_low_shift");
    reset_line = 120;
    if (case_length < reset_line + 40 || case_freezes() && case_freeze_line() < reset_line
        || !early_blocks_continuous(reset_line)) begin
      report_fatal($sformatf("case %s does not suit the core reset test", case_name));
    end
    case_setup();
    start_acquisition();
    fork
      stream_case(reset_line + 80);
      begin
        // a request waits through the reset and is withdrawn as it ends
        wait (stream_line >= reset_line);
        cap_req_valid = 1'b1;
        cap_req_addr = 11'd0;
        @(negedge clk_core);
        #1;
        rst_core_n = 1'b0;
        expect_not_readable = 1'b0;
        ready_low_until = -1;
        core_cycles(20);
        rst_core_n = 1'b1;
        cap_req_valid = 1'b0;
        reset_register_model();
      end
    join
    compare_trig(0, reset_line - 1);
    for (int line = reset_line + 1; line < reset_line + 80; line++) begin
      if (seen_trig[line][20] !== 1'b0) begin
        report_error($sformatf("trig_valid at line %0d, after the core reset", line));
      end
    end
    read_after_core_reset(ADDRESS_STATUS, value);
    check_reset_values("after a core reset during an acquisition");

    // rows written well before the reset are kept
    model_rows = model_rows_written();
    capture_clear_list();
    for (int row = 0; row < reset_line - 12; row++) begin
      if (case_ring[row][128] && row + RING_ROWS >= model_rows) begin
        for (int pair = 0; pair < 4; pair++) begin
          capture_add(row, pair, ring_pair(case_ring[row], pair), 1'b1);
        end
      end
    end
    capture_run(capture_list_count, 100, 100, 1'b0);

    // loaded set cleared by a core reset
    start_without_load();

    // a normal acquisition afterwards
    run_case("first_lane");
  endtask

  // --------------------------------------------------------------------------
  // Test apb_reset
  // --------------------------------------------------------------------------

  int unsigned apb_reset_edge;

  task automatic apb_reset_episode(input int hold_cycles);
    @(negedge clk_apb);
    rst_apb_n = 1'b0;
    apb_reset_edge = core_edge;
    apb_cycles(hold_cycles);
    rst_apb_n = 1'b1;
  endtask

  task automatic test_apb_reset;
    logic [31:0] value;
    logic [31:0] status;
    logic        error;
    int unsigned release_edge;

    load_case("saturation_low_shift");
    if (case_freeze_line() < 190 && case_freezes() || first_event_line() > 40) begin
      report_fatal($sformatf("case %s does not suit the APB reset test", case_name));
    end
    case_setup();
    start_acquisition();
    fork
      stream_case(case_length + TRIG_TAIL);
      begin
        // a read in its access phase across the reset
        wait (stream_line >= 30);
        fork
          apb_transfer(1'b0, ADDRESS_SET_SELECT, 32'd0, value, error);
          begin
            apb_cycles(2);
            apb_reset_episode(10);
            release_edge = core_edge;
          end
        join
        if (error !== 1'b0 || value !== model_set_select) begin
          report_error($sformatf("read across the APB reset: pslverr %b data %h, expected %h", error, value,
                                 model_set_select));
        end
        if (apb_end_edge < release_edge) begin
          report_error("read across the APB reset completed before the reset ended");
        end
        report_aim("apb_reset.read_held", int'(apb_reset_edge), apb_end_edge >= release_edge,
                   $sformatf("read ended at edge %0d, reset from edge %0d to %0d", apb_end_edge, apb_reset_edge,
                             release_edge));

        // an access in the first cycle after the reset
        apb_reset_episode(6);
        apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, value, error);
        if (error !== 1'b0 || (value & (STATUS_RUN | STATUS_READABLE)) !== STATUS_RUN) begin
          report_error($sformatf("first read after the APB reset: pslverr %b STATUS %h", error, value));
        end
        apb_check(ADDRESS_POST_COUNT, model_post_count, "POST_COUNT after the APB reset");
        apb_check(ADDRESS_HOLD_LIMIT, model_hold_limit, "HOLD_LIMIT after the APB reset");
        apb_check(ADDRESS_TRIGGER_MODE, model_trigger_mode, "TRIGGER_MODE after the APB reset");
      end
    join
    compare_trig(0, case_length + TRIG_TAIL - 1);
    case_finish();
    case_readback();

    // STOP across an APB reset in a second acquisition
    load_case("first_lane");
    case_setup();
    start_acquisition();
    case_stream_and_compare(0);
    expect_not_readable = 1'b0;
    fork
      apb_transfer(1'b1, ADDRESS_CONTROL, COMMAND_STOP, value, error);
      begin
        apb_cycles(2);
        apb_reset_episode(8);
        release_edge = core_edge;
      end
    join
    if (error !== 1'b0) begin
      report_error("STOP across the APB reset ended with pslverr");
    end
    report_aim("apb_reset.stop_held", int'(apb_reset_edge), apb_end_edge >= release_edge,
               $sformatf("STOP ended at edge %0d, reset from edge %0d to %0d", apb_end_edge, apb_reset_edge,
                         release_edge));
    wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
    check_final_registers(case_config[9], case_position_expected(), case_config[11]);
    check_settings("settings after the APB resets");
    case_readback();
  endtask

  // --------------------------------------------------------------------------
  // Test drain
  // --------------------------------------------------------------------------

  // Stop past the wrap with a request waiting, which may enter only after Drain
  task automatic drain_with_request;
    localparam int STOP_LINE = 600;
    logic [31:0] status;
    logic [31:0] pointer;
    int          rows;
    int          drain_edge;

    setup_own_set(508, offset_word(100, -100, 4, 6), 32'd0, 32'd0);
    start_acquisition();
    case_length = 0;
    tail_valid = 1'b1;
    capture_clear_list();
    capture_add(0, 0, 32'd0, 1'b0);
    fork
      stream_case(STOP_LINE + 60);
      begin
        wait (stream_line >= STOP_LINE);
        expect_not_readable = 1'b0;
        fork
          begin
            apb_write(ADDRESS_CONTROL, COMMAND_STOP);
            stop_start_edge = apb_start_edge;
            stop_end_edge = apb_end_edge;
            stop_setup_ps = apb_setup_ps;
          end
          capture_run(1, 100, 100, 1'b0);
        join
      end
    join
    tail_valid = 1'b0;
    wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
    apb_read(ADDRESS_RING_POINTER, pointer);
    if (status !== (STATUS_READABLE | STATUS_WRAPPED)) begin
      report_error($sformatf("STATUS %h after a stop past the wrap", status));
    end
    for (int line = 0; line < STOP_LINE + 60; line++) begin
      if (seen_trig[line][20] !== 1'b0) begin
        report_error($sformatf("trig_valid at line %0d with TRIGGER_MODE 0", line));
      end
    end

    // Block rows + 4 was the first refused, so RUN fell at the edge before it.
    rows = int'(pointer) + RING_ROWS;
    drain_edge = int'(line0_edge) + rows + NON_LIVE_BLOCKS - 1;
    $display("%0.1f ns drain: RUN cleared at edge %0d, request accepted at edge %0d", $realtime, drain_edge,
             capture_first_edge);
    if (drain_edge < int'(stop_start_edge) || drain_edge > int'(stop_end_edge)) begin
      report_error($sformatf("RUN cleared at edge %0d, outside the STOP access (edges %0d to %0d)", drain_edge,
                             stop_start_edge, stop_end_edge));
    end
    if (int'(capture_first_edge) <= drain_edge + DRAIN_CYCLES) begin
      report_error($sformatf("capture request accepted at edge %0d, Drain from edge %0d lasts to edge %0d",
                             capture_first_edge, drain_edge, drain_edge + DRAIN_CYCLES));
    end
    if (int'(capture_first_edge) > drain_edge + DRAIN_CYCLES + 4) begin
      report_error($sformatf("capture request accepted only at edge %0d, Drain ended at edge %0d",
                             capture_first_edge, drain_edge + DRAIN_CYCLES));
    end
    check_gate_drain(drain_edge, drain_edge, "stop past the wrap");
    crossing_observe(ACCESS_WRITE, stop_setup_ps, drain_edge, "STOP past the wrap");
  endtask

  task automatic test_drain;
    localparam int COMMAND_EDGE = 2;
    logic [31:0] status;
    int          freeze_line;
    int          second_set;
    int          fall;
    int          command_edge;
    bit          on_plan;
    string       plan_text;
    int unsigned start_edge;
    string       second_case;
    logic [31:0] second_words [0:2];

    measure_crossing();
    drain_with_request();

    // the second set is written now and loaded from the drain of a frozen acquisition
    second_case = "first_lane";
    load_case(second_case);
    second_set = case_set;
    for (int index = 0; index < 3; index++) begin
      second_words[index] = case_config[3 + index];
    end
    load_case("post_small");
    if (!case_freezes() || second_set == case_set) begin
      report_fatal($sformatf("cases %s and %s do not suit the drain test", case_name, second_case));
    end
    freeze_line = case_freeze_line();
    case_setup();
    write_set(second_set, second_words[0], second_words[1], second_words[2]);
    apb_write(ADDRESS_SET_SELECT, 32'(second_set));
    model_set_select = 32'(second_set);
    start_acquisition();

    // A START that acts early in the drain of the freeze waits for its end. The
    // stream starts so that the drain holds the planned edge.
    plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, int'(core_edge) + 4 + freeze_line + COMMAND_EDGE, GATE_NEVER,
                fall, command_edge);
    cut_line = freeze_line + 1;
    gate_start_aimed = 1'b1;
    fork
      stream_case_at(command_edge - freeze_line - COMMAND_EDGE, freeze_line + DRAIN_CYCLES);
      begin
        wait_for_fall(fall);
        apb_write(ADDRESS_CONTROL, COMMAND_START);
        check_plan(ACCESS_WRITE, fall, command_edge, on_plan, plan_text);
        expect_not_readable = 1'b1;
      end
    join
    gate_start_aimed = 1'b0;
    cut_line = STREAM_DEPTH;
    report_aim("drain.start", command_edge, on_plan && int'(line0_edge) + freeze_line + COMMAND_EDGE == command_edge,
               $sformatf("%s, freeze at edge %0d", plan_text, int'(line0_edge) + freeze_line));
    compare_trig(0, freeze_line + DRAIN_CYCLES - 1);
    wait_status(STATUS_RUN, STATUS_RUN, 20, status);
    if (status !== STATUS_RUN) begin
      report_error($sformatf("STATUS %h after a start from the drain", status));
    end

    // the same case again, with LOAD acting early in its drain
    plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, int'(core_edge) + 4 + freeze_line + COMMAND_EDGE, GATE_NEVER,
                fall, command_edge);
    fork
      stream_case_at(command_edge - freeze_line - COMMAND_EDGE, case_length + TRIG_TAIL);
      begin
        wait_for_fall(fall);
        apb_write(ADDRESS_CONTROL, COMMAND_LOAD);
        check_plan(ACCESS_WRITE, fall, command_edge, on_plan, plan_text);
      end
    join
    report_aim("drain.load", command_edge, on_plan && int'(line0_edge) + freeze_line + COMMAND_EDGE == command_edge,
               $sformatf("%s, freeze at edge %0d", plan_text, int'(line0_edge) + freeze_line));
    compare_trig(0, case_length + TRIG_TAIL - 1);
    case_finish();
    case_readback();

    // the set loaded in the drain drives the next acquisition
    load_case(second_case);
    write_settings(32'(case_set), case_config[6], case_config[7], case_config[8]);
    start_acquisition();
    case_stream_and_compare(0);
    case_finish();
    case_readback();

    // a start waits for reads held in the read path
    for (int row = 0; row < RING_ROWS; row++) begin
      ring_snapshot[row] = case_ring[row][127:0];
    end
    start_under_reads(int'(case_config[11]), 0, 20, 30, start_edge);
    wait_status(STATUS_RUN, STATUS_RUN, 20, status);
    case_stream_and_compare(0);
    case_finish();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  bit bench_ready = 1'b0;

  initial begin : main
    int seed;
    if ($value$plusargs("test=%s", test_name) == 0) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed) == 0) begin
      seed = 1;
    end
    if ($value$plusargs("cases=%s", case_directory) == 0) begin
      case_directory = "tests/cases";
    end
    seed_process(0);
    if ($value$plusargs("period_ns=%f", core_period) == 0) begin
      core_period = 8.0;
    end
    watchdog_cycles = test_name == "datapath" ? 150000 : 40000;
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    if (test_name != "workload" && test_name != "datapath" && test_name != "restart" && test_name != "capture"
        && test_name != "apb" && test_name != "core_reset" && test_name != "apb_reset" && test_name != "drain"
        && test_name != "seed") begin
      report_fatal($sformatf("unknown test %s", test_name));
    end
    reset_both();
    bench_ready = 1'b1;
  end

  task automatic end_test;
    core_cycles(20);
    report_gate_rules();
    finish_run();
  endtask

  // Each test runs in a process of its own, so the compiler sees several small bodies
  initial begin : run_workload
    wait (bench_ready);
    if (test_name == "workload") begin
      seed_process(4);
      test_workload();
      end_test();
    end
  end

  initial begin : run_datapath
    wait (bench_ready);
    if (test_name == "datapath") begin
      seed_process(4);
      test_datapath();
      end_test();
    end
  end

  initial begin : run_restart
    wait (bench_ready);
    if (test_name == "restart") begin
      seed_process(4);
      test_restart();
      end_test();
    end
  end

  initial begin : run_capture
    wait (bench_ready);
    if (test_name == "capture") begin
      seed_process(4);
      test_capture();
      end_test();
    end
  end

  initial begin : run_apb
    wait (bench_ready);
    if (test_name == "apb") begin
      seed_process(4);
      test_apb();
      end_test();
    end
  end

  initial begin : run_core_reset
    wait (bench_ready);
    if (test_name == "core_reset") begin
      seed_process(4);
      test_core_reset();
      end_test();
    end
  end

  initial begin : run_apb_reset
    wait (bench_ready);
    if (test_name == "apb_reset") begin
      seed_process(4);
      test_apb_reset();
      end_test();
    end
  end

  initial begin : run_drain
    wait (bench_ready);
    if (test_name == "drain") begin
      seed_process(4);
      test_drain();
      end_test();
    end
  end

  initial begin : run_seed
    wait (bench_ready);
    if (test_name == "seed") begin
      seed_process(4);
      test_seed();
      end_test();
    end
  end

endmodule
