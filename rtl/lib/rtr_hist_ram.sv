// One histogram half: two-port 1024x32 SRAM, port A reads, port B writes,
// with its memory test collar
// The collar hands the macro's functional pins to the memory test while it
// selects them; the test writes through port B and reads through port A.
// In the test modes the read data is the port B data pins with both
// addresses and enables folded in, so that no unknown value from the array
// reaches a scan register and scan observes the collar.
module rtr_hist_ram
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        read,
  input  logic [9:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  mbist_op_t   bist,
  output logic        bist_fail,
  output logic [5:0]  bist_fail_bit
);

  // Collar
  logic        read_sel;
  logic        write_sel;
  logic [9:0]  read_addr_sel;
  logic [9:0]  write_addr_sel;
  logic [31:0] data_sel;

  assign read_sel = bist.select ? bist.enable & ~bist.write : read;
  assign write_sel = bist.select ? bist.enable & bist.write : write;
  assign read_addr_sel = bist.select ? bist.address : read_addr;
  assign write_addr_sel = bist.select ? bist.address : write_addr;
  assign data_sel = bist.select ? {32{bist.data}} : write_data;

  // Macro pins
  // The enables are held off in shift, so that a scan load accesses no array.
  logic        read_pin;
  logic        write_pin;
  logic [31:0] array_out;

  assign read_pin = read_sel & ~scan_en;
  assign write_pin = write_sel & ~scan_en;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (read_pin),
    .A_WEN      (1'b0),
    .A_REN      (read_pin),
    .A_ADDR     (read_addr_sel),
    .A_DIN      (32'd0),
    .A_DLY      (1'b1),
    .A_DOUT     (array_out),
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
    .B_MEN      (write_pin),
    .B_WEN      (write_pin),
    .B_REN      (1'b0),
    .B_ADDR     (write_addr_sel),
    .B_DIN      (data_sel),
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

  // Read data and fold
  logic [31:0] fold_pins;

  assign fold_pins = {10'd0, write_pin, read_pin, write_addr_sel, read_addr_sel};

  for (genvar j = 0; j < 32; j++) begin : g_read
    rtr_fold_bit #(
      .FOLD(j < 22)
    ) u_bit (
      .array_out(array_out[j]),
      .data_pin (data_sel[j]),
      .fold_pin (fold_pins[j]),
      .test_mode(test_mode),
      .read_bit (read_data[j])
    );
  end

  // Memory test compare
  // The array's output arrives late in the cycle after the read, so the
  // word is registered first and compared in the next cycle.
  logic [31:0] read_word;
  logic [31:0] mismatch;
  logic [5:0]  lowest;

  always_ff @(posedge bist_clk) begin
    read_word <= read_data;
  end

  assign mismatch = read_word ^ {32{bist.expect_value}};

  always_comb begin
    lowest = '0;
    for (int j = 31; j >= 0; j--) begin
      if (mismatch[j]) begin
        lowest = 6'(j);
      end
    end
  end

  always_ff @(posedge bist_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_fail <= 1'b0;
      bist_fail_bit <= '0;
    end else begin
      bist_fail <= bist.compare && mismatch != '0;
      bist_fail_bit <= lowest;
    end
  end

endmodule
