// Unit testbench for the result port
`timescale 1ns / 1ps

module result_tx_tb;
  import rtr_pkg::*;
  import rtr_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic                flush = 1'b0;
  logic                result_enable = 1'b1;
  logic                range_valid = 1'b0;
  logic [BIN_W-1:0]    range_peak_bin = '0;
  logic [15:0]         range_peak_count = '0;
  logic [11:0]         range_mean_residual = '0;
  logic [EPOCH_W-1:0]  range_value = '0;
  logic                rxm_valid = 1'b0;
  logic [EPOCH_W-1:0]  rxm_epoch = '0;
  logic [PHASE_W-1:0]  nco_rate = '0;
  logic                offset_valid = 1'b0;
  logic [COARSE_W-1:0] offset_value = '0;
  logic                res_valid;
  logic [15:0]         res_data;
  logic [15:0]         packets_dropped;

  result_tx dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .flush              (flush),
    .result_enable      (result_enable),
    .range_valid        (range_valid),
    .range_peak_bin     (range_peak_bin),
    .range_peak_count   (range_peak_count),
    .range_mean_residual(range_mean_residual),
    .range_value        (range_value),
    .rxm_valid          (rxm_valid),
    .rxm_epoch          (rxm_epoch),
    .nco_rate           (nco_rate),
    .offset_valid       (offset_valid),
    .offset_value       (offset_value),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .packets_dropped    (packets_dropped)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // Reference: one waiting packet per type, a word queue for the packet
  // being sent, oldest waiting packet first, range first on a tie
  typedef logic [15:0] words_t[$];

  logic [15:0] send_queue[$];
  logic [15:0] range_slot[$];
  logic [15:0] marker_slot[$];
  bit          range_full = 1'b0;
  bit          marker_full = 1'b0;
  bit          marker_filling = 1'b0;
  u64          filling_epoch;
  u64          filling_rate;
  longint      range_ready_at = 0;
  longint      marker_ready_at = 0;
  logic [15:0] expected_word = 16'h0000;
  bit          expected_valid = 1'b0;
  int          dropped = 0;
  int          cancelled = 0;
  int          range_sent = 0;
  int          marker_sent = 0;
  int          same_cycle = 0;
  longint      cycle = 0;

  task automatic model_cycle();
    bit take_range;
    bit take_marker;
    bit range_now;
    bit marker_now;
    bit marker_busy;

    // Sender
    take_range = 1'b0;
    take_marker = 1'b0;
    if (send_queue.size() == 0) begin
      if (range_full && (!marker_full || range_ready_at <= marker_ready_at))
        take_range = 1'b1;
      else if (marker_full)
        take_marker = 1'b1;
    end
    expected_valid = 1'b0;
    expected_word = 16'h0000;
    if (send_queue.size() > 0) begin
      expected_valid = 1'b1;
      expected_word = send_queue.pop_front();
    end else if (take_range) begin
      send_queue = range_slot;
      range_full = 1'b0;
      range_sent++;
    end else if (take_marker) begin
      send_queue = marker_slot;
      marker_full = 1'b0;
      marker_sent++;
    end
    if (take_range || take_marker) begin
      expected_valid = 1'b1;
      expected_word = send_queue.pop_front();
    end

    // Packets formed this cycle
    range_now = 1'b0;
    marker_now = 1'b0;
    if (range_valid && result_enable) begin
      if (range_full) begin
        dropped++;
      end else begin
        range_t result;
        result.peak_bin = int'(range_peak_bin);
        result.peak_count = int'(range_peak_count);
        result.mean_residual = int'(range_mean_residual);
        result.range = u64'(range_value);
        range_packet(result, range_slot);
        range_full = 1'b1;
        range_ready_at = cycle;
        range_now = 1'b1;
      end
    end
    // A slot that waits for its offset is as busy as a full one
    marker_busy = marker_full || marker_filling;
    if (offset_valid && marker_filling) begin
      marker_packet(filling_epoch, filling_rate, u64'(offset_value), marker_slot);
      marker_full = 1'b1;
      marker_filling = 1'b0;
      marker_ready_at = cycle;
      marker_now = 1'b1;
    end else if (flush) begin
      marker_filling = 1'b0;
    end
    // A flush in the forming cycle cancels the packet, which is neither sent
    // nor dropped
    if (rxm_valid && result_enable) begin
      if (marker_busy) begin
        dropped++;
      end else if (flush) begin
        cancelled++;
      end else begin
        marker_filling = 1'b1;
        filling_epoch = u64'(rxm_epoch);
        filling_rate = u64'(nco_rate);
      end
    end
    if (range_now && marker_now)
      same_cycle++;
  endtask

  // Compare every cycle
  bit checking = 1'b0;
  int in_packet = 0;

  logic [15:0] packet_words[$];
  u64          seen_epochs[$];
  u64          seen_offsets[$];

  always @(posedge clk) begin
    if (checking) begin
      model_cycle();
      cycle++;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      if (res_valid !== expected_valid || res_data !== expected_word)
        fail($sformatf("port %b %h, expected %b %h", res_valid, res_data, expected_valid, expected_word));
      if (!res_valid && res_data !== 16'h0000)
        fail("res_data not 0 while res_valid is low");
      if (in_packet > 0) begin
        if (!res_valid)
          fail("gap inside a packet");
        packet_words.push_back(res_data);
        in_packet--;
        if (in_packet == 0 && packet_words[0] == 16'h200A) begin
          seen_epochs.push_back({packet_words[4][11:0], packet_words[3], packet_words[2], packet_words[1]});
          seen_offsets.push_back({packet_words[10], packet_words[9], packet_words[8]});
        end
      end else if (res_valid) begin
        in_packet = int'(res_data[7:0]);
        packet_words = '{res_data};
        if (res_data != 16'h1007 && res_data != 16'h200A)
          fail($sformatf("bad header %h", res_data));
      end
      if (packets_dropped != 16'(dropped))
        fail($sformatf("PACKETS_DROPPED %0d, expected %0d", packets_dropped, dropped));
    end
  end

  // Stimulus: a marker's offset follows one cycle after it, as the offset
  // estimator gives it, unless a flush came with the marker
  bit range_next = 1'b0;

  task automatic drive(int range_percent, int marker_percent, int both_percent, int flush_percent = 0);
    bit marker;
    @(posedge clk);
    #1;
    range_valid = 1'b0;
    offset_valid = rxm_valid && !flush;
    offset_value = 48'({$urandom(), $urandom()});
    rxm_valid = 1'b0;
    flush = $urandom_range(99) < flush_percent;
    marker = $urandom_range(99) < marker_percent;
    // A range result in the cycle of a marker's offset makes both packets
    // ready together
    if (range_next || $urandom_range(99) < range_percent)
      range_valid = 1'b1;
    range_next = 1'b0;
    if ($urandom_range(99) < both_percent) begin
      marker = 1'b1;
      range_next = 1'b1;
    end
    if (marker) begin
      rxm_valid = 1'b1;
      rxm_epoch = 60'({$urandom(), $urandom()});
    end
    range_peak_bin = 10'($urandom());
    range_peak_count = 16'($urandom_range(1023));
    range_mean_residual = 12'($urandom());
    range_value = 60'({$urandom(), $urandom()});
    nco_rate = 48'({$urandom(), $urandom()});
  endtask

  // One cycle with or without a marker and a flush, nothing else
  task automatic drive_marker(bit marker, bit flush_now);
    @(posedge clk);
    #1;
    range_valid = 1'b0;
    offset_valid = rxm_valid && !flush;
    offset_value = 48'({$urandom(), $urandom()});
    rxm_valid = marker;
    rxm_epoch = 60'({$urandom(), $urandom()});
    nco_rate = 48'({$urandom(), $urandom()});
    flush = flush_now;
  endtask

  // Flush one cycle before (-1), in (0) or after (+1) the cycle in which
  // marker A forms. Marker B comes in the next cycle, when A would still wait
  // for its offset, and marker C after the port has drained.
  task automatic flush_near_marker(int shift);
    u64 epochs[3];
    u64 offsets[3];
    u64 expected_epochs[$];
    u64 expected_offsets[$];
    int dropped_before;
    int seen_before;
    int dropped_added;
    int cancelled_added;

    repeat (20) drive_marker(0, 0);
    dropped_before = int'(packets_dropped);
    seen_before = seen_epochs.size();

    drive_marker(0, shift == -1);
    drive_marker(1, shift == 0);
    epochs[0] = u64'(rxm_epoch);
    drive_marker(1, shift == 1);
    epochs[1] = u64'(rxm_epoch);
    offsets[0] = u64'(offset_value);
    drive_marker(0, 0);
    offsets[1] = u64'(offset_value);
    repeat (30) drive_marker(0, 0);
    drive_marker(1, 0);
    epochs[2] = u64'(rxm_epoch);
    drive_marker(0, 0);
    offsets[2] = u64'(offset_value);
    repeat (30) drive_marker(0, 0);

    // With A cancelled, B finds the slot free. Otherwise A is sent and B is
    // dropped.
    if (shift == 0) begin
      expected_epochs = '{epochs[1], epochs[2]};
      expected_offsets = '{offsets[1], offsets[2]};
    end else begin
      expected_epochs = '{epochs[0], epochs[2]};
      expected_offsets = '{offsets[0], offsets[2]};
    end
    dropped_added = int'(packets_dropped) - dropped_before;
    cancelled_added = 3 - (seen_epochs.size() - seen_before) - dropped_added;
    if (dropped_added != (shift == 0 ? 0 : 1))
      fail($sformatf("flush at %0d: PACKETS_DROPPED rose by %0d", shift, dropped_added));
    if (cancelled_added != (shift == 0 ? 1 : 0))
      fail($sformatf("flush at %0d: %0d of 3 markers neither sent nor dropped", shift, cancelled_added));
    if (seen_epochs.size() - seen_before != 2) begin
      fail($sformatf("flush at %0d: %0d marker packets sent, expected 2", shift, seen_epochs.size() - seen_before));
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (seen_epochs[seen_before + index] != expected_epochs[index]
            || seen_offsets[seen_before + index] != expected_offsets[index])
          fail($sformatf("flush at %0d: packet %0d carries epoch %h offset %h, expected %h %h", shift, index,
                         seen_epochs[seen_before + index], seen_offsets[seen_before + index],
                         expected_epochs[index], expected_offsets[index]));
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    #23;
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    // Sparse packets, then dense ones that meet and drop
    repeat (3000) drive(1, 1, 0);
    repeat (3000) drive(8, 8, 2);
    repeat (2000) drive(30, 30, 10);

    // Disabled: nothing new is formed, packets already formed still go
    repeat (50) begin
      drive(20, 20, 0);
      if ($urandom_range(9) == 0)
        result_enable = ~result_enable;
    end
    result_enable = 1'b0;
    repeat (500) drive(20, 20, 5);
    result_enable = 1'b1;
    repeat (1000) drive(5, 5, 5);
    repeat (40) drive(0, 0, 0);

    // Both ready in one cycle with the sender idle: range goes first
    drive(0, 0, 100);
    drive(0, 0, 0);
    drive(0, 0, 0);
    for (int i = 0; i < 5 && !res_valid; i++)
      @(negedge clk);
    if (!(res_valid && res_data == 16'h1007))
      fail($sformatf("range packet did not go first: %b %h", res_valid, res_data));
    repeat (8) @(negedge clk);
    if (!(res_valid && res_data == 16'h200A))
      fail($sformatf("marker packet did not follow the range packet: %b %h", res_valid, res_data));
    repeat (30) drive(0, 0, 0);

    // Flush around the cycle in which a marker packet forms
    for (int shift = -1; shift <= 1; shift++)
      flush_near_marker(shift);

    // Flushes among dense packets
    repeat (3000) drive(20, 30, 10, 4);
    repeat (40) drive(0, 0, 0);
    checking = 1'b0;

    // Reset in the middle of a packet cuts it
    drive(0, 0, 100);
    drive(0, 0, 0);
    drive(0, 0, 0);
    drive(0, 0, 0);
    repeat (3) @(posedge clk);
    if (!res_valid)
      fail("no packet in progress before the reset");
    #2 rst_n = 1'b0;
    #1;
    if (res_valid !== 1'b0 || res_data !== 16'h0000 || packets_dropped !== 16'h0000)
      fail("reset did not clear the port");
    @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (res_valid !== 1'b0)
      fail("packet resumed after reset");

    $display("range packets %0d, marker packets %0d, dropped %0d, cancelled by a flush %0d, met in one cycle %0d",
             range_sent, marker_sent, dropped, cancelled, same_cycle);
    if (errors == 0)
      $display("PASS result_tx");
    else
      $display("FAIL result_tx: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("timeout");
    $finish;
  end

endmodule
