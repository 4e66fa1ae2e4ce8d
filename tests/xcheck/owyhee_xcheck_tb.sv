// Four-state check: no control output of the chip is unknown after reset
`timescale 1ns / 1ps

module owyhee_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        evt_clk = 1'b0;
  logic        evt_valid = 1'b0;
  logic [15:0] evt_data = '0;
  logic        res_clk;
  logic        res_valid;
  logic [15:0] res_data;
  logic        spi_sclk = 1'b0;
  logic        spi_csn = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        rst_n = 1'b1;

  owyhee_rtr dut (
    .core_clk (core_clk),
    .evt_clk  (evt_clk),
    .evt_valid(evt_valid),
    .evt_data (evt_data),
    .res_clk  (res_clk),
    .res_valid(res_valid),
    .res_data (res_data),
    .spi_sclk (spi_sclk),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .scan_clk0(1'b0),
    .scan_clk1(1'b0),
    .scan_clk2(1'b0),
    .scan_clk3(1'b0)
  );

  always #5.0 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #5.0 evt_clk = ~evt_clk;
  end

  // Judged from the first clock edge after rst_n has fallen
  bit judging = 0;
  int unknown = 0;
  int samples = 0;
  int res_clk_edges = 0;

  always @(posedge res_clk)
    res_clk_edges++;

  always @(core_clk) begin
    if (judging) begin
      samples++;
      if ($isunknown({res_clk, res_valid, spi_miso, res_data})) begin
        if (unknown < 10)
          $display("unknown output at %0t: res_clk %b res_valid %b spi_miso %b res_data %h", $realtime, res_clk,
                   res_valid, spi_miso, res_data);
        unknown++;
      end
    end
  end

  // SPI mode 0, 10 MHz
  task automatic frame(input logic [31:0] bits, input int length, output logic [31:0] returned);
    returned = '0;
    spi_csn = 1'b0;
    spi_mosi = bits[length-1];
    #50;
    for (int i = length - 1; i >= 0; i--) begin
      spi_sclk = 1'b1;
      returned[i] = spi_miso;
      #50;
      spi_sclk = 1'b0;
      if (i > 0)
        spi_mosi = bits[i-1];
      #50;
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #100;
  endtask

  initial begin
    logic [31:0] returned;

    #1 rst_n = 1'b0;
    @(posedge core_clk);
    judging = 1;
    repeat (8) @(posedge core_clk);
    #2.5 rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // Intake and results on, then events into a stopped NCO
    frame({8'd0, 1'b0, 7'h01, 16'h0011}, 24, returned);
    frame({1'b1, 7'h00, 24'd0}, 32, returned);
    if (returned[16:0] !== {1'b1, 16'h5254})
      $error("CHIP_ID read returned %h", returned[16:0]);
    for (int i = 0; i < 600; i++) begin
      @(posedge evt_clk);
      #1 evt_valid = 1'b1;
      evt_data = 16'(i * 37);
    end
    @(posedge evt_clk);
    #1 evt_valid = 1'b0;

    // Past the histogram clear
    repeat (1200) @(posedge core_clk);
    frame({1'b1, 7'h03, 24'd0}, 32, returned);

    if (res_clk_edges < 1000)
      $error("res_clk rose only %0d times", res_clk_edges);
    if (unknown != 0)
      $error("%0d of %0d samples had an unknown control output after reset", unknown, samples);
    else
      $display("no unknown control output in %0d samples after reset", samples);
    $finish;
  end

endmodule
