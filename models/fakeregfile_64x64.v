// ---------------------------------------------------------------------------
// fakeregfile_64x64.v    Simulation model of the 64x64 two-port SRAM
// ---------------------------------------------------------------------------

module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg     [63:0] mem [0:63];
  integer        word;

  // Write, bits selected by the mask
  // A write with an unknown enable or address corrupts the whole array.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
        mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      end else begin
        for (word = 0; word < 64; word = word + 1) begin
          mem[word] <= 64'bx;
        end
      end
    end
  end

  // Read
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 64'bx;
    end
  end

endmodule
