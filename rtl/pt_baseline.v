// ============================================================================
// pt_baseline.v  Baseline tracker loop and restore subtraction
// ============================================================================

module pt_baseline (
    input             clk,
    input             rst_n,
    input             rst_clocked_n,
    input             start,
    input             kill,
    input             stage3_valid,
    input      [79:0] equalized,
    input      [7:0]  loop_select,
    input      [7:0]  broadcast_select,
    input      [7:0]  hold_limit,
    input             above,
    output reg [79:0] restored,
    output reg        live
);

    reg                 stage4_valid;
    reg         [12:0]  lane_sum;
    reg  signed [19:0]  accumulator;
    wire        [43:0]  broadcast;
    reg                 first_seen;
    reg                 seeded;
    reg                 broadcast_live;
    reg         [7:0]   hold_count;
    wire        [79:0]  restored_next;
    wire        [103:0] lane_terms;
    wire        [12:0]  lane_sum_next;
    wire        [159:0] decay_terms;
    wire        [159:0] seed_terms;
    wire        [159:0] baseline_terms;
    reg         [19:0]  decay;
    reg         [19:0]  seed;
    reg         [19:0]  baseline;

    integer step;

    // ------------------------------------------------------------------------
    // Edge 4: restore and lane sum
    // ------------------------------------------------------------------------

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire signed [9:0]  sample     = equalized[10*lane +: 10];
            wire signed [10:0] level      = broadcast[11*(lane/2) +: 11];
            wire signed [11:0] difference = {{2{sample[9]}}, sample} - {level[10], level};
            wire               in_range   = (difference[11:9] == 3'b000) || (difference[11:9] == 3'b111);

            assign restored_next[10*lane +: 10] = in_range ? difference[9:0] : {difference[11], {9{~difference[11]}}};
            assign lane_terms[13*lane +: 13]    = {{3{sample[9]}}, sample};
        end
    endgenerate

    assign lane_sum_next = lane_terms[12:0]  + lane_terms[25:13] + lane_terms[38:26] + lane_terms[51:39]
                         + lane_terms[64:52] + lane_terms[77:65] + lane_terms[90:78] + lane_terms[103:91];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            lane_sum     <= 13'd0;
        end else begin
            stage4_valid <= stage3_valid & ~kill & ~start;
            lane_sum     <= lane_sum_next;
        end
    end

    // The ring SRAMs write live and restored, so they take the clocked reset
    always @(posedge clk or negedge rst_clocked_n) begin
        if (!rst_clocked_n) begin
            live     <= 1'b0;
            restored <= 80'd0;
        end else begin
            live     <= stage3_valid & broadcast_live & ~kill & ~start;
            restored <= restored_next;
        end
    end

    // ------------------------------------------------------------------------
    // Edge 5: baseline loop
    // ------------------------------------------------------------------------

    // shifts by k - 3 and k, one term per select bit
    wire [19:0] sum_extended = {{7{lane_sum[12]}}, lane_sum};

    genvar amount;
    generate
        for (amount = 0; amount < 8; amount = amount + 1) begin : g_shift
            wire signed [19:0] decay_term    = accumulator >>> amount;
            wire signed [19:0] baseline_term = accumulator >>> (amount + 3);
            wire        [19:0] seed_term     = sum_extended << amount;

            assign decay_terms[20*amount +: 20]    = loop_select[amount] ? decay_term : 20'd0;
            assign seed_terms[20*amount +: 20]     = loop_select[amount] ? seed_term : 20'd0;
            assign baseline_terms[20*amount +: 20] = broadcast_select[amount] ? baseline_term : 20'd0;
        end
    endgenerate

    always @(*) begin
        decay    = 20'd0;
        seed     = 20'd0;
        baseline = 20'd0;
        for (step = 0; step < 8; step = step + 1) begin
            decay    = decay | decay_terms[20*step +: 20];
            seed     = seed | seed_terms[20*step +: 20];
            baseline = baseline | baseline_terms[20*step +: 20];
        end
    end

    wire [20:0] update  = {accumulator[19], accumulator} + {sum_extended[19], sum_extended} - {decay[19], decay};
    wire [19:0] limited = (update[20] == update[19]) ? update[19:0] : {update[20], {19{~update[20]}}};

    // hold decision, in parallel with the add
    wire below_limit = hold_count < hold_limit;
    wire hold        = live & above & below_limit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 20'sd0;
            first_seen  <= 1'b0;
            seeded      <= 1'b0;
        end else if (start) begin
            first_seen  <= 1'b0;
            seeded      <= 1'b0;
        end else if (stage4_valid) begin
            first_seen <= 1'b1;
            if (first_seen) begin
                seeded <= 1'b1;
            end
            if (first_seen && !seeded) begin
                accumulator <= seed;
            end else if (seeded && !hold) begin
                accumulator <= limited;
            end
        end
    end

    // consecutive held blocks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 8'd0;
        end else if (start) begin
            hold_count <= 8'd0;
        end else if (live) begin
            if (!above) begin
                hold_count <= 8'd0;
            end else if (below_limit) begin
                hold_count <= hold_count + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast baseline
    // ------------------------------------------------------------------------

    wire        baseline_in_range = (baseline[19:10] == {10{1'b0}}) || (baseline[19:10] == {10{1'b1}});
    wire [10:0] baseline_limited  = baseline_in_range ? baseline[10:0] : {baseline[19], {10{~baseline[19]}}};

    // One register per lane pair cuts the fanout to two lanes. The copies are
    // kept so that synthesis does not join them.
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            (* keep *) reg [10:0] pair_baseline;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair_baseline <= 11'd0;
                end else begin
                    pair_baseline <= baseline_limited;
                end
            end

            assign broadcast[11*pair +: 11] = pair_baseline;
        end
    endgenerate

    // A block is live once the broadcast it subtracts was loaded from the
    // seeded state, which is one edge after the seed.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcast_live <= 1'b0;
        end else begin
            broadcast_live <= seeded & ~start;
        end
    end

endmodule
