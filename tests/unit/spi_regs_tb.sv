// Unit testbench for the SPI slave and register file
`timescale 1ns / 1ps

module spi_regs_tb;
  import rtr_pkg::*;

  // Core clock and resets as rtr_core builds them
  logic clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic regs_rst_n;
  logic core_rst_n;
  logic core_soft_reset;
  logic evt_soft_reset;
  logic nco_load;

  always #5 clk = ~clk;

  rtr_reset_sync u_regs_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(regs_rst_n)
  );

  rtr_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n & ~core_soft_reset),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // SPI pins
  logic spi_sclk = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  rtr_status_t status;
  rtr_config_t cfg;

  spi_regs dut (
    .spi_sclk       (spi_sclk),
    .spi_csn        (spi_csn),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clk            (clk),
    .regs_rst_n     (regs_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .status         (status),
    .cfg            (cfg),
    .nco_load       (nco_load),
    .core_soft_reset(core_soft_reset),
    .evt_soft_reset (evt_soft_reset)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // SPI master
  realtime half_period = 50.0;
  bit      miso_allowed = 1'b0;

  // MOSI changes after the falling edge, MISO is taken on the rising one.
  // A frame may be cut after cut_after bits, and rst_n may be pulsed low
  // while bit reset_at is shifted.
  task automatic transfer(input logic [63:0] out_bits, input int bits, output logic [63:0] in_bits,
                          input int cut_after = 99, input int reset_at = -1);
    in_bits = '0;
    spi_csn = 1'b0;
    spi_mosi = out_bits[bits-1];
    #(half_period);
    for (int i = 0; i < bits && i < cut_after; i++) begin
      if (i == reset_at) begin
        rst_n = 1'b0;
        #(half_period / 2);
        rst_n = 1'b1;
        #(half_period / 2);
      end
      spi_sclk = 1'b1;
      in_bits[bits-1-i] = spi_miso;
      #(half_period);
      spi_sclk = 1'b0;
      if (i < bits - 1)
        spi_mosi = out_bits[bits-2-i];
      #(half_period);
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(2 * half_period);
  endtask

  task automatic spi_write(input int address, input logic [15:0] data, input int cut_after = 99,
                           input int reset_at = -1, input int bits = 24);
    logic [63:0] unused;
    logic [63:0] frame;
    frame = {40'd0, 1'b0, 7'(address), data};
    if (bits == 32)
      frame = {32'd0, 1'b0, 7'(address), data, 8'hA5};

    miso_allowed = 1'b0;
    transfer(frame, bits, unused, cut_after, reset_at);
  endtask

  task automatic spi_read(input int address, output logic [15:0] data, output logic ready);
    logic [63:0] in_bits;
    miso_allowed = 1'b1;
    transfer({32'd0, 1'b1, 7'(address), 24'd0}, 32, in_bits);
    miso_allowed = 1'b0;
    if (in_bits[31:17] != 0)
      fail($sformatf("MISO high before the ready flag: %h", in_bits));
    ready = in_bits[16];
    data = in_bits[15:0];
  endtask

  task automatic expect_read(input int address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    logic        ready;
    spi_read(address, data, ready);
    if (!ready)
      fail($sformatf("%s: read of %h not ready", what, address));
    else if (data !== expected)
      fail($sformatf("%s: read %h gave %h, expected %h", what, address, data, expected));
  endtask

  // MISO stays low outside read frames
  always @(posedge spi_sclk or negedge spi_csn)
    if (!miso_allowed && spi_miso !== 1'b0)
      fail("MISO high outside a read");

  always @(posedge clk)
    if (spi_csn && spi_miso !== 1'b0 && rst_n)
      fail("MISO high while deselected");

  // Model of the settings
  logic [15:0] model [64];
  logic [15:0] mask [64];

  function automatic logic [15:0] map_mask(int address);
    case (address)
      'h01: return 16'h011F;
      'h04, 'h06: return 16'h003F;
      'h05, 'h0A: return 16'hFFFF;
      'h07: return 16'h1F1F;
      'h08: return 16'h001F;
      'h09: return 16'h0FFF;
      'h2B, 'h2F: return 16'h0FFF;
      default: begin
        if ((address >= 'h10 && address <= 'h1A) || (address >= 'h1C && address <= 'h1E) ||
            address == 'h20 || address == 'h21 || (address >= 'h24 && address <= 'h26) ||
            (address >= 'h28 && address <= 'h2E) || (address >= 'h30 && address <= 'h32))
          return 16'hFFFF;
        return 16'h0000;
      end
    endcase
  endfunction

  task automatic model_reset();
    for (int a = 0; a < 64; a++) begin
      mask[a] = map_mask(a);
      model[a] = 16'h0000;
    end
    model['h04] = 4;
    model['h05] = 256;
    model['h06] = 28;
    model['h07] = 16'h1008;
    model['h08] = 12;
    model['h0A] = 64;
  endtask

  task automatic check_cfg(string where);
    rtr_config_t expected;
    expected.intake_enable = model['h01][0];
    expected.acq_enable = model['h01][1];
    expected.range_enable = model['h01][2];
    expected.loop_enable = model['h01][3];
    expected.result_enable = model['h01][4];
    expected.guard_slots = model['h04][5:0];
    expected.frame_symbols = model['h05];
    expected.match_threshold = model['h06][5:0];
    expected.loop_kp_shift = model['h07][4:0];
    expected.loop_ki_shift = model['h07][12:8];
    expected.bin_shift = model['h08][4:0];
    expected.search_lag = model['h09][11:0];
    expected.hist_markers = model['h0A];
    for (int j = 0; j < 8; j++)
      expected.marker_pattern[16*j +: 16] = model['h10 + j];
    expected.nco_phase_init = {model['h1A], model['h19], model['h18]};
    expected.nco_rate_init = {model['h1E], model['h1D], model['h1C]};
    expected.symbol_period_init = {model['h21], model['h20]};
    expected.nco_load_tick = {model['h26], model['h25], model['h24]};
    expected.window_start = {model['h2B][11:0], model['h2A], model['h29], model['h28]};
    expected.far_start = {model['h2F][11:0], model['h2E], model['h2D], model['h2C]};
    expected.far_period = {model['h32], model['h31], model['h30]};
    if (cfg !== expected)
      fail($sformatf("%s: configuration differs from the writes", where));
    if (evt_soft_reset !== model['h01][8])
      fail($sformatf("%s: evt_soft_reset %b", where, evt_soft_reset));
  endtask

  task automatic check_all_settings(string where);
    for (int a = 0; a < 64; a++)
      if (a != 'h03)
        expect_read(a, a == 0 ? 16'h5254 : model[a], where);
    check_cfg(where);
  endtask

  // Pulse monitors
  int nco_loads = 0;
  int soft_reset_cycles = 0;

  always @(posedge clk) begin
    if (nco_load)
      nco_loads++;
    if (core_soft_reset)
      soft_reset_cycles++;
  end

  // A slip pulse placed in the cycle that applies a write to FLAGS
  bit slip_on_clear = 1'b0;

  always @(negedge clk) begin
    status.timeline_slip = 1'b0;
    if (slip_on_clear && dut.u_reg_file.access && !dut.u_reg_file.access_read &&
        dut.u_reg_file.access_address == 7'h03)
      status.timeline_slip = 1'b1;
  end

  task automatic slip_pulse();
    @(negedge clk);
    #1 status.timeline_slip = 1'b1;
    @(negedge clk);
  endtask

  // Soft reset started from outside the SPI path, timed from a frame start
  event start_core_reset;

  initial forever begin
    @(start_core_reset);
    #(half_period + 23 * 2 * half_period - 60);
    force dut.u_reg_file.hold_count = 5'd16;
    @(posedge clk);
    #1 release dut.u_reg_file.hold_count;
  end

  // Core reset state when a write to GUARD_SLOTS is applied
  bit core_reset_at_write = 1'b0;

  always @(posedge clk)
    if (dut.u_reg_file.write && dut.u_reg_file.access_address == 7'h04)
      core_reset_at_write = core_rst_n;

  // Test sequence
  logic [15:0] data;
  logic        ready;
  logic [59:0] wide;
  logic [63:0] unused_bits;
  int          loads_before;

  initial begin
    rst_n = 1'b0;
    status = '0;
    model_reset();
    #95;
    rst_n = 1'b1;
    #100;

    // First access after rst_n, then reset values
    spi_write('h05, 16'h1234);
    model['h05] = 16'h1234;
    expect_read('h05, 16'h1234, "first write after rst_n");
    check_all_settings("reset values");

    // Every settings word, each read in the next frame
    for (int a = 0; a < 64; a++) begin
      logic [15:0] value;
      if (a == 'h02 || a == 'h03)
        continue;
      value = 16'($urandom());
      if (a == 'h01)
        value[8] = 1'b0;
      spi_write(a, value);
      model[a] = value & mask[a];
      expect_read(a, a == 0 ? 16'h5254 : model[a], "read after write");
    end
    check_cfg("all words");

    // Bits past the 24th of a write and a frame cut by spi_csn
    spi_write('h09, 16'h0ABC, 99, -1, 32);
    model['h09] = 16'h0ABC;
    expect_read('h09, 16'h0ABC, "long write frame");
    spi_write('h09, 16'h0123, 20);
    expect_read('h09, 16'h0ABC, "write cut by spi_csn");

    // rst_n pulsed inside the command byte of a write: none of it applies
    spi_write('h0A, 16'h5555, 99, 4);
    model_reset();
    @(posedge clk);
    if (cfg.hist_markers !== 16'd64)
      fail($sformatf("write with rst_n in its command byte applied: hist_markers %0d", cfg.hist_markers));

    // rst_n pulsed inside a frame whose remaining 24 bits form a whole
    // write: the rest of the frame is ignored, and the next frame is the
    // first access after the reset
    miso_allowed = 1'b1;
    transfer({32'd0, 8'h3C, 1'b0, 7'h0A, 16'h7777}, 32, unused_bits, 99, 8);
    miso_allowed = 1'b0;
    model_reset();
    @(posedge clk);
    if (cfg.hist_markers !== 16'd64)
      fail($sformatf("write across rst_n applied: hist_markers %0d", cfg.hist_markers));
    spi_write('h0A, 16'h0042);
    model['h0A] = 16'h0042;
    expect_read('h0A, 16'h0042, "first write after a cut frame");
    check_all_settings("after rst_n");

    // Status values, wide ones through the snapshot
    status.events_discarded = 16'h1111;
    status.events_held = 16'h2222;
    status.tdc_errors = 16'h3333;
    status.slip_count = 16'h4444;
    status.photons = 16'h5555;
    status.tx_markers = 16'h6666;
    status.sched_overflows = 16'h7777;
    status.search_stalls = 16'h8888;
    status.markers_dropped = 16'h9999;
    status.last_search_cycles = 16'hAAAA;
    status.detections = 16'hBBBB;
    status.sweep_base = 6'h2D;
    status.offset_count = 16'hCCCC;
    status.packets_dropped = 16'hDDDD;
    status.timeline_valid = 1'b1;
    status.hist_cleared = 1'b1;
    status.acq_locked = 1'b0;
    status.loop_locked = 1'b1;
    status.nco_running = 1'b0;
    status.nco_load_pending = 1'b1;
    expect_read('h40, 16'h1111, "EVENTS_DISCARDED");
    expect_read('h41, 16'h2222, "EVENTS_HELD");
    expect_read('h42, 16'h3333, "TDC_ERRORS");
    expect_read('h43, 16'h4444, "SLIP_COUNT");
    expect_read('h44, 16'h5555, "PHOTONS");
    expect_read('h45, 16'h6666, "TX_MARKERS");
    expect_read('h46, 16'h7777, "SCHED_OVERFLOWS");
    expect_read('h47, 16'h8888, "SEARCH_STALLS");
    expect_read('h48, 16'h9999, "MARKERS_DROPPED");
    expect_read('h49, 16'hAAAA, "LAST_SEARCH_CYCLES");
    expect_read('h4A, 16'hBBBB, "DETECTIONS");
    expect_read('h4B, 16'h002D, "SWEEP_BASE");
    expect_read('h4C, 16'hCCCC, "OFFSET_COUNT");
    expect_read('h4D, 16'hDDDD, "PACKETS_DROPPED");
    expect_read('h4E, 16'h0000, "unlisted status");
    expect_read('h03, 16'h0055, "FLAGS");

    wide = 60'h123_4567_89AB_CDEF;
    status.last_marker_epoch = wide;
    expect_read('h54, wide[15:0], "LAST_MARKER_EPOCH low");
    status.last_marker_epoch = ~wide;
    expect_read('h55, wide[31:16], "LAST_MARKER_EPOCH word 1");
    expect_read('h56, wide[47:32], "LAST_MARKER_EPOCH word 2");
    expect_read('h57, 16'(wide[59:48]), "LAST_MARKER_EPOCH word 3");
    status.nco_rate = 48'hFEDC_BA98_7654;
    status.offset_sum = 48'h1357_9BDF_2468;
    status.drift_sum = 48'h0F0F_F0F0_A5A5;
    status.first_tick = 48'h0000_0001_0002;
    expect_read('h50, 16'h7654, "NCO_RATE_NOW low");
    status.nco_rate = '0;
    expect_read('h51, 16'hBA98, "NCO_RATE_NOW word 1");
    expect_read('h52, 16'hFEDC, "NCO_RATE_NOW word 2");
    expect_read('h53, 16'h0000, "unlisted wide word");
    expect_read('h58, 16'h2468, "OFFSET_SUM low");
    expect_read('h59, 16'h9BDF, "OFFSET_SUM word 1");
    expect_read('h5A, 16'h1357, "OFFSET_SUM word 2");
    expect_read('h5C, 16'hA5A5, "DRIFT_SUM low");
    expect_read('h5E, 16'h0F0F, "DRIFT_SUM word 2");
    expect_read('h60, 16'h0002, "FIRST_TICK low");
    expect_read('h61, 16'h0001, "FIRST_TICK word 1");
    expect_read('h62, 16'h0000, "FIRST_TICK word 2");

    // Sticky slip flag, its clear, and a slip in the cycle of the clear
    slip_pulse();
    expect_read('h03, 16'h0057, "slip flag set");
    spi_write('h03, 16'h0002);
    expect_read('h03, 16'h0055, "slip flag cleared");
    slip_on_clear = 1'b1;
    spi_write('h03, 16'h0002);
    slip_on_clear = 1'b0;
    expect_read('h03, 16'h0057, "slip in the cycle of the clear");
    spi_write('h03, 16'h0002);

    // NCO load and core soft reset
    loads_before = nco_loads;
    spi_write('h02, 16'h0002);
    if (nco_loads != loads_before + 1)
      fail($sformatf("nco_load pulsed %0d times", nco_loads - loads_before));
    slip_pulse();
    soft_reset_cycles = 0;
    spi_write('h02, 16'h0003);
    if (nco_loads != loads_before + 1)
      fail("nco_load pulsed in the same write as core_soft_reset");
    if (soft_reset_cycles != 16)
      fail($sformatf("core_soft_reset held %0d cycles", soft_reset_cycles));
    expect_read('h03, 16'h0055, "slip flag after a core reset");
    check_all_settings("after core soft reset");

    // A write that ends while the core is in reset is applied. The soft
    // reset is started through the hold counter just before the write's
    // 24th bit, which no second SPI frame could do in time.
    core_reset_at_write = 1'b1;
    -> start_core_reset;
    spi_write('h04, 16'h0021);
    model['h04] = 16'h0021;
    if (core_reset_at_write)
      fail("the write did not end inside the core reset");
    check_all_settings("write during a core soft reset");

    // CTRL drives evt_soft_reset, and test_mode holds both soft resets low
    spi_write('h01, 16'h0100);
    model['h01] = 16'h0100;
    check_cfg("evt_soft_reset set");
    test_mode = 1'b1;
    force dut.u_reg_file.core_hold = 1'b1;
    #1;
    if (evt_soft_reset !== 1'b0 || core_soft_reset !== 1'b0)
      fail("soft resets reach the core in test mode");
    release dut.u_reg_file.core_hold;
    test_mode = 1'b0;
    spi_write('h01, 16'h001F);
    model['h01] = 16'h001F;
    check_cfg("CTRL");

    // An SPI clock far above the specification: the ready flag must say so
    half_period = 2.5;
    spi_read('h05, data, ready);
    if (ready)
      fail("ready flag set before the read data could return");
    if (data !== 16'h0000)
      fail("data sent without the ready flag");
    half_period = 50.0;
    expect_read('h05, model['h05], "normal clock again");

    if (errors == 0)
      $display("PASS spi_regs");
    else
      $display("FAIL spi_regs: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $error("timeout");
    $finish;
  end

endmodule
