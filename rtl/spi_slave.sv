// SPI mode-0 slave on spi_sclk
// The slave shifts in a command byte and, for a write, 16 data bits, then
// holds the request and toggles request_toggle for the core. A read request
// leaves after the command byte, and the core's acknowledge comes back
// through a synchroniser before the ready flag is sent in the last
// turnaround bit, followed by the read data.
module spi_slave (
  input  logic        spi_sclk,
  input  logic        slave_rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        request_read,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic        ack_toggle,
  input  logic [15:0] read_data
);

  localparam int COMMAND_BITS = 8;
  localparam int WRITE_BITS = 24;
  localparam int READY_BIT = 15;
  localparam int READ_BITS = 32;

  // Bit counter and shift register
  // Both clear while spi_csn is high, so a partial frame leaves nothing.
  logic [5:0]  bit_count;
  logic [14:0] shift;

  always_ff @(posedge spi_sclk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else begin
      if (bit_count != 6'(READ_BITS))
        bit_count <= bit_count + 1'b1;
      shift <= {shift[13:0], spi_mosi};
    end
  end

  // Held request
  // The request registers and the toggle survive spi_csn, so a write that
  // ends a frame still reaches the core. They clear only with rst_n, and
  // they hold their reset value across its release because spi_sclk is idle
  // then, and their gated clocks pulse only after the eighth bit.
  logic command_done;
  logic write_done;
  logic command_clk;
  logic data_clk;

  assign command_done = bit_count == 6'(COMMAND_BITS - 1);
  assign write_done = bit_count == 6'(WRITE_BITS - 1) && !request_read;

  rtr_clock_gate u_command_gate (
    .clk      (spi_sclk),
    .enable   (command_done),
    .scan_en  (scan_en),
    .clk_gated(command_clk)
  );

  always_ff @(posedge command_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_read <= 1'b0;
      request_address <= '0;
    end else begin
      request_read <= shift[6];
      request_address <= {shift[5:0], spi_mosi};
    end
  end

  rtr_clock_gate u_data_gate (
    .clk      (spi_sclk),
    .enable   (write_done),
    .scan_en  (scan_en),
    .clk_gated(data_clk)
  );

  always_ff @(posedge data_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      request_data <= '0;
    else
      request_data <= {shift, spi_mosi};
  end

  always_ff @(posedge spi_sclk or negedge link_rst_n) begin
    if (!link_rst_n)
      request_toggle <= 1'b0;
    else if ((command_done && shift[6]) || write_done)
      request_toggle <= ~request_toggle;
  end

  // Acknowledge and read data
  // The read data are held by the core once the acknowledge has toggled, so
  // they are taken only when the synchronised acknowledge matches.
  logic        ack_sync;
  logic        ready;
  logic [15:0] read_shift;

  rtr_sync u_ack_sync (
    .clk  (spi_sclk),
    .rst_n(link_rst_n),
    .d    (ack_toggle),
    .q    (ack_sync)
  );

  always_ff @(posedge spi_sclk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      ready <= 1'b0;
      read_shift <= '0;
    end else if (bit_count == 6'(READY_BIT - 1)) begin
      ready <= ack_sync == request_toggle;
      read_shift <= (ack_sync == request_toggle) ? read_data : 16'd0;
    end else if (bit_count > 6'(READY_BIT) && bit_count < 6'(READ_BITS)) begin
      read_shift <= {read_shift[14:0], 1'b0};
    end
  end

  // MISO
  // Mode 0 has the slave change spi_miso on the falling edge, so this one
  // register uses the falling edge and reads rising-edge state half a
  // cycle old.
  logic miso_next;

  always_comb begin
    miso_next = 1'b0;
    if (request_read && bit_count == 6'(READY_BIT))
      miso_next = ready;
    else if (request_read && bit_count > 6'(READY_BIT) && bit_count < 6'(READ_BITS))
      miso_next = read_shift[15];
  end

  // MISO launch clock
  // The output changes on the falling edge in use, but in test modes it takes
  // the rising edge of its group's scan clock like every other register, so
  // that its chain shifts one place per edge.
  logic spi_sclk_inverted;
  logic miso_clk;

  assign spi_sclk_inverted = ~spi_sclk;

  rtr_clock_mux u_miso_clock_mux (
    .clk_func (spi_sclk_inverted),
    .clk_test (spi_sclk),
    .test_mode(test_mode),
    .clk_out  (miso_clk)
  );

  always_ff @(posedge miso_clk or negedge slave_rst_n) begin
    if (!slave_rst_n)
      spi_miso <= 1'b0;
    else
      spi_miso <= miso_next;
  end

endmodule
