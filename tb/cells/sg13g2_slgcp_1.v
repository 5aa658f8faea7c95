// ============================================================================
// sg13g2_slgcp_1.v  Behavioural clock gate for the project's simulations
// ============================================================================

// Stands in for the kit cell in the simulator, which cannot read the
// kit's primitive-based model. Sign-off builds its own model from Liberty.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latched;

    // latch open while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
