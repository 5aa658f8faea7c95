// ============================================================================
// pt_settings.v  Data path copies of the loaded set, clock gated
// ============================================================================

module pt_settings #(
    parameter TAPS = 6
) (
    input                       clk,
    input                       rst_n,
    input                       start,
    input                       test_enable,
    input      [47:0]           taps,
    input      [3:0]            shift,
    input      [9:0]            level_upper,
    input      [9:0]            level_lower,
    input      [5:0]            hysteresis,
    input      [3:0]            time_constant,
    input      [7:0]            hold_limit,
    input                       rise_enable,
    input                       fall_enable,
    output     [32*TAPS-1:0]    pair_taps,
    output     [15:0]           pair_shift,
    output     [59:0]           pair_round,
    output     [39:0]           pair_upper,
    output     [43:0]           pair_upper_clear,
    output     [39:0]           pair_lower,
    output     [43:0]           pair_lower_clear,
    output     [7:0]            loop_select,
    output     [7:0]            broadcast_select,
    output reg [7:0]            hold_limit_copy,
    output reg                  rise_enable_copy,
    output reg                  fall_enable_copy
);

    // rounding constant, half of the last kept step
    wire [14:0] round = (shift == 4'd0) ? 15'd0 : (15'd1 << (shift - 4'd1));

    // release levels of the hysteresis
    wire signed [10:0] upper       = {level_upper[9], level_upper};
    wire signed [10:0] lower       = {level_lower[9], level_lower};
    wire signed [10:0] margin      = {5'd0, hysteresis};
    wire signed [10:0] upper_clear = upper - margin;
    wire signed [10:0] lower_clear = lower + margin;

    // one-hot select of k - 3, clamped again to 3 to 10
    reg [7:0] step_select;

    always @(*) begin
        case (time_constant)
            4'd4:    step_select = 8'b0000_0010;
            4'd5:    step_select = 8'b0000_0100;
            4'd6:    step_select = 8'b0000_1000;
            4'd7:    step_select = 8'b0001_0000;
            4'd8:    step_select = 8'b0010_0000;
            4'd9:    step_select = 8'b0100_0000;
            4'd10,
            4'd11,
            4'd12,
            4'd13,
            4'd14,
            4'd15:   step_select = 8'b1000_0000;
            default: step_select = 8'b0000_0001;
        endcase
    end

    // One copy per lane pair cuts the fanout to two lanes. The copies are
    // kept so that synthesis does not join them.
    //
    // Loads and settings writes are refused from a start until the drain
    // ends, and the data path clock runs only from the start edge to the end
    // of the drain. A copy can therefore differ from its source only at the
    // start edge, so each group of copies is clocked at that edge alone.
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            wire clk_copy;

            pt_clock_gate u_copy_gate (
                .clk         (clk),
                .enable      (start),
                .test_enable (test_enable),
                .clk_gated   (clk_copy)
            );

            (* keep *) reg [8*TAPS-1:0] taps_copy;
            (* keep *) reg [3:0]        shift_copy;
            (* keep *) reg [14:0]       round_copy;
            (* keep *) reg [9:0]        upper_copy;
            (* keep *) reg [10:0]       upper_clear_copy;
            (* keep *) reg [9:0]        lower_copy;
            (* keep *) reg [10:0]       lower_clear_copy;

            always @(posedge clk_copy or negedge rst_n) begin
                if (!rst_n) begin
                    taps_copy        <= {8*TAPS{1'b0}};
                    shift_copy       <= 4'd0;
                    round_copy       <= 15'd0;
                    upper_copy       <= 10'd0;
                    upper_clear_copy <= 11'd0;
                    lower_copy       <= 10'd0;
                    lower_clear_copy <= 11'd0;
                end else begin
                    taps_copy        <= taps[8*TAPS-1:0];
                    shift_copy       <= shift;
                    round_copy       <= round;
                    upper_copy       <= level_upper;
                    upper_clear_copy <= upper_clear;
                    lower_copy       <= level_lower;
                    lower_clear_copy <= lower_clear;
                end
            end

            assign pair_taps[8*TAPS*pair +: 8*TAPS]  = taps_copy;
            assign pair_shift[4*pair +: 4]          = shift_copy;
            assign pair_round[15*pair +: 15]        = round_copy;
            assign pair_upper[10*pair +: 10]        = upper_copy;
            assign pair_upper_clear[11*pair +: 11]  = upper_clear_copy;
            assign pair_lower[10*pair +: 10]        = lower_copy;
            assign pair_lower_clear[11*pair +: 11]  = lower_clear_copy;
        end
    endgenerate

    // separate selects for the loop and the broadcast
    wire clk_select;

    pt_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .clk_gated   (clk_select)
    );

    (* keep *) reg [7:0] loop_copy;
    (* keep *) reg [7:0] broadcast_copy;

    always @(posedge clk_select or negedge rst_n) begin
        if (!rst_n) begin
            loop_copy      <= 8'd0;
            broadcast_copy <= 8'd0;
        end else begin
            loop_copy      <= step_select;
            broadcast_copy <= step_select;
        end
    end

    assign loop_select      = loop_copy;
    assign broadcast_select = broadcast_copy;

    // hold limit and trigger mode
    wire clk_trigger;

    pt_clock_gate u_trigger_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .clk_gated   (clk_trigger)
    );

    always @(posedge clk_trigger or negedge rst_n) begin
        if (!rst_n) begin
            hold_limit_copy  <= 8'd0;
            rise_enable_copy <= 1'b0;
            fall_enable_copy <= 1'b0;
        end else begin
            hold_limit_copy  <= hold_limit;
            rise_enable_copy <= rise_enable;
            fall_enable_copy <= fall_enable;
        end
    end

endmodule
