// ---------------------------------------------------------------------------
// glarus_cfr.sv    Crest-factor reduction and predistortion block
// ---------------------------------------------------------------------------

module glarus_cfr #(
  parameter int NUM_PULSE_GEN = 3
) (
  // Sample input, west
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,

  // Sample output, east
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,

  // Register port, north
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [13:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ===========================================================================
  // Signals
  // ===========================================================================

  // Resets
  logic                        core_reset;
  logic                        cfg_reset;
  logic                        flush;

  // Register bridge
  logic                        request;
  logic                        request_write;
  logic [13:0]                 request_address;
  logic [31:0]                 request_write_data;
  logic                        response;
  logic [31:0]                 response_read_data;

  // Control
  logic                        ctrl_mute;
  logic                        ctrl_cfr_enable;
  logic                        ctrl_dpd_bypass;
  logic [23:0]                 threshold;
  logic                        peak_dropped;

  // Table access
  logic                        scale_table_enable;
  logic [2:0]                  gain_table_enable;
  logic [NUM_PULSE_GEN-1:0]    pulse_table_enable;
  logic                        table_write;
  logic [7:0]                  table_address;
  logic [31:0]                 table_write_data;

  // Input stage, stage 0
  logic [15:0]                 sample_i;
  logic [15:0]                 sample_q;
  logic                        sample_valid;
  logic                        sample_mute;
  logic                        sample_cfr_enable;
  logic                        sample_dpd_bypass;

  // Cancelled sample, stage 61
  logic [15:0]                 cancelled_i;
  logic [15:0]                 cancelled_q;
  logic                        cancelled_valid;
  logic                        cancelled_mute;
  logic                        cancelled_dpd_bypass;

  // Predistorter result
  logic [15:0]                 result_i;
  logic [15:0]                 result_q;
  logic                        result_valid;
  logic                        result_mute;

  // RAM ports
  logic                        scale_read_enable;
  logic [7:0]                  scale_read_address;
  logic [31:0]                 scale_read_data;
  logic [NUM_PULSE_GEN-1:0]    pulse_read_enable;
  logic [NUM_PULSE_GEN*8-1:0]  pulse_read_address;
  logic [NUM_PULSE_GEN*32-1:0] pulse_read_data;
  logic [2:0]                  gain_read_enable;
  logic [23:0]                 gain_read_address;
  logic [95:0]                 gain_read_data;
  logic                        delay_write_enable;
  logic [5:0]                  delay_write_address;
  logic [63:0]                 delay_write_data;
  logic                        delay_read_enable;
  logic [5:0]                  delay_read_address;
  logic [63:0]                 delay_read_data;

  // ===========================================================================
  // Resets
  // ===========================================================================

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_reset)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (cfg_reset)
  );

  // ===========================================================================
  // Register port
  // ===========================================================================

  cfg_bridge u_cfg_bridge (
    .clk                (clk_cfg),
    .rst                (cfg_reset),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .rst_core_n         (rst_core_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response           (response),
    .response_read_data (response_read_data)
  );

  reg_file #(
    .NUM_PULSE_GEN (NUM_PULSE_GEN)
  ) u_reg_file (
    .clk                (clk_core),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response           (response),
    .response_read_data (response_read_data),
    .sample_mute        (sample_mute),
    .peak_dropped       (peak_dropped),
    .ctrl_mute          (ctrl_mute),
    .ctrl_cfr_enable    (ctrl_cfr_enable),
    .ctrl_dpd_bypass    (ctrl_dpd_bypass),
    .threshold          (threshold),
    .scale_table_enable (scale_table_enable),
    .gain_table_enable  (gain_table_enable),
    .pulse_table_enable (pulse_table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .scale_read_data    (scale_read_data),
    .gain_read_data     (gain_read_data),
    .pulse_read_data    (pulse_read_data)
  );

  // ===========================================================================
  // Data path
  // ===========================================================================

  input_stage u_input_stage (
    .clk               (clk_core),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .ctrl_mute         (ctrl_mute),
    .ctrl_cfr_enable   (ctrl_cfr_enable),
    .ctrl_dpd_bypass   (ctrl_dpd_bypass),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_valid      (sample_valid),
    .sample_mute       (sample_mute),
    .sample_cfr_enable (sample_cfr_enable),
    .sample_dpd_bypass (sample_dpd_bypass),
    .flush             (flush)
  );

  crest_factor_reducer #(
    .NUM_PULSE_GEN (NUM_PULSE_GEN)
  ) u_crest_factor_reducer (
    .clk                  (clk_core),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .flush                (flush),
    .sample_i             (sample_i),
    .sample_q             (sample_q),
    .sample_valid         (sample_valid),
    .sample_mute          (sample_mute),
    .sample_cfr_enable    (sample_cfr_enable),
    .sample_dpd_bypass    (sample_dpd_bypass),
    .threshold            (threshold),
    .cancelled_i          (cancelled_i),
    .cancelled_q          (cancelled_q),
    .cancelled_valid      (cancelled_valid),
    .cancelled_mute       (cancelled_mute),
    .cancelled_dpd_bypass (cancelled_dpd_bypass),
    .peak_dropped         (peak_dropped),
    .scale_read_enable    (scale_read_enable),
    .scale_read_address   (scale_read_address),
    .scale_read_data      (scale_read_data),
    .pulse_read_enable    (pulse_read_enable),
    .pulse_read_address   (pulse_read_address),
    .pulse_read_data      (pulse_read_data),
    .delay_write_enable   (delay_write_enable),
    .delay_write_address  (delay_write_address),
    .delay_write_data     (delay_write_data),
    .delay_read_enable    (delay_read_enable),
    .delay_read_address   (delay_read_address),
    .delay_read_data      (delay_read_data)
  );

  predistorter u_predistorter (
    .clk                  (clk_core),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .flush                (flush),
    .cancelled_i          (cancelled_i),
    .cancelled_q          (cancelled_q),
    .cancelled_valid      (cancelled_valid),
    .cancelled_mute       (cancelled_mute),
    .cancelled_dpd_bypass (cancelled_dpd_bypass),
    .gain_read_enable     (gain_read_enable),
    .gain_read_address    (gain_read_address),
    .gain_read_data       (gain_read_data),
    .result_i             (result_i),
    .result_q             (result_q),
    .result_valid         (result_valid),
    .result_mute          (result_mute)
  );

  output_stage u_output_stage (
    .clk           (clk_core),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .result_i      (result_i),
    .result_q      (result_q),
    .result_valid  (result_valid),
    .result_mute   (result_mute),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  table_ram u_scale_ram (
    .clk              (clk_core),
    .read_enable      (scale_read_enable),
    .read_address     (scale_read_address),
    .table_enable     (scale_table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .read_data        (scale_read_data)
  );

  for (genvar k = 0; k < NUM_PULSE_GEN; k++) begin : g_pulse
    table_ram u_pulse_ram (
      .clk              (clk_core),
      .read_enable      (pulse_read_enable[k]),
      .read_address     (pulse_read_address[8*k +: 8]),
      .table_enable     (pulse_table_enable[k]),
      .table_write      (table_write),
      .table_address    (table_address),
      .table_write_data (table_write_data),
      .read_data        (pulse_read_data[32*k +: 32])
    );
  end

  for (genvar m = 0; m < 3; m++) begin : g_gain
    table_ram u_gain_ram (
      .clk              (clk_core),
      .read_enable      (gain_read_enable[m]),
      .read_address     (gain_read_address[8*m +: 8]),
      .table_enable     (gain_table_enable[m]),
      .table_write      (table_write),
      .table_address    (table_address),
      .table_write_data (table_write_data),
      .read_data        (gain_read_data[32*m +: 32])
    );
  end

  delay_ram u_delay_ram (
    .clk           (clk_core),
    .write_enable  (delay_write_enable),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read_enable   (delay_read_enable),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The chains are stitched after placement, which reconnects scan_in and
  // scan_out.
  assign scan_out = 16'd0;

endmodule
