// ============================================================================
// pt_core_regs.v  Core register file, commands and SRAM windows
// ============================================================================

module pt_core_regs (
    input             clk,
    input             rst_n,
    input             test_enable,

    input             bus_valid,
    input             bus_write,
    input      [13:2] bus_addr,
    input      [31:0] bus_wdata,
    output reg        bus_done,
    output reg        bus_error,
    output reg [31:0] bus_rdata,

    output            start_request,
    output            stop_request,
    input             start_now,
    input             run,
    input             drain,
    input             idle,
    input             start_pending,
    input             readable,
    input             triggered,
    input             wrapped,
    input      [8:0]  ring_pointer,
    input      [8:0]  trigger_row,
    input      [2:0]  trigger_lane,
    input             armed,

    output            load_request,
    input             loading,
    output            window_request,
    output            window_write,
    output            window_offset,
    output     [8:0]  window_set,
    output            window_high,
    output     [31:0] window_wdata,
    input             window_done,
    input      [31:0] window_rdata,

    output reg [8:0]  set_select,
    output reg [8:0]  post_count,
    output reg [8:0]  pre_count,
    output reg [7:0]  hold_limit,
    output     [1:0]  trigger_mode
);

    localparam ACCESS_IDLE   = 2'd0;
    localparam ACCESS_START  = 2'd1;
    localparam ACCESS_LOAD   = 2'd2;
    localparam ACCESS_WINDOW = 2'd3;

    localparam OFFSET_CONTROL          = 3'd0;
    localparam OFFSET_STATUS           = 3'd1;
    localparam OFFSET_SET_SELECT       = 3'd2;
    localparam OFFSET_POST_COUNT       = 3'd3;
    localparam OFFSET_HOLD_LIMIT       = 3'd4;
    localparam OFFSET_TRIGGER_MODE     = 3'd5;
    localparam OFFSET_TRIGGER_POSITION = 3'd6;
    localparam OFFSET_RING_POINTER     = 3'd7;

    localparam COMMAND_NONE  = 3'b000;
    localparam COMMAND_START = 3'b001;
    localparam COMMAND_STOP  = 3'b010;
    localparam COMMAND_LOAD  = 3'b100;

    reg  [1:0]  access_state;
    reg  [1:0]  access_next;
    reg         finish;
    reg         error;
    reg  [31:0] read_data;
    reg  [31:0] register_value;
    reg         settings_write;
    wire        access_new;
    wire        register_page;
    wire        coef_window;
    wire        offset_window;
    wire [2:0]  register_offset;
    wire [2:0]  command;
    wire        control_write;
    wire        acquiring;
    wire        load_refused;
    wire        settings_locked;
    wire        window_locked;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    // bus_valid stays high in the cycle of bus_done, so that cycle is skipped
    assign access_new = bus_valid & ~bus_done & (access_state == ACCESS_IDLE);

    assign register_page   = (bus_addr[13:5] == 9'd0);
    assign coef_window     = (bus_addr[13:12] == 2'b01);
    assign offset_window   = (bus_addr[13:11] == 3'b100);
    assign register_offset = bus_addr[4:2];
    assign command         = bus_wdata[2:0];
    assign control_write   = access_new & register_page & bus_write & (register_offset == OFFSET_CONTROL);

    // Run includes the start cycle
    assign acquiring       = ~idle & ~drain;
    assign load_refused    = acquiring | start_pending | loading;
    assign settings_locked = ~idle | start_pending;
    assign window_locked   = ~idle | start_pending | loading;

    // ------------------------------------------------------------------------
    // Requests to control and loader
    // ------------------------------------------------------------------------

    assign start_request = control_write & (command == COMMAND_START) & ~acquiring;
    assign stop_request  = control_write & (command == COMMAND_STOP) & run;

    assign load_request = (control_write & (command == COMMAND_LOAD) & ~load_refused & ~drain)
                        | ((access_state == ACCESS_LOAD) & idle);

    assign window_request = access_new & (coef_window | offset_window) & ~window_locked;
    assign window_write   = bus_write;
    assign window_offset  = offset_window;
    assign window_set     = offset_window ? bus_addr[10:2] : bus_addr[11:3];
    assign window_high    = bus_addr[2];
    assign window_wdata   = bus_wdata;

    // ------------------------------------------------------------------------
    // Outcome of each access
    // ------------------------------------------------------------------------

    always @(*) begin
        case (register_offset)
            OFFSET_STATUS:           register_value = {24'd0, armed, start_pending, wrapped, readable, triggered, loading, drain, run};
            OFFSET_SET_SELECT:       register_value = {23'd0, set_select};
            OFFSET_POST_COUNT:       register_value = {7'd0, pre_count, 7'd0, post_count};
            OFFSET_HOLD_LIMIT:       register_value = {24'd0, hold_limit};
            OFFSET_TRIGGER_MODE:     register_value = {30'd0, trigger_mode};
            OFFSET_TRIGGER_POSITION: register_value = {13'd0, trigger_lane, 7'd0, trigger_row};
            OFFSET_RING_POINTER:     register_value = {23'd0, ring_pointer};
            default:                 register_value = 32'd0;
        endcase
    end

    always @(*) begin
        access_next    = access_state;
        finish         = 1'b0;
        error          = 1'b0;
        read_data      = 32'd0;
        settings_write = 1'b0;

        case (access_state)
            ACCESS_IDLE: begin
                if (access_new && register_page && !bus_write) begin
                    finish    = 1'b1;
                    read_data = register_value;
                end else if (control_write) begin
                    case (command)
                        COMMAND_NONE: begin
                            finish = 1'b1;
                        end
                        COMMAND_START: begin
                            if (acquiring || start_now) begin
                                finish = 1'b1;
                            end else begin
                                access_next = ACCESS_START;
                            end
                        end
                        COMMAND_STOP: begin
                            finish = 1'b1;
                        end
                        COMMAND_LOAD: begin
                            if (load_refused) begin
                                finish = 1'b1;
                                error  = 1'b1;
                            end else if (drain) begin
                                access_next = ACCESS_LOAD;
                            end else begin
                                finish = 1'b1;
                            end
                        end
                        default: begin
                            finish = 1'b1;
                            error  = 1'b1;
                        end
                    endcase
                end else if (access_new && register_page) begin
                    finish = 1'b1;
                    case (register_offset)
                        OFFSET_SET_SELECT,
                        OFFSET_POST_COUNT,
                        OFFSET_HOLD_LIMIT,
                        OFFSET_TRIGGER_MODE: begin
                            error          = settings_locked;
                            settings_write = ~settings_locked;
                        end
                        default: begin
                            error = 1'b1;
                        end
                    endcase
                end else if (access_new && (coef_window || offset_window)) begin
                    if (window_locked) begin
                        finish = 1'b1;
                        error  = 1'b1;
                    end else begin
                        access_next = ACCESS_WINDOW;
                    end
                end else if (access_new) begin
                    finish = 1'b1;
                    error  = 1'b1;
                end
            end

            ACCESS_START: begin
                if (start_now) begin
                    finish      = 1'b1;
                    access_next = ACCESS_IDLE;
                end
            end

            ACCESS_LOAD: begin
                if (idle) begin
                    finish      = 1'b1;
                    access_next = ACCESS_IDLE;
                end
            end

            default: begin
                if (window_done) begin
                    finish      = 1'b1;
                    read_data   = bus_write ? 32'd0 : window_rdata;
                    access_next = ACCESS_IDLE;
                end
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            bus_done     <= 1'b0;
            bus_error    <= 1'b0;
        end else begin
            access_state <= access_next;
            bus_done     <= finish;
            bus_error    <= error;
        end
    end

    // The read data cross to the APB side from this register, which holds
    // them until the next access ends. It has no reset, so a core reset never
    // changes it while the bridge samples it. It is clocked only at the end
    // of an access, and the settings only at their write, because they hold
    // through every cycle of an acquisition.
    wire clk_rdata;

    pt_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (test_enable),
        .clk_gated   (clk_rdata)
    );

    always @(posedge clk_rdata) begin
        bus_rdata <= read_data;
    end

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    wire select_write;
    wire count_write;
    wire hold_write;
    wire mode_write;
    wire clk_select;
    wire clk_count;
    wire clk_hold;
    wire clk_mode;

    assign select_write = settings_write & (register_offset == OFFSET_SET_SELECT);
    assign count_write  = settings_write & (register_offset == OFFSET_POST_COUNT);
    assign hold_write   = settings_write & (register_offset == OFFSET_HOLD_LIMIT);
    assign mode_write   = settings_write & ~select_write & ~count_write & ~hold_write;

    pt_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_write),
        .test_enable (test_enable),
        .clk_gated   (clk_select)
    );

    pt_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_write),
        .test_enable (test_enable),
        .clk_gated   (clk_count)
    );

    pt_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_write),
        .test_enable (test_enable),
        .clk_gated   (clk_hold)
    );

    pt_clock_gate u_mode_gate (
        .clk         (clk),
        .enable      (mode_write),
        .test_enable (test_enable),
        .clk_gated   (clk_mode)
    );

    always @(posedge clk_select or negedge rst_n) begin
        if (!rst_n) begin
            set_select <= 9'd0;
        end else begin
            set_select <= bus_wdata[8:0];
        end
    end

    always @(posedge clk_count or negedge rst_n) begin
        if (!rst_n) begin
            post_count <= 9'd0;
            pre_count  <= 9'd0;
        end else begin
            post_count <= bus_wdata[8:0];
            pre_count  <= bus_wdata[24:16];
        end
    end

    always @(posedge clk_hold or negedge rst_n) begin
        if (!rst_n) begin
            hold_limit <= 8'd0;
        end else begin
            hold_limit <= bus_wdata[7:0];
        end
    end

    // The mode resets to 01 and is kept with bit 0 inverted, so that every
    // register behind an added gate resets to 0. A two-state simulator
    // starts the reset synchronizer low and shows no reset edge, and a
    // register behind a closed gate keeps the 0 it starts with.
    reg [1:0] mode_stored;

    assign trigger_mode = mode_stored ^ 2'b01;

    always @(posedge clk_mode or negedge rst_n) begin
        if (!rst_n) begin
            mode_stored <= 2'b00;
        end else begin
            mode_stored <= bus_wdata[1:0] ^ 2'b01;
        end
    end

endmodule
