// ---------------------------------------------------------------------------
// magnitude_index.sv    Gain table index from the sample magnitude
// ---------------------------------------------------------------------------

module magnitude_index (
  input  logic               clk,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic [7:0]         index
);

  typedef struct packed {
    logic [7:0] root;
    logic [9:0] remainder;
  } root_state_t;

  // One digit of the restoring square root
  function automatic root_state_t root_digit(input root_state_t state, input logic [1:0] pair);
    logic [11:0] widened;
    logic [11:0] trial;
    root_state_t next;
    widened = {state.remainder, pair};
    trial = {2'b00, state.root, 2'b01};
    next.root = {state.root[6:0], widened >= trial};
    next.remainder = (widened >= trial) ? 10'(widened - trial) : widened[9:0];
    return next;
  endfunction

  logic [31:0]        square_tree_sum;
  logic [31:0]        square_tree_carry;
  logic [17:0]        square_sum_62;
  logic [17:0]        square_carry_62;
  logic               square_low_carry_62;
  logic [17:0]        scaled_sum_63;
  logic [15:0]        radicand;
  logic               saturated_64;
  root_state_t        first_state;
  root_state_t        second_state;
  root_state_t        last_state;
  logic [3:0]         root_65;
  logic [4:0]         remainder_65;
  logic [7:0]         radicand_65;
  logic               saturated_65;
  logic [5:0]         root_66;
  logic [6:0]         remainder_66;
  logic [3:0]         radicand_66;
  logic               saturated_66;

  square_sum u_square_sum (
    .value_i (sample_i),
    .value_q (sample_q),
    .sum     (square_tree_sum),
    .carry   (square_tree_carry)
  );

  // Carry-save sum of squares, the 14 dropped bits reduced to their carry
  always_ff @(posedge clk) begin
    square_sum_62 <= square_tree_sum[31:14];
    square_carry_62 <= square_tree_carry[31:14];
    square_low_carry_62 <= (15'(square_tree_sum[13:0]) + 15'(square_tree_carry[13:0])) >> 14;
  end

  // Scaled sum
  always_ff @(posedge clk) begin
    scaled_sum_63 <= square_sum_62 + square_carry_62 + 18'(square_low_carry_62);
  end

  // A scaled sum of 65536 or more gives an index above 255.
  always_ff @(posedge clk) begin
    radicand <= scaled_sum_63[15:0];
    saturated_64 <= |scaled_sum_63[17:16];
  end

  // Root digits 7 to 4
  always_comb begin
    first_state = '0;
    for (int digit = 7; digit >= 4; digit--)
      first_state = root_digit(first_state, radicand[2*digit +: 2]);
  end

  always_ff @(posedge clk) begin
    root_65 <= first_state.root[3:0];
    remainder_65 <= first_state.remainder[4:0];
    radicand_65 <= radicand[7:0];
    saturated_65 <= saturated_64;
  end

  // Root digits 3 and 2
  always_comb begin
    second_state.root = {4'd0, root_65};
    second_state.remainder = {5'd0, remainder_65};
    for (int digit = 3; digit >= 2; digit--)
      second_state = root_digit(second_state, radicand_65[2*digit +: 2]);
  end

  always_ff @(posedge clk) begin
    root_66 <= second_state.root[5:0];
    remainder_66 <= second_state.remainder[6:0];
    radicand_66 <= radicand_65[3:0];
    saturated_66 <= saturated_65;
  end

  // Root digits 1 and 0
  always_comb begin
    last_state.root = {2'd0, root_66};
    last_state.remainder = {3'd0, remainder_66};
    for (int digit = 1; digit >= 0; digit--)
      last_state = root_digit(last_state, radicand_66[2*digit +: 2]);
  end

  always_ff @(posedge clk) begin
    index <= saturated_66 ? 8'hff : last_state.root;
  end

endmodule
