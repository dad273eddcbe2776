// ---------------------------------------------------------------------------
// peak_selector.sv    Hold-and-compare peak selector
// ---------------------------------------------------------------------------

module peak_selector (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        candidate,
    input  logic [23:0] candidate_magnitude,
    input  logic [15:0] candidate_coefficient_i,
    input  logic [15:0] candidate_coefficient_q,
    input  logic [1:0]  candidate_phase,
    input  logic        candidate_offset,
    output logic        release_valid,
    output logic [15:0] release_coefficient_i,
    output logic [15:0] release_coefficient_q,
    output logic [1:0]  release_phase,
    output logic [3:0]  release_position
);

    localparam logic [3:0] LAST_AGE = 4'd7;

    // =======================================================================
    // Window state
    // =======================================================================

    // vacant is set when no peak is held or the held peak leaves this cycle,
    // so the compare result is the only late input of the hold decision
    logic       vacant;
    logic       releasing;
    logic [3:0] age;
    logic       open_window;

    assign open_window = candidate & vacant;

    always_ff @(posedge clk) begin
        if (rst) begin
            vacant    <= 1'b1;
            releasing <= 1'b0;
            age       <= 4'd0;
        end else begin
            vacant    <= (vacant & ~candidate) | (~vacant & (age == LAST_AGE));
            releasing <= ~vacant & (age == LAST_AGE);
            if (open_window) begin
                age <= 4'd1;
            end else if (!vacant) begin
                age <= age + 4'd1;
            end
        end
    end

    // =======================================================================
    // Clock gate
    // =======================================================================

    // The held peak changes only with a candidate, and the release register
    // is read only with release_valid. The enable is taken from the
    // registered flags, never from the compare.
    logic peak_enable;
    logic peak_clk;

    assign peak_enable = candidate | releasing;

    clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (peak_enable),
        .test_enable (scan_en),
        .gated_clk   (peak_clk)
    );

    // =======================================================================
    // Held peak
    // =======================================================================

    logic [23:0] held_magnitude;
    logic [15:0] held_coefficient_i;
    logic [15:0] held_coefficient_q;
    logic [1:0]  held_phase;
    logic [3:0]  held_position;
    logic [3:0]  candidate_position;
    logic        greater;
    logic        load;

    // Base position in the window, ahead of the compare
    assign candidate_position = vacant ? {3'd0, candidate_offset} : age + {3'd0, candidate_offset};

    // One-cycle loop: a tie keeps the held peak
    assign greater = candidate_magnitude > held_magnitude;
    assign load    = candidate & (vacant | greater);

    always_ff @(posedge peak_clk) begin
        if (load) begin
            held_magnitude     <= candidate_magnitude;
            held_coefficient_i <= candidate_coefficient_i;
            held_coefficient_q <= candidate_coefficient_q;
            held_phase         <= candidate_phase;
            held_position      <= candidate_position;
        end
    end

    // =======================================================================
    // Release register
    // =======================================================================

    always_ff @(posedge clk) begin
        if (rst) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= releasing;
        end
    end

    always_ff @(posedge peak_clk) begin
        release_coefficient_i <= held_coefficient_i;
        release_coefficient_q <= held_coefficient_q;
        release_phase         <= held_phase;
        release_position      <= held_position;
    end

endmodule
