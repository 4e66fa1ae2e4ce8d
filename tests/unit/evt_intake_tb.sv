// Unit testbench for the event intake
`timescale 1ns / 1ps

module evt_intake_tb;
  import rtr_pkg::*;

  // Clocks
  realtime evt_phase = 2.5;
  realtime evt_half = 5.0;
  logic    core_clk = 1'b0;
  logic    evt_clk = 1'b0;
  bit      evt_run = 1'b1;

  always #5 core_clk = ~core_clk;

  // evt_clk keeps the same 10 ns grid when it stops and starts again, and it
  // only ever stops low.
  initial begin
    void'($value$plusargs("phase=%f", evt_phase));
    #(evt_phase);
    forever begin
      #(evt_half);
      if (evt_run || evt_clk)
        evt_clk = ~evt_clk;
    end
  end

  // Resets, with the core's synchroniser as rtr_core has it
  logic rst_n;
  logic core_soft_reset = 1'b0;
  logic evt_soft_reset = 1'b0;
  logic core_rst_n;

  rtr_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (rst_n & ~core_soft_reset),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // Device
  logic                evt_valid = 1'b0;
  logic [15:0]         evt_data = '0;
  logic                intake_enable = 1'b1;
  logic                photon_valid;
  logic [EPOCH_W-1:0]  photon_epoch;
  logic [1:0]          photon_channel;
  logic                txm_valid;
  logic [EPOCH_W-1:0]  txm_epoch;
  logic [COARSE_W-1:0] core_tick;
  logic                timeline_valid;
  logic                flush;
  logic [15:0]         events_discarded;
  logic [15:0]         events_held;
  logic [15:0]         tdc_errors;
  logic [15:0]         slip_count;
  logic                timeline_slip;
  logic [15:0]         photons;
  logic [15:0]         tx_markers;
  logic [COARSE_W-1:0] first_tick;

  evt_intake dut (
    .evt_clk         (evt_clk),
    .clk             (core_clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .evt_soft_reset  (evt_soft_reset),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .intake_enable   (intake_enable),
    .photon_valid    (photon_valid),
    .photon_epoch    (photon_epoch),
    .photon_channel  (photon_channel),
    .txm_valid       (txm_valid),
    .txm_epoch       (txm_epoch),
    .core_tick       (core_tick),
    .timeline_valid  (timeline_valid),
    .flush           (flush),
    .events_discarded(events_discarded),
    .events_held     (events_held),
    .tdc_errors      (tdc_errors),
    .slip_count      (slip_count),
    .timeline_slip   (timeline_slip),
    .photons         (photons),
    .tx_markers      (tx_markers),
    .first_tick      (first_tick)
  );

  // Bookkeeping
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  typedef struct {
    logic [15:0] word;
    longint      edge_index;
    realtime     taken;
    bit          must_deliver;
  } offered_t;

  offered_t offered_queue[$];

  // Traffic settings
  int  offer_percent = 100;
  int  gap_permille = 0;
  int  error_percent = 0;
  int  marker_percent = 10;
  bit  steady = 1'b0;

  longint edge_index = 0;
  longint offered_counted = 0;
  int     run_edges = 0;
  int     gap_left = 0;
  int     sequence_number = 0;

  logic   evt_reset_in;

  assign evt_reset_in = rst_n & ~evt_soft_reset;

  // The event domain leaves reset on the second edge after its reset input
  // rises, so an event counts only when the input was high at the two edges
  // before the one that takes it.
  always @(negedge evt_reset_in)
    run_edges = 0;

  always @(posedge evt_clk) begin
    offered_t entry;

    edge_index++;
    if (evt_valid) begin
      entry.word = evt_data;
      entry.edge_index = edge_index;
      entry.taken = $realtime;
      entry.must_deliver = steady;
      offered_queue.push_back(entry);
      if (evt_reset_in && run_edges >= 2)
        offered_counted++;
    end
    if (evt_reset_in)
      run_edges++;
    else
      run_edges = 0;

    #1;
    if (gap_left > 0) begin
      gap_left--;
      evt_valid = 1'b0;
    end else if ($urandom_range(99) < offer_percent) begin
      logic [1:0] kind;
      kind = 2'b00;
      if ($urandom_range(99) < error_percent)
        kind = {1'b1, 1'($urandom_range(1))};
      else if ($urandom_range(99) < marker_percent)
        kind = 2'b01;
      evt_valid = 1'b1;
      evt_data = {kind, 14'(sequence_number)};
      sequence_number++;
    end else begin
      evt_valid = 1'b0;
    end
    if ($urandom_range(999) < gap_permille)
      gap_left = $urandom_range(1200, 257);
  end

  // Output checks
  // Latency and FIFO use are measured at the nominal evt_clk only.
  bit      measuring = 1'b1;
  longint  delivered = 0;
  longint  segment_offset = 0;
  bit      segment_known = 1'b0;
  int      latency_min = 1000;
  int      latency_max = 0;
  int      age_min = 1000;
  int      age_max = 0;
  int      flush_count = 0;
  int      slip_pulses = 0;
  realtime valid_rise = 0;
  logic    valid_last = 1'b0;
  longint  photons_seen = 0;
  longint  markers_seen = 0;
  bit      first_wanted = 1'b0;
  longint  first_coarse = 0;

  always @(negedge core_clk) begin
    if (flush) begin
      flush_count++;
      first_wanted = 1'b1;
    end
    if (timeline_slip)
      slip_pulses++;
    if (timeline_valid && !valid_last)
      valid_rise = $realtime - 5;
    if (flush && timeline_valid)
      fail("flush while timeline_valid");

    if (photon_valid && txm_valid)
      fail("photon and marker in one cycle");

    if (photon_valid || txm_valid) begin
      logic [15:0]         word;
      offered_t            entry;
      logic [COARSE_W-1:0] coarse;
      int                  latency;
      int                  age;

      if (!valid_last)
        fail("event delivered while the timeline was not valid");
      coarse = photon_epoch[EPOCH_W-1:FINE_W];
      word = {1'b0, txm_valid, photon_channel, photon_epoch[FINE_W-1:0]};
      while (offered_queue.size() > 0 && offered_queue[0].word[14:0] != word[14:0]) begin
        if (offered_queue[0].must_deliver && !offered_queue[0].word[15])
          fail($sformatf("event %h taken at edge %0d (%0t) was lost, next delivered %h",
                         offered_queue[0].word, offered_queue[0].edge_index, offered_queue[0].taken, word));
        void'(offered_queue.pop_front());
      end
      if (offered_queue.size() == 0) begin
        fail($sformatf("delivered word %h was never offered", word));
      end else begin
        entry = offered_queue.pop_front();
        if (entry.word[15])
          fail("TDC error event delivered");
        if (entry.taken < valid_rise - 15)
          fail($sformatf("event taken at %0t before the timeline was valid at %0t", entry.taken, valid_rise));
        if (!segment_known) begin
          segment_offset = longint'(coarse) - entry.edge_index;
          segment_known = 1'b1;
        end else if (longint'(coarse) - entry.edge_index != segment_offset) begin
          fail($sformatf("epoch of edge %0d is %0d, expected %0d", entry.edge_index, coarse, entry.edge_index + segment_offset));
        end
        latency = int'(($realtime - 5 - entry.taken + 9.999) / 10);
        age = int'(core_tick - coarse);
        if (measuring && entry.must_deliver) begin
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (age < age_min) age_min = age;
          if (age > age_max) age_max = age;
        end
        delivered++;
        if (first_wanted) begin
          first_coarse = longint'(coarse);
          first_wanted = 1'b0;
        end
        if (photon_valid)
          photons_seen++;
        else
          markers_seen++;
      end
    end
    valid_last = timeline_valid;
  end

  // FIFO depth used, as the write side sees it
  int occupancy_max = 0;
  bit full_seen = 1'b0;

  always @(posedge evt_clk) begin
    int used;
    logic [3:0] read_binary;
    read_binary = dut.u_fifo.read_gray_sync ^ (dut.u_fifo.read_gray_sync >> 1) ^
                  (dut.u_fifo.read_gray_sync >> 2) ^ (dut.u_fifo.read_gray_sync >> 3);
    used = int'(4'(dut.u_fifo.write_pointer - read_binary));
    if (dut.write_rst_n && used > occupancy_max && measuring)
      occupancy_max = used;
    if (dut.u_fifo.full)
      full_seen = 1'b1;
  end

  // Helpers
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_valid(int limit);
    int waited = 0;
    while (!timeline_valid && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!timeline_valid)
      fail("timeline did not become valid");
  endtask

  // Traffic is marked steady only once the timeline is valid, and steady is
  // cleared well baseline anything disturbs it, so that events in flight drain.
  task automatic go_steady();
    wait_valid(2000);
    steady = 1'b1;
    core_cycles(20);
    if (first_tick != 48'(first_coarse))
      fail($sformatf("FIRST_TICK %0d, first accepted event %0d", first_tick, first_coarse));
  endtask

  task automatic leave_steady();
    steady = 1'b0;
    core_cycles(30);
  endtask

  // Counters are compared with the offered events only once the pipeline
  // has drained.
  task automatic pause_traffic();
    int saved;
    saved = offer_percent;
    offer_percent = 0;
    core_cycles(30);
    offer_percent = saved;
  endtask

  function automatic longint accounted();
    return longint'(events_held) + longint'(events_discarded) + longint'(photons) +
           longint'(tx_markers) + longint'(tdc_errors);
  endfunction

  task automatic check_counters_seen(string where);
    if (photons != 16'(photons_seen))
      fail($sformatf("%s: PHOTONS %0d, seen %0d", where, photons, photons_seen));
    if (tx_markers != 16'(markers_seen))
      fail($sformatf("%s: TX_MARKERS %0d, seen %0d", where, tx_markers, markers_seen));
  endtask

  // Test sequence
  longint baseline;
  longint offered_before;
  int     flushes_before;
  int     slips_before;
  longint held_before;
  longint discarded_before;
  longint lost;
  realtime stop_time;
  longint release_edge;
  int     detect_cycles;

  initial begin
    rst_n = 1'b0;
    $display("evt_clk phase %0.2f ns", evt_phase);

    // Power-on reset with traffic already running
    rst_n = 1'b0;
    #103;
    rst_n = 1'b1;
    go_steady();
    if (flush_count != 1)
      fail($sformatf("%0d flushes after reset, expected 1", flush_count));

    // One event per cycle, no loss
    offer_percent = 100;
    marker_percent = 10;
    baseline = delivered;
    repeat (6000) @(posedge evt_clk);
    leave_steady();
    pause_traffic();
    if (delivered - baseline < 5900)
      fail($sformatf("only %0d events delivered at one per cycle", delivered - baseline));
    if (accounted() != offered_counted)
      fail($sformatf("after reset: offered %0d, counted %0d", offered_counted, accounted()));
    check_counters_seen("steady");
    $display("steady: %0d delivered, held %0d discarded %0d", delivered, events_held, events_discarded);

    // Gaps longer than the stamp, TDC errors and random rates
    steady = 1'b1;
    offer_percent = 60;
    gap_permille = 2;
    error_percent = 5;
    repeat (20000) @(posedge evt_clk);
    gap_permille = 0;
    gap_left = 0;
    error_percent = 0;
    offer_percent = 100;
    leave_steady();
    pause_traffic();
    if (accounted() != offered_counted)
      fail($sformatf("gaps: offered %0d, counted %0d", offered_counted, accounted()));
    if (tdc_errors == 0)
      fail("no TDC errors counted");
    check_counters_seen("gaps");

    // Intake disabled
    discarded_before = events_discarded;
    offered_before = offered_counted;
    @(posedge core_clk);
    #1 intake_enable = 1'b0;
    core_cycles(300);
    @(posedge core_clk);
    #1 intake_enable = 1'b1;
    steady = 1'b1;
    core_cycles(100);
    leave_steady();
    pause_traffic();
    if (longint'(events_discarded) - discarded_before < 295)
      fail($sformatf("intake off: %0d discarded", longint'(events_discarded) - discarded_before));
    if (accounted() != offered_counted)
      fail($sformatf("intake off: offered %0d, counted %0d", offered_counted, accounted()));

    // Core soft reset in mid-traffic
    flushes_before = flush_count;
    offered_before = offered_counted;
    held_before = events_held;
    @(posedge core_clk);
    #1 core_soft_reset = 1'b1;
    core_cycles(16);
    @(posedge core_clk);
    #1 core_soft_reset = 1'b0;
    photons_seen = 0;
    markers_seen = 0;
    go_steady();
    repeat (500) @(posedge evt_clk);
    leave_steady();
    pause_traffic();
    if (flush_count != flushes_before + 1)
      fail($sformatf("core reset: %0d flushes", flush_count - flushes_before));
    if (longint'(events_held) - held_before < 16)
      fail($sformatf("core reset: only %0d events held", longint'(events_held) - held_before));
    lost = (offered_counted - offered_before) - (accounted() - held_before);
    if (lost < 0 || lost > 10)
      fail($sformatf("core reset: %0d events unaccounted", lost));
    check_counters_seen("core reset");
    $display("core reset: held %0d, discarded %0d, unaccounted %0d", longint'(events_held) - held_before, events_discarded, lost);

    // Event-domain reset in mid-traffic
    flushes_before = flush_count;
    offered_before = offered_counted;
    baseline = accounted() - longint'(events_held);
    @(posedge core_clk);
    #1 evt_soft_reset = 1'b1;
    core_cycles(20);
    @(posedge core_clk);
    #1 evt_soft_reset = 1'b0;
    release_edge = edge_index;
    segment_known = 1'b0;
    go_steady();
    repeat (500) @(posedge evt_clk);
    leave_steady();
    pause_traffic();
    if (flush_count != flushes_before + 1)
      fail($sformatf("event reset: %0d flushes", flush_count - flushes_before));
    if (events_held != 0)
      fail($sformatf("event reset: %0d events held", events_held));
    lost = (offered_counted - offered_before) - (accounted() - baseline);
    if (lost < 0 || lost > 10)
      fail($sformatf("event reset: %0d events unaccounted", lost));
    if (segment_offset + release_edge < -3 || segment_offset + release_edge > 0)
      fail($sformatf("event reset: tick 0 taken %0d edges after release", -(segment_offset + release_edge)));
    check_counters_seen("event reset");
    $display("event reset: unaccounted %0d, first tick %0d", lost, first_tick);

    // evt_clk stopped and restarted without a reset
    flushes_before = flush_count;
    slips_before = slip_pulses;
    baseline = slip_count;
    steady = 1'b0;
    @(posedge evt_clk);
    evt_run = 1'b0;
    stop_time = $realtime + 10;
    detect_cycles = 0;
    while (timeline_valid && detect_cycles < 100) begin
      @(negedge core_clk);
      detect_cycles++;
    end
    detect_cycles = int'(($realtime - 5 - stop_time + 9.999) / 10);
    core_cycles(200);
    if (timeline_valid)
      fail("slip: timeline valid while evt_clk is stopped");
    evt_run = 1'b1;
    go_steady();
    repeat (500) @(posedge evt_clk);
    leave_steady();
    if (slip_count != 16'(baseline + 1) || slip_pulses != slips_before + 1)
      fail($sformatf("slip: count %0d, pulses %0d", slip_count - baseline, slip_pulses - slips_before));
    if (flush_count != flushes_before + 1)
      fail($sformatf("slip: %0d flushes", flush_count - flushes_before));
    if (detect_cycles > 8)
      fail($sformatf("slip detected after %0d cycles", detect_cycles));
    $display("slip: detected %0d core cycles after the first missing edge", detect_cycles);

    // evt_clk 5% fast for a while: the FIFO fills, the timeline slips, and
    // every event is still delivered exactly or counted
    pause_traffic();
    measuring = 1'b0;
    offered_before = offered_counted;
    baseline = accounted();
    slips_before = slip_pulses;
    evt_half = 4.75;
    repeat (400) @(posedge evt_clk);
    evt_half = 5.0;
    go_steady();
    repeat (500) @(posedge evt_clk);
    leave_steady();
    pause_traffic();
    if (!full_seen)
      fail("fast evt_clk: the FIFO never filled");
    if (slip_pulses == slips_before)
      fail("fast evt_clk: no slip detected");
    if (accounted() - baseline != offered_counted - offered_before)
      fail($sformatf("fast evt_clk: offered %0d, counted %0d", offered_counted - offered_before, accounted() - baseline));
    check_counters_seen("fast evt_clk");

    // Chip reset with evt_clk stopped, released, and evt_clk starting late
    evt_run = 1'b0;
    steady = 1'b0;
    core_cycles(10);
    rst_n = 1'b0;
    core_cycles(10);
    #3 rst_n = 1'b1;
    segment_known = 1'b0;
    photons_seen = 0;
    markers_seen = 0;
    offered_counted = 0;
    core_cycles(300);
    if (timeline_valid)
      fail("late evt_clk: timeline valid before evt_clk runs");
    evt_run = 1'b1;
    go_steady();
    repeat (2000) @(posedge evt_clk);
    leave_steady();
    pause_traffic();
    if (accounted() != offered_counted)
      fail($sformatf("late evt_clk: offered %0d, counted %0d", offered_counted, accounted()));
    check_counters_seen("late evt_clk");

    $display("latency from the taking edge to photon_valid: %0d to %0d core cycles", latency_min, latency_max);
    $display("age of an event at photon_valid (core_tick - coarse): %0d to %0d ticks", age_min, age_max);
    $display("largest FIFO use seen by the write side: %0d of 8", occupancy_max);
    $display("delivered %0d events", delivered);
    if (errors == 0)
      $display("PASS evt_intake");
    else
      $display("FAIL evt_intake: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $error("timeout");
    $finish;
  end

endmodule
