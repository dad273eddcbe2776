// ---------------------------------------------------------------------------
// scan_shift_tb.sv    Shift of a pattern through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_LENGTH = 2048;
  localparam int  PATTERN    = 256;
  localparam real PERIOD     = 10.0;

  // =========================================================================
  // Chain table
  // =========================================================================

  logic [31:0] chain_table [0:CHAINS-1];
  int          length      [CHAINS];
  bit          inverting   [CHAINS];
  int          longest;
  int          cycles;
  string       table_path;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n  = 1'b1;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  glarus_cfr dut (
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (14'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Shift
  // =========================================================================

  bit          pattern_in  [CHAINS][3 * MAX_LENGTH];
  bit          pattern_out [CHAINS][3 * MAX_LENGTH];
  logic [31:0] state       [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] mixed = value;
    mixed ^= mixed << 13;
    mixed ^= mixed >> 17;
    mixed ^= mixed << 5;
    return mixed;
  endfunction

  int failures = 0;
  int hits;
  int delay;
  int misses;
  bit polarity;
  bit equal;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SHIFT FAIL: no +chains= given");
      $finish;
    end
    chain_table[0] = 'x;
    $readmemh(table_path, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) begin
        $display("SHIFT FAIL: chain table %s is incomplete", table_path);
        $finish;
      end
      length[chain]    = int'(chain_table[chain][30:0]);
      inverting[chain] = chain_table[chain][31];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
    end
    cycles = 2 * longest + PATTERN;

    // Both clocks run at the shift period with the same edges. Each bit is
    // applied before edge k + 1 and read back after edge k + L.
    for (int k = 0; k < cycles; k++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern_out[chain][k] = scan_out[chain];
        state[chain]          = next_state(state[chain]);
        pattern_in[chain][k]  = state[chain][0];
        scan_in[chain]        = state[chain][0];
      end
      #(PERIOD / 4);
      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_cfg  = 1'b0;
    end

    // Delay and polarity at which each output repeats its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      hits     = 0;
      delay    = -1;
      polarity = 0;
      misses   = 0;
      for (int trial = 1; trial <= 2 * longest; trial++) begin
        for (int sense = 0; sense < 2; sense++) begin
          equal = 1;
          for (int k = 0; k + trial < cycles; k++) begin
            if (pattern_out[chain][k + trial] != (pattern_in[chain][k] ^ sense[0])) begin
              equal = 0;
              break;
            end
          end
          if (equal) begin
            hits++;
            delay    = trial;
            polarity = sense[0];
          end
        end
      end
      for (int k = 0; k + length[chain] < cycles; k++) begin
        if (pattern_out[chain][k + length[chain]] != (pattern_in[chain][k] ^ inverting[chain])) misses++;
      end
      if (hits == 1 && delay == length[chain] && polarity == inverting[chain] && misses == 0) begin
        $display("chain %2d: %4d flip-flops, %s, pattern delivered after %0d edges",
                 chain, length[chain], polarity ? "inverting" : "non-inverting", delay);
      end else begin
        failures++;
        $display("chain %2d: %4d flip-flops, %s traced; %0d delays match (last %0d, %s), %0d of %0d bits wrong at the traced length",
                 chain, length[chain], inverting[chain] ? "inverting" : "non-inverting", hits, delay,
                 polarity ? "inverting" : "non-inverting", misses, cycles - length[chain]);
      end
    end

    $display("%0d shift cycles at %0.1f ns, %0d-bit pattern", cycles, PERIOD, PATTERN);
    if (failures == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
