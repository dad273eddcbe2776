// ---------------------------------------------------------------------------
// fakeram7_256x32.v    Simulation model of the 256x32 SRAM macro
// ---------------------------------------------------------------------------

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg     [31:0] mem [0:255];
  integer        word;

  // Write
  // A write with an unknown enable or address corrupts the whole array,
  // because the word it reached cannot be told.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
      end else begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= 32'bx;
        end
      end
    end
  end

  // Read, old word on a write
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
