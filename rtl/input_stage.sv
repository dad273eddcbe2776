// ---------------------------------------------------------------------------
// input_stage.sv    Sample input register and control flags
// ---------------------------------------------------------------------------

module input_stage (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        ctrl_mute,
    input  logic        ctrl_cfr_enable,
    input  logic        ctrl_dpd_bypass,
    output logic [15:0] sample_i,
    output logic [15:0] sample_q,
    output logic        sample_valid,
    output logic        sample_mute,
    output logic        sample_cfr_enable,
    output logic        sample_dpd_bypass,
    output logic        flush
);

    logic [31:0] pin_data;
    logic        pin_valid;
    logic        pin_reset;
    logic        pin_clk;

    // Pin register, with no logic ahead of it
    // tvalid enables the data bits straight from its pin. The gate sits above
    // the flip-flops in the clock tree, so its enable gets less of the port
    // budget than the data does.
    clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (s_axis_tvalid),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
        pin_data <= s_axis_tdata;
    end

    always_ff @(posedge clk) begin
        pin_valid <= s_axis_tvalid;
        pin_reset <= rst;
    end

    // A sample captured at an edge inside the reset stays invalid, so the
    // reset is registered beside the pins and applied after them
    assign sample_valid = pin_valid & ~pin_reset;

    // Control flags
    always_ff @(posedge clk) begin
        if (rst) begin
            sample_mute       <= 1'b1;
            sample_cfr_enable <= 1'b0;
            sample_dpd_bypass <= 1'b1;
        end else begin
            sample_mute       <= ctrl_mute;
            sample_cfr_enable <= ctrl_cfr_enable;
            sample_dpd_bypass <= ctrl_dpd_bypass;
        end
    end

    // Invalid samples carry zero
    assign sample_i = sample_valid ? pin_data[15:0] : 16'd0;
    assign sample_q = sample_valid ? pin_data[31:16] : 16'd0;

    // Post-reset flush
    // A reset clears the flags but not the data, so the occupancy gates are
    // held open for the latency after it, until every stage has been reloaded.
    localparam logic [6:0] FLUSH_CYCLES = 7'd74;

    logic [6:0] flush_count;
    logic       flushing;

    always_ff @(posedge clk) begin
        if (rst) begin
            flush_count <= FLUSH_CYCLES;
            flushing    <= 1'b1;
        end else if (flushing) begin
            flush_count <= flush_count - 7'd1;
            flushing    <= flush_count != 7'd1;
        end
    end

    assign flush = rst | flushing;

endmodule
