// ---------------------------------------------------------------------------
// coefficient_unit.sv    Interpolated scale lookup and peak coefficient
// ---------------------------------------------------------------------------

module coefficient_unit (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic        sample_eligible,
    input  logic [23:0] magnitude,
    input  logic        above_threshold,
    output logic        scale_read_enable,
    output logic [7:0]  scale_read_address,
    input  logic [31:0] scale_read_data,
    output logic [23:0] peak_magnitude,
    output logic [15:0] coefficient_i,
    output logic [15:0] coefficient_q
);

    // Stages 3 to 11 hold samples above the threshold, and g meets x at stage 8
    localparam int FIRST_STAGE = 3;
    localparam int GAIN_STAGE  = 8;
    localparam int LAST_STAGE  = 11;

    // =======================================================================
    // Control flags
    // =======================================================================

    logic                            eligible_1;
    logic [LAST_STAGE-1:FIRST_STAGE] above_line;

    always_ff @(posedge clk) begin
        if (rst) begin
            eligible_1 <= 1'b0;
            above_line <= '0;
        end else begin
            eligible_1 <= sample_eligible;
            above_line <= {above_line[LAST_STAGE-2:FIRST_STAGE], above_threshold};
        end
    end

    assign scale_read_enable = above_line[3];

    // =======================================================================
    // Clock gates
    // =======================================================================

    logic front_enable;
    logic value_enable;
    logic front_clk;
    logic value_clk;
    logic lookup_clk;

    assign front_enable = sample_eligible | eligible_1;
    assign value_enable = above_threshold | (|above_line);

    clock_gate u_front_gate (
        .clk         (clk),
        .enable      (front_enable),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
    );

    clock_gate u_value_gate (
        .clk         (clk),
        .enable      (value_enable),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    // Loads only in the cycle after a scale read
    clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (above_line[4]),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    // =======================================================================
    // Sample and magnitude alignment
    // =======================================================================

    logic [31:0] sample_1;
    logic [31:0] sample_2;
    logic [31:0] sample_line [FIRST_STAGE:GAIN_STAGE];
    logic [23:0] magnitude_line [FIRST_STAGE:LAST_STAGE];

    always_ff @(posedge front_clk) begin
        sample_1 <= {sample_q, sample_i};
        sample_2 <= sample_1;
    end

    always_ff @(posedge value_clk) begin
        sample_line[FIRST_STAGE] <= sample_2;
        for (int stage = FIRST_STAGE + 1; stage <= GAIN_STAGE; stage++) begin
            sample_line[stage] <= sample_line[stage-1];
        end
    end

    always_ff @(posedge value_clk) begin
        magnitude_line[FIRST_STAGE] <= magnitude;
        for (int stage = FIRST_STAGE + 1; stage <= LAST_STAGE; stage++) begin
            magnitude_line[stage] <= magnitude_line[stage-1];
        end
    end

    assign peak_magnitude = magnitude_line[LAST_STAGE];

    // =======================================================================
    // Scale table read
    // =======================================================================

    logic [7:0]  fraction_3;
    logic [7:0]  fraction_4;
    logic [7:0]  fraction_5;
    logic [15:0] base_gain_5;
    logic [15:0] gain_slope_5;

    // Index and fraction, full scale clamped to the last entry, stage 3
    always_ff @(posedge value_clk) begin
        scale_read_address <= magnitude[23] ? 8'd255 : magnitude[22:15];
        fraction_3         <= magnitude[23] ? 8'd255 : magnitude[14:7];
        fraction_4         <= fraction_3;
        fraction_5         <= fraction_4;
    end

    // Table word, stage 5
    always_ff @(posedge lookup_clk) begin
        base_gain_5  <= scale_read_data[15:0];
        gain_slope_5 <= scale_read_data[31:16];
    end

    // =======================================================================
    // Interpolated gain, stages 6 to 8
    // =======================================================================

    logic signed [23:0] slope_product_6;
    logic signed [15:0] base_gain_6;
    logic signed [25:0] gain_rounding;
    logic signed [17:0] gain_wide_7;
    logic signed [15:0] gain_8;

    always_ff @(posedge value_clk) begin
        slope_product_6 <= $signed(gain_slope_5) * $signed({1'b0, fraction_5});
        base_gain_6     <= base_gain_5;
    end

    // Segment start and rounding offset folded into one sum before the shift
    assign gain_rounding = slope_product_6[23] ? 26'sd127 : 26'sd128;

    always_ff @(posedge value_clk) begin
        gain_wide_7 <= 18'((26'($signed({base_gain_6, 8'd0})) + 26'(slope_product_6) + gain_rounding) >>> 8);
    end

    always_ff @(posedge value_clk) begin
        if (gain_wide_7 > 18'sd32767) begin
            gain_8 <= 16'sh7FFF;
        end else if (gain_wide_7 < -18'sd32768) begin
            gain_8 <= 16'sh8000;
        end else begin
            gain_8 <= gain_wide_7[15:0];
        end
    end

    // =======================================================================
    // Coefficient c = g x, stages 9 to 11
    // =======================================================================

    logic signed [15:0] gain_sample_i;
    logic signed [15:0] gain_sample_q;
    logic signed [23:0] partial_low_i;
    logic signed [23:0] partial_low_q;
    logic signed [23:0] partial_high_i;
    logic signed [23:0] partial_high_q;
    logic               negative_i;
    logic               negative_q;
    logic signed [31:0] product_rounding_i;
    logic signed [31:0] product_rounding_q;
    logic signed [16:0] rounded_10_i;
    logic signed [16:0] rounded_10_q;

    assign gain_sample_i = sample_line[GAIN_STAGE][15:0];
    assign gain_sample_q = sample_line[GAIN_STAGE][31:16];

    // Partial products by byte of x, with the sign of g x taken from the operands
    always_ff @(posedge value_clk) begin
        partial_low_i  <= gain_8 * $signed({1'b0, gain_sample_i[7:0]});
        partial_low_q  <= gain_8 * $signed({1'b0, gain_sample_q[7:0]});
        partial_high_i <= gain_8 * $signed(gain_sample_i[15:8]);
        partial_high_q <= gain_8 * $signed(gain_sample_q[15:8]);
        negative_i     <= (gain_8[15] ^ gain_sample_i[15]) & (gain_8 != 16'sd0) & (gain_sample_i != 16'sd0);
        negative_q     <= (gain_8[15] ^ gain_sample_q[15]) & (gain_8 != 16'sd0) & (gain_sample_q != 16'sd0);
    end

    // Round to nearest, ties away from zero
    assign product_rounding_i = negative_i ? 32'sd16383 : 32'sd16384;
    assign product_rounding_q = negative_q ? 32'sd16383 : 32'sd16384;

    always_ff @(posedge value_clk) begin
        rounded_10_i <= 17'(((32'(partial_high_i) <<< 8) + 32'(partial_low_i) + product_rounding_i) >>> 15);
        rounded_10_q <= 17'(((32'(partial_high_q) <<< 8) + 32'(partial_low_q) + product_rounding_q) >>> 15);
    end

    // Only full-scale negative g and x can overflow, so only the upper clip is built
    always_ff @(posedge value_clk) begin
        if (rounded_10_i > 17'sd32767) begin
            coefficient_i <= 16'h7FFF;
        end else begin
            coefficient_i <= rounded_10_i[15:0];
        end
    end

    always_ff @(posedge value_clk) begin
        if (rounded_10_q > 17'sd32767) begin
            coefficient_q <= 16'h7FFF;
        end else begin
            coefficient_q <= rounded_10_q[15:0];
        end
    end

endmodule
