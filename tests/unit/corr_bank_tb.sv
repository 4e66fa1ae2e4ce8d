// Unit testbench for the marker correlator bank
`timescale 1ns / 1ps

module corr_bank_tb;
  import rtr_model_pkg::*;

  parameter int LANES = rtr_pkg::NUM_LANES;

  localparam int EPOCH_W = rtr_pkg::EPOCH_W;

  // Clock edges from the one that takes a strobe to the one that sets
  // rxm_valid for the marker it closes
  localparam int RXM_LATENCY = 4;

  // Clock and DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic               flush = 1'b0;
  logic               nco_loading = 1'b0;
  logic [47:0]        nco_phase_init = '0;
  logic               acq_enable = 1'b0;
  logic [5:0]         guard_slots = '0;
  logic [15:0]        frame_symbols = '0;
  logic [127:0]       marker_pattern = '0;
  logic [5:0]         match_threshold = '0;
  logic [31:0]        symbol_period = '0;
  logic               sym_valid = 1'b0;
  logic [15:0]        sym_count = '0;
  logic [5:0]         sym_slot = '0;
  logic               strobe_valid = 1'b0;
  logic [15:0]        strobe_count = '0;
  logic [EPOCH_W-1:0] strobe_epoch = '0;
  logic               rxm_valid;
  logic [EPOCH_W-1:0] rxm_epoch;
  logic               acq_locked;
  logic [5:0]         sweep_base;
  logic [15:0]        detections;

  corr_bank #(
    .NUM_LANES(LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .flush          (flush),
    .nco_loading    (nco_loading),
    .nco_phase_init (nco_phase_init),
    .acq_enable     (acq_enable),
    .guard_slots    (guard_slots),
    .frame_symbols  (frame_symbols),
    .marker_pattern (marker_pattern),
    .match_threshold(match_threshold),
    .symbol_period  (symbol_period),
    .sym_valid      (sym_valid),
    .sym_count      (sym_count),
    .sym_slot       (sym_slot),
    .strobe_valid   (strobe_valid),
    .strobe_count   (strobe_count),
    .strobe_epoch   (strobe_epoch),
    .rxm_valid      (rxm_valid),
    .rxm_epoch      (rxm_epoch),
    .acq_locked     (acq_locked),
    .sweep_base     (sweep_base),
    .detections     (detections)
  );

  // Queue on its own, to check that a full queue keeps the newest photons
  logic        queue_push = 1'b0;
  logic [15:0] queue_push_count = '0;
  logic        queue_pop = 1'b0;
  logic        queue_head_valid;
  logic [15:0] queue_head_count;
  logic [5:0]  queue_head_slot;

  corr_photon_queue queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .push      (queue_push),
    .push_count(queue_push_count),
    .push_slot (6'(queue_push_count)),
    .head_valid(queue_head_valid),
    .head_count(queue_head_count),
    .head_slot (queue_head_slot),
    .pop       (queue_pop)
  );

  // Slot period division on its own
  logic        divider_start = 1'b0;
  logic [31:0] divider_period = '0;
  logic [6:0]  divider_slots = 7'd16;
  logic        divider_busy;
  logic [33:0] divider_result;

  corr_slot_period divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (divider_start),
    .symbol_period(divider_period),
    .symbol_slots (divider_slots),
    .busy         (divider_busy),
    .slot_period  (divider_result)
  );

  // Random numbers, xorshift so that every run is the same
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Scenario settings
  int  guard;
  int  slots;
  int  frame;
  int  threshold;
  u64  rate;
  u64  period;
  u64  first_count;
  int  symbols;
  int  true_offset;
  int  second_offset;
  int  marker_first_end;
  int  signal_percent;
  int  marker_percent;
  int  background_percent;
  int  dark_every;
  int  dark_length;
  int  signal_end;
  int  photon_percent;
  int  strobe_percent;
  int  max_ahead;
  int  max_lead;
  int  late_percent;
  int  low_high_split;
  int  gap_after;
  int  gap_length;
  int  interrupt_after;
  int  interrupt_kind;
  int  interrupt_strobes;
  u64  load_back;
  u64  load_period;
  logic [3:0] pattern [32];

  localparam int INTERRUPT_FLUSH = 0;
  localparam int INTERRUPT_LOAD = 1;
  localparam int INTERRUPT_ACQ = 2;
  localparam int INTERRUPT_GUARD = 3;

  // Transmitted stream
  typedef struct {
    u64 n;
    int s;
  } photon_t;

  photon_t photons [$];
  int      load_photon;
  bit      marker_end [int];

  rtr_nco_model  nco;
  rtr_nco_model  stretch_nco [$];
  rtr_corr_model model;

  function automatic bit in_gap(u64 n);
    return gap_after >= 0 && n > first_count + u64'(gap_after) && n <= first_count + u64'(gap_after + gap_length);
  endfunction

  function automatic void remove_photon(photon_t photon);
    logic [127:0] counts;
    counts = model.occupancy[photon.n];
    counts[2*photon.s +: 2] = counts[2*photon.s +: 2] - 2'd1;
    model.occupancy[photon.n] = counts;
  endfunction

  function automatic void add_photon(longint position);
    photon_t photon;
    logic [127:0] counts;
    photon.n = u64'(position / slots);
    photon.s = int'(position % slots);
    if (in_gap(photon.n)) begin
      return;
    end
    if (load_back != 0 && photon.n > first_count + u64'(gap_after)) begin
      photon.n -= load_back;
      if (load_photon < 0) begin
        load_photon = photons.size();
      end
    end
    photons.push_back(photon);
    counts = model.occupancy.exists(photon.n) ? model.occupancy[photon.n] : '0;
    if (counts[2*photon.s +: 2] != 2'd3) begin
      counts[2*photon.s +: 2] = counts[2*photon.s +: 2] + 2'd1;
    end
    model.occupancy[photon.n] = counts;
  endfunction

  // Symbol j of the transmitter starts at slot true_offset of NCO symbol
  // first_count + j, so at that offset lane symbol m is symbol m - first_count.
  task automatic build_stream();
    logic [127:0] packed_pattern;
    photons.delete();
    load_photon = -1;
    marker_end.delete();
    for (int symbol = 0; symbol < 32; symbol++) begin
      packed_pattern[4*symbol +: 4] = pattern[symbol];
    end
    nco = new(((first_count - 1) << 32) | 64'h1234_5678, rate, period, 64'd5000, guard);
    model = new(nco, LANES, guard, frame, threshold, packed_pattern);

    for (int j = 0; j < symbols; j++) begin
      longint start;
      int marker_symbol;
      int value;
      bit in_marker;
      bit dark;
      longint positions [$];

      start = longint'(first_count + u64'(j)) * slots + true_offset;
      marker_symbol = -1;
      for (int end_symbol = marker_first_end; end_symbol < symbols; end_symbol += frame) begin
        if (j == end_symbol) begin
          marker_end[j] = 1'b1;
        end
        if (j <= end_symbol && j > end_symbol - 32) begin
          marker_symbol = j - end_symbol + 31;
        end
      end
      in_marker = marker_symbol >= 0;
      value = in_marker ? int'(pattern[marker_symbol]) : int'(next_random() % 16);
      dark = (dark_every > 0 && (j % dark_every) < dark_length && !in_marker) || j >= signal_end;

      if (!dark && chance(in_marker ? marker_percent : signal_percent)) begin
        if (second_offset >= 0 && in_marker && value >= low_high_split) begin
          positions.push_back(start - true_offset + second_offset + value);
        end else begin
          positions.push_back(start + value);
        end
      end
      if (!dark && chance(background_percent)) begin
        positions.push_back(start + next_random() % slots);
      end
      positions.sort();
      foreach (positions[index]) begin
        add_photon(positions[index]);
      end
    end
  endtask

  // Expected outcome, from the model run over each stretch of activity
  marker_t expected [$];
  int      expected_base [u64];
  bit      expected_locked [u64];

  // A flush drops the markers whose closing strobe came in the four cycles
  // before it.
  function automatic void predict(int stretch, u64 activation, u64 last_strobe);
    bit locked;
    u64 last_acted;
    bit acted [u64];
    int base;

    model.nco = stretch_nco[stretch];
    model.run(activation, last_strobe);
    foreach (model.markers[index]) begin
      if (flush_cycle == 0 || strobe_cycle[model.markers[index].strobe] + RXM_LATENCY < flush_cycle
          || strobe_cycle[model.markers[index].strobe] >= flush_cycle) begin
        expected.push_back(model.markers[index]);
      end
      acted[model.markers[index].strobe + DETECTION_DELAY_STROBES] = 1;
    end

    // Latest base decided and the lock after each strobe
    base = 0;
    locked = 0;
    last_acted = 0;
    for (u64 strobe = activation; strobe <= last_strobe; strobe++) begin
      foreach (model.changes[index]) begin
        if (model.changes[index].decided_at == strobe) begin
          base = model.changes[index].base;
        end
      end
      if (acted.exists(strobe)) begin
        locked = 1;
        last_acted = strobe;
      end else if (locked && strobe - last_acted == u64'(2 * frame)) begin
        locked = 0;
      end
      expected_base[strobe] = base;
      expected_locked[strobe] = locked;
    end
  endfunction

  // Stream driver and checks
  int errors = 0;
  int rxm_total = 0;
  int strobes_checked = 0;
  int strobes_sent;
  int photons_sent;
  int stream_cycles;
  int early_photons;
  int most_ahead;
  int merged_photons;
  int dropped_photons;
  int late_photons;
  int rxm_seen;
  int rxm_checked;
  int first_rxm_strobe;
  int restarts [$];
  u64 strobe_cycle [u64];
  u64 issue_cycle [int];
  int observed_base [u64];
  bit observed_locked [u64];
  u64 cycle;
  u64 activations [$];
  u64 flush_cycle;
  u64 stretch_ends [$];
  longint unsigned rxm_epochs [$];
  u64 rxm_cycles [$];

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  task automatic start_scenario();
    rst_n = 1'b0;
    acq_enable = 1'b0;
    flush = 1'b0;
    nco_loading = 1'b0;
    sym_valid = 1'b0;
    strobe_valid = 1'b0;
    guard_slots = 6'(guard);
    frame_symbols = 16'(frame);
    match_threshold = 6'(threshold);
    symbol_period = 32'(period);
    for (int symbol = 0; symbol < 32; symbol++) begin
      marker_pattern[4*symbol +: 4] = pattern[symbol];
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    acq_enable = 1'b1;
    // Let the slot period division finish before the first strobe
    repeat (70) @(posedge clk);
    strobes_sent = 0;
    photons_sent = 0;
    stream_cycles = 0;
    early_photons = 0;
    most_ahead = 0;
    merged_photons = 0;
    dropped_photons = 0;
    late_photons = 0;
    rxm_seen = 0;
    rxm_checked = 0;
    first_rxm_strobe = -1;
    restarts.delete();
    strobe_cycle.delete();
    issue_cycle.delete();
    observed_base.delete();
    observed_locked.delete();
    activations.delete();
    flush_cycle = 0;
    stretch_ends.delete();
    rxm_epochs.delete();
    rxm_cycles.delete();
    expected.delete();
    expected_base.delete();
    expected_locked.delete();
    cycle = 0;
  endtask

  // One cycle: drive inputs, take the edge, look at the outputs
  task automatic step(bit photon_go, photon_t photon, bit strobe_go, u64 count);
    logic [5:0] base_before;
    @(negedge clk);
    sym_valid = photon_go;
    sym_count = 16'(photon.n);
    sym_slot = 6'(photon.s);
    strobe_valid = strobe_go;
    strobe_count = 16'(count);
    strobe_epoch = strobe_go ? EPOCH_W'(nco.boundary_epoch(count)) : '0;
    base_before = sweep_base;
    @(posedge clk);
    #1;
    cycle++;
    if (strobe_go) begin
      strobe_cycle[count] = cycle;
      observed_base[count] = int'(sweep_base);
      observed_locked[count] = acq_locked;
      if (sweep_base == 0 && base_before != 0) begin
        restarts.push_back(strobes_sent + 1);
      end
    end
    if (rxm_valid) begin
      rxm_seen++;
      rxm_epochs.push_back(rxm_epoch);
      rxm_cycles.push_back(cycle);
      if (first_rxm_strobe < 0) begin
        first_rxm_strobe = strobes_sent;
      end
    end
  endtask

  task automatic idle_cycles(int count);
    photon_t none;
    none = '{n: 0, s: 0};
    repeat (count) begin
      step(0, none, 0, 0);
    end
  endtask

  // Slot period in use
  // A marker takes the slot period four cycles after the strobe that closed
  // it. If that strobe came after the last load or guard change, the
  // division must be over, or the epoch gets the old slot period. A marker
  // closed before them may pass during the division, which still holds the
  // old value for it.
  localparam int SLOT_PERIOD_USE = 4;

  longint clock_cycles = 0;
  longint division_cause = 0;
  int     guard_before = 0;
  int     markers_after_division = 0;
  int     markers_during_division = 0;

  always @(negedge clk) begin
    int guard_now;
    #1;
    clock_cycles++;
    guard_now = guard_slots > 6'd48 ? 48 : int'(guard_slots);
    if (rst_n && dut.marker_valid) begin
      if (clock_cycles - SLOT_PERIOD_USE > division_cause) begin
        check(!dut.divide_start && !dut.divide_busy, "marker epoch formed while its slot period is divided");
        markers_after_division++;
      end else if (dut.divide_start || dut.divide_busy) begin
        markers_during_division++;
      end
    end
    if (!rst_n || nco_loading || guard_now != guard_before) begin
      division_cause = clock_cycles;
    end
    guard_before = guard_now;
  end

  // One cycle with the interruption held, no photon or strobe. A load sets
  // the count before the next strobe, and a flush is followed by such a load.
  // After a load the demapper issues nothing for twelve cycles. After a guard
  // change and back the bank stays idle for the slot period division, and
  // the first strobe that it takes comes 18 cycles after the change.
  task automatic interrupt(u64 next_strobe);
    photon_t none;
    none = '{n: 0, s: 0};
    nco_phase_init = 48'((next_strobe - 1) << 32);
    case (interrupt_kind)
      INTERRUPT_FLUSH: begin
        flush = 1'b1;
        flush_cycle = cycle + 1;
      end
      INTERRUPT_LOAD: nco_loading = 1'b1;
      INTERRUPT_ACQ: acq_enable = 1'b0;
      default: guard_slots = guard_slots ^ 6'd1;
    endcase
    step(0, none, 0, 0);
    flush = 1'b0;
    nco_loading = 1'b0;
    guard_slots = 6'(guard);

    // The loop takes the new symbol period with the load
    if (interrupt_kind == INTERRUPT_LOAD && load_period != 0) begin
      symbol_period = 32'(load_period);
    end
    if (interrupt_kind == INTERRUPT_FLUSH) begin
      idle_cycles(20);
      nco_loading = 1'b1;
      step(0, none, 0, 0);
      nco_loading = 1'b0;
    end
    if (interrupt_kind == INTERRUPT_FLUSH || interrupt_kind == INTERRUPT_LOAD) begin
      idle_cycles(12);
    end else if (interrupt_kind == INTERRUPT_GUARD) begin
      step(0, none, 0, 0);
    end
  endtask

  // Photons go out in order, at most max_ahead (up to 5) counts past the last
  // strobe. Strobe k waits for every photon of counts below k + lead, and a
  // photon in the same cycle as the strobe counts as arriving before it. As
  // from the demapper, strobe n - 2 follows a photon of count n within three
  // cycles, so strobes are forced when a waiting photon runs out of time.
  task automatic run_stream(int extra_cycles);
    int next_photon;
    u64 next_strobe;
    u64 last_strobe;
    int lead;
    int idle;
    int interrupted;
    u64 guard_cycle;
    int first_after_load;
    u64 end_strobe;
    int available;
    bit forced;

    next_photon = 0;
    next_strobe = first_count;
    last_strobe = first_count - 1;
    lead = 0;
    idle = 0;
    interrupted = 0;
    activations.push_back(first_count);
    stretch_nco.delete();
    stretch_nco.push_back(nco);
    first_after_load = 0;
    end_strobe = first_count + u64'(symbols) + 3;
    while (next_strobe < end_strobe && idle < 1000) begin
      bit photon_go;
      bit strobe_go;
      photon_t photon;
      u64 remaining;

      // Flush, load, acquisition off or a guard change. A flush, load or
      // guard change empties the queue, so the photons still waiting there
      // never reach the lanes.
      if (interrupt_after >= 0 && interrupted == 0 && strobes_sent >= interrupt_after) begin
        stretch_ends.push_back(last_strobe);
        if (interrupt_kind != INTERRUPT_ACQ) begin
          for (int index = next_photon - 1; index >= 0 && photons[index].n > last_strobe + 2; index--) begin
            remove_photon(photons[index]);
            dropped_photons++;
          end
        end
        // A load may also move the count back and change the symbol period
        if (interrupt_kind == INTERRUPT_LOAD && load_back != 0) begin
          next_strobe -= load_back;
          last_strobe -= load_back;
          end_strobe -= load_back;
          first_after_load = next_photon;
        end
        if (interrupt_kind == INTERRUPT_FLUSH || interrupt_kind == INTERRUPT_LOAD) begin
          activations.push_back(next_strobe);
          if (load_period != 0) begin
            nco = new(((next_strobe - 1) << 32) | 64'h0ABC_DEF0, rate, load_period, 64'd900_000, guard);
          end
          stretch_nco.push_back(nco);
        end else begin
          stretch_nco.push_back(nco);
        end
        guard_cycle = cycle + 1;
        interrupt(next_strobe);
        interrupted = interrupt_kind == INTERRUPT_ACQ || interrupt_kind == INTERRUPT_GUARD ? 1 : 2;
      end
      if (interrupted == 1 && interrupt_kind == INTERRUPT_ACQ && strobes_sent >= interrupt_after + interrupt_strobes) begin
        acq_enable = 1'b1;
        interrupted = 2;
        activations.push_back(next_strobe);
        stretch_nco.push_back(nco);
      end

      // Photons of a moved-back load wait for it
      available = (load_photon >= 0 && interrupted == 0) ? load_photon : photons.size();

      photon = '{n: 0, s: 0};
      photon_go = 0;
      if (next_photon < available && strobes_sent > 0
          && photons[next_photon].n <= last_strobe + u64'(max_ahead) && chance(photon_percent)) begin
        photon_go = 1;
        photon = photons[next_photon];
        issue_cycle[next_photon] = cycle + 1;
        next_photon++;
        if (photon.n > last_strobe) begin
          early_photons++;
          if (int'(photon.n - last_strobe) > most_ahead) begin
            most_ahead = int'(photon.n - last_strobe);
          end
        end
      end

      // A waiting photon that needs every remaining cycle for its strobes
      forced = 0;
      for (int index = next_photon - 1; index >= first_after_load && photons[index].n > last_strobe + 2; index--) begin
        if (photons[index].n - 2 - last_strobe >= issue_cycle[index] + 4 - (cycle + 1)) begin
          forced = 1;
        end
      end
      // A photon behind the last strobe, which the bank must drop
      if (!photon_go && strobes_sent > 2 && chance(late_percent)) begin
        photon_go = 1;
        photon = '{n: last_strobe - 1 - u64'(next_random() % 2), s: int'(next_random() % slots)};
        late_photons++;
      end

      remaining = next_photon < available ? photons[next_photon].n : 64'hFFFF_FFFF;
      if (forced) begin
        strobe_go = remaining > next_strobe - 1;
      end else begin
        strobe_go = remaining > next_strobe - 1 + u64'(lead) && chance(strobe_percent);
      end
      if (strobe_go && photon_go && photon.n == next_strobe - 1 && photon.s < true_offset) begin
        merged_photons++;
      end

      if (strobe_go && interrupted == 1 && interrupt_kind == INTERRUPT_GUARD && cycle + 1 >= guard_cycle + 18) begin
        interrupted = 2;
        activations.push_back(next_strobe);
        stretch_nco.push_back(nco);
      end

      step(photon_go, photon, strobe_go, next_strobe);
      stream_cycles++;
      photons_sent += int'(photon_go);
      if (strobe_go) begin
        strobes_sent++;
        last_strobe = next_strobe;
        next_strobe++;
        while (in_gap(next_strobe)) begin
          next_strobe++;
        end
        lead = int'(next_random() % (max_lead + 1));
      end
      idle = photon_go || strobe_go ? 0 : idle + 1;
    end
    check(idle < 1000, "stream stalled");
    stretch_ends.push_back(last_strobe);
    idle_cycles(extra_cycles);
  endtask

  // Model and DUT must give the same received markers, each RXM_LATENCY
  // cycles after the strobe that closed its last symbol.
  task automatic compare();
    check(rxm_seen == expected.size(), $sformatf("%0d received markers, model %0d", rxm_seen, expected.size()));
    foreach (expected[index]) begin
      if (index < rxm_epochs.size()) begin
        check(rxm_epochs[index] == EPOCH_W'(expected[index].epoch),
              $sformatf("marker %0d epoch %0h, model %0h", index, rxm_epochs[index], expected[index].epoch));
        check(rxm_cycles[index] == strobe_cycle[expected[index].strobe] + RXM_LATENCY,
              $sformatf("marker %0d after %0d cycles", index, rxm_cycles[index] - strobe_cycle[expected[index].strobe]));
        rxm_checked++;
      end
    end
    check(detections == 16'(expected.size()), "detections differs from the model");

    // Base and lock after every strobe of a stretch of activity
    foreach (expected_base[strobe]) begin
      check(observed_base.exists(strobe) && observed_base[strobe] == expected_base[strobe],
            $sformatf("sweep_base %0d after strobe %0d, model %0d", observed_base[strobe], strobe, expected_base[strobe]));
      check(observed_locked.exists(strobe) && observed_locked[strobe] == expected_locked[strobe],
            $sformatf("acq_locked %0d after strobe %0d, model %0d", observed_locked[strobe], strobe, expected_locked[strobe]));
      strobes_checked++;
    end
  endtask

  // Every received marker must be a transmitted one at the given offset
  function automatic int true_markers(int offset);
    int count;
    count = 0;
    foreach (rxm_epochs[index]) begin
      foreach (marker_end[j]) begin
        if (rxm_epochs[index] == EPOCH_W'(nco.boundary_epoch(first_count + u64'(j) + 1) + nco.offset_steps(offset))) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int offset_matches(u64 lane_symbol, int offset);
    int count;
    count = 0;
    for (int k = 0; k < 32; k++) begin
      if (model.lane_value(lane_symbol - 31 + u64'(k), offset) == int'(pattern[k])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit received(int end_symbol, int offset);
    foreach (rxm_epochs[index]) begin
      if (rxm_epochs[index] == EPOCH_W'(nco.boundary_epoch(first_count + u64'(end_symbol) + 1) + nco.offset_steps(offset))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Run the stream, predict every stretch of activity and compare
  task automatic run_and_compare(string name);
    run_stream(20);
    foreach (activations[index]) begin
      predict(index, activations[index], stretch_ends[index]);
    end
    model.nco = stretch_nco[0];
    compare();
    rxm_total += rxm_checked;
    $display("%-30s lanes %0d S %0d: strobes %0d photons %0d cycles %0d early %0d (up to %0d ahead) merged %0d dropped %0d late %0d markers %0d rxm %0d model %0d first at strobe %0d",
             name, LANES, slots, strobes_sent, photons_sent, stream_cycles, early_photons, most_ahead,
             merged_photons, dropped_photons, late_photons, marker_end.size(), rxm_seen, expected.size(), first_rxm_strobe);
  endtask

  function automatic void random_pattern();
    for (int symbol = 0; symbol < 32; symbol++) begin
      pattern[symbol] = 4'(next_random());
    end
  endfunction

  function automatic void set_guard(int value);
    guard = value;
    slots = 16 + value;
  endfunction

  function automatic void defaults();
    set_guard(4);
    frame = 100;
    threshold = 32;
    rate = 64'h0_2345_6789;
    period = (u64'(1) << 44) / rate;
    first_count = 65_536 - 700;
    symbols = 1200;
    true_offset = 0;
    second_offset = -1;
    marker_first_end = 160;
    signal_percent = 100;
    marker_percent = 100;
    background_percent = 0;
    dark_every = 0;
    dark_length = 0;
    signal_end = 1 << 30;
    photon_percent = 80;
    strobe_percent = 60;
    max_ahead = 2;
    max_lead = 0;
    late_percent = 0;
    low_high_split = 16;
    gap_after = -1;
    gap_length = 0;
    interrupt_after = -1;
    interrupt_kind = INTERRUPT_FLUSH;
    interrupt_strobes = 0;
    load_back = 0;
    load_period = 0;
    random_pattern();
  endfunction

  // A sweep of D dwells and the 32-symbol wait restarts at base 0 every
  // D * F + 32 strobes, D = ceil(S / lanes).
  task automatic check_sweep_length(string name);
    int dwells;
    dwells = (slots + LANES - 1) / LANES;
    check(dwells == sweep_periods(LANES, guard), "sweep length differs from sweep_periods");
    if (dwells > 1) begin
      check(restarts.size() >= 2, $sformatf("%s: %0d sweep restarts", name, restarts.size()));
      foreach (restarts[index]) begin
        check(restarts[index] == 1 + (index + 1) * (dwells * frame + 32),
              $sformatf("%s: restart at strobe %0d", name, restarts[index]));
      end
    end
    $display("%-30s lanes %0d S %0d: %0d dwells, restarts at strobes %p, %0d marker periods and 32 symbols",
             name, LANES, slots, dwells, restarts, dwells);
  endtask

  task automatic check_queue();
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int count = 1; count <= 21; count++) begin
      queue_push = 1'b1;
      queue_push_count = 16'(count);
      @(negedge clk);
    end
    queue_push = 1'b0;
    for (int count = 14; count <= 21; count++) begin
      check(queue_head_valid && queue_head_count == 16'(count) && queue_head_slot == 6'(count),
            $sformatf("queue head %0d, expected %0d", queue_head_count, count));
      queue_pop = 1'b1;
      @(negedge clk);
    end
    queue_pop = 1'b0;
    check(!queue_head_valid, "queue not empty after eight pops");
    $display("photon queue: 21 pushes, the newest 8 came out in order");
  endtask

  // Every symbol length with periods at the edges and at random, each
  // result ready 16 cycles after the start and the old one held till then
  task automatic check_divider();
    int divisions;
    logic [33:0] previous;
    divisions = 0;
    previous = divider_result;
    for (int slot_count = 16; slot_count <= 64; slot_count++) begin
      for (int trial = 0; trial < 12; trial++) begin
        logic [31:0] value;
        case (trial)
          0: value = '1;
          1: value = 32'(3 * slot_count);
          2: value = 32'(3 * slot_count - 1);
          3: value = 32'(2 * slot_count + 1);
          4: value = 32'(slot_count - 1);
          5: value = 32'(4 * slot_count * slot_count - 1);
          default: value = next_random();
        endcase
        @(negedge clk);
        divider_start = 1'b1;
        divider_period = value;
        divider_slots = 7'(slot_count);
        @(negedge clk);
        divider_start = 1'b0;
        divider_period = next_random();
        repeat (17) begin
          check(divider_result == previous, "slot period changed before the division was done");
          @(negedge clk);
        end
        check(!divider_busy && divider_result == 34'((u64'(value) << 6) / u64'(slot_count)),
              $sformatf("slot period %0d for %0d / %0d", divider_result, value, slot_count));
        previous = divider_result;
        divisions++;
      end
    end
    $display("slot period: %0d divisions exact, each ready 19 cycles after its start", divisions);
  endtask

  // Strobes first to first + 4 on consecutive cycles, and one photon that
  // lane offset o reads as the last marker symbol in lane symbol first + 2,
  // the first one filed after activation at strobe first. With threshold 1
  // only that lane detects, at strobe first + 4.
  task automatic marker_burst(u64 first, int offset);
    photon_t none;
    photon_t photon;
    none = '{n: 0, s: 0};
    photon = '{n: first + 2, s: offset + int'(pattern[31])};
    for (int index = 0; index < 5; index++) begin
      step(index == 2, index == 2 ? photon : none, 1, first + u64'(index));
    end
  endtask

  // First marker after a load, at the earliest cycle
  // Edges count from the one that takes the load (edge 0). The load clears
  // the demapper's phase history, nine ticks deep, so its first boundary
  // search comes after edge 9 and, three stages on, the first strobe (na) is
  // taken at edge 13. NCO_RATE is at most 2^32, so at most one strobe comes
  // a cycle. The bank activates at na and first files lane symbol na + 2,
  // which closes at strobe na + 4 (edge 17). Its marker takes the slot
  // period at edge 21, where rxm_valid rises, and the division runs from
  // edge 1 to edge 18.
  task automatic check_load_first_marker();
    rtr_nco_model first_setting;
    rtr_nco_model guard_setting;
    rtr_nco_model load_setting;
    rtr_nco_model old_period;
    rtr_nco_model old_guard;
    photon_t      none;
    u64           first;
    u64           load_cycle;
    u64           epochs [3];
    u64           cycles [3];
    int           offsets [3];
    int           after_before;
    int           during_before;

    none = '{n: 0, s: 0};
    offsets = '{3, 5, 7};
    defaults();
    threshold = 1;
    pattern[30] = 4'd2;
    pattern[31] = 4'd9;
    start_scenario();
    after_before = markers_after_division;
    during_before = markers_during_division;

    // Marker with the reset's slot period, G 4
    first = 2000;
    nco = new(((first - 1) << 32) | 64'h1234_5678, rate, period, 64'd5000, guard);
    first_setting = nco;
    marker_burst(first, offsets[0]);
    epochs[0] = nco.boundary_epoch(first + 3) + nco.offset_steps(offsets[0]);
    cycles[0] = strobe_cycle[first + 4] + RXM_LATENCY;
    idle_cycles(10);

    // New guard count, divided with the old period while the bank idles
    set_guard(11);
    guard_slots = 6'(guard);
    idle_cycles(25);

    // Marker closed in the cycle before the load, which keeps the old slot
    // period although it is formed during the load's division
    first = 3000;
    nco = new(((first - 1) << 32) | 64'h0F0F_0F0F, rate, period, 64'd9000, guard);
    guard_setting = nco;
    marker_burst(first, offsets[1]);
    epochs[1] = nco.boundary_epoch(first + 3) + nco.offset_steps(offsets[1]);
    cycles[1] = strobe_cycle[first + 4] + RXM_LATENCY;

    // Load at one symbol a tick with the new period, as the loop gives it
    first = 4000;
    nco_phase_init = 48'(((first - 1) << 32) | 64'hFFFF_F000);
    nco_loading = 1'b1;
    step(0, none, 0, 0);
    load_cycle = cycle;
    nco_loading = 1'b0;
    symbol_period = 32'd4096;
    nco = new(u64'(nco_phase_init), u64'(1) << 32, 64'd4096, 64'd20000, guard);
    load_setting = nco;
    idle_cycles(12);
    marker_burst(first, offsets[2]);
    epochs[2] = nco.boundary_epoch(first + 3) + nco.offset_steps(offsets[2]);
    cycles[2] = strobe_cycle[first + 4] + RXM_LATENCY;
    idle_cycles(20);

    // The stimulus sits at the earliest cycles
    check(strobe_cycle[first] == load_cycle + 13 && cycles[2] == load_cycle + 21,
          $sformatf("load: first strobe at edge %0d, marker at %0d", strobe_cycle[first] - load_cycle, cycles[2] - load_cycle));

    // Either old setting would move the epoch
    old_period = new(u64'(nco_phase_init), u64'(1) << 32, period, 64'd20000, guard);
    old_guard = new(u64'(nco_phase_init), u64'(1) << 32, 64'd4096, 64'd20000, 4);
    check(load_setting.offset_steps(offsets[2]) != old_period.offset_steps(offsets[2])
          && load_setting.offset_steps(offsets[2]) != old_guard.offset_steps(offsets[2])
          && guard_setting.offset_steps(offsets[1]) != first_setting.offset_steps(offsets[1]),
          "load: the slot periods do not tell the settings apart");

    check(rxm_seen == 3, $sformatf("load: %0d received markers, expected 3", rxm_seen));
    for (int index = 0; index < 3 && index < rxm_seen; index++) begin
      check(rxm_epochs[index] == EPOCH_W'(epochs[index]),
            $sformatf("load: marker %0d epoch %0h, expected %0h", index, rxm_epochs[index], epochs[index]));
      check(rxm_cycles[index] == cycles[index],
            $sformatf("load: marker %0d at cycle %0d, expected %0d", index, rxm_cycles[index], cycles[index]));
    end
    check(detections == 16'd3, "load: detections differs from 3");
    check(markers_after_division - after_before == 2 && markers_during_division - during_before == 1,
          $sformatf("load: %0d markers after a division, %0d during one, expected 2 and 1",
                    markers_after_division - after_before, markers_during_division - during_before));
    $display("load first marker: G 4 to %0d, period %0d to 4096, first strobe at edge 13, marker at edge %0d with slot period %0d (was %0d)",
             guard, period, cycles[2] - load_cycle, load_setting.fine_slot_period(), guard_setting.fine_slot_period());
  endtask

  initial begin
    check_queue();
    check_divider();

    // Clean marker at offset 0
    defaults();
    build_stream();
    start_scenario();
    run_and_compare("clean offset 0");
    check(rxm_seen > 0 && true_markers(0) == rxm_seen, "offset 0: detections not all true");

    // Nonzero offsets, 17 lies in the second dwell below 18 lanes
    for (int offset = 7; offset <= 17; offset += 10) begin
      defaults();
      true_offset = offset;
      build_stream();
      start_scenario();
      run_and_compare($sformatf("clean offset %0d", offset));
      check(rxm_seen > 0 && true_markers(offset) == rxm_seen, "nonzero offset: detections not all true");
      check(offset != 17 || merged_photons > 0, "offset 17: no photon in the cycle of the strobe closing its symbol");
    end

    // One symbol per cycle, photons up to five counts past the last strobe.
    // At offset 4 every symbol has its photon in its own NCO symbol.
    defaults();
    true_offset = 4;
    frame = 80;
    marker_first_end = 100;
    symbols = 3000;
    photon_percent = 100;
    strobe_percent = 100;
    max_ahead = 5;
    max_lead = 5;
    build_stream();
    start_scenario();
    run_and_compare("one symbol per cycle");
    check(rxm_seen > 0 && true_markers(4) == rxm_seen, "full rate: detections not all true");
    check(strobes_sent * 100 >= stream_cycles * 90, "full rate: fewer than 0.9 strobes per cycle");
    check(most_ahead >= 5, "full rate: photons never five counts ahead");

    // Low photon rate with long dark stretches and background
    defaults();
    true_offset = 13;
    threshold = 18;
    signal_percent = 35;
    marker_percent = 75;
    background_percent = 25;
    dark_every = 100;
    dark_length = 60;
    marker_first_end = 95;
    symbols = 3000;
    max_ahead = 4;
    max_lead = 3;
    build_stream();
    start_scenario();
    run_and_compare("sparse photons");
    check(rxm_seen > 0 && true_markers(13) == rxm_seen, "sparse: detections not all true");

    // Threshold 0 acts as 1, with photons behind the last strobe
    defaults();
    threshold = 0;
    signal_percent = 10;
    marker_percent = 10;
    late_percent = 20;
    symbols = 400;
    build_stream();
    start_scenario();
    run_and_compare("threshold 0");
    check(rxm_seen > 0 && late_photons > 0, "threshold 0: no detection or no late photon");

    // Sweep length without any signal, at G = 4 and G = 48
    for (int wide = 0; wide < 2; wide++) begin
      defaults();
      set_guard(wide ? 48 : 4);
      signal_percent = 0;
      marker_percent = 0;
      symbols = wide ? 2200 : 1000;
      build_stream();
      start_scenario();
      run_and_compare($sformatf("sweep length G %0d", guard));
      check(rxm_seen == 0, "no signal: detection");
      check_sweep_length($sformatf("sweep length G %0d", guard));
    end

    // Offsets change in the middle of a marker. Dwell 1 starts with void lane
    // symbol F + 1 of the transmitter, so a marker ending from F + 1 to F + 32
    // is cut and must be found in the next sweep, and one ending at F + 33
    // is whole. At threshold 31 the marker ending at F + 32 also detects.
    for (int variant = 0; variant < 5; variant++) begin
      int end_symbol;
      defaults();
      set_guard(48);
      true_offset = LANES + 2;
      end_symbol = variant == 0 ? 101 : variant == 1 ? 132 : variant == 2 ? 133 : 132;
      threshold = variant == 3 ? 31 : 32;
      if (variant == 4) begin
        end_symbol = 131;
        threshold = 31;
      end
      marker_first_end = end_symbol;
      symbols = 1400;
      build_stream();
      start_scenario();
      run_and_compare($sformatf("cut marker end %0d threshold %0d", end_symbol, threshold));
      check(rxm_seen > 0 && true_markers(true_offset) == rxm_seen, "cut marker: detections not all true");
      if (end_symbol == 133 || (end_symbol == 132 && threshold == 31)) begin
        check(received(end_symbol, true_offset), "whole marker: not found in the first sweep");
      end else begin
        check(!received(end_symbol, true_offset), "cut marker: found in the first sweep");
        check(restarts.size() > 0 && first_rxm_strobe > restarts[0]
              && (restarts.size() < 2 || first_rxm_strobe < restarts[1]),
              "cut marker: not found in the second sweep");
      end
    end

    // Two lanes detect on the same close, the lower lane wins
    defaults();
    set_guard(16);
    true_offset = 0;
    second_offset = LANES > 8 ? 8 : LANES - 1;
    low_high_split = second_offset;
    threshold = 16;
    for (int symbol = 0; symbol < 32; symbol++) begin
      pattern[symbol] = symbol % 2 == 0 ? 4'(next_random() % low_high_split)
                                        : 4'(16 - low_high_split + next_random() % low_high_split);
    end
    build_stream();
    start_scenario();
    run_and_compare("same-cycle detections");
    check(rxm_seen > 0 && true_markers(0) == rxm_seen, "same cycle: the lower lane did not win");
    begin
      int shared;
      shared = 0;
      foreach (expected[index]) begin
        if (offset_matches(expected[index].lane_symbol, second_offset) >= threshold) begin
          shared++;
        end
      end
      check(shared == rxm_seen, "same cycle: the second lane did not reach the threshold");
      $display("same-cycle detections: %0d closes where lanes 0 and %0d both reach the threshold", shared, second_offset);
    end

    // Lock, then lose the signal: two frames later the sweep restarts at base 0
    defaults();
    true_offset = 9;
    symbols = 1500;
    signal_end = 700;
    build_stream();
    start_scenario();
    run_and_compare("signal lost");
    check(rxm_seen > 0 && true_markers(9) == rxm_seen, "signal lost: detections not all true");
    check(!acq_locked, "signal lost: still locked");

    // Flush, NCO load, acquisition off and a guard change in mid-lock, with
    // photons waiting in the queue. After a flush or load the counts jump by
    // one, as after a new load, so that waiting photons would land in lane
    // symbols that are not void. The marker ending at 460 keeps eight lane
    // symbols after the void ones, and the low threshold lets it count.
    for (int kind = INTERRUPT_FLUSH; kind <= INTERRUPT_GUARD; kind++) begin
      defaults();
      threshold = 7;
      true_offset = 9;
      symbols = 1500;
      max_ahead = 5;
      max_lead = 4;
      strobe_percent = 40;
      interrupt_after = 450;
      interrupt_kind = kind;
      interrupt_strobes = 37;
      if (kind == INTERRUPT_FLUSH || kind == INTERRUPT_LOAD) begin
        gap_after = interrupt_after - 1;
        gap_length = 1;
      end
      build_stream();
      start_scenario();
      run_and_compare($sformatf("interruption %0d", kind));
      check(true_markers(9) > 0, "interruption: no detection");
      check(activations.size() == 2, "interruption: not taken");
      check(kind == INTERRUPT_ACQ || dropped_photons > 0, "interruption: no photon waiting");
    end

    // An NCO load at one symbol a tick with threshold 1 and the count going
    // on, so that photons waiting in the queue would count and the first lane
    // symbols after the load already detect
    defaults();
    threshold = 1;
    true_offset = 9;
    symbols = 700;
    photon_percent = 100;
    strobe_percent = 100;
    max_ahead = 5;
    max_lead = 5;
    interrupt_after = 300;
    interrupt_kind = INTERRUPT_LOAD;
    build_stream();
    start_scenario();
    run_and_compare("load at full rate, threshold 1");
    check(dropped_photons > 0, "load: no photon waiting");
    begin
      u64 first_after;
      first_after = 64'hFFFF_FFFF;
      foreach (expected[index]) begin
        if (expected[index].strobe >= activations[1] && expected[index].strobe < first_after) begin
          first_after = expected[index].strobe;
        end
      end
      check(first_after <= activations[1] + 8, "load: no detection within the first lane symbols after the load");
      $display("load: first detection at strobe %0d after the activating strobe", first_after - activations[1]);
    end

    // A load that moves the count back by 1,000 and changes the symbol period
    defaults();
    threshold = 1;
    true_offset = 9;
    symbols = 700;
    photon_percent = 100;
    strobe_percent = 100;
    max_ahead = 5;
    max_lead = 5;
    interrupt_after = 300;
    interrupt_kind = INTERRUPT_LOAD;
    gap_after = interrupt_after - 1;
    load_back = 1000;
    load_period = period + 777;
    build_stream();
    start_scenario();
    run_and_compare("load back, new period");

    // The same with a flush, which drops the markers still in the pipeline
    defaults();
    threshold = 1;
    true_offset = 9;
    symbols = 700;
    photon_percent = 100;
    strobe_percent = 100;
    max_ahead = 5;
    max_lead = 5;
    interrupt_after = 300;
    interrupt_kind = INTERRUPT_FLUSH;
    gap_after = interrupt_after - 1;
    gap_length = 1;
    build_stream();
    start_scenario();
    run_and_compare("flush at full rate, threshold 1");
    check(dropped_photons > 0, "flush: no photon waiting");
    check(model.markers.size() > 0, "flush: no detection");

    // Acquisition off for two strobes in the middle of a marker. The void
    // closes clear the histories, so the marker must not be found.
    defaults();
    threshold = 20;
    symbols = 700;
    marker_first_end = 160;
    interrupt_after = 250;
    interrupt_kind = INTERRUPT_ACQ;
    interrupt_strobes = 2;
    build_stream();
    start_scenario();
    run_and_compare("acquisition off in a marker");
    check(rxm_seen > 0 && !received(260, 0), "acquisition off: the cut marker was found");

    // Guard slots above 48 act as 48
    defaults();
    guard = 63;
    slots = 64;
    true_offset = 40;
    symbols = 1400;
    build_stream();
    start_scenario();
    run_and_compare("guard 63");
    check(rxm_seen > 0 && true_markers(40) == rxm_seen, "guard 63: detections not all true");

    // Slot period of a load's first marker
    check_load_first_marker();

    $display("%0d markers and %0d strobes compared, %0d errors", rxm_total, strobes_checked, errors);
    $display("%0d markers took the slot period after its division, %0d during the division for a later load or guard change",
             markers_after_division, markers_during_division);
    if (errors == 0) begin
      $display("PASS corr_bank lanes %0d", LANES);
    end else begin
      $display("FAIL corr_bank lanes %0d", LANES);
    end
    $finish;
  end

endmodule
