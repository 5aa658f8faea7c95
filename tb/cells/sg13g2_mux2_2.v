// ============================================================================
// sg13g2_mux2_2.v  Behavioural two-input multiplexer for simulation
// ============================================================================

// Stands in for the kit cell in the simulator, which cannot read the
// kit's primitive-based model. Sign-off builds its own model from Liberty.
module sg13g2_mux2_2 (
    output X,
    input  A0,
    input  A1,
    input  S
);

    assign X = S ? A1 : A0;

endmodule
