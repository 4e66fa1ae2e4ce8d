# Cells of each unit in the synthesized netlist, from the instance paths

set netlist [lindex $argv 0]
set units [dict create]
set lanes [dict create]
set total 0
set in [open $netlist r]
while { [gets $in line] >= 0 } {
  if { ![regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s+\(} $line -> cell name] } {
    continue
  }
  if { [string match sg13g2_IOPad* $cell] } {
    continue
  }
  set parts [split $name .]
  set unit [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ? "u_core.[lindex $parts 1]" : [lindex $parts 0]}]
  if { [string match u_core.g_clock_mux* $unit] || ![string match u_core.* $unit] } {
    set unit "u_core (clock muxes, resets, glue)"
  }
  dict incr units $unit
  if { [regexp {^u_core\.u_corr_bank\.g_lane\[(\d+)\]\.} $name -> lane] } {
    dict incr lanes $lane
  }
  incr total
}
close $in

puts [format "%-40s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
  puts [format "%-40s %8d" $unit [dict get $units $unit]]
}
puts [format "%-40s %8d" total $total]
if { [dict size $lanes] > 0 } {
  set lane_cells [tcl::mathop::+ {*}[dict values $lanes]]
  puts ""
  puts "lanes [dict size $lanes], cells per lane [expr {$lane_cells / [dict size $lanes]}],\
 lane cells [format %.0f [expr {100.0 * $lane_cells / $total}]]% of the total"
}
