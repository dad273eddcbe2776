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
  localparam logic [31:0] FORMAT      = 32'd2;

  // stimulus word
  localparam int VALID         = 32;
  localparam int ELASTIC       = 33;
  localparam int CORE_ASSERT   = 34;
  localparam int CORE_RELEASE  = 35;
  localparam int CFG_ASSERT    = 36;
  localparam int CFG_RELEASE   = 37;
  localparam int MEASURE_START = 38;
  localparam int MEASURE_END   = 39;
  localparam int IDLE_START    = 44;
  localparam int IDLE_END      = 45;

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
  localparam int OP_CFG_RESET_DRAIN   = 10;
  localparam int OP_READ_CORE_RESET   = 11;

  localparam int F_ABORT    = 1;
  localparam int F_ABORT_OK = 2;
  localparam int F_HELD     = 4;
  localparam int F_IN_RESET = 8;
  localparam int F_CHAINED  = 16;

  localparam int HELD_PERFORMED = 1;
  localparam int HELD_ABANDONED = 2;

  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_FIRST  = 1.3;

  // clk_cfg edges after rst_cfg_n falls that still run normally
  localparam int CFG_RESET_ENTRY = 2;

  // clk_core edges from the bridge's request to a register access, to a
  // table access answered, and from the last unmuted sample to a held access
  localparam int REGISTER_EDGE = 4;
  localparam int TABLE_EDGE    = 6;
  localparam int DRAIN_EDGE    = 77;

  // edges closer than this are taken as coinciding, either order possible
  localparam real COINCIDENCE = 0.05;

  // cycles that a case must keep from the edge that decides it
  localparam int CLEAR_CYCLES = 2;

  // first edge of each clock whose port values are defined after power-up
  localparam int POWER_UP_EDGE = 3;

  logic [31:0] meta     [0:15];
  logic [47:0] stimulus [0:MAX_SAMPLES-1];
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
    if ($test$plusargs("answer_sweep")) budget = budget + SWEEP_BUDGET_NS;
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
  real         last_core_edge_ns     = -1000.0;
  int          ctrl_landing_index    = -1;
  bit          ctrl_landing_loose    = 0;
  real         ctrl_perform_ns       = -1000.0;
  int          ctrl_landings_checked = 0;
  int          mute_outputs          = 0;
  real         mute_output_ns        = -1000.0;
  bit          in_idle_window        = 0;
  real         idle_start_ns         = -1.0;
  real         idle_end_ns           = -1.0;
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

  always @(posedge clk_core) last_core_edge_ns = $realtime;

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
        check_ctrl_landing(switch_sample);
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
        if (!mute_switched) begin
          check_ctrl_landing(queue_index[slot]);
          mute_output_ns = $realtime - core_high;
          mute_outputs++;
        end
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
    if (in_idle_window && m_axis_tvalid !== 1'b0)
      fail($sformatf("cycle %0d: m_axis_tvalid is not low inside the idle window", cycle));

    if (measure_first_input >= 0 && cycle > measure_first_input) begin
      if (measure_first_output < 0 && m_axis_tvalid === 1'b1) measure_first_output = cycle;
      if (measure_first_output >= 0 && m_axis_tvalid === 1'b1 &&
          (measure_last_input < 0 ||
           cycle <= measure_first_output + (measure_last_input - measure_first_input)))
        measure_outputs++;
    end
  endtask

  // A CTRL write lands on the sample captured at clk_core edge 5 after the
  // bridge raises its request.
  task automatic check_ctrl_landing(input int sample);
    if (ctrl_landing_index < 0) return;
    if (sample != ctrl_landing_index && !(ctrl_landing_loose && (sample - ctrl_landing_index) inside {-1, 1}))
      fail($sformatf("CTRL write took effect at sample %0d, expected sample %0d (clk_core edge %0d after the request)",
                     sample, ctrl_landing_index, REGISTER_EDGE + 1));
    ctrl_landings_checked++;
    ctrl_landing_index = -1;
  endtask

  initial begin
    logic [47:0] word;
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
      if (word[IDLE_START]) begin
        in_idle_window = 1;
        idle_start_ns  = $realtime;
        if (cfg_req !== 1'b0) fail("register transfer open at the start of the idle window");
      end
      if (word[IDLE_END]) begin
        in_idle_window = 0;
        idle_end_ns    = $realtime;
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
  int          held_outcome       = 0;
  int          held_lead_ps       = 0;

  int          cfg_edges          = 0;
  real         last_done_ns       = -1000.0;
  real         last_pin_ns        = -1000.0;
  real         ack_ns             = -1000.0;

  always @(posedge rst_core_n or negedge rst_core_n or posedge rst_cfg_n or negedge rst_cfg_n)
    last_pin_ns = $realtime;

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
    bit  from_idle;

    acked    = 0;
    aborted  = 0;
    cut      = 0;
    if ((flags & F_CHAINED) && !request_kept)
      fail($sformatf("transfer to %04h was meant to follow the last one with cfg_req held", address));
    if (in_idle_window)
      fail($sformatf("transfer to %04h inside the idle window", address));
    if (!request_kept && cfg_edge_distance($realtime) < 0.1) #(0.2);
    from_idle = !request_kept && port_idle();
    request_kept = 0;
    if (write && address == 14'h0001) begin
      ctrl_landing_index = -1;
      ctrl_perform_ns    = -1000.0;
      if (from_idle) begin
        fork
          watch_ctrl_write();
        join_none
      end
    end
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

    last_done_ns = $realtime;
    if (acked) begin
      ack_ns           = $realtime;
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

  // The bridge takes a request at clk_cfg edge 2 only when no transfer or
  // reset is still settling.
  function automatic bit port_idle();
    return $realtime - last_done_ns > 16.0 && $realtime - last_pin_ns > 40.0 &&
           rst_core_n === 1'b1 && rst_cfg_n === 1'b1;
  endfunction

  // Waits from a request raised now to the bridge's request (clk_cfg edge 2)
  // and then to clk_core edge count after it. loose is set where an edge of
  // one clock coincides with one of the other.
  task automatic to_core_edge(input int count, output bit loose);
    real request_ns;
    loose = 0;
    repeat (2) @(posedge clk_cfg);
    request_ns = $realtime;
    if (request_ns - last_core_edge_ns < COINCIDENCE) loose = 1;
    @(posedge clk_core);
    if ($realtime - request_ns < COINCIDENCE) loose = 1;
    repeat (count - 1) @(posedge clk_core);
  endtask

  task automatic watch_ctrl_write();
    bit loose;
    to_core_edge(REGISTER_EDGE, loose);
    ctrl_perform_ns = $realtime;
    @(posedge clk_core);
    ctrl_landing_loose = loose;
    ctrl_landing_index = stream_index;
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

  // A table write held by the drain after MUTE, with rst_cfg_n falling
  // lead_ps before the core would start it. The core starts a held access at
  // edge D, 77 edges after the CTRL write that set MUTE, and still sees the
  // request at the second clk_core edge after clk_cfg edge 3 after the fall.
  // Each case must lie clearly on one side of that edge.
  task automatic cut_held_access(input int outcome, input int lead_ps, input int cycles);
    real   drain_ns;
    real   fall_ns;
    real   request_low_ns;
    real   measured_ns;
    int    seen;
    int    margin;
    string side;
    string stated;

    drain_ns = ctrl_perform_ns + DRAIN_EDGE * period_ns;
    seen     = mute_outputs;
    #(drain_ns - lead_ps / 1000.0 - $realtime);
    if (cfg_edge_distance($realtime) < 0.1) #(0.2);
    rst_cfg_n = 1'b0;
    fall_ns   = $realtime;
    fork
      begin
        repeat (cycles) @(posedge clk_cfg);
        #(1.0);
        rst_cfg_n = 1'b1;
      end
    join_none
    repeat (3) @(posedge clk_cfg);
    repeat (2) @(posedge clk_core);
    request_low_ns = $realtime;

    // edge D from the first muted output, which leaves two edges before it
    wait (mute_outputs > seen);
    measured_ns = mute_output_ns + 2.0 * period_ns;
    if (measured_ns < drain_ns - 0.01 || measured_ns > drain_ns + 0.01)
      fail($sformatf("held access: first muted output gives edge D at %0.3f ns, expected %0.3f ns",
                     measured_ns, drain_ns));
    margin = int'((request_low_ns - measured_ns) / period_ns);
    side   = margin < 0 ? "before" : "after";
    stated = outcome == HELD_PERFORMED ? "to be performed" : "to be abandoned";
    $display("held access: rst_cfg_n fell %0.3f ns before edge D, the core sees the request low from %0d cycles %s D, %s",
             measured_ns - fall_ns, margin < 0 ? -margin - 1 : margin + 1, side, stated);
    if (outcome == HELD_PERFORMED &&
        (margin < CLEAR_CYCLES || measured_ns - fall_ns < CLEAR_CYCLES * period_ns))
      fail("held access meant to be performed is not clearly inside the window");
    if (outcome == HELD_ABANDONED && margin > -CLEAR_CYCLES)
      fail("held access meant to be abandoned is not clearly outside the window");
  endtask

  // A read with rst_core_n falling in the given clk_core cycle after the
  // core answers it. It is acknowledged with the word read before the reset when
  // a clk_cfg edge comes between the answer and the fall, else it is read
  // again after the reset. The fall is placed in that cycle on the side of
  // the clk_cfg edge that the case asks for. The two clocks drift by 0.5 ps
  // a clk_cfg cycle, so the request is delayed by up to 1200 clk_cfg cycles
  // until their phase allows it.
  localparam int WANT_ACKNOWLEDGED = 16;
  localparam int WANT_READ_AGAIN   = 32;

  int reads_before_reset = 0;
  int reads_after_reset  = 0;

  function automatic real next_cfg_edge(input real t);
    return CFG_FIRST + CFG_PERIOD * ($floor((t - CFG_FIRST) / CFG_PERIOD) + 1.0);
  endfunction

  task automatic read_across_core_reset(input logic [13:0] address, input int flags,
                                        input logic [31:0] word_before, input logic [31:0] word_after);
    bit    table_word;
    int    cycles;
    bit    acked;
    bit    aborted;
    bit    loose;
    bit    placed;
    bit    edge_between;
    bit    acked_before;
    real   request_ns;
    real   first_edge;
    real   answer_ns;
    real   edge_after;
    real   earliest;
    real   latest;
    real   fall_ns;
    real   rise_ns;
    string outcome;

    table_word = address[13:8] != 6'h00;
    cycles     = flags & 15;
    while (!port_idle()) #(1.0);
    placed = 0;
    for (int attempt = 0; attempt < 1200 && !placed; attempt++) begin
      if (attempt > 0) #(CFG_PERIOD);
      if (cfg_edge_distance($realtime) < 0.1) #(0.2);
      request_ns = next_cfg_edge($realtime) + CFG_PERIOD;
      first_edge = last_core_edge_ns + period_ns * ($floor((request_ns - last_core_edge_ns) / period_ns) + 1.0);
      if (first_edge - request_ns < COINCIDENCE || request_ns - (first_edge - period_ns) < COINCIDENCE) continue;
      answer_ns  = first_edge + ((table_word ? TABLE_EDGE : REGISTER_EDGE) - 1) * period_ns;
      edge_after = next_cfg_edge(answer_ns);
      earliest   = answer_ns + cycles * period_ns + 0.1;
      latest     = answer_ns + (cycles + 1) * period_ns - 0.1;
      if (edge_after - answer_ns < COINCIDENCE) continue;
      fall_ns = earliest;
      if (flags & WANT_ACKNOWLEDGED) begin
        if (fall_ns < edge_after + 0.1) fall_ns = edge_after + 0.1;
      end else if (flags & WANT_READ_AGAIN) begin
        if (fall_ns > edge_after - 0.1) continue;
      end else if (cfg_edge_distance(fall_ns) < 0.1) begin
        fall_ns = fall_ns + 0.2;
      end
      placed = fall_ns <= latest;
    end
    if (!placed) begin
      fail($sformatf("read of %04h: no phase of the clocks places rst_core_n as asked", address));
      return;
    end

    fork
      transfer(0, address, '0, 0, 0, acked, aborted);
      begin
        to_core_edge(table_word ? TABLE_EDGE : REGISTER_EDGE, loose);
        answer_ns  = $realtime;
        edge_after = next_cfg_edge(answer_ns);
        #(fall_ns - $realtime);
        rst_core_n = 1'b0;
        #(20.0);
        if (cfg_edge_distance($realtime) < 0.1) #(0.2);
        rst_core_n = 1'b1;
        rise_ns    = $realtime;
      end
    join

    edge_between = edge_after <= fall_ns;
    if (!acked) return;
    acked_before = ack_ns < rise_ns;
    if (acked_before) reads_before_reset++;
    else reads_after_reset++;
    outcome = acked_before ? "acknowledged before the reset" : "read again after it";
    $display("read of %04h, rst_core_n %0.3f ns after the answer, clk_cfg edge between: %0b, %s, cfg_rdata %08h",
             address, fall_ns - answer_ns, edge_between, outcome, read_data);
    if (acked_before && read_data !== word_before)
      fail($sformatf("read of %04h acknowledged before the clk_core reset with %08h, read %08h",
                     address, read_data, word_before));
    if (!acked_before && read_data !== word_after)
      fail($sformatf("read of %04h performed after the clk_core reset returned %08h, expected %08h",
                     address, read_data, word_after));
    if (acked_before && !edge_between)
      fail($sformatf("read of %04h acknowledged before the reset with no clk_cfg edge between the answer and the reset",
                     address));
    if (!acked_before && edge_between)
      fail($sformatf("read of %04h not acknowledged before the reset although a clk_cfg edge came between the answer and the reset",
                     address));
    if (((flags & WANT_ACKNOWLEDGED) && !acked_before) || ((flags & WANT_READ_AGAIN) && acked_before))
      fail($sformatf("read of %04h placed for the other outcome", address));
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
        OP_CFG_RESET_DRAIN: begin
          held_outcome = flags;
          held_lead_ps = int'(data);
          reset_cycles = argument;
          if (ctrl_perform_ns < 0.0)
            fail("the CTRL write before a held access was not issued from an idle port");
          else
            fork
              cut_held_access(held_outcome, held_lead_ps, reset_cycles);
            join_none
        end
        OP_READ_CORE_RESET: read_across_core_reset(address, flags, data, argument);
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
    if ($test$plusargs("answer_sweep")) run_answer_sweep();
    $display("%0d cycles checked, %0d valid samples out, %0d register transfers, %0d CTRL landings checked",
             cycle, checked_valid, transfers, ctrl_landings_checked);
    if (reads_before_reset + reads_after_reset > 0 && (reads_before_reset == 0 || reads_after_reset == 0))
      fail($sformatf("reads across a clk_core reset took one outcome only (%0d before, %0d after)",
                     reads_before_reset, reads_after_reset));
    if (meta[5][0]) report_figures();
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

  // =========================================================================
  // Transfers answered just before a clk_core reset
  // =========================================================================

  // With +answer_sweep the run ends with register transfers whose answer
  // meets a clk_core reset. rst_core_n falls at SWEEP_FALLS points spread
  // from the core's answer to the second clk_cfg edge after it, and stays
  // low for each of the pulse lengths below.
  localparam int  SWEEP_FALLS     = 12;
  localparam int  SWEEP_PULSES    = 6;
  localparam int  SWEEP_KINDS     = 3;
  localparam real SWEEP_BUDGET_NS = 200000.0;

  localparam logic [13:0] ADDR_CTRL          = 14'h0001;
  localparam logic [13:0] ADDR_THRESHOLD     = 14'h0003;
  localparam logic [13:0] ADDR_BRIDGE_STATUS = 14'h3FFF;
  localparam logic [31:0] CTRL_RESET         = 32'h0000_0005;
  localparam logic [31:0] CTRL_UNMUTED       = 32'h0000_0003;
  localparam logic [31:0] CTRL_PENDING       = 32'h0000_0002;
  localparam logic [31:0] THRESHOLD_RESET    = 32'h00FF_FFFF;
  localparam logic [31:0] BRIDGE_SEEN_ONLY   = 32'h0000_0002;

  // Functions in place of small arrays, which the activity dump of make
  // power-windows would list and its VCD reader cannot take.
  function automatic int sweep_pulse_ps(input int index);
    case (index)
      0:       return 300;
      1:       return 700;
      2:       return 1500;
      3:       return 3000;
      4:       return 4500;
      default: return 6000;
    endcase
  endfunction

  function automatic string sweep_kind_name(input int kind);
    case (kind)
      0:       return "unmuting CTRL write";
      1:       return "THRESHOLD write";
      default: return "THRESHOLD read";
    endcase
  endfunction

  int sweep_acknowledged = 0;
  int sweep_performed    = 0;
  int sweep_skipped      = 0;
  logic [31:0] read_data_of_sweep = '0;
  bit sweep_unmuted      = 0;

  // register access from an idle port
  task automatic sweep_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] word);
    bit acked;
    bit aborted;
    while (!port_idle()) #(1.0);
    transfer(write, address, data, 0, 0, acked, aborted);
    word = acked ? read_data : 32'hDEAD_0000;
  endtask

  // BRIDGE_STATUS until CORE_IN_RESET reads 0
  task automatic sweep_wait_core(output logic [31:0] status);
    status = 32'h1;
    for (int poll = 0; poll < 16 && status[0] !== 1'b0; poll++) sweep_access(0, ADDR_BRIDGE_STATUS, '0, status);
    if (status[0] !== 1'b0) fail("BRIDGE_STATUS.CORE_IN_RESET did not clear after the clk_core reset");
  endtask

  // One transfer, answered by the core at clk_core edge 4, with rst_core_n
  // falling at point fall_step of the span from that answer to the second
  // clk_cfg edge after it. A clk_cfg edge between the answer and the fall
  // gives cfg_ack at clk_cfg edge 3 after the answer. The reset then loses
  // an acknowledged write, and an acknowledged read returns the word read
  // before it. Any other transfer is performed once after the reset.
  task automatic answer_meets_core_reset(input int kind, input int fall_step, input int pulse_ps,
                                         input logic [31:0] word_before, input logic [31:0] word_new);
    bit          write;
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] word;
    logic [31:0] status;
    logic [31:0] want;
    bit          placed;
    bit          loose;
    bit          acked;
    bit          aborted;
    bit          edge_between;
    bit          acked_at_answer;
    real         request_ns;
    real         first_edge;
    real         answer_ns;
    real         edge_after;
    real         edge_third;
    real         fall_ns;
    real         rise_ns;
    string       label;
    string       register_name;

    write         = kind != 2;
    address       = kind == 0 ? ADDR_CTRL : ADDR_THRESHOLD;
    register_name = kind == 0 ? "CTRL" : "THRESHOLD";
    data    = kind == 0 ? CTRL_UNMUTED : (kind == 1 ? word_new : 32'h0);

    // muted set-up, the THRESHOLD write also waits out the drain
    if (sweep_unmuted) sweep_access(1, ADDR_CTRL, CTRL_RESET, word);
    sweep_unmuted = 0;
    sweep_access(1, ADDR_THRESHOLD, word_before, word);

    // clock phase with the answer and both clk_cfg edges clear of each other
    while (!port_idle()) #(1.0);
    placed = 0;
    for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
      if (attempt > 0) #(CFG_PERIOD);
      if (cfg_edge_distance($realtime) < 0.1) #(0.2);
      request_ns = next_cfg_edge($realtime) + CFG_PERIOD;
      first_edge = last_core_edge_ns + period_ns * ($floor((request_ns - last_core_edge_ns) / period_ns) + 1.0);
      if (first_edge - request_ns < 0.1 || request_ns - (first_edge - period_ns) < 0.1) continue;
      answer_ns  = first_edge + (REGISTER_EDGE - 1) * period_ns;
      edge_after = next_cfg_edge(answer_ns);
      if (edge_after - answer_ns < 0.2) continue;
      fall_ns = answer_ns + 0.1 + (edge_after + CFG_PERIOD - answer_ns - 0.2) * fall_step / (SWEEP_FALLS - 1);
      if (fall_ns > edge_after - 0.1 && fall_ns < edge_after + 0.1) fall_ns = edge_after + 0.15;
      placed = 1;
    end
    if (!placed) begin
      sweep_skipped++;
      return;
    end
    edge_third = edge_after + 2.0 * CFG_PERIOD;

    fork
      transfer(write, address, data, 0, 0, acked, aborted);
      begin
        to_core_edge(REGISTER_EDGE, loose);
        if (loose || $realtime > answer_ns + 0.01 || $realtime < answer_ns - 0.01)
          fail($sformatf("%s: clk_core edge 4 at %0.3f ns, placed at %0.3f ns",
                         sweep_kind_name(kind), $realtime, answer_ns));
        #(fall_ns - $realtime);
        rst_core_n = 1'b0;
        #(pulse_ps / 1000.0);
        rst_core_n = 1'b1;
        rise_ns    = $realtime;
      end
    join

    read_data_of_sweep = read_data;
    edge_between       = edge_after <= fall_ns;
    acked_at_answer = acked && ack_ns > edge_third && ack_ns < edge_third + CFG_PERIOD;
    label = $sformatf("%s, rst_core_n %0.2f ns after the answer for %0d ps", sweep_kind_name(kind),
                      fall_ns - answer_ns, pulse_ps);
    if (edge_between && !acked_at_answer)
      fail($sformatf("%s: not acknowledged at clk_cfg edge 3 after the answer", label));
    if (!edge_between && acked && ack_ns < rise_ns)
      fail($sformatf("%s: acknowledged with no clk_cfg edge between the answer and the reset", label));
    if (edge_between) sweep_acknowledged++;
    else sweep_performed++;

    // the register after the reset
    sweep_wait_core(status);
    if (kind == 2) begin
      want = edge_between ? word_before : THRESHOLD_RESET;
      if (acked && read_data_of_sweep !== want)
        fail($sformatf("%s: cfg_rdata %08h, expected %08h", label, read_data_of_sweep, want));
    end
    sweep_access(0, address, '0, word);
    if (kind == 0) want = edge_between ? CTRL_RESET : CTRL_UNMUTED;
    else if (kind == 1) want = edge_between ? THRESHOLD_RESET : word_new;
    else want = THRESHOLD_RESET;
    if (word !== want)
      fail($sformatf("%s: %s reads %08h after the reset, expected %08h", label,
                     register_name, word, want));
    if (kind == 0 && word[0] !== 1'b1) sweep_unmuted = 1;
  endtask

  // A CTRL write whose request is up when both pins fall, just after the
  // bridge raises it, released in the shortest documented sequence. The core
  // leaves reset with the request still high, as at power-up, and must not
  // perform it. cfg_ack stays low and every register holds its reset value.
  task automatic both_resets_over_request(input bit core_first);
    bit          acked;
    bit          aborted;
    logic [31:0] status;
    logic [31:0] word;
    string       order;

    order = core_first ? "rst_core_n released first" : "rst_cfg_n released first";
    if (sweep_unmuted) sweep_access(1, ADDR_CTRL, CTRL_RESET, word);
    sweep_unmuted = 0;
    while (!port_idle()) #(1.0);
    if (cfg_edge_distance($realtime) < 0.1) #(0.2);
    fork
      transfer(1, ADDR_CTRL, CTRL_PENDING, F_ABORT, 0, acked, aborted);
      begin
        repeat (2) @(posedge clk_cfg);
        #(0.1);
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        if (core_first) begin
          repeat (3) @(posedge clk_core);
          #(0.05);
          rst_core_n = 1'b1;
          repeat (3) @(posedge clk_cfg);
          #(0.1);
          rst_cfg_n = 1'b1;
        end else begin
          repeat (3) @(posedge clk_cfg);
          #(0.1);
          rst_cfg_n = 1'b1;
          repeat (3) @(posedge clk_core);
          #(0.05);
          rst_core_n = 1'b1;
        end
      end
    join
    if (acked) fail($sformatf("both resets, %s: the pending CTRL write was acknowledged", order));

    sweep_wait_core(status);
    if (status !== BRIDGE_SEEN_ONLY)
      fail($sformatf("both resets, %s: BRIDGE_STATUS reads %08h, expected %08h", order, status, BRIDGE_SEEN_ONLY));
    sweep_access(0, ADDR_CTRL, '0, word);
    $display("both resets over a pending CTRL write, %s: CTRL %08h, BRIDGE_STATUS %08h", order, word, status);
    if (word !== CTRL_RESET)
      fail($sformatf("both resets, %s: CTRL reads %08h, expected %08h", order, word, CTRL_RESET));
    if (word[0] !== 1'b1) sweep_unmuted = 1;
    sweep_access(0, ADDR_THRESHOLD, '0, word);
    if (word !== THRESHOLD_RESET)
      fail($sformatf("both resets, %s: THRESHOLD reads %08h, expected %08h", order, word, THRESHOLD_RESET));
  endtask

  task automatic run_answer_sweep();
    int          trial;
    logic [31:0] word_before;
    logic [31:0] word_new;

    trial = 0;
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      sweep_acknowledged = 0;
      sweep_performed    = 0;
      for (int pulse = 0; pulse < SWEEP_PULSES; pulse++) begin
        for (int fall_step = 0; fall_step < SWEEP_FALLS; fall_step++) begin
          trial++;
          word_before = 32'h0050_0000 + 32'(trial) * 32'h0000_1111;
          word_new    = 32'h00A0_0000 + 32'(trial) * 32'h0000_0101;
          answer_meets_core_reset(kind, fall_step, sweep_pulse_ps(pulse), word_before, word_new);
        end
      end
      $display("answer sweep, %s: %0d acknowledged before the reset, %0d performed after it",
               sweep_kind_name(kind), sweep_acknowledged, sweep_performed);
      if (sweep_acknowledged == 0 || sweep_performed == 0)
        fail($sformatf("answer sweep, %s: one outcome only", sweep_kind_name(kind)));
    end
    if (sweep_skipped > 0) fail($sformatf("answer sweep: %0d transfers found no clock phase", sweep_skipped));
    both_resets_over_request(1);
    both_resets_over_request(0);
  endtask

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
    if (idle_start_ns >= 0.0 || idle_end_ns >= 0.0) begin
      if (idle_start_ns < measure_end_ns + LATENCY * period_ns || idle_end_ns <= idle_start_ns)
        fail("idle window does not follow the last output");
      $display("FIGURE idle_start_ns %0.0f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.0f", idle_end_ns);
    end
  endtask

endmodule
