// ============================================================================
// pt_loader.v  Coefficient loader with two-cycle SRAM reads
// ============================================================================

module pt_loader (
    input             clk_loader,
    input             rst_n,
    input             rst_clocked_n,

    input             load_request,
    input      [8:0]  load_set,
    input             window_request,
    input             window_write,
    input             window_offset,
    input      [8:0]  window_set,
    input             window_high,
    input      [31:0] window_wdata,
    output            window_done,
    output     [31:0] window_rdata,
    output            loading,
    output            busy,

    output reg [47:0] taps,
    output reg [3:0]  shift,
    output reg [9:0]  level_upper,
    output reg [9:0]  level_lower,
    output reg [5:0]  hysteresis,
    output reg [3:0]  time_constant
);

    reg  [2:0]  step;
    reg         load_operation;
    reg         coef_enable;
    reg         offset_enable;
    reg         ram_write;
    reg  [8:0]  ram_address;
    reg  [31:0] ram_wdata;
    reg         high_word;
    reg         offset_selected;
    reg  [63:0] coef_word;
    reg  [31:0] offset_word;
    wire [63:0] coef_dout;
    wire [31:0] offset_dout;
    wire [63:0] coef_mask;
    wire [3:0]  stored_constant;
    wire [3:0]  clamped_constant;
    wire        word_load;
    wire        load_commit;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // Step 1 accesses the SRAM, step 2 waits out the read, step 3 fills the
    // word registers and step 4 loads the set or returns the window data. The
    // sequencer drives the SRAM pins, so it takes the clocked reset.
    always @(posedge clk_loader or negedge rst_clocked_n) begin
        if (!rst_clocked_n) begin
            step            <= 3'd0;
            load_operation  <= 1'b0;
            coef_enable     <= 1'b0;
            offset_enable   <= 1'b0;
            ram_write       <= 1'b0;
            ram_address     <= 9'd0;
            ram_wdata       <= 32'd0;
            high_word       <= 1'b0;
            offset_selected <= 1'b0;
        end else if (step == 3'd4) begin
            step <= 3'd0;
        end else if (step != 3'd0) begin
            step          <= step + 3'd1;
            coef_enable   <= 1'b0;
            offset_enable <= 1'b0;
        end else if (load_request) begin
            step           <= 3'd1;
            load_operation <= 1'b1;
            coef_enable    <= 1'b1;
            offset_enable  <= 1'b1;
            ram_write      <= 1'b0;
            ram_address    <= load_set;
        end else if (window_request) begin
            step            <= 3'd1;
            load_operation  <= 1'b0;
            coef_enable     <= ~window_offset;
            offset_enable   <= window_offset;
            ram_write       <= window_write;
            ram_address     <= window_set;
            ram_wdata       <= window_wdata;
            high_word       <= window_high;
            offset_selected <= window_offset;
        end
    end

    assign busy        = (step != 3'd0);
    assign loading     = busy & load_operation;
    assign word_load   = (step == 3'd3);
    assign load_commit = (step == 3'd4) & load_operation;
    assign window_done = (step == 3'd4) & ~load_operation;

    // ------------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------------

    assign coef_mask = high_word ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    pt_sram_512x64 u_coef_ram (
        .clk        (clk_loader),
        .enable     (coef_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data ({ram_wdata, ram_wdata}),
        .write_mask (coef_mask),
        .read_data  (coef_dout)
    );

    pt_sram_512x32 u_offs_ram (
        .clk        (clk_loader),
        .enable     (offset_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_wdata),
        .write_mask ({32{1'b1}}),
        .read_data  (offset_dout)
    );

    // Two-cycle read. The word registers take the SRAM outputs two edges
    // after the access, and the func constraints carry a multicycle of 2 on
    // exactly these paths.
    always @(posedge clk_loader or negedge rst_n) begin
        if (!rst_n) begin
            coef_word   <= 64'd0;
            offset_word <= 32'd0;
        end else if (word_load) begin
            coef_word   <= coef_dout;
            offset_word <= offset_dout;
        end
    end

    // Multicycle rule: the word registers load only at the second edge after
    // an access, with no access at the edge between and the address held.
    // A load one edge early reads the same data in a zero-delay simulation,
    // so only this check sees it.
    two_cycle_read: assert property (
        @(posedge clk_loader) disable iff (!rst_n)
        word_load |-> $past(coef_enable | offset_enable, 2) && !$past(coef_enable | offset_enable, 1)
                      && $stable(ram_address) && $past(ram_address, 1) == $past(ram_address, 2)
    ) else $error("two-cycle read rule broken");

    assign window_rdata = offset_selected ? offset_word
                        : high_word       ? coef_word[63:32]
                        :                   coef_word[31:0];

    // ------------------------------------------------------------------------
    // Loaded set
    // ------------------------------------------------------------------------

    assign stored_constant  = offset_word[29:26];
    assign clamped_constant = (stored_constant < 4'd3)  ? 4'd3
                            : (stored_constant > 4'd10) ? 4'd10
                            :                             stored_constant;

    // k resets to 3, the value that a cleared k acts as, so the data path
    // never sees a time constant outside 3 to 10.
    always @(posedge clk_loader or negedge rst_n) begin
        if (!rst_n) begin
            taps          <= 48'd0;
            shift         <= 4'd0;
            level_upper   <= 10'd0;
            level_lower   <= 10'd0;
            hysteresis    <= 6'd0;
            time_constant <= 4'd3;
        end else if (load_commit) begin
            taps          <= coef_word[47:0];
            shift         <= coef_word[51:48];
            level_upper   <= offset_word[9:0];
            level_lower   <= offset_word[19:10];
            hysteresis    <= offset_word[25:20];
            time_constant <= clamped_constant;
        end
    end

endmodule
