// The sweep and lock of the correlator bank move on strobes. A base decided at
// strobe n applies to photons of count n + 2 on, so we keep the decisions of
// the last two strobes beside the applied base and give each released photon
// the base of its own count. Lane symbol n + 1 then closes void, and the
// detection of the close at strobe n is acted on at strobe n + 3.
module corr_sweep
  import rtr_pkg::*;
#(
  parameter int NUM_LANES = rtr_pkg::NUM_LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Return to idle: flush, NCO load, acq_enable low or a guard change
  input  logic                      stop,
  input  logic [SLOT_W:0]           symbol_slots,
  input  logic [15:0]               frame_symbols,

  input  logic                      strobe_valid,
  input  logic [SYMBOL_COUNT_W-1:0] strobe_count,

  // NCO load, after which the first strobe is load_count + 1
  input  logic                      load,
  input  logic [SYMBOL_COUNT_W-1:0] load_count,

  // Close of this cycle's strobe
  output logic                      close_void,
  output logic [SLOT_W-1:0]         close_base,

  // Detection of an earlier close, from the arbitration
  input  logic                      detect_valid,
  input  logic [1:0]                detect_strobe,
  input  logic [SLOT_W-1:0]         detect_base,

  // Photon release, counts from last_count to last_count + 2
  output logic                      active,
  output logic [SYMBOL_COUNT_W-1:0] last_count,
  input  logic [1:0]                photon_ahead,
  output logic [SLOT_W-1:0]         photon_base,

  output logic                      acq_locked,
  output logic [SLOT_W-1:0]         sweep_base
);

  localparam int STEP_W = 17;
  localparam logic [STEP_W-1:0] WAIT_SYMBOLS = STEP_W'(MARKER_SYMBOLS);

  // Bases: applied up to last_count, decided at last_count - 1 (near) and
  // at last_count (far)
  logic [SLOT_W-1:0] base_applied;
  logic              near_valid;
  logic [SLOT_W-1:0] near_base;
  logic              far_valid;
  logic [SLOT_W-1:0] far_base;
  logic [2:0]        changed;

  always_comb begin
    photon_base = base_applied;
    if (photon_ahead == 2'd2 && far_valid) begin
      photon_base = far_base;
    end else if (photon_ahead != 2'd0 && near_valid) begin
      photon_base = near_base;
    end
  end

  // Detections waiting for strobe n + 3, by strobe count
  logic              record_valid [4];
  logic [SLOT_W-1:0] record_base [4];
  logic [1:0]        acting_strobe;
  logic              acting;
  logic [SLOT_W-1:0] acting_base;
  logic              bypass;

  assign acting_strobe = strobe_count[1:0] - 2'd3;
  assign bypass = detect_valid && detect_strobe == acting_strobe;
  assign acting = bypass || record_valid[acting_strobe];
  assign acting_base = bypass ? detect_base : record_base[acting_strobe];

  // Strobe handling
  logic               locked;
  logic [STEP_W-1:0]  steps;
  logic [STEP_W-1:0]  steps_next;
  logic [SLOT_W-1:0]  dwell_base;
  logic [SLOT_W+1:0]  dwell_stepped;
  logic               last_dwell;
  logic [STEP_W-1:0]  dwell_length;
  logic               activate;
  logic               process;
  logic               request;
  logic [SLOT_W-1:0]  requested;
  logic               decided;

  assign steps_next = steps + 1'b1;
  assign dwell_stepped = {2'b00, dwell_base} + (SLOT_W + 2)'(NUM_LANES);
  assign last_dwell = dwell_stepped >= {1'b0, symbol_slots};
  assign dwell_length = {1'b0, frame_symbols} + (last_dwell ? WAIT_SYMBOLS : '0);
  assign activate = strobe_valid && !stop && !active;
  assign process = strobe_valid && !stop && active;

  assign close_void = !process || changed[2];
  assign close_base = base_applied;

  always_comb begin
    request = 1'b0;
    requested = '0;
    if (acting) begin
      request = 1'b1;
      requested = acting_base;
    end else if (locked && steps_next >= {frame_symbols, 1'b0}) begin
      request = 1'b1;
    end else if (!locked && steps_next >= dwell_length) begin
      request = 1'b1;
      requested = last_dwell ? '0 : SLOT_W'(dwell_stepped);
    end
  end

  assign decided = process && request && requested != sweep_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      locked <= 1'b0;
      last_count <= '0;
      steps <= '0;
      dwell_base <= '0;
      base_applied <= '0;
      near_valid <= 1'b0;
      near_base <= '0;
      far_valid <= 1'b0;
      far_base <= '0;
      changed <= '1;
      sweep_base <= '0;
    end else begin
      if (load) begin
        last_count <= load_count;
      end else if (strobe_valid) begin
        last_count <= strobe_count;
      end

      if (stop) begin
        active <= 1'b0;
        locked <= 1'b0;
        base_applied <= '0;
        near_valid <= 1'b0;
        far_valid <= 1'b0;
        changed <= '1;
        sweep_base <= '0;
      end else if (activate) begin
        active <= 1'b1;
        locked <= 1'b0;
        steps <= '0;
        dwell_base <= '0;
        base_applied <= '0;
        near_valid <= 1'b0;
        far_valid <= 1'b0;
        changed <= '1;
        sweep_base <= '0;
      end else if (process) begin
        if (near_valid) begin
          base_applied <= near_base;
        end
        near_valid <= far_valid;
        near_base <= far_base;
        far_valid <= decided;
        far_base <= requested;
        changed <= {changed[1:0], decided};
        if (decided) begin
          sweep_base <= requested;
        end

        if (acting) begin
          locked <= 1'b1;
          steps <= '0;
        end else if (locked && steps_next >= {frame_symbols, 1'b0}) begin
          locked <= 1'b0;
          steps <= '0;
          dwell_base <= '0;
        end else if (!locked && steps_next >= dwell_length) begin
          steps <= '0;
          dwell_base <= requested;
        end else begin
          steps <= steps_next;
        end
      end
    end
  end

  // Detection table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        record_valid[entry] <= 1'b0;
        record_base[entry] <= '0;
      end
    end else if (stop || activate) begin
      for (int entry = 0; entry < 4; entry++) begin
        record_valid[entry] <= 1'b0;
      end
    end else begin
      if (process) begin
        record_valid[acting_strobe] <= 1'b0;
      end
      if (detect_valid && !(process && bypass)) begin
        record_valid[detect_strobe] <= 1'b1;
        record_base[detect_strobe] <= detect_base;
      end
    end
  end

  assign acq_locked = locked;

endmodule
