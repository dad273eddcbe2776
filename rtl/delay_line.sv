// ---------------------------------------------------------------------------
// delay_line.sv    Main-path delay through the two-port RAM
// ---------------------------------------------------------------------------

module delay_line (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic        sample_valid,
    input  logic        sample_mute,
    input  logic        sample_dpd_bypass,
    output logic        delay_write_enable,
    output logic [5:0]  delay_write_address,
    output logic [63:0] delay_write_data,
    output logic        delay_read_enable,
    output logic [5:0]  delay_read_address,
    input  logic [63:0] delay_read_data,
    output logic [15:0] delayed_i,
    output logic [15:0] delayed_q,
    output logic        delayed_valid,
    output logic        delayed_mute,
    output logic        delayed_dpd_bypass
);

    // Stage 0 to stage 58
    localparam int DEPTH = 58;

    // Flag line stages per clock gate
    localparam int SLICE_DEPTH = 15;
    localparam int SLICES      = (DEPTH + SLICE_DEPTH - 1) / SLICE_DEPTH;

    // A pair written in cycle t is read in cycle t + 55, and its samples leave
    // in cycles t + 57 and t + 58. The read pointer starts 28 words behind the
    // write pointer, so the two addresses never meet.
    localparam logic [5:0] READ_START = 6'd36;

    // =======================================================================
    // Flags beside the RAM
    // =======================================================================

    logic [DEPTH-1:0] valid_line;
    logic [DEPTH-1:0] mute_line;
    logic [DEPTH-1:0] bypass_line;
    logic [DEPTH-1:0] valid_chain;
    logic [DEPTH-1:0] mute_chain;
    logic [DEPTH-1:0] bypass_chain;

    // Flags of the samples entering each stage
    assign valid_chain  = {valid_line[DEPTH-2:0], sample_valid};
    assign mute_chain   = {mute_line[DEPTH-2:0], sample_mute};
    assign bypass_chain = {bypass_line[DEPTH-2:0], sample_dpd_bypass};

    // Each slice clocks while a valid sample enters or is held in it. Mute
    // and bypass of an invalid sample are never read, so they may stand.
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_flag_slice
        localparam int LOW  = slice * SLICE_DEPTH;
        localparam int HIGH = (LOW + SLICE_DEPTH > DEPTH) ? DEPTH - 1 : LOW + SLICE_DEPTH - 1;

        logic [HIGH:LOW] valid_stage;
        logic [HIGH:LOW] mute_stage;
        logic [HIGH:LOW] bypass_stage;
        logic            slice_enable;
        logic            slice_clk;

        assign slice_enable = rst | valid_chain[LOW] | (|valid_stage);

        clock_gate u_flag_gate (
            .clk         (clk),
            .enable      (slice_enable),
            .test_enable (scan_en),
            .gated_clk   (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            if (rst) begin
                valid_stage  <= '0;
                mute_stage   <= '1;
                bypass_stage <= '1;
            end else begin
                valid_stage  <= valid_chain[HIGH:LOW];
                mute_stage   <= mute_chain[HIGH:LOW];
                bypass_stage <= bypass_chain[HIGH:LOW];
            end
        end

        assign valid_line[HIGH:LOW]  = valid_stage;
        assign mute_line[HIGH:LOW]   = mute_stage;
        assign bypass_line[HIGH:LOW] = bypass_stage;
    end

    assign delayed_valid      = valid_line[DEPTH-1];
    assign delayed_mute       = mute_line[DEPTH-1];
    assign delayed_dpd_bypass = bypass_line[DEPTH-1];

    // =======================================================================
    // RAM pointers, alternate cycles
    // =======================================================================

    logic data_cycle;

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_write_enable  <= 1'b0;
            delay_read_enable   <= 1'b1;
            delay_write_address <= 6'd0;
            delay_read_address  <= READ_START;
            data_cycle          <= 1'b0;
        end else begin
            delay_write_enable <= ~delay_write_enable;
            delay_read_enable  <= ~delay_read_enable;
            data_cycle         <= delay_read_enable;
            if (delay_write_enable) begin
                delay_write_address <= delay_write_address + 6'd1;
            end
            if (delay_read_enable) begin
                delay_read_address <= delay_read_address + 6'd1;
            end
        end
    end

    // =======================================================================
    // Sample pairs
    // =======================================================================

    // The canceller passes a stored sample only if it entered valid and
    // unmuted, so the pair register loads only such samples.
    logic        previous_enable;
    logic        previous_clk;
    logic [31:0] previous_sample;

    assign previous_enable = sample_valid & ~sample_mute;

    clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (previous_enable),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
        previous_sample <= {sample_q, sample_i};
    end

    // Older sample in the lower half
    assign delay_write_data = {sample_q, sample_i, previous_sample};

    // =======================================================================
    // Read side, stage 58
    // =======================================================================

    // Clocked while a valid, unmuted sample is at stage 56 to 58. Both
    // registers reach only their own sample's result in the canceller, which
    // is zero for any other sample.
    logic [DEPTH:DEPTH-2] delayed_pass;
    logic                 delayed_enable;
    logic                 delayed_clk;
    logic [31:0]          upper_sample;
    logic [31:0]          delayed_next;

    assign delayed_pass   = valid_line[DEPTH-1:DEPTH-3] & ~mute_line[DEPTH-1:DEPTH-3];
    assign delayed_enable = |delayed_pass;

    clock_gate u_delayed_gate (
        .clk         (clk),
        .enable      (delayed_enable),
        .test_enable (scan_en),
        .gated_clk   (delayed_clk)
    );

    always_ff @(posedge delayed_clk) begin
        if (data_cycle) begin
            upper_sample <= delay_read_data[63:32];
        end
    end

    // A word from before a reset is zeroed by its valid flag
    assign delayed_next = data_cycle ? delay_read_data[31:0] : upper_sample;

    always_ff @(posedge delayed_clk) begin
        if (valid_line[DEPTH-2]) begin
            {delayed_q, delayed_i} <= delayed_next;
        end else begin
            {delayed_q, delayed_i} <= 32'd0;
        end
    end

endmodule
