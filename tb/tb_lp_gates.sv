// ============================================================================
// tb_lp_gates.sv  Testbench wrapper judging the low-power clock gates
// ============================================================================

`timescale 1ns / 1ps

module tb_lp_gates;

  tb_puppis_trig bench ();

  // --------------------------------------------------------------------------
  // Gate list
  // --------------------------------------------------------------------------

  localparam int COPY_GATES   = 6;
  localparam int READ_GATE    = COPY_GATES;
  localparam int GATES        = COPY_GATES + 1;
  localparam int ERRORS_SHOWN = 10;

  wire [GATES-1:0] enable;
  wire [GATES-1:0] test_enable;
  string           names [GATES];

`define WATCH_GATE(INDEX, NAME, GATE) \
  assign enable[INDEX]      = GATE.enable; \
  assign test_enable[INDEX] = GATE.test_enable; \
  initial names[INDEX] = NAME;

  `WATCH_GATE(0, "g_pair[0].u_copy_gate", bench.dut.u_datapath.u_settings.g_pair[0].u_copy_gate)
  `WATCH_GATE(1, "g_pair[1].u_copy_gate", bench.dut.u_datapath.u_settings.g_pair[1].u_copy_gate)
  `WATCH_GATE(2, "g_pair[2].u_copy_gate", bench.dut.u_datapath.u_settings.g_pair[2].u_copy_gate)
  `WATCH_GATE(3, "g_pair[3].u_copy_gate", bench.dut.u_datapath.u_settings.g_pair[3].u_copy_gate)
  `WATCH_GATE(4, "u_select_gate", bench.dut.u_datapath.u_settings.u_select_gate)
  `WATCH_GATE(5, "u_trigger_gate", bench.dut.u_datapath.u_settings.u_trigger_gate)
  `WATCH_GATE(6, "u_read_gate", bench.dut.u_ring.u_read_gate)

`undef WATCH_GATE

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
  int              errors_shown [GATES];

  bit              root_before = 1'b0;
  bit              reset_started = 1'b0;
  bit              reset_seen = 1'b0;

  // The first errors of each gate are printed, every one is counted.
  task automatic show_error(input int index, input string message);
    if (errors_shown[index] < ERRORS_SHOWN) begin
      $display("%0.1f ns ERROR lp gates: %s %s", $realtime, names[index], message);
    end
    errors_shown[index] = errors_shown[index] + 1;
  endtask

  initial begin
    foreach (errors_shown[index]) begin
      errors_shown[index] = 0;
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

      // copy gates
      for (int index = 0; index < COPY_GATES; index++) begin
        if ($isunknown(enable[index])) begin
          unknowns = unknowns + 1;
          show_error(index, $sformatf("enable unknown at edge %0d", edges));
        end else if (enable[index] && !first) begin
          copy_errors = copy_errors + 1;
          show_error(index, $sformatf("enable asserted at edge %0d, which is not the first edge of a data path clock run",
                                      edges));
        end else if (!enable[index] && first) begin
          copy_errors = copy_errors + 1;
          show_error(index, $sformatf("enable not asserted at edge %0d, the first edge of a data path clock run",
                                      edges));
        end
      end
      copy_open = copy_open + longint'(first && enable[COPY_GATES-1:0] === {COPY_GATES{1'b1}});

      // read gate
      if ($isunknown(enable[READ_GATE])) begin
        unknowns = unknowns + 1;
        show_error(READ_GATE, $sformatf("enable unknown at edge %0d", edges));
      end else if (enable[READ_GATE] && outstanding <= 0) begin
        read_errors = read_errors + 1;
        show_error(READ_GATE, $sformatf("enable asserted at edge %0d with no capture read outstanding", edges));
      end else if (!enable[READ_GATE] && outstanding > 0) begin
        read_errors = read_errors + 1;
        show_error(READ_GATE, $sformatf("enable not asserted at edge %0d with %0d capture reads outstanding", edges,
                                        outstanding));
      end
      read_open = read_open + longint'(enable[READ_GATE] === 1'b1);

      // The bench holds scan_en low, and every gate must follow it.
      for (int index = 0; index < GATES; index++) begin
        if (test_enable[index] !== bench.scan_en) begin
          test_errors = test_errors + 1;
          show_error(index, $sformatf("test enable %b at edge %0d, scan_en %b", test_enable[index], edges,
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
    $display("lp gates: test %s, %0d edges, %0d judged, %0d data path runs, copy gates open at %0d start edges, read gate open at %0d edges, %0d requests taken, %0d copy gate errors, %0d read gate errors, %0d test enable errors, %0d unknown",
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
    if (copy_errors != 0 || read_errors != 0 || test_errors != 0 || unknowns != 0) begin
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
