// Unit testbench for the range matcher and the schedule store
`timescale 1ns / 1ps

module range_match_tb;

  import rtr_pkg::*;
  import rtr_model_pkg::*;

  // Clock and units
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                       flush = 1'b0;
  logic                       range_enable = 1'b1;
  logic [EPOCH_W-1:0]         window_start = '0;
  logic [4:0]                 bin_shift = 5'd12;
  logic [SCHED_INDEX_W-1:0]   search_lag = '0;
  logic [15:0]                hist_markers = 16'd64;
  logic                       txm_valid = 1'b0;
  logic [EPOCH_W-1:0]         txm_epoch = '0;
  logic                       rxm_valid = 1'b0;
  logic [EPOCH_W-1:0]         rxm_epoch = '0;

  logic                       sched_read;
  logic [SCHED_INDEX_W-1:0]   sched_read_index;
  logic                       sched_read_ready;
  logic                       sched_write_waiting;
  logic                       sched_data_valid;
  logic [4*EPOCH_W-1:0]       sched_data;
  logic [3:0]                 sched_data_written;
  logic [SCHED_INDEX_W-1:0]   sched_head;
  logic [SCHED_INDEX_W:0]     sched_count;
  logic [15:0]                sched_overflows;
  logic                       range_valid;
  logic [BIN_W-1:0]           range_peak_bin;
  logic [15:0]                range_peak_count;
  logic [11:0]                range_mean_residual;
  logic [EPOCH_W-1:0]         range_value;
  logic [15:0]                search_stalls;
  logic [15:0]                markers_dropped;
  logic                       hist_cleared;
  logic [15:0]                last_search_cycles;

  sched_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .flush        (flush),
    .txm_valid    (txm_valid),
    .txm_epoch    (txm_epoch),
    .read         (sched_read),
    .read_index   (sched_read_index),
    .read_ready   (sched_read_ready),
    .write_waiting(sched_write_waiting),
    .data_valid   (sched_data_valid),
    .data         (sched_data),
    .data_written (sched_data_written),
    .head         (sched_head),
    .count        (sched_count),
    .overflows    (sched_overflows)
  );

  range_match u_match (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .flush              (flush),
    .range_enable       (range_enable),
    .window_start       (window_start),
    .bin_shift          (bin_shift),
    .search_lag         (search_lag),
    .hist_markers       (hist_markers),
    .rxm_valid          (rxm_valid),
    .rxm_epoch          (rxm_epoch),
    .sched_read         (sched_read),
    .sched_read_index   (sched_read_index),
    .sched_read_ready   (sched_read_ready),
    .sched_write_waiting(sched_write_waiting),
    .sched_data_valid   (sched_data_valid),
    .sched_data         (sched_data),
    .sched_data_written (sched_data_written),
    .sched_head         (sched_head),
    .sched_count        (sched_count),
    .range_valid        (range_valid),
    .range_peak_bin     (range_peak_bin),
    .range_peak_count   (range_peak_count),
    .range_mean_residual(range_mean_residual),
    .range_value        (range_value),
    .search_stalls      (search_stalls),
    .markers_dropped    (markers_dropped),
    .hist_cleared       (hist_cleared),
    .last_search_cycles (last_search_cycles)
  );

  // Checks
  int  errors = 0;
  int  checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(bit ok, string message);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference model, stepped with the units. A search sees the schedule as
  // it stands when its walk starts.
  rtr_range_model model;
  u64             accepted_rx[$];
  search_t        expected_search[$];
  int             expected_steals[$];
  range_t         expected_range[$];
  int             walk_steals;
  bit             walk_running;
  int             searches_done;
  int             ranges_seen;
  int             worst_search;
  int             store_forwards;
  int             hist_forwards[1:3];
  longint         swap_cycle;
  longint         longest_readout;

  function automatic void new_model();
    model = new(u64'(window_start), int'(bin_shift), int'(search_lag), int'(hist_markers));
    accepted_rx.delete();
    expected_search.delete();
    expected_steals.delete();
    expected_range.delete();
  endfunction

  always @(posedge clk) begin
    if (rst_n && model != null) begin
      if (flush) begin
        model.flush();
        accepted_rx.delete();
        expected_search.delete();
        expected_steals.delete();
        expected_range.delete();
        walk_running = 0;
      end else begin
        if (u_match.sched_read && !sched_read_ready) begin
          walk_steals++;
        end

        if (u_match.walk_start) begin
          search_t found;
          range_t  result;
          if (walk_running) begin
            expected_steals.push_back(walk_steals);
          end
          walk_steals = 0;
          walk_running = 1;
          if (model.marker(accepted_rx.pop_front(), found, result)) begin
            expected_range.push_back(result);
          end
          expected_search.push_back(found);
        end else if (u_match.issue && u_match.walk_last) begin
          expected_steals.push_back(walk_steals);
          walk_running = 0;
        end

        if (u_match.marker_take) begin
          accepted_rx.push_back(u64'(rxm_epoch));
        end

        if (u_store.marker_valid) begin
          model.add_marker(u64'(u_store.marker_epoch));
        end
      end
    end
  end

  // Search length and stalls at the end of each search
  logic [15:0] stalls_at_start;
  bit          search_ending = 0;

  always @(posedge clk) begin
    if (rst_n && !flush) begin
      if (u_match.group_leave && u_match.group_first) begin
        stalls_at_start <= search_stalls;
      end
      search_ending <= u_match.group_leave && u_match.group_last;
    end else begin
      search_ending <= 0;
    end
  end

  always @(posedge clk) begin
    if (search_ending && rst_n && !flush) begin
      search_t found;
      int      steals;
      found = expected_search.pop_front();
      steals = (expected_steals.size() != 0) ? expected_steals.pop_front() : 0;
      searches_done++;
      if (int'(last_search_cycles) > worst_search) begin
        worst_search = int'(last_search_cycles);
      end
      check(int'(search_stalls - stalls_at_start) == found.stalls,
            $sformatf("search %0d stalls %0d, model %0d", searches_done,
                      search_stalls - stalls_at_start, found.stalls));
      if (found.stalls == 0) begin
        check(int'(last_search_cycles) == found.cycles + steals,
              $sformatf("search %0d cycles %0d, model %0d plus %0d stolen", searches_done,
                        last_search_cycles, found.cycles, steals));
      end else begin
        check(int'(last_search_cycles) >= found.cycles && int'(last_search_cycles) <= found.cycles + steals,
              $sformatf("search %0d cycles %0d, model %0d plus up to %0d stolen", searches_done,
                        last_search_cycles, found.cycles, steals));
      end
    end
  end

  // Range results
  always @(posedge clk) begin
    if (rst_n && range_valid) begin
      range_t result;
      ranges_seen++;
      check(expected_range.size() != 0, "range result with none expected");
      if (expected_range.size() != 0) begin
        result = expected_range.pop_front();
        check(int'(range_peak_bin) == result.peak_bin && int'(range_peak_count) == result.peak_count
              && int'(range_mean_residual) == result.mean_residual && u64'(range_value) == result.range,
              $sformatf("range bin %0d count %0d mean %0d value %h, model %0d %0d %0d %h",
                        range_peak_bin, range_peak_count, range_mean_residual, range_value,
                        result.peak_bin, result.peak_count, result.mean_residual, result.range));
      end
    end
  end

  // Schedule read latency: data four cycles after an accepted read
  logic [3:0] read_flight = '0;

  always @(posedge clk) begin
    read_flight <= {read_flight[2:0], u_match.issue && !flush};
    if (rst_n) begin
      if (sched_data_valid != read_flight[3]) begin
        check(0, "schedule data out of step with the reads");
      end
    end
  end

  // A histogram half never reads a bin on the edge that writes it, because
  // the macro leaves that read undefined
  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst_n && u_match.u_hist.read[h] && u_match.u_hist.write[h]
          && u_match.u_hist.read_addr[h] == u_match.u_hist.write_addr[h]) begin
        check(0, $sformatf("half %0d reads and writes bin %0d on one edge", h, u_match.u_hist.read_addr[h]));
      end
    end
  end

  // Coverage of the two forwarding paths
  always @(posedge clk) begin
    if (u_store.pins_valid) begin
      store_forwards += $countones(u_store.pins_forward);
    end
    if (u_match.u_hist.pins_valid) begin
      if (u_match.u_hist.pins_forward[0]) begin
        hist_forwards[1]++;
      end else if (u_match.u_hist.pins_forward[1]) begin
        hist_forwards[2]++;
      end else if (u_match.u_hist.pins_forward[2]) begin
        hist_forwards[3]++;
      end
    end
  end

  // Readout length from the swap to the range result
  always @(posedge clk) begin
    if (u_match.swap) begin
      swap_cycle = cycle;
    end
    if (range_valid && cycle - swap_cycle > longest_readout) begin
      longest_readout = cycle - swap_cycle;
    end
  end

  // Histogram contents against the model, both halves
  function automatic logic [31:0] hist_word(int half, int bin);
    if (half == 0) begin
      return u_match.u_hist.g_half[0].u_ram.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin];
    end
    return u_match.u_hist.g_half[1].u_ram.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin];
  endfunction

  task automatic check_histogram(string label);
    int wrong;
    int nonzero;
    wrong = 0;
    nonzero = 0;
    for (int half = 0; half < 2; half++) begin
      for (int bin = 0; bin < 1024; bin++) begin
        logic [31:0] word;
        word = hist_word(half, bin);
        if (word != 0) begin
          nonzero++;
        end
        if ($isunknown(word) || int'(word[31:22]) != model.counts[half][bin]
            || int'(word[21:0]) != model.sums[half][bin]) begin
          if (wrong < 4) begin
            $display("  %s half %0d bin %0d: count %0d sum %0d, model %0d %0d", label, half, bin,
                     word[31:22], word[21:0], model.counts[half][bin], model.sums[half][bin]);
          end
          wrong++;
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d histogram words differ", label, wrong));
    $display("  %s: histogram exact over 2048 words, %0d nonzero", label, nonzero);
  endtask

  // Stimulus helpers
  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic send_tx(u64 epoch);
    txm_valid = 1'b1;
    txm_epoch = EPOCH_W'(epoch);
    step();
    txm_valid = 1'b0;
  endtask

  task automatic send_rx(u64 epoch);
    rxm_valid = 1'b1;
    rxm_epoch = EPOCH_W'(epoch);
    step();
    rxm_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      step();
      if (!u_match.walk_active && !u_match.pending_valid && !u_match.group_valid
          && u_match.queue_used == 0 && !u_match.u_hist.issue_valid && !u_match.u_hist.array_valid
          && !u_match.u_hist.pins_valid && u_match.u_hist.readout_idle
          && !u_match.swap_due && !sched_data_valid && !u_match.compare_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic do_flush();
    flush = 1'b1;
    step();
    flush = 1'b0;
    check(!hist_cleared, "histogram not clearing after a flush");
    while (!hist_cleared) begin
      step();
    end
  endtask

  // Configure, flush and start a fresh model
  task automatic restart(logic [EPOCH_W-1:0] start, logic [4:0] shift, logic [11:0] lag, logic [15:0] markers);
    window_start = start;
    bin_shift = shift;
    search_lag = lag;
    hist_markers = markers;
    new_model();
    do_flush();
  endtask

  // Schedule index i at epoch base + i * spacing
  task automatic fill_schedule(int count, u64 base, u64 spacing);
    for (int i = 0; i < count; i++) begin
      send_tx(base + u64'(i) * spacing);
    end
    step(4);
  endtask

  // A marker that puts entry first of an evenly spaced schedule at the top
  // of the window, so that the run of hits starts there
  function automatic u64 marker_for(u64 base, u64 spacing, int first, int shift);
    return u64'(window_start) + base + u64'(first) * spacing + (u64'(1024) << shift) - 1;
  endfunction

  // Tests
  initial begin
    int      stalls_before;
    int      dropped_before;
    int      overflows_before;
    longint  clear_start;
    u64      base;
    u64      spacing;

    base = 64'h0000_0123_4567_8000;
    new_model();

    // Reset and the clear that follows it
    step(3);
    rst_n = 1'b1;
    clear_start = cycle;
    step();
    check(!hist_cleared, "histogram reports cleared during the clear after reset");
    send_rx(64'h100);
    check(markers_dropped == 16'd1, "marker during the clear not counted as dropped");
    while (!hist_cleared) begin
      step();
    end
    $display("clear after reset: %0d cycles", cycle - clear_start);
    check(cycle - clear_start >= 1024 && cycle - clear_start <= 1030, "clear after reset not 1,024 cycles");
    check(!u_match.walk_active, "a marker during the clear started a search");
    check(!$isunknown({sched_read, sched_data_valid, sched_head, sched_count, sched_overflows, range_valid,
                       search_stalls, markers_dropped, hist_cleared, last_search_cycles}),
          "unknown output after reset");
    check_histogram("after reset");

    // Start remainders, few hits: each search 256 cycles
    $display("start remainders, two hits each");
    for (int r = 0; r < 4; r++) begin
      restart(60'h0000_0000_0010_000, 5'd12, 12'd0, 16'd64);
      spacing = 64'd1 << 21;
      fill_schedule(1024 + r, base, spacing);
      check(int'(sched_count) == 1024 + r, "write count after filling");
      send_rx(marker_for(base, spacing, r, 12));
      wait_idle();
      send_rx(marker_for(base, spacing, r + 1022, 12));
      wait_idle();
      check(last_search_cycles == 16'd256, $sformatf("remainder %0d search %0d cycles", r, last_search_cycles));
      check_histogram($sformatf("remainder %0d", r));
    end

    // The lag is held to 3,072, so that a search reaches back to the oldest
    // of the last 4,096 entries and no further
    $display("largest lag over a wrapped schedule");
    restart(60'h0000_0000_0018_000, 5'd12, 12'd4095, 16'd64);
    spacing = 64'd1 << 21;
    fill_schedule(4200, base, spacing);
    check(sched_count == 13'd4096 && sched_head == 12'd104, "count and head after 4,200 writes");
    send_rx(marker_for(base, spacing, 103, 12));
    wait_idle();
    send_rx(marker_for(base, spacing, 1126, 12));
    wait_idle();
    check(last_search_cycles == 16'd256, "search over a wrapped schedule not 256 cycles");
    check_histogram("largest lag");

    // Start remainders with every walked entry in the window, one bin each
    $display("start remainders, all 1,024 entries in the window");
    for (int r = 0; r < 4; r++) begin
      restart(60'h0000_0000_0020_000, 5'd12, 12'd100, 16'd64);
      spacing = 64'd1 << 12;
      fill_schedule(1024 + 100 + r, base, spacing);
      stalls_before = int'(search_stalls);
      send_rx(marker_for(base, spacing, r, 12));
      wait_idle();
      $display("  remainder %0d: %0d cycles, %0d stalls", r, last_search_cycles,
               int'(search_stalls) - stalls_before);
      check(int'(search_stalls) - stalls_before > 0, "a full window did not stall");
      check_histogram($sformatf("full window remainder %0d", r));
    end

    // A 42-epoch run walks in 256 cycles at every alignment, a 43-epoch one stalls
    $display("42-epoch runs");
    restart(60'h0000_0000_0030_000, 5'd12, 12'd0, 16'd64);
    spacing = 64'd100000;
    fill_schedule(2048, base, spacing);
    for (int a = 0; a < 8; a++) begin
      stalls_before = int'(search_stalls);
      send_rx(marker_for(base, spacing, 1024 + 300 + a, 12));
      wait_idle();
      check(last_search_cycles == 16'd256 && int'(search_stalls) == stalls_before,
            $sformatf("42-epoch run at lane %0d: %0d cycles", a % 4, last_search_cycles));
    end
    check_histogram("42-epoch runs");
    restart(60'h0000_0000_0030_000, 5'd12, 12'd0, 16'd64);
    spacing = 64'd99000;
    fill_schedule(2048, base, spacing);
    send_rx(marker_for(base, spacing, 1024 + 501, 12));
    wait_idle();
    $display("  43-epoch run from lane 1: %0d cycles", last_search_cycles);
    check(last_search_cycles > 16'd256, "a 43-epoch run did not stall");
    check_histogram("43-epoch run");

    // One bin takes every hit: forwarding each cycle and a saturated count
    $display("one bin for 1,024 hits");
    restart(60'h0000_0000_0040_000, 5'd20, 12'd0, 16'd64);
    spacing = 64'd1;
    fill_schedule(1024, base, spacing);
    send_rx(u64'(window_start) + base + (u64'(37) << 20) + 64'd2000);
    wait_idle();
    check_histogram("one bin");
    check(u_match.u_hist.g_half[0].u_ram.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[37][31:22] == 10'd1023,
          "count of the busy bin not saturated");

    // Hits spread at random over four bins, so that a bin comes back one,
    // two, three and more cycles later
    $display("random bins, unsorted schedule");
    restart(60'h0000_0000_0050_000, 5'd14, 12'd0, 16'd64);
    for (int i = 0; i < 1024; i++) begin
      u64 offset;
      offset = ($urandom_range(0, 9) < 8) ? u64'($urandom_range(0, (4 << 14) - 1))
                                          : (u64'(2048) << 14) + u64'($urandom);
      send_tx(base - offset);
    end
    step(4);
    for (int s = 0; s < 3; s++) begin
      send_rx(u64'(window_start) + base + (u64'(s) << 14));
      wait_idle();
    end
    check_histogram("random bins");
    $display("  forwarded from write-back stages 1, 2, 3: %0d %0d %0d",
             hist_forwards[1], hist_forwards[2], hist_forwards[3]);
    check(hist_forwards[1] > 0 && hist_forwards[2] > 0 && hist_forwards[3] > 0,
          "a forwarding distance was not exercised");

    // A marker written during one search is still in the buffer when the
    // next search reaches it
    $display("marker written during a search");
    restart(60'h0000_0000_0060_000, 5'd12, 12'd0, 16'd64);
    for (int lane = 0; lane < 4; lane++) begin
      int forwards_before;
      spacing = 64'd1 << 21;
      fill_schedule(1000 + lane, base, spacing);
      forwards_before = store_forwards;
      send_rx(marker_for(base, spacing, 999 + lane, 12));
      step(29);
      send_rx(marker_for(base, spacing, 999 + lane, 12));
      step(10);
      send_tx(base + u64'(1000 + lane) * spacing);
      wait_idle();
      check(store_forwards > forwards_before, $sformatf("newest entry not taken from the buffer (lane %0d)", lane));
      check(last_search_cycles == 16'd256, "search with a buffered entry not 256 cycles");
      check_histogram($sformatf("buffered entry, start lane %0d", lane));
      restart(60'h0000_0000_0060_000, 5'd12, 12'd0, 16'd64);
    end
    $display("  entries taken from the write buffer: %0d", store_forwards);

    // A fifth waiting write takes one cycle from the search
    $display("write buffer overflow");
    restart(60'h0000_0000_0070_000, 5'd12, 12'd0, 16'd64);
    spacing = 64'd1 << 21;
    fill_schedule(1030, base, spacing);
    overflows_before = int'(sched_overflows);
    send_rx(marker_for(base, spacing, 1028, 12));
    step(20);
    for (int i = 0; i < 5; i++) begin
      send_tx(base + u64'(1030 + i) * spacing);
      step();
    end
    wait_idle();
    check(int'(sched_overflows) == overflows_before + 1, "fifth waiting write not counted");
    check(last_search_cycles == 16'd257, $sformatf("search with a stolen cycle took %0d", last_search_cycles));
    send_rx(marker_for(base, spacing, 1033, 12));
    wait_idle();
    check_histogram("after an overflow");

    // A slot drained right after the last read that took it from the buffer,
    // and filled again at once
    $display("buffer slot drained and refilled behind a read");
    restart(60'h0000_0000_00A0_000, 5'd12, 12'd0, 16'd64);
    spacing = 64'd1 << 20;
    fill_schedule(1020, base, spacing);
    send_rx(base + u64'(window_start) + 64'd5);
    step(5);
    send_rx(marker_for(base, spacing, 1020, 12));
    for (int i = 0; i < 4; i++) begin
      send_tx(base + u64'(1020 + i) * spacing);
      step(3);
    end
    @(posedge clk iff (u_match.issue && u_match.walk_last));
    @(posedge clk iff (u_match.issue && u_match.walk_last));
    #1;
    send_tx(base + (u64'(1) << 40));
    wait_idle();
    check(last_search_cycles == 16'd256, "search over buffered entries not 256 cycles");
    check_histogram("refilled slot");

    // A search starts only on an empty queue: the second of two
    // back-to-back searches waits for the first one's late hits
    $display("back-to-back searches with runs at the end and at the start");
    restart(60'h0000_0000_00B0_000, 5'd12, 12'd0, 16'd64);
    spacing = 64'd100000;
    fill_schedule(1024, base, spacing);
    stalls_before = int'(search_stalls);
    send_rx(marker_for(base, spacing, 1024 - 42, 12));
    step(5);
    send_rx(marker_for(base, spacing, 0, 12));
    wait_idle();
    check(last_search_cycles == 16'd256 && int'(search_stalls) == stalls_before,
          $sformatf("second search %0d cycles, %0d stalls", last_search_cycles,
                    int'(search_stalls) - stalls_before));
    check_histogram("runs at the end and the start");

    // A third received marker during a search is dropped
    $display("received markers during a search");
    dropped_before = int'(markers_dropped);
    send_rx(marker_for(base, spacing, 1030, 12));
    step(10);
    send_rx(marker_for(base, spacing, 1031, 12));
    step(10);
    send_rx(marker_for(base, spacing, 1032, 12));
    wait_idle();
    check(int'(markers_dropped) == dropped_before + 1, "third marker not dropped");
    check_histogram("one waiting, one dropped");

    // Ping-pong: eight searches per half, then readout
    $display("ping-pong readout");
    restart(60'h0000_0000_3FFF_F000, 5'd13, 12'd0, 16'd0);
    spacing = 64'd40000;
    fill_schedule(1500, base, spacing);
    for (int s = 0; s < 20; s++) begin
      send_rx(marker_for(base, spacing, 1100 + (s % 5) * 3, 13) - u64'($urandom_range(0, 90000)));
      step(600);
    end
    wait_idle();
    check(ranges_seen == 2, $sformatf("%0d range results after 20 searches", ranges_seen));
    check_histogram("ping-pong");
    for (int s = 0; s < 4; s++) begin
      send_rx(marker_for(base, spacing, 1100, 13));
      step(600);
    end
    wait_idle();
    check(ranges_seen == 3, "third readout missing");
    $display("  longest readout: %0d cycles from swap to result", longest_readout);
    check(longest_readout > 0 && longest_readout < 1100, "readout longer than 1,100 cycles");

    // Flush in the middle of a search
    $display("flush during a search");
    restart(60'h0000_0000_0090_000, 5'd12, 12'd0, 16'd64);
    spacing = 64'd1 << 12;
    fill_schedule(1100, base, spacing);
    send_rx(marker_for(base, spacing, 76, 12));
    step(100);
    do_flush();
    check(!u_match.walk_active && u_match.queue_used == 0, "search survived a flush");
    fill_schedule(1030, base, spacing);
    send_rx(marker_for(base, spacing, 1020, 12));
    wait_idle();
    check_histogram("after a flush");

    $display("searches %0d, longest %0d cycles, stalls %0d, overflows %0d, dropped %0d, ranges %0d",
             searches_done, worst_search, search_stalls, sched_overflows, markers_dropped, ranges_seen);
    if (errors == 0) begin
      $display("PASS range_match: %0d checks", checks);
    end else begin
      $display("FAIL range_match: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL range_match: timeout");
    $finish;
  end

endmodule
