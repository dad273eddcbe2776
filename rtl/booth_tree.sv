// ---------------------------------------------------------------------------
// booth_tree.sv    Radix-4 Booth product in carry-save form
// ---------------------------------------------------------------------------

module booth_tree #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int WIDTH              = 32
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [15:0]                   multiplier,
  output logic        [WIDTH-1:0]              product_sum,
  output logic        [WIDTH-1:0]              product_carry
);

  localparam int DIGITS = 8;

  typedef logic [WIDTH-1:0] row_t;

  // Each row carries its sign as an inverted top bit over a zero extension.
  // The sum of the -2^(MULTIPLICAND_WIDTH + 2i) terms that this leaves is
  // added once, as a constant in the last row.
  function automatic row_t sign_correction();
    row_t correction;
    correction = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      correction = correction - (row_t'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
    return correction;
  endfunction

  // 3:2 compressor rows
  function automatic row_t csa_sum(input row_t x, input row_t y, input row_t z);
    return x ^ y ^ z;
  endfunction

  function automatic row_t csa_carry(input row_t x, input row_t y, input row_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  localparam row_t SIGN_CORRECTION = sign_correction();

  // Partial products
  logic [16:0] recoded;
  row_t        partial [DIGITS+1];
  row_t        negate_bits;

  assign recoded = {multiplier, 1'b0};

  always_comb begin
    negate_bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0]                  window;
      logic                        negate;
      logic                        single;
      logic                        double;
      logic [MULTIPLICAND_WIDTH:0] selected;
      window = recoded[2*digit +: 3];
      negate = window[2];
      single = window[1] ^ window[0];
      double = (window == 3'b011) || (window == 3'b100);
      selected = '0;
      if (single)
        selected = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
      if (double)
        selected = {multiplicand, 1'b0};
      selected = selected ^ {(MULTIPLICAND_WIDTH + 1){negate}};
      partial[digit] = row_t'({~selected[MULTIPLICAND_WIDTH], selected[MULTIPLICAND_WIDTH-1:0]}) << (2 * digit);
      negate_bits[2*digit] = negate;
    end
    partial[DIGITS] = SIGN_CORRECTION | negate_bits;
  end

  // Carry-save tree, nine rows to two
  row_t level1_sum [3];
  row_t level1_carry [3];
  row_t level2_sum [2];
  row_t level2_carry [2];
  row_t level3_sum;
  row_t level3_carry;

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1_sum[group] = csa_sum(partial[3*group], partial[3*group+1], partial[3*group+2]);
      level1_carry[group] = csa_carry(partial[3*group], partial[3*group+1], partial[3*group+2]);
    end
    level2_sum[0] = csa_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_carry[0] = csa_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1] = csa_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
    level2_carry[1] = csa_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
    level3_sum = csa_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_carry = csa_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
    product_sum = csa_sum(level3_sum, level3_carry, level2_carry[1]);
    product_carry = csa_carry(level3_sum, level3_carry, level2_carry[1]);
  end

endmodule
