// ---------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer, synchronous assertion and release
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage_qn;
  logic second_stage_qn;
  logic held_reset;

  // Release chain
  // The cells have only QN. The first stage is preset and loads 0, and the
  // second is cleared and loads the first stage's QN, so no inverter sits
  // between them.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (first_stage_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage_qn),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (second_stage_qn)
  );

  // Test bypass
  assign held_reset = test_mode ? !rst_n : second_stage_qn;

  // Assertion alignment
  // The held reset rises asynchronously to clk, so it passes two plain
  // flip-flops before it reaches any synchronous reset or clock-gate enable.
  // This delays both assertion and release by two edges.
  sync_bit u_assertion_sync (
    .clk      (clk),
    .async_in (held_reset),
    .sync_out (rst)
  );

endmodule
