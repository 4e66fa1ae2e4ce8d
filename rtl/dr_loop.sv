// Delay-rate loop and slot NCO
// A load arms on nco_load and lands on the tick given by nco_load_tick, or on
// the next tick if that has passed, and a flush cancels it. From then on the
// NCO steps once a tick until a flush stops it. A proportional-integral filter turns each early-late
// error into a phase step and a rate change. The phase step is folded into the
// rate one cycle ahead, so that the NCO closes with a single 48-bit add.
module dr_loop
  import rtr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           flush,
  input  logic                           loop_enable,
  input  logic                           nco_load,
  input  logic [PHASE_W-1:0]             nco_phase_init,
  input  logic [PHASE_W-1:0]             nco_rate_init,
  input  logic [31:0]                    symbol_period_init,
  input  logic [COARSE_W-1:0]            nco_load_tick,
  input  logic [4:0]                     kp_shift,
  input  logic [4:0]                     ki_shift,
  input  logic [COARSE_W-1:0]            core_tick,
  input  logic                           timeline_valid,
  input  logic                           error_valid,
  input  logic signed [SLOT_ERROR_W-1:0] error_value,
  output logic [PHASE_W-1:0]             nco_phase,
  output logic [PHASE_W-1:0]             nco_rate,
  output logic [31:0]                    symbol_period,
  output logic                           nco_loading,
  output logic                           nco_running,
  output logic                           nco_load_pending,
  output logic                           loop_locked
);

  // An error of one LSB (1/4096 slot) moves the phase by 2^20 at shift 0.
  localparam int ERROR_SCALE = 20;
  localparam int TERM_W = SLOT_ERROR_W + ERROR_SCALE;
  localparam int LOCK_RUN = 256;
  localparam int LOCK_SMALL_ERROR = 512;
  localparam int LOCK_LARGE_ERROR = 1024;
  localparam int RUN_W = $clog2(LOCK_RUN);

  // Load timing
  // load_due is computed a cycle early, so that in each cycle it says whether
  // the next tick has reached the load tick.
  logic load_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_due <= 1'b0;
    end else begin
      load_due <= ({1'b0, core_tick} + (COARSE_W+1)'(2)) >= {1'b0, nco_load_tick};
    end
  end

  assign nco_loading = (nco_load || nco_load_pending) && load_due && timeline_valid && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_load_pending <= 1'b0;
    end else if (nco_loading || flush) begin
      nco_load_pending <= 1'b0;
    end else if (nco_load) begin
      nco_load_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_running <= 1'b0;
    end else if (nco_loading) begin
      nco_running <= 1'b1;
    end else if (flush) begin
      nco_running <= 1'b0;
    end
  end

  // Filter stage 1: proportional and integral terms
  logic signed [TERM_W-1:0] error_scaled;
  logic                     term_valid;
  logic signed [TERM_W-1:0] proportional_term;
  logic signed [TERM_W-1:0] integral_term;
  logic                     term_clk;

  assign error_scaled = {error_value, ERROR_SCALE'(0)};

  // Every gate here also opens in reset, so that the gated registers take
  // their reset values in a simulator that never sees rst_n fall.
  rtr_clock_gate u_term_gate (
    .clk      (clk),
    .enable   (error_valid || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(term_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= error_valid && loop_enable && nco_running && !nco_loading && !flush;
    end
  end

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_term <= '0;
      integral_term <= '0;
    end else begin
      proportional_term <= error_scaled >>> kp_shift;
      integral_term <= error_scaled >>> ki_shift;
    end
  end

  // Filter stage 2: rate and the next phase step
  // A late photon (positive error) means the NCO runs ahead, so both terms
  // are subtracted.
  logic [PHASE_W-1:0] proportional_wide;
  logic [PHASE_W-1:0] integral_wide;
  logic [PHASE_W-1:0] phase_step;
  logic               rate_clk;

  assign proportional_wide = {{(PHASE_W-TERM_W){proportional_term[TERM_W-1]}}, proportional_term};
  assign integral_wide = {{(PHASE_W-TERM_W){integral_term[TERM_W-1]}}, integral_term};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_step <= '0;
    end else if (nco_loading) begin
      phase_step <= nco_rate_init;
    end else if (term_valid) begin
      phase_step <= nco_rate - proportional_wide;
    end else begin
      phase_step <= nco_rate;
    end
  end

  rtr_clock_gate u_rate_gate (
    .clk      (clk),
    .enable   (nco_loading || term_valid || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_rate <= '0;
      symbol_period <= '0;
    end else if (nco_loading) begin
      nco_rate <= nco_rate_init;
      symbol_period <= symbol_period_init;
    end else if (term_valid) begin
      nco_rate <= nco_rate - integral_wide;
    end
  end

  // NCO update
  logic phase_clk;

  rtr_clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (nco_loading || (nco_running && timeline_valid) || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= '0;
    end else if (nco_loading) begin
      nco_phase <= nco_phase_init;
    end else if (nco_running && timeline_valid) begin
      nco_phase <= nco_phase + phase_step;
    end
  end

  // Lock detector
  logic [SLOT_ERROR_W-1:0] error_magnitude;
  logic                    error_small;
  logic                    error_large;
  logic [RUN_W-1:0]        small_run;

  assign error_magnitude = error_value[SLOT_ERROR_W-1] ? -error_value : error_value;
  assign error_small = error_magnitude < SLOT_ERROR_W'(LOCK_SMALL_ERROR);
  assign error_large = error_magnitude >= SLOT_ERROR_W'(LOCK_LARGE_ERROR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_run <= '0;
      loop_locked <= 1'b0;
    end else if (flush || !loop_enable) begin
      small_run <= '0;
      loop_locked <= 1'b0;
    end else if (error_valid && error_small) begin
      if (small_run == RUN_W'(LOCK_RUN - 1)) begin
        loop_locked <= 1'b1;
      end else begin
        small_run <= small_run + 1'b1;
      end
    end else if (error_valid) begin
      small_run <= '0;
      if (error_large) begin
        loop_locked <= 1'b0;
      end
    end
  end

endmodule
