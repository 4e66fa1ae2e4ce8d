# Macro placement: schedule banks at the centre, histograms above them

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set center_x [expr {($core_x + [ord::dbu_to_microns [$core xMax]]) / 2.0}]
set center_y [expr {($core_y + [ord::dbu_to_microns [$core yMax]]) / 2.0}]

# Sizes of the floorplan, um
set bank_gap 60.0
set compare_channel 120.0
set update_band 110.0
set pin_halo 10.0
set side_halo 20.0

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      set index [lindex [regexp -all -inline {\[(\d+)\]} [$inst getName]] end]
      lappend found [list [expr {$index eq "" ? 0 : $index}] [$inst getName] $inst]
    }
  }
  return [lsort -integer -index 0 [lsort -index 1 $found]]
}

# Site grid snap
proc snap { value origin step } {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_at { inst x y orientation } {
  set core [[ord::get_db_block] getCoreArea]
  set x [snap $x [ord::dbu_to_microns [$core xMin]] 0.48]
  set y [snap $y [ord::dbu_to_microns [$core yMin]] 3.78]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Keep-out, narrow on the pin edge
proc keep_out { inst pin_edge pin_halo side_halo } {
  set box [$inst getBBox]
  set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $side_halo}]
  set y1 [expr {[ord::dbu_to_microns [$box yMin]] - ($pin_edge eq "bottom" ? $pin_halo : $side_halo)}]
  set x2 [expr {[ord::dbu_to_microns [$box xMax]] + $side_halo}]
  set y2 [expr {[ord::dbu_to_microns [$box yMax]] + ($pin_edge eq "top" ? $pin_halo : $side_halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Schedule banks
# Banks 0 and 1 are mirrored (MX) so that their pins face up into the compare
# channel, where the pins of banks 2 and 3 face down.
set banks [macros_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
if { [llength $banks] != 4 } {
  error "expected 4 schedule banks, found [llength $banks]"
}
set first_bank [lindex $banks 0 2]
set bank_width [ord::dbu_to_microns [[$first_bank getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$first_bank getMaster] getHeight]]

set left_x [expr {$center_x - $bank_gap / 2 - $bank_width}]
set right_x [expr {$center_x + $bank_gap / 2}]
set lower_y [expr {$center_y - $compare_channel / 2 - $bank_height}]
set upper_y [expr {$center_y + $compare_channel / 2}]

foreach entry $banks slot {lower_left lower_right upper_left upper_right} {
  set inst [lindex $entry 2]
  switch $slot {
    lower_left { place_at $inst $left_x $lower_y MX; keep_out $inst top $pin_halo $side_halo }
    lower_right { place_at $inst $right_x $lower_y MX; keep_out $inst top $pin_halo $side_halo }
    upper_left { place_at $inst $left_x $upper_y R0; keep_out $inst bottom $pin_halo $side_halo }
    upper_right { place_at $inst $right_x $upper_y R0; keep_out $inst bottom $pin_halo $side_halo }
  }
}

# Histogram pair, pins down toward the update logic
set histograms [macros_of $block RM_IHPSG13_2P_1024x32_c2_bm_bist]
if { [llength $histograms] != 2 } {
  error "expected 2 histogram macros, found [llength $histograms]"
}
set first_histogram [lindex $histograms 0 2]
set histogram_width [ord::dbu_to_microns [[$first_histogram getMaster] getWidth]]
set histogram_y [expr {$upper_y + $bank_height + $update_band}]

place_at $first_histogram [expr {$center_x - $bank_gap / 2 - $histogram_width}] $histogram_y R0
keep_out $first_histogram bottom $pin_halo $side_halo
place_at [lindex $histograms 1 2] [expr {$center_x + $bank_gap / 2}] $histogram_y R0
keep_out [lindex $histograms 1 2] bottom $pin_halo $side_halo

# Gaps between neighbouring macros
# Soft blockages keep global placement out of the gaps that no pin faces.
set gap_x1 [expr {$center_x - $bank_gap / 2 + $side_halo}]
set gap_x2 [expr {$center_x + $bank_gap / 2 - $side_halo}]
foreach entry [concat [lrange $banks 0 0] [lrange $banks 2 2] [lrange $histograms 0 0]] {
  set box [[lindex $entry 2] getBBox]
  create_blockage -soft -region [list $gap_x1 [ord::dbu_to_microns [$box yMin]] \
                                      $gap_x2 [ord::dbu_to_microns [$box yMax]]]
}
