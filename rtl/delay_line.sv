// ---------------------------------------------------------------------------
// delay_line.sv    Main-path delay through the two-port RAM
// ---------------------------------------------------------------------------

module delay_line (
    input  logic        clk,
    input  logic        rst,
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

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_line  <= '0;
            mute_line   <= '1;
            bypass_line <= '1;
        end else begin
            valid_line  <= {valid_line[DEPTH-2:0], sample_valid};
            mute_line   <= {mute_line[DEPTH-2:0], sample_mute};
            bypass_line <= {bypass_line[DEPTH-2:0], sample_dpd_bypass};
        end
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

    logic [31:0] previous_sample;

    always_ff @(posedge clk) begin
        previous_sample <= {sample_q, sample_i};
    end

    // Older sample in the lower half
    assign delay_write_data = {sample_q, sample_i, previous_sample};

    // =======================================================================
    // Read side, stage 58
    // =======================================================================

    logic [31:0] upper_sample;
    logic [31:0] delayed_next;

    always_ff @(posedge clk) begin
        if (data_cycle) begin
            upper_sample <= delay_read_data[63:32];
        end
    end

    // A word from before a reset is zeroed by its valid flag
    assign delayed_next = data_cycle ? delay_read_data[31:0] : upper_sample;

    always_ff @(posedge clk) begin
        if (valid_line[DEPTH-2]) begin
            {delayed_q, delayed_i} <= delayed_next;
        end else begin
            {delayed_q, delayed_i} <= 32'd0;
        end
    end

endmodule
