// ---------------------------------------------------------------------------
// sync_bit.sv    Two-flop synchronizer
// ---------------------------------------------------------------------------

module sync_bit (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // The stages have no reset, so they follow the source while the domain is
  // in reset and show its true level from the first cycle after.
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out    <= first_stage;
  end

endmodule
