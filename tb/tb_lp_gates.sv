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
  localparam int RDATA_GATE     = READ_GATE + 1;
  localparam int REGISTER_GATE  = RDATA_GATE + 1;
  localparam int REGISTERS      = 4;
  localparam int GATES          = REGISTER_GATE + REGISTERS;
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

  // The settings unit has a u_hold_gate and a u_mode_gate as well, so the
  // register file's gates are named with their unit.
  `WATCH_GATE(RDATA_GATE, "u_core_regs.u_rdata_gate", bench.dut.u_core_regs.u_rdata_gate)
  `WATCH_GATE(REGISTER_GATE, "u_core_regs.u_select_gate", bench.dut.u_core_regs.u_select_gate)
  `WATCH_GATE(REGISTER_GATE + 1, "u_core_regs.u_count_gate", bench.dut.u_core_regs.u_count_gate)
  `WATCH_GATE(REGISTER_GATE + 2, "u_core_regs.u_hold_gate", bench.dut.u_core_regs.u_hold_gate)
  `WATCH_GATE(REGISTER_GATE + 3, "u_core_regs.u_mode_gate", bench.dut.u_core_regs.u_mode_gate)

`undef WATCH_GATE

  localparam logic [13:2] REGISTER_WORDS [REGISTERS] = '{12'h002, 12'h003, 12'h004, 12'h005};
  localparam string       REGISTER_NAMES [REGISTERS] = '{"SET_SELECT", "POST_COUNT", "HOLD_LIMIT", "TRIGGER_MODE"};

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
  longint unsigned accesses = 0;
  longint unsigned refused = 0;
  longint unsigned cut = 0;
  longint unsigned writes_taken = 0;
  longint unsigned writes_refused = 0;
  longint unsigned rdata_open = 0;
  longint unsigned register_open = 0;
  longint unsigned rdata_errors = 0;
  longint unsigned register_errors = 0;
  longint unsigned register_writes [REGISTERS];
  int              errors_shown [6];

  bit              root_before = 1'b0;
  bit              reset_started = 1'b0;
  bit              reset_seen = 1'b0;

  // The first errors of each rule are printed, every one is counted.
  localparam int RULE_COPY     = 0;
  localparam int RULE_READ     = 1;
  localparam int RULE_TEST     = 2;
  localparam int RULE_UNKNOWN  = 3;
  localparam int RULE_RDATA    = 4;
  localparam int RULE_REGISTER = 5;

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
    foreach (register_writes[index]) begin
      register_writes[index] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // APB accesses
  // --------------------------------------------------------------------------

  bit          access_open = 1'b0;
  bit          access_ended = 1'b0;
  bit          access_write;
  logic [13:0] access_address;
  int          access_register;
  bit          access_core_known;
  bit          access_core_reset;
  bit          access_apb_reset;
  int          access_rdata;
  int          access_own;
  bit          core_known = 1'b0;
  bit          apb_reset_seen = 1'b0;

  function automatic int register_index(input logic [13:0] address);
    for (int index = 0; index < REGISTERS; index++) begin
      if (address[13:2] == REGISTER_WORDS[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // register page and the two windows
  function automatic bit mapped(input logic [13:0] address);
    return address[13:5] == 9'd0 || address[13:12] == 2'b01 || address[13:11] == 3'b100;
  endfunction

  function automatic string edge_text(input int count);
    return $sformatf("%0d edge%s", count, count == 1 ? "" : "s");
  endfunction

  function automatic string range_text(input int low, input int high);
    if (low != high) begin
      return $sformatf("%0d to %0d", low, high);
    end
    return low == 0 ? "none" : $sformatf("exactly %0d", low);
  endfunction

  // The bridge refuses an unmapped access, and every access while its
  // core-in-reset flag is set, without passing it to the core. The flag
  // clears some clk_apb cycles after rst_core_n rises, so after a core reset
  // an access refused with pslverr is known to have reached the core only
  // once another has ended without pslverr. An access cut by an APB reset is
  // served again from the start after it and may reach the core twice. One
  // cut by a core reset may have taken effect although it ends with pslverr.
  task automatic judge_access(input logic error);
    int    low;
    int    high;
    int    gate;
    string what;

    accesses = accesses + 1;
    if ($isunknown(error)) begin
      unknowns = unknowns + 1;
      $display("%0.1f ns ERROR lp gates: apb_pslverr unknown at the end of the access to %h", $realtime,
               access_address);
      return;
    end
    refused = refused + longint'(error);
    cut = cut + longint'(access_core_reset || access_apb_reset);
    what = $sformatf("the %s of %h that ended after edge %0d with pslverr %b", access_write ? "write" : "read",
                     access_address, edges, error);

    // read data
    low = int'(!error || access_core_known && !access_core_reset && mapped(access_address));
    high = 1 + int'(access_apb_reset);
    if (access_rdata < low || access_rdata > high) begin
      rdata_errors = rdata_errors + 1;
      show_error(RULE_RDATA, RDATA_GATE, $sformatf("enable asserted at %s of %s, expected %s", edge_text(access_rdata),
                                                   what, range_text(low, high)));
    end

    // own settings register
    if (access_write && access_register >= 0) begin
      gate = REGISTER_GATE + access_register;
      if (error) begin
        writes_refused = writes_refused + 1;
        low = 0;
        high = int'(access_core_reset) + int'(access_apb_reset);
      end else begin
        writes_taken = writes_taken + 1;
        register_writes[access_register] = register_writes[access_register] + 1;
        low = 1;
        high = 1 + int'(access_apb_reset);
      end
      if (access_own < low || access_own > high) begin
        register_errors = register_errors + 1;
        show_error(RULE_REGISTER, gate, $sformatf("enable asserted at %s of %s, expected %s", edge_text(access_own),
                                                  what, range_text(low, high)));
      end
    end

    if (!error && !access_core_reset) begin
      core_known = 1'b1;
    end
  endtask

  // AMBA ends a transfer at the rising edge of clk_apb at which apb_psel,
  // apb_penable and apb_pready are all 1, sampled before the bridge updates.
  always @(posedge bench.clk_apb) begin
    if (access_open && bench.apb_psel === 1'b1 && bench.apb_penable === 1'b1 && bench.apb_pready === 1'b1) begin
      judge_access(bench.apb_pslverr);
      access_open = 1'b0;
      access_ended = 1'b1;
    end
  end

  always @(negedge bench.apb_psel) begin
    access_ended = 1'b0;
  end

  always @(negedge bench.rst_apb_n) begin
    apb_reset_seen = 1'b1;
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
  // high) at an edge before e. Edge e lies inside an APB access when it
  // comes after the setup (apb_psel rising) and before the rising edge of
  // clk_apb that ends the transfer. The ports cannot show at which of these
  // edges the register file ends the access, so the whole window is judged.
  always @(posedge bench.clk_core) begin
    logic   root;
    bit     first;
    bit     in_reset;
    longint outstanding;
    int     gate;

    edges = edges + 1;
    root = root_enable;
    in_reset = bench.rst_core_n !== 1'b1 || reset_seen;
    reset_seen = 1'b0;

    // APB access around this edge
    if (in_reset) begin
      core_known = 1'b0;
    end
    if ((reset_started || in_reset) && bench.apb_psel === 1'b1 && !access_open && !access_ended) begin
      access_open = 1'b1;
      access_write = bench.apb_pwrite === 1'b1;
      access_address = bench.apb_paddr;
      access_register = register_index(bench.apb_paddr);
      access_core_known = core_known;
      access_core_reset = 1'b0;
      access_apb_reset = 1'b0;
      access_rdata = 0;
      access_own = 0;
    end
    if (access_open) begin
      access_core_reset = access_core_reset || in_reset;
      access_apb_reset = access_apb_reset || bench.rst_apb_n !== 1'b1 || apb_reset_seen;
    end
    apb_reset_seen = 1'b0;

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

      // read data gate
      if ($isunknown(enable[RDATA_GATE])) begin
        unknowns = unknowns + 1;
        show_error(RULE_UNKNOWN, RDATA_GATE, $sformatf("enable unknown at edge %0d", edges));
      end else if (enable[RDATA_GATE]) begin
        rdata_open = rdata_open + 1;
        if (access_open) begin
          access_rdata = access_rdata + 1;
        end else begin
          rdata_errors = rdata_errors + 1;
          show_error(RULE_RDATA, RDATA_GATE, $sformatf("enable asserted at edge %0d outside every APB access", edges));
        end
      end

      // settings register gates
      for (int index = 0; index < REGISTERS; index++) begin
        gate = REGISTER_GATE + index;
        if ($isunknown(enable[gate])) begin
          unknowns = unknowns + 1;
          show_error(RULE_UNKNOWN, gate, $sformatf("enable unknown at edge %0d", edges));
        end else if (enable[gate]) begin
          register_open = register_open + 1;
          if (access_open && access_write && access_register == index) begin
            access_own = access_own + 1;
          end else begin
            register_errors = register_errors + 1;
            show_error(RULE_REGISTER, gate, $sformatf("enable asserted at edge %0d outside every write to %s", edges,
                                                      REGISTER_NAMES[index]));
          end
        end
      end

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
    $display("lp gates: test %s, %0d edges, %0d judged, %0d data path runs, settings gates open at %0d start edges, read gate open at %0d edges, %0d requests taken, %0d settings gate errors, %0d read gate errors, %0d test enable errors, %0d unknown, %0d APB accesses, %0d with pslverr, %0d cut by a reset, %0d register writes taken, %0d refused, rdata gate open at %0d edges, register gates open at %0d edges, %0d rdata gate errors, %0d register gate errors",
             bench.test_name, edges, judged, runs, copy_open, read_open, requests, copy_errors, read_errors,
             test_errors, unknowns, accesses, refused, cut, writes_taken, writes_refused, rdata_open, register_open,
             rdata_errors, register_errors);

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
    if (accesses == 0) begin
      $display("ERROR lp gates: no APB access seen");
      failed = 1'b1;
    end
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_writes[index] == 0) begin
        $display("ERROR lp gates: no accepted write to %s seen", REGISTER_NAMES[index]);
        failed = 1'b1;
      end
    end
    if (access_open) begin
      $display("ERROR lp gates: the access to %h had not ended", access_address);
      failed = 1'b1;
    end
    if (list_wrong || copy_errors != 0 || read_errors != 0 || test_errors != 0 || unknowns != 0 || rdata_errors != 0
        || register_errors != 0) begin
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
