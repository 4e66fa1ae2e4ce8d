// NUM_LANES lanes test offsets base + k (mod S) of the symbol boundary, and
// the sweep control moves the base on strobes. The demapper runs a few counts
// ahead of its strobes, so photons wait in a short queue until their count is
// at most two past the last strobe, and we do the offset arithmetic for all
// lanes here. The lowest detecting lane gives the marker epoch.
module corr_bank
  import rtr_pkg::*;
#(
  parameter int NUM_LANES = rtr_pkg::NUM_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        flush,
  input  logic                        nco_loading,
  input  logic [PHASE_W-1:0]          nco_phase_init,

  // Configuration
  input  logic                        acq_enable,
  input  logic [SLOT_W-1:0]           guard_slots,
  input  logic [15:0]                 frame_symbols,
  input  logic [4*MARKER_SYMBOLS-1:0] marker_pattern,
  input  logic [MATCH_W-1:0]          match_threshold,
  input  logic [31:0]                 symbol_period,

  // Demapped photons and symbol strobes
  input  logic                        sym_valid,
  input  logic [SYMBOL_COUNT_W-1:0]   sym_count,
  input  logic [SLOT_W-1:0]           sym_slot,
  input  logic                        strobe_valid,
  input  logic [SYMBOL_COUNT_W-1:0]   strobe_count,
  input  logic [EPOCH_W-1:0]          strobe_epoch,

  // Received markers and status
  output logic                        rxm_valid,
  output logic [EPOCH_W-1:0]          rxm_epoch,
  output logic                        acq_locked,
  output logic [SLOT_W-1:0]           sweep_base,
  output logic [15:0]                 detections
);

  localparam int COUNT_W = SYMBOL_COUNT_W;
  localparam int LANE_W = $clog2(NUM_LANES);
  localparam int MAX_GUARD_SLOTS = 48;
  localparam int SLOT_PERIOD_W = 34;

  // Symbol length, guard slots above 48 act as 48
  logic [SLOT_W-1:0] guard_count;
  logic [SLOT_W:0]   symbol_slots;
  logic [SLOT_W-1:0] guard_seen;
  logic              guard_changed;

  assign guard_count = guard_slots > SLOT_W'(MAX_GUARD_SLOTS) ? SLOT_W'(MAX_GUARD_SLOTS) : guard_slots;
  assign symbol_slots = (SLOT_W + 1)'(16) + {1'b0, guard_count};
  assign guard_changed = guard_count != guard_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_seen <= '0;
    end else begin
      guard_seen <= guard_count;
    end
  end

  // Slot period
  // The symbol period changes only with an NCO load. The first strobe of a
  // load comes at least twelve cycles later and its first marker epoch at
  // least eight after that, by when the 19-cycle division is done. Markers
  // closed before the load still take the old slot period. After a change of
  // guard_slots the bank stays idle until the division is done.
  logic                     divide_start;
  logic                     divide_busy;
  logic                     guard_wait;
  logic [SLOT_PERIOD_W-1:0] slot_period;

  corr_slot_period u_slot_period (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (divide_start),
    .symbol_period(symbol_period),
    .symbol_slots (symbol_slots),
    .busy         (divide_busy),
    .slot_period  (slot_period)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b1;
      guard_wait <= 1'b0;
    end else begin
      divide_start <= nco_loading || guard_changed;
      guard_wait <= guard_changed || (guard_wait && (divide_start || divide_busy));
    end
  end

  // Sweep control
  logic                 stop;
  logic                 close_void;
  logic [SLOT_W-1:0]    close_base;
  logic                 detection;
  logic [1:0]           detection_strobe;
  logic [SLOT_W-1:0]    detection_base;
  logic                 active;
  logic [COUNT_W-1:0]   last_count;
  logic [1:0]           photon_ahead;
  logic [SLOT_W-1:0]    photon_base;

  assign stop = flush || nco_loading || !acq_enable || guard_changed || guard_wait;

  corr_sweep #(
    .NUM_LANES(NUM_LANES)
  ) u_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .stop         (stop),
    .symbol_slots (symbol_slots),
    .frame_symbols(frame_symbols),
    .strobe_valid (strobe_valid),
    .strobe_count (strobe_count),
    .load         (nco_loading),
    .load_count   (nco_phase_init[PHASE_W-1:PHASE_FRAC_W]),
    .close_void   (close_void),
    .close_base   (close_base),
    .detect_valid (detection),
    .detect_strobe(detection_strobe),
    .detect_base  (detection_base),
    .active       (active),
    .last_count   (last_count),
    .photon_ahead (photon_ahead),
    .photon_base  (photon_base),
    .acq_locked   (acq_locked),
    .sweep_base   (sweep_base)
  );

  // Photon queue
  // A photon leaves the queue once its count is at most two past the last
  // strobe. It goes to the lanes if the bank is active and the photon is not
  // behind that strobe, and is dropped otherwise, since its lane symbol will
  // be void. The last strobe count is the loaded count until the first strobe
  // of a load. At one symbol a tick the strobe for count c - 2 comes at most
  // three cycles after the first photon of count c, so four entries hold
  // every photon that can wait.
  logic               head_valid;
  logic [COUNT_W-1:0] head_count;
  logic [SLOT_W-1:0]  head_slot;
  logic [COUNT_W-1:0] head_ahead;
  logic               head_leaves;
  logic               release_photon;

  corr_photon_queue #(
    .DEPTH(4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush || nco_loading || guard_changed),
    .push      (sym_valid),
    .push_count(sym_count),
    .push_slot (sym_slot),
    .head_valid(head_valid),
    .head_count(head_count),
    .head_slot (head_slot),
    .pop       (head_leaves)
  );

  assign head_ahead = head_count - last_count;
  assign head_leaves = head_valid && (head_ahead[COUNT_W-1] || head_ahead <= COUNT_W'(2));
  assign release_photon = head_leaves && active && !head_ahead[COUNT_W-1];
  assign photon_ahead = head_ahead[1:0];

  // Offset arithmetic, shared by all lanes
  logic              photon_borrow;
  logic [SLOT_W:0]   photon_difference;
  logic [SLOT_W-1:0] relative_slot;

  assign photon_borrow = head_slot < photon_base;
  assign photon_difference = {1'b0, head_slot} - {1'b0, photon_base};
  assign relative_slot = SLOT_W'(photon_borrow ? photon_difference + symbol_slots : photon_difference);

  logic                lane_photon_valid;
  logic                lane_photon_clk;
  logic [1:0]          lane_photon_symbol;
  logic [SLOT_W-1:0]   lane_photon_slot;
  logic [SLOT_W:0]     lane_photon_slot_extended;
  logic [SLOT_W:0]     lane_photon_wrap_limit;
  logic                lane_close_valid;
  logic                lane_close_void;
  logic [1:0]          lane_close_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_photon_valid <= 1'b0;
      lane_close_valid <= 1'b0;
      lane_close_void <= 1'b0;
      lane_close_symbol <= '0;
    end else begin
      lane_photon_valid <= release_photon && !stop;
      lane_close_valid <= strobe_valid;
      lane_close_void <= close_void;
      lane_close_symbol <= strobe_count[1:0] ^ 2'b10;
    end
  end

  rtr_clock_gate u_photon_gate (
    .clk      (clk),
    .enable   (release_photon || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(lane_photon_clk)
  );

  always_ff @(posedge lane_photon_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_photon_symbol <= '0;
      lane_photon_slot <= '0;
      lane_photon_slot_extended <= '0;
      lane_photon_wrap_limit <= '0;
    end else begin
      lane_photon_symbol <= head_count[1:0] - {1'b0, photon_borrow};
      lane_photon_slot <= relative_slot;
      lane_photon_slot_extended <= {1'b0, relative_slot} + symbol_slots;
      lane_photon_wrap_limit <= symbol_slots - {1'b0, photon_base};
    end
  end

  // Lanes
  logic [NUM_LANES-1:0] lane_hit;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    corr_lane #(
      .LANE(lane)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .photon_valid     (lane_photon_valid),
      .photon_symbol    (lane_photon_symbol),
      .photon_slot      (lane_photon_slot),
      .photon_slot_extended(lane_photon_slot_extended),
      .photon_wrap_limit(lane_photon_wrap_limit),
      .close_valid      (lane_close_valid),
      .close_void       (lane_close_void),
      .close_symbol     (lane_close_symbol),
      .marker_pattern   (marker_pattern),
      .match_threshold  (match_threshold),
      .hit              (lane_hit[lane])
    );
  end

  // Close pipeline beside the lanes
  // Lane symbol m closes on strobe m + 2 and ends at boundary m + 1, whose
  // epoch is the one held from the previous strobe. A flush drops the closes
  // still on their way, because their epochs belong to the old timeline. The
  // other ways to idle let them finish.
  logic               last_epoch_clk;
  logic [EPOCH_W-1:0] last_epoch;

  rtr_clock_gate u_last_epoch_gate (
    .clk      (clk),
    .enable   (strobe_valid || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(last_epoch_clk)
  );

  always_ff @(posedge last_epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_epoch <= '0;
    end else begin
      last_epoch <= strobe_epoch;
    end
  end

  logic               close_valid [3];
  logic               close_load [3];
  logic [1:0]         close_strobe [3];
  logic [EPOCH_W-1:0] close_epoch [3];
  logic [SLOT_W-1:0]  close_lane_base [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        close_valid[stage] <= 1'b0;
      end
    end else begin
      close_valid[0] <= strobe_valid;
      for (int stage = 1; stage < 3; stage++) begin
        close_valid[stage] <= close_valid[stage-1] && !flush;
      end
    end
  end

  assign close_load[0] = strobe_valid;
  assign close_load[1] = close_valid[0];
  assign close_load[2] = close_valid[1];

  for (genvar stage = 0; stage < 3; stage++) begin : g_close
    logic               stage_clk;
    logic [1:0]         stage_strobe;
    logic [EPOCH_W-1:0] stage_epoch;
    logic [SLOT_W-1:0]  stage_base;

    rtr_clock_gate u_stage_gate (
      .clk      (clk),
      .enable   (close_load[stage] || !rst_n),
      .scan_en  (scan_en),
      .clk_gated(stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_strobe <= '0;
        stage_epoch <= '0;
        stage_base <= '0;
      end else if (stage == 0) begin
        stage_strobe <= strobe_count[1:0];
        stage_epoch <= last_epoch;
        stage_base <= close_base;
      end else begin
        stage_strobe <= close_strobe[stage-1];
        stage_epoch <= close_epoch[stage-1];
        stage_base <= close_lane_base[stage-1];
      end
    end

    assign close_strobe[stage] = stage_strobe;
    assign close_epoch[stage] = stage_epoch;
    assign close_lane_base[stage] = stage_base;
  end

  // Arbitration, lowest lane wins
  // With more lanes than slots the base stays 0 and the lanes from S up repeat
  // the offsets of lanes 0 to NUM_LANES - S - 1, so they never win.
  logic                 winner_valid;
  logic [LANE_W-1:0]    winner_lane;
  logic [SLOT_W+1:0]    winner_sum;
  logic [SLOT_W-1:0]    winner_offset;

  always_comb begin
    winner_valid = 1'b0;
    winner_lane = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_hit[lane]) begin
        winner_valid = 1'b1;
        winner_lane = LANE_W'(lane);
      end
    end
  end

  assign detection = close_valid[2] && winner_valid && !flush;
  assign detection_strobe = close_strobe[2];
  assign detection_base = close_lane_base[2];

  assign winner_sum = {2'b00, close_lane_base[2]} + (SLOT_W + 2)'(winner_lane);
  assign winner_offset = SLOT_W'(winner_sum >= {1'b0, symbol_slots} ? winner_sum - {1'b0, symbol_slots} : winner_sum);

  logic               marker_valid;
  logic               marker_clk;
  logic [EPOCH_W-1:0] marker_boundary;
  logic [SLOT_W-1:0]  marker_offset;

  rtr_clock_gate u_marker_gate (
    .clk      (clk),
    .enable   (detection || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(marker_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= detection;
    end
  end

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_boundary <= '0;
      marker_offset <= '0;
    end else begin
      marker_boundary <= close_epoch[2];
      marker_offset <= winner_offset;
    end
  end

  // Received marker epoch
  // The slot period carries six fraction bits, so the lane offset, which is
  // below 64, lands within one fine step of its exact place.
  logic [SLOT_PERIOD_W+SLOT_W-1:0] offset_fine;
  logic                            rxm_clk;

  assign offset_fine = marker_offset * slot_period;

  rtr_clock_gate u_rxm_gate (
    .clk      (clk),
    .enable   (marker_valid || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(rxm_clk)
  );

  always_ff @(posedge rxm_clk or negedge rst_n) begin
    if (!rst_n) begin
      rxm_epoch <= '0;
    end else begin
      rxm_epoch <= marker_boundary + EPOCH_W'(offset_fine[SLOT_PERIOD_W+SLOT_W-1:6]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxm_valid <= 1'b0;
      detections <= '0;
    end else begin
      rxm_valid <= marker_valid && !flush;
      if (marker_valid && !flush) begin
        detections <= detections + 1'b1;
      end
    end
  end

endmodule
