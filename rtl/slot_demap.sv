// Slot demapper and symbol-boundary strobe
// We keep the NCO phase of the last nine ticks. A photon takes the phase at its
// own tick, adds fine time times rate, and splits the sum into symbol count,
// slot and early-late error. Boundaries are found further down the same
// history, late enough that every photon of a symbol has left here before the
// strobe that closes it. A load or a flush drops whatever is still inside.
module slot_demap
  import rtr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           flush,
  input  logic [SLOT_W-1:0]              guard_slots,
  input  logic                           photon_valid,
  input  logic [EPOCH_W-1:0]             photon_epoch,
  input  logic [COARSE_W-1:0]            core_tick,
  input  logic                           timeline_valid,
  input  logic                           nco_loading,
  input  logic                           nco_running,
  input  logic [PHASE_W-1:0]             nco_phase,
  input  logic [PHASE_W-1:0]             nco_rate,
  input  logic [31:0]                    symbol_period,
  output logic                           sym_valid,
  output logic [SYMBOL_COUNT_W-1:0]      sym_count,
  output logic [SLOT_W-1:0]              sym_slot,
  output logic                           strobe_valid,
  output logic [SYMBOL_COUNT_W-1:0]      strobe_count,
  output logic [EPOCH_W-1:0]             strobe_epoch,
  output logic                           error_valid,
  output logic signed [SLOT_ERROR_W-1:0] error_value
);

  // Longest time from a photon's tick to photon_valid, in core cycles
  localparam int PHOTON_LATENCY = 8;

  // Cycles from photon_valid to sym_valid, and from boundary search to strobe
  localparam int PHOTON_STAGES = 3;
  localparam int STROBE_STAGES = 3;

  // The strobe for a boundary in tick Tb leaves one cycle after the last
  // photon of Tb can, which fixes the age at which boundaries are searched.
  localparam int STROBE_AGE = PHOTON_LATENCY + PHOTON_STAGES - STROBE_STAGES;
  localparam int HISTORY_DEPTH = STROBE_AGE + 1;
  localparam int STROBE_DELAY = STROBE_AGE + STROBE_STAGES;
  localparam int MAX_GUARD_SLOTS = 48;
  localparam int SLOTS_W = SLOT_W + 1;
  localparam int RATE_W = PHASE_FRAC_W + 1;
  localparam int HALF_FINE_W = FINE_W / 2;
  localparam int DISTANCE_W = PHASE_FRAC_W + 1;
  localparam int PERIOD_SLICES = 4;
  localparam int SLICE_W = 8;
  localparam int SLICE_PRODUCT_W = DISTANCE_W + SLICE_W;
  localparam int PRODUCT_W = DISTANCE_W + 32;

  logic drop;

  assign drop = flush || nco_loading;

  // Phase history
  // Entry a holds the phase a ticks ago and whether it is on the current
  // load. A load or a flush clears every older entry.
  logic [PHASE_W-1:0] history_phase [HISTORY_DEPTH+1];
  logic               history_running [HISTORY_DEPTH+1];

  assign history_phase[0] = nco_phase;
  assign history_running[0] = nco_running;

  for (genvar age = 1; age <= HISTORY_DEPTH; age++) begin : g_history
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history_phase[age] <= '0;
        history_running[age] <= 1'b0;
      end else begin
        history_phase[age] <= history_phase[age-1];
        history_running[age] <= history_running[age-1] && !drop;
      end
    end
  end

  // Guard slots per symbol
  logic [SLOT_W-1:0] guard_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else if (guard_slots > SLOT_W'(MAX_GUARD_SLOTS)) begin
      guard_count <= SLOT_W'(MAX_GUARD_SLOTS);
    end else begin
      guard_count <= guard_slots;
    end
  end

  // Photon stage 1: phase at the photon's tick, fine time times rate
  // The rate never exceeds one symbol per tick, so its bits above 32 are
  // left out of the product.
  logic [7:0]         photon_age;
  logic [FINE_W-1:0]  photon_fine;
  logic               photon_accept;
  logic [PHASE_W-1:0] tick_phase;
  logic               tick_running;

  assign photon_age = core_tick[7:0] - photon_epoch[FINE_W+7:FINE_W];
  assign photon_fine = photon_epoch[FINE_W-1:0];

  always_comb begin
    tick_phase = history_phase[0];
    tick_running = history_running[0];
    for (int age = 1; age <= PHOTON_LATENCY; age++) begin
      if (photon_age == 8'(age)) begin
        tick_phase = history_phase[age];
        tick_running = history_running[age];
      end
    end
  end

  assign photon_accept = photon_valid
                       && timeline_valid
                       && !drop
                       && (photon_age <= 8'(PHOTON_LATENCY))
                       && tick_running;

  logic                          product_valid;
  logic [PHASE_W-1:0]            product_phase;
  logic [RATE_W+HALF_FINE_W-1:0] product_low;
  logic [RATE_W+HALF_FINE_W-1:0] product_high;
  logic                          product_clk;

  // Every gate here also opens in reset, so that the gated registers take
  // their reset values in a simulator that never sees rst_n fall.
  rtr_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (photon_accept || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= photon_accept;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_phase <= '0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_phase <= tick_phase;
      product_low <= nco_rate[RATE_W-1:0] * photon_fine[HALF_FINE_W-1:0];
      product_high <= nco_rate[RATE_W-1:0] * photon_fine[FINE_W-1:HALF_FINE_W];
    end
  end

  // Photon stage 2: phase at the photon
  logic [PHASE_W+FINE_W-1:0] photon_sum;
  logic                      photon_phase_valid;
  logic [PHASE_W-1:0]        photon_phase;
  logic                      photon_phase_clk;

  assign photon_sum = {product_phase, FINE_W'(0)}
                    + (PHASE_W+FINE_W)'(product_low)
                    + (PHASE_W+FINE_W)'({product_high, HALF_FINE_W'(0)});

  rtr_clock_gate u_photon_phase_gate (
    .clk      (clk),
    .enable   (product_valid || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(photon_phase_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_phase_valid <= 1'b0;
    end else begin
      photon_phase_valid <= product_valid && !drop;
    end
  end

  always_ff @(posedge photon_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_phase <= '0;
    end else begin
      photon_phase <= photon_sum[PHASE_W+FINE_W-1:FINE_W];
    end
  end

  // Photon stage 3: slot and early-late error
  logic [PHASE_FRAC_W+SLOTS_W-1:0] slot_position;
  logic [SLOT_W-1:0]               slot;
  logic [SLOT_ERROR_W-1:0]         slot_fraction;
  logic                            symbol_clk;

  assign slot_position = (PHASE_FRAC_W+SLOTS_W)'({photon_phase[PHASE_FRAC_W-1:0], 4'd0})
                       + photon_phase[PHASE_FRAC_W-1:0] * guard_count;
  assign slot = slot_position[PHASE_FRAC_W+SLOT_W-1:PHASE_FRAC_W];
  assign slot_fraction = slot_position[PHASE_FRAC_W-1:PHASE_FRAC_W-SLOT_ERROR_W];

  rtr_clock_gate u_symbol_gate (
    .clk      (clk),
    .enable   (photon_phase_valid || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(symbol_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      sym_valid <= photon_phase_valid && !drop;
      error_valid <= photon_phase_valid && !drop && (slot < SLOT_W'(16));
    end
  end

  // The error is the slot fraction minus one half, which only flips its top bit.
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_count <= '0;
      sym_slot <= '0;
      error_value <= '0;
    end else begin
      sym_count <= photon_phase[PHASE_W-1:PHASE_FRAC_W];
      sym_slot <= slot;
      error_value <= {~slot_fraction[SLOT_ERROR_W-1], slot_fraction[SLOT_ERROR_W-2:0]};
    end
  end

  // Boundary search on the delayed phase
  // A count is issued only when it passes the highest count issued, so a
  // negative correction never repeats a strobe. The first phase of a load
  // sets the highest count without a strobe.
  logic [PHASE_W-1:0]        before_phase;
  logic [PHASE_W-1:0]        after_phase;
  logic [SYMBOL_COUNT_W-1:0] after_count;
  logic [SYMBOL_COUNT_W-1:0] highest_count;
  logic [SYMBOL_COUNT_W-1:0] next_count;
  logic [SYMBOL_COUNT_W-1:0] count_ahead;
  logic [PHASE_W-1:0]        boundary_distance;
  logic                      boundary_resync;
  logic                      boundary_issue;

  assign before_phase = history_phase[HISTORY_DEPTH];
  assign after_phase = history_phase[STROBE_AGE];
  assign after_count = after_phase[PHASE_W-1:PHASE_FRAC_W];
  assign next_count = highest_count + 1'b1;
  assign count_ahead = after_count - highest_count;
  assign boundary_distance = {next_count, PHASE_FRAC_W'(0)} - before_phase;
  assign boundary_resync = history_running[STROBE_AGE] && !history_running[HISTORY_DEPTH];
  assign boundary_issue = history_running[HISTORY_DEPTH]
                        && history_running[STROBE_AGE]
                        && timeline_valid
                        && !drop
                        && !count_ahead[SYMBOL_COUNT_W-1]
                        && (count_ahead != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      highest_count <= '0;
    end else if (boundary_resync) begin
      highest_count <= after_count;
    end else if (boundary_issue) begin
      highest_count <= next_count;
    end
  end

  // Strobe stage 1: distance to the boundary times the symbol period
  // The distance is at most one symbol while the phase steps by less than
  // one symbol a tick. A longer one places the boundary at the end of its tick.
  logic                      distance_valid;
  logic [SYMBOL_COUNT_W-1:0] distance_count;
  logic [DISTANCE_W-1:0]     distance;
  logic                      distance_long;
  logic                      distance_clk;

  rtr_clock_gate u_distance_gate (
    .clk      (clk),
    .enable   (boundary_issue || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(distance_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= boundary_issue;
    end
  end

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_count <= '0;
      distance <= '0;
      distance_long <= 1'b0;
    end else begin
      distance_count <= next_count;
      distance <= boundary_distance[DISTANCE_W-1:0];
      distance_long <= boundary_distance[PHASE_W-1:DISTANCE_W] != '0;
    end
  end

  // Strobe stage 2: partial products, one per byte of the period
  logic                       slice_valid;
  logic [SYMBOL_COUNT_W-1:0]  slice_count;
  logic                       slice_long;
  logic [SLICE_PRODUCT_W-1:0] slice_product [PERIOD_SLICES];
  logic                       slice_clk;

  rtr_clock_gate u_slice_gate (
    .clk      (clk),
    .enable   (distance_valid || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(slice_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= distance_valid && !drop;
    end
  end

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_count <= '0;
      slice_long <= 1'b0;
    end else begin
      slice_count <= distance_count;
      slice_long <= distance_long;
    end
  end

  for (genvar slice = 0; slice < PERIOD_SLICES; slice++) begin : g_slice
    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_product[slice] <= '0;
      end else begin
        slice_product[slice] <= distance * symbol_period[slice*SLICE_W +: SLICE_W];
      end
    end
  end

  // Strobe stage 3: boundary epoch
  // The position inside the tick runs from 0 to 4096, and 4096 is fine step 0
  // of the next tick.
  logic [PRODUCT_W-1:0]    period_product;
  logic [DISTANCE_W-1:0]   tick_position;
  logic                    position_full;
  logic [COARSE_W-1:0]     boundary_tick;
  logic [COARSE_W-1:0]     boundary_tick_next;
  logic                    strobe_clk;

  assign period_product = PRODUCT_W'(slice_product[0])
                        + PRODUCT_W'({slice_product[1], 8'd0})
                        + PRODUCT_W'({slice_product[2], 16'd0})
                        + PRODUCT_W'({slice_product[3], 24'd0});
  assign tick_position = period_product[PRODUCT_W-1:32];
  assign position_full = slice_long || (tick_position >= DISTANCE_W'(4096));
  assign boundary_tick = core_tick - COARSE_W'(STROBE_DELAY);
  assign boundary_tick_next = core_tick - COARSE_W'(STROBE_DELAY - 1);

  rtr_clock_gate u_strobe_gate (
    .clk      (clk),
    .enable   (slice_valid || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(strobe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_valid <= 1'b0;
    end else begin
      strobe_valid <= slice_valid && timeline_valid && !drop;
    end
  end

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
      strobe_epoch <= '0;
    end else if (position_full) begin
      strobe_count <= slice_count;
      strobe_epoch <= {boundary_tick_next, FINE_W'(0)};
    end else begin
      strobe_count <= slice_count;
      strobe_epoch <= {boundary_tick, tick_position[FINE_W-1:0]};
    end
  end

endmodule
