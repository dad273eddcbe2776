// ---------------------------------------------------------------------------
// power_dump.sv    Testbench activity dump for power analysis
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module power_dump;

  glarus_cfr_tb bench ();

  real   from_ns;
  string file;

  // Dump only when +dump_file is given
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns))
      from_ns = 0.0;
    if ($value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
