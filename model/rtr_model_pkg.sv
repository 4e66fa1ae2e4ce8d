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

    // Slot period in 1/64 fine steps
    function u64 fine_slot_period();
      return (symbol_period << 6) / u64'(slots);
    endfunction

    // Fine steps from B(m + 1) to the end of lane symbol m at offset o
    function u64 offset_steps(int offset);
      return (u64'(offset) * fine_slot_period()) >> 6;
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

  typedef struct {
    u64 strobe;
    int frame_symbols;
  } frame_change_t;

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
    frame_change_t frame_changes[$];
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

    // A FRAME_SYMBOLS write that reaches the bank at the given strobe
    function void change_frame(u64 strobe, int value);
      frame_change_t change;
      change.strobe = strobe;
      change.frame_symbols = value;
      frame_changes.push_back(change);
    endfunction

    function int frame_at(u64 strobe);
      int value;
      value = frame_symbols;
      foreach (frame_changes[i])
        if (frame_changes[i].strobe <= strobe)
          value = frame_changes[i].frame_symbols;
      return value;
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
          marker.epoch = (nco.boundary_epoch(lane_symbol + 1) + nco.offset_steps(marker.offset)) & MASK_60;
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
          if (strobe - last_acted >= u64'(2 * frame_at(strobe))) begin
            locked = 0;
            dwell = 0;
            dwell_start = strobe + CHANGE_LEAD_STROBES;
            decide(strobe, 0);
          end
        end else begin
          u64 length;
          length = u64'(frame_at(strobe)) + ((dwell == dwells - 1) ? u64'(SWEEP_WAIT_SYMBOLS) : 0);
          if (strobe + CHANGE_LEAD_STROBES >= dwell_start + length) begin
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

  // Memory test
  localparam int ADDR_MBIST_CTRL = 'h0B;
  localparam int ADDR_MBIST_STATUS = 'h63;
  localparam int ADDR_MBIST_FAIL = 'h64;
  localparam int MBIST_RUNNING = 0;
  localparam int MBIST_DONE = 1;
  localparam int MBIST_FAILED = 2;
  localparam int MBIST_REJECTED = 3;
  localparam int MBIST_MACRO_FLAGS = 8;
  localparam int MBIST_MACROS = 6;
  localparam int MBIST_WORDS = 1024;
  localparam int MBIST_BACKGROUND_OPERATIONS = 10240;
  localparam int MBIST_OPERATIONS = 20480;
  localparam int MBIST_RUN_CYCLES = 20485;

  typedef enum int {
    MEMORY_FAULT_NONE,
    MEMORY_STUCK_CELL,
    MEMORY_COUPLING,
    MEMORY_ALIAS,
    MEMORY_STUCK_PIN
  } memory_fault_kind_t;

  typedef enum int {
    MACRO_PIN_ADDR,
    MACRO_PIN_DIN,
    MACRO_PIN_MEN,
    MACRO_PIN_WEN,
    MACRO_PIN_REN
  } macro_pin_t;

  // One fault in one macro, acting from a given operation of the run (0
  // for a fault present before the start). Port 0 is port A, 1 port B.
  typedef struct {
    memory_fault_kind_t kind;
    int                 macro;
    int                 port;
    int                 address;
    int                 bit_index;
    bit                 value;
    int                 aggressor_address;
    int                 aggressor_bit;
    bit                 rising;
    int                 target;
    macro_pin_t         pin;
    int                 pin_index;
    int                 first_operation;
  } memory_fault_t;

  localparam memory_fault_t NO_MEMORY_FAULT = '{kind: MEMORY_FAULT_NONE, pin: MACRO_PIN_ADDR, default: 0};

  function automatic int macro_width(int macro);
    return (macro < 4) ? 64 : 32;
  endfunction

  // Operation n of a run: March C- elements with solid, then checkerboard
  typedef struct {
    bit background;
    int element;
    int address;
    bit write;
    bit value;
  } march_operation_t;

  function automatic march_operation_t march_operation(int n);
    march_operation_t operation;
    int step;
    int index;
    operation.background = n >= MBIST_BACKGROUND_OPERATIONS;
    step = n % MBIST_BACKGROUND_OPERATIONS;
    if (step < MBIST_WORDS) begin
      operation.element = 0;
      index = step;
      operation.write = 1;
    end else if (step < 9 * MBIST_WORDS) begin
      operation.element = 1 + (step - MBIST_WORDS) / (2 * MBIST_WORDS);
      index = ((step - MBIST_WORDS) % (2 * MBIST_WORDS)) / 2;
      operation.write = step % 2 == 1;
    end else begin
      operation.element = 5;
      index = step - 9 * MBIST_WORDS;
      operation.write = 0;
    end
    operation.address = (operation.element == 3 || operation.element == 4) ? MBIST_WORDS - 1 - index : index;

    // Reads of elements 1 to 4 expect the value that the element before wrote
    case (operation.element)
      1: operation.value = operation.write;
      2: operation.value = !operation.write;
      3: operation.value = operation.write;
      4: operation.value = !operation.write;
      default: operation.value = 0;
    endcase
    return operation;
  endfunction

  function automatic bit march_bit(march_operation_t operation);
    return operation.value ^ (operation.background & (operation.address[0] ^ operation.address[2]));
  endfunction

  // MBIST_FAIL from its fields
  function automatic logic [22:0] mbist_record(bit background, int element, int macro, int bit_index, int address);
    return {background, 3'(element), 3'(macro), 6'(bit_index), 10'(address)};
  endfunction

  // The memory test on six model arrays, one of which may hold a fault.
  // Every array word carries a mask of the bits that the bench knows, so a
  // read of contents that no one has written makes the prediction
  // undecided instead of guessed.
  class rtr_mbist_model;
    logic [63:0] memory[MBIST_MACROS][MBIST_WORDS];
    logic [63:0] known[MBIST_MACROS][MBIST_WORDS];
    logic [63:0] read_word[MBIST_MACROS];
    logic [63:0] read_known[MBIST_MACROS];
    memory_fault_t fault;

    bit undecided;
    int undecided_operation;
    int first_failure[MBIST_MACROS];
    int record_operation;
    logic [22:0] record;

    function new();
      fault = NO_MEMORY_FAULT;
      for (int m = 0; m < MBIST_MACROS; m++)
        forget(m);
    endfunction

    function void forget(int macro);
      for (int a = 0; a < MBIST_WORDS; a++)
        known[macro][a] = '0;
      read_known[macro] = '0;
    endfunction

    // Contents written by the function, such as a histogram clear
    function void fill(int macro, logic [63:0] value);
      for (int a = 0; a < MBIST_WORDS; a++) begin
        memory[macro][a] = value;
        known[macro][a] = '1;
      end
    endfunction

    function bit acts(int macro, int operation);
      return fault.kind != MEMORY_FAULT_NONE && fault.macro == macro && operation >= fault.first_operation;
    endfunction

    // Pins of one port after a stuck pin, and the row after an alias
    function void pins(int macro, int port, int operation, inout bit enable, inout bit write, inout bit read,
                       inout int row, inout logic [63:0] data);
      if (!acts(macro, operation) || fault.port != port)
        return;
      if (fault.kind == MEMORY_STUCK_PIN)
        case (fault.pin)
          MACRO_PIN_ADDR: row[fault.pin_index] = fault.value;
          MACRO_PIN_DIN: data[fault.pin_index] = fault.value;
          MACRO_PIN_MEN: enable = fault.value;
          MACRO_PIN_WEN: write = fault.value;
          MACRO_PIN_REN: read = fault.value;
        endcase
      if (fault.kind == MEMORY_ALIAS && row == fault.address)
        row = fault.target;
    endfunction

    function void view(int macro, int operation, int row, inout logic [63:0] word, inout logic [63:0] mask);
      if (acts(macro, operation) && fault.kind == MEMORY_STUCK_CELL && row == fault.address) begin
        word[fault.bit_index] = fault.value;
        mask[fault.bit_index] = 1'b1;
      end
    endfunction

    // One port's access in one cycle. Reads see the contents from before
    // the cycle, so a write is handed back to be made after both ports.
    function bit port_access(int macro, int port, int operation, bit enable, bit write, bit read, int row,
                             logic [63:0] data, logic [63:0] bit_mask, output int write_row,
                             output logic [63:0] write_word, output logic [63:0] write_mask);
      logic [63:0] word;
      logic [63:0] mask;
      pins(macro, port, operation, enable, write, read, row, data);
      write_row = row;
      write_word = '0;
      write_mask = '0;
      if (!enable || !(write || read))
        return 0;
      word = memory[macro][row];
      mask = known[macro][row];
      view(macro, operation, row, word, mask);
      if (write) begin
        word = (word & ~bit_mask) | (data & bit_mask);
        mask = mask | bit_mask;
        view(macro, operation, row, word, mask);
        write_word = word;
        write_mask = mask;
      end
      if (read && port == 0) begin
        read_word[macro] = word;
        read_known[macro] = mask;
      end
      return write;
    endfunction

    // A write, with the victim of a coupling fault. Where the aggressor's
    // old value is unknown, so is whether the victim was forced.
    function void store(int macro, int operation, int row, logic [63:0] word, logic [63:0] mask);
      if (acts(macro, operation) && fault.kind == MEMORY_COUPLING && row == fault.aggressor_address) begin
        bit old_bit;
        bit old_known;
        old_bit = memory[macro][row][fault.aggressor_bit];
        old_known = known[macro][row][fault.aggressor_bit];
        if (word[fault.aggressor_bit] == fault.rising && (!old_known || old_bit != fault.rising)) begin
          if (fault.address == row) begin
            mask[fault.bit_index] = old_known || (mask[fault.bit_index] && word[fault.bit_index] == fault.value);
            word[fault.bit_index] = fault.value;
          end else begin
            known[macro][fault.address][fault.bit_index] = old_known
                || (known[macro][fault.address][fault.bit_index]
                    && memory[macro][fault.address][fault.bit_index] == fault.value);
            memory[macro][fault.address][fault.bit_index] = fault.value;
          end
        end
      end
      memory[macro][row] = word;
      known[macro][row] = mask;
    endfunction

    // One operation at one macro's pins, as the collar drives them: a
    // schedule bank reads and writes through its one port, a histogram half
    // is written through port B and read through port A. A read drives the
    // complement of the expected word onto the data pins.
    function void operate(int macro, int n, march_operation_t operation);
      logic [63:0] value;
      bit wrote[2];
      int rows[2];
      logic [63:0] words[2];
      logic [63:0] masks[2];
      value = {64{march_bit(operation)}};
      wrote[1] = 0;
      if (macro < 4) begin
        if (operation.write)
          wrote[0] = port_access(macro, 0, n, 1, 1, 0, operation.address, value, '1, rows[0], words[0], masks[0]);
        else
          wrote[0] = port_access(macro, 0, n, 1, 0, 1, operation.address, ~value, '1, rows[0], words[0], masks[0]);
      end else begin
        wrote[0] = port_access(macro, 0, n, !operation.write, 0, !operation.write, operation.address, '0, '0, rows[0],
                               words[0], masks[0]);
        wrote[1] = port_access(macro, 1, n, operation.write, operation.write, 0, operation.address,
                               operation.write ? value : ~value, '1, rows[1], words[1], masks[1]);
      end
      for (int p = 0; p < 2; p++)
        if (wrote[p])
          store(macro, n, rows[p], words[p], masks[p]);
    endfunction

    // Compare of a read: returns the lowest failing bit, or -1
    function int compare(int macro, int n, march_operation_t operation);
      logic [63:0] width_mask;
      logic [63:0] difference;
      logic [63:0] unknown;
      int lowest;
      width_mask = (macro < 4) ? '1 : 64'h0000_0000_FFFF_FFFF;
      difference = (read_word[macro] ^ {64{march_bit(operation)}}) & read_known[macro] & width_mask;
      unknown = ~read_known[macro] & width_mask;
      lowest = -1;
      for (int j = 63; j >= 0; j--)
        if (difference[j])
          lowest = j;
      if (unknown != 0 && (lowest < 0 || (unknown & ((64'd1 << lowest) - 1)) != 0)) begin
        if (!undecided)
          undecided_operation = n;
        undecided = 1;
      end
      return lowest;
    endfunction

    // Runs the test from the current contents
    function void run();
      undecided = 0;
      undecided_operation = -1;
      record_operation = -1;
      record = '0;
      for (int m = 0; m < MBIST_MACROS; m++)
        first_failure[m] = -1;
      for (int n = 0; n < MBIST_OPERATIONS; n++) begin
        march_operation_t operation;
        operation = march_operation(n);
        for (int m = 0; m < MBIST_MACROS; m++) begin
          operate(m, n, operation);
          if (!operation.write) begin
            int lowest;
            lowest = compare(m, n, operation);
            if (lowest >= 0 && first_failure[m] < 0)
              first_failure[m] = n;
            if (lowest >= 0 && record_operation < 0) begin
              record_operation = n;
              record = mbist_record(operation.background, operation.element, m, lowest, operation.address);
            end
          end
        end
      end
    endfunction

    // Macro flags once the compares up to operation n are in
    function logic [5:0] flags_after(int n);
      logic [5:0] flags;
      flags = '0;
      for (int m = 0; m < MBIST_MACROS; m++)
        flags[m] = first_failure[m] >= 0 && first_failure[m] <= n;
      return flags;
    endfunction

    // MBIST_STATUS after done
    function logic [15:0] final_status(bit rejected);
      logic [15:0] status;
      status = '0;
      status[MBIST_DONE] = 1;
      status[MBIST_FAILED] = record_operation >= 0;
      status[MBIST_REJECTED] = rejected;
      status[MBIST_MACRO_FLAGS +: MBIST_MACROS] = flags_after(MBIST_OPERATIONS);
      return status;
    endfunction
  endclass

endpackage
