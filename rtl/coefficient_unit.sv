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

    // Every delay stage stores the complement of the one before. The kit's
    // flip-flops have only an inverted output, so a plain copy costs an
    // inverter per bit and a complemented copy costs none.
    always_ff @(posedge front_clk) begin
        sample_1 <= {sample_q, sample_i};
        sample_2 <= ~sample_1;
    end

    always_ff @(posedge value_clk) begin
        sample_line[FIRST_STAGE] <= ~sample_2;
        for (int stage = FIRST_STAGE + 1; stage <= GAIN_STAGE; stage++) begin
            sample_line[stage] <= ~sample_line[stage-1];
        end
    end

    always_ff @(posedge value_clk) begin
        magnitude_line[FIRST_STAGE] <= magnitude;
        for (int stage = FIRST_STAGE + 1; stage <= LAST_STAGE; stage++) begin
            magnitude_line[stage] <= ~magnitude_line[stage-1];
        end
    end

    // Eight complements from stage 3 to stage 11 leave the magnitude true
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
    // Booth rows
    // =======================================================================

    // Radix-4 digit selects of a multiplier given with a zero below its LSB
    function automatic logic [2:0] booth_digit(input logic [2:0] bits);
        logic negative;
        logic one;
        logic two;
        negative = bits[2];
        one      = bits[1] ^ bits[0];
        two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        return {negative, two, one};
    endfunction

    // One row of a 16-bit multiplicand, sign bit inverted so that rows need
    // no sign extension
    function automatic logic [17:0] booth_row(input logic [2:0] digit, input logic signed [15:0] multiplicand);
        logic [17:0] multiple;
        multiple = ({18{digit[0]}} & 18'(multiplicand)) | ({18{digit[1]}} & (18'(multiplicand) << 1));
        multiple = multiple ^ {18{digit[2]}};
        multiple[17] = ~multiple[17];
        return multiple;
    endfunction

    // =======================================================================
    // Interpolated gain, stages 6 to 8
    // =======================================================================

    // Segment start, slope times fraction and the rounding offset in one
    // sum. Bits below the binary point leave only their carry at stage 6.
    // The offset is 128 for a positive product and 127 for a negative one.
    localparam int SLOPE_DIGITS = 5;
    localparam int SLOPE_ROWS   = SLOPE_DIGITS + 3;
    localparam int GAIN_WIDTH   = 26;

    // Inverted sign weights and the offset 127
    function automatic logic [GAIN_WIDTH-1:0] slope_offset();
        logic [GAIN_WIDTH-1:0] offset;
        offset = GAIN_WIDTH'(127);
        for (int digit = 0; digit < SLOPE_DIGITS; digit++) begin
            offset = offset - (GAIN_WIDTH'(1) << (17 + 2 * digit));
        end
        return offset;
    endfunction

    localparam logic [GAIN_WIDTH-1:0] SLOPE_CONSTANT = slope_offset();

    logic        [10:0]                                fraction_bits;
    logic                                              slope_negative;
    logic        [SLOPE_ROWS-1:0][GAIN_WIDTH-1:0]      slope_rows;
    logic        [GAIN_WIDTH-1:0]                      slope_tree_sum;
    logic        [GAIN_WIDTH-1:0]                      slope_tree_carry;
    logic        [17:0]                                gain_sum_6;
    logic        [17:0]                                gain_carry_6;
    logic                                              gain_low_carry_6;
    logic signed [17:0]                                gain_wide_7;
    logic signed [15:0]                                gain_8;

    assign fraction_bits  = {2'b00, fraction_5, 1'b0};
    assign slope_negative = gain_slope_5[15] & (fraction_5 != 8'd0);

    always_comb begin
        logic [2:0] select;
        slope_rows = '0;
        for (int digit = 0; digit < SLOPE_DIGITS; digit++) begin
            select                             = booth_digit(fraction_bits[2*digit +: 3]);
            slope_rows[digit]                  = GAIN_WIDTH'(booth_row(select, gain_slope_5)) << (2 * digit);
            slope_rows[SLOPE_DIGITS][2*digit]  = select[2];
        end
        slope_rows[SLOPE_DIGITS+1]    = GAIN_WIDTH'($signed({base_gain_5, 7'd0, ~slope_negative}));
        slope_rows[SLOPE_DIGITS+2]    = SLOPE_CONSTANT;
    end

    carry_save_tree #(
        .ROWS  (SLOPE_ROWS),
        .WIDTH (GAIN_WIDTH)
    ) u_slope_tree (
        .rows  (slope_rows),
        .sum   (slope_tree_sum),
        .carry (slope_tree_carry)
    );

    always_ff @(posedge value_clk) begin
        gain_sum_6       <= slope_tree_sum[25:8];
        gain_carry_6     <= slope_tree_carry[25:8];
        gain_low_carry_6 <= (9'(slope_tree_sum[7:0]) + 9'(slope_tree_carry[7:0])) >> 8;
    end

    always_ff @(posedge value_clk) begin
        gain_wide_7 <= gain_sum_6 + gain_carry_6 + 18'(gain_low_carry_6);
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

    // Digits of g serve both products. Bits below the binary point leave
    // only their carry at stage 9.
    localparam int GAIN_DIGITS  = 8;
    localparam int PRODUCT_ROWS = GAIN_DIGITS + 3;

    // Inverted sign weights and the offset 16383
    function automatic logic [31:0] product_offset();
        logic [31:0] offset;
        offset = 32'd16383;
        for (int digit = 0; digit < GAIN_DIGITS; digit++) begin
            offset = offset - (32'd1 << (17 + 2 * digit));
        end
        return offset;
    endfunction

    localparam logic [31:0] PRODUCT_CONSTANT = product_offset();

    logic signed [15:0]                                 gain_sample_i;
    logic signed [15:0]                                 gain_sample_q;
    logic        [16:0]                                 gain_bits;
    logic                                               negative_i;
    logic                                               negative_q;
    logic        [PRODUCT_ROWS-1:0][31:0]               product_rows_i;
    logic        [PRODUCT_ROWS-1:0][31:0]               product_rows_q;
    logic        [31:0]                                 product_tree_sum_i;
    logic        [31:0]                                 product_tree_sum_q;
    logic        [31:0]                                 product_tree_carry_i;
    logic        [31:0]                                 product_tree_carry_q;
    logic        [16:0]                                 product_sum_9_i;
    logic        [16:0]                                 product_sum_9_q;
    logic        [16:0]                                 product_carry_9_i;
    logic        [16:0]                                 product_carry_9_q;
    logic                                               product_low_carry_9_i;
    logic                                               product_low_carry_9_q;
    logic signed [16:0]                                 rounded_10_i;
    logic signed [16:0]                                 rounded_10_q;

    // Seven complements from stage 1 to stage 8
    assign gain_sample_i = ~sample_line[GAIN_STAGE][15:0];
    assign gain_sample_q = ~sample_line[GAIN_STAGE][31:16];
    assign gain_bits     = {gain_8, 1'b0};

    // Sign of g x taken from the operands, for the rounding offset
    assign negative_i = (gain_8[15] ^ gain_sample_i[15]) & (gain_8 != 16'sd0) & (gain_sample_i != 16'sd0);
    assign negative_q = (gain_8[15] ^ gain_sample_q[15]) & (gain_8 != 16'sd0) & (gain_sample_q != 16'sd0);

    // Rounding offset 16384 for a positive product and 16383 for a negative one
    always_comb begin
        logic [2:0] select;
        product_rows_i = '0;
        product_rows_q = '0;
        for (int digit = 0; digit < GAIN_DIGITS; digit++) begin
            select                                    = booth_digit(gain_bits[2*digit +: 3]);
            product_rows_i[digit]                     = 32'(booth_row(select, gain_sample_i)) << (2 * digit);
            product_rows_q[digit]                     = 32'(booth_row(select, gain_sample_q)) << (2 * digit);
            product_rows_i[GAIN_DIGITS][2*digit]      = select[2];
            product_rows_q[GAIN_DIGITS][2*digit]      = select[2];
        end
        product_rows_i[GAIN_DIGITS+1]    = PRODUCT_CONSTANT;
        product_rows_q[GAIN_DIGITS+1]    = PRODUCT_CONSTANT;
        product_rows_i[GAIN_DIGITS+2]    = {31'd0, ~negative_i};
        product_rows_q[GAIN_DIGITS+2]    = {31'd0, ~negative_q};
    end

    carry_save_tree #(
        .ROWS  (PRODUCT_ROWS),
        .WIDTH (32)
    ) u_product_tree_i (
        .rows  (product_rows_i),
        .sum   (product_tree_sum_i),
        .carry (product_tree_carry_i)
    );

    carry_save_tree #(
        .ROWS  (PRODUCT_ROWS),
        .WIDTH (32)
    ) u_product_tree_q (
        .rows  (product_rows_q),
        .sum   (product_tree_sum_q),
        .carry (product_tree_carry_q)
    );

    always_ff @(posedge value_clk) begin
        product_sum_9_i       <= product_tree_sum_i[31:15];
        product_sum_9_q       <= product_tree_sum_q[31:15];
        product_carry_9_i     <= product_tree_carry_i[31:15];
        product_carry_9_q     <= product_tree_carry_q[31:15];
        product_low_carry_9_i <= (16'(product_tree_sum_i[14:0]) + 16'(product_tree_carry_i[14:0])) >> 15;
        product_low_carry_9_q <= (16'(product_tree_sum_q[14:0]) + 16'(product_tree_carry_q[14:0])) >> 15;
    end

    always_ff @(posedge value_clk) begin
        rounded_10_i <= product_sum_9_i + product_carry_9_i + 17'(product_low_carry_9_i);
        rounded_10_q <= product_sum_9_q + product_carry_9_q + 17'(product_low_carry_9_q);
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
