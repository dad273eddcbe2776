// ---------------------------------------------------------------------------
// predistorter.sv    Three-tap memory polynomial predistorter
// ---------------------------------------------------------------------------

module predistorter (
  input  logic        clk,
  input  logic        rst,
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

  // Round to nearest, ties away from zero, by 2^14
  function automatic logic signed [19:0] round_product(input logic signed [33:0] value);
    logic signed [33:0] offset;
    offset = value[33] ? 34'sd8191 : 34'sd8192;
    return 20'((value + offset) >>> 14);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    if (value < -20'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // Flags are indexed by the stage that holds them.
  logic [73:62]       valid;
  logic [73:62]       mute;
  logic [67:62]       bypass;
  logic [68:62][31:0] delayed_sample;
  logic [7:0]         index;
  logic [NUM_TAPS-1:0][32:0] product_i;
  logic [NUM_TAPS-1:0][32:0] product_q;
  logic signed [32:0] tail_i;
  logic signed [32:0] tail_q;
  logic signed [33:0] partial_i;
  logic signed [33:0] partial_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;

  // Sample flags
  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[72:62], cancelled_valid};
  end

  always_ff @(posedge clk) begin
    mute <= {mute[72:62], cancelled_mute};
    bypass <= {bypass[66:62], cancelled_dpd_bypass};
  end

  // Sample delay to the multipliers
  always_ff @(posedge clk) begin
    delayed_sample <= {delayed_sample[67:62], cancelled_q, cancelled_i};
  end

  // Table index
  magnitude_index u_magnitude_index (
    .clk      (clk),
    .sample_i (cancelled_i),
    .sample_q (cancelled_q),
    .index    (index)
  );

  // All three tables are read for every sample, so each tap's gain belongs
  // to the sample beside it.
  assign gain_read_enable = '1;
  assign gain_read_address = {NUM_TAPS{index}};

  // Gains and tap products
  for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_tap
    logic [31:0] gain;

    always_ff @(posedge clk) begin
      if (bypass[67])
        gain <= (tap == 0) ? UNIT_GAIN : '0;
      else
        gain <= gain_read_data[32*tap +: 32];
    end

    complex_multiplier u_complex_multiplier (
      .clk       (clk),
      .gain_i    (gain[15:0]),
      .gain_q    (gain[31:16]),
      .sample_i  (delayed_sample[68][15:0]),
      .sample_q  (delayed_sample[68][31:16]),
      .product_i (product_i[tap]),
      .product_q (product_q[tap])
    );
  end

  // Sum of taps, transposed so that each product meets the later samples'
  // products without a delay line of its own
  always_ff @(posedge clk) begin
    tail_i <= product_i[2];
    tail_q <= product_q[2];
    partial_i <= 34'($signed(product_i[1])) + 34'(tail_i);
    partial_q <= 34'($signed(product_q[1])) + 34'(tail_q);
    sum_i <= 34'($signed(product_i[0])) + partial_i;
    sum_q <= 34'($signed(product_q[0])) + partial_q;
  end

  // Round and saturate
  always_ff @(posedge clk) begin
    rounded_i <= round_product(sum_i);
    rounded_q <= round_product(sum_q);
  end

  always_ff @(posedge clk) begin
    result_i <= saturate(rounded_i);
    result_q <= saturate(rounded_q);
  end

  assign result_valid = valid[73];
  assign result_mute = mute[73];

endmodule
