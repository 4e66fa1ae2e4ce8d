# Clock tree check: insertion delay from each clock pad, skew per domain and per shift group

set max_insertion 3.5
set max_skew 0.6
if { [info exists ::env(CLOCK_MAX_INSERTION)] } {
  set max_insertion $::env(CLOCK_MAX_INSERTION)
}
if { [info exists ::env(CLOCK_MAX_SKEW)] } {
  set max_skew $::env(CLOCK_MAX_SKEW)
}
set mode $::env(CLOCK_MODE)

# Slow corner views
# The cells' Liberty is the platform's copy, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $refs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $refs/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $refs/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
if { [string match *.odb $::env(CLOCK_DESIGN)] } {
  read_db $::env(CLOCK_DESIGN)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  read_lef $refs/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
  read_lef $refs/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
  read_def $::env(CLOCK_DESIGN)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The tree is measured on its nominal delays, without the SDC's derates, by
# the late arrival. The early one can count from the clock's first edge
# where a generated clock takes it as its source.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $platform/setRC.tcl
if { ![string match *.odb $::env(CLOCK_DESIGN)] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # Slow corner capacitance, scaled as sign-off scales it
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  set spef [file rootname $::env(CLOCK_DESIGN)]_clock_$mode.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Root mux of every clock net
# Each register's clock is traced back through buffers, inverters and clock
# gates to the test clock mux at the root of its tree.
set block [ord::get_db_block]
set root_of [dict create]
proc root_mux { net } {
  upvar root_of root_of
  set chain {}
  set result ""
  while { $result eq "" } {
    if { [dict exists $root_of [$net getName]] } {
      set result [dict get $root_of [$net getName]]
      break
    }
    lappend chain [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      set result none
      break
    }
    set name [string map {\\ ""} [$driver getName]]
    if { [regexp {g_clock_mux\[(\d)\]\.u_(core|evt|spi)_mux} $name -> group domain] } {
      set result [list $domain $group]
      break
    }
    set input ""
    foreach pin {A CLK} {
      set iterm [$driver findITerm $pin]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
        break
      }
    }
    if { $input eq "" } {
      set result none
      break
    }
    set net $input
  }
  foreach name $chain {
    dict set root_of $name $result
  }
  return $result
}

# Arrival of a register's active edge, and the edge of its clock at the pad
proc insertion { pin clock } {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set clock_name [get_name $clock]
  foreach line [split $text \n] {
    if { [regexp "^\\($clock_name (\\^|v)\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> edge early late] } {
      set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]]]
      return [list [expr {$late - $edge_time}] [expr {$edge eq "^" ? "rise" : "fall"}]]
    }
  }
  return ""
}

proc port_arrival { port clock } {
  with_output_to_variable text [list report_arrival -digits 4 $port]
  if { [regexp "\\([get_name $clock] \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late] } {
    return [expr {$late - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
  }
  return 0.0
}

# Registers of each clock
set clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if { [llength $sources] != 1 || [get_property [lindex $sources 0] is_port] == 0 } {
    continue
  }
  set port [lindex $sources 0]
  if { [get_property $port direction] ne "input" } {
    continue
  }
  lappend clocks $clock
}

set rows {}
set trunks {}
set parts [dict create]
set failures 0
foreach clock $clocks {
  set port [lindex [get_property $clock sources] 0]
  set pad_time [port_arrival $port $clock]
  set times [dict create]

  # Trunk delay from the pad to the test clock muxes
  set mux_pin [expr {$mode eq "func" ? "A0" : "A1"}]
  foreach inst [$block getInsts] {
    if { [regexp {g_clock_mux\\\[(\d)\\\]\.u_(core|evt|spi)_mux} [$inst getName] -> group domain] } {
      set pin [get_pins [$inst getName]/$mux_pin]
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      if { [regexp "\\([get_name $clock] \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late] } {
        set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
        lappend trunks [format "%-10s %-4s %5s %8.3f" [get_name $clock] $domain $group \
                          [expr {$late - $edge_time - $pad_time}]]
      }
    }
  }

  foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    }
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    set arrival [insertion $pin $clock]
    if { $arrival eq "" } {
      continue
    }
    lassign $arrival time edge
    lassign [root_mux [[$inst findITerm CLK] getNet]] domain group
    set key [expr {$mode eq "func" ? $domain : "group $group"}]
    # Registers on the falling edge of the pad see its slower falling arc, so
    # their skew is taken apart from the rest.
    if { $edge eq "fall" } {
      append key " fall"
    }
    dict lappend times $key [expr {$time - $pad_time}]
    dict lappend parts [list $domain $group $edge] [expr {$time - $pad_time}]
  }
  dict for {key values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    set verdict pass
    if { $high > $max_insertion || $skew > $max_skew } {
      set verdict FAIL
      incr failures
    }
    lappend rows [format "%-10s %-6s %-12s %9d %8.3f %8.3f %8.3f  %s" \
                    [get_name $clock] $mode $key [llength $values] $low $high $skew $verdict]
  }
}

puts ""
puts "Clock tree at the slow corner, $mode mode, $parasitics"
puts "limits: insertion $max_insertion ns, skew $max_skew ns"
puts [format "%-10s %-6s %-12s %9s %8s %8s %8s  %s" clock mode domain registers "min ns" "max ns" "skew ns" result]
puts [join $rows \n]
puts ""
puts "trunks, pad to test clock mux"
puts [format "%-10s %-4s %5s %8s" clock mux group "ns"]
puts [join [lsort $trunks] \n]
puts ""
puts "by domain and shift group"
puts [format "%-6s %5s %-4s %9s %8s %8s %8s" domain group edge registers "min ns" "max ns" "skew ns"]
foreach key [lsort [dict keys $parts]] {
  set values [dict get $parts $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-6s %5s %-4s %9d %8.3f %8.3f %8.3f" {*}$key [llength $values] $low $high [expr {$high - $low}]]
}
if { $failures > 0 } {
  puts "clock tree check: $failures FAIL"
  exit 1
}
puts "clock tree check: pass"
