// ============================================================================
// pt_acq_ctrl.v  Acquisition states, ring pointer, trigger and freeze
// ============================================================================

module pt_acq_ctrl (
    input            clk,
    input            clk_datapath,
    input            rst_n,
    input            rst_clocked_n,

    input            start_request,
    input            stop_request,
    output           start_now,
    input      [8:0] post_count,

    input            loading,
    input            loader_busy,
    input            load_request,
    input            window_request,
    input            capture_busy,
    input            capture_ready,
    input            response_held,

    input            ring_write,
    input            qualifier_event,
    input      [2:0] qualifier_lane,
    output reg       run,
    output reg       start,
    output           kill,
    output           ring_write_enable,

    output reg       drain,
    output reg       start_pending,
    output           idle,
    output           readable,
    output           capture_allowed,
    output reg       triggered,
    output reg       wrapped,
    output reg [8:0] ring_pointer,
    output reg [8:0] trigger_row,
    output reg [2:0] trigger_lane,

    output           datapath_clock_enable,
    output           ring_clock_enable,
    output           loader_clock_enable
);

    reg  [2:0] drain_count;
    reg  [8:0] freeze_row;
    reg  [8:0] written_row;
    reg  [8:0] qualified_row;
    wire [8:0] post_rows;
    wire       trigger_event;
    wire       halt;

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------

    assign idle            = ~run & ~drain & ~start;
    assign readable        = idle & ~start_pending;
    assign capture_allowed = readable & ~start_request;

    // A start waits for the read path to empty and for cap_req_ready to be
    // low, so no capture request can be accepted at the start edge itself.
    assign start_now = (start_request | start_pending) & idle & ~loading & ~capture_busy & ~capture_ready;

    assign halt = run & (stop_request | kill);

    // The start pulse reaches the data path one edge before run, so no block
    // is accepted at the edge that clears the pipeline. The states and the
    // ring pointer drive the ring SRAMs' enables and address, so they take
    // the clocked reset.
    always @(posedge clk or negedge rst_clocked_n) begin
        if (!rst_clocked_n) begin
            start         <= 1'b0;
            start_pending <= 1'b0;
            run           <= 1'b0;
            drain         <= 1'b0;
            drain_count   <= 3'd0;
        end else begin
            start <= start_now;

            if (start_now) begin
                start_pending <= 1'b0;
            end else if (start_request) begin
                start_pending <= 1'b1;
            end

            if (start) begin
                run <= 1'b1;
            end else if (halt) begin
                run <= 1'b0;
            end

            if (halt) begin
                drain       <= 1'b1;
                drain_count <= 3'd7;
            end else if (drain) begin
                drain_count <= drain_count - 3'd1;
                if (drain_count == 3'd0) begin
                    drain <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring pointer and trigger position
    // ------------------------------------------------------------------------

    assign ring_write_enable = ring_write & datapath_clock_enable;
    assign trigger_event     = qualifier_event & (run | drain) & ~triggered;
    assign post_rows         = (post_count < 9'd3) ? 9'd3 : post_count;

    // freeze at the write of the last post-trigger row
    assign kill = ring_write_enable & triggered & (ring_pointer == freeze_row);

    always @(posedge clk or negedge rst_clocked_n) begin
        if (!rst_clocked_n) begin
            ring_pointer <= 9'd0;
            wrapped      <= 1'b0;
            triggered    <= 1'b0;
            trigger_row  <= 9'd0;
            trigger_lane <= 3'd0;
        end else if (start_now) begin
            ring_pointer <= 9'd0;
            wrapped      <= 1'b0;
            triggered    <= 1'b0;
            trigger_row  <= 9'd0;
            trigger_lane <= 3'd0;
        end else begin
            if (ring_write_enable) begin
                ring_pointer <= ring_pointer + 9'd1;
                if (ring_pointer == 9'd511) begin
                    wrapped <= 1'b1;
                end
            end

            if (trigger_event) begin
                triggered    <= 1'b1;
                trigger_row  <= qualified_row;
                trigger_lane <= qualifier_lane;
            end
        end
    end

    // The row numbers follow the blocks through the data path and run on its
    // clock. A trigger event occurs only in Run or Drain, when it is running.
    always @(posedge clk_datapath or negedge rst_n) begin
        if (!rst_n) begin
            freeze_row <= 9'd0;
        end else if (trigger_event) begin
            freeze_row <= qualified_row + post_rows;
        end
    end

    // row of the block now in the qualifier, two data path edges back
    always @(posedge clk_datapath or negedge rst_n) begin
        if (!rst_n) begin
            written_row   <= 9'd0;
            qualified_row <= 9'd0;
        end else begin
            written_row   <= ring_pointer;
            qualified_row <= written_row;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate enables
    // ------------------------------------------------------------------------

    assign datapath_clock_enable = run | drain | start;
    assign ring_clock_enable     = run | drain | capture_busy | response_held;

    // The loader takes a request on its own clock
    assign loader_clock_enable   = loader_busy | load_request | window_request;

endmodule
