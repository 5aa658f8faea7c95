// ============================================================================
// puppis_trig.v  Trigger equalizer and baseline-restore block
// ============================================================================

module puppis_trig #(
    parameter TAPS = 6
) (
    input         clk_core,
    input         rst_core_n,
    input         clk_apb,
    input         rst_apb_n,

    input  [63:0] adc_data,
    input         adc_valid,

    output        trig_valid,
    output        trig_slope,
    output [2:0]  trig_lane,
    output [15:0] trig_cmp,

    input         cap_req_valid,
    output        cap_req_ready,
    input  [10:0] cap_req_addr,
    output        cap_rsp_valid,
    input         cap_rsp_ready,
    output [31:0] cap_rsp_data,

    input  [13:0] apb_paddr,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,

    input         test_mode,
    input         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [7:0]  scan_out
);

    // clocks and resets
    wire        clk_apb_int;
    wire        clk_datapath;
    wire        clk_ring;
    wire        clk_loader;
    wire        core_reset_n;
    wire        core_clocked_reset_n;
    wire        apb_reset_n;

    // APB handshake
    wire        req;
    wire        core_released;
    wire        req_write;
    wire [13:2] req_addr;
    wire [31:0] req_wdata;
    wire        ack;
    wire [31:0] ack_rdata;
    wire        ack_error;

    // core bus
    wire        bus_valid;
    wire        bus_done;
    wire        bus_error;

    // acquisition control
    wire        start_request;
    wire        stop_request;
    wire        start_now;
    wire        run;
    wire        start;
    wire        kill;
    wire        drain;
    wire        idle;
    wire        start_pending;
    wire        readable;
    wire        capture_allowed;
    wire        capture_busy;
    wire        response_held;
    wire        triggered;
    wire        wrapped;
    wire [8:0]  ring_pointer;
    wire [8:0]  trigger_row;
    wire [2:0]  trigger_lane;
    wire        ring_write_enable;
    wire        datapath_clock_enable;
    wire        ring_clock_enable;
    wire        loader_clock_enable;

    // settings and loaded set
    wire [8:0]  set_select;
    wire [8:0]  post_count;
    wire [7:0]  hold_limit;
    wire [1:0]  trigger_mode;
    wire        load_request;
    wire        loading;
    wire        loader_busy;
    wire        window_request;
    wire        window_write;
    wire        window_offset;
    wire [8:0]  window_set;
    wire        window_high;
    wire [31:0] window_wdata;
    wire        window_done;
    wire [31:0] window_rdata;
    wire [47:0] taps;
    wire [3:0]  shift;
    wire [9:0]  level_upper;
    wire [9:0]  level_lower;
    wire [5:0]  hysteresis;
    wire [3:0]  time_constant;

    // data path to ring
    wire        ring_write;
    wire [79:0] ring_data;
    wire        qualifier_event;
    wire [2:0]  qualifier_lane;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    pt_clock_mux u_apb_clock_mux (
        .clk_func (clk_apb),
        .clk_test (clk_core),
        .select   (test_mode),
        .clk_out  (clk_apb_int)
    );

    pt_reset_sync #(
        .CLOCKED (1)
    ) u_core_reset_sync (
        .clk           (clk_core),
        .rst_in_n      (rst_core_n),
        .test_mode     (test_mode),
        .rst_out_n     (core_reset_n),
        .rst_clocked_n (core_clocked_reset_n)
    );

    pt_reset_sync u_apb_reset_sync (
        .clk           (clk_apb_int),
        .rst_in_n      (rst_apb_n),
        .test_mode     (test_mode),
        .rst_out_n     (apb_reset_n),
        .rst_clocked_n ()
    );

    pt_clock_gate u_datapath_gate (
        .clk         (clk_core),
        .enable      (datapath_clock_enable),
        .test_enable (scan_en),
        .clk_gated   (clk_datapath)
    );

    pt_clock_gate u_ring_gate (
        .clk         (clk_core),
        .enable      (ring_clock_enable),
        .test_enable (scan_en),
        .clk_gated   (clk_ring)
    );

    pt_clock_gate u_loader_gate (
        .clk         (clk_core),
        .enable      (loader_clock_enable),
        .test_enable (scan_en),
        .clk_gated   (clk_loader)
    );

    // ------------------------------------------------------------------------
    // APB side and core port
    // ------------------------------------------------------------------------

    pt_apb_bridge u_apb_bridge (
        .clk           (clk_apb_int),
        .rst_n         (apb_reset_n),
        .rst_core_n    (rst_core_n),
        .test_mode     (test_mode),
        .apb_paddr     (apb_paddr),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .req           (req),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .core_released (core_released),
        .ack           (ack),
        .ack_rdata     (ack_rdata),
        .ack_error     (ack_error)
    );

    pt_core_port u_core_port (
        .clk             (clk_core),
        .rst_n           (core_reset_n),
        .req             (req),
        .bridge_released (core_released),
        .ack             (ack),
        .ack_error       (ack_error),
        .bus_valid       (bus_valid),
        .bus_done        (bus_done),
        .bus_error       (bus_error)
    );

    // ------------------------------------------------------------------------
    // Registers, control and loader
    // ------------------------------------------------------------------------

    // The register file reads the request fields and returns its read data
    // without copies, because each side holds its own while the request or
    // the acknowledge is up.
    pt_core_regs u_core_regs (
        .clk            (clk_core),
        .rst_n          (core_reset_n),
        .bus_valid      (bus_valid),
        .bus_write      (req_write),
        .bus_addr       (req_addr),
        .bus_wdata      (req_wdata),
        .bus_done       (bus_done),
        .bus_error      (bus_error),
        .bus_rdata      (ack_rdata),
        .start_request  (start_request),
        .stop_request   (stop_request),
        .start_now      (start_now),
        .run            (run),
        .drain          (drain),
        .idle           (idle),
        .start_pending  (start_pending),
        .readable       (readable),
        .triggered      (triggered),
        .wrapped        (wrapped),
        .ring_pointer   (ring_pointer),
        .trigger_row    (trigger_row),
        .trigger_lane   (trigger_lane),
        .load_request   (load_request),
        .loading        (loading),
        .window_request (window_request),
        .window_write   (window_write),
        .window_offset  (window_offset),
        .window_set     (window_set),
        .window_high    (window_high),
        .window_wdata   (window_wdata),
        .window_done    (window_done),
        .window_rdata   (window_rdata),
        .set_select     (set_select),
        .post_count     (post_count),
        .hold_limit     (hold_limit),
        .trigger_mode   (trigger_mode)
    );

    pt_acq_ctrl u_acq_ctrl (
        .clk                   (clk_core),
        .clk_datapath          (clk_datapath),
        .rst_n                 (core_reset_n),
        .rst_clocked_n         (core_clocked_reset_n),
        .start_request         (start_request),
        .stop_request          (stop_request),
        .start_now             (start_now),
        .post_count            (post_count),
        .loading               (loading),
        .loader_busy           (loader_busy),
        .load_request          (load_request),
        .window_request        (window_request),
        .capture_busy          (capture_busy),
        .capture_ready         (cap_req_ready),
        .response_held         (response_held),
        .ring_write            (ring_write),
        .qualifier_event       (qualifier_event),
        .qualifier_lane        (qualifier_lane),
        .run                   (run),
        .start                 (start),
        .kill                  (kill),
        .ring_write_enable     (ring_write_enable),
        .drain                 (drain),
        .start_pending         (start_pending),
        .idle                  (idle),
        .readable              (readable),
        .capture_allowed       (capture_allowed),
        .triggered             (triggered),
        .wrapped               (wrapped),
        .ring_pointer          (ring_pointer),
        .trigger_row           (trigger_row),
        .trigger_lane          (trigger_lane),
        .datapath_clock_enable (datapath_clock_enable),
        .ring_clock_enable     (ring_clock_enable),
        .loader_clock_enable   (loader_clock_enable)
    );

    pt_loader u_loader (
        .clk_loader     (clk_loader),
        .rst_n          (core_reset_n),
        .rst_clocked_n  (core_clocked_reset_n),
        .load_request   (load_request),
        .load_set       (set_select),
        .window_request (window_request),
        .window_write   (window_write),
        .window_offset  (window_offset),
        .window_set     (window_set),
        .window_high    (window_high),
        .window_wdata   (window_wdata),
        .window_done    (window_done),
        .window_rdata   (window_rdata),
        .loading        (loading),
        .busy           (loader_busy),
        .taps           (taps),
        .shift          (shift),
        .level_upper    (level_upper),
        .level_lower    (level_lower),
        .hysteresis     (hysteresis),
        .time_constant  (time_constant)
    );

    // ------------------------------------------------------------------------
    // Data path and capture ring
    // ------------------------------------------------------------------------

    pt_datapath #(
        .TAPS (TAPS)
    ) u_datapath (
        .clk             (clk_datapath),
        .rst_n           (core_reset_n),
        .rst_clocked_n   (core_clocked_reset_n),
        .adc_data        (adc_data),
        .adc_valid       (adc_valid),
        .run             (run),
        .start           (start),
        .kill            (kill),
        .taps            (taps),
        .shift           (shift),
        .level_upper     (level_upper),
        .level_lower     (level_lower),
        .hysteresis      (hysteresis),
        .time_constant   (time_constant),
        .hold_limit      (hold_limit),
        .rise_enable     (trigger_mode[0]),
        .fall_enable     (trigger_mode[1]),
        .ring_write      (ring_write),
        .ring_data       (ring_data),
        .qualifier_event (qualifier_event),
        .qualifier_lane  (qualifier_lane),
        .trig_valid      (trig_valid),
        .trig_slope      (trig_slope),
        .trig_lane       (trig_lane),
        .trig_cmp        (trig_cmp)
    );

    pt_ring u_ring (
        .clk             (clk_core),
        .clk_ring        (clk_ring),
        .rst_n           (core_reset_n),
        .rst_clocked_n   (core_clocked_reset_n),
        .ring_write      (ring_write_enable),
        .ring_pointer    (ring_pointer),
        .ring_data       (ring_data),
        .capture_allowed (capture_allowed),
        .capture_busy    (capture_busy),
        .response_held   (response_held),
        .cap_req_valid   (cap_req_valid),
        .cap_req_ready   (cap_req_ready),
        .cap_req_addr    (cap_req_addr),
        .cap_rsp_valid   (cap_rsp_valid),
        .cap_rsp_ready   (cap_rsp_ready),
        .cap_rsp_data    (cap_rsp_data)
    );

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
