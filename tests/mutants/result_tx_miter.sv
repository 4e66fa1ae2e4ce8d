// Result port against its mutant, with every register paired
module result_tx_miter
  import rtr_pkg::*;
#(
  parameter int SPACING = 64,
  parameter int WAIT_LIMIT = 22
) (
  input logic                clk,
  input logic                rst_n_next,
  input logic                scan_en_next,
  input logic                flush_next,
  input logic                result_enable_next,
  input logic                range_valid_next,
  input logic [BIN_W-1:0]    range_peak_bin_next,
  input logic [15:0]         range_peak_count_next,
  input logic [11:0]         range_mean_residual_next,
  input logic [EPOCH_W-1:0]  range_value_next,
  input logic                rxm_valid_next,
  input logic [EPOCH_W-1:0]  rxm_epoch_next,
  input logic [PHASE_W-1:0]  nco_rate_next,
  input logic                offset_valid_next,
  input logic [COARSE_W-1:0] offset_value_next
);

  // Inputs change only on the core clock
  // Every input of the result port comes from a core register, and the core
  // reset leaves its synchroniser on the clock edge.
  logic                rst_n;
  logic                scan_en;
  logic                flush;
  logic                result_enable;
  logic                range_valid;
  logic [BIN_W-1:0]    range_peak_bin;
  logic [15:0]         range_peak_count;
  logic [11:0]         range_mean_residual;
  logic [EPOCH_W-1:0]  range_value;
  logic                rxm_valid;
  logic [EPOCH_W-1:0]  rxm_epoch;
  logic [PHASE_W-1:0]  nco_rate;
  logic                offset_valid;
  logic [COARSE_W-1:0] offset_value;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    scan_en <= scan_en_next;
    flush <= flush_next;
    result_enable <= result_enable_next;
    range_valid <= range_valid_next;
    range_peak_bin <= range_peak_bin_next;
    range_peak_count <= range_peak_count_next;
    range_mean_residual <= range_mean_residual_next;
    range_value <= range_value_next;
    rxm_valid <= rxm_valid_next;
    rxm_epoch <= rxm_epoch_next;
    nco_rate <= nco_rate_next;
    offset_valid <= offset_valid_next;
    offset_value <= offset_value_next;
  end

  clock_rule u_clock_rule (
    .clk  (clk),
    .rst_n(rst_n)
  );

  result_tx gold (
    .clk, .rst_n, .scan_en, .flush, .result_enable, .range_valid, .range_peak_bin, .range_peak_count,
    .range_mean_residual, .range_value, .rxm_valid, .rxm_epoch, .nco_rate, .offset_valid,
    .offset_value, .res_valid(), .res_data(), .packets_dropped()
  );

  result_tx_mutant gate (
    .clk, .rst_n, .scan_en, .flush, .result_enable, .range_valid, .range_peak_bin, .range_peak_count,
    .range_mean_residual, .range_value, .rxm_valid, .rxm_epoch, .nco_rate, .offset_valid,
    .offset_value, .res_valid(), .res_data(), .packets_dropped()
  );

  // Cycles since the last range result, held at its top value
  logic [7:0] since_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_range <= '1;
    end else if (range_valid) begin
      since_range <= '0;
    end else if (since_range != '1) begin
      since_range <= since_range + 1'b1;
    end
  end

  // Range results at least SPACING cycles apart
  // The histogram readout guarantees this, see range_hist_spacing.
  always_comb begin
    if (range_valid)
      assume (since_range >= 8'(SPACING - 1));
  end

  // Outputs and every register equal
  always_comb begin
    assert (gold.res_valid == gate.res_valid);
    assert (gold.res_data == gate.res_data);
    assert (gold.packets_dropped == gate.packets_dropped);
    assert (gold.slot_bin == gate.slot_bin);
    assert (gold.slot_count == gate.slot_count);
    assert (gold.slot_mean == gate.slot_mean);
    assert (gold.slot_range == gate.slot_range);
    assert (gold.slot_epoch == gate.slot_epoch);
    assert (gold.slot_rate == gate.slot_rate);
    assert (gold.slot_offset == gate.slot_offset);
    assert (gold.range_waiting == gate.range_waiting);
    assert (gold.marker_filling == gate.marker_filling);
    assert (gold.marker_waiting == gate.marker_waiting);
    assert (gold.range_older == gate.range_older);
    assert (gold.buffer == gate.buffer);
    assert (gold.sending == gate.sending);
    assert (gold.words_left == gate.words_left);
    assert (gold.u_range_gate.u_gate.enable == gate.u_range_gate.u_gate.enable);
    assert (gold.u_marker_gate.u_gate.enable == gate.u_marker_gate.u_gate.enable);
    assert (gold.u_offset_gate.u_gate.enable == gate.u_offset_gate.u_gate.enable);
    assert (gold.u_buffer_gate.u_gate.enable == gate.u_buffer_gate.u_gate.enable);
  end

  // A range packet leaves within WAIT_LIMIT cycles
  // A waiting range packet goes out after the packet on the port and, when
  // the waiting marker packet is older, after that marker's 11 words too.
  logic [4:0] words_ahead;

  assign words_ahead = ((gold.sending && gold.words_left != 4'd0) ? 5'(gold.words_left) : 5'd0)
                     + ((gold.marker_waiting && !gold.range_older) ? 5'd11 : 5'd0);

  always_comb begin
    assert (gold.words_left <= 4'd10);
    if (gold.range_waiting) begin
      assert (9'(since_range) + 9'(words_ahead) < 9'(WAIT_LIMIT));
      assert (since_range < 8'(WAIT_LIMIT));
    end
  end

endmodule
