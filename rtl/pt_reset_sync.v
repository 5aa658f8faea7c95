// ============================================================================
// pt_reset_sync.v  Reset synchronizer with test-mode bypass
// ============================================================================

module pt_reset_sync #(
    parameter CLOCKED = 0
) (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n,
    output rst_clocked_n
);

    reg  first_stage;
    reg  second_stage;
    wire released;
    wire clocked;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Clocked copy for the registers that drive SRAM inputs. It asserts two
    // edges after the reset, so those registers change only just after a
    // clock edge and never while an SRAM samples them. The reset output is
    // released with it, so both leave reset at the same edge.
    generate
        if (CLOCKED) begin : g_clocked
            reg [1:0] clocked_stages;

            always @(posedge clk) begin
                clocked_stages <= {clocked_stages[0], second_stage};
            end

            assign released = second_stage & clocked_stages[1];
            assign clocked  = clocked_stages[1];
        end else begin : g_direct
            assign released = second_stage;
            assign clocked  = second_stage;
        end
    endgenerate

    // test-mode bypass
    assign rst_out_n     = test_mode ? rst_in_n : released;
    assign rst_clocked_n = test_mode ? rst_in_n : clocked;

endmodule
