// Result port: range and marker packets of 16-bit words
// Each packet type has one waiting slot, filled when the packet is formed.
// The sender copies the oldest waiting packet into its own word buffer and
// sends header and payload on consecutive cycles, so one packet of each
// type can wait while another goes out. res_valid and res_data come
// straight from registers.
module result_tx
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic                 result_enable,
  input  logic                 range_valid,
  input  logic [BIN_W-1:0]     range_peak_bin,
  input  logic [15:0]          range_peak_count,
  input  logic [11:0]          range_mean_residual,
  input  logic [EPOCH_W-1:0]   range_value,
  input  logic                 rxm_valid,
  input  logic [EPOCH_W-1:0]   rxm_epoch,
  input  logic [PHASE_W-1:0]   nco_rate,
  input  logic                 offset_valid,
  input  logic [COARSE_W-1:0]  offset_value,
  output logic                 res_valid,
  output logic [RESULT_W-1:0]  res_data,
  output logic [15:0]          packets_dropped
);

  localparam logic [15:0] RANGE_HEADER = 16'h1007;
  localparam logic [15:0] MARKER_HEADER = 16'h200A;
  localparam int RANGE_WORDS = 7;
  localparam int MARKER_WORDS = 10;
  localparam int BUFFER_W = MARKER_WORDS * 16;

  // Every clock gate here also opens while rst_n is low, so that reset
  // values load even in a simulator that starts with the reset asserted.

  // Sender control, declared first because the slots watch it
  logic       sending;
  logic [3:0] words_left;
  logic       start;
  logic       take_range;
  logic       take_marker;

  // Range slot
  logic                 range_waiting;
  logic                 range_form;
  logic                 range_drop;
  logic [BIN_W-1:0]     slot_bin;
  logic [BIN_W-1:0]     slot_count;
  logic [11:0]          slot_mean;
  logic [EPOCH_W-1:0]   slot_range;
  logic                 range_clk;

  assign range_form = range_valid & result_enable & (~range_waiting | take_range);
  assign range_drop = range_valid & result_enable & range_waiting & ~take_range;

  rtr_clock_gate u_range_gate (
    .clk      (clk),
    .enable   (range_form | ~rst_n),
    .scan_en  (scan_en),
    .clk_gated(range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_bin <= '0;
      slot_count <= '0;
      slot_mean <= '0;
      slot_range <= '0;
    end else begin
      slot_bin <= range_peak_bin;
      slot_count <= range_peak_count[BIN_W-1:0];
      slot_mean <= range_mean_residual;
      slot_range <= range_value;
    end
  end

  // Marker slot
  // The epoch and rate are taken when the marker is detected, and the
  // packet is complete when its offset follows a cycle later. A slot that
  // waits for its offset is busy like a full one. A flush in the cycle the
  // marker forms cancels that offset, so the slot is not marked filling.
  logic                 marker_filling;
  logic                 marker_waiting;
  logic                 marker_busy;
  logic                 marker_form;
  logic                 marker_drop;
  logic                 marker_done;
  logic [EPOCH_W-1:0]   slot_epoch;
  logic [PHASE_W-1:0]   slot_rate;
  logic [COARSE_W-1:0]  slot_offset;
  logic                 marker_clk;
  logic                 offset_clk;

  assign marker_busy = marker_filling | (marker_waiting & ~take_marker);
  assign marker_form = rxm_valid & result_enable & ~marker_busy;
  assign marker_drop = rxm_valid & result_enable & marker_busy;
  assign marker_done = offset_valid & marker_filling;

  rtr_clock_gate u_marker_gate (
    .clk      (clk),
    .enable   (marker_form | ~rst_n),
    .scan_en  (scan_en),
    .clk_gated(marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_epoch <= '0;
      slot_rate <= '0;
    end else begin
      slot_epoch <= rxm_epoch;
      slot_rate <= nco_rate;
    end
  end

  rtr_clock_gate u_offset_gate (
    .clk      (clk),
    .enable   (marker_done | ~rst_n),
    .scan_en  (scan_en),
    .clk_gated(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n)
      slot_offset <= '0;
    else
      slot_offset <= offset_value;
  end

  // Slot states and arrival order
  // range_older says which waiting packet came first. A range and a marker
  // packet ready in the same cycle leave range first.
  logic range_older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_waiting <= 1'b0;
      marker_filling <= 1'b0;
      marker_waiting <= 1'b0;
      range_older <= 1'b1;
      packets_dropped <= '0;
    end else begin
      if (range_form)
        range_waiting <= 1'b1;
      else if (take_range)
        range_waiting <= 1'b0;

      if (marker_form && !flush)
        marker_filling <= 1'b1;
      else if (marker_done || flush)
        marker_filling <= 1'b0;

      if (marker_done)
        marker_waiting <= 1'b1;
      else if (take_marker)
        marker_waiting <= 1'b0;

      if (range_form && marker_done)
        range_older <= 1'b1;
      else if (range_form)
        range_older <= ~(marker_waiting & ~take_marker);
      else if (marker_done)
        range_older <= range_waiting & ~take_range;

      packets_dropped <= packets_dropped + 16'(range_drop) + 16'(marker_drop);
    end
  end

  // Sender
  logic                buffer_clk;
  logic [BUFFER_W-1:0] buffer;

  assign start = !sending || words_left == 4'd0;
  assign take_range = start && range_waiting && (range_older || !marker_waiting);
  assign take_marker = start && marker_waiting && !(range_older && range_waiting);

  rtr_clock_gate u_buffer_gate (
    .clk      (clk),
    .enable   (take_range | take_marker | (sending & words_left != 4'd0) | ~rst_n),
    .scan_en  (scan_en),
    .clk_gated(buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n)
      buffer <= '0;
    else if (take_range)
      buffer <= BUFFER_W'({4'd0, slot_range[59:48], slot_range[47:0], 4'd0, slot_mean,
                           6'd0, slot_count, 6'd0, slot_bin});
    else if (take_marker)
      buffer <= {slot_offset, slot_rate, 4'd0, slot_epoch};
    else
      buffer <= {16'd0, buffer[BUFFER_W-1:16]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      words_left <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (take_range) begin
      sending <= 1'b1;
      words_left <= 4'(RANGE_WORDS);
      res_valid <= 1'b1;
      res_data <= RANGE_HEADER;
    end else if (take_marker) begin
      sending <= 1'b1;
      words_left <= 4'(MARKER_WORDS);
      res_valid <= 1'b1;
      res_data <= MARKER_HEADER;
    end else if (sending && words_left != 4'd0) begin
      words_left <= words_left - 1'b1;
      res_valid <= 1'b1;
      res_data <= buffer[15:0];
    end else begin
      sending <= 1'b0;
      res_valid <= 1'b0;
      res_data <= '0;
    end
  end

endmodule
