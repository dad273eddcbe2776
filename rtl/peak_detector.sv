// ---------------------------------------------------------------------------
// peak_detector.sv    Squared magnitude, local maximum and peak phase
// ---------------------------------------------------------------------------

module peak_detector (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        flush,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic        sample_valid,
    input  logic        sample_eligible,
    input  logic [23:0] threshold,
    output logic [23:0] magnitude,
    output logic        above_threshold,
    output logic        candidate,
    output logic [1:0]  candidate_phase,
    output logic        candidate_offset
);

    localparam int LINE_DEPTH = 5;

    // =======================================================================
    // Clock gates
    // =======================================================================

    // Stages 1 to 4 clock while a valid sample enters or is held there, so an
    // idle register holds the zero magnitude that the next valid sample's
    // neighbour test expects. Stages 5 to 11 serve only candidates.
    logic [4:1]            valid_line;
    logic                  above_3;
    logic                  above_4;
    logic                  candidate_5;
    logic                  candidate_6;
    logic [LINE_DEPTH-1:0] candidate_line;
    logic                  magnitude_enable;
    logic                  neighbour_enable;
    logic                  position_enable;
    logic                  magnitude_clk;
    logic                  neighbour_clk;
    logic                  position_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_line <= '0;
        end else begin
            valid_line <= {valid_line[3:1], sample_valid};
        end
    end

    assign magnitude_enable = flush | sample_valid | valid_line[1] | valid_line[2];
    assign neighbour_enable = flush | valid_line[2] | valid_line[3] | valid_line[4];
    assign position_enable  = above_4 | candidate_5 | candidate_6 | (|candidate_line[LINE_DEPTH-2:0]);

    clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (magnitude_enable),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    clock_gate u_neighbour_gate (
        .clk         (clk),
        .enable      (neighbour_enable),
        .test_enable (scan_en),
        .gated_clk   (neighbour_clk)
    );

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (position_enable),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    // =======================================================================
    // Squared magnitude
    // =======================================================================

    logic        [31:0] square_tree_sum;
    logic        [31:0] square_tree_carry;
    logic        [23:0] square_sum_1;
    logic        [23:0] square_carry_1;
    logic               square_low_carry_1;
    logic               eligible_1;
    logic               eligible_2;

    square_sum u_square_sum (
        .value_i (sample_i),
        .value_q (sample_q),
        .sum     (square_tree_sum),
        .carry   (square_tree_carry)
    );

    // Carry-save sum of squares, the eight dropped bits reduced to their carry, stage 1
    always_ff @(posedge magnitude_clk) begin
        square_sum_1       <= square_tree_sum[31:8];
        square_carry_1     <= square_tree_carry[31:8];
        square_low_carry_1 <= (9'(square_tree_sum[7:0]) + 9'(square_tree_carry[7:0])) >> 8;
    end

    // Upper 24 bits of the sum of squares, stage 2
    always_ff @(posedge magnitude_clk) begin
        magnitude <= square_sum_1 + square_carry_1 + 24'(square_low_carry_1);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            eligible_1 <= 1'b0;
            eligible_2 <= 1'b0;
        end else begin
            eligible_1 <= sample_eligible;
            eligible_2 <= eligible_1;
        end
    end

    assign above_threshold = eligible_2 & (magnitude > threshold);

    // =======================================================================
    // Local maximum
    // =======================================================================

    logic [23:0] magnitude_3;
    logic [23:0] magnitude_4;
    logic        rising_3;
    logic        rising_4;

    // Neighbour magnitudes and rise flags
    always_ff @(posedge neighbour_clk) begin
        magnitude_3 <= magnitude;
        magnitude_4 <= magnitude_3;
        rising_3    <= magnitude > magnitude_3;
        rising_4    <= rising_3;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            above_3     <= 1'b0;
            above_4     <= 1'b0;
            candidate_5 <= 1'b0;
        end else begin
            above_3     <= above_threshold;
            above_4     <= above_3;
            candidate_5 <= above_4 & rising_4 & ~rising_3;
        end
    end

    // =======================================================================
    // Parabolic position
    // =======================================================================

    logic signed [24:0] slope_next;
    logic signed [25:0] curvature_next;
    logic signed [24:0] slope_4;
    logic signed [25:0] curvature_4;
    logic        [23:0] slope_size_4;
    logic        [23:0] slope_size_5;
    logic               slope_negative_5;
    logic signed [27:0] curvature_wide_4;
    logic signed [27:0] curvature_5;
    logic signed [27:0] curvature_triple_5;
    logic signed [27:0] slope_scaled_5;
    logic               quarter_low;
    logic               quarter_high;
    logic        [1:0]  phase_6;
    logic               offset_6;

    // Slope and curvature from three neighbours, stage 4
    assign slope_next     = $signed({1'b0, magnitude_4}) - $signed({1'b0, magnitude});
    assign curvature_next = $signed({1'b0, magnitude_3, 1'b0})
                          - $signed({2'b00, magnitude_4})
                          - $signed({2'b00, magnitude});

    always_ff @(posedge neighbour_clk) begin
        slope_4     <= slope_next;
        curvature_4 <= curvature_next;
    end

    // Size of the slope and three times the curvature, stage 5
    assign slope_size_4     = slope_4[24] ? 24'(-slope_4) : slope_4[23:0];
    assign curvature_wide_4 = 28'(curvature_4);

    always_ff @(posedge position_clk) begin
        slope_size_5       <= slope_size_4;
        slope_negative_5   <= slope_4[24];
        curvature_5        <= curvature_wide_4;
        curvature_triple_5 <= curvature_wide_4 + (curvature_wide_4 <<< 1);
    end

    // Quarter-sample rounding, stage 6
    assign slope_scaled_5 = $signed({2'b00, slope_size_5, 2'b00});
    assign quarter_low    = slope_scaled_5 >= curvature_5;
    assign quarter_high   = slope_scaled_5 >= curvature_triple_5;

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_6 <= 1'b0;
        end else begin
            candidate_6 <= candidate_5;
        end
    end

    always_ff @(posedge position_clk) begin
        if (!quarter_low) begin
            phase_6 <= 2'd0;
        end else if (quarter_high) begin
            phase_6 <= 2'd2;
        end else if (slope_negative_5) begin
            phase_6 <= 2'd3;
        end else begin
            phase_6 <= 2'd1;
        end
        offset_6 <= quarter_low & slope_negative_5;
    end

    // =======================================================================
    // Alignment with the coefficient, stage 11
    // =======================================================================

    logic [1:0]            phase_line  [LINE_DEPTH];
    logic                  offset_line [LINE_DEPTH];

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_line <= '0;
        end else begin
            candidate_line <= {candidate_line[LINE_DEPTH-2:0], candidate_6};
        end
    end

    always_ff @(posedge position_clk) begin
        phase_line[0]  <= phase_6;
        offset_line[0] <= offset_6;
        for (int stage = 1; stage < LINE_DEPTH; stage++) begin
            phase_line[stage]  <= phase_line[stage-1];
            offset_line[stage] <= offset_line[stage-1];
        end
    end

    assign candidate        = candidate_line[LINE_DEPTH-1];
    assign candidate_phase  = phase_line[LINE_DEPTH-1];
    assign candidate_offset = offset_line[LINE_DEPTH-1];

endmodule
