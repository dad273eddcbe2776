// ---------------------------------------------------------------------------
// reset_xcheck.sv    Four-state check of control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xcheck;

  localparam real CORE_PERIOD = 0.889;
  localparam real CFG_PERIOD  = 4.0;

  logic        clk_core      = 1'b0;
  logic        clk_cfg       = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic [31:0] s_axis_tdata  = 32'h0;
  logic        s_axis_tvalid = 1'b0;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        cfg_req       = 1'b0;
  logic        cfg_write     = 1'b0;
  logic [13:0] cfg_addr      = 14'h0;
  logic [31:0] cfg_wdata     = 32'h0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [15:0] scan_out;

  glarus_cfr dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // =========================================================================
  // Checks between rising edges
  // =========================================================================

  integer errors        = 0;
  integer core_checks   = 0;
  integer cfg_checks    = 0;
  bit     checking_core = 1'b0;
  bit     checking_cfg  = 1'b0;

  task report(input string message);
    begin
      errors = errors + 1;
      if (errors <= 10) $display("ERROR at %0.3f ns: %0s", $realtime, message);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking_core) begin
      core_checks = core_checks + 1;
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        report($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      else if (m_axis_tvalid === 1'b0 && m_axis_tdata !== 32'h0)
        report($sformatf("m_axis_tdata is %h while m_axis_tvalid is low", m_axis_tdata));
    end
  end

  always @(negedge clk_cfg) begin
    if (checking_cfg) begin
      cfg_checks = cfg_checks + 1;
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        report($sformatf("cfg_ack is %b", cfg_ack));
      else if (cfg_ack === 1'b0 && cfg_rdata !== 32'h0)
        report($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
    end
  end

  // =========================================================================
  // Register transfer
  // =========================================================================

  task transfer(input bit write, input [13:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge clk_cfg);
      cfg_write = write;
      cfg_addr  = address;
      cfg_wdata = data;
      cfg_req   = 1'b1;
      waited    = 0;
      while (cfg_ack !== 1'b1 && waited < 64) begin
        @(negedge clk_cfg);
        waited = waited + 1;
      end
      if (cfg_ack !== 1'b1) report($sformatf("no cfg_ack for address %h", address));
      @(posedge clk_cfg);
      #0.2;
      cfg_req   = 1'b0;
      cfg_write = 1'b0;
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  integer cycle;
  bit     held_off;

  initial begin
    held_off   = $test$plusargs("reset_held_off");
    rst_core_n = held_off;
    rst_cfg_n  = held_off;

    // ports are defined from edge 3 of their clock after power-up
    fork
      begin
        repeat (3) @(posedge clk_core);
        checking_core = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_cfg);
        checking_cfg = 1'b1;
      end
    join

    repeat (6) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;

    // muted traffic with gaps, then register accesses
    fork
      begin
        for (cycle = 0; cycle < 300; cycle = cycle + 1) begin
          @(negedge clk_core);
          s_axis_tvalid = (cycle % 7) != 3;
          s_axis_tdata  = {cycle[15:0] * 16'd977, cycle[15:0] * 16'd313};
        end
        @(negedge clk_core);
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = 32'h0;
        repeat (100) @(negedge clk_core);
      end
      begin
        transfer(1'b0, 14'h0000, 32'h0);
        transfer(1'b0, 14'h0001, 32'h0);
        transfer(1'b1, 14'h0003, 32'h0010_0000);
        transfer(1'b0, 14'h0003, 32'h0);
        transfer(1'b0, 14'h3FFF, 32'h0);
      end
    join

    $display("%0d clk_core and %0d clk_cfg cycles checked%0s", core_checks, cfg_checks,
             held_off ? ", resets held off" : "");
    if (errors == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
