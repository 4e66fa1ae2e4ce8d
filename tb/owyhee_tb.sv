// Owyhee-RTR chip testbench
`timescale 1ns / 1ps

module owyhee_tb;
  import rtr_model_pkg::*;
  import owyhee_tb_pkg::*;

  // Chip pins
  logic        core_clk;
  logic        evt_clk;
  logic        evt_valid;
  logic [15:0] evt_data;
  logic        res_clk;
  logic        res_valid;
  logic [15:0] res_data;
  logic        spi_sclk;
  logic        spi_csn;
  logic        spi_mosi;
  logic        spi_miso;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        scan_clk0;
  logic        scan_clk1;
  logic        scan_clk2;
  logic        scan_clk3;

  // Chip tick of the latest evt_clk edge
  longint tick_offset = 0;
  longint now_tick;

  assign now_tick = u_events.tick + tick_offset;

  owyhee_rtr dut (
    .core_clk (core_clk),
    .evt_clk  (evt_clk),
    .evt_valid(evt_valid),
    .evt_data (evt_data),
    .res_clk  (res_clk),
    .res_valid(res_valid),
    .res_data (res_data),
    .spi_sclk (spi_sclk),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3)
  );

  // The TDC follows the clock that the event domain takes in each mode
  logic driver_clk;

  assign driver_clk = test_mode ? scan_clk0 : evt_clk;

  event_driver u_events (
    .evt_clk  (driver_clk),
    .evt_valid(evt_valid),
    .evt_data (evt_data)
  );

  spi_master u_spi (
    .scan_clk(scan_clk0),
    .sclk(spi_sclk),
    .csn (spi_csn),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  result_monitor u_results (
    .res_clk  (res_clk),
    .res_valid(res_valid),
    .res_data (res_data),
    .test_mode(test_mode),
    .now_tick (now_tick)
  );

  // Clocks
  real core_period = 10.0;
  real evt_period = 10.0;
  real evt_phase = 3.7;
  bit evt_running = 1;
  longint core_cycles = 0;

  initial begin
    core_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period))
      evt_period = core_period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    core_cycles++;

  // evt_clk keeps a fixed phase to core_clk until a run stops it
  initial begin
    evt_clk = 1'b0;
    #(evt_phase);
    forever begin
      wait (evt_running);
      #(evt_period / 2.0) evt_clk = 1'b1;
      #(evt_period / 2.0) evt_clk = 1'b0;
    end
  end

  // Functional mode until a run enters capture
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
  end

  // The four scan clocks rise together, as in capture
  real scan_period = 40.0;
  bit scan_running = 0;

  initial begin
    {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'h0;
    forever begin
      wait (scan_running);
      #(scan_period / 2.0) {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'hF;
      #(scan_period / 2.0) {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'h0;
    end
  end

  // Switches while core_clk and evt_clk are both low, so that no domain
  // gains or loses an edge and the timeline runs on
  task automatic enter_capture();
    @(negedge evt_clk);
    evt_running = 0;
    #(0.5);
    test_mode = 1'b1;
    scan_running = 1;
  endtask

  // Error count and verdict
  int errors = 0;
  int plan_errors = 0;

  function automatic void fail(string text);
    $display("ERROR %s (tick %0d, %0t)", text, now_tick, $realtime);
    errors++;
  endfunction

  task automatic finish();
    int total;
    total = errors + plan_errors + u_results.errors + u_events.late;
    $display("errors %0d, packets checked %0d, core cycles %0d", total, packets_checked, core_cycles);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  real watchdog_us = 400.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: no verdict within %0.0f us", watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // spi_miso must be low outside a frame once reset has acted. In scan
  // shift its register carries chain data like every other.
  bit miso_check = 0;
  realtime csn_rose = 0;

  always @(posedge spi_csn)
    csn_rose = $realtime;

  always @(negedge core_clk)
    if (miso_check && !(test_mode === 1'b1 && scan_en === 1'b1) && spi_csn === 1'b1
        && $realtime - csn_rose > 50.0 && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b outside a frame", spi_miso));

  // Register access
  logic [15:0] written[int];
  settings_t current;

  task automatic reg_write(int address, logic [15:0] value);
    logic [31:0] echo;
    u_spi.write(7'(address), value, echo);
    if (echo !== 32'd0)
      fail($sformatf("spi_miso not low in a write frame to 0x%02h", address));
    written[address] = value;
  endtask

  task automatic reg_read(int address, output logic [15:0] value);
    logic [31:0] frame;
    u_spi.read(7'(address), frame);
    if (frame[23:17] !== 7'd0)
      fail($sformatf("turnaround bits 0x%02h in a read of 0x%02h", frame[23:17], address));
    if (frame[16] !== 1'b1)
      fail($sformatf("ready flag low in a read of 0x%02h", address));
    value = frame[15:0];
  endtask

  task automatic expect_reg(int address, logic [15:0] value, string label);
    logic [15:0] got;
    reg_read(address, got);
    if (got !== value)
      fail($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h", label, address, got, value));
  endtask

  // Low word first, which takes the snapshot
  task automatic read_wide(int address, int words, output u64 value);
    value = 0;
    for (int i = 0; i < words; i++) begin
      logic [15:0] word;
      reg_read(address + i, word);
      value = value | (u64'(word) << (16 * i));
    end
  endtask

  task automatic expect_wide(int address, int words, u64 value, string label);
    u64 got;
    u64 mask;
    read_wide(address, words, got);
    mask = (words >= 4) ? ~u64'(0) : ((u64'(1) << (16 * words)) - 1);
    if (got !== (value & mask))
      fail($sformatf("%s (0x%02h) reads 0x%0h, expected 0x%0h", label, address, got, value & mask));
  endtask

  function automatic int writes_needed(settings_t s);
    logic [15:0] image[int];
    int count;
    settings_image(s, image);
    count = 0;
    foreach (image[address])
      if (!written.exists(address) || written[address] !== image[address])
        count++;
    return count;
  endfunction

  // Writes what differs from the chip's settings, CTRL last
  task automatic apply(settings_t s);
    logic [15:0] image[int];
    settings_image(s, image);
    foreach (image[address])
      if (address != ADDR_CTRL && (!written.exists(address) || written[address] !== image[address]))
        reg_write(address, image[address]);
    if (written[ADDR_CTRL] !== image[ADDR_CTRL])
      reg_write(ADDR_CTRL, image[ADDR_CTRL]);
    current = s;
  endtask

  task automatic command(int bit_number);
    reg_write(ADDR_COMMAND, 16'(1 << bit_number));
  endtask

  // Time
  // Computed here rather than taken from now_tick, which lags a change of
  // tick_offset until the process waits
  function automatic u64 now();
    return u64'(u_events.tick + tick_offset);
  endfunction

  task automatic wait_tick(u64 tick);
    while (now() < tick)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // A load tick far enough ahead for the writes still to come
  function automatic u64 load_tick_after(settings_t s, int more_writes, u64 margin);
    s.nco_load_tick = ~u64'(0);
    return now() + u64'(writes_needed(s) + more_writes) * SPI_WRITE_TICKS + margin;
  endfunction

  // Reset and calibration
  task automatic power_up();
    logic [15:0] image[int];
    rst_n = 1'b0;
    u_results.enabled = 0;
    miso_check = 0;
    wait_cycles(4);
    #(core_period / 4.0);
    rst_n = 1'b1;
    u_results.enabled = 1;
    miso_check = 1;
    current = reset_settings();
    settings_image(current, image);
    written = image;
    wait_cycles(8);
  endtask

  task automatic enable_intake();
    settings_t s;
    s = current;
    s.intake_enable = 1;
    apply(s);
  endtask

  task automatic wait_timeline();
    logic [15:0] flags;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_FLAGS, flags);
      polls++;
    end while (flags[FLAG_TIMELINE_VALID] !== 1'b1 && polls < 30);
    if (flags[FLAG_TIMELINE_VALID] !== 1'b1)
      fail("timeline_valid never set");
  endtask

  // One photon on a quiet port gives the chip tick of a known edge. The NCO
  // is stopped, so the photon is counted and not demapped.
  task automatic calibrate();
    longint at;
    u64 first;
    wait_timeline();
    at = u_events.tick + 3;
    u_events.offer(at, 16'h0123);
    while (u_events.tick < at + 32)
      @(posedge core_clk);
    read_wide(ADDR_FIRST_TICK, 3, first);
    tick_offset = longint'(first) - at;
  endtask

  function automatic void offer(traffic plan);
    foreach (plan.words[tick])
      u_events.offer(longint'(tick) - tick_offset, plan.words[tick]);
  endfunction

  function automatic void offer_from(traffic plan, u64 first);
    foreach (plan.words[tick])
      if (tick >= first)
        u_events.offer(longint'(tick) - tick_offset, plan.words[tick]);
  endfunction

  // Scoreboard
  expected_packet marker_queue[$];
  expected_packet range_queue[$];
  int marker_ids = 0;
  longint marker_seen[int];
  int packets_checked = 0;
  int late_packets = 0;
  u64 marker_epoch_seen[int];
  longint readout_gap[$];
  int readout_search_cycles[$];
  u64 readout_wait[$];

  // Packets kept for the run itself to judge, in place of the scoreboard
  bit collect = 0;
  received_t collected[$];

  function automatic void expect_segment(segment seg);
    int base;
    base = marker_ids;
    foreach (seg.marker_packets[i]) begin
      expected_packet packet;
      packet = seg.marker_packets[i];
      packet.marker = base + packet.marker;
      marker_queue.push_back(packet);
    end
    foreach (seg.range_packets[i]) begin
      expected_packet packet;
      packet = seg.range_packets[i];
      readout_search_cycles.push_back(seg.searches[packet.search].cycles);
      readout_wait.push_back(seg.searches[packet.search].start_hi - seg.detect_lo[packet.marker]);
      packet.marker = base + packet.marker;
      range_queue.push_back(packet);
    end
    marker_ids += seg.detections();
    plan_errors += seg.ambiguous;
  endfunction

  function automatic string words_text(logic [15:0] words[$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, $sformatf(" %04h", words[i])};
    return text;
  endfunction

  function automatic void check_packet(received_t packet);
    expected_packet wanted;
    bit same;
    string kind;
    kind = (packet.kind == PACKET_MARKER) ? "marker" : "range";
    if (collect) begin
      collected.push_back(packet);
      return;
    end
    if (packet.kind == PACKET_MARKER && marker_queue.size() != 0)
      wanted = marker_queue.pop_front();
    else if (packet.kind == PACKET_RANGE && range_queue.size() != 0)
      wanted = range_queue.pop_front();
    else begin
      fail($sformatf("unexpected %s packet:%s", kind, words_text(packet.words)));
      return;
    end
    packets_checked++;

    same = (packet.words.size() == wanted.words.size());
    for (int i = 0; same && i < packet.words.size(); i++)
      same = ((packet.words[i] & packet.judged) === (wanted.words[i] & packet.judged));
    if (!same)
      fail($sformatf("%s packet:%s, expected:%s", kind, words_text(packet.words), words_text(wanted.words)));
    if (u64'(packet.tick) < wanted.earliest || u64'(packet.tick) > wanted.latest) begin
      if (late_packets < 4)
        $display("note: %s packet at tick %0d, outside the allowance %0d..%0d", kind, packet.tick, wanted.earliest,
                 wanted.latest);
      late_packets++;
    end

    if (packet.kind == PACKET_MARKER) begin
      marker_seen[wanted.marker] = packet.tick;
      if (packet.words.size() == 11)
        marker_epoch_seen[wanted.marker] = {packet.words[4][11:0], packet.words[3], packet.words[2], packet.words[1]};
    end else if (marker_seen.exists(wanted.marker))
      readout_gap.push_back(packet.tick - marker_seen[wanted.marker]);
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      while (u_results.received.size() != 0)
        check_packet(u_results.received.pop_front());
    end
  end

  task automatic drain(int max_cycles);
    int waited;
    waited = 0;
    while ((marker_queue.size() != 0 || range_queue.size() != 0) && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(40);
    if (marker_queue.size() != 0)
      fail($sformatf("%0d marker packets missing, the first:%s", marker_queue.size(),
                     words_text(marker_queue[0].words)));
    if (range_queue.size() != 0)
      fail($sformatf("%0d range packets missing, the first:%s", range_queue.size(),
                     words_text(range_queue[0].words)));
    marker_queue.delete();
    range_queue.delete();
  endtask

  // Waits for the marker packet of a detection
  task automatic wait_marker(int id, int max_cycles);
    int waited;
    waited = 0;
    while (!marker_seen.exists(id) && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (!marker_seen.exists(id))
      fail($sformatf("marker packet %0d did not come", id));
  endtask

  // Status
  function automatic status_t status_of(segment seg);
    status_t s;
    s.photons = int'(u_events.photons);
    s.markers = int'(u_events.markers);
    s.errors = int'(u_events.errors);
    s.discarded = 0;
    s.held = 0;
    s.detections = seg.detections();
    s.dropped = seg.dropped;
    s.stalls = seg.stalls;
    s.overflows = seg.overflows;
    s.packets_dropped = 0;
    s.last_cycles = (seg.searches.size() == 0) ? 0 : seg.searches[$].cycles;
    s.offset_count = seg.estimator.count;
    s.last_epoch = seg.last_marker_epoch();
    s.offset_sum = seg.estimator.offset_sum;
    s.drift_sum = seg.estimator.drift_sum;
    s.flags = '0;
    s.flags[FLAG_TIMELINE_VALID] = 1;
    s.flags[FLAG_HIST_CLEARED] = 1;
    s.flags[FLAG_ACQ_LOCKED] = seg.bank.locked;
    s.flags[FLAG_NCO_RUNNING] = 1;
    return s;
  endfunction

  // The lock flag is judged only where the model gives one state over the
  // whole time the read may sample it
  task automatic check_status(status_t s, segment seg);
    logic [15:0] mask;
    mask = 16'hFFFF;
    if (seg != null) begin
      bit early;
      bit late;
      early = seg.locked_at(now() + 88 - DETECT_LATENCY_MAX - 8);
      late = seg.locked_at(now() + 100);
      s.flags[FLAG_ACQ_LOCKED] = late;
      if (early != late)
        mask[FLAG_ACQ_LOCKED] = 1'b0;
    end
    begin
      logic [15:0] flags;
      reg_read(ADDR_FLAGS, flags);
      if ((flags & mask) !== (s.flags & mask))
        fail($sformatf("FLAGS (0x03) reads 0x%04h, expected 0x%04h", flags, s.flags));
    end
    expect_reg(ADDR_PHOTONS, 16'(s.photons), "PHOTONS");
    expect_reg(ADDR_TX_MARKERS, 16'(s.markers), "TX_MARKERS");
    expect_reg(ADDR_TDC_ERRORS, 16'(s.errors), "TDC_ERRORS");
    expect_reg(ADDR_EVENTS_DISCARDED, 16'(s.discarded), "EVENTS_DISCARDED");
    expect_reg(ADDR_EVENTS_HELD, 16'(s.held), "EVENTS_HELD");
    expect_reg(ADDR_DETECTIONS, 16'(s.detections), "DETECTIONS");
    expect_reg(ADDR_MARKERS_DROPPED, 16'(s.dropped), "MARKERS_DROPPED");
    expect_reg(ADDR_SEARCH_STALLS, 16'(s.stalls), "SEARCH_STALLS");
    expect_reg(ADDR_SCHED_OVERFLOWS, 16'(s.overflows), "SCHED_OVERFLOWS");
    expect_reg(ADDR_LAST_SEARCH_CYCLES, 16'(s.last_cycles), "LAST_SEARCH_CYCLES");
    expect_reg(ADDR_PACKETS_DROPPED, 16'(s.packets_dropped), "PACKETS_DROPPED");
    expect_reg(ADDR_OFFSET_COUNT, 16'(s.offset_count), "OFFSET_COUNT");
    expect_wide(ADDR_LAST_MARKER_EPOCH, 4, s.last_epoch, "LAST_MARKER_EPOCH");
    expect_wide(ADDR_OFFSET_SUM, 3, s.offset_sum, "OFFSET_SUM");
    expect_wide(ADDR_DRIFT_SUM, 3, s.drift_sum, "DRIFT_SUM");
  endtask

  // Counters of accepted events, read while the port is quiet
  task automatic read_accepted(output int photons, output int markers, output int errors, output int discarded,
                               output int held);
    logic [15:0] word;
    reg_read(ADDR_PHOTONS, word);
    photons = int'(word);
    reg_read(ADDR_TX_MARKERS, word);
    markers = int'(word);
    reg_read(ADDR_TDC_ERRORS, word);
    errors = int'(word);
    reg_read(ADDR_EVENTS_DISCARDED, word);
    discarded = int'(word);
    reg_read(ADDR_EVENTS_HELD, word);
    held = int'(word);
  endtask

  // Traffic builders

  // Marker ends one frame apart, the first well inside the first dwell
  function automatic void frame_ends(segment seg, int frames, int spacing, ref u64 ends[$]);
    u64 first;
    first = seg.nco.first_strobe() + 2 + 40;
    ends.delete();
    for (int k = 0; k < frames; k++)
      ends.push_back(first + u64'(k) * u64'(spacing));
  endfunction

  function automatic u64 received_tick(segment seg, u64 last_symbol, int offset);
    return epoch_coarse(seg.nco.boundary_epoch(last_symbol + 1) + seg.nco.offset_steps(offset));
  endfunction

  function automatic bit in_marker(u64 symbol, u64 ends[$]);
    foreach (ends[k])
      if (symbol + MARKER_SYMBOLS > ends[k] && symbol <= ends[k] + 1)
        return 1;
    return 0;
  endfunction

  // Markers at the given ends and random data in other symbols
  function automatic void far_end(traffic plan, segment seg, int offset, u64 ends[$], u64 last_symbol,
                                  int data_percent, random_source random);
    logic [127:0] pattern;
    pattern = seg.settings.marker_pattern;
    foreach (ends[k])
      void'(place_marker(plan, seg.nco, ends[k], offset, pattern, '0, random));
    for (u64 symbol = seg.nco.first_strobe() + 2; symbol <= last_symbol; symbol++)
      if (!in_marker(symbol, ends) && random.below(100) < data_percent)
        void'(place_symbol(plan, seg.nco, symbol, offset, random.below(16), random.below(4)));
  endfunction

  // Transmit markers a fixed time after each received marker, and some
  // ahead of the first at the spacing of the first two
  function automatic void echo_markers(traffic plan, segment seg, int offset, u64 ends[$], int after, int ahead,
                                       random_source random);
    u64 first;
    u64 spacing;
    first = received_tick(seg, ends[0], offset);
    spacing = (ends.size() > 1) ? received_tick(seg, ends[1], offset) - first : 260;
    for (int k = ahead; k > 0; k--)
      plan.tx_marker(plan.free_after(first - u64'(k) * spacing + u64'(after)), random.below(4096));
    foreach (ends[k])
      plan.tx_marker(plan.free_after(received_tick(seg, ends[k], offset) + u64'(after)), random.below(4096));
  endfunction

  // An event in every free tick: guard photons once the NCO runs, TDC
  // errors where no guard slot fits
  function automatic void fill(traffic plan, segment seg, int offset, u64 first, u64 last, random_source random);
    for (u64 tick = first; tick <= last; tick++) begin
      if (plan.busy(tick))
        continue;
      if (random.below(50) == 0)
        plan.tdc_error(tick, random.below(4096), random.below(2));
      else if (tick < seg.nco.load_tick)
        plan.photon(make_epoch(tick, random.below(4096)), random.below(4));
      else if (!guard_photon(plan, seg.nco, tick, offset, random))
        plan.tdc_error(tick, random.below(4096), random.below(2));
    end
  endfunction

  // Tests

  `include "tb/owyhee_tests.svh"
  `include "tb/mbist_tests.svh"

  // Run selection
  // +test may name several runs, separated by commas, which then follow
  // one another in one simulation, each from its own reset.
  initial begin
    string list;
    string tests[$];
    int start;
    if (!$value$plusargs("test=%s", list))
      list = "smoke";
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end

    watchdog_us = 0.0;
    foreach (tests[i])
      case (tests[i])
        "workload": watchdog_us += 800.0;
        "evt_reset", "core_reset", "timeline_slip", "sweep", "search_window_all", "frame_change": watchdog_us += 600.0;
        "mbist", "mbist_faults", "mbist_full": watchdog_us += 1500.0;
        default: watchdog_us += 400.0;
      endcase

    // Power-on reset
    // rst_n is high for the first nanosecond so that its fall triggers the
    // asynchronous resets from any start state. A reset that passes through
    // logic can still miss that edge when a register on its way starts in
    // the wrong state, so every functional clock then runs for a few edges
    // while rst_n is low, to reset by level as the silicon does.
    rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    u_spi.idle_clocks(4);
    if (tests[0] == "evt_reset")
      evt_running = 0;

    foreach (tests[i])
      case (tests[i])
        "smoke": test_smoke();
        "workload": test_workload();
        "search_run42": test_search_run42();
        "search_window_all": test_search_window_all();
        "search_buffer": test_search_buffer();
        "marker_pairs": test_marker_pairs();
        "low_rate_dark": test_low_rate_dark();
        "demap_fast": test_demap_fast();
        "sweep": test_sweep();
        "evt_reset": test_evt_reset();
        "core_reset": test_core_reset();
        "spi_cases": test_spi_cases();
        "timeline_slip": test_timeline_slip();
        "test_clocks": test_test_clocks();
        "mbist": test_mbist();
        "mbist_faults": test_mbist_faults();
        "mbist_full": test_mbist_full();
        "result_flood": test_result_flood();
        "sched_spacing": test_sched_spacing();
        "marker_epoch": test_marker_epoch();
        "frame_change": test_frame_change();
        default: fail($sformatf("no run named %s", tests[i]));
      endcase
    finish();
  end

endmodule
