// ---------------------------------------------------------------------------
// reg_file.sv    Core registers and table access
// ---------------------------------------------------------------------------

module reg_file #(
  parameter int NUM_PULSE_GEN = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Request and response bundles from clk_cfg
  input  logic                        request,
  input  logic                        request_write,
  input  logic [13:0]                 request_address,
  input  logic [31:0]                 request_write_data,
  output logic                        response,
  output logic [31:0]                 response_read_data,

  // Data path
  input  logic                        sample_mute,
  input  logic                        peak_dropped,
  output logic                        ctrl_mute,
  output logic                        ctrl_cfr_enable,
  output logic                        ctrl_dpd_bypass,
  output logic [23:0]                 threshold,

  // Table access
  output logic                        scale_table_enable,
  output logic [2:0]                  gain_table_enable,
  output logic [NUM_PULSE_GEN-1:0]    pulse_table_enable,
  output logic                        table_write,
  output logic [7:0]                  table_address,
  output logic [31:0]                 table_write_data,
  input  logic [31:0]                 scale_read_data,
  input  logic [95:0]                 gain_read_data,
  input  logic [NUM_PULSE_GEN*32-1:0] pulse_read_data
);

  localparam logic [31:0] ID_VALUE        = 32'h4743_0100 + 32'(NUM_PULSE_GEN);
  localparam logic [13:0] ADDR_ID         = 14'h0000;
  localparam logic [13:0] ADDR_CTRL       = 14'h0001;
  localparam logic [13:0] ADDR_STATUS     = 14'h0002;
  localparam logic [13:0] ADDR_THRESHOLD  = 14'h0003;
  localparam logic [13:0] ADDR_DROP_COUNT = 14'h0004;
  localparam logic [5:0]  PAGE_SCALE      = 6'h01;
  localparam logic [5:0]  PAGE_GAIN       = 6'h02;
  localparam logic [5:0]  PAGE_PULSE      = 6'h10;

  // Last unmuted sample past the output register
  localparam logic [6:0]  DRAIN_CYCLES    = 7'd75;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    READ,
    RESPOND
  } state_t;

  state_t                   state;
  logic                     request_seen;
  logic                     request_armed;
  logic                     request_new;
  logic                     capture;
  logic                     capture_clk;
  logic                     transfer_write;
  logic [13:0]              transfer_address;
  logic [31:0]              transfer_data;
  logic [5:0]               page;
  logic                     is_scale;
  logic [2:0]               is_gain;
  logic [NUM_PULSE_GEN-1:0] is_pulse;
  logic                     is_table;
  logic                     is_threshold;
  logic                     table_set;
  logic [6:0]               drain_count;
  logic                     drained;
  logic                     held;
  logic                     table_go;
  logic                     finish;
  logic                     table_start;
  logic                     read_done;
  logic                     load_response;
  logic                     response_clk;
  logic [31:0]              register_read_data;
  logic [31:0]              table_read_data;
  logic [31:0]              response_next;
  logic                     register_write;
  logic                     register_update;
  logic                     register_clk;
  logic                     table_locked;
  logic [15:0]              drop_count;

  // ===========================================================================
  // Request capture
  // ===========================================================================

  sync_bit u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // A request is taken only after it has been seen low since the reset.
  // A level left high across a short core reset belongs to a transfer that
  // the bridge may already have acknowledged, or that nobody issued at
  // power-up, and the bridge lowers and raises it again if it still wants it.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_armed <= 1'b0;
    end else if (!request_seen) begin
      request_armed <= 1'b1;
    end
  end

  assign request_new = request_seen & request_armed;
  assign capture     = (state == IDLE) & request_new;

  // The bundle is held while the request is high, so it is taken once,
  // when the synchronized request is first seen.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    transfer_write   <= request_write;
    transfer_address <= request_address;
    transfer_data    <= request_write_data;
  end

  // ===========================================================================
  // Address decode
  // ===========================================================================

  assign page = transfer_address[13:8];

  always_comb begin
    is_scale = page == PAGE_SCALE;
    for (int m = 0; m < 3; m++) begin
      is_gain[m] = page == PAGE_GAIN + 6'(m);
    end
    for (int k = 0; k < NUM_PULSE_GEN; k++) begin
      is_pulse[k] = page == PAGE_PULSE + 6'(k);
    end
  end

  assign is_table     = is_scale | (|is_gain) | (|is_pulse);
  assign is_threshold = transfer_address == ADDR_THRESHOLD;
  assign table_set    = is_table | is_threshold;

  // ===========================================================================
  // Drain counter
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 7'd0;
    end else if (!sample_mute) begin
      drain_count <= DRAIN_CYCLES;
    end else if (!drained) begin
      drain_count <= drain_count - 7'd1;
    end
  end

  assign drained = drain_count == 7'd0;

  // ===========================================================================
  // Transfer control
  // ===========================================================================

  // A clk_cfg reset drops the request. A table access still held by the
  // drain rule is then abandoned, and no response is raised for a request
  // that is no longer seen.
  assign held          = table_set & ctrl_mute & !drained;
  assign table_go      = is_table & ctrl_mute & drained;
  assign finish        = (state == DECODE) & request_seen & !held & !table_go;
  assign table_start   = (state == DECODE) & request_seen & table_go;
  assign read_done     = (state == READ) & request_seen;
  assign load_response = finish | read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_new) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (table_go) begin
            state <= ACCESS;
          end else if (!held) begin
            state <= RESPOND;
          end
        end
        ACCESS: begin
          state <= READ;
        end
        READ: begin
          if (request_seen) begin
            state <= RESPOND;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response <= 1'b0;
    end else if (load_response) begin
      response <= 1'b1;
    end else if (!request_seen) begin
      response <= 1'b0;
    end
  end

  // ===========================================================================
  // Table port
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_table_enable <= 1'b0;
      gain_table_enable  <= '0;
      pulse_table_enable <= '0;
    end else begin
      scale_table_enable <= table_start & is_scale;
      gain_table_enable  <= {3{table_start}} & is_gain;
      pulse_table_enable <= {NUM_PULSE_GEN{table_start}} & is_pulse;
    end
  end

  assign table_write      = transfer_write;
  assign table_address    = transfer_address[7:0];
  assign table_write_data = transfer_data;

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    case (transfer_address)
      ADDR_ID:         register_read_data = ID_VALUE;
      ADDR_CTRL:       register_read_data = {29'd0, ctrl_dpd_bypass, ctrl_cfr_enable, ctrl_mute};
      ADDR_STATUS:     register_read_data = {31'd0, table_locked};
      ADDR_THRESHOLD:  register_read_data = ctrl_mute ? {8'd0, threshold} : 32'd0;
      ADDR_DROP_COUNT: register_read_data = {16'd0, drop_count};
      default:         register_read_data = 32'd0;
    endcase
  end

  always_comb begin
    table_read_data = scale_read_data & {32{is_scale}};
    for (int m = 0; m < 3; m++) begin
      table_read_data = table_read_data | (gain_read_data[32*m +: 32] & {32{is_gain[m]}});
    end
    for (int k = 0; k < NUM_PULSE_GEN; k++) begin
      table_read_data = table_read_data | (pulse_read_data[32*k +: 32] & {32{is_pulse[k]}});
    end
  end

  always_comb begin
    if (transfer_write) begin
      response_next = 32'd0;
    end else if (state == READ) begin
      response_next = table_read_data;
    end else begin
      response_next = register_read_data;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_read_data <= response_next;
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  assign register_write  = finish & transfer_write;
  assign register_update = rst | register_write | peak_dropped;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_update),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // CTRL
  always_ff @(posedge register_clk) begin
    if (rst) begin
      ctrl_mute       <= 1'b1;
      ctrl_cfr_enable <= 1'b0;
      ctrl_dpd_bypass <= 1'b1;
    end else if (register_write & (transfer_address == ADDR_CTRL)) begin
      ctrl_mute       <= transfer_data[0];
      ctrl_cfr_enable <= transfer_data[1];
      ctrl_dpd_bypass <= transfer_data[2];
    end
  end

  // STATUS, a new event wins over the clear
  always_ff @(posedge register_clk) begin
    if (rst) begin
      table_locked <= 1'b0;
    end else if (register_write & table_set & !ctrl_mute) begin
      table_locked <= 1'b1;
    end else if (register_write & (transfer_address == ADDR_STATUS) & transfer_data[0]) begin
      table_locked <= 1'b0;
    end
  end

  // THRESHOLD
  always_ff @(posedge register_clk) begin
    if (rst) begin
      threshold <= 24'hFF_FFFF;
    end else if (register_write & is_threshold & ctrl_mute) begin
      threshold <= transfer_data[23:0];
    end
  end

  // DROP_COUNT, a write wins over a dropped peak
  always_ff @(posedge register_clk) begin
    if (rst) begin
      drop_count <= 16'd0;
    end else if (register_write & (transfer_address == ADDR_DROP_COUNT)) begin
      drop_count <= 16'd0;
    end else if (peak_dropped & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
