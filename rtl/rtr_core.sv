// Owyhee-RTR receiver core
module rtr_core
  import rtr_pkg::*;
(
  input  logic        core_clk,
  input  logic        evt_clk,
  input  logic        evt_valid,
  input  logic [15:0] evt_data,
  output logic        res_clk,
  output logic        res_valid,
  output logic [15:0] res_data,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_clk
);

  // Test clock muxes, one per domain and shift group
  logic [3:0] clk_core;
  logic [3:0] clk_evt;
  logic [3:0] clk_spi;

  for (genvar group = 0; group < 4; group++) begin : g_clock_mux
    rtr_clock_mux u_core_mux (
      .clk_func (core_clk),
      .clk_test (scan_clk[group]),
      .test_mode(test_mode),
      .clk_out  (clk_core[group])
    );

    rtr_clock_mux u_evt_mux (
      .clk_func (evt_clk),
      .clk_test (scan_clk[group]),
      .test_mode(test_mode),
      .clk_out  (clk_evt[group])
    );

    rtr_clock_mux u_spi_mux (
      .clk_func (spi_sclk),
      .clk_test (scan_clk[group]),
      .test_mode(test_mode),
      .clk_out  (clk_spi[group])
    );
  end

  // Resets
  logic core_soft_reset;
  logic evt_soft_reset;
  logic regs_rst_n;
  logic core_rst_n;

  rtr_reset_sync u_regs_reset_sync (
    .clk      (clk_core[3]),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(regs_rst_n)
  );

  rtr_reset_sync u_core_reset_sync (
    .clk      (clk_core[3]),
    .rst_n_in (rst_n & ~core_soft_reset),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // Configuration and status
  rtr_config_t cfg;
  rtr_status_t status;
  logic        nco_load;

  // Intake streams
  logic                 photon_valid;
  logic [EPOCH_W-1:0]   photon_epoch;
  logic [1:0]           photon_channel;
  logic                 txm_valid;
  logic [EPOCH_W-1:0]   txm_epoch;
  logic [COARSE_W-1:0]  core_tick;
  logic                 timeline_valid;
  logic                 flush;

  // Slot NCO and loop
  logic [PHASE_W-1:0]   nco_phase;
  logic [PHASE_W-1:0]   nco_rate;
  logic                 nco_loading;
  logic                 nco_running;
  logic [31:0]          symbol_period;
  logic                 error_valid;
  logic signed [SLOT_ERROR_W-1:0] error_value;

  // Demapped photons and symbol strobes
  logic                      sym_valid;
  logic [SYMBOL_COUNT_W-1:0] sym_count;
  logic [SLOT_W-1:0]         sym_slot;
  logic                      strobe_valid;
  logic [SYMBOL_COUNT_W-1:0] strobe_count;
  logic [EPOCH_W-1:0]        strobe_epoch;

  // Received markers
  logic                 rxm_valid;
  logic [EPOCH_W-1:0]   rxm_epoch;

  // Schedule reads
  logic                       sched_read;
  logic [SCHED_INDEX_W-1:0]   sched_read_index;
  logic                       sched_read_ready;
  logic                       sched_write_waiting;
  logic                       sched_data_valid;
  logic [4*EPOCH_W-1:0]       sched_data;
  logic [3:0]                 sched_data_written;
  logic [SCHED_INDEX_W-1:0]   sched_head;
  logic [SCHED_INDEX_W:0]     sched_count;

  // Results
  logic                 range_valid;
  logic [BIN_W-1:0]     range_peak_bin;
  logic [15:0]          range_peak_count;
  logic [11:0]          range_mean_residual;
  logic [EPOCH_W-1:0]   range_value;
  logic                 offset_valid;
  logic [COARSE_W-1:0]  offset_value;

  // Memory test
  logic                           mbist_start;
  logic                           mbist_busy;
  logic                           bist_clk;
  mbist_op_t                      bist_op;
  logic [MBIST_MACROS-1:0]        bist_fail;
  logic [MBIST_MACROS-1:0][5:0]   bist_fail_bit;

  mem_bist u_mem_bist (
    .clk             (clk_core[0]),
    .rst_n           (regs_rst_n),
    .scan_en         (scan_en),
    .start           (mbist_start),
    .receiver_enabled(cfg.intake_enable | cfg.acq_enable | cfg.range_enable
                      | cfg.loop_enable | cfg.result_enable),
    .bist_clk        (bist_clk),
    .op              (bist_op),
    .macro_fail      (bist_fail),
    .macro_fail_bit  (bist_fail_bit),
    .busy            (mbist_busy),
    .status          (status.mbist)
  );

  // Scan chain ends, stitched by the flow
  logic [7:0] scan_out;

  rtr_scan_tie #(
    .WIDTH(8)
  ) u_scan_tie (
    .tie(scan_out)
  );

  evt_intake u_evt_intake (
    .evt_clk           (clk_evt[0]),
    .clk               (clk_core[3]),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .evt_soft_reset    (evt_soft_reset),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .evt_valid         (evt_valid),
    .evt_data          (evt_data),
    .intake_enable     (cfg.intake_enable),
    .photon_valid      (photon_valid),
    .photon_epoch      (photon_epoch),
    .photon_channel    (photon_channel),
    .txm_valid         (txm_valid),
    .txm_epoch         (txm_epoch),
    .core_tick         (core_tick),
    .timeline_valid    (timeline_valid),
    .flush             (flush),
    .events_discarded  (status.events_discarded),
    .events_held       (status.events_held),
    .tdc_errors        (status.tdc_errors),
    .slip_count        (status.slip_count),
    .timeline_slip     (status.timeline_slip),
    .photons           (status.photons),
    .tx_markers        (status.tx_markers),
    .first_tick        (status.first_tick)
  );

  assign status.timeline_valid = timeline_valid;

  sched_store u_sched_store (
    .clk               (clk_core[0]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .flush             (flush),
    .txm_valid         (txm_valid),
    .txm_epoch         (txm_epoch),
    .read              (sched_read),
    .read_index        (sched_read_index),
    .read_ready        (sched_read_ready),
    .write_waiting     (sched_write_waiting),
    .data_valid        (sched_data_valid),
    .data              (sched_data),
    .data_written      (sched_data_written),
    .head              (sched_head),
    .count             (sched_count),
    .overflows         (status.sched_overflows),
    .bist_clk          (bist_clk),
    .bist_rst_n        (regs_rst_n),
    .bist              (bist_op),
    .bist_fail         (bist_fail[3:0]),
    .bist_fail_bit     (bist_fail_bit[3:0])
  );

  slot_demap u_slot_demap (
    .clk               (clk_core[2]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .guard_slots       (cfg.guard_slots),
    .photon_valid      (photon_valid),
    .photon_epoch      (photon_epoch),
    .core_tick         (core_tick),
    .timeline_valid    (timeline_valid),
    .nco_loading       (nco_loading),
    .nco_running       (nco_running),
    .nco_phase         (nco_phase),
    .nco_rate          (nco_rate),
    .symbol_period     (symbol_period),
    .sym_valid         (sym_valid),
    .sym_count         (sym_count),
    .sym_slot          (sym_slot),
    .strobe_valid      (strobe_valid),
    .strobe_count      (strobe_count),
    .strobe_epoch      (strobe_epoch),
    .error_valid       (error_valid),
    .error_value       (error_value)
  );

  dr_loop u_dr_loop (
    .clk               (clk_core[2]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .loop_enable       (cfg.loop_enable),
    .nco_load          (nco_load),
    .nco_phase_init    (cfg.nco_phase_init),
    .nco_rate_init     (cfg.nco_rate_init),
    .symbol_period_init(cfg.symbol_period_init),
    .nco_load_tick     (cfg.nco_load_tick),
    .kp_shift          (cfg.loop_kp_shift),
    .ki_shift          (cfg.loop_ki_shift),
    .core_tick         (core_tick),
    .timeline_valid    (timeline_valid),
    .error_valid       (error_valid),
    .error_value       (error_value),
    .nco_phase         (nco_phase),
    .nco_rate          (nco_rate),
    .symbol_period     (symbol_period),
    .nco_loading       (nco_loading),
    .nco_running       (nco_running),
    .nco_load_pending  (status.nco_load_pending),
    .loop_locked       (status.loop_locked)
  );

  assign status.nco_rate = nco_rate;
  assign status.nco_running = nco_running;

  corr_bank #(
    .NUM_LANES(NUM_LANES)
  ) u_corr_bank (
    .clk               (clk_core[1]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .nco_loading       (nco_loading),
    .nco_phase_init    (cfg.nco_phase_init),
    .acq_enable        (cfg.acq_enable),
    .guard_slots       (cfg.guard_slots),
    .frame_symbols     (cfg.frame_symbols),
    .marker_pattern    (cfg.marker_pattern),
    .match_threshold   (cfg.match_threshold),
    .symbol_period     (symbol_period),
    .sym_valid         (sym_valid),
    .sym_count         (sym_count),
    .sym_slot          (sym_slot),
    .strobe_valid      (strobe_valid),
    .strobe_count      (strobe_count),
    .strobe_epoch      (strobe_epoch),
    .rxm_valid         (rxm_valid),
    .rxm_epoch         (rxm_epoch),
    .acq_locked        (status.acq_locked),
    .sweep_base        (status.sweep_base),
    .detections        (status.detections)
  );

  range_match u_range_match (
    .clk               (clk_core[0]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .flush             (flush),
    .range_enable      (cfg.range_enable),
    .window_start      (cfg.window_start),
    .bin_shift         (cfg.bin_shift),
    .search_lag        (cfg.search_lag),
    .hist_markers      (cfg.hist_markers),
    .rxm_valid         (rxm_valid),
    .rxm_epoch         (rxm_epoch),
    .sched_read        (sched_read),
    .sched_read_index  (sched_read_index),
    .sched_read_ready  (sched_read_ready),
    .sched_write_waiting(sched_write_waiting),
    .sched_data_valid  (sched_data_valid),
    .sched_data        (sched_data),
    .sched_data_written(sched_data_written),
    .sched_head        (sched_head),
    .sched_count       (sched_count),
    .range_valid       (range_valid),
    .range_peak_bin    (range_peak_bin),
    .range_peak_count  (range_peak_count),
    .range_mean_residual(range_mean_residual),
    .range_value       (range_value),
    .search_stalls     (status.search_stalls),
    .markers_dropped   (status.markers_dropped),
    .hist_cleared      (status.hist_cleared),
    .last_search_cycles(status.last_search_cycles),
    .bist_clk          (bist_clk),
    .bist_rst_n        (regs_rst_n),
    .bist              (bist_op),
    .bist_fail         (bist_fail[5:4]),
    .bist_fail_bit     (bist_fail_bit[5:4])
  );

  offset_est u_offset_est (
    .clk               (clk_core[3]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .far_start         (cfg.far_start),
    .far_period        (cfg.far_period),
    .rxm_valid         (rxm_valid),
    .rxm_epoch         (rxm_epoch),
    .offset_valid      (offset_valid),
    .offset_value      (offset_value),
    .last_marker_epoch (status.last_marker_epoch),
    .offset_sum        (status.offset_sum),
    .drift_sum         (status.drift_sum),
    .offset_count      (status.offset_count)
  );

  spi_regs u_spi_regs (
    .spi_sclk          (clk_spi[0]),
    .spi_csn           (spi_csn),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .clk               (clk_core[3]),
    .regs_rst_n        (regs_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .status            (status),
    .cfg               (cfg),
    .nco_load          (nco_load),
    .core_soft_reset   (core_soft_reset),
    .evt_soft_reset    (evt_soft_reset),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy)
  );

  logic [15:0] result_data;

  result_tx u_result_tx (
    .clk               (clk_core[3]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .result_enable     (cfg.result_enable),
    .range_valid       (range_valid),
    .range_peak_bin    (range_peak_bin),
    .range_peak_count  (range_peak_count),
    .range_mean_residual(range_mean_residual),
    .range_value       (range_value),
    .rxm_valid         (rxm_valid),
    .rxm_epoch         (rxm_epoch),
    .nco_rate          (nco_rate),
    .offset_valid      (offset_valid),
    .offset_value      (offset_value),
    .res_valid         (res_valid),
    .res_data          (result_data),
    .packets_dropped   (status.packets_dropped)
  );

  // Scan-out shares the result data pins in test modes
  assign res_data = test_mode ? {result_data[15:8], scan_out} : result_data;

  // Forwarded result clock
  assign res_clk = clk_core[3];

endmodule
