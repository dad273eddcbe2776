// ---------------------------------------------------------------------------
// pulse_dispatch.sv    Released peak to the first free pulse generator
// ---------------------------------------------------------------------------

module pulse_dispatch #(
    parameter int NUM_PULSE_GEN = 4
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,
    input  logic                     release_valid,
    input  logic [3:0]               release_position,
    output logic [NUM_PULSE_GEN-1:0] take,
    output logic                     peak_dropped
);

    // A released peak has base b = r - 20 + p, r being the release cycle and
    // p its window position. clearance counts down from 64 + p - 1 after a
    // take and saturates at 0, so generator k is free for a peak at position p
    // exactly when clearance <= p, which is b - b_last >= 64.
    localparam logic [6:0] PULSE_SPAN = 7'd63;

    logic [6:0]               clearance [NUM_PULSE_GEN];
    logic [NUM_PULSE_GEN-1:0] free;
    logic [NUM_PULSE_GEN:0]   lower_free;

    // Lowest-numbered free generator first
    assign lower_free[0] = 1'b0;

    for (genvar k = 0; k < NUM_PULSE_GEN; k++) begin : g_select
        assign free[k]         = clearance[k] <= {3'd0, release_position};
        assign take[k]         = release_valid & free[k] & ~lower_free[k];
        assign lower_free[k+1] = lower_free[k] | free[k];
    end

    // Clearance counters, clocked only while one counts or a peak arrives
    logic counting;
    logic counter_enable;
    logic counter_clk;

    always_comb begin
        counting = 1'b0;
        for (int k = 0; k < NUM_PULSE_GEN; k++) begin
            counting = counting | (clearance[k] != 7'd0);
        end
    end

    assign counter_enable = rst | release_valid | counting;

    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (counter_enable),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
        for (int k = 0; k < NUM_PULSE_GEN; k++) begin
            if (rst) begin
                clearance[k] <= 7'd0;
            end else if (take[k]) begin
                clearance[k] <= PULSE_SPAN + {3'd0, release_position};
            end else if (clearance[k] != 7'd0) begin
                clearance[k] <= clearance[k] - 7'd1;
            end
        end
    end

    // Uncancelled peak
    always_ff @(posedge clk) begin
        if (rst) begin
            peak_dropped <= 1'b0;
        end else begin
            peak_dropped <= release_valid & ~lower_free[NUM_PULSE_GEN];
        end
    end

endmodule
