// Owyhee-RTR chip: pad ring around the receiver core
module owyhee_rtr (
  input  logic core_clk,
  input  logic evt_clk,
  input  logic evt_valid,
  input  logic [15:0] evt_data,
  output logic res_clk,
  output logic res_valid,
  output logic [15:0] res_data,
  input  logic spi_sclk,
  input  logic spi_csn,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_clk0,
  input  logic scan_clk1,
  input  logic scan_clk2,
  input  logic scan_clk3
);

  // Core-side pad nets
  logic core_clk_core;
  logic evt_clk_core;
  logic evt_valid_core;
  logic [15:0] evt_data_core;
  logic res_clk_core;
  logic res_valid_core;
  logic [15:0] res_data_core;
  logic spi_sclk_core;
  logic spi_csn_core;
  logic spi_mosi_core;
  logic spi_miso_core;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_en_core;
  logic scan_clk0_core;
  logic scan_clk1_core;
  logic scan_clk2_core;
  logic scan_clk3_core;

  // Signal pads
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_evt_clk (.pad(evt_clk), .p2c(evt_clk_core));
  sg13g2_IOPadIn u_pad_evt_valid (.pad(evt_valid), .p2c(evt_valid_core));
  sg13g2_IOPadIn u_pad_evt_data_0 (.pad(evt_data[0]), .p2c(evt_data_core[0]));
  sg13g2_IOPadIn u_pad_evt_data_1 (.pad(evt_data[1]), .p2c(evt_data_core[1]));
  sg13g2_IOPadIn u_pad_evt_data_2 (.pad(evt_data[2]), .p2c(evt_data_core[2]));
  sg13g2_IOPadIn u_pad_evt_data_3 (.pad(evt_data[3]), .p2c(evt_data_core[3]));
  sg13g2_IOPadIn u_pad_evt_data_4 (.pad(evt_data[4]), .p2c(evt_data_core[4]));
  sg13g2_IOPadIn u_pad_evt_data_5 (.pad(evt_data[5]), .p2c(evt_data_core[5]));
  sg13g2_IOPadIn u_pad_evt_data_6 (.pad(evt_data[6]), .p2c(evt_data_core[6]));
  sg13g2_IOPadIn u_pad_evt_data_7 (.pad(evt_data[7]), .p2c(evt_data_core[7]));
  sg13g2_IOPadIn u_pad_evt_data_8 (.pad(evt_data[8]), .p2c(evt_data_core[8]));
  sg13g2_IOPadIn u_pad_evt_data_9 (.pad(evt_data[9]), .p2c(evt_data_core[9]));
  sg13g2_IOPadIn u_pad_evt_data_10 (.pad(evt_data[10]), .p2c(evt_data_core[10]));
  sg13g2_IOPadIn u_pad_evt_data_11 (.pad(evt_data[11]), .p2c(evt_data_core[11]));
  sg13g2_IOPadIn u_pad_evt_data_12 (.pad(evt_data[12]), .p2c(evt_data_core[12]));
  sg13g2_IOPadIn u_pad_evt_data_13 (.pad(evt_data[13]), .p2c(evt_data_core[13]));
  sg13g2_IOPadIn u_pad_evt_data_14 (.pad(evt_data[14]), .p2c(evt_data_core[14]));
  sg13g2_IOPadIn u_pad_evt_data_15 (.pad(evt_data[15]), .p2c(evt_data_core[15]));
  sg13g2_IOPadOut16mA u_pad_res_clk (.pad(res_clk), .c2p(res_clk_core));
  sg13g2_IOPadOut16mA u_pad_res_valid (.pad(res_valid), .c2p(res_valid_core));
  sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(res_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(res_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(res_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(res_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(res_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(res_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(res_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(res_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_res_data_8 (.pad(res_data[8]), .c2p(res_data_core[8]));
  sg13g2_IOPadOut16mA u_pad_res_data_9 (.pad(res_data[9]), .c2p(res_data_core[9]));
  sg13g2_IOPadOut16mA u_pad_res_data_10 (.pad(res_data[10]), .c2p(res_data_core[10]));
  sg13g2_IOPadOut16mA u_pad_res_data_11 (.pad(res_data[11]), .c2p(res_data_core[11]));
  sg13g2_IOPadOut16mA u_pad_res_data_12 (.pad(res_data[12]), .c2p(res_data_core[12]));
  sg13g2_IOPadOut16mA u_pad_res_data_13 (.pad(res_data[13]), .c2p(res_data_core[13]));
  sg13g2_IOPadOut16mA u_pad_res_data_14 (.pad(res_data[14]), .c2p(res_data_core[14]));
  sg13g2_IOPadOut16mA u_pad_res_data_15 (.pad(res_data[15]), .c2p(res_data_core[15]));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_csn (.pad(spi_csn), .p2c(spi_csn_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_scan_clk0 (.pad(scan_clk0), .p2c(scan_clk0_core));
  sg13g2_IOPadIn u_pad_scan_clk1 (.pad(scan_clk1), .p2c(scan_clk1_core));
  sg13g2_IOPadIn u_pad_scan_clk2 (.pad(scan_clk2), .p2c(scan_clk2_core));
  sg13g2_IOPadIn u_pad_scan_clk3 (.pad(scan_clk3), .p2c(scan_clk3_core));

  // Supply pads, joined by the floorplan's global connections
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  rtr_core u_core (
    .core_clk(core_clk_core),
    .evt_clk(evt_clk_core),
    .evt_valid(evt_valid_core),
    .evt_data(evt_data_core),
    .res_clk(res_clk_core),
    .res_valid(res_valid_core),
    .res_data(res_data_core),
    .spi_sclk(spi_sclk_core),
    .spi_csn(spi_csn_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_clk({scan_clk3_core, scan_clk2_core, scan_clk1_core, scan_clk0_core})
  );

endmodule
