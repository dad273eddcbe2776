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

  logic signed [7:0]  high_i;
  logic signed [8:0]  low_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_q;
  logic [14:0]        high_square_i;
  logic [15:0]        low_square_i;
  logic signed [15:0] cross_i;
  logic [14:0]        high_square_q;
  logic [15:0]        low_square_q;
  logic signed [15:0] cross_q;
  logic [30:0]        square_i;
  logic [30:0]        square_q;
  logic [17:0]        scaled_sum;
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

  // A square is 2^16 h^2 + 2^9 h l + l^2 for a signed upper byte h and an
  // unsigned lower byte l, which keeps the first stage to 8 x 8 products.
  assign high_i = sample_i[15:8];
  assign low_i = {1'b0, sample_i[7:0]};
  assign high_q = sample_q[15:8];
  assign low_q = {1'b0, sample_q[7:0]};

  // Byte products
  always_ff @(posedge clk) begin
    high_square_i <= 15'(high_i * high_i);
    low_square_i <= sample_i[7:0] * sample_i[7:0];
    cross_i <= 16'(high_i * low_i);
    high_square_q <= 15'(high_q * high_q);
    low_square_q <= sample_q[7:0] * sample_q[7:0];
    cross_q <= 16'(high_q * low_q);
  end

  // Squares
  always_ff @(posedge clk) begin
    square_i <= 31'($signed({1'b0, high_square_i, low_square_i}) + (32'(cross_i) <<< 9));
    square_q <= 31'($signed({1'b0, high_square_q, low_square_q}) + (32'(cross_q) <<< 9));
  end

  // A scaled sum of 65536 or more gives an index above 255.
  assign scaled_sum = 18'((32'(square_i) + 32'(square_q)) >> 14);

  always_ff @(posedge clk) begin
    radicand <= scaled_sum[15:0];
    saturated_64 <= |scaled_sum[17:16];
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
