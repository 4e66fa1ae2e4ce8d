// Owyhee-RTR reference model
package rtr_model_pkg;

  typedef longint unsigned u64;

  localparam u64 MASK_48 = 64'h0000_FFFF_FFFF_FFFF;
  localparam u64 MASK_60 = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam u64 MASK_32 = 64'h0000_0000_FFFF_FFFF;
  localparam u64 MASK_33 = 64'h0000_0001_FFFF_FFFF;

  // Register addresses
  localparam int ADDR_CHIP_ID = 'h00;
  localparam int ADDR_CTRL = 'h01;
  localparam int ADDR_COMMAND = 'h02;
  localparam int ADDR_FLAGS = 'h03;
  localparam int ADDR_GUARD_SLOTS = 'h04;
  localparam int ADDR_FRAME_SYMBOLS = 'h05;
  localparam int ADDR_MATCH_THRESHOLD = 'h06;
  localparam int ADDR_LOOP_SHIFTS = 'h07;
  localparam int ADDR_BIN_SHIFT = 'h08;
  localparam int ADDR_SEARCH_LAG = 'h09;
  localparam int ADDR_HIST_MARKERS = 'h0A;
  localparam int ADDR_MARKER_PATTERN = 'h10;
  localparam int ADDR_NCO_PHASE = 'h18;
  localparam int ADDR_NCO_RATE = 'h1C;
  localparam int ADDR_SYMBOL_PERIOD = 'h20;
  localparam int ADDR_NCO_LOAD_TICK = 'h24;
  localparam int ADDR_WINDOW_START = 'h28;
  localparam int ADDR_FAR_START = 'h2C;
  localparam int ADDR_FAR_PERIOD = 'h30;
  localparam int ADDR_EVENTS_DISCARDED = 'h40;
  localparam int ADDR_EVENTS_HELD = 'h41;
  localparam int ADDR_TDC_ERRORS = 'h42;
  localparam int ADDR_SLIP_COUNT = 'h43;
  localparam int ADDR_PHOTONS = 'h44;
  localparam int ADDR_TX_MARKERS = 'h45;
  localparam int ADDR_SCHED_OVERFLOWS = 'h46;
  localparam int ADDR_SEARCH_STALLS = 'h47;
  localparam int ADDR_MARKERS_DROPPED = 'h48;
  localparam int ADDR_LAST_SEARCH_CYCLES = 'h49;
  localparam int ADDR_DETECTIONS = 'h4A;
  localparam int ADDR_SWEEP_BASE = 'h4B;
  localparam int ADDR_OFFSET_COUNT = 'h4C;
  localparam int ADDR_PACKETS_DROPPED = 'h4D;
  localparam int ADDR_NCO_RATE_NOW = 'h50;
  localparam int ADDR_LAST_MARKER_EPOCH = 'h54;
  localparam int ADDR_OFFSET_SUM = 'h58;
  localparam int ADDR_DRIFT_SUM = 'h5C;
  localparam int ADDR_FIRST_TICK = 'h60;

  localparam logic [15:0] CHIP_ID = 16'h5254;

  // Register fields
  localparam int CTRL_INTAKE_ENABLE = 0;
  localparam int CTRL_ACQ_ENABLE = 1;
  localparam int CTRL_RANGE_ENABLE = 2;
  localparam int CTRL_LOOP_ENABLE = 3;
  localparam int CTRL_RESULT_ENABLE = 4;
  localparam int CTRL_EVT_SOFT_RESET = 8;
  localparam int COMMAND_CORE_SOFT_RESET = 0;
  localparam int COMMAND_NCO_LOAD = 1;
  localparam int FLAG_TIMELINE_VALID = 0;
  localparam int FLAG_TIMELINE_SLIP = 1;
  localparam int FLAG_HIST_CLEARED = 2;
  localparam int FLAG_ACQ_LOCKED = 3;
  localparam int FLAG_LOOP_LOCKED = 4;
  localparam int FLAG_NCO_RUNNING = 5;
  localparam int FLAG_NCO_LOAD_PENDING = 6;

  // Fixed sizes
  localparam int MARKER_SYMBOLS = 32;
  localparam int DATA_SLOTS = 16;
  localparam int MAX_GUARD_SLOTS = 48;
  localparam int MAX_ALIGNMENTS = 64;
  localparam int SWEEP_WAIT_SYMBOLS = 32;
  localparam int DETECTION_DELAY_STROBES = 3;
  localparam int CHANGE_LEAD_STROBES = 2;
  localparam int SEARCH_EPOCHS = 1024;
  localparam int SEARCH_GROUPS = SEARCH_EPOCHS / 4;
  localparam int HIT_QUEUE_DEPTH = 32;
  localparam int WRITE_BUFFER_DEPTH = 4;
  localparam int MAX_SEARCH_LAG = 3072;
  localparam int MIN_HIST_MARKERS = 8;
  localparam int HIST_BINS = 1024;
  localparam int HIST_COUNT_MAX = 1023;
  localparam int PACKET_RANGE = 1;
  localparam int PACKET_MARKER = 2;

  // Events and timeline
  typedef enum int {
    EVENT_PHOTON,
    EVENT_MARKER,
    EVENT_ERROR
  } event_kind_t;

  function automatic event_kind_t event_kind(logic [15:0] word);
    if (word[15])
      return EVENT_ERROR;
    if (word[14])
      return EVENT_MARKER;
    return EVENT_PHOTON;
  endfunction

  function automatic u64 make_epoch(u64 coarse, int fine);
    return ((coarse << 12) | u64'(fine & 'hFFF)) & MASK_60;
  endfunction

  function automatic u64 epoch_coarse(u64 epoch);
    return (epoch >> 12) & MASK_48;
  endfunction

  function automatic int epoch_fine(u64 epoch);
    return int'(epoch & 'hFFF);
  endfunction

  // The newest tick at or before the core's copy whose low byte is the stamp
  function automatic u64 extend_stamp(u64 copy, int stamp);
    u64 age;
    age = u64'((int'(copy & 'hFF) - stamp) & 'hFF);
    return (copy - age) & MASK_48;
  endfunction

  function automatic int symbol_slots(int guard_slots);
    return DATA_SLOTS + ((guard_slots > MAX_GUARD_SLOTS) ? MAX_GUARD_SLOTS : guard_slots);
  endfunction

  function automatic int sweep_alignments(int guard_slots);
    int slots;
    slots = symbol_slots(guard_slots);
    return (slots < MAX_ALIGNMENTS) ? slots : MAX_ALIGNMENTS;
  endfunction

  // Acquisition sweep length in marker periods
  function automatic int sweep_periods(int num_lanes, int guard_slots);
    return (sweep_alignments(guard_slots) + num_lanes - 1) / num_lanes;
  endfunction

  // Signed 16-bit comparison of symbol counts
  function automatic bit count_passes(int count, int highest);
    int difference;
    difference = (count - highest) & 'hFFFF;
    return (difference >= 1) && (difference <= 32767);
  endfunction

  // Loop terms, subtracted from the phase and the rate
  function automatic longint loop_phase_step(int error, int kp_shift);
    longint scaled;
    scaled = longint'(error) <<< 20;
    return scaled >>> kp_shift;
  endfunction

  function automatic longint loop_rate_step(int error, int ki_shift);
    longint scaled;
    scaled = longint'(error) <<< 20;
    return scaled >>> ki_shift;
  endfunction

  // One error applied to the NCO. A positive (late) error retards it.
  function automatic void loop_correct(inout u64 phase, inout u64 rate, input int error, input int kp_shift,
                                       input int ki_shift);
    phase = (phase - u64'(loop_phase_step(error, kp_shift))) & MASK_48;
    rate = (rate - u64'(loop_rate_step(error, ki_shift))) & MASK_48;
  endfunction

  // Largest phase excursion, in Q16.32 symbols, from errors of at most
  // max_error over the given ticks. A negative error's term rounds away from
  // zero, so each term can be one more than the positive one.
  function automatic u64 loop_phase_bound(int errors, int max_error, int kp_shift, int ki_shift, u64 ticks);
    u64 phase_step;
    u64 rate_step;
    phase_step = ((u64'(max_error) << 20) >> kp_shift) + 1;
    rate_step = ((u64'(max_error) << 20) >> ki_shift) + 1;
    return u64'(errors) * phase_step + u64'(errors) * rate_step * ticks;
  endfunction

  function automatic u64 loop_rate_bound(int errors, int max_error, int ki_shift);
    return u64'(errors) * (((u64'(max_error) << 20) >> ki_shift) + 1);
  endfunction

  // A phase excursion as a bound on an epoch in fine steps
  function automatic u64 loop_epoch_bound(u64 phase_bound, u64 symbol_period);
    logic [127:0] product;
    product = 128'(phase_bound) * 128'(symbol_period);
    return u64'(product >> 32) + 1;
  endfunction

  // Strobe issue: one strobe per count, only past the highest issued
  class rtr_strobe_model;
    int highest;

    function new(int initial_count);
      highest = initial_count & 'hFFFF;
    endfunction

    function void tick(int count, ref int issued[$]);
      count = count & 'hFFFF;
      while (count_passes(count, highest)) begin
        highest = (highest + 1) & 'hFFFF;
        issued.push_back(highest);
      end
    endfunction
  endclass

  // Free-running slot NCO and demapper
  class rtr_nco_model;
    u64 phase_init;
    u64 rate;
    u64 symbol_period;
    u64 load_tick;
    int slots;

    function new(u64 phase_init, u64 rate, u64 symbol_period, u64 load_tick, int guard_slots);
      this.phase_init = phase_init & MASK_48;
      this.rate = rate & MASK_48;
      this.symbol_period = symbol_period & MASK_32;
      this.load_tick = load_tick & MASK_48;
      this.slots = symbol_slots(guard_slots);
    endfunction

    // Phase without the 48-bit wrap, so that counts are absolute
    function u64 phase_at(u64 tick);
      return phase_init + rate * (tick - load_tick);
    endfunction

    function u64 slot_period();
      return symbol_period / u64'(slots);
    endfunction

    function u64 first_strobe();
      return (phase_init >> 32) + 1;
    endfunction

    function bit demap(u64 epoch, output u64 count, output int slot, output int error, output bit data_slot);
      u64 tick;
      u64 fine;
      u64 position;
      u64 scaled;
      tick = epoch_coarse(epoch);
      fine = u64'(epoch_fine(epoch));
      count = 0;
      slot = 0;
      error = 0;
      data_slot = 0;
      if (tick < load_tick)
        return 0;

      // The fine-time product takes rate bits 32:0 only
      position = phase_at(tick) + (((rate & MASK_33) * fine) >> 12);
      count = position >> 32;
      scaled = (position & MASK_32) * u64'(slots);
      slot = int'(scaled >> 32);
      error = int'((scaled >> 20) & 'hFFF) - 2048;
      data_slot = slot < DATA_SLOTS;
      return 1;
    endfunction

    // Boundary epoch B(n) of an absolute count n >= first_strobe()
    function u64 boundary_epoch(u64 count);
      u64 target;
      u64 steps;
      u64 boundary_tick;
      u64 distance;
      logic [127:0] fine;
      target = (count << 32) - phase_init;
      steps = (target + rate - 1) / rate;
      boundary_tick = load_tick + steps - 1;
      distance = (count << 32) - phase_at(boundary_tick);

      // A distance of a whole symbol times a period near 2^32 needs 65 bits
      fine = (128'(distance) * 128'(symbol_period)) >> 32;
      if (fine > 4096)
        fine = 4096;
      return (boundary_tick * 4096 + u64'(fine)) & MASK_60;
    endfunction

    // Epoch of the middle of a slot, for building test traffic
    function u64 slot_centre_epoch(u64 count, int slot);
      u64 symbol_fraction;
      u64 phase;
      logic [127:0] fine_steps;
      symbol_fraction = ((u64'(2 * slot + 1)) << 31) / u64'(slots);
      phase = (count << 32) + symbol_fraction - phase_init;
      fine_steps = (128'(phase) * 4096 + 128'(rate) - 1) / 128'(rate);
      return (load_tick * 4096 + u64'(fine_steps)) & MASK_60;
    endfunction
  endclass

  // Correlator bank
  typedef struct {
    u64 strobe;
    u64 lane_symbol;
    int lane;
    int offset;
    int base;
    u64 epoch;
  } marker_t;

  typedef struct {
    u64 decided_at;
    u64 count;
    int base;
  } base_change_t;

  class rtr_corr_model;
    rtr_nco_model nco;
    int num_lanes;
    int slots;
    int frame_symbols;
    int threshold;
    int pattern[MARKER_SYMBOLS];

    // Two-bit saturating photon count per slot, by absolute symbol count
    logic [127:0] occupancy[u64];

    int history[][MARKER_SYMBOLS];
    base_change_t changes[$];
    bit void_symbol[u64];
    marker_t markers[$];
    int latest_base;
    bit locked;

    function new(rtr_nco_model nco, int num_lanes, int guard_slots, int frame_symbols, int threshold,
                 logic [127:0] marker_pattern);
      this.nco = nco;
      this.num_lanes = num_lanes;
      this.slots = symbol_slots(guard_slots);
      this.frame_symbols = frame_symbols;
      this.threshold = threshold;
      for (int k = 0; k < MARKER_SYMBOLS; k++)
        pattern[k] = int'(marker_pattern[4*k +: 4]);
      history = new[num_lanes];
    endfunction

    function void add_photon(u64 epoch);
      u64 count;
      int slot;
      int error;
      bit data_slot;
      logic [127:0] slot_counts;
      if (!nco.demap(epoch, count, slot, error, data_slot))
        return;
      // Read only a symbol already filed. The simulator evaluates both arms
      // of a conditional on a wide value, and that read would add the symbol
      // with the array's default, which a 4-state start leaves random.
      slot_counts = '0;
      if (occupancy.exists(count))
        slot_counts = occupancy[count];
      if (slot_counts[2*slot +: 2] != 2'd3)
        slot_counts[2*slot +: 2] = slot_counts[2*slot +: 2] + 2'd1;
      occupancy[count] = slot_counts;
    endfunction

    function int photons_in(u64 count, int slot);
      if (!occupancy.exists(count))
        return 0;
      return int'(occupancy[count][2*slot +: 2]);
    endfunction

    // Value 0..15 of lane symbol m at offset o, or -1 for an erasure
    function int lane_value(u64 lane_symbol, int offset);
      int photons;
      int value;
      int lane_slot;
      photons = 0;
      value = -1;
      for (int slot = offset; slot < slots; slot++) begin
        lane_slot = slot - offset;
        if (lane_slot < DATA_SLOTS && photons_in(lane_symbol, slot) > 0) begin
          photons += photons_in(lane_symbol, slot);
          value = lane_slot;
        end
      end
      for (int slot = 0; slot < offset; slot++) begin
        lane_slot = slot - offset + slots;
        if (lane_slot < DATA_SLOTS && photons_in(lane_symbol + 1, slot) > 0) begin
          photons += photons_in(lane_symbol + 1, slot);
          value = lane_slot;
        end
      end
      return (photons == 1) ? value : -1;
    endfunction

    function int base_for(u64 lane_symbol);
      int base;
      base = -1;
      foreach (changes[i])
        if (changes[i].count <= lane_symbol)
          base = changes[i].base;
      return base;
    endfunction

    function void decide(u64 strobe, int base);
      base_change_t change;
      if (base == latest_base)
        return;
      change.decided_at = strobe;
      change.count = strobe + CHANGE_LEAD_STROBES;
      change.base = base;
      changes.push_back(change);
      void_symbol[change.count - 1] = 1;
      latest_base = base;
    endfunction

    function int match_count(int lane);
      int agreeing;
      agreeing = 0;
      for (int k = 0; k < MARKER_SYMBOLS; k++)
        if (history[lane][k] >= 0 && history[lane][k] == pattern[k])
          agreeing++;
      return agreeing;
    endfunction

    function bit detects(int agreeing);
      int effective;
      effective = (threshold == 0) ? 1 : threshold;
      return agreeing >= effective;
    endfunction

    // Run the bank from its activation strobe to last_strobe (absolute counts)
    function void run(u64 activation, u64 last_strobe);
      int dwells;
      int dwell;
      u64 dwell_start;
      u64 last_acted;
      int detected_base[u64];
      base_change_t first;

      dwells = sweep_periods(num_lanes, slots - DATA_SLOTS);
      foreach (history[lane])
        foreach (history[lane][k])
          history[lane][k] = -1;
      changes.delete();
      void_symbol.delete();
      markers.delete();
      locked = 0;
      first.decided_at = activation;
      first.count = activation + CHANGE_LEAD_STROBES;
      first.base = 0;
      changes.push_back(first);
      latest_base = 0;
      dwell = 0;
      dwell_start = first.count;
      last_acted = 0;

      for (u64 strobe = activation; strobe <= last_strobe; strobe++) begin
        u64 lane_symbol;
        int base;
        int winner;
        lane_symbol = strobe - 2;
        base = base_for(lane_symbol);
        winner = -1;

        // Close lane symbol strobe - 2
        if (base < 0 || void_symbol.exists(lane_symbol)) begin
          foreach (history[lane])
            foreach (history[lane][k])
              history[lane][k] = -1;
        end else begin
          for (int lane = 0; lane < num_lanes; lane++) begin
            int offset;
            offset = (base + lane) % slots;
            for (int k = 0; k < MARKER_SYMBOLS - 1; k++)
              history[lane][k] = history[lane][k+1];
            history[lane][MARKER_SYMBOLS-1] = lane_value(lane_symbol, offset);
            if (winner < 0 && detects(match_count(lane)))
              winner = lane;
          end
        end

        if (winner >= 0) begin
          marker_t marker;
          marker.strobe = strobe;
          marker.lane_symbol = lane_symbol;
          marker.lane = winner;
          marker.offset = (base + winner) % slots;
          marker.base = base;
          marker.epoch = (nco.boundary_epoch(lane_symbol + 1) + u64'(marker.offset) * nco.slot_period()) & MASK_60;
          markers.push_back(marker);
          detected_base[strobe] = base;
        end

        // Sweep and lock, on the detections of three strobes back
        if (strobe >= activation + DETECTION_DELAY_STROBES &&
            detected_base.exists(strobe - DETECTION_DELAY_STROBES)) begin
          locked = 1;
          last_acted = strobe;
          decide(strobe, detected_base[strobe - DETECTION_DELAY_STROBES]);
        end else if (locked) begin
          if (strobe - last_acted == u64'(2 * frame_symbols)) begin
            locked = 0;
            dwell = 0;
            dwell_start = strobe + CHANGE_LEAD_STROBES;
            decide(strobe, 0);
          end
        end else begin
          u64 length;
          length = u64'(frame_symbols) + ((dwell == dwells - 1) ? u64'(SWEEP_WAIT_SYMBOLS) : 0);
          if (strobe + CHANGE_LEAD_STROBES == dwell_start + length) begin
            dwell = (dwell + 1) % dwells;
            dwell_start = strobe + CHANGE_LEAD_STROBES;
            decide(strobe, (dwell * num_lanes) % slots);
          end
        end
      end
    endfunction

    // Photons that give lane symbol m the value v at offset o
    function void add_lane_symbol(u64 lane_symbol, int offset, int value);
      int slot;
      slot = value + offset;
      if (slot < slots)
        add_photon(nco.slot_centre_epoch(lane_symbol, slot));
      else
        add_photon(nco.slot_centre_epoch(lane_symbol + 1, slot - slots));
    endfunction

    function void add_marker(u64 last_lane_symbol, int offset);
      for (int k = 0; k < MARKER_SYMBOLS; k++)
        add_lane_symbol(last_lane_symbol - MARKER_SYMBOLS + 1 + u64'(k), offset, pattern[k]);
    endfunction
  endclass

  // Schedule, search and histogram
  typedef struct {
    int index;
    int bin;
    int residual;
  } hit_t;

  typedef struct {
    int start;
    int cycles;
    int stalls;
    hit_t hits[$];
  } search_t;

  typedef struct {
    int peak_bin;
    int peak_count;
    int mean_residual;
    u64 range;
  } range_t;

  // Walk cycles of one search from its hits per group of four
  function automatic int walk_cycles(int group_hits[SEARCH_GROUPS], output int stalls);
    int queued;
    int cycles;
    queued = 0;
    cycles = 0;
    stalls = 0;
    for (int group = 0; group < SEARCH_GROUPS; group++) begin
      bit entered;
      entered = 0;
      while (!entered) begin
        cycles++;
        if (queued > 0)
          queued--;
        if (queued + group_hits[group] <= HIT_QUEUE_DEPTH) begin
          queued += group_hits[group];
          entered = 1;
        end else begin
          stalls++;
        end
      end
    end
    return cycles;
  endfunction

  // Limits of a search that lost stolen cycles. Each stolen read adds at most
  // one cycle, and one that falls among the hits ahead of a stall takes that
  // stall's place.
  function automatic void search_bounds(search_t found, int stolen, output int shortest, output int longest,
                                        output int fewest_stalls);
    shortest = found.cycles;
    longest = found.cycles + stolen;
    fewest_stalls = (found.stalls > stolen) ? found.stalls - stolen : 0;
  endfunction

  // Schedule write buffer, one call per cycle. A drained place takes a new
  // marker only from the second cycle after its write.
  class rtr_write_buffer_model;
    int waiting;
    int allocated;
    bit released;
    int overflows;
    int stolen;

    function new();
      flush();
      overflows = 0;
      stolen = 0;
    endfunction

    function void flush();
      waiting = 0;
      allocated = 0;
      released = 0;
    endfunction

    // One cycle, with its marker write and whether a search read wants it
    function void step(bit marker, bit read, output bit overflow, output bit read_stolen);
      bit fill;
      bit drain;
      overflow = marker && allocated == WRITE_BUFFER_DEPTH;
      read_stolen = overflow && read;
      fill = marker && !overflow;
      drain = waiting > 0 && !read && !overflow;
      waiting += int'(fill) - int'(drain);
      allocated += int'(fill) - int'(released);
      released = drain;
      overflows += int'(overflow);
      stolen += int'(read_stolen);
    endfunction
  endclass

  class rtr_range_model;
    u64 schedule[$];
    u64 window_start;
    int bin_shift;
    int search_lag;
    int hist_markers;
    int counts[2][HIST_BINS];
    int sums[2][HIST_BINS];
    int half;
    int searches;

    function new(u64 window_start, int bin_shift, int search_lag, int hist_markers);
      this.window_start = window_start & MASK_60;
      this.bin_shift = (bin_shift < 12) ? 12 : bin_shift;
      this.search_lag = (search_lag > MAX_SEARCH_LAG) ? MAX_SEARCH_LAG : search_lag;
      this.hist_markers = (hist_markers < MIN_HIST_MARKERS) ? MIN_HIST_MARKERS : hist_markers;
      flush();
    endfunction

    function void flush();
      schedule.delete();
      half = 0;
      searches = 0;
      foreach (counts[h, b]) begin
        counts[h][b] = 0;
        sums[h][b] = 0;
      end
    endfunction

    function void add_marker(u64 epoch);
      schedule.push_back(epoch & MASK_60);
    endfunction

    function int written();
      return schedule.size();
    endfunction

    function int search_start();
      int start;
      start = written() - SEARCH_EPOCHS - search_lag;
      return (start < 0) ? 0 : start;
    endfunction

    function bit compare(u64 received, u64 transmitted, output int bin, output int residual);
      u64 offset;
      offset = (received - transmitted - window_start) & MASK_60;
      bin = 0;
      residual = 0;
      if (offset >= (u64'(HIST_BINS) << bin_shift))
        return 0;
      bin = int'(offset >> bin_shift);
      residual = int'((offset >> (bin_shift - 12)) & 'hFFF);
      return 1;
    endfunction

    function search_t search(u64 received);
      search_t result;
      int group_hits[SEARCH_GROUPS];
      result.start = search_start();
      foreach (group_hits[group])
        group_hits[group] = 0;
      for (int position = 0; position < SEARCH_EPOCHS; position++) begin
        int index;
        hit_t hit;
        index = result.start + position;
        if (index < written() && compare(received, schedule[index], hit.bin, hit.residual)) begin
          hit.index = index;
          result.hits.push_back(hit);
          group_hits[position / 4]++;
        end
      end
      result.cycles = walk_cycles(group_hits, result.stalls);
      return result;
    endfunction

    function range_t readout(int which);
      range_t result;
      result.peak_bin = 0;
      result.peak_count = 0;
      for (int bin = 0; bin < HIST_BINS; bin++)
        if (counts[which][bin] > result.peak_count) begin
          result.peak_bin = bin;
          result.peak_count = counts[which][bin];
        end
      result.mean_residual = (result.peak_count == 0) ? 0 : sums[which][result.peak_bin] / result.peak_count;
      result.range = (window_start + (u64'(result.peak_bin) << bin_shift) +
                      (u64'(result.mean_residual) << (bin_shift - 12))) & MASK_60;
      foreach (counts[which][bin]) begin
        counts[which][bin] = 0;
        sums[which][bin] = 0;
      end
      return result;
    endfunction

    // One received marker: search, accumulate, and read out on a swap
    function bit marker(u64 received, output search_t found, output range_t result);
      found = search(received);
      foreach (found.hits[i])
        if (counts[half][found.hits[i].bin] < HIST_COUNT_MAX) begin
          counts[half][found.hits[i].bin]++;
          sums[half][found.hits[i].bin] += found.hits[i].residual;
        end
      searches++;
      result = '{default: 0};
      if (searches < hist_markers)
        return 0;
      searches = 0;
      half = 1 - half;
      result = readout(1 - half);
      return 1;
    endfunction
  endclass

  // Offset estimator
  class rtr_offset_model;
    u64 far_start;
    u64 far_period;
    u64 expected;
    u64 offset_sum;
    u64 drift_sum;
    u64 previous;
    int count;

    function new(u64 far_start, u64 far_period);
      this.far_start = far_start & MASK_60;
      this.far_period = far_period & MASK_48;
      flush();
    endfunction

    function void flush();
      expected = far_start;
      offset_sum = 0;
      drift_sum = 0;
      previous = 0;
      count = 0;
    endfunction

    // Returns O(k), the 60-bit offset of this marker
    function u64 marker(u64 received);
      u64 offset;
      offset = (received - expected) & MASK_60;
      offset_sum = (offset_sum + offset) & MASK_48;
      if (count > 0)
        drift_sum = (drift_sum + offset - previous) & MASK_48;
      previous = offset;
      count = (count + 1) & 'hFFFF;
      expected = (expected + far_period) & MASK_60;
      return offset;
    endfunction
  endclass

  // Result packets
  function automatic void push_wide(ref logic [15:0] words[$], input u64 value, input int count);
    for (int i = 0; i < count; i++)
      words.push_back(16'(value >> (16 * i)));
  endfunction

  function automatic void range_packet(range_t result, ref logic [15:0] words[$]);
    words.delete();
    words.push_back(16'(PACKET_RANGE << 12 | 7));
    words.push_back(16'(result.peak_bin));
    words.push_back(16'(result.peak_count));
    words.push_back(16'(result.mean_residual));
    push_wide(words, result.range & MASK_60, 4);
  endfunction

  function automatic void marker_packet(u64 epoch, u64 rate, u64 offset, ref logic [15:0] words[$]);
    words.delete();
    words.push_back(16'(PACKET_MARKER << 12 | 10));
    push_wide(words, epoch & MASK_60, 4);
    push_wide(words, rate & MASK_48, 3);
    push_wide(words, offset & MASK_48, 3);
  endfunction

  // SPI frames, MSB first
  function automatic logic [23:0] spi_write_frame(int address, logic [15:0] data);
    return {1'b0, 7'(address), data};
  endfunction

  function automatic logic [7:0] spi_read_command(int address);
    return {1'b1, 7'(address)};
  endfunction

endpackage
