// ---------------------------------------------------------------------------
// input_stage.sv    Sample input register and control flags
// ---------------------------------------------------------------------------

module input_stage (
    input  logic        clk,
    input  logic        rst,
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
    output logic        sample_dpd_bypass
);

    logic [31:0] pin_data;
    logic        pin_valid;
    logic        pin_reset;

    // Pin register, with no logic ahead of it
    always_ff @(posedge clk) begin
        pin_data  <= s_axis_tdata;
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

endmodule
