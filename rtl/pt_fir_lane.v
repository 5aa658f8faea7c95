// ============================================================================
// pt_fir_lane.v  One lane of the FIR equalizer
// ============================================================================

module pt_fir_lane #(
    parameter TAPS = 6
) (
    input                    clk,
    input                    rst_n,
    input      [8*TAPS-1:0]  samples,
    input      [8*TAPS-1:0]  taps,
    input      [14:0]        round,
    input      [3:0]         shift,
    output reg [9:0]         equalized
);

    wire [16*TAPS-1:0] products;
    reg  [18:0]        sum;
    wire [18:0]        partial_sum   [0:TAPS-1];
    wire [18:0]        partial_carry [0:TAPS-1];

    // edge 1: products, tap t against sample 8m+i-t
    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
            wire signed [7:0]  coefficient = taps[8*tap +: 8];
            wire signed [7:0]  sample      = samples[8*(TAPS-1-tap) +: 8];
            wire signed [15:0] product     = coefficient * sample;
            reg         [15:0] registered;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    registered <= 16'd0;
                end else begin
                    registered <= product;
                end
            end

            assign products[16*tap +: 16] = registered;
        end
    endgenerate

    // carry-save chain, exact modulo 2^19
    assign partial_sum[0]   = {{3{products[15]}}, products[15:0]};
    assign partial_carry[0] = 19'd0;

    generate
        for (tap = 1; tap < TAPS; tap = tap + 1) begin : g_compress
            wire [18:0] addend = {{3{products[16*tap+15]}}, products[16*tap +: 16]};
            wire [18:0] left   = partial_sum[tap-1];
            wire [18:0] right  = partial_carry[tap-1];
            wire [17:0] major  = (left[17:0] & right[17:0]) | (left[17:0] & addend[17:0]) | (right[17:0] & addend[17:0]);

            assign partial_sum[tap]   = left ^ right ^ addend;
            assign partial_carry[tap] = {major, 1'b0};
        end
    endgenerate

    // rounding constant as one more carry-save row
    wire [18:0] round_addend = {4'd0, round};
    wire [18:0] round_left   = partial_sum[TAPS-1];
    wire [18:0] round_right  = partial_carry[TAPS-1];
    wire [17:0] round_major  = (round_left[17:0] & round_right[17:0]) | (round_left[17:0] & round_addend[17:0]) | (round_right[17:0] & round_addend[17:0]);
    wire [18:0] rounded_sum   = round_left ^ round_right ^ round_addend;
    wire [18:0] rounded_carry = {round_major, 1'b0};

    // edge 2: rounded sum, so that edge 3 holds only the shift and the limit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= 19'd0;
        end else begin
            sum <= rounded_sum + rounded_carry;
        end
    end

    // scale and saturate
    wire signed [18:0] scaled   = $signed(sum) >>> shift;
    wire               in_range = (scaled[18:9] == {10{1'b0}}) || (scaled[18:9] == {10{1'b1}});
    wire        [9:0]  limited  = in_range ? scaled[9:0] : {scaled[18], {9{~scaled[18]}}};

    // edge 3: equalized sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            equalized <= 10'd0;
        end else begin
            equalized <= limited;
        end
    end

endmodule
