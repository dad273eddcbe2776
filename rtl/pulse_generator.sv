// ---------------------------------------------------------------------------
// pulse_generator.sv    Scaled 64-tap cancellation pulse
// ---------------------------------------------------------------------------

module pulse_generator (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        take,
    input  logic [15:0] job_coefficient_i,
    input  logic [15:0] job_coefficient_q,
    input  logic [1:0]  job_phase,
    input  logic [3:0]  job_position,
    output logic        read_enable,
    output logic [7:0]  read_address,
    input  logic [31:0] read_data,
    output logic [15:0] pulse_i,
    output logic [15:0] pulse_q
);

    // =======================================================================
    // Pipeline flags
    // =======================================================================

    logic data_valid;
    logic first_data;
    logic tap_valid;
    logic product_valid;
    logic sum_valid;
    logic pulse_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            data_valid    <= 1'b0;
            first_data    <= 1'b0;
            tap_valid     <= 1'b0;
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
            pulse_valid   <= 1'b0;
        end else begin
            data_valid    <= read_enable;
            first_data    <= read_enable & (read_address[5:0] == 6'd0);
            tap_valid     <= data_valid;
            product_valid <= tap_valid;
            sum_valid     <= product_valid;
            pulse_valid   <= sum_valid;
        end
    end

    // =======================================================================
    // Clock gates
    // =======================================================================

    logic pipeline_enable;
    logic job_clk;
    logic coefficient_clk;
    logic pipeline_clk;

    assign pipeline_enable = data_valid | tap_valid | product_valid | sum_valid;

    clock_gate u_job_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    clock_gate u_coefficient_gate (
        .clk         (clk),
        .enable      (first_data),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
    );

    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (pipeline_enable),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // =======================================================================
    // Job and tap sequence
    // =======================================================================

    logic [15:0] held_coefficient_i;
    logic [15:0] held_coefficient_q;
    logic [1:0]  held_phase;
    logic        waiting;
    logic [3:0]  wait_count;
    logic        start;
    logic [1:0]  start_phase;
    logic        last_tap;

    // Pending job, held until its first tap is due
    always_ff @(posedge job_clk) begin
        held_coefficient_i <= job_coefficient_i;
        held_coefficient_q <= job_coefficient_q;
        held_phase         <= job_phase;
    end

    // The first tap is read as many cycles after the take as the base lies
    // into the window, so that it meets sample b - 32
    assign start       = (take & (job_position == 4'd0)) | (waiting & (wait_count == 4'd0));
    assign start_phase = waiting ? held_phase : job_phase;
    assign last_tap    = read_address[5:0] == 6'd63;

    always_ff @(posedge clk) begin
        if (rst) begin
            waiting    <= 1'b0;
            wait_count <= 4'd0;
        end else if (take) begin
            waiting    <= job_position != 4'd0;
            wait_count <= job_position - 4'd1;
        end else if (waiting) begin
            waiting    <= wait_count != 4'd0;
            wait_count <= wait_count - 4'd1;
        end
    end

    // Pulse table address {phase, tap}
    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable  <= 1'b0;
            read_address <= 8'd0;
        end else if (start) begin
            read_enable  <= 1'b1;
            read_address <= {start_phase, 6'd0};
        end else if (read_enable) begin
            read_enable       <= ~last_tap;
            read_address[5:0] <= read_address[5:0] + 6'd1;
        end
    end

    // =======================================================================
    // Complex product, rounding and saturation
    // =======================================================================

    // Radix-4 Booth digits of the coefficient, tap or twice the tap per row
    localparam int DIGITS    = 8;
    localparam int ROW_WIDTH = 14;
    localparam int SUM_WIDTH = 29;
    localparam int ROWS      = 2 * DIGITS + 3;

    typedef logic [SUM_WIDTH-1:0] row_t;

    // One row, sign bit inverted so that rows need no sign extension
    function automatic row_t booth_row(input logic negative, input logic one, input logic two,
                                       input logic signed [11:0] tap, input int shift);
        logic [ROW_WIDTH-1:0] multiple;
        multiple = ({ROW_WIDTH{one}} & ROW_WIDTH'(tap)) | ({ROW_WIDTH{two}} & (ROW_WIDTH'(tap) << 1));
        multiple = multiple ^ {ROW_WIDTH{negative}};
        multiple[ROW_WIDTH-1] = ~multiple[ROW_WIDTH-1];
        return row_t'(multiple) << shift;
    endfunction

    // Sum of the sign weights that the inverted sign bits leave out, two rows per digit
    function automatic row_t sign_constant();
        row_t constant;
        constant = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            constant = constant - (row_t'(2) << (ROW_WIDTH - 1 + 2 * digit));
        end
        return constant;
    endfunction

    localparam row_t SIGN_CONSTANT = sign_constant();

    logic        [16:0]          coefficient_bits_i;
    logic        [16:0]          coefficient_bits_q;
    logic        [DIGITS-1:0]    negative_i;
    logic        [DIGITS-1:0]    negative_q;
    logic        [DIGITS-1:0]    one_i;
    logic        [DIGITS-1:0]    one_q;
    logic        [DIGITS-1:0]    two_i;
    logic        [DIGITS-1:0]    two_q;
    logic signed [11:0]          tap_i;
    logic signed [11:0]          tap_q;
    logic        [ROWS-1:0][SUM_WIDTH-1:0] rows_i;
    logic        [ROWS-1:0][SUM_WIDTH-1:0] rows_q;
    row_t                        tree_sum_i;
    row_t                        tree_sum_q;
    row_t                        tree_carry_i;
    row_t                        tree_carry_q;
    row_t                        pair_sum_i;
    row_t                        pair_sum_q;
    row_t                        pair_carry_i;
    row_t                        pair_carry_q;
    logic signed [28:0]          sum_i;
    logic signed [28:0]          sum_q;
    logic signed [28:0]          sum_rounding_i;
    logic signed [28:0]          sum_rounding_q;
    logic signed [17:0]          rounded_i;
    logic signed [17:0]          rounded_q;
    logic        [15:0]          pulse_register_i;
    logic        [15:0]          pulse_register_q;

    // Booth digits of the job's coefficient, recoded once as its first tap arrives
    assign coefficient_bits_i = {held_coefficient_i, 1'b0};
    assign coefficient_bits_q = {held_coefficient_q, 1'b0};

    always_ff @(posedge coefficient_clk) begin
        for (int digit = 0; digit < DIGITS; digit++) begin
            negative_i[digit] <= coefficient_bits_i[2*digit+2];
            negative_q[digit] <= coefficient_bits_q[2*digit+2];
            one_i[digit]      <= coefficient_bits_i[2*digit+1] ^ coefficient_bits_i[2*digit];
            one_q[digit]      <= coefficient_bits_q[2*digit+1] ^ coefficient_bits_q[2*digit];
            two_i[digit]      <= (coefficient_bits_i[2*digit+2] & ~coefficient_bits_i[2*digit+1] & ~coefficient_bits_i[2*digit])
                               | (~coefficient_bits_i[2*digit+2] & coefficient_bits_i[2*digit+1] & coefficient_bits_i[2*digit]);
            two_q[digit]      <= (coefficient_bits_q[2*digit+2] & ~coefficient_bits_q[2*digit+1] & ~coefficient_bits_q[2*digit])
                               | (~coefficient_bits_q[2*digit+2] & coefficient_bits_q[2*digit+1] & coefficient_bits_q[2*digit]);
        end
    end

    // Read data is taken only in the cycle after a read
    always_ff @(posedge pipeline_clk) begin
        tap_i <= data_valid ? read_data[11:0] : 12'd0;
        tap_q <= data_valid ? read_data[27:16] : 12'd0;
    end

    // Rows of ci ti - cq tq and ci tq + cq ti. A negated digit adds its one
    // in a sparse row of its own.
    always_comb begin
        rows_i = '0;
        rows_q = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            rows_i[2*digit]                      = booth_row(negative_i[digit], one_i[digit], two_i[digit], tap_i, 2 * digit);
            rows_i[2*digit+1]                    = booth_row(~negative_q[digit], one_q[digit], two_q[digit], tap_q, 2 * digit);
            rows_i[2*DIGITS][2*digit]            = negative_i[digit];
            rows_i[2*DIGITS+1][2*digit]          = ~negative_q[digit];
            rows_q[2*digit]                      = booth_row(negative_i[digit], one_i[digit], two_i[digit], tap_q, 2 * digit);
            rows_q[2*digit+1]                    = booth_row(negative_q[digit], one_q[digit], two_q[digit], tap_i, 2 * digit);
            rows_q[2*DIGITS][2*digit]            = negative_i[digit];
            rows_q[2*DIGITS+1][2*digit]          = negative_q[digit];
        end
        rows_i[2*DIGITS+2] = SIGN_CONSTANT;
        rows_q[2*DIGITS+2] = SIGN_CONSTANT;
    end

    carry_save_tree #(
        .ROWS  (ROWS),
        .WIDTH (SUM_WIDTH)
    ) u_tree_i (
        .rows  (rows_i),
        .sum   (tree_sum_i),
        .carry (tree_carry_i)
    );

    carry_save_tree #(
        .ROWS  (ROWS),
        .WIDTH (SUM_WIDTH)
    ) u_tree_q (
        .rows  (rows_q),
        .sum   (tree_sum_q),
        .carry (tree_carry_q)
    );

    // Carry-save pairs
    always_ff @(posedge pipeline_clk) begin
        pair_sum_i   <= tree_sum_i;
        pair_sum_q   <= tree_sum_q;
        pair_carry_i <= tree_carry_i;
        pair_carry_q <= tree_carry_q;
    end

    // Final adders
    always_ff @(posedge pipeline_clk) begin
        sum_i <= pair_sum_i + pair_carry_i;
        sum_q <= pair_sum_q + pair_carry_q;
    end

    // Round to nearest, ties away from zero
    assign sum_rounding_i = sum_i[28] ? 29'sd1023 : 29'sd1024;
    assign sum_rounding_q = sum_q[28] ? 29'sd1023 : 29'sd1024;
    assign rounded_i      = 18'((sum_i + sum_rounding_i) >>> 11);
    assign rounded_q      = 18'((sum_q + sum_rounding_q) >>> 11);

    always_ff @(posedge pipeline_clk) begin
        if (rounded_i > 18'sd32767) begin
            pulse_register_i <= 16'h7FFF;
        end else if (rounded_i < -18'sd32768) begin
            pulse_register_i <= 16'h8000;
        end else begin
            pulse_register_i <= rounded_i[15:0];
        end
    end

    always_ff @(posedge pipeline_clk) begin
        if (rounded_q > 18'sd32767) begin
            pulse_register_q <= 16'h7FFF;
        end else if (rounded_q < -18'sd32768) begin
            pulse_register_q <= 16'h8000;
        end else begin
            pulse_register_q <= rounded_q[15:0];
        end
    end

    // Zero whenever no tap is in flight
    assign pulse_i = pulse_valid ? pulse_register_i : 16'd0;
    assign pulse_q = pulse_valid ? pulse_register_q : 16'd0;

endmodule
