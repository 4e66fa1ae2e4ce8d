// SPI register interface: slave on spi_sclk and register file on the core clock
module spi_regs
  import rtr_pkg::*;
(
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        regs_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  rtr_status_t status,
  output rtr_config_t cfg,
  output logic        nco_load,
  output logic        core_soft_reset,
  output logic        evt_soft_reset,
  output logic        mbist_start,
  input  logic        mbist_busy
);

  // Slave reset
  // spi_csn high clears the slave, which needs no synchroniser because
  // spi_sclk idles low. A reset that overlaps a frame clears armed, so the
  // rest of that frame is ignored until the core has seen spi_csn high. A
  // reset while spi_csn is high leaves armed set, so the first frame after
  // the release is received. The spi_csn synchroniser has no reset, so that
  // armed is set during the power-on reset too. In test modes rst_n alone
  // resets the slave, so that scan controls it.
  logic csn_seen;
  logic armed;
  logic armed_clear_n;
  logic slave_rst_n;

  rtr_sync u_csn_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (spi_csn),
    .q    (csn_seen)
  );

  rtr_test_mux u_armed_reset_mux (
    .func_in  (rst_n | spi_csn),
    .test_in  (rst_n),
    .test_mode(test_mode),
    .out      (armed_clear_n)
  );

  always_ff @(posedge clk or negedge armed_clear_n) begin
    if (!armed_clear_n)
      armed <= 1'b0;
    else if (csn_seen)
      armed <= 1'b1;
  end

  logic slave_rst_n_func;

  assign slave_rst_n_func = ~spi_csn & armed;

  rtr_test_mux u_slave_reset_mux (
    .func_in  (slave_rst_n_func),
    .test_in  (rst_n),
    .test_mode(test_mode),
    .out      (slave_rst_n)
  );

  // Slave and register file
  logic        request_toggle;
  logic        request_read;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic        ack_toggle;
  logic [15:0] read_data;

  spi_slave u_slave (
    .spi_sclk       (spi_sclk),
    .slave_rst_n    (slave_rst_n),
    .link_rst_n     (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .request_toggle (request_toggle),
    .request_read   (request_read),
    .request_address(request_address),
    .request_data   (request_data),
    .ack_toggle     (ack_toggle),
    .read_data      (read_data)
  );

  reg_file u_reg_file (
    .clk            (clk),
    .regs_rst_n     (regs_rst_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .request_toggle (request_toggle),
    .request_read   (request_read),
    .request_address(request_address),
    .request_data   (request_data),
    .ack_toggle     (ack_toggle),
    .read_data      (read_data),
    .status         (status),
    .cfg            (cfg),
    .nco_load       (nco_load),
    .core_soft_reset(core_soft_reset),
    .evt_soft_reset (evt_soft_reset),
    .mbist_start    (mbist_start),
    .mbist_busy     (mbist_busy)
  );

endmodule
