// ---------------------------------------------------------------------------
// carry_save_tree.sv    Rows reduced to a carry-save pair
// ---------------------------------------------------------------------------

module carry_save_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // Each 3:2 compressor takes the three oldest rows of the queue and
    // appends its sum and carry, which balances the tree like a Wallace tree
    localparam int COMPRESSORS = ROWS - 2;
    localparam int QUEUE       = ROWS + 2 * COMPRESSORS;

    logic [QUEUE-1:0][WIDTH-1:0] queue;

    always_comb begin
        queue = '0;
        queue[ROWS-1:0] = rows;
        for (int k = 0; k < COMPRESSORS; k++) begin
            queue[ROWS+2*k]   = queue[3*k] ^ queue[3*k+1] ^ queue[3*k+2];
            queue[ROWS+2*k+1] = ((queue[3*k] & queue[3*k+1]) | (queue[3*k] & queue[3*k+2]) | (queue[3*k+1] & queue[3*k+2])) << 1;
        end
    end

    assign sum   = queue[QUEUE-2];
    assign carry = queue[QUEUE-1];

endmodule
