// ============================================================================
// tb_lp_copies.sv  Testbench wrapper comparing the settings copies per run
// ============================================================================

`timescale 1ns / 1ps

module tb_lp_copies;

  tb_puppis_trig bench ();

  // --------------------------------------------------------------------------
  // Copies and their sources
  // --------------------------------------------------------------------------

  // The settings unit keeps each lane pair's copies and their sources as one
  // word, the widest group here.
  localparam int TAPS   = 6;
  localparam int WIDTH  = 8 * TAPS + 61;
  localparam int GROUPS = 8;

  wire [WIDTH-1:0] copy [GROUPS];
  wire [WIDTH-1:0] source [GROUPS];
  string           names [GROUPS];

`define SETTINGS bench.dut.u_datapath.u_settings

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign copy[pair]   = `SETTINGS.g_pair[pair].copy;
    assign source[pair] = `SETTINGS.g_pair[pair].source;
    initial names[pair] = $sformatf("g_pair[%0d] taps, shift, rounding and levels", pair);
  end

  assign copy[4]   = WIDTH'(`SETTINGS.loop_copy);
  assign source[4] = WIDTH'(`SETTINGS.step_select);
  assign copy[5]   = WIDTH'(`SETTINGS.broadcast_copy);
  assign source[5] = WIDTH'(`SETTINGS.step_select);
  assign copy[6]   = WIDTH'(`SETTINGS.hold_limit_copy);
  assign source[6] = WIDTH'(`SETTINGS.hold_limit);
  assign copy[7]   = WIDTH'({`SETTINGS.rise_enable_copy, `SETTINGS.fall_enable_copy});
  assign source[7] = WIDTH'({`SETTINGS.rise_enable, `SETTINGS.fall_enable});

  initial begin
    names[4] = "loop select";
    names[5] = "broadcast select";
    names[6] = "hold limit";
    names[7] = "trigger mode";
  end

  wire root_enable = bench.dut.u_datapath_gate.enable;

  // --------------------------------------------------------------------------
  // Edge by edge
  // --------------------------------------------------------------------------

  longint unsigned edges = 0;
  longint unsigned runs = 0;
  longint unsigned compared = 0;
  longint unsigned stale_runs = 0;
  string           stale_cases = "";

  bit              root_before = 1'b0;
  bit              reset_started = 1'b0;
  bit              reset_seen = 1'b0;
  bit              in_run = 1'b0;

  // state of the present run
  string           run_case;
  longint unsigned run_start = 0;
  longint unsigned run_compared = 0;
  longint unsigned run_stale = 0;
  bit [GROUPS-1:0] run_groups_stale = '0;

  always @(negedge bench.rst_core_n) begin
    reset_seen = 1'b1;
  end

  task automatic close_run;
    if (!in_run) begin
      return;
    end
    in_run = 1'b0;
    if (run_stale != 0) begin
      stale_runs = stale_runs + 1;
      stale_cases = {stale_cases, " ", run_case};
    end
    $display("lp copies: case %s, start edge %0d, k %0d, %0d edges after it, %0d with a copy unlike its source",
             run_case, run_start, 3 + $clog2(`SETTINGS.loop_copy), run_compared, run_stale);
  endtask

  // Read at the rising edge before any register takes its new value, as in
  // tb_lp_gates. At every data path edge of a run after its first, each copy
  // must equal its source. Loads and settings writes are refused from the
  // start to the end of the drain, so the sources hold through the run.
  always @(posedge bench.clk_core) begin
    logic root;
    bit   first;
    bit   in_reset;

    edges = edges + 1;
    root = root_enable;
    in_reset = bench.rst_core_n !== 1'b1 || reset_seen;
    reset_seen = 1'b0;

    if (in_reset) begin
      reset_started = 1'b1;
      close_run();
    end else if (reset_started) begin
      first = root === 1'b1 && !root_before;
      if (root !== 1'b1) begin
        close_run();
      end else if (first) begin
        close_run();
        in_run = 1'b1;
        runs = runs + 1;
        run_case = bench.case_name;
        run_start = edges;
        run_compared = 0;
        run_stale = 0;
        run_groups_stale = '0;
      end else if (in_run) begin
        bit stale;
        stale = 1'b0;
        compared = compared + 1;
        run_compared = run_compared + 1;
        for (int group = 0; group < GROUPS; group++) begin
          if (copy[group] !== source[group]) begin
            // one report for each group of each run
            if (!run_groups_stale[group]) begin
              $display("%0.1f ns ERROR lp copies: case %s, edge %0d, %0d after the start edge: %s hold %0h, source %0h",
                       $realtime, run_case, edges, edges - run_start, names[group], copy[group], source[group]);
            end
            run_groups_stale[group] = 1'b1;
            stale = 1'b1;
          end
        end
        run_stale = run_stale + longint'(stale);
      end
    end

    root_before = root === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  final begin
    bit failed;
    close_run();
    failed = 1'b0;
    $display("lp copies: test %s, %0d edges, %0d data path runs, %0d edges compared, %0d runs with a stale copy%s",
             bench.test_name, edges, runs, compared, stale_runs, stale_runs == 0 ? "" : {" (cases", stale_cases, ")"});

    if (runs == 0 || compared == 0) begin
      $display("ERROR lp copies: no data path clock run compared");
      failed = 1'b1;
    end
    if (stale_runs != 0) begin
      failed = 1'b1;
    end
    if (!bench.finished || bench.error_count != 0) begin
      $display("ERROR lp copies: the testbench did not end on BENCH PASS");
      failed = 1'b1;
    end

    if (failed) begin
      $display("LP COPIES FAIL");
      $error("settings copies unlike their sources in test %s", bench.test_name);
    end else begin
      $display("LP COPIES PASS");
    end
  end

`undef SETTINGS

endmodule
