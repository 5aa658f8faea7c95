// ============================================================================
// pt_compare.v  Hysteresis comparators resolved by a lane prefix
// ============================================================================

module pt_compare (
    input             clk,
    input             rst_n,
    input             start,
    input             live,
    input      [79:0] restored,
    input      [39:0] pair_upper,
    input      [43:0] pair_upper_clear,
    input      [39:0] pair_lower,
    input      [43:0] pair_lower_clear,
    output            above,
    output reg [7:0]  high,
    output reg [7:0]  low,
    output reg        high_before,
    output reg        low_before,
    output reg        compare_live
);

    wire [7:0] high_set;
    wire [7:0] high_clear;
    wire [7:0] low_set;
    wire [7:0] low_clear;
    wire [7:0] high_defined [0:3];
    wire [7:0] high_value   [0:3];
    wire [7:0] low_defined  [0:3];
    wire [7:0] low_value    [0:3];
    wire [7:0] high_next;
    wire [7:0] low_next;

    // exact comparisons in 12 bits
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire signed [11:0] sample      = {{2{restored[10*lane+9]}}, restored[10*lane +: 10]};
            wire signed [11:0] upper       = {{2{pair_upper[10*(lane/2)+9]}}, pair_upper[10*(lane/2) +: 10]};
            wire signed [11:0] upper_clear = {pair_upper_clear[11*(lane/2)+10], pair_upper_clear[11*(lane/2) +: 11]};
            wire signed [11:0] lower       = {{2{pair_lower[10*(lane/2)+9]}}, pair_lower[10*(lane/2) +: 10]};
            wire signed [11:0] lower_clear = {pair_lower_clear[11*(lane/2)+10], pair_lower_clear[11*(lane/2) +: 11]};

            assign high_set[lane]   = sample > upper;
            assign high_clear[lane] = sample < upper_clear;
            assign low_set[lane]    = sample < lower;
            assign low_clear[lane]  = sample > lower_clear;
        end
    endgenerate

    assign above = |high_set;

    // Each lane either sets, clears or passes its state on. The prefix finds
    // for every lane the last lane at or below it that decides.
    assign high_defined[0] = high_set | high_clear;
    assign high_value[0]   = high_set;
    assign low_defined[0]  = low_set | low_clear;
    assign low_value[0]    = low_set;

    genvar level;
    generate
        for (level = 0; level < 3; level = level + 1) begin : g_level
            for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
                if (lane < (1 << level)) begin : g_pass
                    assign high_defined[level+1][lane] = high_defined[level][lane];
                    assign high_value[level+1][lane]   = high_value[level][lane];
                    assign low_defined[level+1][lane]  = low_defined[level][lane];
                    assign low_value[level+1][lane]    = low_value[level][lane];
                end else begin : g_join
                    assign high_defined[level+1][lane] = high_defined[level][lane] | high_defined[level][lane-(1<<level)];
                    assign high_value[level+1][lane]   = high_defined[level][lane] ? high_value[level][lane] : high_value[level][lane-(1<<level)];
                    assign low_defined[level+1][lane]  = low_defined[level][lane] | low_defined[level][lane-(1<<level)];
                    assign low_value[level+1][lane]    = low_defined[level][lane] ? low_value[level][lane] : low_value[level][lane-(1<<level)];
                end
            end
        end
    endgenerate

    // undecided lanes take the state of the last live block
    assign high_next = (high_defined[3] & high_value[3]) | (~high_defined[3] & {8{high[7]}});
    assign low_next  = (low_defined[3] & low_value[3]) | (~low_defined[3] & {8{low[7]}});

    // edge 5: comparator states
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high         <= 8'd0;
            low          <= 8'd0;
            high_before  <= 1'b0;
            low_before   <= 1'b0;
            compare_live <= 1'b0;
        end else if (start) begin
            high         <= 8'd0;
            low          <= 8'd0;
            high_before  <= 1'b0;
            low_before   <= 1'b0;
            compare_live <= 1'b0;
        end else begin
            compare_live <= live;
            if (live) begin
                high        <= high_next;
                low         <= low_next;
                high_before <= high[7];
                low_before  <= low[7];
            end
        end
    end

endmodule
