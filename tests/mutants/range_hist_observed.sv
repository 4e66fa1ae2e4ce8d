// Histogram readout with the mean residual as the result port samples it
module range_hist_observed
  import rtr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               flush,
  input  logic [4:0]         bin_shift,
  input  logic [EPOCH_W-1:0] window_start,
  input  logic               hit_valid,
  input  logic [BIN_W-1:0]   hit_bin,
  input  logic [11:0]        hit_residual,
  input  logic               swap,
  input  logic               bist_clk,
  input  logic               bist_rst_n,
  input  mbist_op_t          bist,
  output logic               readout_idle,
  output logic               cleared,
  output logic               range_valid,
  output logic [BIN_W-1:0]   range_peak_bin,
  output logic [15:0]        range_peak_count,
  output logic [11:0]        range_mean_sampled,
  output logic [EPOCH_W-1:0] range_value,
  output logic [1:0]         bist_fail,
  output logic [1:0][5:0]    bist_fail_bit
);

  logic [11:0] range_mean_residual;

  range_hist u_hist (.*);

  // result_tx loads the mean only on a cycle with range_valid high
  assign range_mean_sampled = range_valid ? range_mean_residual : '0;

endmodule
