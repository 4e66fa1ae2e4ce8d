// Four compare lanes: difference, then window test, bin and residual
module range_compare
  import rtr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,
  input  logic [4:0]                   bin_shift,
  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic                         in_last,
  input  logic [3:0]                   in_enable,
  input  logic [EPOCH_W-1:0]           in_relative,
  input  logic [4*EPOCH_W-1:0]         in_epoch,
  output logic                         out_valid,
  output logic                         out_first,
  output logic                         out_last,
  output logic [3:0]                   out_hit,
  output logic [3:0][BIN_W-1:0]        out_bin,
  output logic [3:0][11:0]             out_residual
);

  // Difference
  logic [3:0][EPOCH_W-1:0]  offset;
  logic [3:0][EPOCH_W-1:0]  held_offset;
  logic [3:0]               held_enable;
  logic                     lane_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset[k] = in_relative - in_epoch[k*EPOCH_W +: EPOCH_W];
    end
  end

  rtr_clock_gate u_lane_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .clk_gated(lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_offset <= '0;
    end else begin
      held_offset <= offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      held_enable <= '0;
    end else begin
      out_valid <= in_valid & ~flush;
      out_first <= in_first;
      out_last <= in_last;
      held_enable <= in_enable & {4{in_valid}};
    end
  end

  // Window test, offset below 1024 << b
  logic [5:0] window_bit;

  assign window_bit = 6'(bin_shift) + 6'd10;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      out_hit[k] = held_enable[k];
      for (int i = 22; i < EPOCH_W; i++) begin
        if (held_offset[k][i] && 6'(i) >= window_bit) begin
          out_hit[k] = 1'b0;
        end
      end
    end
  end

  // Bin and residual, offset bits b + 9 down to b - 12
  logic [4:0]              field_shift;
  logic [3:0][EPOCH_W-1:0] shifted;

  assign field_shift = bin_shift - 5'd12;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shifted[k] = held_offset[k] >> field_shift;
      out_bin[k] = shifted[k][21:12];
      out_residual[k] = shifted[k][11:0];
    end
  end

endmodule
