// ============================================================================
// pt_clock_gate.v  Clock gate around the kit latch cell
// ============================================================================

module pt_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output clk_gated
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (clk_gated)
    );

endmodule
