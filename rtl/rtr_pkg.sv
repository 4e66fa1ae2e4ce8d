// Owyhee-RTR shared types and sizes
package rtr_pkg;

  // Timeline
  localparam int COARSE_W = 48;
  localparam int FINE_W = 12;
  localparam int EPOCH_W = COARSE_W + FINE_W;
  localparam int STAMP_W = 8;

  // Slot NCO, Q16.32 symbols
  localparam int PHASE_W = 48;
  localparam int PHASE_FRAC_W = 32;
  localparam int SYMBOL_COUNT_W = PHASE_W - PHASE_FRAC_W;
  localparam int SLOT_ERROR_W = 12;
  localparam int SLOT_W = 6;

  // Correlator, lane count set from the first synthesis
  localparam int NUM_LANES = 8;
  localparam int MARKER_SYMBOLS = 32;
  localparam int MATCH_W = 6;
  localparam int MAX_ALIGNMENTS = 64;

  // Schedule and histogram
  localparam int SCHED_BANKS = 4;
  localparam int SCHED_ROWS = 1024;
  localparam int SCHED_INDEX_W = 12;
  localparam int BIN_W = 10;
  localparam int HIST_WORD_W = 32;
  localparam int HIT_QUEUE_DEPTH = 32;

  // Result port
  localparam int RESULT_W = 16;

  // Memory test
  localparam int MBIST_MACROS = 6;
  localparam int MBIST_ADDR_W = 10;

  // One memory test operation, driven to every collar
  typedef struct packed {
    logic                    select;
    logic                    enable;
    logic                    write;
    logic [MBIST_ADDR_W-1:0] address;
    logic                    data;
    logic                    compare;
    logic                    expect_value;
  } mbist_op_t;

  // Memory test status and first failure
  typedef struct packed {
    logic                    running;
    logic                    done;
    logic                    fail;
    logic                    rejected;
    logic [MBIST_MACROS-1:0] macro_fail;
    logic                    background;
    logic [2:0]              element;
    logic [2:0]              macro;
    logic [5:0]              fail_bit;
    logic [MBIST_ADDR_W-1:0] address;
  } mbist_status_t;

  // Configuration from the register file, held stable in the core domain
  typedef struct packed {
    logic                      intake_enable;
    logic                      acq_enable;
    logic                      range_enable;
    logic                      loop_enable;
    logic                      result_enable;
    logic [SLOT_W-1:0]         guard_slots;
    logic [15:0]               frame_symbols;
    logic [4*MARKER_SYMBOLS-1:0] marker_pattern;
    logic [MATCH_W-1:0]        match_threshold;
    logic [PHASE_W-1:0]        nco_phase_init;
    logic [PHASE_W-1:0]        nco_rate_init;
    logic [31:0]               symbol_period_init;
    logic [4:0]                loop_kp_shift;
    logic [4:0]                loop_ki_shift;
    logic [EPOCH_W-1:0]        window_start;
    logic [4:0]                bin_shift;
    logic [SCHED_INDEX_W-1:0]  search_lag;
    logic [15:0]               hist_markers;
    logic [EPOCH_W-1:0]        far_start;
    logic [COARSE_W-1:0]       far_period;
    logic [COARSE_W-1:0]       nco_load_tick;
  } rtr_config_t;

  // Counters and state read back through the register file
  typedef struct packed {
    logic                      timeline_valid;
    logic                      timeline_slip;
    logic [15:0]               events_discarded;
    logic [15:0]               tdc_errors;
    logic [15:0]               slip_count;
    logic [15:0]               photons;
    logic [15:0]               tx_markers;
    logic [15:0]               sched_overflows;
    logic [15:0]               search_stalls;
    logic [15:0]               markers_dropped;
    logic                      hist_cleared;
    logic [15:0]               last_search_cycles;
    logic                      acq_locked;
    logic [5:0]                sweep_base;
    logic [15:0]               detections;
    logic [PHASE_W-1:0]        nco_rate;
    logic                      loop_locked;
    logic [EPOCH_W-1:0]        last_marker_epoch;
    logic [COARSE_W-1:0]       offset_sum;
    logic [COARSE_W-1:0]       drift_sum;
    logic [15:0]               offset_count;
    logic [15:0]               events_held;
    logic [15:0]               packets_dropped;
    logic                      nco_running;
    logic                      nco_load_pending;
    logic [COARSE_W-1:0]       first_tick;
    mbist_status_t             mbist;
  } rtr_status_t;

endpackage
