# Metal fill of the routed design inside the seal ring

read_db $::env(RESULTS_DIR)/6_0_eco.odb

# Fill rules, um
# Bars 0.42 um from drawn metal, as the kit's rules allow. On Metal1 they fit
# between the rails of the filler rows. TopMetal keeps 3 um. This fill sets
# its bars in a checkerboard, about 27% of the free ground, which leaves
# Metal2 under its minimum density, so Metal2 is filled in the GDS.
set layers {
  Metal1 8 5.0 2.0 1.0 0.42
  Metal3 30 5.0 2.0 1.0 0.42
  Metal4 50 2.0 5.0 1.0 0.42
  Metal5 67 5.0 2.0 1.0 0.42
  TopMetal1 126 10.0 5.0 3.0 3.0
  TopMetal2 134 5.0 10.0 3.0 3.0
}
set entries {}
foreach {name layer width height space clearance} $layers {
  lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
    "non-opc": {"datatype": 22, "width": [%.2f], "height": [%.2f], "space_to_fill": %.2f, "space_to_non_fill": %.2f}}} \
    $name $layer $name $width $height $space $clearance]
}
set rules_file $::env(OBJECTS_DIR)/fill_rules.json
set out [open $rules_file w]
puts $out "{\"layers\": {[join $entries ,\n]}}"
close $out

# The seal ring and the bond pads take the outer 140 um of the die.
set die [[ord::get_db_block] getDieArea]
set inset 140.0
density_fill -rules $rules_file -area [list $inset $inset \
  [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
