// ---------------------------------------------------------------------------
// predistorter.sv    Three-tap memory polynomial predistorter
// ---------------------------------------------------------------------------

module predistorter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [15:0] cancelled_i,
  input  logic [15:0] cancelled_q,
  input  logic        cancelled_valid,
  input  logic        cancelled_mute,
  input  logic        cancelled_dpd_bypass,
  output logic [2:0]  gain_read_enable,
  output logic [23:0] gain_read_address,
  input  logic [95:0] gain_read_data,
  output logic [15:0] result_i,
  output logic [15:0] result_q,
  output logic        result_valid,
  output logic        result_mute
);

  localparam int          NUM_TAPS  = 3;
  localparam logic [31:0] UNIT_GAIN = 32'h0000_4000;

  // Round to nearest, ties away from zero, then saturate
  function automatic logic [15:0] round_saturate(input logic signed [33:0] value);
    logic signed [33:0] offset;
    logic signed [19:0] rounded;
    offset = value[33] ? 34'sd8191 : 34'sd8192;
    rounded = 20'((value + offset) >>> 14);
    if (rounded > 20'sd32767)
      return 16'h7fff;
    if (rounded < -20'sd32768)
      return 16'h8000;
    return rounded[15:0];
  endfunction

  // Flags and the delayed sample are indexed by the stage that holds them.
  logic [73:62]              valid;
  logic [73:62]              mute;
  logic [68:62]              bypass;
  logic [68:62][31:0]        delayed_sample;
  logic [7:0]                index;
  logic signed [15:0]        sample_i;
  logic signed [16:0]        sample_sum;
  logic signed [16:0]        sample_difference;
  logic [NUM_TAPS-1:0][32:0] tap_i;
  logic [NUM_TAPS-1:0][32:0] tap_q;
  logic signed [32:0]        tail_i;
  logic signed [32:0]        tail_q;
  logic signed [33:0]        partial_i;
  logic signed [33:0]        partial_q;
  logic signed [33:0]        sum_i;
  logic signed [33:0]        sum_q;

  // Clock gates
  // A sample that is not valid and unmuted arrives as zero, so each bank
  // clocks only while a passed sample enters or is held in its stages, and
  // idles holding the products of zero. A stale gain word meets only a zero
  // sample. The flags clock while any valid sample is in flight.
  logic [73:61] pass;
  logic         flag_enable;
  logic         index_enable;
  logic         sample_enable;
  logic         product_enable;
  logic         sum_enable;
  logic         flag_clk;
  logic         index_clk;
  logic         sample_clk;
  logic         sum_clk;

  assign pass = {valid & ~mute, cancelled_valid & ~cancelled_mute};

  assign flag_enable    = rst | cancelled_valid | (|valid);
  assign index_enable   = flush | (|pass[67:61]);
  assign sample_enable  = flush | (|pass[69:61]);
  assign product_enable = flush | (|pass[71:69]);
  assign sum_enable     = flush | (|pass[73:71]);

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Sample flags
  always_ff @(posedge flag_clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[72:62], cancelled_valid};
  end

  always_ff @(posedge flag_clk) begin
    mute <= {mute[72:62], cancelled_mute};
    bypass <= {bypass[67:62], cancelled_dpd_bypass};
  end

  // Sample delay to the multipliers
  always_ff @(posedge sample_clk) begin
    delayed_sample <= {delayed_sample[67:62], cancelled_q, cancelled_i};
  end

  // Stage 69 sample terms, shared by the taps
  always_ff @(posedge sample_clk) begin
    sample_i <= delayed_sample[68][15:0];
    sample_sum <= 17'($signed(delayed_sample[68][15:0])) + 17'($signed(delayed_sample[68][31:16]));
    sample_difference <= 17'($signed(delayed_sample[68][31:16])) - 17'($signed(delayed_sample[68][15:0]));
  end

  // Table index
  magnitude_index u_magnitude_index (
    .clk      (index_clk),
    .sample_i (cancelled_i),
    .sample_q (cancelled_q),
    .index    (index)
  );

  // The read enables stay high and all three tables take the same index, so
  // each tap's gain belongs to the sample beside it and is never stale.
  assign gain_read_enable = '1;
  assign gain_read_address = {NUM_TAPS{index}};

  // Gains and tap products
  for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_tap
    logic [31:0]        gain;
    logic signed [16:0] gain_sum;
    logic signed [31:0] product_i;
    logic signed [32:0] product_q;
    logic               product_clk;

    // The gain sum is added behind the RAM read data, ahead of the register,
    // because the multiplier's first stage has no time left for it.
    always_ff @(posedge sample_clk) begin
      if (bypass[68]) begin
        gain <= (tap == 0) ? UNIT_GAIN : '0;
        gain_sum <= (tap == 0) ? 17'(UNIT_GAIN[15:0]) : '0;
      end else begin
        gain <= gain_read_data[32*tap +: 32];
        gain_sum <= 17'($signed(gain_read_data[32*tap +: 16])) + 17'($signed(gain_read_data[32*tap + 16 +: 16]));
      end
    end

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (product_enable),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    complex_multiplier u_multiplier (
      .clk               (product_clk),
      .gain_i            (gain[15:0]),
      .gain_q            (gain[31:16]),
      .gain_sum          (gain_sum),
      .sample_i          (sample_i),
      .sample_sum        (sample_sum),
      .sample_difference (sample_difference),
      .product_i         (product_i),
      .product_q         (product_q)
    );

    assign tap_i[tap] = 33'(product_i);
    assign tap_q[tap] = product_q;
  end

  // Tap sum in transposed form. The tail and partial registers carry the two
  // earlier samples' products forward, so that acc[n] = P0[n] + P1[n-1] +
  // P2[n-2] takes two-input adds only.
  always_ff @(posedge sum_clk) begin
    tail_i <= tap_i[2];
    tail_q <= tap_q[2];
    partial_i <= 34'($signed(tap_i[1])) + 34'(tail_i);
    partial_q <= 34'($signed(tap_q[1])) + 34'(tail_q);
    sum_i <= 34'($signed(tap_i[0])) + partial_i;
    sum_q <= 34'($signed(tap_q[0])) + partial_q;
  end

  // Round and saturate
  always_ff @(posedge sum_clk) begin
    result_i <= round_saturate(sum_i);
    result_q <= round_saturate(sum_q);
  end

  assign result_valid = valid[73];
  assign result_mute = mute[73];

endmodule
