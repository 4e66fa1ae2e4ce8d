# Sizes of a finished layout, from its DEF, its two netlists and its clock tree report

foreach name {SIZES_DEF SIZES_SYNTH_NETLIST SIZES_FINAL_NETLIST SIZES_CLOCK_REPORT} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL input $name is missing"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram_views/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram_views/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_def $::env(SIZES_DEF)

set block [ord::get_db_block]

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc commas { value } {
  set text [format %.0f $value]
  while { [regsub {^([-+]?\d+)(\d{3})} $text {\1,\2} text] } {}
  return $text
}

puts "Sizes of [$block getName] from $::env(SIZES_DEF)"

# Cells per unit in both netlists
# The count is the project's own (flow/unit_cells.tcl), so that these figures
# match the flow's reports.
set unit_script [file join [file dirname [info script]] .. flow unit_cells.tcl]
set unit_counts [dict create]
set lane_lines [dict create]
foreach stage {synthesis final} netlist [list $::env(SIZES_SYNTH_NETLIST) $::env(SIZES_FINAL_NETLIST)] {
  foreach line [split [exec tclsh $unit_script $netlist] \n] {
    if { [regexp {^(.*\S)\s+(\d+)$} $line -> unit count] } {
      dict set unit_counts $unit $stage $count
    } elseif { [string match lanes* $line] } {
      dict set lane_lines $stage $line
    }
  }
}

puts ""
puts "Cells per unit (flow/unit_cells.tcl)"
puts [format "  %-38s %10s %10s" unit synthesis final]
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $unit_counts] total]] total] {
  set row [dict get $unit_counts $unit]
  set counts [lmap stage {synthesis final} {
    expr {[dict exists $row $stage] ? [commas [dict get $row $stage]] : "-"}
  }]
  puts [format "  %-38s %10s %10s" $unit {*}$counts]
}
dict for {stage line} $lane_lines {
  puts "  $stage: $line"
}

# Cell area of each netlist, pads and macros left out
proc netlist_area { netlist } {
  set db [ord::get_db]
  set area 0.0
  set registers 0
  set in [open $netlist r]
  while { [gets $in line] >= 0 } {
    if { ![regexp {^\s+(sg13g2_\w+)\s+\\?\S+\s+\(} $line -> cell] || [string match sg13g2_IOPad* $cell] } {
      continue
    }
    set master [$db findMaster $cell]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if { [regexp {^sg13g2_s?df} $cell] } {
      incr registers
    }
  }
  close $in
  return [list $area $registers]
}

puts ""
puts "Cell area of each netlist, pads and macros left out"
foreach stage {synthesis final} netlist [list $::env(SIZES_SYNTH_NETLIST) $::env(SIZES_FINAL_NETLIST)] {
  lassign [netlist_area $netlist] area registers
  puts [format "  %-10s %12s um2, %s registers" $stage [commas $area] [commas $registers]]
}

# Instances by kind
# Cell area is that of the core cells and antenna diodes, fill left out.
# Cells that the layout adds at the top level are sorted by their names.
proc unit_of { name } {
  set parts [split $name .]
  if { [lindex $parts 0] eq "u_core" && [llength $parts] > 2
       && ![string match g_clock_mux* [lindex $parts 1]] } {
    return u_core.[lindex $parts 1]
  }
  switch -regexp -- $name {
    {^(clkbuf|trunk_|balance_)} { return "top: clock tree" }
    {^hold} { return "top: hold buffers" }
    {^(rebuffer|fanout|load_slew|max_cap|split|wire)} { return "top: timing and slew repair" }
    {^ANTENNA} { return "top: antenna diodes" }
  }
  return "top: clock muxes, resets, glue"
}

proc add { table key amount } {
  upvar 1 $table sums
  if { ![info exists sums] || ![dict exists $sums $key] } {
    dict set sums $key 0
  }
  dict set sums $key [expr {[dict get $sums $key] + $amount}]
}

set cell_count 0
set cell_area 0.0
set macros {}
set pads {}
set corners {}
set unit_cells [dict create]
set unit_registers [dict create]
set unit_area [dict create]
array set part_registers {}
array set register_bits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { $type eq "BLOCK" } {
    lappend macros $inst
    continue
  }
  if { [string match sg13g2_IOPad* [$master getName]] } {
    lappend pads $inst
    continue
  }
  if { [$master getName] eq "sg13g2_Corner" } {
    lappend corners $inst
    continue
  }
  if { $type ne "CORE" && $type ne "CORE_ANTENNACELL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [unit_of $name]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  add unit_cells $unit 1
  add unit_area $unit $area
  if { [regexp {^u_core\.[^.]+\.([^.]+)\.} $name -> part] && [regexp {^[ug]_} $part] } {
    regsub -all {\[\d+\]} $part {[*]} part
  } else {
    set part "(own logic)"
  }
  add part_cells($unit) $part 1
  add part_area($unit) $part $area
  if { [regexp {^sg13g2_s?df} [$master getName]] } {
    add unit_registers $unit 1
    add part_registers($unit) $part 1
    regsub {\$.*$} $name {} register
    regsub {\[\d+\]$} $register {} register
    regsub -all {\[\d+\]} $register {[*]} register
    add register_bits($unit) [string range $register [string length $unit.] end] 1
  }
}

set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

puts ""
puts "Cell area per unit, final layout"
puts [format "  %-38s %8s %10s %12s %7s" unit cells registers "area um2" share]
set by_area [lsort -real -decreasing -stride 2 -index 1 $unit_area]
foreach {unit area} $by_area {
  set registers [expr {[dict exists $unit_registers $unit] ? [dict get $unit_registers $unit] : 0}]
  puts [format "  %-38s %8s %10s %12s %6.1f%%" $unit [commas [dict get $unit_cells $unit]] \
          [commas $registers] [commas $area] [expr {100.0 * $area / $cell_area}]]
}
puts [format "  %-38s %8s %10s %12s" total [commas $cell_count] \
        [commas [tcl::mathop::+ {*}[dict values $unit_registers]]] [commas $cell_area]]

# Parts and widest registers of the three largest units
# Indices are folded, so that every lane, entry or stage of one register is
# counted together.
set largest [lrange [lsearch -all -inline -not -glob [dict keys $by_area] top:*] 0 2]
foreach unit $largest {
  puts ""
  puts "Parts of $unit, final layout"
  puts [format "  %-38s %8s %10s %12s" part cells registers "area um2"]
  foreach {part area} [lsort -real -decreasing -stride 2 -index 1 $part_area($unit)] {
    set registers 0
    if { [info exists part_registers($unit)] && [dict exists $part_registers($unit) $part] } {
      set registers [dict get $part_registers($unit) $part]
    }
    puts [format "  %-38s %8s %10s %12s" $part [commas [dict get $part_cells($unit) $part]] \
            [commas $registers] [commas $area]]
  }
  puts "Widest registers of $unit, bits"
  set bits [lsort -integer -decreasing -stride 2 -index 1 \
              [expr {[info exists register_bits($unit)] ? $register_bits($unit) : {}}]]
  foreach {register count} [lrange $bits 0 23] {
    puts [format "  %-50s %5d" $register $count]
  }
  set others 0
  foreach {register count} [lrange $bits 24 end] {
    incr others $count
  }
  puts [format "  %-50s %5d" "all others" $others]
}

# Core, die and rows
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set core_w [expr {$core_x2 - $core_x1}]
set core_h [expr {$core_y2 - $core_y1}]
set core_area [expr {$core_w * $core_h}]
set row_heights {}
set row_sites 0
foreach row [$block getRows] {
  if { [[$row getSite] getClass] ne "CORE" } {
    continue
  }
  lappend row_heights [[$row getBBox] yMin]
  set row_sites [expr {max($row_sites, [$row getSiteCount])}]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]

puts ""
puts "Area"
puts [format "  %-38s %12s um2" "standard cells, fill left out" [commas $cell_area]]
puts [format "  %-38s %12s um2" "macros ([llength $macros])" [commas $macro_area]]
puts [format "  %-38s %12s um2" "cells and macros" [commas [expr {$cell_area + $macro_area}]]]
puts [format "  %-38s %12s um2, %.2f by %.2f um" core [commas $core_area] $core_w $core_h]
puts [format "  %-38s %12s um2, %.2f by %.2f um" die \
        [commas [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}]] \
        [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
puts [format "  %-38s %11.1f%%" utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  %-38s %d rows of %d sites of %.2f um" rows \
        [llength [lsort -unique $row_heights]] $row_sites [um $site]]
puts [format "  %-38s west %.2f, south %.2f, east %.2f, north %.2f um" "die edge to core" \
        [expr {$core_x1 - $die_x1}] [expr {$core_y1 - $die_y1}] \
        [expr {$die_x2 - $core_x2}] [expr {$die_y2 - $core_y2}]]

# Pads per side
# A pad belongs to the die edge nearest its centre. The span runs between
# the inner edges of the corner cells.
proc side_of { box die } {
  lassign $box x1 y1 x2 y2
  lassign $die die_x1 die_y1 die_x2 die_y2
  set distances [list south [expr {$y1 - $die_y1}] west [expr {$x1 - $die_x1}] \
                   north [expr {$die_y2 - $y2}] east [expr {$die_x2 - $x2}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set center_x [expr {($die_x1 + $die_x2) / 2.0}]
set center_y [expr {($die_y1 + $die_y2) / 2.0}]
set span_ends [dict create left {} right {} lower {} upper {}]
foreach corner $corners {
  lassign [box_um [$corner getBBox]] x1 y1 x2 y2
  dict lappend span_ends [expr {$x2 < $center_x ? "left" : "right"}] [expr {$x2 < $center_x ? $x2 : $x1}]
  dict lappend span_ends [expr {$y2 < $center_y ? "lower" : "upper"}] [expr {$y2 < $center_y ? $y2 : $y1}]
}
set span_x [expr {[tcl::mathfunc::min {*}[dict get $span_ends right]] - [tcl::mathfunc::max {*}[dict get $span_ends left]]}]
set span_y [expr {[tcl::mathfunc::min {*}[dict get $span_ends upper]] - [tcl::mathfunc::max {*}[dict get $span_ends lower]]}]
set side_pads [dict create]
foreach pad $pads {
  set box [box_um [$pad getBBox]]
  lassign $box x1 y1 x2 y2
  set side [side_of $box $die]
  set along [expr {$side in {south north} ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
  set kind [switch -glob [[$pad getMaster] getName] {
    sg13g2_IOPadIOV* { string cat io }
    sg13g2_IOPadV* { string cat core }
    default { string cat signal }
  }]
  dict lappend side_pads $side [list $along $kind]
}

puts ""
puts "Pads per side ([llength $pads] pads, [llength $corners] corners)"
puts [format "  %-6s %5s %7s %5s %3s %9s %11s %19s" side pads signal core io "span um" "span / pads" "centre spacing um"]
foreach side {south west north east} {
  set entries [lsort -real -index 0 [dict get $side_pads $side]]
  set counts [dict create signal 0 core 0 io 0]
  foreach entry $entries {
    dict incr counts [lindex $entry 1]
  }
  set span [expr {$side in {south north} ? $span_x : $span_y}]
  set spacings {}
  foreach previous [lrange $entries 0 end-1] next [lrange $entries 1 end] {
    lappend spacings [expr {[lindex $next 0] - [lindex $previous 0]}]
  }
  puts [format "  %-6s %5d %7d %5d %3d %9.2f %11.2f %9.2f to %6.2f" $side [llength $entries] \
          [dict get $counts signal] [dict get $counts core] [dict get $counts io] $span \
          [expr {$span / [llength $entries]}] \
          [tcl::mathfunc::min {*}$spacings] [tcl::mathfunc::max {*}$spacings]]
}

# Macros as placed
puts ""
puts "Macros"
puts [format "  %-52s %-32s %-5s %18s %17s" instance master orient "lower left um" "size um"]
set macro_boxes [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  set name [string map {\\ {}} [$inst getName]]
  dict set macro_boxes $name $box
  puts [format "  %-52s %-32s %-5s %8.2f %9.2f %8.2f x %6.2f" $name [[$inst getMaster] getName] \
          [$inst getOrient] $x1 $y1 [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Gaps between neighbouring macros
# Two macros are neighbours when they face each other across a gap that no
# third macro enters.
proc overlaps { a1 a2 b1 b2 } {
  return [expr {$a1 < $b2 && $b1 < $a2}]
}

puts ""
puts "Gaps between neighbouring macros"
set names [dict keys $macro_boxes]
for { set index 0 } { $index < [llength $names] } { incr index } {
  set first [lindex $names $index]
  foreach second [lrange $names [expr {$index + 1}] end] {
    lassign [dict get $macro_boxes $first] ax1 ay1 ax2 ay2
    lassign [dict get $macro_boxes $second] bx1 by1 bx2 by2
    if { [overlaps $ay1 $ay2 $by1 $by2] } {
      set gap [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
      set axis x
    } elseif { [overlaps $ax1 $ax2 $bx1 $bx2] } {
      set gap [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
      set axis y
    } else {
      continue
    }
    lassign $gap gx1 gy1 gx2 gy2
    set blocked 0
    foreach other $names {
      if { $other eq $first || $other eq $second } {
        continue
      }
      lassign [dict get $macro_boxes $other] ox1 oy1 ox2 oy2
      if { [overlaps $gx1 $gx2 $ox1 $ox2] && [overlaps $gy1 $gy2 $oy1 $oy2] } {
        set blocked 1
      }
    }
    if { !$blocked } {
      set width [expr {$axis eq "x" ? $gx2 - $gx1 : $gy2 - $gy1}]
      puts [format "  %-52s %-52s %s %7.2f um" $first $second $axis $width]
    }
  }
}

set block_x1 [tcl::mathfunc::min {*}[lmap box [dict values $macro_boxes] { lindex $box 0 }]]
set block_y1 [tcl::mathfunc::min {*}[lmap box [dict values $macro_boxes] { lindex $box 1 }]]
set block_x2 [tcl::mathfunc::max {*}[lmap box [dict values $macro_boxes] { lindex $box 2 }]]
set block_y2 [tcl::mathfunc::max {*}[lmap box [dict values $macro_boxes] { lindex $box 3 }]]
puts ""
puts [format "  macro block %.2f by %.2f um, from %.2f %.2f to %.2f %.2f" \
        [expr {$block_x2 - $block_x1}] [expr {$block_y2 - $block_y1}] $block_x1 $block_y1 $block_x2 $block_y2]
puts [format "  core left free: west %.2f, east %.2f, south %.2f, north %.2f um" \
        [expr {$block_x1 - $core_x1}] [expr {$core_x2 - $block_x2}] \
        [expr {$block_y1 - $core_y1}] [expr {$core_y2 - $block_y2}]]

# Clock trunks, pad to test clock mux
# The path is followed through the trunk's buffers and measured from cell to
# cell in Manhattan distance, a lower bound on the routed wire.
proc center_of { inst } {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

puts ""
puts "Clock trunks, pad to test clock mux"
puts [format "  %-10s %8s %22s" pad buffers "Manhattan length um"]
foreach pad $pads {
  set pad_name [$pad getName]
  if { ![regexp {^u_pad_(core_clk|evt_clk|spi_sclk|scan_clk\d)$} $pad_name -> clock] } {
    continue
  }
  set driver $pad
  set length 0.0
  set buffers 0
  set reached 0
  while { $buffers < 20 } {
    set output {}
    foreach iterm [$driver getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
        set output [$iterm getNet]
      }
    }
    if { $output eq "" } {
      break
    }
    set loads [lmap iterm [$output getITerms] {
      expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
    }]
    set muxes [lsearch -all -inline -glob [lmap inst $loads { $inst getName }] *g_clock_mux*]
    lassign [center_of $driver] x0 y0
    if { [llength $muxes] > 0 } {
      set distances {}
      foreach inst $loads {
        if { [string match *g_clock_mux* [$inst getName]] } {
          lassign [center_of $inst] x1 y1
          lappend distances [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
      }
      set length [expr {$length + [tcl::mathfunc::max {*}$distances]}]
      set reached 1
      break
    }
    if { [llength $loads] != 1 } {
      break
    }
    set next [lindex $loads 0]
    lassign [center_of $next] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set driver $next
    incr buffers
  }
  if { $reached } {
    puts [format "  %-10s %8d %22.0f" $clock $buffers $length]
  } else {
    puts [format "  %-10s no trunk to a test clock mux found" $clock]
  }
}

# Insertion delay from the clock tree report
# Each table row gives clock, mode, domain, registers, min, max and skew.
puts ""
puts "Insertion delay, from $::env(SIZES_CLOCK_REPORT)"
set report [open $::env(SIZES_CLOCK_REPORT) r]
set section ""
while { [gets $report line] >= 0 } {
  if { [regexp {^Clock tree at (.*)$} $line -> heading] } {
    puts "  $heading"
    set section domains
  } elseif { [string match trunks* $line] } {
    set section trunks
  } elseif { [string match {by domain*} $line] } {
    set section groups
  } elseif { $section eq "domains"
             && [regexp {^(\S+)\s+(\S+)\s+(.+?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)$} $line \
                   -> clock mode domain registers low high skew result] } {
    puts [format "    %-10s %-6s %-12s %6d registers, %s to %s ns, skew %s ns, %s" \
            $clock $mode $domain $registers $low $high $skew $result]
  } elseif { $section eq "trunks" && [regexp {^(\S+)\s+\S+\s+\d+\s+([\d.]+)$} $line -> clock delay] } {
    dict lappend trunk_delays $clock $delay
  } elseif { $section eq "groups" && [info exists trunk_delays] } {
    dict for {clock delays} $trunk_delays {
      puts [format "    %-10s trunk, pad to mux, %.3f to %.3f ns" $clock \
              [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
    }
    unset trunk_delays
  }
}
close $report
