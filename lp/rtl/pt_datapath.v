// ============================================================================
// pt_datapath.v  Trigger data path from ADC lanes to trigger port
// ============================================================================

module pt_datapath #(
    parameter TAPS = 6
) (
    input         clk,
    input         rst_n,
    input         test_enable,
    input         rst_clocked_n,
    input  [63:0] adc_data,
    input         adc_valid,
    input         run,
    input         start,
    input         kill,
    input  [47:0] taps,
    input  [3:0]  shift,
    input  [9:0]  level_upper,
    input  [9:0]  level_lower,
    input  [5:0]  hysteresis,
    input  [3:0]  time_constant,
    input  [7:0]  hold_limit,
    input         rise_enable,
    input         fall_enable,
    input         arm_decision,
    output        ring_write,
    output [79:0] ring_data,
    output        qualifier_event,
    output [2:0]  qualifier_lane,
    output        armed,
    output        trig_valid,
    output        trig_slope,
    output [2:0]  trig_lane,
    output [15:0] trig_cmp
);

    wire [32*TAPS-1:0]    pair_taps;
    wire [15:0]           pair_shift;
    wire [59:0]           pair_round;
    wire [39:0]           pair_upper;
    wire [43:0]           pair_upper_clear;
    wire [39:0]           pair_lower;
    wire [43:0]           pair_lower_clear;
    wire [7:0]            loop_select;
    wire [7:0]            broadcast_select;
    wire [7:0]            hold_limit_copy;
    wire                  rise_enable_copy;
    wire                  fall_enable_copy;
    wire [8*(TAPS+7)-1:0] window;
    wire                  stage3_valid;
    wire [79:0]           equalized;
    wire                  above;
    wire [7:0]            high;
    wire [7:0]            low;
    wire                  high_before;
    wire                  low_before;
    wire                  compare_live;
    wire                  compare_armed;

    // loaded set
    pt_settings #(
        .TAPS (TAPS)
    ) u_settings (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (start),
        .test_enable      (test_enable),
        .taps             (taps),
        .shift            (shift),
        .level_upper      (level_upper),
        .level_lower      (level_lower),
        .hysteresis       (hysteresis),
        .time_constant    (time_constant),
        .hold_limit       (hold_limit),
        .rise_enable      (rise_enable),
        .fall_enable      (fall_enable),
        .pair_taps        (pair_taps),
        .pair_shift       (pair_shift),
        .pair_round       (pair_round),
        .pair_upper       (pair_upper),
        .pair_upper_clear (pair_upper_clear),
        .pair_lower       (pair_lower),
        .pair_lower_clear (pair_lower_clear),
        .loop_select      (loop_select),
        .broadcast_select (broadcast_select),
        .hold_limit_copy  (hold_limit_copy),
        .rise_enable_copy (rise_enable_copy),
        .fall_enable_copy (fall_enable_copy)
    );

    // input stage
    pt_input_stage #(
        .TAPS (TAPS)
    ) u_input_stage (
        .clk          (clk),
        .rst_n        (rst_n),
        .adc_data     (adc_data),
        .adc_valid    (adc_valid),
        .run          (run),
        .start        (start),
        .kill         (kill),
        .window       (window),
        .stage3_valid (stage3_valid)
    );

    // FIR equalizer
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_fir
            pt_fir_lane #(
                .TAPS (TAPS)
            ) u_fir_lane (
                .clk       (clk),
                .rst_n     (rst_n),
                .samples   (window[8*lane +: 8*TAPS]),
                .taps      (pair_taps[8*TAPS*(lane/2) +: 8*TAPS]),
                .round     (pair_round[15*(lane/2) +: 15]),
                .shift     (pair_shift[4*(lane/2) +: 4]),
                .equalized (equalized[10*lane +: 10])
            );
        end
    endgenerate

    // baseline tracker
    pt_baseline u_baseline (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_clocked_n    (rst_clocked_n),
        .start            (start),
        .kill             (kill),
        .stage3_valid     (stage3_valid),
        .equalized        (equalized),
        .loop_select      (loop_select),
        .broadcast_select (broadcast_select),
        .hold_limit       (hold_limit_copy),
        .above            (above),
        .restored         (ring_data),
        .live             (ring_write)
    );

    // comparators
    pt_compare u_compare (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (start),
        .live             (ring_write),
        .arm_decision     (arm_decision),
        .restored         (ring_data),
        .pair_upper       (pair_upper),
        .pair_upper_clear (pair_upper_clear),
        .pair_lower       (pair_lower),
        .pair_lower_clear (pair_lower_clear),
        .above            (above),
        .high             (high),
        .low              (low),
        .high_before      (high_before),
        .low_before       (low_before),
        .compare_live     (compare_live),
        .compare_armed    (compare_armed)
    );

    // edge qualifier and trigger port
    pt_edge_qual u_edge_qual (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (start),
        .compare_live    (compare_live),
        .compare_armed   (compare_armed),
        .high            (high),
        .low             (low),
        .high_before     (high_before),
        .low_before      (low_before),
        .rise_enable     (rise_enable_copy),
        .fall_enable     (fall_enable_copy),
        .qualifier_event (qualifier_event),
        .qualifier_lane  (qualifier_lane),
        .armed           (armed),
        .trig_valid      (trig_valid),
        .trig_slope      (trig_slope),
        .trig_lane       (trig_lane),
        .trig_cmp        (trig_cmp)
    );

endmodule
