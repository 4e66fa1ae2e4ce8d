// One schedule bank: single-port 1024x64 SRAM
// In test modes the write data replaces the array's output, so that
// no unknown value from the array reaches a scan register in capture.
module rtr_sched_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] array_dout;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (array_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  assign rdata = test_mode ? wdata : array_dout;

endmodule
