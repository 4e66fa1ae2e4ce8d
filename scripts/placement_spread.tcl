# Cell spread of a placed DEF: where the units sit, their nets, density by bin

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram_views/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram_views/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_def $::env(SPREAD_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set bin_size [expr {[info exists ::env(SPREAD_BIN)] ? $::env(SPREAD_BIN) : 50.0}]

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc percentile { sorted share } {
  set index [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
  return [lindex $sorted $index]
}

# Unit of a cell, or the macro's own name
proc unit_of { inst } {
  set name [string map {\\ ""} [$inst getName]]
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    return [string map {u_core. "" .u_ram "" .u_macro ""} $name]
  }
  if { [regexp {^u_core\.(u_[a-z_]+)} $name -> unit] } {
    return $unit
  }
  return ""
}

# Units: cells, area, centroid and the box of their middle 80%
set macros {}
set unit_xs [dict create]
set unit_ys [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend macros $inst
    continue
  }
  if { ![string match CORE* [$master getType]] } {
    continue
  }
  set unit [unit_of $inst]
  if { $unit eq "" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend unit_xs $unit [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict lappend unit_ys $unit [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
}
puts "units (um; box holds the middle 80% of the unit's cells in x and in y)"
puts [format "%-16s %6s %9s %13s %27s" unit cells area centroid box]
foreach unit [lsort [dict keys $unit_xs]] {
  set xs [lsort -real [dict get $unit_xs $unit]]
  set ys [lsort -real [dict get $unit_ys $unit]]
  set count [llength $xs]
  puts [format "%-16s %6d %9.0f %6.0f %6.0f   %5.0f..%-5.0f %5.0f..%-5.0f" $unit $count [dict get $unit_area $unit] \
          [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
          [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]]
}

puts "macros"
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%-34s %-3s %6.0f..%-6.0f %6.0f..%-6.0f" [unit_of $inst] [$inst getOrient] \
          [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# Nets joining two units or a unit and a macro
set links [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set ends {}
  foreach iterm [$net getITerms] {
    set end [unit_of [$iterm getInst]]
    if { $end ne "" && $end ni $ends } {
      lappend ends $end
    }
  }
  set ends [lsort $ends]
  for { set i 0 } { $i < [llength $ends] } { incr i } {
    for { set j [expr {$i + 1}] } { $j < [llength $ends] } { incr j } {
      dict incr links "[lindex $ends $i] [lindex $ends $j]"
    }
  }
}
puts "nets between units and macros (20 or more)"
foreach {pair count} [lsort -integer -decreasing -stride 2 -index 1 $links] {
  if { $count >= 20 } {
    puts [format "%6d  %s" $count $pair]
  }
}

# Density by bin
# A bin counts when at least half of it lies outside the macros and their
# hard keep-outs. Its density is the cell area over that free area.
set obstacles {}
foreach inst $macros {
  lappend obstacles [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend obstacles [$blockage getBBox]
  }
}
set step [ord::microns_to_dbu $bin_size]
set columns [expr {int(ceil(double([$core dx]) / $step))}]
set rows [expr {int(ceil(double([$core dy]) / $step))}]

proc overlap { ax1 ay1 ax2 ay2 bx1 by1 bx2 by2 } {
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}

set used [dict create]
foreach inst [$block getInsts] {
  if { ![string match CORE* [[$inst getMaster] getType]] } {
    continue
  }
  set box [$inst getBBox]
  set column [expr {([$box xMin] - [$core xMin]) / $step}]
  set row [expr {([$box yMin] - [$core yMin]) / $step}]
  foreach c [list $column [expr {$column + 1}]] {
    foreach r [list $row [expr {$row + 1}]] {
      set x1 [expr {[$core xMin] + $c * $step}]
      set y1 [expr {[$core yMin] + $r * $step}]
      set area [overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x1 $y1 [expr {$x1 + $step}] [expr {$y1 + $step}]]
      if { $area > 0 } {
        dict set used "$c $r" [expr {([dict exists $used "$c $r"] ? [dict get $used "$c $r"] : 0.0) + $area}]
      }
    }
  }
}

set densities {}
set free_total 0.0
set free_sparse 0.0
set counted_cells 0.0
for { set c 0 } { $c < $columns } { incr c } {
  for { set r 0 } { $r < $rows } { incr r } {
    set x1 [expr {[$core xMin] + $c * $step}]
    set y1 [expr {[$core yMin] + $r * $step}]
    set x2 [expr {min($x1 + $step, [$core xMax])}]
    set y2 [expr {min($y1 + $step, [$core yMax])}]
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set blocked 0.0
    foreach box $obstacles {
      set blocked [expr {$blocked + [overlap $x1 $y1 $x2 $y2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
    set free [expr {max(0.0, $area - $blocked)}]
    if { $free < 0.5 * $step * $step } {
      continue
    }
    set cells [expr {[dict exists $used "$c $r"] ? [dict get $used "$c $r"] : 0.0}]
    set density [expr {min(1.0, $cells / $free)}]
    lappend densities $density
    set free_total [expr {$free_total + $free}]
    set counted_cells [expr {$counted_cells + $cells}]
    if { $density < 0.10 } {
      set free_sparse [expr {$free_sparse + $free}]
    }
  }
}
set sorted [lsort -real $densities]
set count [llength $sorted]
set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
set variance [expr {[tcl::mathop::+ {*}[lmap d $sorted {expr {($d - $mean) ** 2}}]] / $count}]
puts "density in $bin_size um bins outside macros and keep-outs"
puts [format "  bins %d, free area %.3f mm2, cells in them %.3f mm2" $count [expr {$free_total / 1e6 / [$block getDbUnitsPerMicron] ** 2}] \
        [expr {$counted_cells / 1e6 / [$block getDbUnitsPerMicron] ** 2}]]
puts [format "  peak %.1f%%  p90 %.1f%%  median %.1f%%  mean %.1f%%  std dev %.1f%%" [expr {100 * [lindex $sorted end]}] \
        [expr {100 * [percentile $sorted 0.9]}] [expr {100 * [percentile $sorted 0.5]}] [expr {100 * $mean}] [expr {100 * sqrt($variance)}]]
puts [format "  free area under 10%% cells: %.1f%%" [expr {100.0 * $free_sparse / $free_total}]]
