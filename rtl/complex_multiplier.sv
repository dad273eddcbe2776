// ---------------------------------------------------------------------------
// complex_multiplier.sv    Full-width complex gain times sample
// ---------------------------------------------------------------------------

module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] gain_i,
  input  logic signed [15:0] gain_q,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  // Component 0 is I and component 1 is Q.
  logic [1:0][15:0]   gain;
  logic [1:0][15:0]   sample;
  logic [1:0][1:0][32:0] term;

  assign gain = {gain_q, gain_i};
  assign sample = {sample_q, sample_i};

  // Each 16 x 16 product is split into four byte products, with a signed
  // upper and an unsigned lower byte, so that the first stage holds only
  // 8 x 8 multiplies and the second one carry-save add.
  for (genvar g = 0; g < 2; g++) begin : g_gain
    for (genvar s = 0; s < 2; s++) begin : g_sample
      logic signed [7:0]  gain_high;
      logic signed [8:0]  gain_low;
      logic signed [7:0]  sample_high;
      logic signed [8:0]  sample_low;
      logic signed [15:0] high_high;
      logic signed [15:0] high_low;
      logic signed [15:0] low_high;
      logic [15:0]        low_low;

      assign gain_high = gain[g][15:8];
      assign gain_low = {1'b0, gain[g][7:0]};
      assign sample_high = sample[s][15:8];
      assign sample_low = {1'b0, sample[s][7:0]};

      always_ff @(posedge clk) begin
        high_high <= 16'(gain_high * sample_high);
        high_low <= 16'(gain_high * sample_low);
        low_high <= 16'(gain_low * sample_high);
        low_low <= 16'(gain_low * sample_low);
      end

      assign term[g][s] = 33'($signed({high_high, low_low})) + (33'(high_low) <<< 8) + (33'(low_high) <<< 8);
    end
  end

  // Real and imaginary parts
  always_ff @(posedge clk) begin
    product_i <= $signed(term[0][0]) - $signed(term[1][1]);
    product_q <= $signed(term[0][1]) + $signed(term[1][0]);
  end

endmodule
