// ============================================================================
// pt_ring.v  Capture ring SRAMs and capture read port
// ============================================================================

module pt_ring (
    input             clk,
    input             clk_ring,
    input             rst_n,
    input             test_enable,
    input             rst_clocked_n,

    input             ring_write,
    input      [8:0]  ring_pointer,
    input      [79:0] ring_data,

    input             capture_allowed,
    output            capture_busy,
    output            response_held,

    input             cap_req_valid,
    output reg        cap_req_ready,
    input      [10:0] cap_req_addr,
    output reg        cap_rsp_valid,
    input             cap_rsp_ready,
    output reg [31:0] cap_rsp_data
);

    // Words held by the read path and the response buffer together. A grant
    // leaves room for the request that the present ready may still admit,
    // because the ready register sees neither cap_req_valid nor cap_rsp_ready.
    // Six places keep full rate.
    localparam CAPACITY = 4'd6;

    reg          request_valid;
    reg          request_ready;
    reg  [10:0]  request_addr;
    reg          read_valid;
    reg  [1:0]   read_pair;
    reg          word_valid;
    reg  [1:0]   word_pair;
    reg  [127:0] lane_word;
    wire [127:0] lane_dout;
    wire         request_taken;
    wire [7:0]   lane_read;
    wire [8:0]   ram_address;

    reg  [31:0]  queue_data [0:3];
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg  [2:0]   queue_count;
    reg          skid_valid;
    reg  [31:0]  skid_data;
    wire [31:0]  pair_word;
    wire         queue_empty;
    wire         feed_valid;
    wire [31:0]  feed_data;
    wire         feed_taken;
    wire         queue_pop;
    wire         queue_push;
    wire         output_load;
    wire [3:0]   outstanding;

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------

    // The request registers and cap_req_ready stay on the ungated clock,
    // because they must see a request while the ring gate is off. The
    // request registers drive the SRAM pins, so they take the clocked reset.
    always @(posedge clk or negedge rst_clocked_n) begin
        if (!rst_clocked_n) begin
            request_valid <= 1'b0;
            request_ready <= 1'b0;
            request_addr  <= 11'd0;
        end else begin
            request_valid <= cap_req_valid;
            request_ready <= cap_req_ready;
            request_addr  <= cap_req_addr;
        end
    end

    assign request_taken = request_valid & request_ready;

    // ------------------------------------------------------------------------
    // Ring SRAMs, one per lane
    // ------------------------------------------------------------------------

    assign ram_address = request_taken ? request_addr[10:2] : ring_pointer;

    // only the two SRAMs of the requested lane pair are read
    assign lane_read = request_taken ? (8'b0000_0011 << {request_addr[1:0], 1'b0}) : 8'd0;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : u_ring_ram
            wire [9:0] sample = ring_data[10*lane +: 10];

            pt_sram_512x16 u_sram (
                .clk        (clk_ring),
                .enable     (ring_write | lane_read[lane]),
                .write      (ring_write),
                .address    (ram_address),
                .write_data ({{6{sample[9]}}, sample}),
                .write_mask ({16{1'b1}}),
                .read_data  (lane_dout[16*lane +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read clock
    // ------------------------------------------------------------------------

    // The read path holds its state while no read is in flight and no word
    // is held, which covers every cycle of an acquisition, so it is clocked
    // only while reading. The pair selects and the response register stay on
    // the ring clock, as in release 1.1, so that they are clocked whatever
    // the gate's enable. cap_rsp_data is free while cap_rsp_valid is 0.
    wire clk_read;

    pt_clock_gate u_read_gate (
        .clk         (clk_ring),
        .enable      (capture_busy | response_held),
        .test_enable (test_enable),
        .clk_gated   (clk_read)
    );

    // SRAM output registers
    always @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            lane_word <= 128'd0;
        end else begin
            lane_word <= lane_dout;
        end
    end

    // ------------------------------------------------------------------------
    // Read path valids
    // ------------------------------------------------------------------------

    // The read path runs on the ring clock from here on. Its gate is kept on
    // until the last word has been taken (response_held), because a word left
    // in the queue or the skid buffer would otherwise be frozen.
    always @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            read_valid <= request_taken;
            word_valid <= read_valid;
        end
    end

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            read_pair <= 2'd0;
            word_pair <= 2'd0;
        end else begin
            read_pair <= request_addr[1:0];
            word_pair <= read_pair;
        end
    end

    assign capture_busy  = request_taken | read_valid | word_valid;
    assign response_held = ~queue_empty | skid_valid | cap_rsp_valid;

    // lane pair select
    assign pair_word = lane_word[32*word_pair +: 32];

    // ------------------------------------------------------------------------
    // Response queue
    // ------------------------------------------------------------------------

    // A word bypasses the queue when the queue is empty and the skid buffer
    // can take it, which gives the 3-cycle latency.
    assign queue_empty = (queue_count == 3'd0);
    assign feed_valid  = word_valid | ~queue_empty;
    assign feed_data   = queue_empty ? pair_word : queue_data[queue_head];
    assign feed_taken  = feed_valid & ~skid_valid;
    assign queue_pop   = feed_taken & ~queue_empty;
    assign queue_push  = word_valid & ~(feed_taken & queue_empty);

    always @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_push && !queue_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (queue_pop && !queue_push) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    integer entry;

    always @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                queue_data[entry] <= 32'd0;
            end
        end else if (queue_push) begin
            queue_data[queue_tail] <= pair_word;
        end
    end

    // ------------------------------------------------------------------------
    // Output skid buffer
    // ------------------------------------------------------------------------

    // cap_rsp_ready drives the output load enable with no register in between
    assign output_load = cap_rsp_ready | ~cap_rsp_valid;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            cap_rsp_valid <= 1'b0;
            cap_rsp_data  <= 32'd0;
        end else if (output_load) begin
            cap_rsp_valid <= skid_valid | feed_valid;
            cap_rsp_data  <= skid_valid ? skid_data : feed_data;
        end
    end

    always @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            skid_data  <= 32'd0;
        end else if (output_load) begin
            skid_valid <= 1'b0;
        end else if (feed_taken) begin
            skid_valid <= 1'b1;
            skid_data  <= feed_data;
        end
    end

    // ------------------------------------------------------------------------
    // Request ready
    // ------------------------------------------------------------------------

    assign outstanding = {3'd0, request_taken} + {3'd0, read_valid} + {3'd0, word_valid}
                       + {1'd0, queue_count} + {3'd0, skid_valid} + {3'd0, cap_rsp_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_req_ready <= 1'b0;
        end else begin
            cap_req_ready <= capture_allowed & (outstanding + {3'd0, cap_req_ready} < CAPACITY);
        end
    end

endmodule
