// ---------------------------------------------------------------------------
// glarus_cfr_tb.sv    Self-checking testbench of Glarus-CFR
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module glarus_cfr_tb;

  // =========================================================================
  // Case files
  // =========================================================================

  localparam int          MAX_SAMPLES = 16384;
  localparam int          MAX_OPS     = 8192;
  localparam int          LATENCY     = 74;
  localparam int          DEPTH       = 128;
  localparam int          MAX_ERRORS  = 12;
  localparam logic [31:0] MAGIC       = 32'h4743_4652;
  localparam logic [31:0] FORMAT      = 32'd1;

  // stimulus word
  localparam int VALID         = 32;
  localparam int ELASTIC       = 33;
  localparam int CORE_ASSERT   = 34;
  localparam int CORE_RELEASE  = 35;
  localparam int CFG_ASSERT    = 36;
  localparam int CFG_RELEASE   = 37;
  localparam int MEASURE_START = 38;
  localparam int MEASURE_END   = 39;

  // expected word
  localparam int EXP_VALID       = 32;
  localparam int EXP_MUTE_SWITCH = 34;
  localparam int EXP_SWITCH      = 35;

  // register program
  localparam int OP_END               = 0;
  localparam int OP_WRITE             = 1;
  localparam int OP_READ              = 2;
  localparam int OP_WAIT_SAMPLE       = 3;
  localparam int OP_RELEASE           = 4;
  localparam int OP_WAIT_CORE_RELEASE = 5;
  localparam int OP_WAIT_CFG_RELEASE  = 6;
  localparam int OP_ACK_AFTER         = 7;
  localparam int OP_CFG_RESET         = 8;
  localparam int OP_CORE_PULSE        = 9;

  localparam int F_ABORT    = 1;
  localparam int F_ABORT_OK = 2;
  localparam int F_HELD     = 4;
  localparam int F_IN_RESET = 8;
  localparam int F_CHAINED  = 16;

  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_FIRST  = 1.3;

  // clk_cfg edges after rst_cfg_n falls that still run normally
  localparam int CFG_RESET_ENTRY = 2;

  // first edge of each clock whose port values are defined after power-up
  localparam int POWER_UP_EDGE = 3;

  logic [31:0] meta     [0:15];
  logic [43:0] stimulus [0:MAX_SAMPLES-1];
  logic [35:0] expected [0:MAX_SAMPLES-1];
  logic [95:0] alternate [0:MAX_SAMPLES-1];
  logic [95:0] register_program [0:MAX_OPS-1];

  string test;
  real   period_ns;
  real   core_high;
  real   core_low;
  int    samples;
  int    operations;
  int    transfers;
  int    num_pulse_gen;
  bit    loaded = 0;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        cfg_req;
  logic        cfg_write;
  logic [13:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Result reporting
  // =========================================================================

  int errors   = 0;
  bit finished = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // =========================================================================
  // Set-up and clocks
  // =========================================================================

  initial begin
    clk_core      = 1'b0;
    clk_cfg       = 1'b0;
    rst_core_n    = 1'b0;
    rst_cfg_n     = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    cfg_req       = 1'b0;
    cfg_write     = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    errors        = 0;
    finished      = 0;
    loaded        = 0;
    foreach (meta[k]) meta[k] = '0;

    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low  = period_ns - core_high;

    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test, ".meta.hex"}, meta);
    if (meta[0] !== MAGIC || meta[1] !== FORMAT) begin
      $display("ERROR tests/cases/%s.meta.hex is missing or of another format", test);
      $display("BENCH FAIL");
      $finish;
    end
    num_pulse_gen = int'(meta[2]);
    samples       = int'(meta[3]);
    operations    = int'(meta[4]);
    transfers     = int'(meta[6]);
    if (samples > MAX_SAMPLES || operations > MAX_OPS) begin
      $display("ERROR run %s is larger than the testbench arrays", test);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test, ".in.hex"}, stimulus, 0, samples - 1);
    $readmemh({"tests/cases/", test, ".exp.hex"}, expected, 0, samples - 1);
    $readmemh({"tests/cases/", test, ".ops.hex"}, register_program, 0, operations - 1);
    foreach (alternate[k]) alternate[k] = '0;
    if (meta[5][2]) $readmemh({"tests/cases/", test, ".alt.hex"}, alternate);
    // test mode takes the place of the asynchronous reset stages, scan stays off
    test_mode = meta[5][1];
    $display("run %s: %0d samples, %0d register transfers, clk_core %0.3f ns%s",
             test, samples, transfers, period_ns, test_mode ? ", test_mode 1" : "");
    loaded = 1;
  end

  initial begin
    wait (loaded);
    forever begin
      #(core_low);
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(CFG_FIRST);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // distance from a time to the nearest rising edge of clk_cfg
  function automatic real cfg_edge_distance(input real t);
    real phase;
    phase = t - CFG_FIRST - CFG_PERIOD * $floor((t - CFG_FIRST) / CFG_PERIOD);
    return (phase < CFG_PERIOD - phase) ? phase : CFG_PERIOD - phase;
  endfunction

  // pin changes keep clear of clk_cfg edges
  task automatic step_clear_of_cfg_edge(input real first, input real second);
    if (cfg_edge_distance($realtime + first) >= 0.1) #(first);
    else #(second);
  endtask

  // =========================================================================
  // Watchdog
  // =========================================================================

  initial begin
    real budget;
    wait (loaded);
    budget = (samples + 4000) * period_ns + transfers * (60.0 + 12.0 * period_ns) + 10000.0;
    #(budget);
    fail($sformatf("watchdog: run did not end within %0.0f ns", budget));
    finish_run();
  end

  // =========================================================================
  // Sample stream and output check
  // =========================================================================

  int          stream_index         = -1;
  int          cycle                = 0;
  int          releases_granted     = 0;
  int          core_releases        = 0;
  int          cfg_releases         = 0;
  int          core_asserts         = 0;
  int          checked_valid        = 0;
  int          measure_first_input  = -1;
  int          measure_last_input   = -1;
  int          measure_first_output = -1;
  int          measure_outputs      = 0;
  real         measure_start_ns     = 0.0;
  real         measure_end_ns       = 0.0;
  bit          explained            = 0;
  bit          stream_done          = 0;
  bit          in_mute_switch       = 0;
  bit          mute_switched        = 0;
  bit          in_switch            = 0;
  int          switch_step          = 0;
  int          switch_sample        = -1;
  logic [35:0] queue_expected  [0:DEPTH-1];
  logic [95:0] queue_alternate [0:DEPTH-1];
  int          queue_index     [0:DEPTH-1];

  initial begin
    foreach (queue_expected[k]) begin
      queue_expected[k]  = '0;
      queue_alternate[k] = '0;
      queue_index[k]     = -1;
    end
  end

  always @(posedge rst_core_n) core_releases++;
  always @(posedge rst_cfg_n) cfg_releases++;
  always @(negedge rst_core_n) core_asserts++;

  task automatic check_output();
    int          slot;
    logic [35:0] want;
    logic [95:0] other;
    bit          valid_ok;
    bit          data_ok;

    slot  = (cycle - LATENCY - 1 + DEPTH) % DEPTH;
    want  = queue_expected[slot];
    other = queue_alternate[slot];

    // A CTRL change inside a switch window lands at one sample, seen as the
    // mixed output there, the second mixed output next and the new bits after.
    if (switch_step == 1) begin
      want[31:0]  = other[63:32];
      switch_step = 2;
    end else if (switch_step == 2 && want[EXP_SWITCH]) begin
      want[31:0] = other[95:64];
    end else if (want[EXP_SWITCH]) begin
      in_switch = 1;
      if (m_axis_tdata === other[31:0] && m_axis_tdata !== want[31:0]) begin
        want[31:0]    = other[31:0];
        switch_step   = 1;
        switch_sample = queue_index[slot];
      end
    end else if (in_switch) begin
      if (switch_step == 0) fail("CTRL change did not take effect inside its window");
      else $display("CTRL change took effect at sample %0d", switch_sample);
      in_switch   = 0;
      switch_step = 0;
    end

    valid_ok = m_axis_tvalid === want[EXP_VALID];
    data_ok  = (m_axis_tdata === want[31:0]) && !(mute_switched && want[EXP_MUTE_SWITCH] && want[31:0] != 0);

    // inside a mute window the output may turn to zero at any sample, once
    if (want[EXP_MUTE_SWITCH]) begin
      in_mute_switch = 1;
      if (m_axis_tdata === 32'h0 && want[31:0] != 32'h0) begin
        mute_switched = 1;
        data_ok       = 1;
      end
    end else if (in_mute_switch) begin
      if (!mute_switched) fail("MUTE did not take effect inside its window");
      in_mute_switch = 0;
      mute_switched  = 0;
    end

    if (!valid_ok || !data_ok) begin
      fail($sformatf("cycle %0d, sample %0d: expected tvalid %0b tdata %08h, got tvalid %0b tdata %08h",
                     cycle, queue_index[slot], want[EXP_VALID], want[31:0], m_axis_tvalid, m_axis_tdata));
      if (!explained && queue_index[slot] >= 0) begin
        explained = 1;
        $display("model values: python3 tests/gen_cases.py --explain %s %0d", test, queue_index[slot]);
      end
    end
    if (m_axis_tvalid === 1'b1) checked_valid++;

    if (measure_first_input >= 0 && cycle > measure_first_input) begin
      if (measure_first_output < 0 && m_axis_tvalid === 1'b1) measure_first_output = cycle;
      if (measure_first_output >= 0 && m_axis_tvalid === 1'b1 &&
          (measure_last_input < 0 ||
           cycle <= measure_first_output + (measure_last_input - measure_first_input)))
        measure_outputs++;
    end
  endtask

  initial begin
    logic [43:0] word;
    int          index;
    int          tail;

    wait (loaded);
    index = 0;
    tail  = 0;
    forever begin
      @(negedge clk_core);
      cycle++;

      // outputs of the previous rising edge
      if (cycle >= POWER_UP_EDGE) check_output();

      // next input
      word = (index < samples) ? stimulus[index] : '0;
      s_axis_tdata  = word[31:0];
      s_axis_tvalid = word[VALID];
      stream_index  = index;
      queue_expected[cycle % DEPTH]  = (index < samples) ? expected[index] : '0;
      queue_alternate[cycle % DEPTH] = (index < samples) ? alternate[index] : '0;
      queue_index[cycle % DEPTH]     = index;
      if (word[MEASURE_START]) begin
        measure_first_input = cycle;
        measure_start_ns    = $realtime;
      end
      if (word[MEASURE_END]) begin
        measure_last_input = cycle;
        measure_end_ns     = $realtime;
      end

      // resets, clear of clk_cfg edges and before the next rising edge
      if (word[CORE_ASSERT] || word[CFG_ASSERT] || word[CORE_RELEASE] || word[CFG_RELEASE]) begin
        step_clear_of_cfg_edge(0.05, 0.25);
        if (word[CORE_ASSERT]) rst_core_n = 1'b0;
        if (word[CFG_ASSERT]) rst_cfg_n = 1'b0;
        if (word[CORE_RELEASE]) rst_core_n = 1'b1;
        if (word[CFG_RELEASE]) rst_cfg_n = 1'b1;
      end

      // a hold repeats its sample until the register program releases it
      if (index < samples && word[ELASTIC]) begin
        if (releases_granted > 0) begin
          releases_granted--;
          index++;
        end
      end else begin
        index++;
      end
      if (index >= samples) begin
        tail++;
        if (tail > LATENCY + 4) stream_done = 1;
      end
    end
  end

  // =========================================================================
  // Register port
  // =========================================================================

  bit          transfer_active    = 0;
  int          ack_stream_index   = -1;
  logic [31:0] read_data          = '0;
  bit          last_ack           = 0;
  int          cfg_edges_in_reset = 0;
  bit          request_kept       = 0;
  int          reset_delay        = 0;
  int          reset_cycles       = 0;

  int          cfg_edges          = 0;

  always @(posedge clk_cfg) begin
    if (cfg_edges < POWER_UP_EDGE) cfg_edges++;
    if (!rst_cfg_n) cfg_edges_in_reset++;
    else cfg_edges_in_reset = 0;
  end

  // port rules, seen between rising edges
  always @(negedge clk_cfg) begin
    if (loaded && cfg_edges >= POWER_UP_EDGE) begin
      if (!rst_cfg_n && cfg_edges_in_reset >= CFG_RESET_ENTRY + 1 && cfg_ack !== 1'b0)
        fail("cfg_ack is not low while clk_cfg's domain is in reset");
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata is %08h without cfg_ack", cfg_rdata));
      if (cfg_ack === 1'b1 && !transfer_active)
        fail("cfg_ack without a transfer");
      if (cfg_ack === 1'b1 && last_ack)
        fail("cfg_ack high for more than one cycle");
      last_ack = (cfg_ack === 1'b1);
    end
  end

  // one transfer, held until cfg_ack or a clk_cfg reset
  // With keep set and the transfer acknowledged, cfg_req stays high and the
  // next transfer's fields follow right after the edge that samples cfg_ack.
  // A clk_cfg reset drops cfg_req at once, but the bridge runs on for a few
  // edges and may still acknowledge the transfer.
  task automatic transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                          input int flags, input bit keep, output bit acked, output bit aborted);
    real start_ns;
    int  asserts_at_start;
    bit  core_was_low;
    bit  cut;

    acked    = 0;
    aborted  = 0;
    cut      = 0;
    if ((flags & F_CHAINED) && !request_kept)
      fail($sformatf("transfer to %04h was meant to follow the last one with cfg_req held", address));
    if (!request_kept && cfg_edge_distance($realtime) < 0.1) #(0.2);
    request_kept = 0;
    cfg_write        = write;
    cfg_addr         = address;
    cfg_wdata        = write ? data : 32'h0;
    cfg_req          = 1'b1;
    transfer_active  = 1;
    start_ns         = $realtime;
    asserts_at_start = core_asserts;
    core_was_low     = !rst_core_n;

    forever begin
      @(negedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n && !cut) begin
        cut       = 1;
        cfg_req   = 1'b0;
        cfg_write = 1'b0;
      end
      if (!rst_core_n) core_was_low = 1;
      if (cfg_ack === 1'b1) begin
        acked = 1;
        break;
      end
      if (cut && cfg_edges_in_reset >= CFG_RESET_ENTRY) begin
        aborted = 1;
        break;
      end
      if ($realtime - start_ns > 2000.0 + 300.0 * period_ns) break;
    end

    if (acked) begin
      read_data        = cfg_rdata;
      ack_stream_index = stream_index;
      if (core_asserts != asserts_at_start) core_was_low = 1;
      if ((flags & F_HELD) && !core_was_low)
        fail($sformatf("transfer to %04h was meant to meet a clk_core reset", address));
      if ((flags & F_HELD) && !rst_core_n)
        fail($sformatf("transfer to %04h acknowledged while clk_core's domain is in reset", address));
      if ((flags & F_IN_RESET) && rst_core_n)
        fail($sformatf("BRIDGE_STATUS read at %04h not answered during the clk_core reset", address));
      if (flags & F_ABORT)
        fail($sformatf("transfer to %04h acknowledged although a clk_cfg reset was due", address));
      @(posedge clk_cfg);
      #(0.2);
    end else if (aborted) begin
      if (!(flags & (F_ABORT | F_ABORT_OK)))
        fail($sformatf("transfer to %04h cut by an unplanned clk_cfg reset", address));
    end else begin
      fail($sformatf("no cfg_ack for the %s of %04h", write ? "write" : "read", address));
    end
    if (acked && keep && !cut) begin
      request_kept = 1;
    end else begin
      cfg_req         = 1'b0;
      cfg_write       = 1'b0;
      transfer_active = 0;
    end
  endtask

  // clk_cfg reset driven from the register program, counted in clk_cfg edges
  task automatic pulse_cfg_reset(input int delay, input int cycles);
    repeat (delay) @(posedge clk_cfg);
    #(1.0);
    rst_cfg_n = 1'b0;
    repeat (cycles) @(posedge clk_cfg);
    #(1.0);
    rst_cfg_n = 1'b1;
  endtask

  initial begin
    logic [95:0] op;
    int          code;
    int          flags;
    logic [13:0] address;
    logic [31:0] data;
    int          argument;
    bit          acked;
    bit          aborted;
    bit          keep;
    logic [31:0] id;

    wait (loaded);
    wait (core_releases >= 1 && cfg_releases >= 1);

    // the cases must fit the design's generator count
    transfer(0, 14'h0000, '0, 0, 0, acked, aborted);
    id = read_data;
    if (!acked || id[31:8] !== 24'h474301) begin
      fail($sformatf("ID reads %08h, not a Glarus-CFR", id));
      finish_run();
    end
    if (int'(id[7:0]) != num_pulse_gen) begin
      fail($sformatf("cases are for NUM_PULSE_GEN %0d but the design has %0d; run tests/gen_cases.py --num-pulse-gen %0d",
                     num_pulse_gen, id[7:0], id[7:0]));
      finish_run();
    end

    for (int k = 0; k < operations; k++) begin
      op       = register_program[k];
      code     = int'(op[95:88]);
      flags    = int'(op[87:80]);
      address  = op[77:64];
      data     = op[63:32];
      argument = int'(op[31:0]);
      keep     = k + 1 < operations && register_program[k + 1][95:88] inside {OP_WRITE, OP_READ};
      case (code)
        OP_END: break;
        OP_WRITE: begin
          transfer(1, address, data, flags, keep, acked, aborted);
          if (acked && read_data !== 32'h0)
            fail($sformatf("write to %04h acknowledged with cfg_rdata %08h (operation %0d)", address, read_data, k));
          if (acked && argument != 0 && ack_stream_index >= argument)
            fail($sformatf("write to %04h acknowledged at sample %0d, after its deadline %0d",
                           address, ack_stream_index, argument));
        end
        OP_READ: begin
          transfer(0, address, '0, flags, keep, acked, aborted);
          if (acked && (read_data & argument) !== data)
            fail($sformatf("read of %04h returned %08h, expected %08h (operation %0d)",
                           address, read_data, data, k));
        end
        OP_WAIT_SAMPLE: wait (stream_index >= argument);
        OP_RELEASE: releases_granted++;
        OP_WAIT_CORE_RELEASE: begin
          if (core_releases >= argument) fail("clk_core reset ended before the access was ready");
          wait (core_releases >= argument);
        end
        OP_WAIT_CFG_RELEASE: wait (cfg_releases >= argument);
        OP_ACK_AFTER: begin
          if (ack_stream_index < argument + LATENCY + 1)
            fail($sformatf("table access acknowledged at sample %0d, before sample %0d left the output",
                           ack_stream_index, argument));
        end
        OP_CFG_RESET: begin
          reset_delay  = int'(data);
          reset_cycles = argument;
          fork
            pulse_cfg_reset(reset_delay, reset_cycles);
          join_none
        end
        OP_CORE_PULSE: begin
          // between two clk_cfg edges, so only the bridge's asynchronous stages can see it
          @(posedge clk_cfg);
          #(1.0);
          rst_core_n = 1'b0;
          #(argument / 1000.0);
          rst_core_n = 1'b1;
          repeat (int'(data)) @(posedge clk_cfg);
        end
        default: fail($sformatf("unknown operation %0d", code));
      endcase
    end

    wait (stream_done);
    $display("%0d cycles checked, %0d valid samples out, %0d register transfers",
             cycle, checked_valid, transfers);
    if (meta[5][0]) report_figures();
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

  // =========================================================================
  // Figures of the sustained run
  // =========================================================================

  task automatic report_figures();
    int  span;
    real rate;

    if (measure_first_input < 0 || measure_last_input < 0 || measure_first_output < 0) begin
      fail("no measured traffic");
    end else begin
      span = measure_last_input - measure_first_input + 1;
      rate = real'(measure_outputs) / real'(span);
      $display("FIGURE samples_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", measure_first_output - measure_first_input - 1);
      $display("FIGURE traffic_start_ns %0.0f", measure_start_ns);
      $display("FIGURE traffic_end_ns %0.0f", measure_end_ns + LATENCY * period_ns);
      if (measure_first_output - measure_first_input - 1 != LATENCY)
        fail($sformatf("latency %0d cycles, specified %0d",
                       measure_first_output - measure_first_input - 1, LATENCY));
      if (measure_outputs != span)
        fail($sformatf("%0d samples out for %0d in", measure_outputs, span));
    end
  endtask

endmodule
