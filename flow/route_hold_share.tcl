# Hold buffer share of the standard cell area

read_db $::env(HOLD_DB)
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [string match sg13g2_fill* [$master getName]] } {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
set out [open $::env(HOLD_OUT) w]
puts $out [format "hold buffers %d, %.0f um2 of %.0f um2 cell area, %.2f%% (limit 8%%)" \
             $hold_count $hold_area $cell_area $share]
close $out
if { $share >= 8.0 } {
  puts "hold buffer share [format %.2f $share]% is over the limit"
  exit 1
}
