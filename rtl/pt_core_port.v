// ============================================================================
// pt_core_port.v  Core end of the APB request handshake
// ============================================================================

module pt_core_port (
    input      clk,
    input      rst_n,
    input      req,
    output reg ack,
    output reg ack_error,
    output reg bus_valid,
    input      bus_done,
    input      bus_error
);

    wire       req_synced;
    reg  [1:0] settle;
    reg        armed;
    reg        withdrawn;

    // request synchronizer
    pt_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_synced)
    );

    // Arm only on a low request seen after the synchronizer has refilled,
    // because its reset value looks like one and a request left high across
    // the reset would then be served twice.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
            armed  <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (settle[1] && !req_synced) begin
                armed <= 1'b1;
            end
        end
    end

    // A request withdrawn while the core is busy gets no acknowledge, because
    // after an APB reset the bridge may already wait on a new request and would
    // take the stale acknowledge as its answer. The request fields may have
    // changed by then too, which is harmless because the register file
    // decodes them in the first cycle of an access and a withdrawn access
    // returns no data.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
            withdrawn <= 1'b0;
            ack       <= 1'b0;
        end else begin
            if (armed && req_synced && !bus_valid && !ack) begin
                bus_valid <= 1'b1;
            end else if (bus_valid && bus_done) begin
                bus_valid <= 1'b0;
                withdrawn <= 1'b0;
                ack       <= req_synced && !withdrawn;
            end else if (bus_valid && !req_synced) begin
                withdrawn <= 1'b1;
            end else if (ack && !req_synced) begin
                ack <= 1'b0;
            end
        end
    end

    // Keep the error flag out of reset, so a core reset never changes it
    // while the bridge samples it.
    always @(posedge clk) begin
        if (bus_valid && bus_done) begin
            ack_error <= bus_error;
        end
    end

endmodule
