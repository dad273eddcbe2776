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

    // Stages 3 to 10 of a sample above the threshold
    localparam int FIRST_STAGE = 3;
    localparam int LAST_STAGE  = 10;
    localparam int TAIL_DEPTH  = 3;

    // =======================================================================
    // Control flags
    // =======================================================================

    logic                            eligible_1;
    logic [LAST_STAGE:FIRST_STAGE]   above_line;

    always_ff @(posedge clk) begin
        if (rst) begin
            eligible_1 <= 1'b0;
            above_line <= '0;
        end else begin
            eligible_1 <= sample_eligible;
            above_line <= {above_line[LAST_STAGE-1:FIRST_STAGE], above_threshold};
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
    logic [31:0] sample_3;
    logic [31:0] sample_4;
    logic [31:0] sample_5;
    logic [31:0] sample_6;
    logic [23:0] magnitude_line [FIRST_STAGE:LAST_STAGE+1];

    always_ff @(posedge front_clk) begin
        sample_1 <= {sample_q, sample_i};
        sample_2 <= sample_1;
    end

    always_ff @(posedge value_clk) begin
        sample_3 <= sample_2;
        sample_4 <= sample_3;
        sample_5 <= sample_4;
        sample_6 <= sample_5;
    end

    always_ff @(posedge value_clk) begin
        magnitude_line[FIRST_STAGE] <= magnitude;
        for (int stage = FIRST_STAGE + 1; stage <= LAST_STAGE + 1; stage++) begin
            magnitude_line[stage] <= magnitude_line[stage-1];
        end
    end

    assign peak_magnitude = magnitude_line[LAST_STAGE+1];

    // =======================================================================
    // Scale table read
    // =======================================================================

    logic [7:0] fraction_3;
    logic [7:0] fraction_4;
    logic [7:0] fraction_5;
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
    // Interpolated gain, stage 6
    // =======================================================================

    logic signed [24:0] slope_product;
    logic               slope_negative;
    logic signed [17:0] gain_wide;
    logic signed [15:0] gain_6;

    // Rounding offset and segment start folded into one sum before the shift
    assign slope_product  = $signed(gain_slope_5) * $signed({1'b0, fraction_5});
    assign slope_negative = gain_slope_5[15] & (fraction_5 != 8'd0);
    assign gain_wide      = 18'((26'($signed({base_gain_5, 8'd0})) + slope_product + (slope_negative ? 26'sd127 : 26'sd128)) >>> 8);

    always_ff @(posedge value_clk) begin
        if (gain_wide > 18'sd32767) begin
            gain_6 <= 16'sh7FFF;
        end else if (gain_wide < -18'sd32768) begin
            gain_6 <= 16'sh8000;
        end else begin
            gain_6 <= gain_wide[15:0];
        end
    end

    // =======================================================================
    // Coefficient c = g x, stages 7 and 8
    // =======================================================================

    logic signed [31:0] product_7_i;
    logic signed [31:0] product_7_q;
    logic signed [16:0] rounded_i;
    logic signed [16:0] rounded_q;
    logic signed [15:0] coefficient_8_i;
    logic signed [15:0] coefficient_8_q;

    always_ff @(posedge value_clk) begin
        product_7_i <= gain_6 * $signed(sample_6[15:0]);
        product_7_q <= gain_6 * $signed(sample_6[31:16]);
    end

    // Round to nearest, ties away from zero
    assign rounded_i = 17'((product_7_i + (product_7_i[31] ? 32'sd16383 : 32'sd16384)) >>> 15);
    assign rounded_q = 17'((product_7_q + (product_7_q[31] ? 32'sd16383 : 32'sd16384)) >>> 15);

    // Only full-scale negative g and x can overflow, so only the upper clip is built
    always_ff @(posedge value_clk) begin
        if (rounded_i > 17'sd32767) begin
            coefficient_8_i <= 16'sh7FFF;
        end else begin
            coefficient_8_i <= rounded_i[15:0];
        end
    end

    always_ff @(posedge value_clk) begin
        if (rounded_q > 17'sd32767) begin
            coefficient_8_q <= 16'sh7FFF;
        end else begin
            coefficient_8_q <= rounded_q[15:0];
        end
    end

    // =======================================================================
    // Alignment with the candidate, stage 11
    // =======================================================================

    logic [31:0] coefficient_line [TAIL_DEPTH];

    always_ff @(posedge value_clk) begin
        coefficient_line[0] <= {coefficient_8_q, coefficient_8_i};
        for (int stage = 1; stage < TAIL_DEPTH; stage++) begin
            coefficient_line[stage] <= coefficient_line[stage-1];
        end
    end

    assign coefficient_i = coefficient_line[TAIL_DEPTH-1][15:0];
    assign coefficient_q = coefficient_line[TAIL_DEPTH-1][31:16];

endmodule
