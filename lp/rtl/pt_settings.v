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
    // start edge, so the copies are clocked at that edge alone. Each gate
    // drives at most eight copy registers, the kit's fanout limit, so that it
    // takes the place of a leaf buffer and the tree keeps its depth.
    localparam COPY_WIDTH  = 8*TAPS + 61;
    localparam COPY_GROUPS = (COPY_WIDTH + 7) / 8;

    genvar pair;
    genvar group;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            wire [COPY_WIDTH-1:0] source;
            wire [COPY_WIDTH-1:0] copy;

            assign source = {lower_clear, level_lower, upper_clear, level_upper, round, shift, taps[8*TAPS-1:0]};

            for (group = 0; group < COPY_GROUPS; group = group + 1) begin : g_group
                localparam LOW  = 8*group;
                localparam BITS = (COPY_WIDTH - LOW < 8) ? COPY_WIDTH - LOW : 8;

                wire clk_copy;

                pt_clock_gate u_copy_gate (
                    .clk         (clk),
                    .enable      (start),
                    .test_enable (test_enable),
                    .clk_gated   (clk_copy)
                );

                (* keep *) reg [BITS-1:0] copy_bits;

                always @(posedge clk_copy or negedge rst_n) begin
                    if (!rst_n) begin
                        copy_bits <= {BITS{1'b0}};
                    end else begin
                        copy_bits <= source[LOW +: BITS];
                    end
                end

                assign copy[LOW +: BITS] = copy_bits;
            end

            assign pair_taps[8*TAPS*pair +: 8*TAPS] = copy[0 +: 8*TAPS];
            assign pair_shift[4*pair +: 4]         = copy[8*TAPS +: 4];
            assign pair_round[15*pair +: 15]       = copy[8*TAPS+4 +: 15];
            assign pair_upper[10*pair +: 10]       = copy[8*TAPS+19 +: 10];
            assign pair_upper_clear[11*pair +: 11] = copy[8*TAPS+29 +: 11];
            assign pair_lower[10*pair +: 10]       = copy[8*TAPS+40 +: 10];
            assign pair_lower_clear[11*pair +: 11] = copy[8*TAPS+50 +: 11];
        end
    endgenerate

    // separate selects for the loop and the broadcast
    wire clk_loop;
    wire clk_broadcast;

    pt_clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .clk_gated   (clk_loop)
    );

    pt_clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .clk_gated   (clk_broadcast)
    );

    (* keep *) reg [7:0] loop_copy;
    (* keep *) reg [7:0] broadcast_copy;

    always @(posedge clk_loop or negedge rst_n) begin
        if (!rst_n) begin
            loop_copy <= 8'd0;
        end else begin
            loop_copy <= step_select;
        end
    end

    always @(posedge clk_broadcast or negedge rst_n) begin
        if (!rst_n) begin
            broadcast_copy <= 8'd0;
        end else begin
            broadcast_copy <= step_select;
        end
    end

    assign loop_select      = loop_copy;
    assign broadcast_select = broadcast_copy;

    // hold limit and trigger mode
    wire clk_hold;
    wire clk_mode;

    pt_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .clk_gated   (clk_hold)
    );

    pt_clock_gate u_mode_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .clk_gated   (clk_mode)
    );

    always @(posedge clk_hold or negedge rst_n) begin
        if (!rst_n) begin
            hold_limit_copy <= 8'd0;
        end else begin
            hold_limit_copy <= hold_limit;
        end
    end

    always @(posedge clk_mode or negedge rst_n) begin
        if (!rst_n) begin
            rise_enable_copy <= 1'b0;
            fall_enable_copy <= 1'b0;
        end else begin
            rise_enable_copy <= rise_enable;
            fall_enable_copy <= fall_enable;
        end
    end

endmodule
