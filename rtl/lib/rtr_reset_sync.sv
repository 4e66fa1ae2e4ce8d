// Reset synchroniser: asserts at once, releases on the second edge
// In test mode the pad reset goes straight through, so that scan
// patterns control every register's reset.
module rtr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  rtr_test_mux u_bypass (
    .func_in  (stage2),
    .test_in  (rst_n_in),
    .test_mode(test_mode),
    .out      (rst_n_out)
  );

endmodule
