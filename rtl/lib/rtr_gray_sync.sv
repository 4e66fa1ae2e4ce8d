// Gray-coded count synchroniser with a binary output
// The source must be a register that changes by at most one Gray step per
// source cycle, and its bits must reach the first stages within one period.
module rtr_gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    rtr_sync u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (gray[i]),
      .q    (gray_sync[i])
    );
  end

  // Gray to binary
  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray_sync[i];
  end

endmodule
