// Hand-worked examples from the interface specification, run through the model
module rtr_model_selftest;
  import rtr_model_pkg::*;

  int failures = 0;

  function automatic void check(string name, u64 got, u64 expected);
    if (got != expected) begin
      $display("FAIL %s: got %0d, expected %0d", name, got, expected);
      failures++;
    end else begin
      $display("ok   %s = %0d", name, got);
    end
  endfunction

  // A marker with no strong partial match at any shift or value offset
  localparam logic [127:0] TEST_PATTERN = 128'h6D13_4A7F_08B2_E5C9_D94F_1A60_37E8_B52C;

  initial begin
    rtr_nco_model nco;
    rtr_corr_model bank;
    rtr_range_model matcher;
    rtr_offset_model estimator;
    rtr_strobe_model strobes;
    search_t found;
    range_t result;
    logic [15:0] words[$];
    int issued[$];
    int group_hits[SEARCH_GROUPS];
    int stalls;
    u64 count;
    int slot;
    int error;
    bit data_slot;
    bit readout;
    int phase_counts[5] = '{5, 6, 5, 6, 7};
    u64 transmit_ticks[5] = '{1000, 1300, 1600, 1900, 2200};
    rtr_write_buffer_model buffer;
    bit overflow;
    bit stolen;
    bit marker_steps[9] = '{1, 1, 1, 1, 1, 1, 0, 1, 1};
    bit read_steps[9] = '{1, 1, 1, 1, 1, 0, 0, 0, 0};
    int overflow_steps[$];
    int shortest;
    int longest;
    int fewest_stalls;
    u64 phase;
    u64 rate;

    // Event words and stamp extension
    check("kind of 0x8123", event_kind(16'hC123), EVENT_ERROR);
    check("kind of 0x4123", event_kind(16'h4123), EVENT_MARKER);
    check("kind of 0x3123", event_kind(16'h3123), EVENT_PHOTON);
    check("extended stamp", extend_stamp(64'h1_0005, 'hFE), 64'hFFFE);

    // Demapper example: G = 4, rate 2^31, T0 = 100, photon at {103, 1024}
    nco = new(0, 64'h8000_0000, 8192, 100, 4);
    void'(nco.demap(make_epoch(103, 1024), count, slot, error, data_slot));
    check("demap count", count, 1);
    check("demap slot", slot, 12);
    check("demap error", error, 0);
    check("demap data slot", data_slot, 1);
    check("boundary B(1), whole tick", nco.boundary_epoch(1), 102 * 4096);
    check("photon before T0", nco.demap(make_epoch(99, 4000), count, slot, error, data_slot), 0);
    check("photon at T0", nco.demap(make_epoch(100, 0), count, slot, error, data_slot), 1);

    // The count loaded with NCO_PHASE is issued no strobe
    nco = new(64'h5_4000_0000, 64'h8000_0000, 8192, 100, 4);
    check("first strobe after a load", nco.first_strobe(), 6);

    // A whole-symbol distance with a period near 2^32 overflows 64 bits
    nco = new(0, 64'h1_0000_0000, 64'hFFFF_0000, 100, 4);
    check("boundary B(1), long period", nco.boundary_epoch(1), 100 * 4096 + 4096);

    // Above one symbol per tick the fine-time product drops rate bits 47:33
    nco = new(0, 64'h2_8000_0000, 1638, 100, 4);
    void'(nco.demap(make_epoch(100, 2048), count, slot, error, data_slot));
    check("fast rate, count", count, 0);
    check("fast rate, slot", slot, 5);

    // Boundary inside a tick: phase 0.25, rate 0.375, period 10923, T0 = 1000
    nco = new(64'h4000_0000, 64'h6000_0000, 10923, 1000, 4);
    check("boundary B(2), inside tick", nco.boundary_epoch(2), 1004 * 4096 + 2730);

    // One strobe per count, never repeated by a negative correction
    strobes = new(5);
    foreach (phase_counts[i])
      strobes.tick(phase_counts[i], issued);
    check("strobes issued", issued.size(), 2);
    check("first strobe", issued[0], 6);
    check("second strobe", issued[1], 7);
    issued.delete();
    strobes = new('hFFFF);
    strobes.tick(0, issued);
    check("strobe across the wrap", issued[0], 0);

    // Loop sign: a late photon retards the NCO, an early one advances it
    phase = 64'h1_0000_0000;
    rate = 64'h4000_0000;
    loop_correct(phase, rate, 64, 8, 16);
    check("late photon, phase", phase, 64'h1_0000_0000 - 262144);
    check("late photon, rate", rate, 64'h4000_0000 - 1024);
    loop_correct(phase, rate, -1, 31, 31);
    check("early photon, phase", phase, 64'h1_0000_0000 - 262143);
    check("early photon, rate", rate, 64'h4000_0000 - 1023);

    // A negative error's terms round away from zero, and the bound covers it
    phase = 0;
    rate = 64'h4000_0000;
    loop_correct(phase, rate, -2047, 24, 28);
    check("phase excursion", phase + (rate - 64'h4000_0000) * 100, 928);
    check("phase bound", loop_phase_bound(1, 2047, 24, 28, 100), 928);

    // Received marker epoch: rate 2^30, G = 4, marker ends at lane symbol 40 in offset 5
    nco = new(0, 64'h4000_0000, 16384, 1000, 4);
    bank = new(nco, 16, 4, 64, 28, TEST_PATTERN);
    bank.add_marker(40, 5);
    bank.run(nco.first_strobe(), 200);
    check("markers detected", bank.markers.size(), 1);
    check("marker lane symbol", bank.markers[0].lane_symbol, 40);
    check("marker lane", bank.markers[0].lane, 5);
    check("marker strobe", bank.markers[0].strobe, 42);
    check("slot period in 1/64 steps", nco.fine_slot_period(), 52428);
    check("received marker epoch", bank.markers[0].epoch, 1164 * 4096 + 4095);
    check("acquisition locked", bank.locked, 0);

    // S = 63 and a period of 63 x 178 + 62: at offset 52 the lane symbol
    // ends 9,307.2 fine steps after the boundary, at 62 after 11,097.1
    nco = new(0, 1560144204, 11276, 1000, 47);
    check("slot period of 11,276 / 63 in 1/64 steps", nco.fine_slot_period(), 11454);
    check("offset 52 of 63", nco.offset_steps(52), 9306);
    check("offset 62 of 63", nco.offset_steps(62), 11096);

    // A marker cut by an offset change is whole in the next sweep
    nco = new(0, 64'h4000_0000, 16384, 1000, 48);
    bank = new(nco, 16, 48, 64, 28, TEST_PATTERN);
    for (int k = 0; k < 7; k++)
      bank.add_marker(66 + 64 * k, 20);
    bank.run(nco.first_strobe(), 460);
    check("cut marker, detections", bank.markers.size(), 2);
    check("cut marker, first found", bank.markers[0].lane_symbol, 386);
    check("cut marker, lane", bank.markers[0].lane, 4);
    check("cut marker, epoch", bank.markers[0].epoch, 2548 * 4096 + 20 * 256);
    check("cut marker, held by lock", bank.markers[1].lane_symbol, 450);
    check("cut marker, locked", bank.locked, 1);
    check("change to base 16", bank.changes[1].count, 67);
    check("wait after the last dwell", bank.changes[4].count, 291);

    // A lowered FRAME_SYMBOLS ends the lock and the dwell under way at once
    nco = new(0, 64'h4000_0000, 16384, 1000, 4);
    bank = new(nco, 8, 4, 1000, 28, TEST_PATTERN);
    bank.add_marker(40, 3);
    bank.change_frame(400, 100);
    bank.run(nco.first_strobe(), 700);
    check("lowered frame, detections", bank.markers.size(), 1);
    check("lowered frame, unlocked", bank.locked, 0);
    check("lowered frame, first dwell after the lock", bank.changes[1].decided_at, 500);
    check("lowered frame, its base", bank.changes[1].base, 8);
    check("lowered frame, second dwell", bank.changes[2].decided_at, 600);
    bank = new(nco, 8, 4, 4000, 33, TEST_PATTERN);
    bank.change_frame(600, 200);
    bank.run(nco.first_strobe(), 1100);
    check("lowered frame in a dwell, change", bank.changes[1].decided_at, 600);
    check("lowered frame in a dwell, next", bank.changes[2].decided_at, 800);
    check("lowered frame in a dwell, last", bank.changes[3].decided_at, 1032);

    // Sweep length in marker periods
    check("sweep 16 lanes, G 4", sweep_periods(16, 4), 2);
    check("sweep 16 lanes, G 48", sweep_periods(16, 48), 4);
    check("sweep 20 lanes, G 4", sweep_periods(20, 4), 1);
    check("sweep 8 lanes, G 48", sweep_periods(8, 48), 8);

    // Search: four of five scheduled epochs in the window
    matcher = new(500 * 4096, 12, 0, 0);
    foreach (transmit_ticks[i])
      matcher.add_marker(make_epoch(transmit_ticks[i], 0));
    found = matcher.search(make_epoch(2500, 100));
    check("search start", found.start, 0);
    check("search hits", found.hits.size(), 4);
    check("first hit bin", found.hits[0].bin, 1000);
    check("last hit bin", found.hits[3].bin, 100);
    check("hit residual", found.hits[0].residual, 100);
    check("search cycles", found.cycles, 256);

    // Histogram: eight searches, a four-way tie goes to the lowest bin
    for (int i = 0; i < 8; i++)
      readout = matcher.marker(make_epoch(2500, 100), found, result);
    check("readout after eight", readout, 1);
    check("peak bin", result.peak_bin, 100);
    check("peak count", result.peak_count, 8);
    check("mean residual", result.mean_residual, 100);
    check("range", result.range, 2457700);
    range_packet(result, words);
    check("range packet length", words.size(), 8);
    check("range header", words[0], 16'h1007);
    check("range word 4", words[4], 16'h8064);
    check("range word 5", words[5], 16'h0025);

    // A 42-epoch run walks in 256 cycles, a 43-epoch run stalls once
    matcher = new(0, 12, 0, 8);
    for (int i = 0; i < 1300; i++)
      matcher.add_marker(make_epoch(24 * i, 0));
    found = matcher.search(make_epoch(29999, 0));
    check("run of 42, start", found.start, 276);
    check("run of 42, hits", found.hits.size(), 42);
    check("run of 42, cycles", found.cycles, 256);
    found = matcher.search(make_epoch(30000, 0));
    check("run of 43, hits", found.hits.size(), 43);
    check("run of 43, cycles", found.cycles, 257);
    check("run of 43, stalls", found.stalls, 1);

    // Every walked epoch in the window
    foreach (group_hits[group])
      group_hits[group] = 4;
    check("window of 1024, cycles", walk_cycles(group_hits, stalls), 993);
    check("window of 1024, stalls", stalls, 737);

    // A stolen read among the hits ahead of the stall takes its place
    search_bounds(found, 1, shortest, longest, fewest_stalls);
    check("stolen cycle, shortest", shortest, 257);
    check("stolen cycle, longest", longest, 258);
    check("stolen cycle, fewest stalls", fewest_stalls, 0);

    // A marker written after a search starts is seen by the next one
    matcher = new(0, 12, 0, 8);
    for (int i = 0; i < 3; i++)
      matcher.add_marker(make_epoch(100 + i, 0));
    found = matcher.search(make_epoch(110, 0));
    check("hits before the write", found.hits.size(), 3);
    matcher.add_marker(make_epoch(103, 0));
    found = matcher.search(make_epoch(110, 0));
    check("hits after the write", found.hits.size(), 4);
    check("newest entry", found.hits[3].index, 3);

    // Write buffer: four wait, a fifth in a read cycle steals it, a fifth in
    // an idle cycle is counted too, and a drained place is reused a cycle late
    buffer = new;
    foreach (marker_steps[i]) begin
      buffer.step(marker_steps[i], read_steps[i], overflow, stolen);
      if (overflow)
        overflow_steps.push_back(i);
    end
    check("buffer overflows", buffer.overflows, 3);
    check("buffer stolen reads", buffer.stolen, 1);
    check("overflow in a read cycle", overflow_steps[0], 4);
    check("overflow in an idle cycle", overflow_steps[1], 5);
    check("overflow right after a drain", overflow_steps[2], 7);
    check("buffer waiting", buffer.waiting, 3);

    // Start remainder from the write count and lag
    matcher = new(0, 12, 5, 8);
    for (int i = 0; i < 1030; i++)
      matcher.add_marker(make_epoch(i, 0));
    check("start with lag 5", matcher.search_start(), 1);

    // Offset estimator
    estimator = new(1000 * 4096, 300 * 4096);
    check("offset 0", estimator.marker(1000 * 4096 + 10), 10);
    check("offset 1", estimator.marker(1300 * 4096 + 14), 14);
    check("offset 2", estimator.marker(1600 * 4096 + 12), 12);
    check("offset 3", estimator.marker(1900 * 4096 - 5), MASK_60 - 4);
    check("offset sum", estimator.offset_sum, 31);
    check("drift sum", estimator.drift_sum, MASK_48 - 14);
    marker_packet(1900 * 4096 - 5, 64'h4000_0000, MASK_60 - 4, words);
    check("marker packet length", words.size(), 11);
    check("marker header", words[0], 16'h200A);
    check("marker offset low", words[8], 16'hFFFB);

    // SPI frames
    check("write frame", spi_write_frame(ADDR_FRAME_SYMBOLS, 16'h1234), 24'h05_1234);
    check("read command", spi_read_command(ADDR_FLAGS), 8'h83);

    // Memory test: the worked cases of the memory test review
    begin
      rtr_mbist_model memories;
      memory_fault_t fault;

      memories = new;
      memories.run();
      check("clean run undecided", memories.undecided, 0);
      check("clean run status", memories.final_status(0), 16'h0002);
      check("clean run bank word 1", memories.memory[1][1][63:0], 64'hFFFF_FFFF_FFFF_FFFF);
      check("clean run bank word 5", memories.memory[1][5][63:0], 64'd0);

      fault = NO_MEMORY_FAULT;
      fault.kind = MEMORY_STUCK_PIN;
      fault.macro = 2;
      fault.pin = MACRO_PIN_ADDR;
      fault.pin_index = 3;
      for (int value = 0; value < 2; value++) begin
        fault.value = value;
        memories = new;
        memories.fault = fault;
        memories.run();
        check("bank 2 address pin 3 low word", memories.record[15:0], 16'h0008);
        check("bank 2 address pin 3 high word", memories.record[22:16], 16'h000A);
        check("bank 2 address pin 3 status", memories.final_status(0), 16'h0406);
      end

      // Writes to 0x111 land in 0x011, whose cell the clear left at 0
      fault = NO_MEMORY_FAULT;
      fault.kind = MEMORY_ALIAS;
      fault.macro = 4;
      fault.port = 1;
      fault.address = 'h111;
      fault.target = 'h011;
      memories = new;
      memories.fill(4, '0);
      memories.fault = fault;
      memories.run();
      check("port B alias undecided", memories.undecided, 0);
      check("port B alias low word", memories.record[15:0], 16'h0111);
      check("port B alias high word", memories.record[22:16], 16'h0014);
      check("port B alias status", memories.final_status(0), 16'h1006);
      memories = new;
      memories.fill(4, 64'h1);
      memories.fault = fault;
      memories.run();
      check("port B alias with a 1 high word", memories.record[22:16], 16'h000C);

      fault.port = 0;
      memories = new;
      memories.fault = fault;
      memories.run();
      check("port A alias to 0x011 low word", memories.record[15:0], 16'h0111);
      check("port A alias to 0x011 high word", memories.record[22:16], 16'h000C);
      fault.address = 'h011;
      fault.target = 'h111;
      memories = new;
      memories.fault = fault;
      memories.run();
      check("port A alias to 0x111 low word", memories.record[15:0], 16'h0011);
      check("port A alias to 0x111 high word", memories.record[22:16], 16'h001C);

      // A write enable stuck on turns each read into a write of its complement
      fault = NO_MEMORY_FAULT;
      fault.kind = MEMORY_STUCK_PIN;
      fault.macro = 2;
      fault.pin = MACRO_PIN_WEN;
      fault.value = 1;
      memories = new;
      memories.fault = fault;
      memories.run();
      check("bank 2 write enable low word", memories.record[15:0], 16'h0000);
      check("bank 2 write enable high word", memories.record[22:16], 16'h000A);

      // A read of a word that nothing wrote is undecided
      fault.pin = MACRO_PIN_MEN;
      fault.value = 0;
      memories = new;
      memories.fault = fault;
      memories.run();
      check("enable off from the start undecided", memories.undecided, 1);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d checks)", failures);
    $finish;
  end

endmodule
