# Test clock muxes stay through the floorplan's sweep of dead logic

# In the RTL, the event and SPI domains clock their registers from group 0
# only. The muxes of groups 1 to 3 get their loads when the shift groups are
# assigned after global placement, so they must survive until then.
set muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {u_core.g_clock_mux\\\[*} [$inst getName]] } {
    lappend muxes [$inst getName]
  }
}
set_dont_touch [get_cells $muxes]
puts "Clock muxes kept: [llength $muxes]"
