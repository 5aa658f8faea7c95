// ============================================================================
// pt_edge_qual.v  Edge qualifier and trigger-event registers
// ============================================================================

module pt_edge_qual (
    input             clk,
    input             rst_n,
    input             start,
    input             compare_live,
    input      [7:0]  high,
    input      [7:0]  low,
    input             high_before,
    input             low_before,
    input             rise_enable,
    input             fall_enable,
    output reg        qualifier_event,
    output reg [2:0]  qualifier_lane,
    output reg        trig_valid,
    output reg        trig_slope,
    output reg [2:0]  trig_lane,
    output reg [15:0] trig_cmp
);

    reg        qualifier_live;
    reg        qualifier_slope;
    reg [15:0] qualifier_cmp;
    reg [2:0]  first_lane;
    reg        first_rising;

    integer lane;

    // crossings against the state before each lane
    wire [7:0] rising  = high & ~{high[6:0], high_before};
    wire [7:0] falling = low & ~{low[6:0], low_before};
    wire [7:0] enabled = (rising & {8{rise_enable}}) | (falling & {8{fall_enable}});

    // lowest lane wins, rising ahead of falling
    always @(*) begin
        first_lane   = 3'd0;
        first_rising = 1'b0;
        for (lane = 7; lane >= 0; lane = lane - 1) begin
            if (enabled[lane]) begin
                first_lane   = lane[2:0];
                first_rising = rising[lane] & rise_enable;
            end
        end
    end

    // edge 6: qualifier
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qualifier_live  <= 1'b0;
            qualifier_event <= 1'b0;
            qualifier_lane  <= 3'd0;
            qualifier_slope <= 1'b0;
            qualifier_cmp   <= 16'd0;
        end else if (start) begin
            qualifier_live  <= 1'b0;
            qualifier_event <= 1'b0;
            qualifier_lane  <= 3'd0;
            qualifier_slope <= 1'b0;
            qualifier_cmp   <= 16'd0;
        end else begin
            qualifier_live  <= compare_live;
            qualifier_event <= compare_live & (|enabled);
            qualifier_lane  <= compare_live ? first_lane : 3'd0;
            qualifier_slope <= compare_live & first_rising;
            qualifier_cmp   <= {low, high};
        end
    end

    // edge 7: trigger-event port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_valid <= 1'b0;
            trig_slope <= 1'b0;
            trig_lane  <= 3'd0;
            trig_cmp   <= 16'd0;
        end else if (start) begin
            trig_valid <= 1'b0;
            trig_slope <= 1'b0;
            trig_lane  <= 3'd0;
            trig_cmp   <= 16'd0;
        end else if (qualifier_live) begin
            trig_valid <= qualifier_event;
            trig_slope <= qualifier_slope;
            trig_lane  <= qualifier_lane;
            trig_cmp   <= qualifier_cmp;
        end else begin
            trig_valid <= 1'b0;
        end
    end

endmodule
