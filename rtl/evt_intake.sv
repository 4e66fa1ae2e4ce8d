// Event intake: pad capture, clock crossing and epoch extension
// The event domain owns the timeline. Its 48-bit tick counter stamps each
// captured event with its low byte, and an eight-word FIFO carries word and
// stamp to the core. The core keeps a copy of the tick count, loaded from a
// Gray-synchronised sample of the counter, and extends every stamp against
// it. A reset of either domain or a slip between copy and counter restarts
// the timeline: flush, reload until the two agree for 16 cycles, then accept.
module evt_intake
  import rtr_pkg::*;
(
  input  logic                evt_clk,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst_n,
  input  logic                evt_soft_reset,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                evt_valid,
  input  logic [15:0]         evt_data,
  input  logic                intake_enable,
  output logic                photon_valid,
  output logic [EPOCH_W-1:0]  photon_epoch,
  output logic [1:0]          photon_channel,
  output logic                txm_valid,
  output logic [EPOCH_W-1:0]  txm_epoch,
  output logic [COARSE_W-1:0] core_tick,
  output logic                timeline_valid,
  output logic                flush,
  output logic [15:0]         events_discarded,
  output logic [15:0]         events_held,
  output logic [15:0]         tdc_errors,
  output logic [15:0]         slip_count,
  output logic                timeline_slip,
  output logic [15:0]         photons,
  output logic [15:0]         tx_markers,
  output logic [COARSE_W-1:0] first_tick
);

  // The published count leads the timeline by the three core registers it
  // passes: two synchroniser stages and the first half of the decode.
  localparam int LEAD = 3;
  localparam int SEGMENT = 16;
  localparam int SEGMENTS = COARSE_W / SEGMENT;
  localparam int CLEAN_CYCLES = 16;
  localparam int WORD_W = 16 + STAMP_W;

  // Resets
  // The FIFO's write side waits for the core as well as the event domain,
  // and its read side for both, so neither side runs while the other is in
  // reset.
  logic evt_rst_n;
  logic write_rst_n;
  logic read_rst_n;
  logic held_rst_n;

  rtr_reset_sync u_evt_reset_sync (
    .clk      (evt_clk),
    .rst_n_in (rst_n & ~evt_soft_reset),
    .test_mode(test_mode),
    .rst_n_out(evt_rst_n)
  );

  rtr_reset_sync u_write_reset_sync (
    .clk      (evt_clk),
    .rst_n_in (rst_n & ~evt_soft_reset & core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_rst_n)
  );

  rtr_reset_sync u_read_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n & evt_rst_n),
    .test_mode(test_mode),
    .rst_n_out(read_rst_n)
  );

  rtr_reset_sync u_held_reset_sync (
    .clk      (clk),
    .rst_n_in (evt_rst_n),
    .test_mode(test_mode),
    .rst_n_out(held_rst_n)
  );

  // Tick counter
  // The counter runs LEAD ticks ahead of the timeline, the time its Gray
  // copy takes to reach the core's decoded count. That count is then the
  // value of the core's next cycle and loads the copy with no adder. Stamps
  // take the low byte back by LEAD.
  logic [COARSE_W-1:0] tick_ahead;
  logic [COARSE_W-1:0] tick_ahead_next;
  logic [COARSE_W-1:0] tick_gray;

  assign tick_ahead_next = tick_ahead + 1'b1;

  always_ff @(posedge evt_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      tick_ahead <= COARSE_W'(LEAD);
      tick_gray <= COARSE_W'(LEAD) ^ (COARSE_W'(LEAD) >> 1);
    end else begin
      tick_ahead <= tick_ahead_next;
      tick_gray <= tick_ahead_next ^ (tick_ahead_next >> 1);
    end
  end

  // Pad capture
  logic               capture_valid;
  logic [15:0]        capture_data;
  logic [STAMP_W-1:0] capture_stamp;

  always_ff @(posedge evt_clk or negedge evt_rst_n) begin
    if (!evt_rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= evt_valid;
  end

  always_ff @(posedge evt_clk) begin
    capture_data <= evt_data;
    capture_stamp <= tick_ahead[STAMP_W-1:0] - STAMP_W'(LEAD);
  end

  // Clock crossing
  logic              write_ready;
  logic              read_valid;
  logic [WORD_W-1:0] read_word;

  evt_fifo #(
    .WIDTH(WORD_W)
  ) u_fifo (
    .write_clk  (evt_clk),
    .write_rst_n(write_rst_n),
    .read_clk   (clk),
    .read_rst_n (read_rst_n),
    .scan_en    (scan_en),
    .write_valid(capture_valid),
    .write_data ({capture_data, capture_stamp}),
    .write_ready(write_ready),
    .read_valid (read_valid),
    .read_data  (read_word)
  );

  // Events held off at the write side
  // The decision is registered once before it steps the count, because a
  // core reset closes the write side at any point of an evt_clk cycle.
  logic        held_pending;
  logic [15:0] held_count;
  logic [15:0] held_count_next;
  logic [15:0] held_gray;

  assign held_count_next = held_count + {15'd0, held_pending};

  always_ff @(posedge evt_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      held_pending <= 1'b0;
      held_count <= '0;
      held_gray <= '0;
    end else begin
      held_pending <= capture_valid & ~write_ready;
      held_count <= held_count_next;
      held_gray <= held_count_next ^ (held_count_next >> 1);
    end
  end

  rtr_gray_sync #(
    .WIDTH(16)
  ) u_held_sync (
    .clk   (clk),
    .rst_n (held_rst_n),
    .gray  (held_gray),
    .binary(events_held)
  );

  // Core view of the tick counter
  // The read side's reset asserts either with the core's or from
  // evt_soft_reset, a core register, so it never falls at a random point of
  // a clk cycle and the core logic below needs no guard against it.
  logic                read_open;
  logic [COARSE_W-1:0] tick_gray_sync;
  logic [COARSE_W-1:0] segment_prefix_next;
  logic [COARSE_W-1:0] segment_prefix;
  logic [COARSE_W-1:0] tick_count;
  logic [15:0]         tick_difference;
  logic                within_one;
  logic                within_two;

  for (genvar i = 0; i < COARSE_W; i++) begin : g_tick_sync
    rtr_sync u_sync (
      .clk  (clk),
      .rst_n(read_rst_n),
      .d    (tick_gray[i]),
      .q    (tick_gray_sync[i])
    );
  end

  // Gray decode in two registered halves
  // A binary bit is the parity of every Gray bit at and above it. The first
  // half takes that parity inside each 16-bit segment, the second adds the
  // parities of the segments above, so neither half is a 48-gate chain.
  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      segment_prefix_next[segment * SEGMENT + SEGMENT - 1] = tick_gray_sync[segment * SEGMENT + SEGMENT - 1];
      for (int i = SEGMENT - 2; i >= 0; i--)
        segment_prefix_next[segment * SEGMENT + i] = segment_prefix_next[segment * SEGMENT + i + 1] ^
                                                     tick_gray_sync[segment * SEGMENT + i];
    end
  end

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n)
      segment_prefix <= '0;
    else
      segment_prefix <= segment_prefix_next;
  end

  always_comb begin
    logic upper_parity;

    upper_parity = 1'b0;
    for (int segment = SEGMENTS - 1; segment >= 0; segment--) begin
      for (int i = 0; i < SEGMENT; i++)
        tick_count[segment * SEGMENT + i] = segment_prefix[segment * SEGMENT + i] ^ upper_parity;
      upper_parity = upper_parity ^ segment_prefix[segment * SEGMENT];
    end
  end

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_open <= 1'b0;
    else
      read_open <= 1'b1;
  end

  assign tick_difference = tick_count[15:0] - core_tick[15:0] - 16'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      within_one <= 1'b0;
      within_two <= 1'b0;
    end else begin
      within_one <= tick_difference == 16'd0 || tick_difference == 16'd1 || tick_difference == 16'hFFFF;
      within_two <= tick_difference <= 16'd2 || tick_difference >= 16'hFFFE;
    end
  end

  // Timeline
  typedef enum logic [1:0] {
    TIMELINE_START,
    TIMELINE_SYNC,
    TIMELINE_RUN
  } timeline_state_t;

  timeline_state_t timeline_state;
  logic            compare_ready;
  logic [3:0]      clean_count;

  // The comparison lags a reload by one cycle, so compare_ready skips that
  // cycle before clean cycles are counted.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timeline_state <= TIMELINE_START;
      compare_ready <= 1'b0;
      clean_count <= '0;
      core_tick <= '0;
      timeline_valid <= 1'b0;
      flush <= 1'b0;
      timeline_slip <= 1'b0;
      slip_count <= '0;
    end else begin
      core_tick <= core_tick + 1'b1;
      flush <= 1'b0;
      timeline_slip <= 1'b0;

      case (timeline_state)
        TIMELINE_START: begin
          flush <= 1'b1;
          timeline_valid <= 1'b0;
          core_tick <= tick_count;
          compare_ready <= 1'b0;
          clean_count <= '0;
          timeline_state <= TIMELINE_SYNC;
        end

        TIMELINE_SYNC: begin
          if (!read_open || (compare_ready && !within_one)) begin
            core_tick <= tick_count;
            compare_ready <= 1'b0;
            clean_count <= '0;
          end else if (!compare_ready) begin
            compare_ready <= 1'b1;
          end else if (clean_count == 4'(CLEAN_CYCLES - 1)) begin
            timeline_valid <= 1'b1;
            timeline_state <= TIMELINE_RUN;
          end else begin
            clean_count <= clean_count + 1'b1;
          end
        end

        TIMELINE_RUN: begin
          if (!read_open) begin
            timeline_valid <= 1'b0;
            timeline_state <= TIMELINE_START;
          end else if (!within_two) begin
            timeline_valid <= 1'b0;
            timeline_slip <= 1'b1;
            slip_count <= slip_count + 1'b1;
            timeline_state <= TIMELINE_START;
          end
        end

        default: begin
          timeline_state <= TIMELINE_START;
        end
      endcase
    end
  end

  // Ticks accepted since timeline_valid was set, saturating
  // An event taken before the timeline became valid is discarded even if it
  // reaches the core later, so acceptance follows the timeline and not the
  // crossing. The copy may sit one tick either side of the counter, so the
  // count starts at one and no event taken after timeline_valid is lost.
  logic [STAMP_W-1:0] valid_ticks;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      valid_ticks <= 8'd1;
    else if (!timeline_valid)
      valid_ticks <= 8'd1;
    else if (valid_ticks != '1)
      valid_ticks <= valid_ticks + 1'b1;
  end

  // Epoch extension
  // The event's tick is the latest one at or before the copy whose low byte
  // equals the stamp. The FIFO holds eight words, so the age stays far below
  // 256 ticks.
  logic [15:0]         read_event;
  logic [STAMP_W-1:0]  read_stamp;
  logic [STAMP_W-1:0]  age;
  logic                accept;
  logic                borrow;
  logic [COARSE_W-1:0] coarse;
  logic                deliver;
  logic                epoch_clk;

  assign read_event = read_word[WORD_W-1:STAMP_W];
  assign read_stamp = read_word[STAMP_W-1:0];
  assign age = core_tick[STAMP_W-1:0] - read_stamp;
  assign accept = read_valid & timeline_valid & intake_enable & (age <= valid_ticks);
  assign borrow = read_stamp > core_tick[STAMP_W-1:0];
  assign coarse = {core_tick[COARSE_W-1:STAMP_W] - {{(COARSE_W - STAMP_W - 1){1'b0}}, borrow}, read_stamp};
  assign deliver = accept & ~read_event[15];

  // The output registers' gates also open in reset, so that their reset
  // values load in a simulator that never sees core_rst_n fall.
  rtr_clock_gate u_epoch_gate (
    .clk      (clk),
    .enable   (deliver | ~core_rst_n),
    .scan_en  (scan_en),
    .clk_gated(epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      photon_epoch <= '0;
      photon_channel <= '0;
    end else begin
      photon_epoch <= {coarse, read_event[FINE_W-1:0]};
      photon_channel <= read_event[13:12];
    end
  end

  assign txm_epoch = photon_epoch;

  // First accepted tick after each restart
  logic first_pending;
  logic first_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      first_pending <= 1'b1;
    else if (flush)
      first_pending <= 1'b1;
    else if (accept)
      first_pending <= 1'b0;
  end

  rtr_clock_gate u_first_gate (
    .clk      (clk),
    .enable   ((accept & first_pending) | ~core_rst_n),
    .scan_en  (scan_en),
    .clk_gated(first_clk)
  );

  always_ff @(posedge first_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      first_tick <= '0;
    else
      first_tick <= coarse;
  end

  // Streams and counters
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      photon_valid <= 1'b0;
      txm_valid <= 1'b0;
      photons <= '0;
      tx_markers <= '0;
      tdc_errors <= '0;
      events_discarded <= '0;
    end else begin
      photon_valid <= deliver & ~read_event[14];
      txm_valid <= deliver & read_event[14];
      photons <= photons + {15'd0, deliver & ~read_event[14]};
      tx_markers <= tx_markers + {15'd0, deliver & read_event[14]};
      tdc_errors <= tdc_errors + {15'd0, accept & read_event[15]};
      events_discarded <= events_discarded + {15'd0, read_valid & ~accept};
    end
  end

endmodule
