// Register file in the core domain
// Requests from the SPI slave arrive as a toggle with held address and
// data. The toggle is synchronised, the held fields are copied, and the
// next cycle applies a write or fetches read data, then the acknowledge
// toggles back. Settings are reset only by rst_n, the slip flag also by a
// core reset, and reading the low word of a wide status value snapshots
// the rest of it.
module reg_file
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        regs_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_read,
  input  logic [6:0]  request_address,
  input  logic [15:0] request_data,
  output logic        ack_toggle,
  output logic [15:0] read_data,
  input  rtr_status_t status,
  output rtr_config_t cfg,
  output logic        nco_load,
  output logic        core_soft_reset,
  output logic        evt_soft_reset,
  output logic        mbist_start,
  input  logic        mbist_busy
);

  localparam logic [15:0] CHIP_ID = 16'h5254;
  localparam int SOFT_RESET_CYCLES = 16;

  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_COMMAND = 7'h02;
  localparam logic [6:0] ADDR_FLAGS = 7'h03;
  localparam logic [6:0] ADDR_MBIST_CTRL = 7'h0B;

  // Settings map: bits kept and reset value of each word, 0x00 to 0x3F
  function automatic logic [15:0] setting_mask(int address);
    case (address)
      'h01: return 16'h011F;
      'h04: return 16'h003F;
      'h05: return 16'hFFFF;
      'h06: return 16'h003F;
      'h07: return 16'h1F1F;
      'h08: return 16'h001F;
      'h09: return 16'h0FFF;
      'h0A: return 16'hFFFF;
      'h10, 'h11, 'h12, 'h13, 'h14, 'h15, 'h16, 'h17: return 16'hFFFF;
      'h18, 'h19, 'h1A: return 16'hFFFF;
      'h1C, 'h1D, 'h1E: return 16'hFFFF;
      'h20, 'h21: return 16'hFFFF;
      'h24, 'h25, 'h26: return 16'hFFFF;
      'h28, 'h29, 'h2A: return 16'hFFFF;
      'h2B: return 16'h0FFF;
      'h2C, 'h2D, 'h2E: return 16'hFFFF;
      'h2F: return 16'h0FFF;
      'h30, 'h31, 'h32: return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] setting_reset(int address);
    case (address)
      'h04: return 16'd4;
      'h05: return 16'd256;
      'h06: return 16'd28;
      'h07: return 16'h1008;
      'h08: return 16'd12;
      'h0A: return 16'd64;
      default: return 16'h0000;
    endcase
  endfunction

  // Request crossing
  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        access;
  logic        access_read;
  logic [6:0]  access_address;
  logic [15:0] access_data;
  logic        access_clk;

  rtr_sync u_request_sync (
    .clk  (clk),
    .rst_n(regs_rst_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  assign request_new = request_sync ^ request_seen;

  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      request_seen <= 1'b0;
      access <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access <= request_new;
      if (access)
        ack_toggle <= request_seen;
    end
  end

  rtr_clock_gate u_access_gate (
    .clk      (clk),
    .enable   (request_new | ~regs_rst_n),
    .scan_en  (scan_en),
    .clk_gated(access_clk)
  );

  always_ff @(posedge access_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      access_read <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_read <= request_read;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  logic write;

  assign write = access & ~access_read;

  // Settings words
  // Every clock gate here also opens while regs_rst_n is low, so that the
  // reset values load even in a simulator that starts with the reset
  // already asserted and never sees its falling edge.
  logic [15:0] setting [64];

  for (genvar address = 0; address < 64; address++) begin : g_setting
    if (setting_mask(address) == 16'h0000) begin : g_none
      assign setting[address] = 16'h0000;
    end else begin : g_word
      logic        word_clk;
      logic [15:0] word;

      rtr_clock_gate u_word_gate (
        .clk      (clk),
        .enable   ((write && access_address == 7'(address)) || !regs_rst_n),
        .scan_en  (scan_en),
        .clk_gated(word_clk)
      );

      always_ff @(posedge word_clk or negedge regs_rst_n) begin
        if (!regs_rst_n)
          word <= setting_reset(address);
        else
          word <= access_data & setting_mask(address);
      end

      assign setting[address] = word;
    end
  end

  always_comb begin
    cfg.intake_enable = setting['h01][0];
    cfg.acq_enable = setting['h01][1];
    cfg.range_enable = setting['h01][2];
    cfg.loop_enable = setting['h01][3];
    cfg.result_enable = setting['h01][4];
    cfg.guard_slots = setting['h04][SLOT_W-1:0];
    cfg.frame_symbols = setting['h05];
    cfg.match_threshold = setting['h06][MATCH_W-1:0];
    cfg.loop_kp_shift = setting['h07][4:0];
    cfg.loop_ki_shift = setting['h07][12:8];
    cfg.bin_shift = setting['h08][4:0];
    cfg.search_lag = setting['h09][SCHED_INDEX_W-1:0];
    cfg.hist_markers = setting['h0A];
    cfg.marker_pattern = {setting['h17], setting['h16], setting['h15], setting['h14],
                          setting['h13], setting['h12], setting['h11], setting['h10]};
    cfg.nco_phase_init = {setting['h1A], setting['h19], setting['h18]};
    cfg.nco_rate_init = {setting['h1E], setting['h1D], setting['h1C]};
    cfg.symbol_period_init = {setting['h21], setting['h20]};
    cfg.nco_load_tick = {setting['h26], setting['h25], setting['h24]};
    cfg.window_start = {setting['h2B][11:0], setting['h2A], setting['h29], setting['h28]};
    cfg.far_start = {setting['h2F][11:0], setting['h2E], setting['h2D], setting['h2C]};
    cfg.far_period = {setting['h32], setting['h31], setting['h30]};
  end

  // Soft resets, the NCO load and the memory test start
  // Both soft resets stay low in test modes, where the reset synchronisers
  // pass their inputs straight through and a scan register must not reach
  // a reset. A memory test run holds the core reset like a soft reset.
  logic       command;
  logic [4:0] hold_count;
  logic [4:0] hold_count_next;
  logic       core_hold;

  assign command = write && access_address == ADDR_COMMAND;

  always_comb begin
    hold_count_next = hold_count;
    if (command && access_data[0])
      hold_count_next = 5'(SOFT_RESET_CYCLES);
    else if (hold_count != 5'd0)
      hold_count_next = hold_count - 1'b1;
  end

  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      hold_count <= '0;
      core_hold <= 1'b0;
      nco_load <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      hold_count <= hold_count_next;
      core_hold <= hold_count_next != 5'd0 || mbist_busy;
      nco_load <= command && access_data[1] && !access_data[0];
      mbist_start <= write && access_address == ADDR_MBIST_CTRL && access_data[0];
    end
  end

  assign core_soft_reset = core_hold & ~test_mode;
  assign evt_soft_reset = setting['h01][8] & ~test_mode;

  // Sticky slip flag
  // A core reset clears it with the rest of the status, and a slip in the
  // cycle of a write-one-to-clear wins.
  logic timeline_slip_flag;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      timeline_slip_flag <= 1'b0;
    else if (status.timeline_slip)
      timeline_slip_flag <= 1'b1;
    else if (write && access_address == ADDR_FLAGS && access_data[1])
      timeline_slip_flag <= 1'b0;
  end

  // Read data and wide snapshots
  logic [15:0] read_value;
  logic [43:0] wide_upper;
  logic        wide_low;
  logic [43:0] snapshot;
  logic        read_clk;
  logic        snapshot_clk;

  always_comb begin
    read_value = 16'h0000;
    wide_upper = '0;
    wide_low = 1'b0;
    case (access_address)
      7'h00: read_value = CHIP_ID;
      7'h03: read_value = {9'd0, status.nco_load_pending, status.nco_running, status.loop_locked,
                           status.acq_locked, status.hist_cleared, timeline_slip_flag, status.timeline_valid};
      7'h40: read_value = status.events_discarded;
      7'h41: read_value = status.events_held;
      7'h42: read_value = status.tdc_errors;
      7'h43: read_value = status.slip_count;
      7'h44: read_value = status.photons;
      7'h45: read_value = status.tx_markers;
      7'h46: read_value = status.sched_overflows;
      7'h47: read_value = status.search_stalls;
      7'h48: read_value = status.markers_dropped;
      7'h49: read_value = status.last_search_cycles;
      7'h4A: read_value = status.detections;
      7'h4B: read_value = 16'(status.sweep_base);
      7'h4C: read_value = status.offset_count;
      7'h4D: read_value = status.packets_dropped;
      7'h63: read_value = {2'd0, status.mbist.macro_fail, 4'd0, status.mbist.rejected,
                           status.mbist.fail, status.mbist.done, status.mbist.running};
      7'h64: begin
        {wide_upper, read_value} = 60'({status.mbist.background, status.mbist.element,
                                        status.mbist.macro, status.mbist.fail_bit,
                                        status.mbist.address});
        wide_low = 1'b1;
      end
      7'h50: begin
        {wide_upper, read_value} = 60'(status.nco_rate);
        wide_low = 1'b1;
      end
      7'h54: begin
        {wide_upper, read_value} = status.last_marker_epoch;
        wide_low = 1'b1;
      end
      7'h58: begin
        {wide_upper, read_value} = 60'(status.offset_sum);
        wide_low = 1'b1;
      end
      7'h5C: begin
        {wide_upper, read_value} = 60'(status.drift_sum);
        wide_low = 1'b1;
      end
      7'h60: begin
        {wide_upper, read_value} = 60'(status.first_tick);
        wide_low = 1'b1;
      end
      7'h51, 7'h55, 7'h59, 7'h5D, 7'h61, 7'h65: read_value = snapshot[15:0];
      7'h52, 7'h56, 7'h5A, 7'h5E, 7'h62: read_value = snapshot[31:16];
      7'h57: read_value = 16'(snapshot[43:32]);
      default: read_value = setting[access_address[5:0]] & {16{~access_address[6]}};
    endcase
  end

  rtr_clock_gate u_read_gate (
    .clk      (clk),
    .enable   ((access & access_read) | ~regs_rst_n),
    .scan_en  (scan_en),
    .clk_gated(read_clk)
  );

  always_ff @(posedge read_clk or negedge regs_rst_n) begin
    if (!regs_rst_n)
      read_data <= '0;
    else
      read_data <= read_value;
  end

  rtr_clock_gate u_snapshot_gate (
    .clk      (clk),
    .enable   ((access & access_read & wide_low) | ~regs_rst_n),
    .scan_en  (scan_en),
    .clk_gated(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge regs_rst_n) begin
    if (!regs_rst_n)
      snapshot <= '0;
    else
      snapshot <= wide_upper;
  end

endmodule
