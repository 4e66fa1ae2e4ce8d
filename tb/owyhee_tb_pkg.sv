// Traffic plans and expected results for the chip testbench
package owyhee_tb_pkg;
  import rtr_model_pkg::*;

  // Pipeline allowances in core cycles. The interface bounds none of these,
  // so every plan keeps its decisions at least this far from a boundary.
  localparam u64 INTAKE_LATENCY_MAX = 16;
  localparam u64 DETECT_LATENCY_MAX = 48;
  localparam u64 SEARCH_START_MAX = 8;
  localparam u64 QUEUE_DRAIN_MAX = 40;
  localparam u64 READOUT_MAX = 1100;
  localparam u64 PACKET_SLACK = 64;
  localparam int WRITE_BUFFER_DEPTH = 4;

  // SPI frame lengths in ticks at 10 MHz, with the gap after each frame
  localparam u64 SPI_WRITE_TICKS = 260;
  localparam u64 SPI_READ_TICKS = 340;

  // Deterministic stimulus, so that every start state sees the same traffic
  class random_source;
    u64 state;

    function new(u64 seed);
      state = (seed == 0) ? 64'h9E37_79B9_7F4A_7C15 : seed;
    endfunction

    function u64 next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % u64'(limit));
    endfunction
  endclass

  // Settings
  typedef struct {
    bit         intake_enable;
    bit         acq_enable;
    bit         range_enable;
    bit         loop_enable;
    bit         result_enable;
    bit         evt_soft_reset;
    int         guard_slots;
    int         frame_symbols;
    int         match_threshold;
    int         kp_shift;
    int         ki_shift;
    int         bin_shift;
    int         search_lag;
    int         hist_markers;
    logic [127:0] marker_pattern;
    u64         nco_phase;
    u64         nco_rate;
    u64         symbol_period;
    u64         nco_load_tick;
    u64         window_start;
    u64         far_start;
    u64         far_period;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.intake_enable = 0;
    s.acq_enable = 0;
    s.range_enable = 0;
    s.loop_enable = 0;
    s.result_enable = 0;
    s.evt_soft_reset = 0;
    s.guard_slots = 4;
    s.frame_symbols = 256;
    s.match_threshold = 28;
    s.kp_shift = 8;
    s.ki_shift = 16;
    s.bin_shift = 12;
    s.search_lag = 0;
    s.hist_markers = 64;
    s.marker_pattern = '0;
    s.nco_phase = 0;
    s.nco_rate = 0;
    s.symbol_period = 0;
    s.nco_load_tick = 0;
    s.window_start = 0;
    s.far_start = 0;
    s.far_period = 0;
    return s;
  endfunction

  function automatic logic [15:0] ctrl_word(settings_t s);
    logic [15:0] word;
    word = '0;
    word[CTRL_INTAKE_ENABLE] = s.intake_enable;
    word[CTRL_ACQ_ENABLE] = s.acq_enable;
    word[CTRL_RANGE_ENABLE] = s.range_enable;
    word[CTRL_LOOP_ENABLE] = s.loop_enable;
    word[CTRL_RESULT_ENABLE] = s.result_enable;
    word[CTRL_EVT_SOFT_RESET] = s.evt_soft_reset;
    return word;
  endfunction

  function automatic void put_wide(ref logic [15:0] image[int], input int address, input u64 value, input int words,
                                   input int top_bits);
    for (int i = 0; i < words; i++) begin
      logic [15:0] word;
      word = 16'(value >> (16 * i));
      if (i == words - 1 && top_bits < 16)
        word = word & 16'((1 << top_bits) - 1);
      image[address + i] = word;
    end
  endfunction

  // Register image of the settings, in the order they are best written:
  // NCO words ahead of the load tick, CTRL last
  function automatic void settings_image(settings_t s, ref logic [15:0] image[int]);
    image.delete();
    image[ADDR_GUARD_SLOTS] = 16'(s.guard_slots & 'h3F);
    image[ADDR_FRAME_SYMBOLS] = 16'(s.frame_symbols);
    image[ADDR_MATCH_THRESHOLD] = 16'(s.match_threshold & 'h3F);
    image[ADDR_LOOP_SHIFTS] = {3'd0, 5'(s.ki_shift), 3'd0, 5'(s.kp_shift)};
    image[ADDR_BIN_SHIFT] = 16'(s.bin_shift & 'h1F);
    image[ADDR_SEARCH_LAG] = 16'(s.search_lag & 'hFFF);
    image[ADDR_HIST_MARKERS] = 16'(s.hist_markers);
    for (int j = 0; j < 8; j++)
      image[ADDR_MARKER_PATTERN + j] = s.marker_pattern[16*j +: 16];
    put_wide(image, ADDR_NCO_PHASE, s.nco_phase, 3, 16);
    put_wide(image, ADDR_NCO_RATE, s.nco_rate, 3, 16);
    put_wide(image, ADDR_SYMBOL_PERIOD, s.symbol_period, 2, 16);
    put_wide(image, ADDR_NCO_LOAD_TICK, s.nco_load_tick, 3, 16);
    put_wide(image, ADDR_WINDOW_START, s.window_start, 4, 12);
    put_wide(image, ADDR_FAR_START, s.far_start, 4, 12);
    put_wide(image, ADDR_FAR_PERIOD, s.far_period, 3, 16);
    image[ADDR_CTRL] = ctrl_word(s);
  endfunction

  // Rate and symbol period for a symbol of the given length in ticks
  function automatic u64 rate_for(real ticks_per_symbol);
    return u64'(4294967296.0 / ticks_per_symbol);
  endfunction

  function automatic u64 period_for(u64 rate);
    return ((u64'(1) << 44) + rate / 2) / rate;
  endfunction

  function automatic logic [127:0] random_pattern(random_source random, int limit);
    logic [127:0] pattern;
    for (int k = 0; k < MARKER_SYMBOLS; k++)
      pattern[4*k +: 4] = 4'(random.below(limit));
    return pattern;
  endfunction

  // Event words by chip tick
  class traffic;
    logic [15:0] words[u64];

    function bit busy(u64 tick);
      return words.exists(tick);
    endfunction

    function void put(u64 tick, logic [15:0] word);
      if (words.exists(tick))
        $display("ERROR plan: two events at tick %0d", tick);
      words[tick] = word;
    endfunction

    function void photon(u64 epoch, int channel);
      put(epoch_coarse(epoch), {2'b00, 2'(channel), 12'(epoch_fine(epoch))});
    endfunction

    function void tx_marker(u64 tick, int fine);
      put(tick, {2'b01, 2'b00, 12'(fine)});
    endfunction

    // The error flag wins over the marker flag
    function void tdc_error(u64 tick, int fine, bit marker_flag);
      put(tick, {1'b1, marker_flag, 2'b00, 12'(fine)});
    endfunction

    function u64 free_after(u64 tick);
      while (words.exists(tick))
        tick++;
      return tick;
    endfunction

    function void count(u64 first, u64 last, output int photons, output int markers, output int errors);
      photons = 0;
      markers = 0;
      errors = 0;
      foreach (words[tick]) begin
        event_kind_t kind;
        kind = event_kind(words[tick]);
        if (tick >= first && tick <= last)
          case (kind)
            EVENT_PHOTON: photons++;
            EVENT_MARKER: markers++;
            default: errors++;
          endcase
      end
    endfunction
  endclass

  // Photon that gives lane symbol m the value v at offset o
  function automatic u64 lane_symbol_epoch(rtr_nco_model nco, u64 lane_symbol, int offset, int value);
    int slot;
    slot = value + offset;
    if (slot < nco.slots)
      return nco.slot_centre_epoch(lane_symbol, slot);
    return nco.slot_centre_epoch(lane_symbol + 1, slot - nco.slots);
  endfunction

  // Place a lane symbol's photon, or leave the symbol empty if its tick is taken
  function automatic bit place_symbol(traffic plan, rtr_nco_model nco, u64 lane_symbol, int offset, int value,
                                      int channel);
    u64 epoch;
    epoch = lane_symbol_epoch(nco, lane_symbol, offset, value);
    if (plan.busy(epoch_coarse(epoch)))
      return 0;
    plan.photon(epoch, channel);
    return 1;
  endfunction

  // A marker whose last symbol is lane symbol last; symbols with skip set
  // get no photon
  function automatic int place_marker(traffic plan, rtr_nco_model nco, u64 last, int offset, logic [127:0] pattern,
                                      logic [31:0] skip, random_source random);
    int placed;
    placed = 0;
    for (int k = 0; k < MARKER_SYMBOLS; k++)
      if (!skip[k])
        placed += place_symbol(plan, nco, last - MARKER_SYMBOLS + 1 + u64'(k), offset, int'(pattern[4*k +: 4]),
                               random.below(4));
    return placed;
  endfunction

  // A photon at a slot centre in this tick that the lanes at the given
  // offset file as guard, so that it adds no erasure
  function automatic bit guard_photon(traffic plan, rtr_nco_model nco, u64 tick, int offset, random_source random);
    u64 candidates[$];
    u64 count;
    if (tick < nco.load_tick)
      return 0;
    count = nco.phase_at(tick) >> 32;
    for (u64 symbol = count; symbol <= count + 1; symbol++)
      for (int slot = 0; slot < nco.slots; slot++) begin
        u64 epoch;
        epoch = nco.slot_centre_epoch(symbol, slot);
        if (epoch_coarse(epoch) == tick && (slot - offset + nco.slots) % nco.slots >= DATA_SLOTS)
          candidates.push_back(epoch);
      end
    if (candidates.size() == 0)
      return 0;
    plan.photon(candidates[random.below(candidates.size())], random.below(4));
    return 1;
  endfunction

  // Status registers a run expects at its end
  typedef struct {
    int          photons;
    int          markers;
    int          errors;
    int          discarded;
    int          held;
    int          detections;
    int          dropped;
    int          stalls;
    int          overflows;
    int          packets_dropped;
    int          last_cycles;
    int          offset_count;
    u64          last_epoch;
    u64          offset_sum;
    u64          drift_sum;
    logic [15:0] flags;
  } status_t;

  // Packet as it left the result port
  typedef struct {
    int          kind;
    logic [15:0] words[$];
    longint      tick;
    logic [15:0] judged;
  } received_t;

  // Expected result packet
  class expected_packet;
    int kind;
    logic [15:0] words[$];
    u64 earliest;
    u64 latest;
    int marker;
    int search;
  endclass

  class search_record;
    int marker;
    u64 start_lo;
    u64 start_hi;
    u64 end_lo;
    u64 end_hi;
    int start_index;
    int hits;
    int cycles;
    int stalls;
    int stolen;
  endclass

  // One timeline between restarts: the models, the traffic the chip
  // accepts on it, and what the chip must report
  class segment;
    settings_t settings;
    int lanes;
    u64 first_tick;
    u64 last_tick;
    u64 hist_ready_lo;
    u64 hist_ready_hi;
    string name;

    rtr_nco_model nco;
    rtr_corr_model bank;
    rtr_offset_model estimator;

    // Write buffer between searches of one replay
    int buffered;
    u64 buffered_at;
    int buffer_tx;

    expected_packet marker_packets[$];
    expected_packet range_packets[$];
    search_record searches[$];
    u64 detect_lo[$];
    u64 detect_hi[$];
    int dropped;
    int stalls;
    int overflows;
    int ambiguous;
    int longest;

    // In Verilator 5.046 a function call given as a constructor argument
    // arrives as 0, so the ticks are set after construction
    function new(string name, settings_t settings, int lanes);
      this.name = name;
      this.settings = settings;
      this.lanes = lanes;
      first_tick = 0;
      last_tick = ~u64'(0);
      hist_ready_lo = 0;
      hist_ready_hi = 0;
      nco = new(settings.nco_phase, settings.nco_rate, settings.symbol_period, settings.nco_load_tick,
                settings.guard_slots);
      bank = new(nco, lanes, settings.guard_slots, settings.frame_symbols, settings.match_threshold,
                 settings.marker_pattern);
      estimator = new(settings.far_start, settings.far_period);
      dropped = 0;
      stalls = 0;
      overflows = 0;
      ambiguous = 0;
      longest = 0;
    endfunction

    function void complain(string text);
      $display("ERROR plan %s: %s", name, text);
      ambiguous++;
    endfunction

    // Detections with the loop off
    function void detect(traffic plan);
      u64 last_count;
      foreach (plan.words[tick])
        if (tick >= first_tick && tick <= last_tick && event_kind(plan.words[tick]) == EVENT_PHOTON)
          bank.add_photon(make_epoch(tick, int'(plan.words[tick][11:0])));
      last_count = nco.phase_at(last_tick) >> 32;
      if (settings.acq_enable && last_count >= nco.first_strobe())
        bank.run(nco.first_strobe(), last_count);
      foreach (bank.markers[i]) begin
        u64 tick;
        tick = epoch_coarse(nco.boundary_epoch(bank.markers[i].strobe));
        detect_lo.push_back(tick + 1);
        detect_hi.push_back(tick + 1 + DETECT_LATENCY_MAX);
      end
    endfunction

    // Marker packets and the offset estimator, in detection order
    function void marker_results();
      foreach (bank.markers[i]) begin
        expected_packet packet;
        u64 offset;
        packet = new;
        packet.kind = PACKET_MARKER;
        offset = estimator.marker(bank.markers[i].epoch);
        marker_packet(bank.markers[i].epoch, settings.nco_rate, offset, packet.words);
        packet.earliest = detect_lo[i];
        packet.latest = detect_hi[i] + PACKET_SLACK;
        packet.marker = i;
        packet.search = -1;
        if (settings.result_enable)
          marker_packets.push_back(packet);
      end
    endfunction

    // The chip's pipeline latencies are not specified, so the searches are
    // replayed for every corner of them, and a plan whose outcome differs
    // between corners is rejected
    function void range_results(traffic plan);
      u64 tx_tick[$];
      u64 tx_epoch[$];
      u64 latencies[3] = '{1, 24, DETECT_LATENCY_MAX};
      u64 start_delays[2] = '{1, SEARCH_START_MAX};
      u64 overheads[2] = '{0, 2};
      u64 intakes[2] = '{2, INTAKE_LATENCY_MAX};
      u64 readies[2];
      string baseline;
      bit first;

      foreach (plan.words[tick])
        if (tick >= first_tick && tick <= last_tick && event_kind(plan.words[tick]) == EVENT_MARKER) begin
          tx_tick.push_back(tick);
          tx_epoch.push_back(make_epoch(tick, int'(plan.words[tick][11:0])));
        end
      if (!settings.range_enable)
        return;

      readies[0] = hist_ready_lo;
      readies[1] = hist_ready_hi;
      first = 1;
      foreach (latencies[l])
        foreach (start_delays[d])
          foreach (overheads[o])
            foreach (intakes[i])
              foreach (readies[r]) begin
                string signature;
                replay(tx_tick, tx_epoch, latencies[l], start_delays[d], overheads[o], intakes[i], readies[r], first,
                       signature);
                if (first)
                  baseline = signature;
                else if (signature != baseline) begin
                  complain($sformatf("searches differ with latency %0d, start %0d, overhead %0d, intake %0d, ready %0d",
                                     latencies[l], start_delays[d], overheads[o], intakes[i], readies[r]));
                  $display("  %s", baseline);
                  $display("  %s", signature);
                  return;
                end
                first = 0;
              end
    endfunction

    // Hits still queued when the last group has entered
    function int queue_tail(search_t found);
      int group_hits[SEARCH_GROUPS];
      int queued;
      foreach (group_hits[g])
        group_hits[g] = 0;
      foreach (found.hits[h])
        group_hits[(found.hits[h].index - found.start) / 4]++;
      queued = 0;
      for (int g = 0; g < SEARCH_GROUPS; g++) begin
        bit entered;
        entered = 0;
        while (!entered) begin
          if (queued > 0)
            queued--;
          if (queued + group_hits[g] <= HIT_QUEUE_DEPTH) begin
            queued += group_hits[g];
            entered = 1;
          end
        end
      end
      return queued;
    endfunction

    // One corner: detections at a fixed latency after their strobe, one
    // search at a time, one marker waiting, the rest dropped
    function void replay(ref u64 tx_tick[$], ref u64 tx_epoch[$], input u64 latency, input u64 start_delay,
                         input u64 overhead, input u64 intake, input u64 hist_ready, input bit keep,
                         output string signature);
      rtr_range_model model;
      int next_tx;
      bit busy;
      int waiting;
      u64 busy_end;
      int drops;

      model = new(settings.window_start, settings.bin_shift, settings.search_lag, settings.hist_markers);
      buffered = 0;
      buffered_at = 0;
      buffer_tx = 0;
      signature = "";
      next_tx = 0;
      busy = 0;
      waiting = -1;
      busy_end = 0;
      drops = 0;

      for (int i = 0; i <= bank.markers.size(); i++) begin
        u64 detected;
        detected = (i == bank.markers.size()) ? ~u64'(0) : detect_lo[i] + latency;

        while (busy && busy_end <= detected) begin
          busy = 0;
          if (waiting >= 0) begin
            busy_end = run_search(model, waiting, busy_end, 1, tx_tick, tx_epoch, next_tx, overhead, intake, keep,
                                  signature);
            busy = 1;
            waiting = -1;
          end
        end
        if (i == bank.markers.size())
          break;

        if (detected < hist_ready) begin
          drops++;
          signature = {signature, $sformatf(" clear:%0d", i)};
        end else if (!busy) begin
          busy_end = run_search(model, i, detected + start_delay, 0, tx_tick, tx_epoch, next_tx, overhead, intake,
                                keep, signature);
          busy = 1;
        end else if (waiting < 0) begin
          waiting = i;
        end else begin
          drops++;
          signature = {signature, $sformatf(" drop:%0d", i)};
        end
      end
      if (keep)
        dropped = drops;
    endfunction

    function u64 run_search(rtr_range_model model, int marker, u64 start, bit waited, ref u64 tx_tick[$],
                            ref u64 tx_epoch[$], ref int next_tx, input u64 overhead, input u64 intake,
                            input bit keep, inout string signature);
      search_t found;
      range_t result;
      bit readout;
      int stolen;
      int bin_sum;
      int residuals;
      int cycles;
      u64 finish;

      // The buffer drains one entry a cycle between searches. A waiting
      // marker's walk starts a cycle late while the buffer holds an entry,
      // which then drains in that cycle.
      while (buffer_tx < tx_tick.size() && tx_tick[buffer_tx] + intake < start) begin
        buffered++;
        buffer_tx++;
      end
      if (start > buffered_at)
        buffered = (u64'(buffered) > start - buffered_at) ? buffered - int'(start - buffered_at) : 0;
      if (waited && buffered > 0) begin
        start++;
        buffered--;
      end

      while (next_tx < tx_tick.size() && tx_tick[next_tx] + intake <= start) begin
        model.add_marker(tx_epoch[next_tx]);
        next_tx++;
      end
      readout = model.marker(bank.markers[marker].epoch, found, result);

      // Writes that meet the walk wait in the buffer, and each that finds
      // it full steals one walk cycle
      stolen = 0;
      while (buffer_tx < tx_tick.size() && tx_tick[buffer_tx] + intake < start + u64'(found.cycles + stolen)) begin
        if (buffered < WRITE_BUFFER_DEPTH)
          buffered++;
        else
          stolen++;
        buffer_tx++;
      end
      cycles = found.cycles + stolen;
      finish = start + u64'(cycles) + u64'(queue_tail(found)) + overhead;
      buffered_at = start + u64'(cycles);

      bin_sum = 0;
      residuals = 0;
      foreach (found.hits[h]) begin
        bin_sum += found.hits[h].bin;
        residuals += found.hits[h].residual;
      end
      signature = {signature, $sformatf(" %0d:%0d/%0d/%0d/%0d/%0d", marker, found.hits.size(), bin_sum, residuals, cycles,
                                        found.stalls)};

      if (keep) begin
        search_record record;
        record = new;
        record.marker = marker;
        record.start_lo = start;
        record.start_hi = start + DETECT_LATENCY_MAX + SEARCH_START_MAX;
        record.start_index = found.start;
        record.hits = found.hits.size();
        record.cycles = cycles;
        record.stalls = found.stalls;
        record.stolen = stolen;
        record.end_lo = finish;
        record.end_hi = finish + DETECT_LATENCY_MAX + QUEUE_DRAIN_MAX;
        searches.push_back(record);
        stalls += found.stalls;
        overflows += stolen;
        if (cycles > longest)
          longest = cycles;
      end

      if (readout) begin
        signature = {signature, $sformatf(" range:%0d/%0d/%0d", result.peak_bin, result.peak_count,
                                          result.mean_residual)};
        if (keep && settings.result_enable) begin
          expected_packet packet;
          packet = new;
          packet.kind = PACKET_RANGE;
          range_packet(result, packet.words);
          packet.earliest = finish;
          packet.latest = finish + DETECT_LATENCY_MAX + READOUT_MAX + PACKET_SLACK;
          packet.marker = marker;
          packet.search = searches.size() - 1;
          range_packets.push_back(packet);
        end
      end
      return finish;
    endfunction

    function void predict(traffic plan);
      detect(plan);
      marker_results();
      range_results(plan);
    endfunction

    // Lock state of the bank at a tick after the last detection
    function bit locked_at(u64 tick);
      u64 count;
      if (!settings.acq_enable || tick < nco.load_tick)
        return 0;
      count = nco.phase_at(tick) >> 32;
      if (count < nco.first_strobe())
        return 0;
      bank.run(nco.first_strobe(), count);
      return bank.locked;
    endfunction

    function int detections();
      return bank.markers.size();
    endfunction

    function u64 last_marker_epoch();
      return (bank.markers.size() == 0) ? 0 : bank.markers[$].epoch;
    endfunction
  endclass

  // Memory test cases. A fault is planted before the start, or around
  // operation plant_at of the run where that is not -1. A case that is not
  // full stops at its first failure with rst_n.
  typedef struct {
    string         name;
    memory_fault_t fault;
    int            plant_at;
    bit            full;
  } mbist_case_t;

  function automatic memory_fault_t stuck_cell(int macro, int address, int bit_index, bit value);
    memory_fault_t fault;
    fault = NO_MEMORY_FAULT;
    fault.kind = MEMORY_STUCK_CELL;
    fault.macro = macro;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    return fault;
  endfunction

  function automatic memory_fault_t coupling(int macro, int aggressor_address, int aggressor_bit, bit rising,
                                             int address, int bit_index, bit value);
    memory_fault_t fault;
    fault = stuck_cell(macro, address, bit_index, value);
    fault.kind = MEMORY_COUPLING;
    fault.aggressor_address = aggressor_address;
    fault.aggressor_bit = aggressor_bit;
    fault.rising = rising;
    return fault;
  endfunction

  function automatic memory_fault_t alias_row(int macro, int port, int address, int target);
    memory_fault_t fault;
    fault = NO_MEMORY_FAULT;
    fault.kind = MEMORY_ALIAS;
    fault.macro = macro;
    fault.port = port;
    fault.address = address;
    fault.target = target;
    return fault;
  endfunction

  function automatic memory_fault_t stuck_pin(int macro, int port, macro_pin_t pin, int pin_index, bit value);
    memory_fault_t fault;
    fault = NO_MEMORY_FAULT;
    fault.kind = MEMORY_STUCK_PIN;
    fault.macro = macro;
    fault.port = port;
    fault.pin = pin;
    fault.pin_index = pin_index;
    fault.value = value;
    return fault;
  endfunction

  function automatic mbist_case_t memory_case(string name, memory_fault_t fault, int plant_at, bit full);
    mbist_case_t item;
    item.name = name;
    item.fault = fault;
    item.plant_at = plant_at;
    item.full = full;
    return item;
  endfunction

  // The same fault in the terms of the bench's SRAM models
  function automatic sram_fault_pkg::sram_fault_t model_fault(memory_fault_t fault);
    sram_fault_pkg::sram_fault_t planted;
    planted = sram_fault_pkg::NO_FAULT;
    case (fault.kind)
      MEMORY_STUCK_CELL: planted.kind = sram_fault_pkg::FAULT_STUCK_CELL;
      MEMORY_COUPLING: planted.kind = sram_fault_pkg::FAULT_COUPLING;
      MEMORY_ALIAS: planted.kind = sram_fault_pkg::FAULT_ALIAS;
      MEMORY_STUCK_PIN: planted.kind = sram_fault_pkg::FAULT_STUCK_PIN;
      default: planted.kind = sram_fault_pkg::FAULT_NONE;
    endcase
    case (fault.pin)
      MACRO_PIN_DIN: planted.pin = sram_fault_pkg::PIN_DIN;
      MACRO_PIN_MEN: planted.pin = sram_fault_pkg::PIN_MEN;
      MACRO_PIN_WEN: planted.pin = sram_fault_pkg::PIN_WEN;
      MACRO_PIN_REN: planted.pin = sram_fault_pkg::PIN_REN;
      default: planted.pin = sram_fault_pkg::PIN_ADDR;
    endcase
    planted.macro = fault.macro;
    planted.port = fault.port;
    planted.address = fault.address;
    planted.bit_index = fault.bit_index;
    planted.value = fault.value;
    planted.aggressor_address = fault.aggressor_address;
    planted.aggressor_bit = fault.aggressor_bit;
    planted.rising = fault.rising;
    planted.target = fault.target;
    planted.pin_index = fault.pin_index;
    return planted;
  endfunction

  function automatic string record_text(logic [22:0] record);
    return $sformatf("background %0d, element %0d, macro %0d, bit %0d, address 0x%03h", record[22], record[21:19],
                     record[18:16], record[15:10], record[9:0]);
  endfunction

endpackage
