// ============================================================================
// pt_input_stage.v  ADC capture, lane delay line and FIR valids
// ============================================================================

module pt_input_stage #(
    parameter TAPS = 6
) (
    input                        clk,
    input                        rst_n,
    input      [63:0]            adc_data,
    input                        adc_valid,
    input                        run,
    input                        start,
    input                        kill,
    output     [8*(TAPS+7)-1:0]  window,
    output reg                   stage3_valid
);

    localparam HISTORY = TAPS - 1;

    reg  [63:0]          adc_data_port;
    reg                  adc_valid_port;
    reg                  accept;
    reg  [8*HISTORY-1:0] history;
    reg                  stage1_valid;
    reg                  stage2_valid;
    wire [63:0]          samples;
    wire                 stage0_valid;
    wire                 flush;

    // port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_data_port  <= 64'd0;
            adc_valid_port <= 1'b0;
            accept         <= 1'b0;
        end else begin
            adc_data_port  <= adc_data;
            adc_valid_port <= adc_valid;
            accept         <= run & ~kill;
        end
    end

    assign stage0_valid = adc_valid_port & accept;

    // offset binary to signed
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign samples[8*lane+7:8*lane] = {~adc_data_port[8*lane+7], adc_data_port[8*lane+6:8*lane]};
        end
    endgenerate

    // delay line of lanes 9-TAPS to 7
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= {8*HISTORY{1'b0}};
        end else if (start) begin
            history <= {8*HISTORY{1'b0}};
        end else if (stage0_valid) begin
            history <= samples[63:64-8*HISTORY];
        end
    end

    // oldest sample in the low byte
    assign window = {samples, history};

    // valids through the FIR stages
    assign flush = start | kill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= stage0_valid & ~flush;
            stage2_valid <= stage1_valid & ~flush;
            stage3_valid <= stage2_valid & ~flush;
        end
    end

endmodule
