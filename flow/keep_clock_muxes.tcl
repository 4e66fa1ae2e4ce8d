# Test clock muxes kept through the floorplan

set muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {u_core.g_clock_mux\\\[*} [$inst getName]] } {
    lappend muxes [$inst getName]
  }
}
# The event and SPI muxes of groups 1 to 3 drive nothing until the shift
# groups are assigned after global placement, so the dead-logic sweep of the
# floorplan would take them out.
set_dont_touch [get_cells $muxes]
puts "Clock muxes kept: [llength $muxes]"
