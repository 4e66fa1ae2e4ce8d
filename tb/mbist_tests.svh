// Memory test runs

  // Timing of a start written by mbist_write_start, counted from the cycle
  // of its call: the frame's 24th bit is sampled 235 cycles later and the
  // register file applies the start after the crossing, at most
  // MBIST_APPLY_SPREAD cycles more. A register read samples 75 to 110
  // cycles after its call. The interface fixes none of these, so every
  // check keeps clear of the spread.
  localparam longint MBIST_SAMPLE_CYCLES = 235;
  localparam longint MBIST_APPLY_SPREAD = 12;
  localparam longint READ_SAMPLE_MIN = 75;
  localparam longint READ_SAMPLE_MAX = 110;
  localparam longint READ_CYCLES = 335;
  localparam longint RECORD_LATENCY_MAX = 8;

  // The controller decides on a start one cycle after the register file
  // applies it, so the shortest spacing of two accepted starts is one less
  // than the run
  localparam longint MBIST_START_SPACING = MBIST_RUN_CYCLES - 1;

  // The run started last, as the reference predicts it, and the contents
  // that the bench knows between runs
  rtr_mbist_model memories;
  rtr_mbist_model known_memories;
  longint run_called = -1;
  longint rejected_called = -1;
  int mbist_polls = 0;

  // Waits to a quarter period after the edge that makes core_cycles equal
  // to cycle, so that every timed write meets the same phase of core_clk
  task automatic to_cycle(longint cycle);
    do begin
      @(posedge core_clk);
      #(core_period / 4.0);
    end while (core_cycles < cycle);
    if (core_cycles != cycle)
      fail($sformatf("bench timing: cycle %0d reached at %0d", cycle, core_cycles));
  endtask

  task automatic mbist_write_start(longint at_cycle, output longint called);
    to_cycle((at_cycle < 0) ? core_cycles + 1 : at_cycle);
    called = core_cycles;
    reg_write(ADDR_MBIST_CTRL, 16'h0001);
  endtask

  function automatic longint run_applied();
    return run_called + MBIST_SAMPLE_CYCLES + MBIST_APPLY_SPREAD;
  endfunction

  function automatic longint failure_first();
    return run_called + MBIST_SAMPLE_CYCLES + longint'(memories.record_operation);
  endfunction

  function automatic longint failure_last();
    return run_applied() + longint'(memories.record_operation) + RECORD_LATENCY_MAX;
  endfunction

  // The rules that every value of MBIST_STATUS obeys, then what the
  // reference gives for a sample taken between first and last
  function automatic void judge(logic [15:0] status, longint first, longint last);
    string label;
    logic [5:0] flags;
    longint done_first;
    longint done_last;
    label = $sformatf("MBIST_STATUS 0x%04h (poll %0d)", status, mbist_polls);
    flags = status[MBIST_MACRO_FLAGS +: MBIST_MACROS];
    if (status[MBIST_RUNNING] && status[MBIST_DONE])
      fail({label, ": running and done together"});
    if (status[MBIST_FAILED] != (flags != 0))
      fail({label, ": fail without a macro flag, or a flag without fail"});
    if ((status & 16'hC0F0) != 0)
      fail({label, ": unused bits set"});
    if (run_called < 0 || first <= run_applied() + 1)
      return;

    done_first = run_called + MBIST_SAMPLE_CYCLES + MBIST_RUN_CYCLES - 1;
    done_last = run_applied() + MBIST_RUN_CYCLES + 1;
    if (last < done_first && (!status[MBIST_RUNNING] || status[MBIST_DONE]))
      fail({label, ": not running inside the run"});
    if (first > done_last && (status[MBIST_RUNNING] || !status[MBIST_DONE]))
      fail({label, ": not done after the run"});

    if (memories.record_operation < 0 || last < failure_first()) begin
      if (status[MBIST_FAILED])
        fail({label, ": fail set before any failing read"});
    end else if (first > failure_last()) begin
      logic [5:0] least;
      logic [5:0] most;
      least = memories.flags_after(int'(first - run_applied() - RECORD_LATENCY_MAX));
      most = memories.flags_after(int'(last - run_called - MBIST_SAMPLE_CYCLES));
      if (!status[MBIST_FAILED])
        fail({label, $sformatf(": fail clear after the failing read of operation %0d", memories.record_operation)});
      if ((least & ~flags) != 0 || (flags & ~most) != 0)
        fail({label, $sformatf(": macro flags, expected 0x%02h to 0x%02h", least, most)});
    end

    if (rejected_called >= 0 && first > rejected_called + MBIST_SAMPLE_CYCLES + MBIST_APPLY_SPREAD + 1) begin
      if (!status[MBIST_REJECTED])
        fail({label, ": rejected clear after a refused start"});
    end else if (rejected_called < 0 || last < rejected_called + MBIST_SAMPLE_CYCLES) begin
      if (status[MBIST_REJECTED])
        fail({label, ": rejected set after the accepted start"});
    end
  endfunction

  task automatic mbist_poll(output logic [15:0] status);
    longint called;
    called = core_cycles;
    reg_read(ADDR_MBIST_STATUS, status);
    mbist_polls++;
    judge(status, called + READ_SAMPLE_MIN, called + READ_SAMPLE_MAX);
  endtask

  // Polls until the next poll would still be running at cycle
  task automatic mbist_poll_until(longint cycle);
    logic [15:0] status;
    while (core_cycles + READ_CYCLES + 4 < cycle)
      mbist_poll(status);
  endtask

  // MBIST_FAIL, low word first: 0 before the run's first failing read is
  // recorded, the reference's record after it. A read that would sample
  // while the record may be changing waits until it has changed.
  task automatic mbist_check_record(string label);
    u64 value;
    longint called;
    logic [22:0] wanted;
    if (memories.record_operation >= 0 && core_cycles + READ_SAMPLE_MAX + 1 >= failure_first() &&
        core_cycles + READ_SAMPLE_MIN <= failure_last())
      to_cycle(failure_last() - READ_SAMPLE_MIN + 1);
    called = core_cycles;
    read_wide(ADDR_MBIST_FAIL, 2, value);
    if ((value >> 23) != 0)
      fail($sformatf("MBIST_FAIL reads 0x%08h %s, with bits above 22 set", value, label));
    if (memories.record_operation < 0 || called + READ_SAMPLE_MAX < failure_first())
      wanted = '0;
    else
      wanted = memories.record;
    if (value[22:0] !== wanted)
      fail($sformatf("MBIST_FAIL reads 0x%06h %s (%s), expected 0x%06h (%s)", value, label,
                     record_text(23'(value)), wanted, record_text(wanted)));
  endtask

  task automatic expect_mbist_clear(string label);
    logic [15:0] status;
    u64 value;
    reg_read(ADDR_MBIST_STATUS, status);
    read_wide(ADDR_MBIST_FAIL, 2, value);
    if (status !== 16'h0000 || value !== 0)
      fail($sformatf("%s: MBIST_STATUS 0x%04h and MBIST_FAIL 0x%06h, expected both 0", label, status, value));
  endtask

  task automatic wait_hist_cleared();
    logic [15:0] flags;
    int reads;
    reads = 0;
    do begin
      reg_read(ADDR_FLAGS, flags);
      reads++;
    end while (flags[FLAG_HIST_CLEARED] !== 1'b1 && reads < 12);
    if (flags[FLAG_HIST_CLEARED] !== 1'b1)
      fail("hist_cleared never set");
  endtask

  // Both histogram halves hold 0 once the clear after a reset is done; the
  // banks hold what the bench knows of them
  task automatic mbist_power_up();
    power_up();
    wait_hist_cleared();
    known_memories = new;
    known_memories.fill(4, '0);
    known_memories.fill(5, '0);
  endtask

  // Predicts a run from the known contents. A fault planted during the run
  // acts from an operation that the bench knows only within a window, and
  // the predictions from both ends of it must agree.
  function automatic rtr_mbist_model mbist_plan(mbist_case_t item);
    rtr_mbist_model early;
    rtr_mbist_model late;
    early = new known_memories;
    early.fault = item.fault;
    early.fault.first_operation = (item.plant_at < 0) ? 0 : item.plant_at - 10;
    early.run();
    if (item.plant_at >= 0) begin
      late = new known_memories;
      late.fault = item.fault;
      late.fault.first_operation = item.plant_at + 8;
      late.run();
      if (late.record_operation != early.record_operation || late.record !== early.record ||
          late.flags_after(MBIST_OPERATIONS) !== early.flags_after(MBIST_OPERATIONS) || late.undecided) begin
        $display("ERROR plan %s: the outcome depends on when the fault is planted", item.name);
        plan_errors++;
      end
    end
    if (early.undecided) begin
      $display("ERROR plan %s: operation %0d reads contents that the bench does not know", item.name,
               early.undecided_operation);
      plan_errors++;
    end
    return early;
  endfunction

  task automatic plant_fault(memory_fault_t fault);
    sram_fault_pkg::planted = model_fault(fault);
  endtask

  task automatic remove_fault();
    sram_fault_pkg::planted = sram_fault_pkg::NO_FAULT;
  endtask

  // Polls to the end of the run and checks the final status and record
  task automatic mbist_finish(string label, bit rejected, output logic [15:0] status);
    int reads;
    reads = 0;
    do begin
      mbist_poll(status);
      reads++;
    end while (status[MBIST_DONE] !== 1'b1 && reads < 80);
    if (status !== memories.final_status(rejected))
      fail($sformatf("%s: MBIST_STATUS 0x%04h after the run, expected 0x%04h", label, status,
                     memories.final_status(rejected)));
    mbist_check_record(label);
  endtask

  // After a whole run the banks hold what the run left. The datapath
  // clears both histogram halves as it restarts, which a fault still
  // planted in a half may have spoilt, so a core soft reset clears them
  // again. A histogram read port may read in the clear.
  task automatic mbist_settle(bit clear_again);
    if (clear_again)
      command(COMMAND_CORE_SOFT_RESET);
    wait_hist_cleared();
    known_memories = new memories;
    known_memories.fault = NO_MEMORY_FAULT;
    for (int m = 4; m < MBIST_MACROS; m++) begin
      known_memories.fill(m, '0);
      known_memories.read_known[m] = '0;
    end
  endtask

  // One case from a known state with every receiver enable clear. A case
  // that is not full stops at the record with rst_n, which must clear it.
  task automatic mbist_run_case(mbist_case_t item);
    longint plant_cycle;
    memories = mbist_plan(item);
    $display("%s: expected %s at operation %0d", item.name,
             (memories.record_operation < 0) ? "a pass" : record_text(memories.record), memories.record_operation);
    if (item.plant_at < 0)
      plant_fault(item.fault);
    rejected_called = -1;
    mbist_write_start(-1, run_called);

    if (item.plant_at >= 0) begin
      plant_cycle = run_called + MBIST_SAMPLE_CYCLES + 6 + longint'(item.plant_at);
      mbist_poll_until(plant_cycle);
      to_cycle(plant_cycle);
      plant_fault(item.fault);
    end

    if (item.full) begin
      logic [15:0] status;
      mbist_finish(item.name, 0, status);
      remove_fault();
      mbist_settle(item.fault.macro >= 4);
    end else begin
      if (memories.record_operation < 0) begin
        $display("ERROR plan %s: a case stopped at its failure needs one", item.name);
        plan_errors++;
      end
      mbist_poll_until(failure_last() + 200);
      mbist_check_record(item.name);
      mbist_poll_until(core_cycles + READ_CYCLES + 8);
      remove_fault();
      run_called = -1;
      mbist_power_up();
      expect_mbist_clear({item.name, ", after rst_n in the run"});
    end
  endtask

  // Refused start with one receiver enable set: nothing but rejected moves
  task automatic mbist_refused_start(int enable, logic [15:0] status, logic [22:0] record);
    settings_t s;
    logic [15:0] got;
    u64 value;
    s = current;
    s.intake_enable = enable == CTRL_INTAKE_ENABLE;
    s.acq_enable = enable == CTRL_ACQ_ENABLE;
    s.range_enable = enable == CTRL_RANGE_ENABLE;
    s.loop_enable = enable == CTRL_LOOP_ENABLE;
    s.result_enable = enable == CTRL_RESULT_ENABLE;
    apply(s);
    reg_write(ADDR_MBIST_CTRL, 16'h0001);
    reg_read(ADDR_MBIST_STATUS, got);
    read_wide(ADDR_MBIST_FAIL, 2, value);
    if (got !== (status | 16'h0008) || value[22:0] !== record)
      fail($sformatf("start with CTRL bit %0d: MBIST_STATUS 0x%04h and MBIST_FAIL 0x%06h, expected 0x%04h and 0x%06h",
                     enable, got, value, status | 16'h0008, record));
    s.intake_enable = 0;
    s.acq_enable = 0;
    s.range_enable = 0;
    s.loop_enable = 0;
    s.result_enable = 0;
    apply(s);
  endtask

  // mbist: a clean run on all six macros with starts refused before it,
  // during it and in its last cycle, a core soft reset in it and events
  // offered all through it; a marker ranged after it with no other reset;
  // then a start in the cycle in which the run of a failing macro ends
  task automatic test_mbist();
    random_source random;
    settings_t s;
    traffic plan;
    segment seg;
    u64 ends[$];
    int offset;
    longint called;
    longint second;
    u64 first_event;
    u64 last_event;
    int held;
    int discarded;
    int counted;
    int lead;
    longint base_photons;
    longint base_markers;
    longint base_errors;
    logic [15:0] word;
    logic [15:0] status;
    status_t expected;
    mbist_case_t item;
    bit longer;
    bit shorter;

    random = new(64'hB157);
    offset = 6;
    mbist_power_up();
    expect_mbist_clear("after reset");
    for (int enable = 0; enable < 5; enable++)
      if (enable != CTRL_RANGE_ENABLE)
        mbist_refused_start(enable, 16'h0000, '0);

    // Clean run with an event offered in every tick
    item = memory_case("clean run", NO_MEMORY_FAULT, -1, 1);
    memories = mbist_plan(item);
    first_event = now() + 40;
    last_event = first_event + MBIST_RUN_CYCLES + 900;
    for (u64 tick = first_event; tick <= last_event; tick++)
      u_events.offer(longint'(tick) - tick_offset, 16'(random.below(4096)));
    rejected_called = -1;
    lead = int'(first_event - now()) - 1;
    mbist_write_start(-1, run_called);
    called = run_called;
    mbist_check_record("early in the run");
    mbist_poll_until(called + 5000);
    mbist_write_start(called + 5000, rejected_called);
    mbist_poll_until(called + 8000);
    command(COMMAND_CORE_SOFT_RESET);
    mbist_check_record("in the run");
    mbist_poll_until(called + MBIST_START_SPACING - 1);

    // Applied two cycles before done: refused
    mbist_write_start(called + MBIST_START_SPACING - 1, second);
    mbist_finish("clean run", 1, status);
    longer = status == 16'h000A;
    while (u_events.pending() != 0)
      @(posedge core_clk);
    wait_cycles(40);

    // Held while the core was in reset, discarded after with the intake off
    reg_read(ADDR_EVENTS_HELD, word);
    held = int'(word);
    reg_read(ADDR_EVENTS_DISCARDED, word);
    discarded = int'(word);
    counted = int'(last_event - first_event + 1);
    $display("mbist: %0d events held in the run, %0d discarded after it, %0d offered", held, discarded, counted);
    if (held < MBIST_RUN_CYCLES - 8 || held > MBIST_RUN_CYCLES + 8)
      fail($sformatf("EVENTS_HELD reads %0d after the run, expected about %0d", held, MBIST_RUN_CYCLES));
    if (held + discarded > counted - int'(MBIST_SAMPLE_CYCLES) + lead + 8 ||
        held + discarded < counted - int'(MBIST_SAMPLE_CYCLES + MBIST_APPLY_SPREAD) + lead - 16)
      fail($sformatf("%0d held and %0d discarded of %0d events offered from %0d cycles after the start's call", held,
                     discarded, counted, lead));
    base_photons = u_events.photons;
    base_markers = u_events.markers;
    base_errors = u_events.errors;

    // A marker ranged against markers written after the run
    enable_intake();
    calibrate();
    s = ranging(random, 4.0, 65);
    s.window_start = make_epoch(30, 0);
    s.nco_load_tick = load_tick_after(s, 2, 400);
    plan = new;
    seg = new("after the memory test", s, 8);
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
    expected = status_of(seg);
    expected.photons = int'(u_events.photons - base_photons);
    expected.markers = int'(u_events.markers - base_markers);
    expected.errors = int'(u_events.errors - base_errors);
    expected.discarded = discarded;
    expected.held = held;
    check_status(expected, seg);

    // A failing run, and a start in the cycle in which it ends: accepted,
    // which clears the record, and the next run fails alike
    s = current;
    s.intake_enable = 0;
    s.acq_enable = 0;
    s.range_enable = 0;
    s.loop_enable = 0;
    s.result_enable = 0;
    apply(s);
    known_memories = new;
    item = memory_case("half 1 coupling, a rising aggressor sets a lower victim",
                       coupling(5, 'h2A6, 20, 1, 'h159, 31, 1), -1, 1);
    memories = mbist_plan(item);
    $display("%s: expected %s at operation %0d", item.name, record_text(memories.record), memories.record_operation);
    plant_fault(item.fault);
    rejected_called = -1;
    mbist_write_start(-1, run_called);
    called = run_called;
    mbist_poll_until(failure_last() + 100);
    mbist_check_record("before the start at the end");
    mbist_poll_until(called + MBIST_START_SPACING);
    mbist_write_start(called + MBIST_START_SPACING, second);
    run_called = second;
    memories.run();
    mbist_poll(status);
    shorter = status[MBIST_REJECTED] || !status[MBIST_RUNNING];
    mbist_check_record("after the start at the end");
    mbist_poll_until(failure_last() + 100);
    mbist_check_record("in the second run");
    remove_fault();
    run_called = -1;
    mbist_power_up();
    expect_mbist_clear("after rst_n in the run");

    if (longer && !shorter)
      $display("FIGURE mbist_cycles %0d", MBIST_START_SPACING + 1);
    else
      fail($sformatf("run length: a start %0d cycles after the first was %s, one %0d cycles after was %s",
                     MBIST_START_SPACING - 1, longer ? "refused" : "accepted", MBIST_START_SPACING,
                     shorter ? "refused" : "accepted"));
  endtask

  // mbist_faults: one fault at a time in each macro, each stopped at its
  // first failure with rst_n
  task automatic test_mbist_faults();
    mbist_case_t cases[$];
    cases.push_back(memory_case("bank 2 address pin 3 stuck at 0", stuck_pin(2, 0, MACRO_PIN_ADDR, 3, 0), -1, 0));
    cases.push_back(memory_case("bank 1 data pin 63 stuck at 1", stuck_pin(1, 0, MACRO_PIN_DIN, 63, 1), -1, 0));
    cases.push_back(memory_case("bank 0 write enable stuck at 1", stuck_pin(0, 0, MACRO_PIN_WEN, 0, 1), -1, 0));
    cases.push_back(memory_case("bank 3 enable stuck at 0 from the solid background's last element",
                                stuck_pin(3, 0, MACRO_PIN_MEN, 0, 0), 9700, 0));
    cases.push_back(memory_case("bank 0 cell 0x1A7 bit 63 stuck at 0", stuck_cell(0, 'h1A7, 63, 0), -1, 0));
    cases.push_back(memory_case("bank 2 coupling, a falling aggressor clears a lower victim",
                                coupling(2, 'h2C3, 12, 0, 'h13D, 63, 0), -1, 0));
    cases.push_back(memory_case("bank 1 decoder takes 0x0F0 to the row of 0x30F", alias_row(1, 0, 'h0F0, 'h30F), -1,
                                0));
    cases.push_back(memory_case("half 0 write decoder takes 0x111 to the row of 0x011",
                                alias_row(4, 1, 'h111, 'h011), -1, 0));
    cases.push_back(memory_case("half 1 write address pin 9 stuck at 1", stuck_pin(5, 1, MACRO_PIN_ADDR, 9, 1), -1,
                                0));
    cases.push_back(memory_case("half 0 read address pin 0 stuck at 1", stuck_pin(4, 0, MACRO_PIN_ADDR, 0, 1), -1,
                                0));
    cases.push_back(memory_case("half 0 data pin 31 stuck at 0", stuck_pin(4, 1, MACRO_PIN_DIN, 31, 0), -1, 0));
    cases.push_back(memory_case("half 1 write enable stuck at 0", stuck_pin(5, 1, MACRO_PIN_WEN, 0, 0), -1, 0));
    cases.push_back(memory_case("half 1 read enable stuck at 0 from element 1", stuck_pin(5, 0, MACRO_PIN_MEN, 0, 0),
                                2000, 0));
    mbist_power_up();
    foreach (cases[i])
      mbist_run_case(cases[i]);
  endtask

  // mbist_full: failing runs to their end, one with a core soft reset and
  // evt_soft_reset in it and a refused start after it, one failing only in
  // its last read; then a run taken into capture, where the macros are
  // accessed until scan_en rises and not after
  task automatic test_mbist_full();
    mbist_case_t item;
    settings_t s;
    logic [15:0] status;

    mbist_power_up();
    item = memory_case("bank 2 address pin 3 stuck at 1", stuck_pin(2, 0, MACRO_PIN_ADDR, 3, 1), -1, 1);
    memories = mbist_plan(item);
    $display("%s: expected %s at operation %0d", item.name, record_text(memories.record), memories.record_operation);
    plant_fault(item.fault);
    rejected_called = -1;
    mbist_write_start(-1, run_called);
    mbist_poll_until(failure_last() + 100);
    mbist_check_record("before the resets");
    command(COMMAND_CORE_SOFT_RESET);
    s = current;
    s.evt_soft_reset = 1;
    apply(s);
    mbist_poll_until(core_cycles + 3000);
    s.evt_soft_reset = 0;
    apply(s);
    mbist_check_record("after the resets");
    mbist_finish(item.name, 0, status);
    remove_fault();
    mbist_refused_start(CTRL_RANGE_ENABLE, memories.final_status(0), memories.record);
    mbist_settle(0);

    mbist_run_case(memory_case("bank 3 cell 0x3FF bit 63 stuck at 1 from the checkerboard's element 4",
                               stuck_cell(3, 'h3FF, 63, 1), 18000, 1));
    mbist_run_case(memory_case("half 1 read decoder takes 0x011 to the row of 0x111", alias_row(5, 0, 'h011, 'h111),
                               -1, 1));

    run_called = -1;
    mbist_write_start(-1, run_called);
    wait_cycles(2000);
    enter_capture();
    mbist_accesses("in capture", 1);
    @(negedge scan_clk0);
    scan_en = 1'b1;
    mbist_accesses("in shift", 0);
  endtask

  // Macro accesses over 40 scan clock periods, expected in every macro or
  // in none
  task automatic mbist_accesses(string label, bit expected);
    longint earlier[MBIST_MACROS];
    repeat (2)
      @(negedge scan_clk0);
    for (int m = 0; m < MBIST_MACROS; m++)
      earlier[m] = sram_fault_pkg::accesses[m];
    repeat (40)
      @(negedge scan_clk0);
    for (int m = 0; m < MBIST_MACROS; m++)
      if ((sram_fault_pkg::accesses[m] != earlier[m]) != expected)
        fail($sformatf("macro %0d accessed %0d times in 40 scan periods %s", m, sram_fault_pkg::accesses[m] - earlier[m],
                       label));
  endtask
