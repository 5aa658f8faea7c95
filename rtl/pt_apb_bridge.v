// ============================================================================
// pt_apb_bridge.v  APB3 slave and request source
// ============================================================================

module pt_apb_bridge (
    input             clk,
    input             rst_n,
    input             rst_core_n,
    input             test_mode,
    input      [13:0] apb_paddr,
    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input      [31:0] apb_pwdata,
    output reg [31:0] apb_prdata,
    output reg        apb_pready,
    output reg        apb_pslverr,
    output reg        req,
    output reg        req_write,
    output reg [13:2] req_addr,
    output reg [31:0] req_wdata,
    output            core_released,
    input             ack,
    input      [31:0] ack_rdata,
    input             ack_error
);

    reg         psel_reg;
    reg         penable_reg;
    reg         pwrite_reg;
    reg  [13:2] paddr_reg;
    reg  [31:0] pwdata_reg;
    reg         ended;
    reg   [3:0] settle;
    wire        core_reset_n;
    wire        core_in_reset;
    wire        ack_synced;
    wire        mapped;
    wire        start;
    wire        refuse;
    wire        issue;
    wire        complete;
    wire        respond;
    wire        reply_error;
    wire        reply_data;

    // APB input registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psel_reg    <= 1'b0;
            penable_reg <= 1'b0;
        end else begin
            psel_reg    <= apb_psel;
            penable_reg <= apb_penable;
        end
    end

    always @(posedge clk) begin
        pwrite_reg <= apb_pwrite;
        paddr_reg  <= apb_paddr[13:2];
        pwdata_reg <= apb_pwdata;
    end

    // core-in-reset flag
    pt_reset_sync u_core_reset_sync (
        .clk           (clk),
        .rst_in_n      (rst_core_n),
        .test_mode     (test_mode),
        .rst_out_n     (core_reset_n),
        .rst_clocked_n ()
    );

    // Synchronize the flag again in the APB reset domain, so the bridge never
    // sees its asynchronous assertion. The stages hold the release, so the
    // flag also reads set during an APB reset. The core port waits until it
    // has seen the flag set and cleared, because requests issued before the
    // bridge saw a core reset must not reach the core after it.
    pt_sync #(
        .WIDTH (1)
    ) u_core_flag_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_reset_n),
        .q     (core_released)
    );

    assign core_in_reset = ~core_released;

    // acknowledge synchronizer
    pt_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_synced)
    );

    // Trust the acknowledge only four cycles after an APB reset, because the
    // core can still raise it for the aborted request up to two cycles after a
    // reset released through the test-mode bypass.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 4'b0000;
        end else begin
            settle <= {settle[2:0], 1'b1};
        end
    end

    // address decode
    assign mapped = (paddr_reg[13:5] == 9'h000)
                  | (paddr_reg[13:12] == 2'b01)
                  | (paddr_reg[13:11] == 3'b100);

    // Skip the access phase of a finished transfer, which the input registers
    // still show in the cycle of apb_pready and the next one. Any other access
    // phase is unserved, as after an APB reset.
    assign start    = psel_reg & settle[3] & ~req & ~(penable_reg & (apb_pready | ended));
    assign refuse   = start & (core_in_reset | ~mapped);
    assign issue    = start & ~refuse & ~ack_synced;
    assign complete = req & (core_in_reset | ack_synced);
    assign respond  = refuse | complete;

    assign reply_error = ~req | core_in_reset | ack_error;
    assign reply_data  = complete & ~reply_error & ~req_write;

    // handshake and APB response
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req         <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
            ended       <= 1'b0;
        end else begin
            if (issue) begin
                req <= 1'b1;
            end else if (complete) begin
                req <= 1'b0;
            end

            apb_pready  <= respond;
            apb_pslverr <= respond & reply_error;
            apb_prdata  <= reply_data ? ack_rdata : 32'd0;
            ended       <= apb_pready;
        end
    end

    // Keep the request data out of reset, so an APB reset never changes them
    // while the core samples them.
    always @(posedge clk) begin
        if (issue) begin
            req_write <= pwrite_reg;
            req_addr  <= paddr_reg;
            req_wdata <= pwdata_reg;
        end
    end

endmodule
