# Pad ring: 68 pads, corners, I/O fillers and bond pads

set pad_length 180
set pad_width 80
set bondpad_size 70
set sealring_offset 70
set ring_offset [expr {$bondpad_size + $sealring_offset}]

# Pad ring supplies
# These rules must come before the pads, or the ring pins that abut each other
# join nets of their own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# Pad order per side
# North and south run west to east, east and west south to north.
set south {
  u_pad_core_clk u_pad_vdd_south0 u_pad_vss_south0 u_pad_evt_clk u_pad_evt_valid
  u_pad_evt_data_0 u_pad_evt_data_1 u_pad_evt_data_2 u_pad_vdd_south1 u_pad_vss_south1
  u_pad_evt_data_3 u_pad_evt_data_4 u_pad_evt_data_5
}
set west {
  u_pad_evt_data_6 u_pad_evt_data_7 u_pad_vdd_west0 u_pad_vss_west0 u_pad_evt_data_8
  u_pad_evt_data_9 u_pad_evt_data_10 u_pad_iovdd_west0 u_pad_iovss_west0 u_pad_evt_data_11
  u_pad_evt_data_12 u_pad_vdd_west1 u_pad_vss_west1 u_pad_evt_data_13 u_pad_evt_data_14
  u_pad_evt_data_15
}
set north {
  u_pad_spi_sclk u_pad_spi_csn u_pad_spi_mosi u_pad_spi_miso u_pad_vdd_north0
  u_pad_vss_north0 u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_iovdd_north0
  u_pad_iovss_north0 u_pad_scan_clk0 u_pad_scan_clk1 u_pad_scan_clk2 u_pad_scan_clk3
}
set east {
  u_pad_res_data_0 u_pad_res_data_1 u_pad_res_data_2 u_pad_res_data_3 u_pad_res_data_4
  u_pad_res_data_5 u_pad_iovdd_east0 u_pad_iovss_east0 u_pad_res_data_6 u_pad_res_data_7
  u_pad_res_clk u_pad_res_valid u_pad_res_data_8 u_pad_res_data_9 u_pad_vdd_east0
  u_pad_vss_east0 u_pad_res_data_10 u_pad_res_data_11 u_pad_res_data_12 u_pad_res_data_13
  u_pad_res_data_14 u_pad_res_data_15 u_pad_iovdd_east1 u_pad_iovss_east1
}

# Even spacing between corners
set block [ord::get_db_block]
set die [$block getDieArea]
set die_side [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]
set first [expr {$ring_offset + $pad_length}]
set span [expr {$die_side - 2 * $first}]

foreach {row pads} [list IO_SOUTH $south IO_WEST $west IO_NORTH $north IO_EAST $east] {
  set pitch [expr {$span / [llength $pads]}]
  set index 0
  foreach pad $pads {
    set location [expr {$first + $index * $pitch + ($pitch - $pad_width) / 2.0}]
    place_pad -row $row -location [expr {round($location)}] $pad
    incr index
  }
}

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 -$bondpad_size]
remove_io_rows
