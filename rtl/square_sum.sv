// ---------------------------------------------------------------------------
// square_sum.sv    Carry-save sum of two squares
// ---------------------------------------------------------------------------

module square_sum (
    input  logic signed [15:0] value_i,
    input  logic signed [15:0] value_q,
    output logic        [31:0] sum,
    output logic        [31:0] carry
);

    // Per square: one diagonal row, 14 cross-product rows and one row for
    // the negative sign weight
    localparam int SQUARE_ROWS = 16;
    localparam int ROWS        = 2 * SQUARE_ROWS + 1;

    typedef logic [31:0] row_t;

    // Rows of x^2 for x = u - s 2^15, with u the lower 15 bits. The product
    // term -s u 2^16 is added as its complement, and the constant 2^16 - 2^31
    // that this leaves is added once for both squares.
    function automatic logic [SQUARE_ROWS-1:0][31:0] square_rows(input logic signed [15:0] value);
        logic [SQUARE_ROWS-1:0][31:0] rows;
        logic [14:0]                  lower;
        logic                         sign;
        rows  = '0;
        lower = value[14:0];
        sign  = value[15];
        for (int bit_index = 0; bit_index < 15; bit_index++) begin
            rows[0][2*bit_index] = lower[bit_index];
        end
        rows[0][30] = sign;
        for (int bit_index = 0; bit_index < 14; bit_index++) begin
            rows[bit_index+1] = row_t'({15{lower[bit_index]}} & (lower >> (bit_index + 1))) << (2 * bit_index + 2);
        end
        rows[SQUARE_ROWS-1] = {1'b0, ~({15{sign}} & lower), 16'd0};
        return rows;
    endfunction

    logic [ROWS-1:0][31:0] rows;

    assign rows = {32'h0002_0000, square_rows(value_q), square_rows(value_i)};

    carry_save_tree #(
        .ROWS  (ROWS),
        .WIDTH (32)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
