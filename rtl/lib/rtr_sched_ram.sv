// One schedule bank: single-port 1024x64 SRAM with its memory test collar
// The collar hands the macro's functional pins to the memory test while it
// selects them. In the test modes the read data is the data pins with the
// address and enables folded in, so that no unknown value from the array
// reaches a scan register and scan observes the collar.
module rtr_sched_ram
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  mbist_op_t   bist,
  output logic        bist_fail,
  output logic [5:0]  bist_fail_bit
);

  // Collar
  logic        enable_sel;
  logic        write_sel;
  logic [9:0]  addr_sel;
  logic [63:0] data_sel;

  assign enable_sel = bist.select ? bist.enable : enable;
  assign write_sel = bist.select ? bist.write : write;
  assign addr_sel = bist.select ? bist.address : addr;
  assign data_sel = bist.select ? {64{bist.data}} : wdata;

  // Macro pins
  // The enable is held off in shift, so that a scan load accesses no array.
  logic        enable_pin;
  logic        read_pin;
  logic [63:0] array_out;

  assign enable_pin = enable_sel & ~scan_en;
  assign read_pin = ~write_sel;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (enable_pin),
    .A_WEN      (write_sel),
    .A_REN      (read_pin),
    .A_ADDR     (addr_sel),
    .A_DIN      (data_sel),
    .A_DLY      (1'b1),
    .A_DOUT     (array_out),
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

  // Read data and fold
  logic [63:0] fold_pins;

  assign fold_pins = {47'd0, read_pin, data_sel[63:60], write_sel, enable_pin, addr_sel};

  for (genvar j = 0; j < 64; j++) begin : g_read
    rtr_fold_bit #(
      .FOLD(j < 17)
    ) u_bit (
      .array_out(array_out[j]),
      .data_pin (data_sel[j]),
      .fold_pin (fold_pins[j]),
      .test_mode(test_mode),
      .read_bit (rdata[j])
    );
  end

  // Memory test compare
  // The array's output arrives late in the cycle after the read, so the
  // word is registered first and compared in the next cycle.
  logic [63:0] read_word;
  logic [63:0] mismatch;
  logic [5:0]  lowest;

  always_ff @(posedge bist_clk) begin
    read_word <= rdata;
  end

  assign mismatch = read_word ^ {64{bist.expect_value}};

  always_comb begin
    lowest = '0;
    for (int j = 63; j >= 0; j--) begin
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
