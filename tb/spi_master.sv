// SPI mode-0 master for the register file
`timescale 1ns / 1ps

module spi_master (
  input  logic scan_clk,
  output logic sclk,
  output logic csn,
  output logic mosi,
  input  logic miso
);

  realtime half_period = 50.0;

  initial begin
    sclk = 1'b0;
    csn = 1'b1;
    mosi = 1'b0;
  end

  // Shift a frame of up to 32 bits, MSB first. MOSI changes on the falling
  // edge and MISO is sampled on the rising one.
  task automatic transfer(input logic [31:0] out_bits, input int bits, output logic [31:0] in_bits);
    in_bits = '0;
    csn = 1'b0;
    mosi = out_bits[bits-1];
    #(half_period);

    for (int i = bits - 1; i >= 0; i--) begin
      sclk = 1'b1;
      in_bits[i] = miso;
      #(half_period);
      sclk = 1'b0;
      if (i > 0)
        mosi = out_bits[i-1];
      #(half_period);
    end

    csn = 1'b1;
    mosi = 1'b0;
    #(2 * half_period);
  endtask

  // The same frame in test mode, where the slave runs on scan_clk0 and
  // launches spi_miso on the rising edge. MOSI changes and MISO is sampled
  // on the falling edge, so the call must come right after one.
  task automatic scan_transfer(input logic [31:0] out_bits, input int bits, output logic [31:0] in_bits);
    in_bits = '0;
    csn = 1'b0;
    mosi = out_bits[bits-1];

    for (int i = bits - 1; i >= 0; i--) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      in_bits[i] = miso;
      if (i > 0)
        mosi = out_bits[i-1];
    end

    csn = 1'b1;
    mosi = 1'b0;
  endtask

  // Clock pulses with spi_csn high, which the slave must ignore
  task automatic idle_clocks(input int count);
    repeat (count) begin
      #(half_period);
      sclk = 1'b1;
      #(half_period);
      sclk = 1'b0;
    end
  endtask

  // Returns what came back on spi_miso, which must stay low
  task automatic write(input logic [6:0] address, input logic [15:0] data, output logic [31:0] in_bits);
    transfer({8'd0, 1'b0, address, data}, 24, in_bits);
  endtask

  // A read frame carries a turnaround byte whose last bit is the ready flag
  task automatic read(input logic [6:0] address, output logic [31:0] in_bits);
    transfer({1'b1, address, 24'd0}, 32, in_bits);
  endtask

endmodule
