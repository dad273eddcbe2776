// ---------------------------------------------------------------------------
// output_stage.sv    Output sample register
// ---------------------------------------------------------------------------

module output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] result_i,
  input  logic [15:0] result_q,
  input  logic        result_valid,
  input  logic        result_mute,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid
);

  always_ff @(posedge clk) begin
    if (rst)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= result_valid;
  end

  // The data register is cleared in reset as well, because tdata must be
  // zero in every cycle in which tvalid is low.
  always_ff @(posedge clk) begin
    if (rst)
      m_axis_tdata <= '0;
    else if (result_valid && !result_mute)
      m_axis_tdata <= {result_q, result_i};
    else
      m_axis_tdata <= '0;
  end

endmodule
