// ---------------------------------------------------------------------------
// gating_equivalence_tb.sv    Port traces under random traffic and resets
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gating_equivalence_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  longint unsigned seed       = 1;
  longint          cycles     = 500_000;
  string           core_name  = "core_trace.txt";
  string           cfg_name   = "cfg_trace.txt";
  integer          core_trace;
  integer          cfg_trace;
  real             end_time;
  bit              ready      = 1'b0;
  longint unsigned stream_state [3];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("core_trace=%s", core_name));
    void'($value$plusargs("cfg_trace=%s", cfg_name));
    core_trace = $fopen(core_name, "w");
    cfg_trace  = $fopen(cfg_name, "w");
    if (core_trace == 0 || cfg_trace == 0) begin
      $display("GATING TRACE ERROR: cannot open %0s or %0s", core_name, cfg_name);
      $finish;
    end
    end_time = cycles * 0.889;
    for (int stream = 0; stream < 3; stream++)
      stream_state[stream] = (seed << 8) | 64'(stream);
    ready = 1'b1;
  end

  // =========================================================================
  // Design
  // =========================================================================

  logic        clk_core      = 1'b0;
  logic        clk_cfg       = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_cfg_n     = 1'b0;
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

  bind clock_gate gate_activity u_gate_activity (
    .clk    (clk),
    .enable (enable)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  // The clk_core period is an odd number of picoseconds, so its high phase
  // is 1 ps shorter than its low phase.
  initial begin
    forever begin
      #0.444 clk_core = 1'b1;
      #0.445 clk_core = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever #2.0 clk_cfg = ~clk_cfg;
  end

  // Asynchronous pins change only away from every clock edge, because the two
  // builds need not order a pin change and a clock edge in one time step alike.
  function automatic bit near_clock_edge();
    longint now;
    longint core_phase;
    longint cfg_phase;
    now        = longint'($realtime * 1000.0);
    core_phase = now % 889;
    cfg_phase  = (now + 630) % 2000;
    return core_phase < 50 || core_phase > 839 || (core_phase > 394 && core_phase < 494)
        || cfg_phase < 50 || cfg_phase > 1950;
  endfunction

  task automatic settle();
    while (near_clock_edge()) #0.023;
  endtask

  // =========================================================================
  // Random streams
  // =========================================================================

  // Each process draws from a stream of its own (splitmix64), so the stimulus
  // does not depend on the order in which processes that wake together run.
  localparam int SAMPLE_STREAM = 0;
  localparam int RESET_STREAM  = 1;
  localparam int PORT_STREAM   = 2;

  function automatic int unsigned draw(input int stream);
    longint unsigned mixed;
    stream_state[stream] = stream_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    mixed = stream_state[stream];
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return mixed[63:32];
  endfunction

  function automatic int below(input int stream, input int limit);
    return int'(draw(stream) % limit);
  endfunction

  // =========================================================================
  // Port traces
  // =========================================================================

  longint core_cycle  = 0;
  longint cfg_cycle   = 0;
  longint valid_out   = 0;
  longint nonzero_out = 0;

  // Ports are defined from edge 3 of their clock after power-up. The clk_cfg
  // trace stops before the last clk_core cycle, which may share its time step.
  always @(negedge clk_core) begin
    core_cycle++;
    if (core_cycle >= 3)
      $fwrite(core_trace, "%0d %b %h %h\n", core_cycle, m_axis_tvalid, m_axis_tdata, scan_out);
    if (m_axis_tvalid) valid_out++;
    if (m_axis_tdata != 32'h0) nonzero_out++;
    if (core_cycle == cycles) finish_run();
  end

  always @(negedge clk_cfg) begin
    cfg_cycle++;
    if (cfg_cycle >= 3 && $realtime < end_time - 0.1)
      $fwrite(cfg_trace, "%0d %b %h\n", cfg_cycle, cfg_ack, cfg_rdata);
  end

  // =========================================================================
  // Sample input
  // =========================================================================

  longint samples_in = 0;

  function automatic logic [15:0] component(input int level);
    int value;
    case (level)
      0: value = below(SAMPLE_STREAM, 6554) - 3277;
      1: value = below(SAMPLE_STREAM, 32768) - 16384;
      2: value = below(SAMPLE_STREAM, 65536) - 32768;
      default: begin
        // moderate, with spikes near full scale
        if (below(SAMPLE_STREAM, 16) == 0)
          value = below(SAMPLE_STREAM, 2) == 1 ? 32767 - below(SAMPLE_STREAM, 4000)
                                                : -32768 + below(SAMPLE_STREAM, 4000);
        else
          value = below(SAMPLE_STREAM, 19660) - 9830;
      end
    endcase
    return 16'(value);
  endfunction

  // Segments of continuous, sparse, burst and idle traffic. The data bits
  // change in invalid cycles too.
  initial begin
    int kind;
    int length;
    int level;
    int chance;
    int burst;
    int gap;
    wait (ready);
    forever begin
      kind   = below(SAMPLE_STREAM, 6);
      level  = below(SAMPLE_STREAM, 4);
      chance = below(SAMPLE_STREAM, 4) == 0 ? 5 : 10 + below(SAMPLE_STREAM, 90);
      case (kind)
        0:       length = 200 + below(SAMPLE_STREAM, 5000);
        1:       length = 50 + below(SAMPLE_STREAM, 20000);
        2:       length = 100 + below(SAMPLE_STREAM, 3000);
        3:       length = 100 + below(SAMPLE_STREAM, 1000);
        4:       length = 1 + below(SAMPLE_STREAM, 40);
        default: length = 20 + below(SAMPLE_STREAM, 400);
      endcase
      burst = 0;
      gap   = 0;
      repeat (length) begin
        @(negedge clk_core);
        case (kind)
          0, 5: s_axis_tvalid = 1'b1;
          1, 4: s_axis_tvalid = 1'b0;
          2:    s_axis_tvalid = below(SAMPLE_STREAM, 100) < chance;
          default: begin
            if (burst > 0) begin
              s_axis_tvalid = 1'b1;
              burst--;
            end else if (gap > 0) begin
              s_axis_tvalid = 1'b0;
              gap--;
            end else begin
              s_axis_tvalid = 1'b1;
              burst = below(SAMPLE_STREAM, 4);
              gap   = 1 + below(SAMPLE_STREAM, 12);
            end
          end
        endcase
        s_axis_tdata = {component(level), component(level)};
        if (s_axis_tvalid) samples_in++;
      end
    end
  end

  // =========================================================================
  // Resets
  // =========================================================================

  longint core_resets   = 0;
  longint cfg_resets    = 0;
  bit     tables_loaded = 1'b0;

  // a pulse shorter than a clk_core cycle, tens of cycles, or longer than a
  // held table access
  task automatic reset_hold();
    int choice;
    choice = below(RESET_STREAM, 10);
    if (choice < 4)
      #(0.05 + below(RESET_STREAM, 3000) * 0.001);
    else if (choice < 8)
      #(3.0 + below(RESET_STREAM, 40000) * 0.001);
    else
      #(40.0 + below(RESET_STREAM, 2000) * 1.0);
    settle();
  endtask

  task automatic short_delay();
    #(below(RESET_STREAM, 5000) * 0.001);
    settle();
  endtask

  initial begin
    int kind;

    // power-up
    #20.1;
    settle();
    rst_core_n = 1'b1;
    #7.3;
    settle();
    rst_cfg_n = 1'b1;
    wait (tables_loaded);

    // each domain alone, or both in either order, in mid-traffic
    forever begin
      repeat (1000 + below(RESET_STREAM, 30000)) @(negedge clk_core);
      #(below(RESET_STREAM, 889) * 0.001);
      settle();
      kind = below(RESET_STREAM, 4);
      case (kind)
        0: begin
          rst_core_n = 1'b0;
          core_resets++;
          reset_hold();
          rst_core_n = 1'b1;
        end
        1: begin
          rst_cfg_n = 1'b0;
          cfg_resets++;
          reset_hold();
          rst_cfg_n = 1'b1;
        end
        2: begin
          rst_core_n = 1'b0;
          core_resets++;
          short_delay();
          rst_cfg_n = 1'b0;
          cfg_resets++;
          reset_hold();
          rst_core_n = 1'b1;
          short_delay();
          rst_cfg_n = 1'b1;
        end
        default: begin
          rst_cfg_n = 1'b0;
          cfg_resets++;
          short_delay();
          rst_core_n = 1'b0;
          core_resets++;
          reset_hold();
          rst_cfg_n = 1'b1;
          short_delay();
          rst_core_n = 1'b1;
        end
      endcase
    end
  end

  // =========================================================================
  // Register port
  // =========================================================================

  localparam logic [13:0] ID            = 14'h0000;
  localparam logic [13:0] CTRL          = 14'h0001;
  localparam logic [13:0] STATUS        = 14'h0002;
  localparam logic [13:0] THRESHOLD     = 14'h0003;
  localparam logic [13:0] DROP_COUNT    = 14'h0004;
  localparam logic [13:0] BRIDGE_STATUS = 14'h3FFF;
  localparam int          PORT_LIMIT    = 20000;

  logic [2:0]  control = 3'b101;
  bit          acked;
  logic [31:0] read_word;
  longint      transfers     = 0;
  longint      acknowledged  = 0;
  longint      table_writes  = 0;
  longint      control_writes = 0;
  longint      reads         = 0;
  longint      port_errors   = 0;

  // Entered and left at a falling edge of clk_cfg. The fields are held until
  // the rising edge after the one that set cfg_ack, and a chained transfer
  // keeps cfg_req high and presents the next fields from there.
  task automatic transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                          input bit chain = 1'b0);
    int waited;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    acked     = 1'b0;
    waited    = 0;
    transfers++;
    forever begin
      @(negedge clk_cfg);
      if (cfg_ack) begin
        acked     = 1'b1;
        read_word = cfg_rdata;
        break;
      end
      if (!rst_cfg_n) break;
      waited++;
      if (waited == PORT_LIMIT) begin
        port_errors++;
        $display("ERROR at %0.3f ns: no cfg_ack for address %h in %0d cycles", $realtime, address, waited);
        break;
      end
    end
    @(negedge clk_cfg);
    if (acked) begin
      acknowledged++;
      if (!write) reads++;
      else if (address == CTRL) control_writes++;
      else if (address[13:8] != 6'h0) table_writes++;
    end
    if (!chain || !acked) begin
      cfg_req   = 1'b0;
      cfg_write = 1'(draw(PORT_STREAM));
      cfg_addr  = 14'(draw(PORT_STREAM));
      cfg_wdata = draw(PORT_STREAM);
      @(negedge clk_cfg);
      while (!rst_cfg_n) @(negedge clk_cfg);
    end
  endtask

  task automatic write_control();
    transfer(1'b1, CTRL, {29'd0, control});
  endtask

  // An idle stretch ends early in the first cycle after a clk_core reset.
  task automatic idle(input int length);
    bit core_was_reset;
    core_was_reset = 1'b0;
    repeat (length) begin
      @(negedge clk_cfg);
      if (!rst_core_n) core_was_reset = 1'b1;
      else if (core_was_reset) break;
    end
  endtask

  // Table words
  function automatic logic [31:0] table_word(input logic [5:0] window);
    logic [15:0] real_part;
    logic [15:0] imaginary_part;
    if (window >= 6'h02 && window <= 6'h04 && below(PORT_STREAM, 3) != 0) begin
      if (window == 6'h02) real_part = 16'(16384 + below(PORT_STREAM, 4000) - 2000);
      else real_part = 16'(below(PORT_STREAM, 3000) - 1500);
      imaginary_part = 16'(below(PORT_STREAM, 3000) - 1500);
      return {imaginary_part, real_part};
    end
    return draw(PORT_STREAM);
  endfunction

  function automatic logic [5:0] table_window();
    int choice;
    choice = below(PORT_STREAM, 7);
    if (choice == 0) return 6'h01;
    if (choice < 4) return 6'(6'h01 + choice);
    return 6'(6'h10 + choice - 4);
  endfunction

  task automatic table_access(input bit write);
    logic [5:0] window;
    window = table_window();
    transfer(write, {window, 8'(draw(PORT_STREAM))}, write ? table_word(window) : 32'h0);
  endtask

  task automatic threshold_write();
    transfer(1'b1, THRESHOLD, 32'(24'h8000 + below(PORT_STREAM, 24'h20_0000)));
  endtask

  // After a clk_core reset CTRL is back at its reset value, so it is written
  // again once the bridge no longer reports the core in reset.
  task automatic core_reset_recovery();
    int polls;
    transfer(1'b0, BRIDGE_STATUS, 32'h0);
    if (acked && read_word[1]) begin
      polls = 0;
      while (acked && read_word[0] && polls < 1000) begin
        transfer(1'b0, BRIDGE_STATUS, 32'h0);
        polls++;
      end
      transfer(1'b1, BRIDGE_STATUS, 32'h2);
      write_control();
    end
  endtask

  // mute, table accesses and a threshold change, then unmute
  task automatic guard_period();
    int choice;
    control = {1'(below(PORT_STREAM, 4) == 0), 1'(below(PORT_STREAM, 5) != 0), 1'b1};
    write_control();
    repeat (1 + below(PORT_STREAM, 40)) begin
      choice = below(PORT_STREAM, 10);
      if (choice == 0) table_access(1'b0);
      else if (choice == 1) threshold_write();
      else table_access(1'b1);
    end
    idle(below(PORT_STREAM, 500));
    if (below(PORT_STREAM, 20) != 0) begin
      control[0] = 1'b0;
      write_control();
    end
  endtask

  task automatic register_read();
    int choice;
    choice = below(PORT_STREAM, 8);
    case (choice)
      0:       transfer(1'b0, ID, 32'h0);
      1:       transfer(1'b0, CTRL, 32'h0);
      2:       transfer(1'b0, STATUS, 32'h0);
      3:       transfer(1'b0, THRESHOLD, 32'h0);
      4:       transfer(1'b0, DROP_COUNT, 32'h0);
      5:       transfer(1'b0, BRIDGE_STATUS, 32'h0);
      6:       transfer(1'b0, 14'(14'h0005 + below(PORT_STREAM, 14'h00FB)), 32'h0);
      default: table_access(1'b0);
    endcase
  endtask

  // transfers with cfg_req held between them
  task automatic chained_transfers();
    int count;
    int choice;
    count = 2 + below(PORT_STREAM, 6);
    for (int index = 0; index < count; index++) begin
      choice = below(PORT_STREAM, 4);
      case (choice)
        0: transfer(1'b0, 14'(below(PORT_STREAM, 5)), 32'h0, index < count - 1);
        1: transfer(1'b0, BRIDGE_STATUS, 32'h0, index < count - 1);
        2: transfer(1'b1, DROP_COUNT, 32'h0, index < count - 1);
        default: transfer(1'b1, {6'h02, 8'(draw(PORT_STREAM))}, table_word(6'h02), index < count - 1);
      endcase
    end
  endtask

  // Load every table word, since the RAM contents at power-up differ between
  // the two builds. No reset is applied until this is done.
  task automatic load_tables();
    logic [5:0] window;
    for (int entry = 0; entry < 256; entry++) begin
      for (int table_index = 0; table_index < 7; table_index++) begin
        window = table_index == 0 ? 6'h01 : table_index < 4 ? 6'(6'h01 + table_index)
                                                            : 6'(6'h10 + table_index - 4);
        transfer(1'b1, {window, 8'(entry)}, table_word(window), 1'b1);
        if (!acked) begin
          port_errors++;
          $display("ERROR: table load write to %h not acknowledged", {window, 8'(entry)});
        end
      end
    end
    transfer(1'b1, THRESHOLD, 32'h0004_0000);
  endtask

  initial begin
    int action;

    wait (rst_cfg_n && rst_core_n);
    repeat (10) @(negedge clk_cfg);
    transfer(1'b1, BRIDGE_STATUS, 32'h2);
    load_tables();
    control = 3'b010;
    write_control();
    tables_loaded = 1'b1;

    forever begin
      action = below(PORT_STREAM, 100);
      if (action < 35) begin
        idle(1 + below(PORT_STREAM, 3000));
        if (below(PORT_STREAM, 2) == 0) register_read();
      end else if (action < 55) begin
        control = {1'(below(PORT_STREAM, 5) == 0), 1'(below(PORT_STREAM, 6) != 0), 1'b0};
        write_control();
      end else if (action < 75) begin
        guard_period();
      end else if (action < 85) begin
        register_read();
      end else if (action < 90) begin
        // status clears, and table accesses that may find the port unmuted
        transfer(1'b1, STATUS, 32'h1);
        transfer(1'b1, DROP_COUNT, 32'h0);
        table_access(1'b1);
        table_access(1'b0);
      end else if (action < 95) begin
        chained_transfers();
      end else begin
        control[0] = 1'b1;
        write_control();
        idle(1 + below(PORT_STREAM, 8000));
      end
      core_reset_recovery();
    end
  end

  // =========================================================================
  // End of run
  // =========================================================================

  task automatic finish_run();
    $fclose(core_trace);
    $fclose(cfg_trace);
    $display("seed %0d: %0d clk_core and %0d clk_cfg cycles traced", seed, core_cycle, cfg_cycle);
    $display("samples in %0d, out valid %0d, out nonzero %0d", samples_in, valid_out, nonzero_out);
    $display("transfers %0d, acknowledged %0d, table writes %0d, CTRL writes %0d, reads %0d",
             transfers, acknowledged, table_writes, control_writes, reads);
    $display("resets clk_core %0d, clk_cfg %0d", core_resets, cfg_resets);
    if (port_errors == 0) $display("GATING TRACE DONE");
    else $display("GATING TRACE ERROR: %0d port errors", port_errors);
    $finish;
  endtask

endmodule

// ===========================================================================
// Gate activity, bound into every clock gate
// ===========================================================================

module gate_activity (
  input logic clk,
  input logic enable
);

  longint closed = 0;
  longint opened = 0;

  always @(posedge clk) begin
    if (enable) opened++;
    else closed++;
  end

  final $display("GATE %m closed %0d open %0d", closed, opened);

endmodule
