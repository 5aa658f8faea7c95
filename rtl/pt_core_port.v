// ============================================================================
// pt_core_port.v  Core end of the APB request handshake
// ============================================================================

module pt_core_port (
    input      clk,
    input      rst_n,
    input      req,
    input      bridge_released,
    output reg ack,
    output reg ack_error,
    output reg bus_valid,
    input      bus_done,
    input      bus_error
);

    wire       req_synced;
    wire       released_synced;
    reg  [1:0] settle;
    reg        flag_seen;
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

    // core-in-reset flag of the bridge, low while set
    pt_sync #(
        .WIDTH (1)
    ) u_flag_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bridge_released),
        .q     (released_synced)
    );

    // Arm only once the bridge has seen the reset, that is after the flag
    // has been seen set and then cleared. The bridge ends every request it
    // issued before with apb_pslverr, and a short reset can end before the
    // flag reaches it. The flag is trusted only after the synchronizer has
    // refilled, because its reset value reads as set.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle    <= 2'b00;
            flag_seen <= 1'b0;
            armed     <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (settle[1] && !released_synced) begin
                flag_seen <= 1'b1;
            end
            if (flag_seen && released_synced) begin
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
