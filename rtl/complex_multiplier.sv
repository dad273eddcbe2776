// ---------------------------------------------------------------------------
// complex_multiplier.sv    Two-stage complex product from three multiplies
// ---------------------------------------------------------------------------

module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] gain_i,
  input  logic signed [15:0] gain_q,
  input  logic signed [16:0] gain_sum,
  input  logic signed [15:0] sample_i,
  input  logic signed [16:0] sample_sum,
  input  logic signed [16:0] sample_difference,
  output logic signed [31:0] product_i,
  output logic signed [32:0] product_q
);

  typedef logic [32:0] word_t;

  // 3:2 compressor rows, the carry row taking a carry input at bit 0
  function automatic word_t csa_sum(input word_t x, input word_t y, input word_t z);
    return x ^ y ^ z;
  endfunction

  function automatic word_t csa_carry(input word_t x, input word_t y, input word_t z, input logic carry_in);
    return {word_t'((x & y) | (x & z) | (y & z)), carry_in};
  endfunction

  // Three real products
  // With gain a + jb and sample c + jd, common = c(a + b), imag = a(d - c)
  // and real = b(c + d), and the product is (common - real) + j(common + imag).
  // Sums are taken modulo 2^33. The real part always fits in 32 bits, but
  // the imaginary part reaches +2^31 when all four inputs are -1.
  word_t common_sum;
  word_t common_carry;
  word_t imag_sum;
  word_t imag_carry;
  word_t real_sum;
  word_t real_carry;

  booth_tree #(.WIDTH(33)) u_common (
    .multiplicand  (gain_sum),
    .multiplier    (sample_i),
    .product_sum   (common_sum),
    .product_carry (common_carry)
  );

  booth_tree #(.WIDTH(33)) u_imag (
    .multiplicand  (sample_difference),
    .multiplier    (gain_i),
    .product_sum   (imag_sum),
    .product_carry (imag_carry)
  );

  booth_tree #(.WIDTH(33)) u_real (
    .multiplicand  (sample_sum),
    .multiplier    (gain_q),
    .product_sum   (real_sum),
    .product_carry (real_carry)
  );

  // Parts in carry-save form
  // The real part subtracts by inverting both rows of the real product, and
  // the two carry inputs add the 2 that this leaves out.
  word_t real_partial_sum;
  word_t real_partial_carry;
  word_t imag_partial_sum;
  word_t imag_partial_carry;
  word_t part_i_sum_next;
  word_t part_i_carry_next;
  word_t part_q_sum_next;
  word_t part_q_carry_next;
  word_t part_i_sum;
  word_t part_i_carry;
  word_t part_q_sum;
  word_t part_q_carry;

  always_comb begin
    real_partial_sum = csa_sum(common_sum, common_carry, ~real_sum);
    real_partial_carry = csa_carry(common_sum, common_carry, ~real_sum, 1'b1);
    part_i_sum_next = csa_sum(real_partial_sum, real_partial_carry, ~real_carry);
    part_i_carry_next = csa_carry(real_partial_sum, real_partial_carry, ~real_carry, 1'b1);
    imag_partial_sum = csa_sum(common_sum, common_carry, imag_sum);
    imag_partial_carry = csa_carry(common_sum, common_carry, imag_sum, 1'b0);
    part_q_sum_next = csa_sum(imag_partial_sum, imag_partial_carry, imag_carry);
    part_q_carry_next = csa_carry(imag_partial_sum, imag_partial_carry, imag_carry, 1'b0);
  end

  always_ff @(posedge clk) begin
    part_i_sum <= part_i_sum_next;
    part_i_carry <= part_i_carry_next;
    part_q_sum <= part_q_sum_next;
    part_q_carry <= part_q_carry_next;
  end

  // Final adders
  always_ff @(posedge clk) begin
    product_i <= 32'(part_i_sum + part_i_carry);
    product_q <= part_q_sum + part_q_carry;
  end

endmodule
