// ---------------------------------------------------------------------------
// pipelined_multiplier.sv    Two-stage signed 16 x 16 multiplier
// ---------------------------------------------------------------------------

module pipelined_multiplier (
  input  logic               clk,
  input  logic signed [15:0] operand_a,
  input  logic signed [15:0] operand_b,
  output logic signed [31:0] product
);

  logic signed [7:0]  a_high;
  logic signed [8:0]  a_low;
  logic signed [7:0]  b_high;
  logic signed [8:0]  b_low;
  logic signed [15:0] high_high;
  logic signed [15:0] high_low;
  logic signed [15:0] low_high;
  logic [15:0]        low_low;

  // Each operand is split into a signed upper and an unsigned lower byte, so
  // the first stage holds only 8 x 8 multiplies. A full 16 x 16 multiply
  // does not fit in one cycle at the slow corner.
  assign a_high = operand_a[15:8];
  assign a_low = {1'b0, operand_a[7:0]};
  assign b_high = operand_b[15:8];
  assign b_low = {1'b0, operand_b[7:0]};

  // Byte products
  always_ff @(posedge clk) begin
    high_high <= 16'(a_high * b_high);
    high_low <= 16'(a_high * b_low);
    low_high <= 16'(a_low * b_high);
    low_low <= operand_a[7:0] * operand_b[7:0];
  end

  // The low-by-low product never reaches bit 16, so it is placed beside the
  // high-by-high product instead of being added.
  always_ff @(posedge clk) begin
    product <= $signed({high_high, low_low}) + (32'(high_low) <<< 8) + (32'(low_high) <<< 8);
  end

endmodule
