// ---------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer, asynchronous assert
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage_qn;
  logic second_stage_qn;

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
  assign rst = test_mode ? !rst_n : second_stage_qn;

endmodule
