// ---------------------------------------------------------------------------
// cfg_bridge.sv    Register port bridge on clk_cfg
// ---------------------------------------------------------------------------

module cfg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        rst_core_n,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [13:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Request and response bundles to clk_core
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        response,
  input  logic [31:0] response_read_data
);

  localparam logic [13:0] ADDR_BRIDGE_STATUS = 14'h3FFF;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKED,
    RELEASE
  } state_t;

  state_t      state;
  logic        pin_request;
  logic        pin_write;
  logic [13:0] pin_address;
  logic [31:0] pin_write_data;
  logic        response_seen;
  logic        core_in_reset;
  logic        core_reset_seen;
  logic        is_local;
  logic        local_start;
  logic        remote_start;
  logic        remote_done;
  logic        core_paused;
  logic        core_resumed;
  logic        ack_now;
  logic        hold_clk;
  logic [31:0] status_read_data;
  logic [31:0] read_data_next;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    pin_request    <= cfg_req;
    pin_write      <= cfg_write;
    pin_address    <= cfg_addr;
    pin_write_data <= cfg_wdata;
  end

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  sync_bit u_response_sync (
    .clk      (clk),
    .async_in (response),
    .sync_out (response_seen)
  );

  // Core reset sense
  // The monitor's asynchronous stages catch a core reset shorter than a
  // clk_cfg cycle, and its output flip-flops align the assertion to clk_cfg.
  reset_sync u_core_reset_monitor (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_in_reset)
  );

  // ===========================================================================
  // Transfer control
  // ===========================================================================

  // A response seen together with a core reset is not acknowledged. The
  // request is dropped while the core is in reset and raised again after
  // it, once the response is seen low, because the core takes only a
  // request that it has seen rise since its own reset.
  assign is_local     = pin_address == ADDR_BRIDGE_STATUS;
  assign local_start  = (state == IDLE) & pin_request & is_local;
  assign remote_start = (state == IDLE) & pin_request & !is_local & !core_in_reset;
  assign remote_done  = (state == REQUEST) & request & response_seen & !core_in_reset;
  assign core_paused  = (state == REQUEST) & core_in_reset;
  assign core_resumed = (state == REQUEST) & !request & !response_seen & !core_in_reset;
  assign ack_now      = local_start | remote_done;

  // States
  // ACKED skips one cycle after cfg_ack, so that the port register no longer
  // holds the acknowledged request when IDLE is reached. The reset state
  // waits for the response to fall, because a transfer left in flight by a
  // clk_cfg reset may still be finished by the core.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RELEASE;
    end else begin
      case (state)
        IDLE: begin
          if (local_start) begin
            state <= ACKED;
          end else if (remote_start) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (remote_done) begin
            state <= ACKED;
          end
        end
        ACKED: begin
          state <= RELEASE;
        end
        default: begin
          if (!response_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request level
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (remote_start | core_resumed) begin
      request <= 1'b1;
    end else if (remote_done | core_paused) begin
      request <= 1'b0;
    end
  end

  // Held request bundle
  // No reset, so that a clk_cfg reset cannot change the bundle while the
  // core may still sample it.
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (remote_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write      <= pin_write;
    request_address    <= pin_address;
    request_write_data <= pin_write_data;
  end

  // ===========================================================================
  // Bridge status
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_seen <= 1'b1;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (local_start & pin_write & pin_write_data[1]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // The sticky bit reads set in the cycle that the reset is first seen.
  assign status_read_data = pin_write ? 32'd0 : {30'd0, core_reset_seen | core_in_reset, core_in_reset};

  // ===========================================================================
  // Acknowledge
  // ===========================================================================

  always_comb begin
    read_data_next = 32'd0;
    if (local_start) begin
      read_data_next = status_read_data;
    end else if (remote_done) begin
      read_data_next = response_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= ack_now;
      cfg_rdata <= read_data_next;
    end
  end

endmodule
