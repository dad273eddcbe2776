// ---------------------------------------------------------------------------
// pulse_canceller.sv    Pulse sum subtracted from the delayed sample
// ---------------------------------------------------------------------------

module pulse_canceller #(
    parameter int NUM_PULSE_GEN = 4
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,
    input  logic                        flush,
    input  logic [15:0]                 delayed_i,
    input  logic [15:0]                 delayed_q,
    input  logic                        delayed_valid,
    input  logic                        delayed_mute,
    input  logic                        delayed_dpd_bypass,
    input  logic [NUM_PULSE_GEN*16-1:0] pulse_i,
    input  logic [NUM_PULSE_GEN*16-1:0] pulse_q,
    output logic [15:0]                 cancelled_i,
    output logic [15:0]                 cancelled_q,
    output logic                        cancelled_valid,
    output logic                        cancelled_mute,
    output logic                        cancelled_dpd_bypass
);

    // Full-width sum of every generator and the difference with one more bit
    localparam int SUM_WIDTH = 17 + $clog2(NUM_PULSE_GEN);

    // =======================================================================
    // Flags
    // =======================================================================

    logic valid_59;
    logic valid_60;
    logic mute_59;
    logic mute_60;
    logic bypass_59;
    logic bypass_60;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_59             <= 1'b0;
            valid_60             <= 1'b0;
            cancelled_valid      <= 1'b0;
            mute_59              <= 1'b1;
            mute_60              <= 1'b1;
            cancelled_mute       <= 1'b1;
            bypass_59            <= 1'b1;
            bypass_60            <= 1'b1;
            cancelled_dpd_bypass <= 1'b1;
        end else begin
            valid_59             <= delayed_valid;
            valid_60             <= valid_59;
            cancelled_valid      <= valid_60;
            mute_59              <= delayed_mute;
            mute_60              <= mute_59;
            cancelled_mute       <= mute_60;
            bypass_59            <= delayed_dpd_bypass;
            bypass_60            <= bypass_59;
            cancelled_dpd_bypass <= bypass_60;
        end
    end

    // =======================================================================
    // Clock gate
    // =======================================================================

    // Clocked while a valid, unmuted sample enters or is held in stages 59
    // to 61, so the output register idles at the zero that any other sample
    // loads. The sums and differences of other samples are never used.
    logic [61:58] pass;
    logic         data_enable;
    logic         data_clk;

    assign pass[58]    = delayed_valid & ~delayed_mute;
    assign pass[59]    = valid_59 & ~mute_59;
    assign pass[60]    = valid_60 & ~mute_60;
    assign pass[61]    = cancelled_valid & ~cancelled_mute;
    assign data_enable = flush | (|pass);

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // =======================================================================
    // Pulse sum, stage 59
    // =======================================================================

    logic signed [SUM_WIDTH-1:0] pulse_total_i;
    logic signed [SUM_WIDTH-1:0] pulse_total_q;
    logic signed [SUM_WIDTH-1:0] pulse_sum_i;
    logic signed [SUM_WIDTH-1:0] pulse_sum_q;
    logic signed [15:0]          sample_59_i;
    logic signed [15:0]          sample_59_q;

    always_comb begin
        pulse_total_i = '0;
        pulse_total_q = '0;
        for (int k = 0; k < NUM_PULSE_GEN; k++) begin
            pulse_total_i = pulse_total_i + SUM_WIDTH'($signed(pulse_i[16*k +: 16]));
            pulse_total_q = pulse_total_q + SUM_WIDTH'($signed(pulse_q[16*k +: 16]));
        end
    end

    always_ff @(posedge data_clk) begin
        pulse_sum_i <= pulse_total_i;
        pulse_sum_q <= pulse_total_q;
        sample_59_i <= delayed_i;
        sample_59_q <= delayed_q;
    end

    // =======================================================================
    // Difference, stage 60
    // =======================================================================

    logic signed [SUM_WIDTH:0] difference_i;
    logic signed [SUM_WIDTH:0] difference_q;

    always_ff @(posedge data_clk) begin
        difference_i <= (SUM_WIDTH+1)'(sample_59_i) - (SUM_WIDTH+1)'(pulse_sum_i);
        difference_q <= (SUM_WIDTH+1)'(sample_59_q) - (SUM_WIDTH+1)'(pulse_sum_q);
    end

    // =======================================================================
    // Saturation and mute, stage 61
    // =======================================================================

    always_ff @(posedge data_clk) begin
        if (!pass[60]) begin
            cancelled_i <= 16'd0;
        end else if (difference_i > (SUM_WIDTH+1)'(32767)) begin
            cancelled_i <= 16'h7FFF;
        end else if (difference_i < -(SUM_WIDTH+1)'(32768)) begin
            cancelled_i <= 16'h8000;
        end else begin
            cancelled_i <= difference_i[15:0];
        end
    end

    always_ff @(posedge data_clk) begin
        if (!pass[60]) begin
            cancelled_q <= 16'd0;
        end else if (difference_q > (SUM_WIDTH+1)'(32767)) begin
            cancelled_q <= 16'h7FFF;
        end else if (difference_q < -(SUM_WIDTH+1)'(32768)) begin
            cancelled_q <= 16'h8000;
        end else begin
            cancelled_q <= difference_q[15:0];
        end
    end

endmodule
