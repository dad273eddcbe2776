// ---------------------------------------------------------------------------
// output_stage.sv    Output sample register
// ---------------------------------------------------------------------------

module output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] result_i,
  input  logic [15:0] result_q,
  input  logic        result_valid,
  input  logic        result_mute,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid
);

  logic result_pass;
  logic data_pass;
  logic data_enable;
  logic data_clk;

  assign result_pass = result_valid & !result_mute;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      data_pass     <= 1'b0;
    end else begin
      m_axis_tvalid <= result_valid;
      data_pass     <= result_pass;
    end
  end

  // Data gate
  // The data register holds zero except after a sample that passed, so it
  // clocks only to load or clear one.
  assign data_enable = rst | result_pass | data_pass;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The data register is cleared in reset as well, because tdata must be
  // zero in every cycle in which tvalid is low.
  always_ff @(posedge data_clk) begin
    if (rst)
      m_axis_tdata <= '0;
    else if (result_pass)
      m_axis_tdata <= {result_q, result_i};
    else
      m_axis_tdata <= '0;
  end

endmodule
