// One histogram half: two-port 1024x32 SRAM, port A reads, port B writes
// In test modes the write data replaces the array's output, so that
// no unknown value from the array reaches a scan register in capture.
module rtr_hist_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read,
  input  logic [9:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data
);

  logic [31:0] array_dout;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (read),
    .A_WEN      (1'b0),
    .A_REN      (read),
    .A_ADDR     (read_addr),
    .A_DIN      (32'd0),
    .A_DLY      (1'b1),
    .A_DOUT     (array_dout),
    .A_BM       (32'd0),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (write),
    .B_WEN      (write),
    .B_REN      (1'b0),
    .B_ADDR     (write_addr),
    .B_DIN      (write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(10'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

  assign read_data = test_mode ? write_data : array_dout;

endmodule
