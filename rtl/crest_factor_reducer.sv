// ---------------------------------------------------------------------------
// crest_factor_reducer.sv    Peak cancellation data path
// ---------------------------------------------------------------------------

module crest_factor_reducer #(
    parameter int NUM_PULSE_GEN = 4
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,
    input  logic                        flush,
    input  logic [15:0]                 sample_i,
    input  logic [15:0]                 sample_q,
    input  logic                        sample_valid,
    input  logic                        sample_mute,
    input  logic                        sample_cfr_enable,
    input  logic                        sample_dpd_bypass,
    input  logic [23:0]                 threshold,
    output logic [15:0]                 cancelled_i,
    output logic [15:0]                 cancelled_q,
    output logic                        cancelled_valid,
    output logic                        cancelled_mute,
    output logic                        cancelled_dpd_bypass,
    output logic                        peak_dropped,
    output logic                        scale_read_enable,
    output logic [7:0]                  scale_read_address,
    input  logic [31:0]                 scale_read_data,
    output logic [NUM_PULSE_GEN-1:0]    pulse_read_enable,
    output logic [NUM_PULSE_GEN*8-1:0]  pulse_read_address,
    input  logic [NUM_PULSE_GEN*32-1:0] pulse_read_data,
    output logic                        delay_write_enable,
    output logic [5:0]                  delay_write_address,
    output logic [63:0]                 delay_write_data,
    output logic                        delay_read_enable,
    output logic [5:0]                  delay_read_address,
    input  logic [63:0]                 delay_read_data
);

    // =======================================================================
    // Peak detection and coefficient, stages 0 to 11
    // =======================================================================

    logic        sample_eligible;
    logic [23:0] magnitude;
    logic        above_threshold;
    logic        candidate;
    logic [1:0]  candidate_phase;
    logic        candidate_offset;
    logic [23:0] candidate_magnitude;
    logic [15:0] candidate_coefficient_i;
    logic [15:0] candidate_coefficient_q;

    assign sample_eligible = sample_valid & ~sample_mute & sample_cfr_enable;

    peak_detector u_peak_detector (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .flush            (flush),
        .sample_i         (sample_i),
        .sample_q         (sample_q),
        .sample_valid     (sample_valid),
        .sample_eligible  (sample_eligible),
        .threshold        (threshold),
        .magnitude        (magnitude),
        .above_threshold  (above_threshold),
        .candidate        (candidate),
        .candidate_phase  (candidate_phase),
        .candidate_offset (candidate_offset)
    );

    coefficient_unit u_coefficient_unit (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .sample_i           (sample_i),
        .sample_q           (sample_q),
        .sample_eligible    (sample_eligible),
        .magnitude          (magnitude),
        .above_threshold    (above_threshold),
        .scale_read_enable  (scale_read_enable),
        .scale_read_address (scale_read_address),
        .scale_read_data    (scale_read_data),
        .peak_magnitude     (candidate_magnitude),
        .coefficient_i      (candidate_coefficient_i),
        .coefficient_q      (candidate_coefficient_q)
    );

    // =======================================================================
    // Selection and dispatch, release at w + 20
    // =======================================================================

    logic                     release_valid;
    logic [15:0]              release_coefficient_i;
    logic [15:0]              release_coefficient_q;
    logic [1:0]               release_phase;
    logic [3:0]               release_position;
    logic [NUM_PULSE_GEN-1:0] take;

    peak_selector u_peak_selector (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .candidate               (candidate),
        .candidate_magnitude     (candidate_magnitude),
        .candidate_coefficient_i (candidate_coefficient_i),
        .candidate_coefficient_q (candidate_coefficient_q),
        .candidate_phase         (candidate_phase),
        .candidate_offset        (candidate_offset),
        .release_valid           (release_valid),
        .release_coefficient_i   (release_coefficient_i),
        .release_coefficient_q   (release_coefficient_q),
        .release_phase           (release_phase),
        .release_position        (release_position)
    );

    pulse_dispatch #(
        .NUM_PULSE_GEN (NUM_PULSE_GEN)
    ) u_pulse_dispatch (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .release_valid    (release_valid),
        .release_position (release_position),
        .take             (take),
        .peak_dropped     (peak_dropped)
    );

    // =======================================================================
    // Pulse generators, tap t of base b at stage 58 of sample b - 32 + t
    // =======================================================================

    logic [NUM_PULSE_GEN*16-1:0] pulse_i;
    logic [NUM_PULSE_GEN*16-1:0] pulse_q;

    for (genvar k = 0; k < NUM_PULSE_GEN; k++) begin : g_generator
        pulse_generator u_pulse_generator (
            .clk               (clk),
            .rst               (rst),
            .scan_en           (scan_en),
            .take              (take[k]),
            .job_coefficient_i (release_coefficient_i),
            .job_coefficient_q (release_coefficient_q),
            .job_phase         (release_phase),
            .job_position      (release_position),
            .read_enable       (pulse_read_enable[k]),
            .read_address      (pulse_read_address[8*k +: 8]),
            .read_data         (pulse_read_data[32*k +: 32]),
            .pulse_i           (pulse_i[16*k +: 16]),
            .pulse_q           (pulse_q[16*k +: 16])
        );
    end

    // =======================================================================
    // Main path and cancellation, stages 58 to 61
    // =======================================================================

    logic [15:0] delayed_i;
    logic [15:0] delayed_q;
    logic        delayed_valid;
    logic        delayed_mute;
    logic        delayed_dpd_bypass;

    delay_line u_delay_line (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .sample_valid        (sample_valid),
        .sample_mute         (sample_mute),
        .sample_dpd_bypass   (sample_dpd_bypass),
        .delay_write_enable  (delay_write_enable),
        .delay_write_address (delay_write_address),
        .delay_write_data    (delay_write_data),
        .delay_read_enable   (delay_read_enable),
        .delay_read_address  (delay_read_address),
        .delay_read_data     (delay_read_data),
        .delayed_i           (delayed_i),
        .delayed_q           (delayed_q),
        .delayed_valid       (delayed_valid),
        .delayed_mute        (delayed_mute),
        .delayed_dpd_bypass  (delayed_dpd_bypass)
    );

    pulse_canceller #(
        .NUM_PULSE_GEN (NUM_PULSE_GEN)
    ) u_pulse_canceller (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .flush                (flush),
        .delayed_i            (delayed_i),
        .delayed_q            (delayed_q),
        .delayed_valid        (delayed_valid),
        .delayed_mute         (delayed_mute),
        .delayed_dpd_bypass   (delayed_dpd_bypass),
        .pulse_i              (pulse_i),
        .pulse_q              (pulse_q),
        .cancelled_i          (cancelled_i),
        .cancelled_q          (cancelled_q),
        .cancelled_valid      (cancelled_valid),
        .cancelled_mute       (cancelled_mute),
        .cancelled_dpd_bypass (cancelled_dpd_bypass)
    );

endmodule
