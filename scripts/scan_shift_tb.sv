// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int  CHAINS        = 8;
  localparam int  LENGTH_LIMIT  = 4096;
  localparam int  REPORT_LIMIT  = 5;
  localparam real SHIFT_PERIOD  = 40.0;

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  initial begin : shift_clock
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  // In test mode the APB domain runs from clk_core and both resets come
  // straight from the ports, so they are held inactive for the whole shift.
  puppis_trig dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_apb       (1'b0),
    .rst_apb_n     (1'b1),
    .adc_data      (64'd0),
    .adc_valid     (1'b0),
    .trig_valid    (),
    .trig_slope    (),
    .trig_lane     (),
    .trig_cmp      (),
    .cap_req_valid (1'b0),
    .cap_req_ready (),
    .cap_req_addr  (11'd0),
    .cap_rsp_valid (),
    .cap_rsp_ready (1'b0),
    .cap_rsp_data  (),
    .apb_paddr     (14'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain order file
  // --------------------------------------------------------------------------

  int errors = 0;
  int length [CHAINS];

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %s", message);
  endtask

  // Lines hold chain, position and instance; positions must count up from 0.
  task automatic read_chain_file(input string path);
    int    descriptor;
    string line;
    int    chain;
    int    position;
    string name;

    foreach (length[index]) begin
      length[index] = 0;
    end
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot read the chain order file %s", path));
      return;
    end
    while (!$feof(descriptor)) begin
      line = "";
      void'($fgets(line, descriptor));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s", chain, position, name) != 3 || chain < 0 || chain >= CHAINS) begin
        fail($sformatf("unreadable chain line: %s", line));
        continue;
      end
      if (position != length[chain]) begin
        fail($sformatf("chain %0d lists position %0d where %0d was due", chain, position, length[chain]));
      end
      length[chain] = length[chain] + 1;
    end
    $fclose(descriptor);
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  bit pattern [CHAINS][2 * LENGTH_LIMIT + 8];

  initial begin : shift
    string path;
    int    seed;
    int    longest;
    int    cycles;
    int    compared [CHAINS];
    int    mismatches [CHAINS];
    int    unknowns [CHAINS];
    logic  expected;

    if ($value$plusargs("chains=%s", path) == 0) begin
      $display("ERROR +chains=FILE names no chain order file");
      $error("no chain order file");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed) == 0) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_chain_file(path);

    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0 || length[chain] > LENGTH_LIMIT) begin
        fail($sformatf("chain %0d has %0d flops", chain, length[chain]));
      end
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    if (longest > LENGTH_LIMIT) begin
      longest = LENGTH_LIMIT;
    end

    // Every chain is filled once and then unloaded completely, so each
    // flop of the longest chain carries a compared bit.
    cycles = 2 * longest + 8;
    foreach (pattern[chain, bit_index]) begin
      pattern[chain][bit_index] = $urandom % 2;
    end

    // Bit j enters the chain at rising edge j + 1 and reaches scan_out
    // after edge j + length, where it is read at the next falling edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 || edges < length[chain]) begin
          continue;
        end
        expected = pattern[chain][edges - length[chain]];
        compared[chain] = compared[chain] + 1;
        if (scan_out[chain] === expected) begin
          continue;
        end
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain] = unknowns[chain] + 1;
        end else begin
          mismatches[chain] = mismatches[chain] + 1;
        end
        if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT) begin
          $display("ERROR chain %0d: scan_out is %b after %0d edges, expected %b", chain, scan_out[chain], edges,
                   expected);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edges];
      end
    end

    // result by chain
    $display("chain  length  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %10d  %7d", chain, length[chain], compared[chain], mismatches[chain], unknowns[chain]);
      errors = errors + mismatches[chain] + unknowns[chain];
    end
    $display("%0d cycles of %0.1f ns shifted", cycles, SHIFT_PERIOD);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
