// Runs of the chip testbench, one task each

  // Standard ranging settings on top of the current ones
  function automatic settings_t ranging(random_source random, real ticks_per_symbol, int frame_symbols);
    settings_t s;
    s = current;
    s.acq_enable = 1;
    s.range_enable = 1;
    s.result_enable = 1;
    s.frame_symbols = frame_symbols;
    s.hist_markers = 8;
    s.marker_pattern = random_pattern(random, 16);
    s.nco_rate = rate_for(ticks_per_symbol);
    s.symbol_period = period_for(s.nco_rate);
    return s;
  endfunction

  task automatic load_and_start(settings_t s);
    apply(s);
    command(COMMAND_NCO_LOAD);
  endtask

  task automatic check_loaded(settings_t s);
    logic [15:0] flags;
    reg_read(ADDR_FLAGS, flags);
    if (now() + 100 < s.nco_load_tick && (flags[FLAG_NCO_LOAD_PENDING] !== 1'b1 || flags[FLAG_NCO_RUNNING] !== 1'b0))
      fail($sformatf("FLAGS 0x%04h before the load tick, expected a pending load", flags));
    wait_tick(s.nco_load_tick + 8);
    reg_read(ADDR_FLAGS, flags);
    if (flags[FLAG_NCO_LOAD_PENDING] !== 1'b0 || flags[FLAG_NCO_RUNNING] !== 1'b1)
      fail($sformatf("FLAGS 0x%04h after the load tick, expected the NCO running", flags));
  endtask

  // The chip's counters start again at power-up, while the driver's run on
  // from any run before this one in the same simulation
  task automatic clear_event_counts();
    u_events.photons = 0;
    u_events.markers = 0;
    u_events.errors = 0;
  endtask

  task automatic summary(segment seg);
    $display("%s: %0d detections, %0d searches, %0d dropped, %0d stalls, longest search %0d cycles", seg.name,
             seg.detections(), seg.searches.size(), seg.dropped, seg.stalls, seg.longest);
  endtask

  // Reads LAST_SEARCH_CYCLES as soon as the search of a marker has ended,
  // since a waiting marker's search may follow at once, then the running
  // total of SEARCH_STALLS where one is given. A read samples its register
  // about 85 ticks after the frame starts.
  task automatic check_search(int marker_id, int cycles, int stalls, string label);
    longint seen;
    wait_marker(marker_id, 4000);
    seen = longint'(now());
    if (marker_seen.exists(marker_id))
      seen = marker_seen[marker_id];
    wait_tick(u64'(seen) + u64'(cycles) + QUEUE_DRAIN_MAX + 20 - 85);
    expect_reg(ADDR_LAST_SEARCH_CYCLES, 16'(cycles), {"LAST_SEARCH_CYCLES after ", label});
    if (stalls >= 0)
      expect_reg(ADDR_SEARCH_STALLS, 16'(stalls), {"SEARCH_STALLS after ", label});
  endtask

  // smoke: reset values, one marker acquired, eight searched and ranged
  task automatic test_smoke();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 ends[$];
    int offset;

    random = new(64'h51);
    plan = new;
    offset = 3;
    power_up();

    expect_reg(ADDR_CHIP_ID, CHIP_ID, "CHIP_ID");
    expect_reg(ADDR_CTRL, 16'h0000, "CTRL");
    expect_reg(ADDR_FRAME_SYMBOLS, 16'd256, "FRAME_SYMBOLS");
    expect_reg(ADDR_LOOP_SHIFTS, 16'h1008, "LOOP_SHIFTS");
    expect_reg(ADDR_HIST_MARKERS, 16'd64, "HIST_MARKERS");

    enable_intake();
    calibrate();

    s = ranging(random, 4.0, 65);
    s.window_start = make_epoch(30, 0);
    s.nco_load_tick = load_tick_after(s, 2, 400);

    seg = new("smoke", s, 8);
    seg.first_tick = now();
    frame_ends(seg, 9, 65, ends);
    far_end(plan, seg, offset, ends, ends[$] + 8, 80, random);
    echo_markers(plan, seg, offset, ends, 130, 3, random);
    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
    seg.predict(plan);
    expect_segment(seg);
    offer(plan);

    load_and_start(s);
    check_loaded(s);
    wait_tick(seg.last_tick);
    drain(3000);
    summary(seg);
    check_status(status_of(seg), seg);
  endtask

  // Photons at chosen early-late errors, one a symbol in data slot 7, then
  // FLAGS read against the lock rule. Every error lies in 0 to 2,047, so at
  // shift 31 the loop's corrections stay zero and the model's NCO holds.
  task automatic lock_step(segment seg, int errors[$], string label, ref int run, ref bit locked);
    traffic plan;
    u64 symbol;
    u64 last_tick;
    logic [15:0] flags;

    plan = new;
    symbol = (seg.nco.phase_at(now() + 40) >> 32) + 1;
    foreach (errors[i]) begin
      u64 epoch;
      u64 count;
      int slot;
      int error;
      bit data_slot;
      epoch = seg.nco.slot_centre_epoch(symbol, 7) + u64'(errors[i] / 16);
      void'(seg.nco.demap(epoch, count, slot, error, data_slot));
      if (!data_slot || error < 0 || error >= 2048 || (error < 512) != (errors[i] < 512) ||
          (error >= 1024) != (errors[i] >= 1024)) begin
        $display("ERROR plan %s: photon at tick %0d has error %0d, %0d wanted", label, epoch_coarse(epoch), error,
                 errors[i]);
        plan_errors++;
      end
      plan.photon(epoch, 0);
      last_tick = epoch_coarse(epoch);
      symbol++;

      if (error < 512) begin
        if (run < 256)
          run++;
        if (run == 256)
          locked = 1;
      end else begin
        run = 0;
        if (error >= 1024)
          locked = 0;
      end
    end
    offer(plan);

    wait_tick(last_tick + 30);
    reg_read(ADDR_FLAGS, flags);
    if (flags[FLAG_LOOP_LOCKED] !== locked)
      fail($sformatf("loop_locked reads %b after %s, expected %b", flags[FLAG_LOOP_LOCKED], label, locked));
  endtask

  // workload: an event every cycle with acquisition, loop and searches running
  task automatic test_workload();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 ends[$];
    u64 first;
    u64 last;
    u64 symbol;
    int offset;
    int ahead;
    int base[5];
    int after[5];
    int photons;
    int markers;
    int errors;
    int accepted;
    int longest;
    int polls;
    logic [15:0] value;
    status_t expected;
    int errors_wanted[$];
    int run;
    bit locked;

    random = new(64'h77);
    plan = new;
    offset = 5;
    power_up();
    enable_intake();
    calibrate();

    // A 1,024-entry burst fills the schedule, then frames every 260 cycles
    s = ranging(random, 4.0, 65);
    s.loop_enable = 1;
    s.kp_shift = 31;
    s.ki_shift = 31;
    s.guard_slots = 48;
    s.window_start = make_epoch(30, 0);
    first = load_tick_after(s, 2, 5 * SPI_READ_TICKS + 300);
    last = first + 16400;
    s.nco_load_tick = first + 2400;

    seg = new("workload", s, 8);
    seg.first_tick = now();
    seg.last_tick = last;
    for (int i = 0; i < 1024; i++)
      plan.tx_marker(first + u64'(i), random.below(4096));

    symbol = seg.nco.first_strobe() + 2 + 40;
    while (received_tick(seg, symbol, offset) + 400 < last) begin
      ends.push_back(symbol);
      symbol += 65;
    end
    far_end(plan, seg, offset, ends, ends[$] + 40, 90, random);
    ahead = int'((received_tick(seg, ends[0], offset) + 130 - (first + 1030)) / 260);
    echo_markers(plan, seg, offset, ends, 130, ahead, random);
    fill(plan, seg, offset, first, last, random);

    // Every data-slot photon sits at or after its slot centre, so the
    // loop's corrections at shift 31 are exactly zero
    foreach (plan.words[tick])
      if (tick >= s.nco_load_tick && event_kind(plan.words[tick]) == EVENT_PHOTON) begin
        u64 count;
        int slot;
        int error;
        bit data_slot;
        void'(seg.nco.demap(make_epoch(tick, int'(plan.words[tick][11:0])), count, slot, error, data_slot));
        if (data_slot && (error < 0 || error >= 512)) begin
          $display("ERROR plan workload: photon at tick %0d has error %0d", tick, error);
          plan_errors++;
        end
      end

    seg.predict(plan);
    expect_segment(seg);
    offer(plan);
    plan.count(first, last, photons, markers, errors);

    load_and_start(s);
    read_accepted(base[0], base[1], base[2], base[3], base[4]);
    if (now() >= first)
      fail("the set-up ran into the traffic phase");

    // The longest search, sampled all through the phase
    longest = 0;
    polls = 0;
    while (now() < last) begin
      reg_read(ADDR_LAST_SEARCH_CYCLES, value);
      polls++;
      if (value != 0 && value != 16'(seg.longest))
        fail($sformatf("LAST_SEARCH_CYCLES reads %0d, the model's searches take %0d", value, seg.longest));
      if (int'(value) > longest)
        longest = int'(value);
    end
    wait_tick(last + 40);

    read_accepted(after[0], after[1], after[2], after[3], after[4]);
    accepted = ((after[0] - base[0]) & 'hFFFF) + ((after[1] - base[1]) & 'hFFFF) + ((after[2] - base[2]) & 'hFFFF);
    if (((after[0] - base[0]) & 'hFFFF) != photons || ((after[1] - base[1]) & 'hFFFF) != markers ||
        ((after[2] - base[2]) & 'hFFFF) != errors)
      fail($sformatf("accepted %0d photons, %0d markers, %0d errors of %0d, %0d, %0d offered",
                     (after[0] - base[0]) & 'hFFFF, (after[1] - base[1]) & 'hFFFF, (after[2] - base[2]) & 'hFFFF,
                     photons, markers, errors));
    if (after[3] != base[3] || after[4] != 0)
      fail($sformatf("EVENTS_DISCARDED moved from %0d to %0d, EVENTS_HELD %0d", base[3], after[3], after[4]));

    drain(4000);

    // The bench's own timing: a range packet follows the marker that
    // closed its half by the search, its wait and at most one readout
    if (readout_gap.size() == 0)
      fail("no range packet to time");
    foreach (readout_gap[i]) begin
      longint low;
      longint high;
      low = longint'(readout_search_cycles[i]);
      high = longint'(readout_wait[i]) + low + longint'(QUEUE_DRAIN_MAX + READOUT_MAX + PACKET_SLACK);
      if (readout_gap[i] < low || readout_gap[i] > high)
        fail($sformatf("range packet %0d came %0d cycles after its marker, outside %0d..%0d", i, readout_gap[i], low,
                       high));
      if (longest > 0 && readout_gap[i] < longint'(longest))
        fail($sformatf("range packet %0d came %0d cycles after its marker, under the %0d-cycle search", i,
                       readout_gap[i], longest));
    end

    summary(seg);
    $display("%0d status polls, %0d readouts timed", polls, readout_gap.size());
    $display("FIGURE search_cycles %0d", longest);
    $display("FIGURE intake_events %0d", accepted);
    $display("FIGURE intake_cycles %0d", last - first + 1);

    expected = status_of(seg);
    expected.flags[FLAG_LOOP_LOCKED] = 1;
    check_status(expected, seg);
    expect_wide(ADDR_NCO_RATE_NOW, 3, s.nco_rate, "NCO_RATE_NOW");

    // Lock detector after the traffic
    run = 256;
    locked = 1;
    lock_step(seg, '{720}, "an error of 720", run, locked);
    lock_step(seg, '{1440}, "an error of 1,440", run, locked);
    errors_wanted.delete();
    for (int i = 0; i < 511; i++)
      errors_wanted.push_back(i == 255 ? 640 : 16 * random.below(24));
    lock_step(seg, errors_wanted, "255 small errors, one of 640 and 255 small", run, locked);
    lock_step(seg, '{48}, "the 256th small error in a row", run, locked);
    if (locked != 1) begin
      $display("ERROR plan workload: the lock steps do not end locked");
      plan_errors++;
    end
    expect_wide(ADDR_NCO_RATE_NOW, 3, s.nco_rate, "NCO_RATE_NOW after the lock steps");
  endtask

  // search_run42: a 42-epoch run walks in 256 cycles, a 43-epoch run stalls once
  task automatic test_search_run42();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    segment geometry;
    rtr_range_model trial;
    search_t found;
    u64 ends[$];
    u64 block[$];
    u64 block_first;
    u64 tick;
    u64 received[2];
    int offset;
    bit placed;

    random = new(64'h42);
    plan = new;
    offset = 2;
    power_up();
    enable_intake();
    calibrate();

    s = ranging(random, 4.0, 160);
    s.nco_load_tick = load_tick_after(s, 4, 400);
    geometry = new("geometry", s, 8);
    geometry.first_tick = now();
    frame_ends(geometry, 8, 160, ends);
    received[0] = geometry.nco.boundary_epoch(ends[0] + 1) + geometry.nco.offset_steps(offset);
    received[1] = geometry.nco.boundary_epoch(ends[1] + 1) + geometry.nco.offset_steps(offset);

    // 100 transmit markers 24 ticks apart, before any photon
    block_first = epoch_coarse(received[0]) - 2700;
    for (int i = 0; i < 100; i++)
      block.push_back(make_epoch(block_first + 24 * u64'(i), random.below(4096)));

    // Window start that puts 42 of them in the first window and 43 in the
    // second, aligned to the walk's groups so that the 43rd stalls once
    placed = 0;
    for (int step = 0; step < 384 && !placed; step++) begin
      u64 start;
      int hits[2];
      int stalls[2];
      start = make_epoch(1000, 0) + u64'(step) * 1024;
      trial = new(start, 12, 0, 8);
      foreach (block[i])
        trial.add_marker(block[i]);
      for (int k = 0; k < 2; k++) begin
        found = trial.search(received[k]);
        hits[k] = found.hits.size();
        stalls[k] = found.stalls;
      end
      if (hits[0] == 42 && hits[1] == 43 && stalls[1] == 1) begin
        s.window_start = start;
        placed = 1;
      end
    end
    if (!placed) begin
      $display("ERROR plan search_run42: no window start gives runs of 42 and 43");
      plan_errors++;
    end

    seg = new("search_run42", s, 8);
    seg.first_tick = now();
    foreach (block[i])
      plan.tx_marker(epoch_coarse(block[i]), epoch_fine(block[i]));
    far_end(plan, seg, offset, ends, ends[$] + 8, 80, random);

    // 140 writes in the fourth search, which does not stall: all but four
    // steal a cycle, which takes SCHED_OVERFLOWS past 128
    tick = epoch_coarse(seg.nco.boundary_epoch(ends[3] + 2)) + 100;
    for (int i = 0; i < 140; i++) begin
      tick = plan.free_after(tick);
      plan.tx_marker(tick, random.below(4096));
      tick++;
    end

    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
    seg.predict(plan);
    if (seg.overflows != 136 || seg.searches[3].stalls != 0) begin
      $display("ERROR plan search_run42: %0d overflows planned", seg.overflows);
      plan_errors++;
    end
    expect_segment(seg);
    offer(plan);

    if (seg.searches.size() < 2 || seg.searches[0].hits != 42 || seg.searches[1].hits != 43 ||
        seg.searches[1].stalls != 1) begin
      $display("ERROR plan search_run42: the first searches do not hold runs of 42 and 43");
      plan_errors++;
    end

    load_and_start(s);
    check_search(0, seg.searches[0].cycles, 0, "the 42-epoch run");
    check_search(1, seg.searches[1].cycles, seg.searches[1].stalls, "the 43-epoch run");
    wait_tick(seg.last_tick);
    drain(3000);
    summary(seg);
    check_status(status_of(seg), seg);
  endtask

  // search_window_all: all 1,024 walked epochs in the window
  task automatic test_search_window_all();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 ends[$];
    u64 burst_first;
    int offset;
    segment full;
    int first_full;
    status_t expected;
    status_t counted;

    random = new(64'h1024);
    plan = new;
    offset = 4;
    power_up();
    enable_intake();
    calibrate();

    s = ranging(random, 4.0, 375);
    s.bin_shift = 20;
    s.window_start = 0;
    s.nco_load_tick = load_tick_after(s, 3, 400);
    if (s.nco_load_tick < now() + 1800)
      s.nco_load_tick = now() + 1800;

    seg = new("search_window_all", s, 8);
    seg.first_tick = now();
    frame_ends(seg, 8, 375, ends);
    burst_first = received_tick(seg, ends[0], offset) - 1676;
    for (int i = 0; i < 1024; i++)
      plan.tx_marker(burst_first + u64'(i), random.below(4096));
    far_end(plan, seg, offset, ends, ends[$] + 8, 60, random);
    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
    seg.predict(plan);
    expect_segment(seg);
    offer(plan);

    load_and_start(s);
    check_search(0, seg.searches[0].cycles, seg.searches[0].stalls, "a full window");
    wait_tick(seg.last_tick);
    drain(5000);
    summary(seg);
    check_status(status_of(seg), seg);

    // After a core reset, 4,200 transmit markers in a burst, more than the
    // schedule holds, so that the searches read the last 1,024 across the
    // wrap. Bins of 4,096 ticks put the first search's 1,024 hits in bin 0,
    // whose count stops at 1,023.
    command(COMMAND_CORE_SOFT_RESET);
    wait_timeline();
    s.bin_shift = 24;
    s.nco_load_tick = load_tick_after(s, 2, 400);
    if (s.nco_load_tick < now() + 5000)
      s.nco_load_tick = now() + 5000;
    plan = new;
    full = new("search_window_all saturation", s, 8);
    full.first_tick = now();
    frame_ends(full, 8, 375, ends);
    burst_first = received_tick(full, ends[0], offset) - 4852;
    for (int i = 0; i < 4200; i++)
      plan.tx_marker(burst_first + u64'(i), random.below(4096));
    far_end(plan, full, offset, ends, ends[$] + 8, 60, random);
    full.last_tick = epoch_coarse(full.nco.boundary_epoch(ends[$] + 10));
    full.predict(plan);
    if (full.range_packets.size() == 0 || full.range_packets[0].words[2] != 16'd1023) begin
      $display("ERROR plan search_window_all: the first readout of the burst is not a saturated bin");
      plan_errors++;
    end
    first_full = marker_ids;
    expect_segment(full);
    offer(plan);

    load_and_start(s);
    wait_tick(s.nco_load_tick);
    check_search(first_full, full.searches[0].cycles, full.searches[0].stalls, "a burst past the wrap");
    wait_tick(full.last_tick);
    drain(5000);
    summary(full);
    plan.count(full.first_tick, full.last_tick + 8, counted.photons, counted.markers, counted.errors);
    expected = status_of(full);
    expected.photons = counted.photons;
    expected.markers = counted.markers;
    expected.errors = counted.errors;
    check_status(expected, full);
  endtask

  // search_buffer: starts at every remainder, writes buffered during a
  // search and read by the next one, a stolen cycle, a dropped marker
  task automatic test_search_buffer();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 ends[$];
    u64 tick;
    u64 after_a;
    int offset;
    int a;

    random = new(64'hB0F);
    plan = new;
    offset = 1;
    power_up();
    enable_intake();
    calibrate();

    s = ranging(random, 4.0, 256);
    s.bin_shift = 14;
    s.window_start = 0;
    s.nco_load_tick = load_tick_after(s, 8, 400);
    if (s.nco_load_tick < now() + 5700)
      s.nco_load_tick = now() + 5700;

    seg = new("search_buffer", s, 8);
    seg.first_tick = now();
    frame_ends(seg, 4, 160, ends);
    a = ends.size();
    ends.push_back(ends[3] + 200);
    ends.push_back(ends[a] + 32);
    ends.push_back(ends[a] + 64);
    ends.push_back(ends[a] + 170);
    ends.push_back(ends[a] + 330);
    far_end(plan, seg, offset, ends, ends[$] + 8, 0, random);

    // A burst of 1,024 that no window reaches, so that every start is W - 1024
    tick = received_tick(seg, ends[0], offset) - 5423;
    for (int i = 0; i < 1024; i++)
      plan.tx_marker(tick + u64'(i), random.below(4096));

    // Before each of the first four searches: four in one bin and one more,
    // so that the start steps through the four remainders
    for (int k = 0; k < 4; k++) begin
      tick = received_tick(seg, ends[k], offset) - 270;
      for (int i = 0; i < 4; i++) begin
        tick = plan.free_after(tick);
        plan.tx_marker(tick, random.below(4096));
        tick++;
      end
      plan.tx_marker(plan.free_after(received_tick(seg, ends[k], offset) - 150), random.below(4096));
    end

    // 150 ahead of search A, so that it stalls long enough for a third
    // marker to be dropped while the second waits
    tick = received_tick(seg, ends[a], offset) - 400;
    for (int i = 0; i < 150; i++) begin
      tick = plan.free_after(tick);
      plan.tx_marker(tick, random.below(4096));
      tick++;
    end

    // Five during search A: four wait in the buffer, the fifth steals a
    // cycle, and search B reaches all five
    after_a = epoch_coarse(seg.nco.boundary_epoch(ends[a] + 2)) + 80;
    for (int i = 0; i < 5; i++) begin
      after_a = plan.free_after(after_a);
      plan.tx_marker(after_a, random.below(4096));
      after_a++;
    end

    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
    seg.predict(plan);
    expect_segment(seg);
    offer(plan);

    for (int k = 0; k < 4; k++)
      if (seg.searches.size() > k && seg.searches[k].start_index % 4 != (k + 1) % 4) begin
        $display("ERROR plan search_buffer: search %0d starts at %0d", k, seg.searches[k].start_index);
        plan_errors++;
      end
    if (seg.overflows != 1 || seg.dropped != 1) begin
      $display("ERROR plan search_buffer: %0d overflows and %0d drops planned", seg.overflows, seg.dropped);
      plan_errors++;
    end

    load_and_start(s);
    for (int k = 0; k < 4; k++)
      check_search(k, seg.searches[k].cycles, 0, $sformatf("a start at remainder %0d", (k + 1) % 4));
    check_search(a, seg.searches[4].cycles, -1, "a stolen cycle");
    wait_tick(seg.last_tick);
    drain(4000);
    summary(seg);
    check_status(status_of(seg), seg);
  endtask

  // Readout of a replay of the segment's searches, with one marker searched
  // against another's epoch where swap_from is not -1
  function automatic range_t replay_readout(segment seg, traffic plan, int swap_from, int swap_to);
    rtr_range_model model;
    search_t found;
    range_t result;
    range_t last;
    int next;
    u64 tx_tick[$];
    u64 tx_epoch[$];

    foreach (plan.words[tick])
      if (event_kind(plan.words[tick]) == EVENT_MARKER) begin
        tx_tick.push_back(tick);
        tx_epoch.push_back(make_epoch(tick, int'(plan.words[tick][11:0])));
      end
    model = new(seg.settings.window_start, seg.settings.bin_shift, seg.settings.search_lag,
                seg.settings.hist_markers);
    next = 0;
    last = '{default: 0};
    foreach (seg.bank.markers[i]) begin
      u64 epoch;
      epoch = seg.bank.markers[(i == swap_from) ? swap_to : i].epoch;
      while (next < tx_tick.size() && tx_tick[next] < epoch_coarse(seg.bank.markers[i].epoch)) begin
        model.add_marker(tx_epoch[next]);
        next++;
      end
      if (model.marker(epoch, found, result))
        last = result;
    end
    return last;
  endfunction

  // marker_pairs: markers two symbols apart, so that the second waits behind
  // the first's search and its packet behind the first's packet
  task automatic test_marker_pairs();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    range_t straight;
    u64 frames[$];
    u64 ends[$];
    u64 tick;
    u64 epoch;
    int offset;
    int pairs;

    random = new(64'h9A12);
    plan = new;
    offset = 1;
    power_up();
    clear_event_counts();
    enable_intake();
    calibrate();

    // Alternating symbols make a marker that is whole again two symbols on,
    // and at a threshold of 32 only the whole marker detects
    s = ranging(random, 4.0, 256);
    s.match_threshold = 32;
    for (int k = 0; k < MARKER_SYMBOLS; k++)
      s.marker_pattern[4*k +: 4] = (k % 2 == 0) ? 4'd3 : 4'd11;
    s.window_start = 0;
    s.nco_load_tick = load_tick_after(s, 8, 400);
    if (s.nco_load_tick < now() + 5700)
      s.nco_load_tick = now() + 5700;

    // Pairs in the second and third frames and in the last, so that the
    // first of a pair is searched with either of the matcher's two
    // alternating marker registers
    seg = new("marker_pairs", s, 8);
    seg.first_tick = now();
    frame_ends(seg, 5, 240, frames);
    foreach (frames[k]) begin
      ends.push_back(frames[k]);
      if (k == 1 || k == 2 || k == 4)
        ends.push_back(frames[k] + 2);
    end
    far_end(plan, seg, offset, ends, ends[$] + 8, 0, random);

    // A burst of 1,024 outside every window, so that every search starts at
    // W - 1024 and reaches the newest entry in its last cycle
    tick = received_tick(seg, frames[0], offset) - 5423;
    for (int i = 0; i < 1024; i++)
      plan.tx_marker(tick + u64'(i), random.below(4096));

    // One transmit marker 200.5 ticks ahead of each frame's first marker,
    // which its pair partner sees 8 ticks further
    foreach (frames[k]) begin
      epoch = seg.nco.boundary_epoch(frames[k] + 1) + seg.nco.offset_steps(offset) - 200 * 4096 - 2048;
      if (plan.busy(epoch_coarse(epoch))) begin
        $display("ERROR plan marker_pairs: tick %0d is taken", epoch_coarse(epoch));
        plan_errors++;
      end else
        plan.tx_marker(epoch_coarse(epoch), epoch_fine(epoch));
    end

    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
    seg.predict(plan);
    if (seg.detections() != 8 || seg.searches.size() != 8 || seg.dropped != 0 || seg.range_packets.size() != 1) begin
      $display("ERROR plan marker_pairs: %0d detections, %0d searches, %0d drops, %0d readouts", seg.detections(),
               seg.searches.size(), seg.dropped, seg.range_packets.size());
      plan_errors++;
    end

    // Each pair's second packet is ready before the first's 11 words are
    // out, and the readout shows a first search made with the second's epoch
    straight = replay_readout(seg, plan, -1, -1);
    pairs = 0;
    for (int i = 0; i + 1 < seg.detections(); i++)
      if (seg.bank.markers[i + 1].strobe == seg.bank.markers[i].strobe + 2) begin
        range_t swapped;
        pairs++;
        if (seg.detect_lo[i + 1] - seg.detect_lo[i] >= 11) begin
          $display("ERROR plan marker_pairs: markers %0d and %0d are %0d ticks apart", i, i + 1,
                   seg.detect_lo[i + 1] - seg.detect_lo[i]);
          plan_errors++;
        end
        swapped = replay_readout(seg, plan, i, i + 1);
        if (swapped.peak_bin == straight.peak_bin && swapped.peak_count == straight.peak_count &&
            swapped.mean_residual == straight.mean_residual) begin
          $display("ERROR plan marker_pairs: the readout does not tell marker %0d from marker %0d", i, i + 1);
          plan_errors++;
        end
      end
    if (pairs != 3) begin
      $display("ERROR plan marker_pairs: %0d pairs planned", pairs);
      plan_errors++;
    end
    $display("marker_pairs: peak bin %0d, count %0d, mean residual %0d", straight.peak_bin, straight.peak_count,
             straight.mean_residual);

    expect_segment(seg);
    offer(plan);
    load_and_start(s);
    wait_tick(seg.last_tick);
    drain(3000);
    summary(seg);
    check_status(status_of(seg), seg);
  endtask

  // low_rate_dark: sparse photons, long dark stretches, erased marker symbols
  task automatic test_low_rate_dark();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 ends[$];
    u64 previous;
    u64 widest;
    u64 tick;
    logic [31:0] skip[9];
    int base;
    int offset;
    int value;
    int extra;

    random = new(64'hDA4C);
    plan = new;
    offset = 6;
    power_up();
    enable_intake();
    calibrate();

    // Searches run against a window far from every entry, which must find
    // nothing however many entries the schedule holds, and the readout after
    // eight of them gives an empty range
    s = current;
    s.acq_enable = 1;
    s.range_enable = 1;
    s.result_enable = 1;
    s.hist_markers = 8;
    s.bin_shift = 28;
    s.window_start = (u64'(0) - (u64'(1) << 44) - (u64'(1) << 37)) & MASK_60;
    s.guard_slots = 8;
    s.frame_symbols = 64;
    s.marker_pattern = random_pattern(random, 16);
    s.nco_rate = rate_for(13.3);
    s.symbol_period = period_for(s.nco_rate);
    s.nco_phase = 64'h0003_8000_0000;
    s.nco_load_tick = load_tick_after(s, 8, 400);
    s.far_start = make_epoch(s.nco_load_tick, 0);
    s.far_period = u64'(64.0 * 13.3 * 4096.0) + 777;

    seg = new("low_rate_dark", s, 8);
    seg.first_tick = now();
    frame_ends(seg, 9, 64, ends);
    for (int i = 0; i < 200; i++)
      plan.tx_marker(now() + 20 + u64'(i), random.below(4096));

    // Up to four missing symbols still detect, five do not, and two photons
    // in one symbol count as an erasure
    skip[0] = '0;
    skip[1] = (32'd1 << 3) | (32'd1 << 10) | (32'd1 << 17) | (32'd1 << 29);
    skip[2] = (32'd1 << 0) | (32'd1 << 8) | (32'd1 << 16) | (32'd1 << 24) | (32'd1 << 31);
    skip[3] = (32'd1 << 5) | (32'd1 << 6) | (32'd1 << 30);
    skip[4] = '0;
    skip[5] = (32'd1 << 12) | (32'd1 << 13);
    skip[6] = (32'd1 << 1);
    skip[7] = '0;
    skip[8] = (32'd1 << 27);
    foreach (ends[k])
      void'(place_marker(plan, seg.nco, ends[k], offset, s.marker_pattern, skip[k], random));
    value = int'(s.marker_pattern[4*20 +: 4]);
    extra = 0;
    for (int step = 7; step < 16 && extra == 0; step += 2)
      extra = place_symbol(plan, seg.nco, ends[3] - 31 + 20, offset, (value + step) % 16, 1);
    if (extra == 0) begin
      $display("ERROR plan low_rate_dark: no room for the second photon");
      plan_errors++;
    end

    // A few noise photons in the dark between markers
    for (int k = 0; k + 1 < ends.size(); k++) begin
      tick = received_tick(seg, ends[k], offset) + 20 + u64'(random.below(200));
      plan.photon(make_epoch(plan.free_after(tick), random.below(4096)), random.below(4));
    end

    // Gaps of more than 256 ticks between events
    previous = 0;
    widest = 0;
    foreach (plan.words[t]) begin
      if (previous != 0 && t - previous > widest)
        widest = t - previous;
      previous = t;
    end
    if (widest <= 256) begin
      $display("ERROR plan low_rate_dark: the widest gap is %0d ticks", widest);
      plan_errors++;
    end

    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
    seg.predict(plan);
    if (seg.detections() != 8 || seg.range_packets.size() != 1) begin
      $display("ERROR plan low_rate_dark: %0d detections planned", seg.detections());
      plan_errors++;
    end
    foreach (seg.searches[i])
      if (seg.searches[i].hits != 0) begin
        $display("ERROR plan low_rate_dark: search %0d has %0d hits", i, seg.searches[i].hits);
        plan_errors++;
      end

    // Results are off around the fifth detection, which still counts
    seg.marker_packets.delete(4);
    base = marker_ids;
    expect_segment(seg);
    offer(plan);
    $display("low_rate_dark: widest gap %0d ticks, %0d markers sent", widest, ends.size());

    load_and_start(s);

    // The low word of LAST_MARKER_EPOCH is read just before the second
    // detection, and the snapshot it takes holds the other words after it
    wait_tick(seg.detect_lo[1] - 200);
    expect_wide(ADDR_LAST_MARKER_EPOCH, 4, seg.bank.markers[0].epoch, "LAST_MARKER_EPOCH across a detection");

    wait_marker(base + 3, 4000);
    s.result_enable = 0;
    apply(s);
    if (now() + 60 > seg.detect_lo[4])
      fail("results were switched off too late for the fifth marker");
    wait_tick(seg.detect_hi[4] + PACKET_SLACK);
    s.result_enable = 1;
    apply(s);
    if (now() + 60 > seg.detect_lo[5])
      fail("results were switched on too late for the sixth marker");

    wait_tick(seg.last_tick);
    drain(2000);
    summary(seg);
    check_status(status_of(seg), seg);
  endtask

  // A photon two phase units short of the end of its slot, at one symbol
  // per tick with 16 slots, so that the demapper's arithmetic must be exact
  // to file it. Returns 0 when the tick is taken.
  function automatic bit place_slot_end(traffic plan, segment seg, u64 lane_symbol, int offset, int value,
                                        random_source random);
    u64 symbol;
    u64 epoch;
    u64 count;
    int slot;
    int found;
    int error;
    bit data_slot;
    symbol = lane_symbol;
    slot = value + offset;
    if (slot >= DATA_SLOTS) begin
      symbol++;
      slot -= DATA_SLOTS;
    end
    epoch = make_epoch(seg.nco.load_tick + symbol - (seg.nco.phase_init >> 32), 256 * slot);
    if (plan.busy(epoch_coarse(epoch)))
      return 0;
    void'(seg.nco.demap(epoch, count, found, error, data_slot));
    if (count != symbol || found != slot) begin
      $display("ERROR plan demap_fast: photon for symbol %0d slot %0d demaps to %0d, %0d", symbol, slot, count, found);
      plan_errors++;
    end
    plan.photon(epoch, random.below(4));
    return 1;
  endfunction

  // demap_fast: one symbol per tick, a photon in nearly every tick, each at
  // the very end of its slot
  task automatic test_demap_fast();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 ends[$];
    u64 last;
    int offset;
    int raised;

    random = new(64'hFA57);
    plan = new;
    offset = 3;
    power_up();
    enable_intake();
    calibrate();

    s = current;
    s.acq_enable = 1;
    s.result_enable = 1;
    s.guard_slots = 0;
    s.frame_symbols = 64;
    s.nco_rate = rate_for(1.0);
    s.symbol_period = period_for(s.nco_rate);
    s.nco_phase = (u64'(5) << 32) | ((u64'(1) << 28) - 2);

    // Values past 12 move a photon into the next tick, which then loses its
    // own, so the marker keeps three of them
    s.marker_pattern = random_pattern(random, 13);
    raised = 0;
    while (raised < 3) begin
      int k;
      k = random.below(32);
      if (s.marker_pattern[4*k +: 4] < 13) begin
        s.marker_pattern[4*k +: 4] = 4'(13 + random.below(3));
        raised++;
      end
    end
    s.nco_load_tick = load_tick_after(s, 2, 400);

    seg = new("demap_fast", s, 8);
    seg.first_tick = now();
    frame_ends(seg, 40, 64, ends);
    foreach (ends[k])
      for (int j = 0; j < MARKER_SYMBOLS; j++)
        void'(place_slot_end(plan, seg, ends[k] - MARKER_SYMBOLS + 1 + u64'(j), offset,
                             int'(s.marker_pattern[4*j +: 4]), random));
    for (u64 symbol = seg.nco.first_strobe() + 2; symbol <= ends[$] + 8; symbol++)
      if (!in_marker(symbol, ends))
        void'(place_slot_end(plan, seg, symbol, offset, random.below(13), random));
    last = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
    for (u64 tick = s.nco_load_tick; tick <= last; tick++)
      if (!plan.busy(tick))
        plan.tdc_error(tick, random.below(4096), random.below(2));
    seg.last_tick = last;
    seg.predict(plan);
    if (seg.detections() != ends.size()) begin
      $display("ERROR plan demap_fast: %0d of %0d markers detected", seg.detections(), ends.size());
      plan_errors++;
    end
    expect_segment(seg);
    offer(plan);

    load_and_start(s);
    wait_tick(seg.last_tick);
    drain(2000);
    summary(seg);
    check_status(status_of(seg), seg);
  endtask

  // The base the bank had decided by some strobe in a range
  function automatic bit base_seen(segment seg, u64 first_strobe, u64 last_strobe, int value);
    for (u64 strobe = first_strobe; strobe <= last_strobe; strobe++) begin
      int base;
      base = -1;
      foreach (seg.bank.changes[i])
        if (seg.bank.changes[i].decided_at <= strobe)
          base = seg.bank.changes[i].base;
      if (base == value)
        return 1;
    end
    return 0;
  endfunction

  // sweep: the lane count from the chip, the sweep length against the model,
  // a marker cut by every dwell change found after the wait, offsets modulo S
  task automatic test_sweep();
    random_source random;
    settings_t s;
    traffic plan;
    segment first_pass;
    segment seg;
    segment modulo;
    u64 ends[$];
    u64 symbol;
    u64 sample;
    u64 count_lo;
    u64 count_hi;
    logic [15:0] value;
    int observed[$];
    int lanes;
    int dwells;
    int frames;
    int offset;
    int reads;
    int wrapped;
    status_t expected;

    random = new(64'h5EE9);
    plan = new;
    offset = 40;
    power_up();
    enable_intake();
    calibrate();

    // G = 48, so that the base of the second dwell is the lane count
    s = current;
    s.acq_enable = 1;
    s.result_enable = 1;
    s.guard_slots = 48;
    s.frame_symbols = 128;
    s.marker_pattern = random_pattern(random, 16);
    s.nco_rate = rate_for(4.0);
    s.symbol_period = period_for(s.nco_rate);
    s.nco_load_tick = load_tick_after(s, 2, 400);

    // Markers straddle every dwell change of the first sweep
    first_pass = new("sweep", s, 8);
    first_pass.first_tick = now();
    symbol = first_pass.nco.first_strobe() + 2 + 128 + 15;
    for (int k = 0; k < 4; k++)
      ends.push_back(symbol + 128 * u64'(k));
    foreach (ends[k])
      void'(place_marker(plan, first_pass.nco, ends[k], offset, s.marker_pattern, '0, random));
    offer(plan);

    load_and_start(s);
    wait_tick(s.nco_load_tick + 4 * 131 + 60);
    reg_read(ADDR_SWEEP_BASE, value);
    lanes = int'(value);
    $display("sweep: the second dwell starts at base %0d", lanes);
    if (lanes < 8 || lanes > 24) begin
      fail($sformatf("SWEEP_BASE reads %0d in the second dwell, not a lane count of 8 to 24", lanes));
      lanes = 16;
    end
    dwells = sweep_periods(lanes, s.guard_slots);
    observed.push_back(lanes);

    // Enough frames for the second sweep to reach the marker's dwell
    frames = dwells + offset / lanes + 3;
    for (int k = 4; k < frames; k++) begin
      ends.push_back(symbol + 128 * u64'(k));
      void'(place_marker(plan, first_pass.nco, ends[k], offset, s.marker_pattern, '0, random));
    end
    offer_from(plan, now() + 8);

    seg = new("sweep", s, lanes);
    seg.first_tick = first_pass.first_tick;
    seg.last_tick = epoch_coarse(first_pass.nco.boundary_epoch(ends[$] + 10));
    seg.predict(plan);
    expect_segment(seg);
    if (seg.detections() == 0 || seg.bank.markers[0].lane_symbol < ends[dwells]) begin
      $display("ERROR plan sweep: the first detection is not in the second sweep");
      plan_errors++;
    end

    // SWEEP_BASE against the bases the model decides, until the detection
    reads = 0;
    while (!marker_seen.exists(marker_ids - seg.detections()) && now() < seg.last_tick) begin
      sample = now() + 88;
      reg_read(ADDR_SWEEP_BASE, value);
      reads++;
      count_lo = seg.nco.phase_at(sample - 80) >> 32;
      count_hi = seg.nco.phase_at(sample + 10) >> 32;
      if (!base_seen(seg, count_lo, count_hi, int'(value)))
        fail($sformatf("SWEEP_BASE reads %0d near strobe %0d, not a base the model decides there", value, count_hi));
      if (observed.size() == 0 || observed[$] != int'(value))
        observed.push_back(int'(value));
    end
    $display("sweep: %0d lanes, %0d dwells a sweep, bases seen %p", lanes, dwells, observed);
    for (int k = 1; k <= dwells; k++)
      if (observed.size() < k || observed[k-1] != (k % dwells) * lanes % (16 + s.guard_slots))
        fail($sformatf("sweep of %0d dwells expected, bases seen %p", dwells, observed));

    wait_tick(seg.last_tick);
    drain(2000);
    expect_reg(ADDR_FLAGS, 16'h002D, "FLAGS after the lock");

    // Offsets taken modulo S at G = 4, where the marker's offset lies past
    // the lanes of the first dwell
    s.acq_enable = 0;
    apply(s);
    s.acq_enable = 1;
    s.guard_slots = 4;
    s.frame_symbols = 64;
    s.nco_load_tick = load_tick_after(s, 2, 400);
    plan = new;
    modulo = new("sweep modulo", s, lanes);
    modulo.first_tick = now();
    modulo.estimator = seg.estimator;
    offset = 18;
    frame_ends(modulo, 5, 64, ends);
    far_end(plan, modulo, offset, ends, ends[$] + 8, 70, random);

    // Two more markers at offset 2 with the bank locked to base 16, so that
    // the detecting lane's offset wraps past S
    for (int k = 1; k <= 2; k++)
      void'(place_marker(plan, modulo.nco, ends[4] + 64 * u64'(k), 2, s.marker_pattern, '0, random));
    modulo.last_tick = epoch_coarse(modulo.nco.boundary_epoch(ends[4] + 128 + 10));
    modulo.predict(plan);
    wrapped = 0;
    foreach (modulo.bank.markers[i])
      if (modulo.bank.markers[i].offset == 2 && modulo.bank.markers[i].base + modulo.bank.markers[i].lane >= 20)
        wrapped++;
    if (wrapped != 2) begin
      $display("ERROR plan sweep: %0d detections at offset 2 from a lane past S, 2 planned", wrapped);
      plan_errors++;
    end
    expect_segment(modulo);
    offer(plan);
    load_and_start(s);
    wait_tick(modulo.last_tick);
    drain(2000);
    summary(seg);
    summary(modulo);

    expected = status_of(modulo);
    expected.detections = seg.detections() + modulo.detections();
    check_status(expected, modulo);
  endtask

  // Settings for the reset runs: a window of plus and minus 8,192 ticks,
  // so that any entry a flush missed would hit, and dwells of 128 symbols,
  // so that the lock holds across the longer gaps
  function automatic settings_t catch_all(random_source random);
    settings_t s;
    s = ranging(random, 4.0, 128);
    s.bin_shift = 16;
    s.window_start = (u64'(0) - make_epoch(8192, 0)) & MASK_60;
    return s;
  endfunction

  // Markers 80 symbols apart, a burst of transmit markers ahead of the
  // first, one after each marker, and an event in every tick to fill_end
  function automatic void busy_traffic(traffic plan, segment seg, int offset, int frames, int burst, u64 fill_end,
                                       random_source random, ref u64 ends[$]);
    u64 tick;
    frame_ends(seg, frames, 80, ends);
    tick = received_tick(seg, ends[0], offset) - 600;
    for (int i = 0; i < burst; i++)
      plan.tx_marker(tick + u64'(i), random.below(4096));
    far_end(plan, seg, offset, ends, ends[$] + 8, 80, random);
    echo_markers(plan, seg, offset, ends, 130, 0, random);
    if (fill_end != 0)
      fill(plan, seg, offset, now() + 20, fill_end, random);
  endfunction

  // evt_reset: a late evt_clk, then an event-domain reset in continuous
  // traffic with an event in the first cycle after it
  task automatic test_evt_reset();
    random_source random;
    settings_t s;
    traffic plan;
    segment first;
    segment seg;
    u64 ends[$];
    u64 first_tick;
    longint released;
    int offset;
    int base[5];
    int after[5];
    int accepted;
    int counted;
    int offered;
    int photons;
    int markers;
    int errors;
    logic [15:0] word;
    status_t expected;

    random = new(64'hE7E5);
    offset = 2;

    // evt_clk starts 2 us after rst_n
    power_up();
    enable_intake();
    wait_cycles(60);
    reg_read(ADDR_FLAGS, word);
    if (word[FLAG_TIMELINE_VALID] !== 1'b0)
      fail($sformatf("FLAGS 0x%04h with evt_clk stopped", word));
    wait_cycles(200);
    evt_running = 1;
    calibrate();
    expect_reg(ADDR_EVENTS_DISCARDED, 16'd0, "EVENTS_DISCARDED after a late evt_clk");

    // Five searches, then the reset with traffic running on through it
    s = catch_all(random);
    s.nco_load_tick = load_tick_after(s, 2, 400);
    plan = new;
    first = new("before the event reset", s, 8);
    first.first_tick = now();
    first.last_tick = now() + 20000;
    busy_traffic(plan, first, offset, 5, 60, 0, random, ends);
    first.last_tick = received_tick(first, ends[$], offset) + 600;
    fill(plan, first, offset, now() + 20, first.last_tick + 3000, random);
    first.predict(plan);
    expect_segment(first);
    offer(plan);
    load_and_start(s);
    wait_tick(first.last_tick);
    summary(first);

    s.evt_soft_reset = 1;
    apply(s);
    reg_read(ADDR_FLAGS, word);
    if (word[FLAG_TIMELINE_VALID] !== 1'b0)
      fail($sformatf("FLAGS 0x%04h with the event domain in reset", word));
    read_accepted(base[0], base[1], base[2], base[3], base[4]);
    if (base[4] != 0)
      fail($sformatf("EVENTS_HELD reads %0d in an event-domain reset", base[4]));
    s.evt_soft_reset = 0;
    apply(s);

    // A frame's last bit comes 20 ticks before its task returns, so the
    // events offered since that bit are counted from there. The count of
    // events accepted then gives the first tick of the new timeline.
    released = u_events.tick;
    offered = int'(u_events.offered) - 20;
    while (u_events.pending() != 0)
      @(posedge core_clk);
    wait_cycles(40);
    offered = int'(u_events.offered) - offered;
    read_accepted(after[0], after[1], after[2], after[3], after[4]);
    accepted = ((after[0] - base[0]) & 'hFFFF) + ((after[1] - base[1]) & 'hFFFF) + ((after[2] - base[2]) & 'hFFFF);
    counted = accepted + ((after[3] - base[3]) & 'hFFFF) + after[4];
    if (counted > offered || counted + 16 < offered)
      fail($sformatf("after the event reset %0d offered, %0d accepted, %0d discarded, %0d held", offered, accepted,
                     (after[3] - base[3]) & 'hFFFF, after[4]));
    read_wide(ADDR_FIRST_TICK, 3, first_tick);
    if (first_tick > u64'(u_events.last_launch - released))
      fail($sformatf("FIRST_TICK %0d after the event reset, when the counter ran about %0d ticks", first_tick,
                     u_events.last_launch - released));
    tick_offset = longint'(first_tick) - (u_events.last_launch - longint'(accepted) + 1);
    $display("evt_reset: %0d events accepted on the new timeline from tick %0d", accepted, first_tick);

    // Nine searches on the new timeline, whose first readout shows that the
    // schedule and both halves were flushed
    plan = new;
    s.nco_load_tick = load_tick_after(s, 2, 400);
    seg = new("after the event reset", s, 8);
    seg.first_tick = now();
    busy_traffic(plan, seg, offset, 9, 50, 0, random, ends);
    seg.last_tick = received_tick(seg, ends[$], offset) + 600;
    seg.predict(plan);
    expect_segment(seg);
    offer(plan);
    plan.count(seg.first_tick, seg.last_tick, photons, markers, errors);
    load_and_start(s);
    wait_tick(seg.last_tick);
    drain(3000);
    summary(seg);

    expected = status_of(seg);
    expected.photons = after[0] + photons;
    expected.markers = after[1] + markers;
    expected.errors = after[2] + errors;
    expected.discarded = after[3];
    expected.held = after[4];
    expected.detections = first.detections() + seg.detections();
    expected.stalls = first.stalls + seg.stalls;
    expected.overflows = first.overflows + seg.overflows;
    check_status(expected, seg);
  endtask

  // core_reset: a core soft reset in continuous traffic, an event and an
  // SPI write in the first cycles after, a marker during the histogram clear
  task automatic test_core_reset();
    random_source random;
    settings_t s;
    traffic plan;
    segment first;
    segment seg;
    u64 ends[$];
    u64 tick;
    u64 reset_end;
    int offset;
    int after[5];
    int accepted;
    int counted;
    int offered;
    int held;
    logic [15:0] word;
    status_t expected;

    random = new(64'hC02E);
    offset = 5;
    power_up();
    enable_intake();
    calibrate();

    s = catch_all(random);
    s.nco_load_tick = load_tick_after(s, 2, 400);
    plan = new;
    first = new("before the core reset", s, 8);
    first.first_tick = now();
    busy_traffic(plan, first, offset, 5, 50, 0, random, ends);
    first.last_tick = received_tick(first, ends[$], offset) + 600;
    fill(plan, first, offset, now() + 20, first.last_tick + 2500, random);
    first.predict(plan);
    expect_segment(first);
    offer(plan);
    load_and_start(s);
    wait_tick(first.last_tick);
    summary(first);

    // The next load tick goes in ahead of the reset, since settings survive
    // it, and the first marker after it meets the histogram clear
    reg_read(ADDR_EVENTS_HELD, word);
    held = int'(word);
    s.nco_load_tick = now() + 4 * SPI_WRITE_TICKS + 420;
    s.nco_load_tick = now() + u64'(writes_needed(s) + 1) * SPI_WRITE_TICKS + 420;
    apply(s);
    command(COMMAND_CORE_SOFT_RESET);
    reset_end = now() - 20;
    offered = int'(u_events.offered) - 20;

    plan = new;
    seg = new("after the core reset", s, 8);
    seg.first_tick = reset_end;
    seg.hist_ready_lo = reset_end + 1024;
    seg.hist_ready_hi = reset_end + 1024 + 120;
    ends.delete();
    ends.push_back(seg.nco.first_strobe() + 2 + 32);
    for (int k = 1; k < 9; k++)
      ends.push_back(ends[0] + 200 + 80 * u64'(k - 1));
    tick = received_tick(seg, ends[1], offset) - 600;
    for (int i = 0; i < 40; i++)
      plan.tx_marker(tick + u64'(i), random.below(4096));
    far_end(plan, seg, offset, ends, ends[$] + 8, 80, random);
    echo_markers(plan, seg, offset, ends, 130, 0, random);
    seg.last_tick = received_tick(seg, ends[$], offset) + 300;
    fill(plan, seg, offset, now() + 4, seg.last_tick, random);
    u_events.drop_from(longint'(now() + 4) - tick_offset);
    seg.predict(plan);
    expect_segment(seg);
    offer(plan);
    if (seg.dropped != 1) begin
      $display("ERROR plan core_reset: %0d markers planned to meet the histogram clear", seg.dropped);
      plan_errors++;
    end
    command(COMMAND_NCO_LOAD);

    while (u_events.pending() != 0)
      @(posedge core_clk);
    offered = int'(u_events.offered) - offered;
    drain(3000);
    summary(seg);

    // Held during the reset, discarded until the timeline was valid,
    // accepted from then to the end
    read_accepted(after[0], after[1], after[2], after[3], after[4]);
    accepted = after[0] + after[1] + after[2];
    counted = accepted + after[3] + after[4] - held;
    if (after[4] <= held)
      fail("no event held off during the core reset");
    if (counted > offered || counted + 16 < offered)
      fail($sformatf("after the core reset %0d offered, %0d accepted, %0d discarded, %0d held", offered, accepted,
                     after[3], after[4] - held));
    expect_wide(ADDR_FIRST_TICK, 3, u64'(u_events.last_launch - longint'(accepted) + 1 + tick_offset),
                "FIRST_TICK after the core reset");
    $display("core_reset: %0d held in the reset, %0d discarded, %0d accepted", after[4] - held, after[3], accepted);

    expected = status_of(seg);
    expected.photons = after[0];
    expected.markers = after[1];
    expected.errors = after[2];
    expected.discarded = after[3];
    expected.held = after[4];
    check_status(expected, seg);

    // Seven more resets in traffic take EVENTS_HELD past 128, each holding
    // within two of the first
    for (int i = 0; i < 2400; i++)
      u_events.offer(u_events.tick + 4 + i, 16'(random.below(4096)));
    wait_cycles(100);
    for (int i = 0; i < 7; i++)
      command(COMMAND_CORE_SOFT_RESET);
    while (u_events.pending() != 0)
      @(posedge core_clk);
    reg_read(ADDR_EVENTS_HELD, word);
    if (int'(word) < after[4] + 7 * (after[4] - held - 2) || int'(word) > after[4] + 7 * (after[4] - held + 2))
      fail($sformatf("EVENTS_HELD reads %0d after seven more resets, each holding about %0d", word, after[4] - held));
  endtask

  // spi_cases: frames around resets, read after write, cut frames
  task automatic test_spi_cases();
    logic [31:0] echo;
    logic [15:0] word;
    random_source random;
    logic [15:0] value;

    random = new(64'h5B1);

    // A frame that rst_n releases half way is ignored
    rst_n = 1'b0;
    u_results.enabled = 0;
    wait_cycles(4);
    fork
      u_spi.transfer({8'd0, 1'b0, 7'(ADDR_GUARD_SLOTS), 16'h002A}, 24, echo);
      begin
        #(1000.0);
        rst_n = 1'b1;
      end
    join
    u_results.enabled = 1;
    miso_check = 1;
    begin
      logic [15:0] image[int];
      current = reset_settings();
      settings_image(current, image);
      written = image;
    end

    // The first write after reset, and a read right after it
    reg_write(ADDR_FRAME_SYMBOLS, 16'h1234);
    expect_reg(ADDR_FRAME_SYMBOLS, 16'h1234, "FRAME_SYMBOLS read after its write");
    expect_reg(ADDR_GUARD_SLOTS, 16'd4, "GUARD_SLOTS after a frame cut by reset");

    // A whole write frame while rst_n is low is lost with the reset
    fork
      begin
        rst_n = 1'b0;
        u_spi.transfer({8'd0, 1'b0, 7'(ADDR_MATCH_THRESHOLD), 16'h0011}, 24, echo);
        #(200.0);
        rst_n = 1'b1;
      end
    join
    wait_cycles(10);
    written[ADDR_FRAME_SYMBOLS] = 16'd256;
    expect_reg(ADDR_MATCH_THRESHOLD, 16'd28, "MATCH_THRESHOLD written during reset");
    expect_reg(ADDR_FRAME_SYMBOLS, 16'd256, "FRAME_SYMBOLS after reset");

    // rst_n pulsed while bit 4 of a write to BIN_SHIFT is shifted in. The
    // last 27 bits of the frame form a whole write to HIST_MARKERS, and
    // neither write may apply.
    fork
      u_spi.transfer({1'b0, 7'(ADDR_BIN_SHIFT), 5'(ADDR_HIST_MARKERS), 16'hA5C3, 3'b000}, 32, echo);
      begin
        #(8.0 * u_spi.half_period);
        rst_n = 1'b0;
        #(2.0 * u_spi.half_period);
        rst_n = 1'b1;
      end
    join
    expect_reg(ADDR_BIN_SHIFT, 16'd12, "BIN_SHIFT after a write frame with rst_n in its command byte");
    expect_reg(ADDR_HIST_MARKERS, 16'd64, "HIST_MARKERS from the rest of a frame that rst_n overlapped");

    // Read after write, field widths, wide values, unlisted and RO addresses
    for (int i = 0; i < 4; i++) begin
      value = 16'(random.below(65536));
      reg_write(ADDR_NCO_RATE + i % 3, value);
      expect_reg(ADDR_NCO_RATE + i % 3, value, "NCO_RATE word read after write");
    end
    reg_write(ADDR_GUARD_SLOTS, 16'hFFFF);
    expect_reg(ADDR_GUARD_SLOTS, 16'h003F, "GUARD_SLOTS field width");
    reg_write(ADDR_LOOP_SHIFTS, 16'hFFFF);
    expect_reg(ADDR_LOOP_SHIFTS, 16'h1F1F, "LOOP_SHIFTS field widths");
    reg_write(ADDR_WINDOW_START + 3, 16'hFFFF);
    expect_reg(ADDR_WINDOW_START + 3, 16'h0FFF, "WINDOW_START top word");
    reg_write(ADDR_SEARCH_LAG, 16'hFFFF);
    expect_reg(ADDR_SEARCH_LAG, 16'h0FFF, "SEARCH_LAG field width");
    reg_write(ADDR_FRAME_SYMBOLS, 16'h1111);
    expect_reg(ADDR_BIN_SHIFT, 16'd12, "BIN_SHIFT read after a write elsewhere");
    expect_reg(ADDR_BIN_SHIFT, 16'd12, "BIN_SHIFT read twice");
    reg_write(ADDR_CHIP_ID, 16'h0000);
    expect_reg(ADDR_CHIP_ID, CHIP_ID, "CHIP_ID after a write");
    reg_write(7'h7F, 16'hFFFF);
    expect_reg(7'h7F, 16'h0000, "unlisted address");
    expect_reg(ADDR_COMMAND, 16'h0000, "COMMAND");
    expect_reg(ADDR_PHOTONS, 16'h0000, "PHOTONS after reset");

    // A frame cut by spi_csn, a read cut short, and a write frame with
    // bits past the 24th
    u_spi.transfer({8'd0, 1'b0, 7'(ADDR_BIN_SHIFT), 16'h0015}, 14, echo);
    expect_reg(ADDR_BIN_SHIFT, 16'd12, "BIN_SHIFT after a cut frame");
    u_spi.transfer({1'b1, 7'(ADDR_CHIP_ID), 24'd0}, 20, echo);
    u_spi.transfer({1'b0, 7'(ADDR_HIST_MARKERS), 16'h0123, 8'hA5}, 32, echo);
    expect_reg(ADDR_HIST_MARKERS, 16'h0123, "HIST_MARKERS from a 32-bit write frame");

    // Core soft reset: settings kept, status cleared, the first write after applied
    enable_intake();
    calibrate();
    for (int i = 0; i < 20; i++)
      u_events.offer(u_events.tick + 4 + i, 16'(random.below(4096)));
    wait_cycles(60);
    expect_reg(ADDR_PHOTONS, 16'd21, "PHOTONS before the core reset");
    command(COMMAND_CORE_SOFT_RESET);
    reg_write(ADDR_SEARCH_LAG, 16'h0321);
    expect_reg(ADDR_SEARCH_LAG, 16'h0321, "the first write after a core reset");
    expect_reg(ADDR_HIST_MARKERS, 16'h0123, "HIST_MARKERS kept through a core reset");
    expect_reg(ADDR_PHOTONS, 16'd0, "PHOTONS after a core reset");
    expect_reg(ADDR_CTRL, 16'h0001, "CTRL kept through a core reset");

    // Event-domain reset: the first write after it applied
    reg_write(ADDR_CTRL, 16'h0101);
    reg_write(ADDR_FRAME_SYMBOLS, 16'd300);
    reg_read(ADDR_FLAGS, word);
    if (word[FLAG_TIMELINE_VALID] !== 1'b0)
      fail($sformatf("FLAGS 0x%04h in an event-domain reset", word));
    reg_write(ADDR_CTRL, 16'h0001);
    reg_write(ADDR_BIN_SHIFT, 16'd13);
    expect_reg(ADDR_BIN_SHIFT, 16'd13, "the first write after an event-domain reset");
    expect_reg(ADDR_FRAME_SYMBOLS, 16'd300, "a write during an event-domain reset");
    wait_timeline();

    // rst_n pulse in continuous traffic, a read in the first cycle after
    for (int i = 0; i < 400; i++)
      u_events.offer(u_events.tick + 4 + i, 16'(random.below(4096)));
    wait_cycles(150);
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_cycles(3);
    @(negedge core_clk);
    rst_n = 1'b1;
    @(posedge core_clk);
    u_spi.read(7'(ADDR_CHIP_ID), echo);
    if (echo[16] !== 1'b1 || echo[15:0] !== CHIP_ID)
      fail($sformatf("read of CHIP_ID in the first cycle after rst_n: 0x%08h", echo));
    begin
      logic [15:0] image[int];
      current = reset_settings();
      settings_image(current, image);
      written = image;
    end
    expect_reg(ADDR_CTRL, 16'h0000, "CTRL after an rst_n pulse");
    expect_reg(ADDR_BIN_SHIFT, 16'd12, "BIN_SHIFT after an rst_n pulse");
    while (u_events.pending() != 0)
      @(posedge core_clk);
    wait_cycles(40);
    expect_reg(ADDR_PHOTONS, 16'd0, "PHOTONS with the intake off after rst_n");
    reg_read(ADDR_EVENTS_DISCARDED, word);
    if (word == 0)
      fail("no event discarded with the intake off after rst_n");
    $display("spi_cases: %0d events discarded after the rst_n pulse", word);
  endtask

  // timeline_slip: evt_clk stops for 300 ticks in mid-search and restarts
  task automatic test_timeline_slip();
    random_source random;
    settings_t s;
    traffic plan;
    segment earlier;
    segment seg;
    u64 ends[$];
    u64 slip_at;
    longint stopped;
    int offset;
    int after[5];
    logic [15:0] word;
    status_t expected;

    random = new(64'h5119);
    offset = 1;
    power_up();
    enable_intake();
    calibrate();

    s = ranging(random, 4.0, 65);
    s.bin_shift = 16;
    s.window_start = (u64'(0) - make_epoch(8192, 0)) & MASK_60;
    s.nco_load_tick = load_tick_after(s, 2, 400);

    // Traffic pauses 20 ticks before the stop, so the FIFO is empty when
    // evt_clk stops in the fifth search
    plan = new;
    earlier = new("before the slip", s, 8);
    earlier.first_tick = now();
    frame_ends(earlier, 5, 65, ends);
    far_end(plan, earlier, offset, ends, ends[$] + 8, 80, random);
    echo_markers(plan, earlier, offset, ends, 130, 3, random);
    slip_at = received_tick(earlier, ends[$], offset) + 200;
    fill(plan, earlier, offset, now() + 20, slip_at - 20, random);
    earlier.last_tick = slip_at;
    earlier.predict(plan);
    expect_segment(earlier);
    offer(plan);
    load_and_start(s);
    wait_tick(slip_at);

    evt_running = 0;
    #(3.0 * evt_period);
    stopped = u_events.tick;
    for (int i = 2; i <= 1500; i++)
      u_events.offer(stopped + i, 16'(random.below(4096)));
    #(300.0 * evt_period);
    evt_running = 1;

    // Photons run on from the first edge after the restart, so those
    // discarded before the timeline is valid give the first tick
    while (u_events.pending() != 0)
      @(posedge core_clk);
    wait_cycles(40);
    reg_read(ADDR_FLAGS, word);
    if (word[FLAG_TIMELINE_VALID] !== 1'b1 || word[FLAG_TIMELINE_SLIP] !== 1'b1 || word[FLAG_NCO_RUNNING] !== 1'b0)
      fail($sformatf("FLAGS 0x%04h after the slip", word));
    expect_reg(ADDR_SLIP_COUNT, 16'd1, "SLIP_COUNT");
    read_accepted(after[0], after[1], after[2], after[3], after[4]);
    expect_wide(ADDR_FIRST_TICK, 3, u64'(stopped + 2 + after[3] + tick_offset), "FIRST_TICK after the slip");
    if (after[0] + after[1] + after[2] + after[3] + after[4] != int'(u_events.offered))
      fail($sformatf("%0d offered, but %0d photons, %0d markers, %0d errors, %0d discarded, %0d held",
                     u_events.offered, after[0], after[1], after[2], after[3], after[4]));
    $display("timeline_slip: %0d discarded after the restart", after[3]);
    reg_write(ADDR_FLAGS, 16'(1 << FLAG_TIMELINE_SLIP));
    reg_read(ADDR_FLAGS, word);
    if (word[FLAG_TIMELINE_SLIP] !== 1'b0)
      fail($sformatf("FLAGS 0x%04h after clearing timeline_slip", word));

    // A fresh timeline: the schedule and histograms hold nothing from before
    plan = new;
    s.nco_load_tick = load_tick_after(s, 2, 400);
    seg = new("after the slip", s, 8);
    seg.first_tick = now();
    frame_ends(seg, 9, 65, ends);
    far_end(plan, seg, offset, ends, ends[$] + 8, 80, random);
    echo_markers(plan, seg, offset, ends, 130, 3, random);
    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
    seg.predict(plan);
    expect_segment(seg);
    offer(plan);
    load_and_start(s);
    wait_tick(seg.last_tick);
    drain(3000);
    summary(earlier);
    summary(seg);

    expected = status_of(seg);
    expected.photons -= after[3];
    expected.discarded = after[3];
    expected.detections = earlier.detections() + seg.detections();
    check_status(expected, seg);
    expect_reg(ADDR_SLIP_COUNT, 16'd1, "SLIP_COUNT at the end");
  endtask

  // test_clocks: in capture the scan clocks take the place of core_clk,
  // evt_clk and spi_sclk, and rst_n resets every domain at once
  task automatic test_test_clocks();
    random_source random;
    settings_t s;
    traffic plan;
    traffic shifted;
    segment functional;
    segment capture;
    u64 ends[$];
    u64 shift;
    int offset;
    int first_functional;
    int first_capture;
    logic [31:0] echo;

    random = new(64'hC10C);
    offset = 2;
    power_up();
    enable_intake();
    calibrate();

    // Three markers detected in the functional mode
    s = ranging(random, 4.0, 65);
    s.range_enable = 0;
    s.nco_load_tick = load_tick_after(s, 2, 400);
    plan = new;
    functional = new("functional", s, 8);
    functional.first_tick = now();
    frame_ends(functional, 3, 65, ends);
    far_end(plan, functional, offset, ends, ends[$] + 8, 80, random);
    functional.last_tick = epoch_coarse(functional.nco.boundary_epoch(ends[$] + 10));
    functional.predict(plan);
    first_functional = marker_ids;
    expect_segment(functional);
    offer(plan);
    load_and_start(s);
    wait_tick(functional.last_tick);
    drain(3000);
    if (functional.detections() < 3)
      fail($sformatf("the functional plan gives %0d detections, not 3", functional.detections()));

    // The same traffic after a core reset and a new load, run in capture.
    // Scan edges stand one for one in place of the ticks, so every marker
    // packet must leave at the same tick after the load.
    command(COMMAND_CORE_SOFT_RESET);
    wait_timeline();
    s.nco_load_tick = load_tick_after(s, 1, 200);
    shift = s.nco_load_tick - functional.settings.nco_load_tick;
    shifted = new;
    foreach (plan.words[tick])
      shifted.put(tick + shift, plan.words[tick]);
    capture = new("capture", s, 8);
    capture.first_tick = now();
    capture.last_tick = functional.last_tick + shift;
    capture.predict(shifted);
    first_capture = marker_ids;
    expect_segment(capture);
    offer(shifted);
    load_and_start(s);
    enter_capture();
    if (now() + 20 > s.nco_load_tick)
      fail($sformatf("capture entered at tick %0d, too close to the load at %0d", now(), s.nco_load_tick));
    wait_tick(capture.last_tick);
    drain(3000);
    for (int i = 0; i < functional.detections(); i++) begin
      longint functional_tick;
      longint capture_tick;
      if (!marker_seen.exists(first_functional + i) || !marker_seen.exists(first_capture + i))
        continue;
      functional_tick = marker_seen[first_functional + i] - longint'(functional.settings.nco_load_tick);
      capture_tick = marker_seen[first_capture + i] - longint'(s.nco_load_tick);
      if (capture_tick != functional_tick)
        fail($sformatf("marker packet %0d leaves %0d ticks after the load in capture, %0d in the functional mode", i,
                       capture_tick, functional_tick));
      else
        $display("test_clocks: marker packet %0d leaves %0d ticks after the load in both modes", i, capture_tick);
    end

    // rst_n in capture with events offered while it is low. The event
    // domain is in reset, so none is held, and the slave runs from the
    // first scan edge after the release, when a read of EVENTS_HELD starts.
    @(negedge scan_clk0);
    rst_n = 1'b0;
    u_results.enabled = 0;
    for (int i = 2; i < 8; i++)
      u_events.offer(u_events.tick + i, 16'(random.below(4096)));
    repeat (10)
      @(negedge scan_clk0);
    rst_n = 1'b1;
    u_results.enabled = 1;
    u_spi.scan_transfer({1'b1, 7'(ADDR_EVENTS_HELD), 24'd0}, 32, echo);
    if (echo[23:16] !== 8'h01)
      fail($sformatf("turnaround 0x%02h in a read in capture, expected the ready flag alone", echo[23:16]));
    if (echo[15:0] !== 16'd0)
      fail($sformatf("EVENTS_HELD reads %0d after rst_n in capture, with events offered only while it was low",
                     echo[15:0]));
  endtask

  function automatic bit same_words(logic [15:0] got[$], logic [15:0] wanted[$]);
    if (got.size() != wanted.size())
      return 0;
    foreach (got[i])
      if (got[i] !== wanted[i])
        return 0;
    return 1;
  endfunction

  // One flood phase: marker pattern 0, threshold 28 and a photon in slot 0
  // of every symbol, so that lane 0 detects at every strobe once 28
  // symbols have closed. Every packet sent must be one of the model's, in
  // order, and every other detection counted in PACKETS_DROPPED.
  task automatic flood(real ticks_per_symbol, int symbols, string name);
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 first;
    u64 last;
    int next;
    int sent;
    logic [15:0] detections;
    logic [15:0] dropped;
    status_t expected;

    random = new(64'hF100D);
    plan = new;
    power_up();
    clear_event_counts();
    enable_intake();
    calibrate();

    s = current;
    s.acq_enable = 1;
    s.result_enable = 1;
    s.nco_rate = rate_for(ticks_per_symbol);
    s.symbol_period = period_for(s.nco_rate);
    s.nco_load_tick = load_tick_after(s, 2, 400);

    seg = new(name, s, 8);
    seg.first_tick = now();
    first = seg.nco.first_strobe() + 2;
    last = first + u64'(symbols) - 1;
    for (u64 symbol = first; symbol <= last; symbol++)
      if (!place_symbol(plan, seg.nco, symbol, 0, 0, random.below(4))) begin
        $display("ERROR plan %s: no room for symbol %0d", name, symbol);
        plan_errors++;
      end
    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(last + 10));
    seg.predict(plan);
    if (seg.detections() < symbols - MARKER_SYMBOLS) begin
      $display("ERROR plan %s: %0d detections in %0d symbols", name, seg.detections(), symbols);
      plan_errors++;
    end
    offer(plan);

    collect = 1;
    load_and_start(s);
    wait_tick(seg.last_tick + 200);
    collect = 0;

    next = 0;
    sent = 0;
    foreach (collected[i]) begin
      bit found;
      if (collected[i].kind != PACKET_MARKER) begin
        fail($sformatf("%s: range packet with range_enable clear:%s", name, words_text(collected[i].words)));
        continue;
      end
      found = 0;
      while (!found && next < seg.marker_packets.size()) begin
        found = same_words(collected[i].words, seg.marker_packets[next].words);
        next++;
      end
      if (!found)
        fail($sformatf("%s: marker packet %0d is not one of the detections after the one before:%s", name, sent,
                       words_text(collected[i].words)));
      sent++;
    end
    collected.delete();

    reg_read(ADDR_DETECTIONS, detections);
    reg_read(ADDR_PACKETS_DROPPED, dropped);
    $display("%s: %0d detections, %0d marker packets sent, %0d dropped", name, detections, sent, dropped);
    if (sent + int'(dropped) != int'(detections))
      fail($sformatf("%s: %0d marker packets sent and %0d dropped, but %0d detections", name, sent, dropped,
                     detections));

    expected = status_of(seg);
    expected.packets_dropped = seg.detections() - sent;
    check_status(expected, seg);
  endtask

  // result_flood: a detection at every strobe, one and 1.3 ticks apart
  task automatic test_result_flood();
    flood(1.0, 300, "result_flood at one tick");
    flood(1.3, 300, "result_flood at 1.3 ticks");
  endtask

  // sched_spacing: transmit markers exactly 260 cycles apart while a marker
  // waits behind every search, so that the searches run back to back
  task automatic test_sched_spacing();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 ends[$];
    u64 tick;
    int offset;
    int chained;
    int polls;
    logic [15:0] value;

    random = new(64'h5C4E);
    plan = new;
    offset = 1;
    power_up();
    clear_event_counts();
    enable_intake();
    calibrate();

    // Half a symbol per tick and 64-symbol frames give a marker every 128
    // cycles, and a window far from every entry gives searches without hits
    s = ranging(random, 2.0, 64);
    s.window_start = make_epoch(u64'(1) << 40, 0);
    s.nco_load_tick = load_tick_after(s, 2, 400);

    seg = new("sched_spacing", s, 8);
    seg.first_tick = now();
    frame_ends(seg, 40, 64, ends);
    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
    tick = received_tick(seg, ends[0], offset) - 780;
    while (tick + 20 < seg.last_tick) begin
      plan.tx_marker(tick, random.below(4096));
      tick += 260;
    end
    far_end(plan, seg, offset, ends, ends[$] + 8, 0, random);
    seg.predict(plan);

    chained = 0;
    for (int i = 1; i < seg.searches.size(); i++)
      if (seg.searches[i].start_lo <= seg.searches[i-1].start_lo + 257)
        chained++;
    if (seg.detections() != 40 || chained < 15 || seg.dropped == 0 || seg.overflows != 0 || seg.longest != 256) begin
      $display("ERROR plan sched_spacing: %0d detections, %0d searches back to back, %0d dropped, %0d overflows",
               seg.detections(), chained, seg.dropped, seg.overflows);
      plan_errors++;
    end
    expect_segment(seg);
    offer(plan);

    load_and_start(s);
    polls = 0;
    while (now() < seg.last_tick) begin
      reg_read(ADDR_LAST_SEARCH_CYCLES, value);
      polls++;
      if (value != 16'd0 && value != 16'd256)
        fail($sformatf("LAST_SEARCH_CYCLES reads %0d with transmit markers 260 cycles apart", value));
    end
    expect_reg(ADDR_SCHED_OVERFLOWS, 16'd0, "SCHED_OVERFLOWS with transmit markers 260 cycles apart");
    drain(3000);
    summary(seg);
    $display("sched_spacing: %0d of %0d searches back to back, %0d polls", chained, seg.searches.size(), polls);
    check_status(status_of(seg), seg);
  endtask

  // marker_epoch: S = 63 and a symbol period 62 fine steps past a multiple
  // of S, with the far end's markers at lane offsets 52 and 62
  task automatic test_marker_epoch();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    segment previous;
    u64 ends[$];
    int offsets[2] = '{52, 62};
    int first_id;
    int detections;
    status_t expected;

    random = new(64'h3F0E);
    power_up();
    clear_event_counts();
    enable_intake();
    calibrate();

    s = current;
    s.acq_enable = 1;
    s.result_enable = 1;
    s.guard_slots = 47;
    s.frame_symbols = 64;
    s.marker_pattern = random_pattern(random, 16);
    s.symbol_period = 11276;
    s.nco_rate = ((u64'(1) << 44) + s.symbol_period / 2) / s.symbol_period;
    previous = null;
    detections = 0;

    foreach (offsets[n]) begin
      if (previous != null) begin
        s.acq_enable = 0;
        apply(s);
        s.acq_enable = 1;
      end
      s.nco_load_tick = load_tick_after(s, 2, 400);
      plan = new;
      seg = new($sformatf("marker_epoch at offset %0d", offsets[n]), s, 8);
      seg.first_tick = now();
      if (previous != null)
        seg.estimator = previous.estimator;

      // The sweep reaches offsets 48 to 55 in its seventh dwell and 56 to 62
      // in its eighth
      frame_ends(seg, 9, 64, ends);
      far_end(plan, seg, offsets[n], ends, ends[$] + 8, 50, random);
      seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[$] + 10));
      seg.predict(plan);
      if (seg.detections() < 2) begin
        $display("ERROR plan marker_epoch: %0d detections at offset %0d", seg.detections(), offsets[n]);
        plan_errors++;
      end
      foreach (seg.bank.markers[i]) begin
        bit listed;
        listed = 0;
        foreach (ends[k])
          listed |= seg.bank.markers[i].lane_symbol == ends[k];
        if (seg.bank.markers[i].offset != offsets[n] || !listed) begin
          $display("ERROR plan marker_epoch: detection at lane symbol %0d, offset %0d", seg.bank.markers[i].lane_symbol,
                   seg.bank.markers[i].offset);
          plan_errors++;
        end
      end
      first_id = marker_ids;
      expect_segment(seg);
      offer(plan);
      load_and_start(s);
      wait_tick(seg.last_tick);
      drain(2000);

      // R within one fine step of the lane symbol's end, floor(o * P / S)
      // after B(m + 1)
      foreach (seg.bank.markers[i]) begin
        u64 end_epoch;
        longint difference;
        end_epoch = seg.nco.boundary_epoch(seg.bank.markers[i].lane_symbol + 1) +
                    u64'(offsets[n]) * s.symbol_period / u64'(symbol_slots(s.guard_slots));
        if (!marker_epoch_seen.exists(first_id + i))
          continue;
        difference = longint'(marker_epoch_seen[first_id + i]) - longint'(end_epoch);
        if (difference < -1 || difference > 1)
          fail($sformatf("R of the marker ending at lane symbol %0d, offset %0d, lies %0d fine steps from its end",
                         seg.bank.markers[i].lane_symbol, offsets[n], difference));
      end
      summary(seg);
      detections += seg.detections();
      previous = seg;
    end

    expected = status_of(seg);
    expected.detections = detections;
    check_status(expected, seg);
  endtask

  // SWEEP_BASE against the base that the model has decided by the time the
  // read samples it, about 88 ticks after the read starts
  task automatic expect_base(segment seg, int wanted, string label);
    u64 count;
    int base;
    logic [15:0] value;
    count = seg.nco.phase_at(now() + 88) >> 32;
    void'(seg.locked_at(now() + 88));
    base = -1;
    foreach (seg.bank.changes[i])
      if (seg.bank.changes[i].decided_at <= count)
        base = seg.bank.changes[i].base;
    if (base != wanted) begin
      $display("ERROR plan %s: the model decides base %0d by strobe %0d, %s", seg.name, base, count, label);
      plan_errors++;
    end
    reg_read(ADDR_SWEEP_BASE, value);
    if (value != 16'(wanted))
      fail($sformatf("SWEEP_BASE reads %0d %s, expected %0d", value, label, wanted));
  endtask

  // A FRAME_SYMBOLS write reaches the bank about 15 ticks before its task
  // returns
  task automatic lower_frame(segment seg, ref settings_t s, input int frame_symbols);
    s.frame_symbols = frame_symbols;
    apply(s);
    seg.bank.change_frame(seg.nco.phase_at(now() - 15) >> 32, frame_symbols);
  endtask

  // frame_change: FRAME_SYMBOLS lowered below the count already passed, in
  // a lock and in a dwell, ends that lock or dwell at once
  task automatic test_frame_change();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 ends[$];
    u64 written;
    logic [15:0] value;

    random = new(64'hF5A3);
    plan = new;
    power_up();
    clear_event_counts();
    enable_intake();
    calibrate();

    // Locked on one marker with FRAME_SYMBOLS 1,000, then silence
    s = current;
    s.acq_enable = 1;
    s.result_enable = 1;
    s.frame_symbols = 1000;
    s.marker_pattern = random_pattern(random, 16);
    s.nco_rate = rate_for(1.0);
    s.symbol_period = period_for(s.nco_rate);
    s.nco_load_tick = load_tick_after(s, 2, 400);
    seg = new("frame_change in a lock", s, 8);
    seg.first_tick = now();
    frame_ends(seg, 1, 1000, ends);
    far_end(plan, seg, 1, ends, ends[0] + 8, 50, random);
    seg.last_tick = epoch_coarse(seg.nco.boundary_epoch(ends[0] + 10));
    seg.predict(plan);
    if (seg.detections() != 1) begin
      $display("ERROR plan frame_change: %0d detections", seg.detections());
      plan_errors++;
    end
    expect_segment(seg);
    offer(plan);
    load_and_start(s);

    wait_tick(epoch_coarse(seg.nco.boundary_epoch(ends[0] + 300)));
    reg_read(ADDR_FLAGS, value);
    if (value[FLAG_ACQ_LOCKED] !== 1'b1)
      fail("acq_locked clear 300 symbols after the detection with FRAME_SYMBOLS 1,000");
    lower_frame(seg, s, 100);
    written = now();
    reg_read(ADDR_FLAGS, value);
    if (value[FLAG_ACQ_LOCKED] !== 1'b0)
      fail($sformatf("acq_locked still set after FRAME_SYMBOLS was lowered to 100, %0d symbols after the detection",
                     (seg.nco.phase_at(written) >> 32) - ends[0]));

    // The sweep after the lock has dwells of 100, 100 and 132 symbols, so
    // the second sweep's base 8 holds from about 430 to 530 ticks after
    // the write
    if (now() > written + 380) begin
      $display("ERROR plan frame_change: the flags read ended %0d ticks after the write", now() - written);
      plan_errors++;
    end
    wait_tick(written + 380);
    expect_base(seg, 8, "in the second sweep of 100-symbol dwells after the lock");
    drain(1000);
    summary(seg);
    check_status(status_of(seg), seg);

    // Sweeping alone at one symbol per tick, dwells of 4,000 symbols
    plan = new;
    power_up();
    clear_event_counts();
    enable_intake();
    calibrate();
    s = current;
    s.acq_enable = 1;
    s.frame_symbols = 4000;
    s.match_threshold = 33;
    s.nco_rate = rate_for(1.0);
    s.symbol_period = period_for(s.nco_rate);
    s.nco_load_tick = load_tick_after(s, 2, 400);
    seg = new("frame_change in a dwell", s, 8);
    seg.first_tick = now();
    seg.last_tick = s.nco_load_tick + 2000;
    seg.predict(plan);
    load_and_start(s);

    wait_tick(s.nco_load_tick + 600);
    expect_base(seg, 0, "about 690 symbols into a dwell of 4,000");
    lower_frame(seg, s, 200);
    written = now();
    expect_base(seg, 8, $sformatf("after FRAME_SYMBOLS was lowered to 200 in a dwell %0d symbols long",
                                  (seg.nco.phase_at(written) >> 32) - seg.nco.first_strobe() - 2));

    // Dwells of 200, 200 and 232 symbols put the second sweep's base 8
    // from about 650 to 850 ticks after the write
    wait_tick(written + 640);
    expect_base(seg, 8, "in the second sweep of 200-symbol dwells");
    check_status(status_of(seg), seg);
  endtask
