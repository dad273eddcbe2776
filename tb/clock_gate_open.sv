// ---------------------------------------------------------------------------
// clock_gate_open.sv    Clock gate model held open, except load enables
// ---------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic  cell_clk;
  bit    held_open = 1'b1;
  string path;
  string leaf;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (cell_clk)
  );

  // Load-enable gates
  // The register file's response register and each generator's job and
  // coefficient registers load only through their gate, which is their load
  // enable, so these three gates keep the cell. Every other gate passes clk
  // as if its enable were held at 1.
  initial begin
    path = $sformatf("%m");
    leaf = path;
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path[index] == ".") begin
        leaf = path.substr(index + 1, path.len() - 1);
        break;
      end
    end
    held_open = leaf != "u_response_gate" && leaf != "u_job_gate" && leaf != "u_coefficient_gate";
    $display("clock gate %0s: %0s", held_open ? "held open" : "kept", path);
  end

  assign gated_clk = held_open ? clk : cell_clk;

endmodule
