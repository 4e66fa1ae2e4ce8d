// Clock-offset estimator
// Each received marker is compared with the far end's nominal schedule. The
// expected epoch starts at far_start after a flush and advances by far_period
// per marker, and we keep running sums of the offset and of its change.
module offset_est
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic [EPOCH_W-1:0]   far_start,
  input  logic [COARSE_W-1:0]  far_period,
  input  logic                 rxm_valid,
  input  logic [EPOCH_W-1:0]   rxm_epoch,
  output logic                 offset_valid,
  output logic [COARSE_W-1:0]  offset_value,
  output logic [EPOCH_W-1:0]   last_marker_epoch,
  output logic [COARSE_W-1:0]  offset_sum,
  output logic [COARSE_W-1:0]  drift_sum,
  output logic [15:0]          offset_count
);

  // Stage 1: offset against the expected epoch
  logic                 marker_seen;
  logic [EPOCH_W-1:0]   expected_next;
  logic [EPOCH_W-1:0]   expected;
  logic [EPOCH_W-1:0]   offset_full;
  logic                 marker_clk;

  assign expected = marker_seen ? expected_next : far_start;
  assign offset_full = rxm_epoch - expected;

  // Every gate here also opens in reset, so that the gated registers take
  // their reset values in a simulator that never sees rst_n fall.
  rtr_clock_gate u_marker_gate (
    .clk      (clk),
    .enable   (rxm_valid || flush || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(marker_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= rxm_valid && !flush;
    end
  end

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen <= 1'b0;
      expected_next <= '0;
      offset_value <= '0;
      last_marker_epoch <= '0;
    end else if (flush) begin
      marker_seen <= 1'b0;
      expected_next <= '0;
      offset_value <= '0;
      last_marker_epoch <= '0;
    end else begin
      marker_seen <= 1'b1;
      expected_next <= expected + EPOCH_W'(far_period);
      offset_value <= offset_full[COARSE_W-1:0];
      last_marker_epoch <= rxm_epoch;
    end
  end

  // Stage 2: offset sum, count and change since the previous marker
  logic                 previous_seen;
  logic [COARSE_W-1:0]  previous_offset;
  logic                 change_valid;
  logic [COARSE_W-1:0]  offset_change;
  logic                 sum_clk;

  rtr_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (offset_valid || flush || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(sum_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= offset_valid && previous_seen && !flush;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_seen <= 1'b0;
      previous_offset <= '0;
      offset_change <= '0;
      offset_sum <= '0;
      offset_count <= '0;
    end else if (flush) begin
      previous_seen <= 1'b0;
      previous_offset <= '0;
      offset_change <= '0;
      offset_sum <= '0;
      offset_count <= '0;
    end else begin
      previous_seen <= 1'b1;
      previous_offset <= offset_value;
      offset_change <= offset_value - previous_offset;
      offset_sum <= offset_sum + offset_value;
      offset_count <= offset_count + 1'b1;
    end
  end

  // Stage 3: drift sum
  logic drift_clk;

  rtr_clock_gate u_drift_gate (
    .clk      (clk),
    .enable   (change_valid || flush || !rst_n),
    .scan_en  (scan_en),
    .clk_gated(drift_clk)
  );

  always_ff @(posedge drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_sum <= '0;
    end else if (flush) begin
      drift_sum <= '0;
    end else begin
      drift_sum <= drift_sum + offset_change;
    end
  end

endmodule
