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

    logic signed [15:0] coefficient_i;
    logic signed [15:0] coefficient_q;
    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [21:0] high_ii;
    logic signed [21:0] high_qq;
    logic signed [21:0] high_iq;
    logic signed [21:0] high_qi;
    logic signed [21:0] low_ii;
    logic signed [21:0] low_qq;
    logic signed [21:0] low_iq;
    logic signed [21:0] low_qi;
    logic signed [28:0] sum_i;
    logic signed [28:0] sum_q;
    logic signed [28:0] sum_rounding_i;
    logic signed [28:0] sum_rounding_q;
    logic signed [17:0] rounded_i;
    logic signed [17:0] rounded_q;
    logic        [15:0] pulse_register_i;
    logic        [15:0] pulse_register_q;

    // Coefficient of the job whose first tap is arriving
    always_ff @(posedge coefficient_clk) begin
        coefficient_i <= held_coefficient_i;
        coefficient_q <= held_coefficient_q;
    end

    // Read data is taken only in the cycle after a read
    always_ff @(posedge pipeline_clk) begin
        tap_i <= data_valid ? read_data[11:0] : 12'd0;
        tap_q <= data_valid ? read_data[27:16] : 12'd0;
    end

    // Partial products by the upper and lower six bits of each tap
    always_ff @(posedge pipeline_clk) begin
        high_ii <= coefficient_i * $signed(tap_i[11:6]);
        high_qq <= coefficient_q * $signed(tap_q[11:6]);
        high_iq <= coefficient_i * $signed(tap_q[11:6]);
        high_qi <= coefficient_q * $signed(tap_i[11:6]);
        low_ii  <= coefficient_i * $signed({1'b0, tap_i[5:0]});
        low_qq  <= coefficient_q * $signed({1'b0, tap_q[5:0]});
        low_iq  <= coefficient_i * $signed({1'b0, tap_q[5:0]});
        low_qi  <= coefficient_q * $signed({1'b0, tap_i[5:0]});
    end

    // ci hi - cq hq and ci hq + cq hi at full width
    always_ff @(posedge pipeline_clk) begin
        sum_i <= ((29'(high_ii) - 29'(high_qq)) <<< 6) + 29'(low_ii) - 29'(low_qq);
        sum_q <= ((29'(high_iq) + 29'(high_qi)) <<< 6) + 29'(low_iq) + 29'(low_qi);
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
