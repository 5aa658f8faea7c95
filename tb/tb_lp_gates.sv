// ============================================================================
// tb_lp_gates.sv  Testbench wrapper judging the low-power clock gates
// ============================================================================

`timescale 1ns / 1ps

module tb_lp_gates;

  tb_puppis_trig bench ();

  // --------------------------------------------------------------------------
  // Gate list
  // --------------------------------------------------------------------------

  // The settings unit splits each lane pair's copies into groups of eight
  // registers or fewer, one gate each, and clocks the loop select, the
  // broadcast select, the hold limit and the trigger mode behind one gate each.
  localparam int TAPS           = 6;
  localparam int COPY_GROUPS    = (8 * TAPS + 61 + 7) / 8;
  localparam int COPY_GATES     = 4 * COPY_GROUPS;
  localparam int SETTINGS_GATES = COPY_GATES + 4;
  localparam int READ_GATE      = SETTINGS_GATES;
  localparam int GATES          = SETTINGS_GATES + 1;
  localparam int ERRORS_SHOWN   = 10;

  wire [GATES-1:0] enable;
  wire [GATES-1:0] test_enable;
  string           names [GATES];

`define SETTINGS bench.dut.u_datapath.u_settings

`define WATCH_GATE(INDEX, NAME, GATE) \
  assign enable[INDEX]      = GATE.enable; \
  assign test_enable[INDEX] = GATE.test_enable; \
  initial names[INDEX] = NAME;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar group = 0; group < COPY_GROUPS; group++) begin : g_group
      `WATCH_GATE(pair * COPY_GROUPS + group, $sformatf("g_pair[%0d].g_group[%0d].u_copy_gate", pair, group),
                  `SETTINGS.g_pair[pair].g_group[group].u_copy_gate)
    end
  end

  `WATCH_GATE(COPY_GATES,     "u_loop_gate", `SETTINGS.u_loop_gate)
  `WATCH_GATE(COPY_GATES + 1, "u_broadcast_gate", `SETTINGS.u_broadcast_gate)
  `WATCH_GATE(COPY_GATES + 2, "u_hold_gate", `SETTINGS.u_hold_gate)
  `WATCH_GATE(COPY_GATES + 3, "u_mode_gate", `SETTINGS.u_mode_gate)
  `WATCH_GATE(READ_GATE, "u_read_gate", bench.dut.u_ring.u_read_gate)

`undef WATCH_GATE

  // A gate group that the list misses would go unjudged.
  bit list_wrong = 1'b0;

  initial begin
    if (`SETTINGS.COPY_GROUPS != COPY_GROUPS) begin
      $display("ERROR lp gates: the settings unit has %0d copy groups per lane pair, the list %0d",
               `SETTINGS.COPY_GROUPS, COPY_GROUPS);
      list_wrong = 1'b1;
    end
  end

`undef SETTINGS

  wire root_enable = bench.dut.u_datapath_gate.enable;

  // --------------------------------------------------------------------------
  // Edge by edge
  // --------------------------------------------------------------------------

  longint unsigned edges = 0;
  longint unsigned judged = 0;
  longint unsigned runs = 0;
  longint unsigned copy_open = 0;
  longint unsigned read_open = 0;
  longint          accepted = 0;
  longint          taken = 0;
  longint          requests = 0;
  longint unsigned copy_errors = 0;
  longint unsigned read_errors = 0;
  longint unsigned test_errors = 0;
  longint unsigned unknowns = 0;
  int              errors_shown [4];

  bit              root_before = 1'b0;
  bit              reset_started = 1'b0;
  bit              reset_seen = 1'b0;

  // The first errors of each rule are printed, every one is counted.
  localparam int RULE_COPY    = 0;
  localparam int RULE_READ    = 1;
  localparam int RULE_TEST    = 2;
  localparam int RULE_UNKNOWN = 3;

  task automatic show_error(input int rule, input int index, input string message);
    if (errors_shown[rule] < ERRORS_SHOWN) begin
      $display("%0.1f ns ERROR lp gates: %s %s", $realtime, names[index], message);
    end
    errors_shown[rule] = errors_shown[rule] + 1;
  endtask

  initial begin
    foreach (errors_shown[rule]) begin
      errors_shown[rule] = 0;
    end
  end

  // A core reset shorter than a clock period can miss every rising edge, so
  // its falling edge is kept and the next rising edge is skipped.
  always @(negedge bench.rst_core_n) begin
    reset_seen = 1'b1;
  end

  // Edge alignment. Every value is read at the rising edge of clk_core before
  // any register takes its new value, so each enable is the one that the
  // latch of its gate cell holds as the clock rises. Edge e is the first edge
  // of a data path clock run when the root gate's enable is asserted at e and
  // was not at e - 1. A read is outstanding at e when its request was taken
  // at the port (cap_req_valid and cap_req_ready high) at an edge before e
  // and its response had not been taken (cap_rsp_valid and cap_rsp_ready
  // high) at an edge before e.
  always @(posedge bench.clk_core) begin
    logic   root;
    bit     first;
    bit     in_reset;
    longint outstanding;

    edges = edges + 1;
    root = root_enable;
    in_reset = bench.rst_core_n !== 1'b1 || reset_seen;
    reset_seen = 1'b0;

    // A core reset empties the read path, so the count starts again. The APB
    // reset does not reach the core and is judged through.
    if (in_reset) begin
      reset_started = 1'b1;
      accepted = 0;
      taken = 0;
    end else if (reset_started) begin
      judged = judged + 1;
      first = root === 1'b1 && !root_before;
      outstanding = accepted - taken;
      runs = runs + longint'(first);

      if ($isunknown(root)) begin
        unknowns = unknowns + 1;
        $display("%0.1f ns ERROR lp gates: u_datapath_gate enable unknown at edge %0d", $realtime, edges);
      end

      // settings gates
      for (int index = 0; index < SETTINGS_GATES; index++) begin
        if ($isunknown(enable[index])) begin
          unknowns = unknowns + 1;
          show_error(RULE_UNKNOWN, index, $sformatf("enable unknown at edge %0d", edges));
        end else if (enable[index] && !first) begin
          copy_errors = copy_errors + 1;
          show_error(RULE_COPY, index, $sformatf(
                     "enable asserted at edge %0d, which is not the first edge of a data path clock run", edges));
        end else if (!enable[index] && first) begin
          copy_errors = copy_errors + 1;
          show_error(RULE_COPY, index, $sformatf(
                     "enable not asserted at edge %0d, the first edge of a data path clock run", edges));
        end
      end
      copy_open = copy_open + longint'(first && enable[SETTINGS_GATES-1:0] === {SETTINGS_GATES{1'b1}});

      // read gate
      if ($isunknown(enable[READ_GATE])) begin
        unknowns = unknowns + 1;
        show_error(RULE_UNKNOWN, READ_GATE, $sformatf("enable unknown at edge %0d", edges));
      end else if (enable[READ_GATE] && outstanding <= 0) begin
        read_errors = read_errors + 1;
        show_error(RULE_READ, READ_GATE, $sformatf("enable asserted at edge %0d with no capture read outstanding",
                                                   edges));
      end else if (!enable[READ_GATE] && outstanding > 0) begin
        read_errors = read_errors + 1;
        show_error(RULE_READ, READ_GATE, $sformatf("enable not asserted at edge %0d with %0d capture reads outstanding",
                                                   edges, outstanding));
      end
      read_open = read_open + longint'(enable[READ_GATE] === 1'b1);

      // The bench holds scan_en low, and every gate must follow it.
      for (int index = 0; index < GATES; index++) begin
        if (test_enable[index] !== bench.scan_en) begin
          test_errors = test_errors + 1;
          show_error(RULE_TEST, index, $sformatf("test enable %b at edge %0d, scan_en %b", test_enable[index], edges,
                                                 bench.scan_en));
        end
      end
    end

    root_before = root === 1'b1;
    if (!in_reset) begin
      accepted = accepted + longint'(bench.cap_req_valid === 1'b1 && bench.cap_req_ready === 1'b1);
      taken = taken + longint'(bench.cap_rsp_valid === 1'b1 && bench.cap_rsp_ready === 1'b1);
      requests = requests + longint'(bench.cap_req_valid === 1'b1 && bench.cap_req_ready === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // The testbench prints its own verdict before $finish, so this one follows
  // it as the last line of the log.
  final begin
    bit failed;
    failed = 1'b0;
    $display("lp gates: test %s, %0d edges, %0d judged, %0d data path runs, settings gates open at %0d start edges, read gate open at %0d edges, %0d requests taken, %0d settings gate errors, %0d read gate errors, %0d test enable errors, %0d unknown",
             bench.test_name, edges, judged, runs, copy_open, read_open, requests, copy_errors, read_errors,
             test_errors, unknowns);

    if (judged == 0) begin
      $display("ERROR lp gates: no rising edge of clk_core judged");
      failed = 1'b1;
    end
    if (runs == 0) begin
      $display("ERROR lp gates: no data path clock run seen");
      failed = 1'b1;
    end
    if (requests == 0 || read_open == 0) begin
      $display("ERROR lp gates: no capture read seen");
      failed = 1'b1;
    end
    if (list_wrong || copy_errors != 0 || read_errors != 0 || test_errors != 0 || unknowns != 0) begin
      failed = 1'b1;
    end
    if (!bench.finished || bench.error_count != 0) begin
      $display("ERROR lp gates: the testbench did not end on BENCH PASS");
      failed = 1'b1;
    end

    if (failed) begin
      $display("LP GATES FAIL");
      $error("low-power gate rules broken in test %s", bench.test_name);
    end else begin
      $display("LP GATES PASS");
    end
  end

endmodule
