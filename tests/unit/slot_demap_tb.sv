// Unit testbench for the slot demapper, the delay-rate loop and the offset estimator
`timescale 1ns / 1ps

module slot_demap_tb;
  import rtr_pkg::*;
  import rtr_model_pkg::*;

  localparam int PHOTON_LATENCY = 8;
  localparam int PHOTON_STAGES = 3;
  localparam int STROBE_LEAD = 12;
  localparam int LOOP_LATENCY = 6;
  localparam u64 START_TICK = 64'h0000_0123_4567_8000;

  // Clock and stimulus
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                          flush = 1'b0;
  logic [SLOT_W-1:0]             guard_slots = 6'd4;
  logic                          photon_valid = 1'b0;
  logic [EPOCH_W-1:0]            photon_epoch = '0;
  logic [COARSE_W-1:0]           core_tick = '0;
  logic                          timeline_valid = 1'b0;
  logic                          loop_enable = 1'b0;
  logic                          nco_load = 1'b0;
  logic [PHASE_W-1:0]            nco_phase_init = '0;
  logic [PHASE_W-1:0]            nco_rate_init = '0;
  logic [31:0]                   symbol_period_init = '0;
  logic [COARSE_W-1:0]           nco_load_tick = '0;
  logic [4:0]                    kp_shift = 5'd8;
  logic [4:0]                    ki_shift = 5'd16;

  logic [PHASE_W-1:0]            nco_phase;
  logic [PHASE_W-1:0]            nco_rate;
  logic [31:0]                   symbol_period;
  logic                          nco_loading;
  logic                          nco_running;
  logic                          nco_load_pending;
  logic                          loop_locked;
  logic                          sym_valid;
  logic [SYMBOL_COUNT_W-1:0]     sym_count;
  logic [SLOT_W-1:0]             sym_slot;
  logic                          strobe_valid;
  logic [SYMBOL_COUNT_W-1:0]     strobe_count;
  logic [EPOCH_W-1:0]            strobe_epoch;
  logic                          error_valid;
  logic signed [SLOT_ERROR_W-1:0] error_value;

  slot_demap u_slot_demap (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .flush         (flush),
    .guard_slots   (guard_slots),
    .photon_valid  (photon_valid),
    .photon_epoch  (photon_epoch),
    .core_tick     (core_tick),
    .timeline_valid(timeline_valid),
    .nco_loading   (nco_loading),
    .nco_running   (nco_running),
    .nco_phase     (nco_phase),
    .nco_rate      (nco_rate),
    .symbol_period (symbol_period),
    .sym_valid     (sym_valid),
    .sym_count     (sym_count),
    .sym_slot      (sym_slot),
    .strobe_valid  (strobe_valid),
    .strobe_count  (strobe_count),
    .strobe_epoch  (strobe_epoch),
    .error_valid   (error_valid),
    .error_value   (error_value)
  );

  dr_loop u_dr_loop (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .flush             (flush),
    .loop_enable       (loop_enable),
    .nco_load          (nco_load),
    .nco_phase_init    (nco_phase_init),
    .nco_rate_init     (nco_rate_init),
    .symbol_period_init(symbol_period_init),
    .nco_load_tick     (nco_load_tick),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .core_tick         (core_tick),
    .timeline_valid    (timeline_valid),
    .error_valid       (error_valid),
    .error_value       (error_value),
    .nco_phase         (nco_phase),
    .nco_rate          (nco_rate),
    .symbol_period     (symbol_period),
    .nco_loading       (nco_loading),
    .nco_running       (nco_running),
    .nco_load_pending  (nco_load_pending),
    .loop_locked       (loop_locked)
  );

  // Offset estimator, driven on its own
  logic                 offset_flush = 1'b0;
  logic [EPOCH_W-1:0]   far_start = '0;
  logic [COARSE_W-1:0]  far_period = '0;
  logic                 rxm_valid = 1'b0;
  logic [EPOCH_W-1:0]   rxm_epoch = '0;
  logic                 offset_valid;
  logic [COARSE_W-1:0]  offset_value;
  logic [EPOCH_W-1:0]   last_marker_epoch;
  logic [COARSE_W-1:0]  offset_sum;
  logic [COARSE_W-1:0]  drift_sum;
  logic [15:0]          offset_count;

  offset_est u_offset_est (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .flush            (offset_flush),
    .far_start        (far_start),
    .far_period       (far_period),
    .rxm_valid        (rxm_valid),
    .rxm_epoch        (rxm_epoch),
    .offset_valid     (offset_valid),
    .offset_value     (offset_value),
    .last_marker_epoch(last_marker_epoch),
    .offset_sum       (offset_sum),
    .drift_sum        (drift_sum),
    .offset_count     (offset_count)
  );

  // Bookkeeping
  int failures = 0;
  int checks = 0;
  longint cycle = 0;

  int failures_by_name [string];

  function automatic void fail_named(string name, string message);
    failures++;
    if (!failures_by_name.exists(name)) begin
      failures_by_name[name] = 0;
    end
    failures_by_name[name]++;
    if (failures_by_name[name] <= 3) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void fail(string message);
    fail_named(message, message);
  endfunction

  function automatic void expect_equal(string name, u64 got, u64 expected);
    checks++;
    if (got != expected) begin
      fail_named(name, $sformatf("%s: got 0x%0h, expected 0x%0h", name, got, expected));
    end
  endfunction

  // Photons waiting to be offered, in order of presentation
  typedef struct {
    u64 tick;
    int fine;
    u64 present;
  } photon_t;

  photon_t photon_queue[$];

  // Requests from the test sequence, applied at the next falling edge
  bit timeline_request = 1'b0;
  bit restart_request = 1'b0;
  u64 restart_tick = 0;
  bit load_request = 1'b0;
  bit flush_request = 1'b0;

  always @(negedge clk) begin
    if (restart_request) begin
      core_tick = restart_tick[COARSE_W-1:0];
      restart_request = 1'b0;
    end else if (timeline_valid) begin
      core_tick = core_tick + 1'b1;
    end
    timeline_valid = timeline_request;
    nco_load = load_request;
    load_request = 1'b0;
    flush = flush_request;
    flush_request = 1'b0;
    photon_valid = 1'b0;
    if (photon_queue.size() > 0) begin
      if (photon_queue[0].present < u64'(core_tick)) begin
        fail($sformatf("testbench: photon of tick %0d missed its cycle", photon_queue[0].tick));
        void'(photon_queue.pop_front());
      end else if (photon_queue[0].present == u64'(core_tick) && timeline_valid) begin
        photon_valid = 1'b1;
        photon_epoch = make_epoch(photon_queue[0].tick, photon_queue[0].fine);
        photon_queue.pop_front();
      end
    end
  end

  // Recorded NCO trajectory, by tick
  logic [PHASE_W-1:0] phase_at [u64];
  bit                 running_at [u64];

  // Expected demapper outputs
  typedef struct {
    longint due;
    u64 tick;
    logic [15:0] count;
    int slot;
    int error;
    bit data_slot;
  } symbol_t;

  symbol_t symbol_queue[$];

  typedef struct {
    u64 due_tick;
    u64 boundary_tick;
    logic [15:0] count;
    u64 epoch;
  } strobe_t;

  strobe_t strobe_queue[$];

  // Far-end symbols and slots of the closed-loop photons, by tick
  int signal_symbol [u64];
  int signal_value [u64];
  u64 signal_from_tick = 0;
  int signal_checked = 0;
  int signal_correct = 0;

  int strobe_highest = 0;
  bit strobe_model_on = 1'b0;
  int strobes_seen = 0;
  int strobe_log[$];
  int symbols_seen = 0;
  int errors_seen = 0;
  logic [15:0] last_strobe_count = '0;
  bit last_strobe_known = 1'b0;
  bit strobe_counts_consecutive = 1'b1;

  // Cycle model of the loop
  logic [PHASE_W-1:0] model_phase = '0;
  logic [PHASE_W-1:0] model_rate = '0;
  logic [PHASE_W-1:0] model_step = '0;
  logic [31:0]        model_period = '0;
  bit                 model_running = 1'b0;
  bit                 model_pending = 1'b0;
  bit                 model_due = 1'b0;
  bit                 model_term_valid = 1'b0;
  longint             model_proportional = 0;
  longint             model_integral = 0;

  // Lock rule
  int model_small_run = 0;
  bit model_locked = 1'b0;

  // Open-loop reference from the team model
  rtr_nco_model open_loop = null;

  function automatic u64 boundary_epoch_of(u64 boundary_tick, logic [15:0] count, logic [31:0] period);
    logic [47:0]  distance;
    logic [127:0] product;
    u64           position;
    distance = {count, 32'd0} - phase_at[boundary_tick];
    product = 128'(distance) * 128'(period);
    position = u64'(product >> 32);
    if (position > 4096) begin
      position = 4096;
    end
    return (boundary_tick * 4096 + position) & MASK_60;
  endfunction

  always @(posedge clk) begin
    bit           loading;
    u64           tick;
    u64           previous;
    logic [15:0]  count_now;
    cycle++;
    tick = u64'(core_tick);
    loading = (nco_load || model_pending) && model_due && timeline_valid && !flush;

    // Trajectory
    if (timeline_valid) begin
      phase_at[tick] = nco_phase;
      running_at[tick] = nco_running;
    end

    // No unknown control output after reset
    if (rst_n) begin
      checks++;
      if ($isunknown({sym_valid, error_valid, strobe_valid, nco_loading, nco_running, nco_load_pending,
                      loop_locked, offset_valid, nco_phase, nco_rate, symbol_period})) begin
        fail($sformatf("unknown control output %b %b %b %b %b %b %b %b %h %h %h", sym_valid, error_valid, strobe_valid,
                       nco_loading, nco_running, nco_load_pending, loop_locked, offset_valid, nco_phase, nco_rate, symbol_period));
      end
      if (sym_valid && $isunknown({sym_count, sym_slot, error_value})) begin
        fail("unknown symbol");
      end
      if (strobe_valid && $isunknown({strobe_count, strobe_epoch})) begin
        fail("unknown strobe");
      end
      if (offset_valid && $isunknown({offset_value, offset_sum, drift_sum, offset_count, last_marker_epoch})) begin
        fail("unknown offset");
      end
    end

    // Loop and NCO against the cycle model
    if (rst_n) begin
      expect_equal("nco_phase", nco_phase, model_phase);
      expect_equal("nco_rate", nco_rate, model_rate);
      expect_equal("symbol_period", symbol_period, model_period);
      expect_equal("nco_running", nco_running, model_running);
      expect_equal("nco_load_pending", nco_load_pending, model_pending);
      expect_equal("nco_loading", nco_loading, loading);
      expect_equal("loop_locked", loop_locked, model_locked);
    end

    // Open-loop phase against the interface's formula
    if (open_loop != null && timeline_valid && nco_running && !loop_enable && tick >= open_loop.load_tick) begin
      expect_equal("open-loop phase", nco_phase, open_loop.phase_at(tick) & MASK_48);
    end

    // Photon offered this cycle
    if (photon_valid && timeline_valid && !flush) begin
      u64 photon_tick;
      u64 age;
      photon_tick = epoch_coarse(photon_epoch);
      age = tick - photon_tick;
      if (age <= PHOTON_LATENCY && running_at.exists(photon_tick) && running_at[photon_tick]) begin
        symbol_t expected;
        logic [127:0] product;
        logic [47:0]  position;
        logic [38:0]  scaled;
        int slots;
        slots = symbol_slots(int'(guard_slots));
        product = 128'(nco_rate) * 128'(epoch_fine(photon_epoch));
        position = phase_at[photon_tick] + 48'(product >> 12);
        scaled = 39'(position[31:0]) * 39'(slots);
        expected.due = cycle + PHOTON_STAGES;
        expected.tick = photon_tick;
        expected.count = position[47:32];
        expected.slot = int'(scaled[38:32]);
        expected.error = int'(scaled[31:20]) - 2048;
        expected.data_slot = expected.slot < DATA_SLOTS;
        symbol_queue.push_back(expected);

        // The team model agrees while the loop is off
        if (open_loop != null && !loop_enable && photon_tick >= open_loop.load_tick) begin
          u64 model_count;
          int model_slot;
          int model_error;
          bit model_data;
          void'(open_loop.demap(photon_epoch, model_count, model_slot, model_error, model_data));
          expect_equal("model count", u64'(expected.count), model_count & 'hFFFF);
          expect_equal("model slot", u64'(expected.slot), u64'(model_slot));
          expect_equal("model error", u64'(expected.error), u64'(model_error));
        end
      end
    end

    // Demapper outputs
    if (symbol_queue.size() > 0 && symbol_queue[0].due < cycle) begin
      fail($sformatf("photon of tick %0d never came out", symbol_queue[0].tick));
      void'(symbol_queue.pop_front());
    end
    if (sym_valid) begin
      if (symbol_queue.size() == 0 || symbol_queue[0].due != cycle) begin
        fail("unexpected sym_valid");
      end else begin
        symbol_t expected;
        expected = symbol_queue.pop_front();
        symbols_seen++;
        expect_equal("sym_count", u64'(sym_count), u64'(expected.count));
        expect_equal("sym_slot", u64'(sym_slot), u64'(expected.slot));
        expect_equal("error_valid", u64'(error_valid), u64'(expected.data_slot));
        if (signal_value.exists(expected.tick) && expected.tick >= signal_from_tick) begin
          signal_checked++;
          if (int'(sym_slot) == signal_value[expected.tick] && int'(sym_count) == (signal_symbol[expected.tick] & 'hFFFF)) begin
            signal_correct++;
          end
        end
        if (error_valid) begin
          errors_seen++;
          expect_equal("error_value", u64'(int'(error_value)), u64'(expected.error));
        end
      end
    end else if (error_valid) begin
      fail("error_valid without sym_valid");
    end

    // Boundaries of the last tick
    if (strobe_model_on && timeline_valid && phase_at.exists(tick - 1)) begin
      previous = tick - 1;
      count_now = nco_phase[47:32];
      if (!running_at[previous] && nco_running) begin
        strobe_highest = int'(count_now);
      end else if (running_at[previous] && nco_running) begin
        if (count_passes(int'(count_now), strobe_highest)) begin
          strobe_t expected;
          if (count_passes(int'(count_now), (strobe_highest + 1) & 'hFFFF)) begin
            fail("two boundaries in one tick");
          end
          strobe_highest = (strobe_highest + 1) & 'hFFFF;
          expected.due_tick = previous + STROBE_LEAD;
          expected.boundary_tick = previous;
          expected.count = 16'(strobe_highest);
          expected.epoch = boundary_epoch_of(previous, 16'(strobe_highest), symbol_period);
          strobe_queue.push_back(expected);
          if (open_loop != null && !loop_enable && previous >= open_loop.load_tick) begin
            u64 absolute;
            absolute = (open_loop.phase_at(tick) >> 32);
            expect_equal("model boundary", expected.epoch, open_loop.boundary_epoch(absolute));
          end
        end
      end
    end

    // Strobes
    if (strobe_queue.size() > 0 && strobe_queue[0].due_tick < tick) begin
      fail($sformatf("strobe %0d never came out", strobe_queue[0].count));
      void'(strobe_queue.pop_front());
    end
    if (strobe_valid) begin
      strobes_seen++;
      strobe_log.push_back(int'(strobe_count));
      if (last_strobe_known && strobe_count != last_strobe_count + 1'b1) begin
        strobe_counts_consecutive = 1'b0;
      end
      last_strobe_count = strobe_count;
      last_strobe_known = 1'b1;
      if (strobe_queue.size() == 0 || strobe_queue[0].due_tick != tick) begin
        fail($sformatf("unexpected strobe %0d", strobe_count));
      end else begin
        strobe_t expected;
        expected = strobe_queue.pop_front();
        expect_equal("strobe_count", u64'(strobe_count), u64'(expected.count));
        expect_equal("strobe_epoch", u64'(strobe_epoch), expected.epoch);
        foreach (symbol_queue[i]) begin
          if (symbol_queue[i].tick <= expected.boundary_tick) begin
            fail("strobe ahead of a photon of its tick");
          end
        end
      end
    end

    // A load or a flush drops the photons and boundaries still inside, and
    // the ticks before it are no longer on the running NCO.
    if (loading || flush) begin
      while (symbol_queue.size() > 0 && symbol_queue[$].due > cycle) begin
        void'(symbol_queue.pop_back());
      end
      while (strobe_queue.size() > 0 && strobe_queue[$].due_tick > tick) begin
        void'(strobe_queue.pop_back());
      end
      for (u64 older = tick - 16; older <= tick; older++) begin
        if (running_at.exists(older)) begin
          running_at[older] = 1'b0;
        end
      end
    end

    // Next state of the lock rule
    if (flush || !loop_enable) begin
      model_small_run = 0;
      model_locked = 1'b0;
    end else if (error_valid) begin
      int magnitude;
      magnitude = (error_value < 0) ? -int'(error_value) : int'(error_value);
      if (magnitude < 512) begin
        if (model_small_run == 255) begin
          model_locked = 1'b1;
        end else begin
          model_small_run++;
        end
      end else begin
        model_small_run = 0;
        if (magnitude >= 1024) begin
          model_locked = 1'b0;
        end
      end
    end

    // Next state of the loop model
    begin
      bit term_next;
      term_next = error_valid && loop_enable && model_running && !loading && !flush;
      if (loading) begin
        model_phase = nco_phase_init;
      end else if (model_running && timeline_valid) begin
        model_phase = model_phase + model_step;
      end
      if (loading) begin
        model_step = nco_rate_init;
        model_rate = nco_rate_init;
        model_period = symbol_period_init;
      end else if (model_term_valid) begin
        model_step = model_rate - 48'(model_proportional);
        model_rate = model_rate - 48'(model_integral);
      end else begin
        model_step = model_rate;
      end
      if (error_valid) begin
        model_proportional = loop_phase_step(int'(error_value), int'(kp_shift));
        model_integral = loop_rate_step(int'(error_value), int'(ki_shift));
      end
      model_term_valid = term_next;
      if (loading) begin
        model_running = 1'b1;
        model_pending = 1'b0;
      end else if (flush) begin
        model_running = 1'b0;
        model_pending = 1'b0;
      end else if (nco_load) begin
        model_pending = 1'b1;
      end
      model_due = (u64'(core_tick) + 2) >= u64'(nco_load_tick);
    end

    if (!rst_n) begin
      model_phase = '0;
      model_rate = '0;
      model_step = '0;
      model_period = '0;
      model_running = 1'b0;
      model_pending = 1'b0;
      model_due = 1'b0;
      model_term_valid = 1'b0;
      model_small_run = 0;
      model_locked = 1'b0;
    end
  end

  // Test steps
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_for_photons();
    while (photon_queue.size() > 0 || symbol_queue.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(STROBE_LEAD + 2);
  endtask

  task automatic start_timeline(u64 first_tick);
    restart_tick = first_tick;
    restart_request = 1'b1;
    timeline_request = 1'b1;
    wait_cycles(2);
  endtask

  task automatic stop_nco();
    flush_request = 1'b1;
    wait_cycles(2);
  endtask

  function automatic u64 period_of(u64 rate);
    return ((u64'(1) << 44) + rate / 2) / rate;
  endfunction

  // Loads at the next tick and returns T0
  task automatic load_nco(u64 phase, u64 rate, int guard, output u64 load_at);
    u64 period;
    period = period_of(rate);
    guard_slots = 6'(guard);
    nco_phase_init = phase[PHASE_W-1:0];
    nco_rate_init = rate[PHASE_W-1:0];
    symbol_period_init = 32'(period_of(rate));
    nco_load_tick = '0;
    @(posedge clk);
    load_request = 1'b1;
    @(negedge clk);
    #1;
    load_at = u64'(core_tick) + 1;
    open_loop = new(phase, rate, period, load_at, guard);
    wait_cycles(2);
  endtask

  function automatic u64 last_present();
    if (photon_queue.size() > 0) begin
      return photon_queue[$].present;
    end
    return u64'(core_tick) + 1;
  endfunction

  task automatic queue_photon(u64 tick, int fine, int age);
    photon_t photon;
    photon.tick = tick;
    photon.fine = fine;
    photon.present = tick + u64'(age);
    if (photon.present <= last_present()) begin
      photon.present = last_present() + 1;
    end
    if (photon.present - tick > PHOTON_LATENCY) begin
      fail($sformatf("testbench: photon of tick %0d cannot be offered in time", tick));
    end else begin
      photon_queue.push_back(photon);
    end
  endtask

  // Random photons from the given tick on, one per tick at most, at ages
  // from min_age to the latency limit and in order of presentation
  task automatic queue_random_photons(u64 first_tick, int ticks, int percent, int min_age);
    u64 present_floor;
    present_floor = last_present();
    for (int i = 0; i < ticks; i++) begin
      u64 tick;
      u64 present;
      tick = first_tick + u64'(i);
      if ($urandom_range(99) < percent) begin
        present = tick + u64'($urandom_range(PHOTON_LATENCY, min_age));
        if (present <= present_floor) begin
          present = present_floor + 1;
        end
        if (present - tick <= PHOTON_LATENCY) begin
          photon_t photon;
          photon.tick = tick;
          photon.fine = $urandom_range(4095);
          photon.present = present;
          photon_queue.push_back(photon);
          present_floor = present;
        end
      end
    end
  endtask

  task automatic check_true(string name, bit condition);
    checks++;
    if (!condition) begin
      fail(name);
    end
  endtask

  // Free-running NCO at several guard settings
  task automatic test_open_loop(int guard, u64 rate);
    u64 load_at;
    u64 phase;
    int strobes_before;
    int symbols_before;
    phase = {$urandom(), $urandom()} & MASK_48;
    stop_nco();
    load_nco(phase, rate, guard, load_at);
    strobes_before = strobes_seen;
    symbols_before = symbols_seen;
    queue_random_photons(load_at, 3000, 60, 1);
    wait_for_photons();
    $display("open loop G=%0d rate=0x%0h: %0d photons, %0d strobes", guard, rate,
             symbols_seen - symbols_before, strobes_seen - strobes_before);
    check_true("photons demapped", symbols_seen - symbols_before > 1000);
    check_true("strobes issued", strobes_seen - strobes_before > 10);
  endtask

  // One symbol per tick, a photon in every tick
  task automatic test_one_per_tick(int age);
    u64 load_at;
    int strobes_before;
    int symbols_before;
    int ticks;
    stop_nco();
    load_nco(64'h0000_0007_9000_0000, u64'(1) << 32, 4, load_at);
    strobes_before = strobes_seen;
    symbols_before = symbols_seen;
    ticks = 2000;
    for (int i = 0; i < ticks; i++) begin
      queue_photon(load_at + 8 + u64'(i), $urandom_range(4095), age);
    end
    wait_for_photons();
    $display("one symbol per tick, age %0d: %0d photons and %0d strobes in %0d ticks",
             age, symbols_seen - symbols_before, strobes_seen - strobes_before, ticks);
    check_true("a photon demapped every tick", symbols_seen - symbols_before == ticks);
    check_true("a strobe every tick", strobes_seen - strobes_before >= ticks);
  endtask

  // Photon load time rules
  task automatic test_load_tick();
    u64 future;
    u64 phase;
    u64 rate;
    u64 period;
    int guard;
    stop_nco();

    // A flush cancels a pending load
    nco_phase_init = 48'h0000_0000_0000;
    nco_rate_init = 48'h0000_4000_0000;
    future = u64'(core_tick) + 30;
    nco_load_tick = future[COARSE_W-1:0];
    @(posedge clk);
    load_request = 1'b1;
    wait_cycles(5);
    check_true("load pending", nco_load_pending);
    stop_nco();
    check_true("a flush cancels the pending load", !nco_load_pending);
    wait_cycles(40);
    check_true("no load after the cancelled one", !nco_running);

    nco_phase_init = 48'h0001_4000_0000;
    nco_rate_init = 48'h0000_2000_0000;
    symbol_period_init = 32'(period_of(64'h2000_0000));
    future = u64'(core_tick) + 40;
    nco_load_tick = future[COARSE_W-1:0];
    @(posedge clk);
    load_request = 1'b1;
    wait_cycles(60);
    check_true("load waits for its tick", phase_at.exists(future) && phase_at[future] == nco_phase_init);
    check_true("not running before the load tick", !running_at[future - 1]);
    check_true("running from the load tick", running_at[future]);
    phase = u64'(nco_phase_init);
    rate = u64'(nco_rate_init);
    period = u64'(symbol_period_init);
    guard = int'(guard_slots);
    open_loop = new(phase, rate, period, future, guard);
    queue_random_photons(u64'(core_tick) + 2, 400, 50, 1);
    wait_for_photons();
  endtask

  // A negative correction that takes the count back below an issued boundary
  task automatic test_negative_correction();
    u64 load_at;
    u64 crossing;
    u64 best_tick;
    int best_fine;
    int best_error;
    int strobes_before;
    logic [15:0] issued_count;
    bit went_back;
    bit came_again;
    stop_nco();
    loop_enable = 1'b1;
    kp_shift = 5'd0;
    ki_shift = 5'd31;
    load_nco(64'h0000_0010_E000_0000, u64'(1) << 26, 0, load_at);
    wait_cycles(20);

    // First tick of the next symbol, two ticks ahead of the present
    crossing = u64'(core_tick) + 4;
    while (((open_loop.phase_at(crossing) >> 32) & 'hFFFF) == u64'(nco_phase[47:32]) ||
           (open_loop.phase_at(crossing) >> 32) == (open_loop.phase_at(crossing - 1) >> 32)) begin
      crossing++;
    end
    issued_count = 16'(open_loop.phase_at(crossing) >> 32);

    // The photon with the largest error inside the first slot after it
    best_error = -4096;
    best_tick = crossing;
    best_fine = 0;
    for (u64 tick = crossing; tick < crossing + 4; tick++) begin
      for (int fine = 0; fine < 4096; fine += 3) begin
        u64 count;
        int slot;
        int error;
        bit data;
        void'(open_loop.demap(make_epoch(tick, fine), count, slot, error, data));
        if (data && slot == 0 && error > best_error) begin
          best_error = error;
          best_tick = tick;
          best_fine = fine;
        end
      end
    end
    strobes_before = strobes_seen;
    last_strobe_known = 1'b0;
    strobe_counts_consecutive = 1'b1;
    strobe_log.delete();
    queue_photon(best_tick, best_fine, 1);
    wait_cycles(200);

    went_back = 1'b0;
    came_again = 1'b0;
    for (u64 tick = crossing; tick < crossing + 100; tick++) begin
      if (phase_at[tick][47:32] != issued_count && !came_again && tick > crossing) begin
        went_back = 1'b1;
      end
      if (went_back && phase_at[tick][47:32] == issued_count) begin
        came_again = 1'b1;
      end
    end
    $display("negative correction: error %0d, count %0d went back %0d and came again %0d, strobes %p",
             best_error, issued_count, went_back, came_again, strobe_log);
    check_true("the correction took the count back", went_back && came_again);
    check_true("no boundary issued twice", strobe_counts_consecutive);
    check_true("strobes from the re-crossed count on, once each",
               strobe_log.size() >= 2 && strobe_log[0] == int'(issued_count) && strobe_log[1] == int'(issued_count) + 1);
    open_loop = null;
    loop_enable = 1'b0;
    kp_shift = 5'd8;
    ki_shift = 5'd16;
  endtask

  // Cycles from photon_valid to the phase update it causes
  task automatic test_latency();
    u64 load_at;
    u64 tick;
    longint offered_cycle;
    longint changed_cycle;
    stop_nco();
    loop_enable = 1'b1;
    kp_shift = 5'd4;
    ki_shift = 5'd20;
    load_nco(64'h0000_0002_0000_0000, u64'(1) << 30, 4, load_at);
    wait_cycles(10);
    tick = u64'(core_tick) + 3;
    queue_photon(tick, 1000, 2);
    while (!photon_valid) begin
      @(posedge clk);
    end
    offered_cycle = cycle + 1;
    changed_cycle = 0;
    for (int i = 0; i < 20 && changed_cycle == 0; i++) begin
      @(posedge clk);
      if (u64'(nco_phase) != (open_loop.phase_at(u64'(core_tick)) & MASK_48)) begin
        changed_cycle = cycle + 1;
      end
    end
    $display("FIGURE loop_latency_cycles %0d (from photon_valid to the NCO phase)", changed_cycle - offered_cycle);
    check_true("phase update six cycles after photon_valid", changed_cycle - offered_cycle == LOOP_LATENCY);
    open_loop = null;
    loop_enable = 1'b0;
    kp_shift = 5'd8;
    ki_shift = 5'd16;
    wait_cycles(20);
  endtask

  // Closed loop against a far-end symbol clock with a rate offset
  task automatic test_convergence(real offset_ppm, int run_ticks);
    u64 load_at;
    real symbol_fine;
    real slot_fine;
    real start_fine;
    real rate_true;
    real rate_sum;
    int rate_samples;
    u64 last_tick;
    int checked_before;
    int correct_before;
    real mean_ppm;
    real worst_ppm;
    stop_nco();
    loop_enable = 1'b1;
    kp_shift = 5'd7;
    ki_shift = 5'd15;
    load_nco(64'h0000_0100_0000_0000, u64'(1) << 31, 4, load_at);
    open_loop = null;

    // Far-end symbols start a fifth of a slot late and run fast by the offset
    symbol_fine = 8192.0 / (1.0 + offset_ppm * 1.0e-6);
    slot_fine = symbol_fine / 20.0;
    start_fine = real'(load_at) * 4096.0 + 0.2 * slot_fine;
    rate_true = real'(u64'(1) << 31) * (1.0 + offset_ppm * 1.0e-6);
    last_tick = 0;
    for (int symbol = 0; real'(symbol) * symbol_fine < real'(run_ticks) * 4096.0; symbol++) begin
      if ($urandom_range(99) < 60) begin
        int value;
        real jitter;
        real when;
        u64 tick;
        value = $urandom_range(15);
        jitter = (real'($urandom_range(1000)) - 500.0) / 500.0 * 0.06;
        when = start_fine + real'(symbol) * symbol_fine + (real'(value) + 0.5 + jitter) * slot_fine;
        tick = u64'($floor(when / 4096.0));
        if (tick > last_tick) begin
          queue_photon(tick, int'($floor(when - real'(tick) * 4096.0)), 1 + $urandom_range(PHOTON_LATENCY - 1));
          if (photon_queue.size() > 1 && photon_queue[$].present <= photon_queue[$ - 1].present) begin
            photon_queue[$].present = photon_queue[$ - 1].present + 1;
            if (photon_queue[$].present - tick > PHOTON_LATENCY) begin
              void'(photon_queue.pop_back());
              continue;
            end
          end
          signal_symbol[tick] = 256 + symbol;
          signal_value[tick] = value;
          last_tick = tick;
        end
      end
    end

    // Rate and slots over the last quarter of the run
    rate_sum = 0.0;
    rate_samples = 0;
    worst_ppm = 0.0;
    signal_from_tick = load_at + u64'(run_ticks / 4);
    checked_before = signal_checked;
    correct_before = signal_correct;
    while (photon_queue.size() > 0) begin
      @(posedge clk);
      if (u64'(core_tick) > load_at + u64'(run_ticks * 3 / 4)) begin
        real ppm;
        ppm = (real'(nco_rate) / rate_true - 1.0) * 1.0e6;
        rate_sum += ppm;
        rate_samples++;
        if (ppm > worst_ppm || -ppm > worst_ppm) begin
          worst_ppm = (ppm < 0.0) ? -ppm : ppm;
        end
      end
    end
    wait_for_photons();
    mean_ppm = rate_sum / real'(rate_samples);
    $display("FIGURE loop_rate_error_ppm %0.2f (mean over the last quarter, offset %0.0f ppm, worst %0.2f)",
             mean_ppm, offset_ppm, worst_ppm);
    $display("loop locked %0d, rate 0x%0h, true 0x%0h, %0d of %0d signal photons on their symbol and slot",
             loop_locked, nco_rate, u64'(rate_true), signal_correct - correct_before, signal_checked - checked_before);
    check_true("every signal photon on its symbol and slot after pull-in",
               signal_checked - checked_before > 1000 && signal_correct - correct_before == signal_checked - checked_before);
    check_true("rate within 5 ppm of the far end", mean_ppm < 5.0 && mean_ppm > -5.0);
    check_true("loop locked", loop_locked);
    check_true("symbol period held", symbol_period == symbol_period_init);
    loop_enable = 1'b0;
    kp_shift = 5'd8;
    ki_shift = 5'd16;
  endtask

  // Photons one symbol apart, each aimed at the given early-late error
  task automatic queue_aimed_photons(int photons, int error, ref u64 next_count);
    u64 soonest;
    soonest = (open_loop.phase_at(u64'(core_tick) + 2) >> 32) + 2;
    if (next_count < soonest) begin
      next_count = soonest;
    end
    for (int i = 0; i < photons; i++) begin
      u64 epoch;
      u64 offset;
      int slot;
      slot = $urandom_range(15);
      offset = u64'((real'(error) * real'(open_loop.symbol_period) / real'(open_loop.slots)) / 4096.0 + 100000.5) - 100000;
      epoch = open_loop.slot_centre_epoch(next_count, slot) + offset;
      queue_photon(epoch_coarse(epoch), epoch_fine(epoch), 1 + $urandom_range(3));
      next_count++;
    end
  endtask

  // Lock after 256 small errors, kept through a middling one, lost on a large one
  task automatic test_lock();
    u64 load_at;
    u64 next_count;
    stop_nco();
    loop_enable = 1'b1;
    kp_shift = 5'd31;
    ki_shift = 5'd31;
    load_nco(64'h0000_0040_0000_0000, u64'(1) << 30, 4, load_at);
    next_count = 64'h42;
    queue_aimed_photons(255, 200, next_count);
    wait_for_photons();
    check_true("not locked after 255 small errors", !loop_locked);
    queue_aimed_photons(1, -200, next_count);
    wait_for_photons();
    check_true("locked after 256 small errors", loop_locked);
    queue_aimed_photons(1, 750, next_count);
    wait_for_photons();
    check_true("still locked after a middling error", loop_locked);
    queue_aimed_photons(255, -300, next_count);
    wait_for_photons();
    check_true("a middling error restarts the run", loop_locked);
    queue_aimed_photons(1, -1500, next_count);
    wait_for_photons();
    check_true("unlocked by a large error", !loop_locked);
    queue_aimed_photons(256, 100, next_count);
    wait_for_photons();
    check_true("locked again", loop_locked);
    open_loop = null;
    loop_enable = 1'b0;
    wait_cycles(2);
    check_true("unlocked with the loop off", !loop_locked);
    $display("lock rule: %0d errors seen so far", errors_seen);
    kp_shift = 5'd8;
    ki_shift = 5'd16;
  endtask

  // A flush stops the NCO and nothing is demapped until the next load
  task automatic test_flush();
    u64 load_at;
    int symbols_before;
    int strobes_before;
    stop_nco();
    load_nco(64'h0000_0000_0000_0000, u64'(1) << 31, 4, load_at);
    queue_random_photons(load_at, 100, 50, 1);
    wait_for_photons();
    stop_nco();
    symbols_before = symbols_seen;
    strobes_before = strobes_seen;
    queue_random_photons(u64'(core_tick) + 2, 200, 50, 1);
    wait_for_photons();
    check_true("stopped after a flush", !nco_running);
    check_true("no photon demapped while stopped", symbols_seen == symbols_before);
    check_true("no strobe while stopped", strobes_seen == strobes_before);
  endtask

  // Offset estimator against the team model
  task automatic test_offset_estimator();
    rtr_offset_model estimator;
    u64 start;
    u64 period;
    u64 received;
    u64 offsets[$];
    far_start = 60'h0000_0000_1000_0000 + 60'(u64'($urandom()));
    far_period = 48'h0000_0020_0000 + 48'($urandom_range(4095));
    start = u64'(far_start);
    period = u64'(far_period);
    estimator = new(start, period);
    @(negedge clk);
    offset_flush = 1'b1;
    @(negedge clk);
    offset_flush = 1'b0;
    for (int k = 0; k < 400; k++) begin
      int gap;
      received = (u64'(far_start) + u64'(k) * u64'(far_period) + u64'($urandom_range(8000)) - 4000
                  + u64'(k) * 3) & MASK_60;
      offsets.push_back(estimator.marker(received));
      @(negedge clk);
      rxm_valid = 1'b1;
      rxm_epoch = received[EPOCH_W-1:0];
      @(negedge clk);
      rxm_valid = 1'b0;
      expect_equal("offset_valid", u64'(offset_valid), 1);
      expect_equal("offset_value", u64'(offset_value), offsets[$] & MASK_48);
      expect_equal("last_marker_epoch", u64'(last_marker_epoch), received);
      gap = (k % 3 == 0) ? 0 : $urandom_range(5);
      repeat (gap) @(negedge clk);
    end
    wait_cycles(4);
    expect_equal("offset_sum", u64'(offset_sum), estimator.offset_sum);
    expect_equal("drift_sum", u64'(drift_sum), estimator.drift_sum);
    expect_equal("offset_count", u64'(offset_count), u64'(estimator.count));
    $display("offset estimator: %0d markers, sum 0x%0h, drift 0x%0h", offset_count, offset_sum, drift_sum);

    // Markers on consecutive cycles, then a flush
    estimator.flush();
    @(negedge clk);
    offset_flush = 1'b1;
    @(negedge clk);
    offset_flush = 1'b0;
    for (int k = 0; k < 6; k++) begin
      received = (u64'(far_start) + u64'(k) * u64'(far_period) + u64'(k * k * 7)) & MASK_60;
      void'(estimator.marker(received));
      rxm_valid = 1'b1;
      rxm_epoch = received[EPOCH_W-1:0];
      @(negedge clk);
    end
    rxm_valid = 1'b0;
    wait_cycles(4);
    expect_equal("offset_sum back to back", u64'(offset_sum), estimator.offset_sum);
    expect_equal("drift_sum back to back", u64'(drift_sum), estimator.drift_sum);
    expect_equal("offset_count back to back", u64'(offset_count), u64'(estimator.count));
    @(negedge clk);
    offset_flush = 1'b1;
    @(negedge clk);
    offset_flush = 1'b0;
    wait_cycles(2);
    expect_equal("offset_count after flush", u64'(offset_count), 0);
    expect_equal("offset_sum after flush", u64'(offset_sum), 0);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(3);
    start_timeline(START_TICK);
    strobe_model_on = 1'b1;

    test_load_tick();
    test_open_loop(0, 64'h0000_3C00_0000);
    test_open_loop(4, 64'h0000_8000_0000);
    test_open_loop(48, 64'h0000_2345_6789);
    test_open_loop(63, 64'h0000_FFF0_0000);
    test_open_loop(4, 64'h0000_0400_1234);
    test_one_per_tick(PHOTON_LATENCY);
    test_one_per_tick(1);
    test_negative_correction();
    test_latency();
    test_lock();
    test_convergence(300.0, 40000);
    test_convergence(-250.0, 40000);
    test_flush();
    test_offset_estimator();

    foreach (failures_by_name[name]) begin
      $display("%0d failures: %s", failures_by_name[name], name);
    end
    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $fatal(1, "slot_demap_tb FAILED");
    end
    $display("slot_demap_tb PASSED");
    $finish;
  end

endmodule
