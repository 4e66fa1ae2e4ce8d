// The range matcher walks 1,024 scheduled transmit epochs for each received
// marker, four per cycle, and bins the lags that fall in the predicted window.
// Reads run ahead of the compare lanes, and each compared group waits in a
// small FIFO until its hits fit into the 32-entry hit queue, which the
// histogram empties at one hit per cycle. The FIFO's credits hold back the
// reads, so a group that does not fit costs exactly one stall cycle.
module range_match
  import rtr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       range_enable,
  input  logic [EPOCH_W-1:0]         window_start,
  input  logic [4:0]                 bin_shift,
  input  logic [SCHED_INDEX_W-1:0]   search_lag,
  input  logic [15:0]                hist_markers,
  input  logic                       rxm_valid,
  input  logic [EPOCH_W-1:0]         rxm_epoch,
  output logic                       sched_read,
  output logic [SCHED_INDEX_W-1:0]   sched_read_index,
  input  logic                       sched_read_ready,
  input  logic                       sched_write_waiting,
  input  logic                       sched_data_valid,
  input  logic [4*EPOCH_W-1:0]       sched_data,
  input  logic [3:0]                 sched_data_written,
  input  logic [SCHED_INDEX_W-1:0]   sched_head,
  input  logic [SCHED_INDEX_W:0]     sched_count,
  output logic                       range_valid,
  output logic [BIN_W-1:0]           range_peak_bin,
  output logic [15:0]                range_peak_count,
  output logic [11:0]                range_mean_residual,
  output logic [EPOCH_W-1:0]         range_value,
  output logic [15:0]                search_stalls,
  output logic [15:0]                markers_dropped,
  output logic                       hist_cleared,
  output logic [15:0]                last_search_cycles,
  input  logic                       bist_clk,
  input  logic                       bist_rst_n,
  input  mbist_op_t                  bist,
  output logic [1:0]                 bist_fail,
  output logic [1:0][5:0]            bist_fail_bit
);

  // Five reads are in flight between issue and the group FIFO, four in the
  // schedule and one in the compare lanes. Seven FIFO entries let groups
  // follow each other without a gap after a stall.
  localparam int READ_LATENCY = 4;
  localparam int GROUP_DEPTH = 7;
  localparam int GROUP_W = 2 + 4 + 4 * (BIN_W + 12);
  localparam int WALK_READS = SCHED_ROWS / 4;

  logic [4:0] bin_scale;

  assign bin_scale = (bin_shift < 5'd12) ? 5'd12 : bin_shift;

  // Received markers, one running and one waiting
  logic                 pending_valid;
  logic [EPOCH_W-1:0]   pending_epoch;
  logic                 pending_clk;
  logic                 walk_start;
  logic                 marker_take;
  logic                 marker_drop;

  assign marker_take = rxm_valid && range_enable && hist_cleared && (!pending_valid || walk_start);
  assign marker_drop = rxm_valid && range_enable && !marker_take;

  rtr_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (marker_take),
    .scan_en  (scan_en),
    .clk_gated(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_epoch <= '0;
    end else begin
      pending_epoch <= rxm_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      markers_dropped <= '0;
    end else begin
      if (flush) begin
        pending_valid <= 1'b0;
      end else if (marker_take) begin
        pending_valid <= 1'b1;
      end else if (walk_start) begin
        pending_valid <= 1'b0;
      end

      if (marker_drop && !flush) begin
        markers_dropped <= markers_dropped + 16'd1;
      end
    end
  end

  // Walk
  logic                       walk_active;
  logic [7:0]                 walk_count;
  logic                       walk_tag;
  logic [10:0]                walk_limit;
  logic [2:0]                 credits;
  logic                       issue;
  logic                       walk_last;
  logic [SCHED_INDEX_W-1:0]   lag;
  logic [SCHED_INDEX_W:0]     reach;
  logic [SCHED_INDEX_W-1:0]   start_index;
  logic [3:0]                 lane_enable;
  logic                       group_leave;

  assign sched_read = walk_active && credits != '0;
  assign issue = sched_read && sched_read_ready;
  assign walk_last = walk_count == 8'(WALK_READS - 1);
  // A walk that follows the last read of another would leave the write
  // buffer no cycle, so it starts a cycle later while the buffer holds an
  // entry.
  assign walk_start = pending_valid
                   && (!walk_active || (issue && walk_last && !sched_write_waiting));

  // Start at the 1,024th index before the lag, or at index 0 while fewer
  // have been written
  assign lag = (search_lag > 12'd3072) ? 12'd3072 : search_lag;
  assign reach = 13'd1024 + 13'(lag);
  assign start_index = (sched_count >= reach) ? sched_head - reach[SCHED_INDEX_W-1:0] : '0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_enable[k] = {1'b0, walk_count, 2'(k)} < walk_limit;
    end
  end

  // Each search keeps its marker, less the window start, in one of two
  // registers, so that the reads of the previous search still in flight
  // compare against their own
  logic [1:0][EPOCH_W-1:0] relative;

  for (genvar t = 0; t < 2; t++) begin : g_relative
    logic               relative_clk;
    logic [EPOCH_W-1:0] value;

    rtr_clock_gate u_gate (
      .clk      (clk),
      .enable   (walk_start && walk_tag != 1'(t)),
      .scan_en  (scan_en),
      .clk_gated(relative_clk)
    );

    always_ff @(posedge relative_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= pending_epoch - window_start;
      end
    end

    assign relative[t] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_count <= '0;
      walk_tag <= 1'b0;
      walk_limit <= '0;
      sched_read_index <= '0;
      credits <= 3'(GROUP_DEPTH);
    end else if (flush) begin
      walk_active <= 1'b0;
      walk_count <= '0;
      credits <= 3'(GROUP_DEPTH);
    end else begin
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_count <= '0;
        walk_tag <= ~walk_tag;
        walk_limit <= sched_count[SCHED_INDEX_W:10] != '0 ? 11'd1024 : 11'(sched_count);
        sched_read_index <= start_index;
      end else if (issue) begin
        walk_count <= walk_count + 8'd1;
        sched_read_index <= sched_read_index + 12'd4;
        if (walk_last) begin
          walk_active <= 1'b0;
        end
      end

      credits <= credits - 3'(issue) + 3'(group_leave);
    end
  end

  // Reads in flight, matched to the schedule's latency
  // The marker of each read is picked a cycle before its data arrives, to
  // keep the select off the compare path.
  logic [READ_LATENCY-2:0]        flight_tag;
  logic [READ_LATENCY-1:0]        flight_first;
  logic [READ_LATENCY-1:0]        flight_last;
  logic [READ_LATENCY-1:0][3:0]   flight_enable;
  logic [EPOCH_W-1:0]             compare_relative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_tag <= '0;
      flight_first <= '0;
      flight_last <= '0;
      flight_enable <= '0;
      compare_relative <= '0;
    end else begin
      flight_tag <= {flight_tag[READ_LATENCY-3:0], walk_tag};
      flight_first <= {flight_first[READ_LATENCY-2:0], walk_count == '0};
      flight_last <= {flight_last[READ_LATENCY-2:0], walk_last};
      flight_enable <= {flight_enable[READ_LATENCY-2:0], lane_enable};
      compare_relative <= relative[flight_tag[READ_LATENCY-2]];
    end
  end

  // Compare lanes
  logic                     compare_valid;
  logic                     compare_first;
  logic                     compare_last;
  logic [3:0]               compare_hit;
  logic [3:0][BIN_W-1:0]    compare_bin;
  logic [3:0][11:0]         compare_residual;

  range_compare u_compare (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .bin_shift    (bin_scale),
    .in_valid     (sched_data_valid),
    .in_first     (flight_first[READ_LATENCY-1]),
    .in_last      (flight_last[READ_LATENCY-1]),
    .in_enable    (flight_enable[READ_LATENCY-1] & sched_data_written),
    .in_relative  (compare_relative),
    .in_epoch     (sched_data),
    .out_valid    (compare_valid),
    .out_first    (compare_first),
    .out_last     (compare_last),
    .out_hit      (compare_hit),
    .out_bin      (compare_bin),
    .out_residual (compare_residual)
  );

  // Groups waiting for the hit queue
  logic                     group_valid;
  logic [GROUP_W-1:0]       group_data;
  logic                     group_first;
  logic                     group_last;
  logic [3:0]               group_hit;
  logic [3:0][BIN_W-1:0]    group_bin;
  logic [3:0][11:0]         group_residual;

  range_group_fifo #(
    .WIDTH(GROUP_W),
    .DEPTH(GROUP_DEPTH)
  ) u_group_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .push      (compare_valid),
    .push_data ({compare_first, compare_last, compare_hit, compare_bin, compare_residual}),
    .pop       (group_leave),
    .head_valid(group_valid),
    .head_data (group_data)
  );

  assign {group_first, group_last, group_hit, group_bin, group_residual} = group_data;

  // Queue entry
  // The histogram takes one hit first, then the group enters if its hits
  // fit. The first group of a search waits for an empty queue and for a due
  // swap of halves, and those cycles are not stalls.
  logic [5:0]   queue_used;
  logic         queue_pop;
  logic [5:0]   queue_left;
  logic [2:0]   group_hits;
  logic         group_fits;
  logic         stall;
  logic         swap_due;
  logic         swap;
  logic         readout_idle;
  logic [BIN_W-1:0] queue_bin;
  logic [11:0]  queue_residual;

  assign queue_pop = queue_used != '0;
  assign queue_left = queue_used - 6'(queue_pop);
  assign group_hits = 3'(group_hit[0]) + 3'(group_hit[1]) + 3'(group_hit[2]) + 3'(group_hit[3]);
  assign swap = swap_due && queue_left == '0 && readout_idle;

  always_comb begin
    if (group_first) begin
      group_fits = queue_left == '0 && (!swap_due || readout_idle);
    end else begin
      group_fits = queue_left + 6'(group_hits) <= 6'(HIT_QUEUE_DEPTH);
    end
  end

  assign group_leave = group_valid && group_fits;
  assign stall = group_valid && !group_first && !group_fits;

  range_hit_queue u_hit_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .push         (group_leave),
    .push_hit     (group_hit),
    .push_bin     (group_bin),
    .push_residual(group_residual),
    .pop          (queue_pop),
    .used         (queue_used),
    .head_bin     (queue_bin),
    .head_residual(queue_residual)
  );

  // Search length, stalls and the count of searches in the half
  logic         search_open;
  logic [15:0]  search_cycles;
  logic [15:0]  half_searches;
  logic [15:0]  half_limit;

  assign half_limit = (hist_markers < 16'd8) ? 16'd8 : hist_markers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_open <= 1'b0;
      search_cycles <= '0;
      half_searches <= '0;
      swap_due <= 1'b0;
      search_stalls <= '0;
      last_search_cycles <= '0;
    end else if (flush) begin
      search_open <= 1'b0;
      half_searches <= '0;
      swap_due <= 1'b0;
    end else begin
      if (group_leave && group_first) begin
        search_open <= 1'b1;
        search_cycles <= 16'd1;
      end else if (search_open && search_cycles != '1) begin
        search_cycles <= search_cycles + 16'd1;
      end

      if (group_leave && group_last) begin
        search_open <= 1'b0;
        last_search_cycles <= (search_cycles == '1) ? search_cycles : search_cycles + 16'd1;
        if (half_searches + 16'd1 >= half_limit) begin
          half_searches <= '0;
          swap_due <= 1'b1;
        end else begin
          half_searches <= half_searches + 16'd1;
        end
      end

      if (swap) begin
        swap_due <= 1'b0;
      end

      if (stall) begin
        search_stalls <= search_stalls + 16'd1;
      end
    end
  end

  // Histogram
  range_hist u_hist (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .flush              (flush),
    .bin_shift          (bin_scale),
    .window_start       (window_start),
    .hit_valid          (queue_pop),
    .hit_bin            (queue_bin),
    .hit_residual       (queue_residual),
    .swap               (swap),
    .readout_idle       (readout_idle),
    .cleared            (hist_cleared),
    .range_valid        (range_valid),
    .range_peak_bin     (range_peak_bin),
    .range_peak_count   (range_peak_count),
    .range_mean_residual(range_mean_residual),
    .range_value        (range_value),
    .bist_clk           (bist_clk),
    .bist_rst_n         (bist_rst_n),
    .bist               (bist),
    .bist_fail          (bist_fail),
    .bist_fail_bit      (bist_fail_bit)
  );

endmodule
