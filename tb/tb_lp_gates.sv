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

  // request of the bridge and the state that decides each access
  wire        request_line  = bench.dut.u_apb_bridge.req;
  wire        request_write = bench.dut.u_apb_bridge.req_write;
  wire [13:2] request_word  = bench.dut.u_apb_bridge.req_addr;
  wire [31:0] request_data  = bench.dut.u_apb_bridge.req_wdata;
  wire        drain         = bench.dut.u_acq_ctrl.drain;
  wire        start_pending = bench.dut.u_acq_ctrl.start_pending;
  wire        loading       = bench.dut.u_loader.loading;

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
  longint unsigned ends = 0;
  longint unsigned model_errors = 0;
  int              errors_shown [7];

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
  localparam int RULE_MODEL    = 6;

  task automatic show_error(input int rule, input int index, input string message);
    if (errors_shown[rule] < ERRORS_SHOWN) begin
      $display("%0.1f ns ERROR lp gates: %s %s", $realtime, names[index], message);
    end
    errors_shown[rule] = errors_shown[rule] + 1;
  endtask

  task automatic show_model_error(input string message);
    model_errors = model_errors + 1;
    if (errors_shown[RULE_MODEL] < ERRORS_SHOWN) begin
      $display("%0.1f ns ERROR lp gates: %s", $realtime, message);
    end
    errors_shown[RULE_MODEL] = errors_shown[RULE_MODEL] + 1;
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

    judge_edges(error, what);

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

  // --------------------------------------------------------------------------
  // Register file ends
  // --------------------------------------------------------------------------

  // The request line crosses two synchronizer stages, the core port takes a
  // request at the next edge and the register file decodes it one edge later.
  // The model follows that path from the bridge's request, so it places each
  // end without reading the register file or its gates.
  localparam int END_NOW    = 0;
  localparam int END_WINDOW = 1;
  localparam int END_START  = 2;
  localparam int END_LOAD   = 3;

  typedef struct {
    longint      taken;
    bit          write;
    logic [13:0] address;
    int          register;
    bit          refused;
    int          kind;
    longint      finished;
    bit          dropped;
  } core_request;

  core_request core_requests [$];
  int          access_first = 0;
  longint      rdata_edges [$];
  int          opened_gates [$];
  longint      opened_edges [$];

  bit          reset_first = 1'b0;
  bit          reset_second = 1'b0;
  bit          line_first;
  bit          line_second;
  bit          first_filled = 1'b0;
  bit          second_filled = 1'b0;
  bit          line_low_seen = 1'b0;
  bit          port_busy = 1'b0;
  int          port_request;

  function automatic string request_text(input int index);
    return $sformatf("%s of %h", core_requests[index].write ? "write" : "read", core_requests[index].address);
  endfunction

  function automatic string edges_text(input longint list [$]);
    string text;
    if (list.size() == 0) begin
      return "no edge";
    end
    text = $sformatf("edge%s %0d", list.size() == 1 ? "" : "s", list[0]);
    for (int index = 1; index < list.size(); index++) begin
      text = {text, index == list.size() - 1 ? " and " : ", ", $sformatf("%0d", list[index])};
    end
    return text;
  endfunction

  // Outcome and end of a request, from the register map and the collision
  // table of the interface. Reads, settings writes, STOP, empty commands and
  // refusals end at the decode edge. A window access ends at the fourth edge
  // of the loader's access, counted from the decode edge. A START ends at the
  // edge that decides the start, one before the first edge of the data path
  // clock run, or at once in Run, which includes the start cycle. A LOAD in
  // Drain ends at the first edge in Idle.
  task automatic decode_request(input int index, input bit root);
    logic [13:0] address;
    logic [2:0]  command;
    bit          write;
    bit          acquiring;
    bit          busy;

    address = {request_word, 2'b00};
    command = request_data[2:0];
    write = request_write === 1'b1;
    acquiring = root && drain !== 1'b1;
    busy = start_pending === 1'b1 || loading === 1'b1;
    core_requests[index].write = write;
    core_requests[index].address = address;
    core_requests[index].register = write ? register_index(address) : -1;

    if (!mapped(address)) begin
      core_requests[index].refused = 1'b1;
    end else if (address[13:5] != 9'd0) begin
      core_requests[index].refused = root || busy;
      core_requests[index].kind = root || busy ? END_NOW : END_WINDOW;
    end else if (write && core_requests[index].register >= 0) begin
      core_requests[index].refused = root || start_pending === 1'b1;
    end else if (write && address[4:2] != 3'd0) begin
      core_requests[index].refused = 1'b1;
    end else if (write) begin
      case (command)
        3'b001: begin
          core_requests[index].kind = acquiring ? END_NOW : END_START;
        end
        3'b100: begin
          core_requests[index].refused = acquiring || busy;
          core_requests[index].kind = !acquiring && !busy && root ? END_LOAD : END_NOW;
        end
        default: begin
          core_requests[index].refused = command != 3'b000 && command != 3'b010;
        end
      endcase
    end

    if (core_requests[index].kind == END_NOW) begin
      core_requests[index].finished = core_requests[index].taken;
    end else if (core_requests[index].kind == END_WINDOW) begin
      core_requests[index].finished = core_requests[index].taken + 3;
    end
  endtask

  task automatic model_edge(input bit core_low, input bit core_fell, input bit root, input bit first);
    bit          running;
    core_request request;

    // The core leaves its reset at the third edge after rst_core_n rises.
    if (core_low || core_fell) begin
      reset_first = 1'b0;
      reset_second = 1'b0;
    end
    running = 1'b0;
    if (!core_low) begin
      running = reset_second;
      reset_second = reset_first;
      reset_first = 1'b1;
    end

    if (!running) begin
      if (port_busy && core_requests[port_request].finished < 0) begin
        core_requests[port_request].dropped = 1'b1;
      end
      port_busy = 1'b0;
      first_filled = 1'b0;
      second_filled = 1'b0;
      line_low_seen = 1'b0;
      return;
    end

    // request in the register file
    if (port_busy) begin
      if (core_requests[port_request].taken == edges) begin
        decode_request(port_request, root);
      end else if (core_requests[port_request].finished < 0) begin
        if (core_requests[port_request].kind == END_START && first) begin
          core_requests[port_request].finished = edges - 1;
        end else if (core_requests[port_request].kind == END_LOAD && !root) begin
          core_requests[port_request].finished = edges;
        end
      end

      // The port sees the end one edge later and drops its valid, so it is
      // free again two edges after the end.
      if (core_requests[port_request].finished >= 0 && edges >= core_requests[port_request].finished + 2) begin
        port_busy = 1'b0;
      end
    end

    // The port takes a request on a high synchronized line only once it has
    // seen the line low since its reset and since its last request, which is
    // also how it keeps a request withdrawn by an APB reset from being served
    // twice. A reset value in the synchronizer counts as neither.
    if (!port_busy && second_filled && line_second && line_low_seen) begin
      request.taken = edges + 1;
      request.write = 1'b0;
      request.address = 14'd0;
      request.register = -1;
      request.refused = 1'b0;
      request.kind = END_NOW;
      request.finished = -1;
      request.dropped = 1'b0;
      core_requests.push_back(request);
      port_request = core_requests.size() - 1;
      port_busy = 1'b1;
      line_low_seen = 1'b0;
      if (!access_open) begin
        show_model_error($sformatf("the core port took a request at edge %0d outside every APB access", edges));
      end
    end
    if (second_filled && !line_second) begin
      line_low_seen = 1'b1;
    end

    line_second = line_first;
    second_filled = first_filled;
    line_first = request_line === 1'b1;
    first_filled = 1'b1;
  endtask

  // Each gate must be open exactly at the ends that the model placed in the
  // access. The last request of an access that no core reset cut is the one
  // that the bridge answers, so its outcome is compared with apb_pslverr.
  task automatic judge_edges(input logic error, input string what);
    int     last;
    int     gate;
    int     own_gate;
    bit     found;
    longint expected [$];

    last = core_requests.size() - 1;
    own_gate = access_write && access_register >= 0 ? REGISTER_GATE + access_register : -1;

    // answered request
    if (!access_core_reset && last < access_first && !error) begin
      show_model_error($sformatf("no request of %s reached the register file", what));
    end else if (!access_core_reset && last >= access_first && !core_requests[last].dropped
                 && core_requests[last].refused != error) begin
      show_model_error($sformatf("the register file should have %s %s",
                                 core_requests[last].refused ? "refused" : "accepted", what));
    end

    // read data gate
    for (int index = access_first; index <= last; index++) begin
      if (core_requests[index].finished >= 0) begin
        ends = ends + 1;
        expected.push_back(core_requests[index].finished);
        found = 1'b0;
        foreach (rdata_edges[position]) begin
          found = found || rdata_edges[position] == core_requests[index].finished;
        end
        if (!found) begin
          rdata_errors = rdata_errors + 1;
          show_error(RULE_RDATA, RDATA_GATE, $sformatf(
                     "enable not asserted at edge %0d, at which the register file ends the %s",
                     core_requests[index].finished, request_text(index)));
        end
      end else if (!core_requests[index].dropped) begin
        show_model_error($sformatf("the %s taken at edge %0d had not ended at the end of %s", request_text(index),
                                   core_requests[index].taken, what));
      end
    end
    foreach (rdata_edges[position]) begin
      found = 1'b0;
      foreach (expected[index]) begin
        found = found || expected[index] == rdata_edges[position];
      end
      if (!found) begin
        rdata_errors = rdata_errors + 1;
        show_error(RULE_RDATA, RDATA_GATE, $sformatf("enable asserted at edge %0d of %s, expected at %s",
                                                     rdata_edges[position], what, edges_text(expected)));
      end
    end

    // settings register gates
    expected = {};
    for (int index = access_first; index <= last; index++) begin
      if (core_requests[index].finished >= 0 && core_requests[index].register >= 0
          && !core_requests[index].refused) begin
        gate = REGISTER_GATE + core_requests[index].register;
        found = 1'b0;
        foreach (opened_gates[position]) begin
          found = found || opened_gates[position] == gate && opened_edges[position] == core_requests[index].finished;
        end
        if (!found) begin
          register_errors = register_errors + 1;
          show_error(RULE_REGISTER, gate, $sformatf(
                     "enable not asserted at edge %0d, at which the register file ends the %s",
                     core_requests[index].finished, request_text(index)));
        end
        if (gate == own_gate) begin
          expected.push_back(core_requests[index].finished);
        end
      end
    end
    foreach (opened_gates[position]) begin
      if (opened_gates[position] == own_gate) begin
        found = 1'b0;
        foreach (expected[index]) begin
          found = found || expected[index] == opened_edges[position];
        end
        if (!found) begin
          register_errors = register_errors + 1;
          show_error(RULE_REGISTER, own_gate, $sformatf("enable asserted at edge %0d of %s, expected at %s",
                                                        opened_edges[position], what, edges_text(expected)));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock edges
  // --------------------------------------------------------------------------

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
  // clk_apb that ends the transfer. The register file gates' open edges in
  // that window are kept and judged against the model when it ends.
  always @(posedge bench.clk_core) begin
    logic   root;
    bit     first;
    bit     in_reset;
    bit     core_fell;
    longint outstanding;
    int     gate;

    edges = edges + 1;
    root = root_enable;
    first = root === 1'b1 && !root_before;
    core_fell = reset_seen;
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
      access_first = core_requests.size();
      rdata_edges = {};
      opened_gates = {};
      opened_edges = {};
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
    end
    model_edge(bench.rst_core_n !== 1'b1 || !reset_started, core_fell, root === 1'b1, first);

    if (!in_reset && reset_started) begin
      judged = judged + 1;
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
          rdata_edges.push_back(edges);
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
          if (access_open) begin
            opened_gates.push_back(gate);
            opened_edges.push_back(edges);
          end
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
    $display("lp gates: test %s, %0d edges, %0d judged, %0d data path runs, settings gates open at %0d start edges, read gate open at %0d edges, %0d requests taken, %0d settings gate errors, %0d read gate errors, %0d test enable errors, %0d unknown, %0d APB accesses, %0d with pslverr, %0d cut by a reset, %0d register writes taken, %0d refused, rdata gate open at %0d edges, register gates open at %0d edges, %0d register file ends, %0d rdata gate errors, %0d register gate errors, %0d model errors",
             bench.test_name, edges, judged, runs, copy_open, read_open, requests, copy_errors, read_errors,
             test_errors, unknowns, accesses, refused, cut, writes_taken, writes_refused, rdata_open, register_open,
             ends, rdata_errors, register_errors, model_errors);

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
    if (ends == 0) begin
      $display("ERROR lp gates: no end of a register file access placed");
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
        || register_errors != 0 || model_errors != 0) begin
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
