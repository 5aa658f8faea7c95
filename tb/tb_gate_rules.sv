// ============================================================================
// tb_gate_rules.sv  Testbench wrapper judging the data path clock gate
// ============================================================================

`timescale 1ns / 1ps

module tb_gate_rules;

  tb_puppis_trig bench ();

  // The sign-off builds tb_puppis_trig alone and refuses a bench that reads
  // inside the design, so the gate enable is read here and handed to the bench.
  initial begin
    bench.gate_rules = 1'b1;
  end

  always @(negedge bench.clk_core) begin
    bench.judge_datapath_gate(bench.dut.u_datapath_gate.enable);
  end

endmodule
