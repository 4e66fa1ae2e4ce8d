# Power of one mode at the slow corner, by instance

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $refs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $refs/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $refs/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

set mode $::env(POWER_MODE)
set out $::env(POWER_OUT)
file mkdir $out

# Instance classes
set part [dict create]
set db_name [dict create]
set cell_of [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  dict set db_name $name [$db_inst getName]
  dict set cell_of $name [get_property $inst ref_name]
  set type [[$db_inst getMaster] getType]
  if { [string match PAD* $type] || $type eq "COVER" } {
    dict set part $name pad
  } elseif { [get_property $inst is_memory] } {
    dict set part $name sram
  } elseif { [get_property $inst is_clock_gate] } {
    dict set part $name clock_gate
  } elseif { [get_property $inst is_sequential] } {
    dict set part $name flop
  } else {
    dict set part $name logic
  }
}
set tree_cells 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set name [get_full_name [$pin instance]]
  if { [dict get $part $name] ne "logic" || ![llength [get_property $pin clocks]] } {
    continue
  }
  set cell [get_lib_cells -of_objects [$pin instance]]
  if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
    dict set part $name clock_tree
    incr tree_cells
  } else {
    dict set part $name clock_mux
  }
}

# Parasitics
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
set_propagated_clock [all_clocks]
if { $routed } {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Clock edges before the tree
# An unbuffered clock net has edges of many nanoseconds, which would inflate
# every clock pin's internal energy and make the timer clip the clock's
# transition rate. Until the tree is built, every clock pin gets the 0.2 ns
# edge that the tree will give it. A built tree drives no more than a few
# dozen pins from one net.
set clock_drivers {}
set widest_clock_net 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if { [llength [get_property $pin clocks]] } {
    lappend clock_drivers $pin
    set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    set widest_clock_net [expr {max($widest_clock_net, $loads)}]
  }
}
set tree_built [expr {$widest_clock_net <= 64}]
if { !$tree_built } {
  set_assigned_transition -rise -fall 0.2 [concat [get_pins -hierarchical * -filter "is_clock"] $clock_drivers]
}

# Activity
# The timer's propagation ignores case analysis, so the mode pins get their
# constant values as duty here. Without that the test clock muxes pass half a
# clock.
set flops [get_cells -filter "is_sequential && !is_clock_gate" *]
set reset_flops [get_cells -quiet -filter "is_sequential" *_reset_sync.*]
set_power_activity -input -activity 0.0
set workload ""
if { $mode eq "shift" } {
  # Every group clock runs at 40 ns, and random fill changes half the flops
  # of a group on each of its edges. Where the patterns' worst edge changes
  # more, that share is taken for every edge. scan_en opens every clock
  # gate, which the timer does not see, so the gated clocks are set whole.
  set toggle 0.5
  if { [info exists ::env(POWER_SHIFT_TOGGLE)] && $::env(POWER_SHIFT_TOGGLE) > $toggle } {
    set toggle $::env(POWER_SHIFT_TOGGLE)
  }
  set_power_activity -input_ports [get_ports {test_mode scan_en rst_n}] -activity 0.0 -duty 1.0
  set scan_inputs [get_ports {evt_data[0] evt_data[1] evt_data[2] evt_data[3] evt_data[4] evt_data[5] evt_data[6] evt_data[7]}]
  set_power_activity -input_ports $scan_inputs -activity $toggle -duty 0.5
  set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity $toggle -duty 0.5
  foreach gate [get_cells -filter "is_clock_gate" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set clock [lindex [get_property $output clocks] 0]
    set_power_activity -pins $output -activity 2.0 -duty 0.5 -clock [get_name $clock]
  }
  set source "shift, $toggle transitions per flop and 40 ns period, every clock gate open"
} elseif { $mode eq "mbist" } {
  # The memory test run's own activity, from the start to done
  read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)

  # The simulation writes no activity for the SRAM instances themselves.
  # Their inputs take it from the cells that drive them, and each output
  # takes that of a load on its net.
  set clock_period [get_property [get_clocks core_clk] period]
  foreach inst [get_cells -filter "is_memory" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lassign [get_property $load activity] density duty origin
        if { $origin eq "saif" } {
          set_power_activity -pins $pin -activity [expr {$density * $clock_period * 1e-9}] -duty $duty -clock core_clk
          break
        }
      }
    }
  }

  # Every pin of the core's cells must carry the simulation's activity or a
  # clock's, so that a name the reader missed cannot pass as idle.
  set unannotated {}
  foreach inst [get_cells *] {
    if { [dict get $part [get_full_name $inst]] in {pad sram} } {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if { [get_nets -quiet -of_objects $pin] eq "" } {
        continue
      }
      lassign [get_property $pin activity] density duty origin
      if { $origin ni {saif clock} } {
        lappend unannotated "[get_full_name $pin] ($origin)"
      }
    }
  }
  if { [llength $unannotated] } {
    puts "FAIL [llength $unannotated] connected pins without simulated activity, first [lrange $unannotated 0 4]"
    exit 1
  }
  set source "memory test simulation of the final netlist, [file normalize $::env(POWER_SAIF)]"
} elseif { [info exists ::env(POWER_WORKLOAD)] && [file exists $::env(POWER_WORKLOAD)] } {
  set workload $::env(POWER_WORKLOAD)
  set source "the sign-off workload run, [file normalize $workload]"
} else {
  # Reset synchronisers hold still in operation and would otherwise switch
  # every reset pin in the core.
  set_power_activity -input_ports [get_ports {test_mode scan_en}] -activity 0.0 -duty 0.0
  set_power_activity -input_ports [get_ports rst_n] -activity 0.0 -duty 1.0
  set_power_activity -input_ports [get_ports {evt_data[*] evt_valid}] -activity 0.5 -duty 0.5 -clock evt_clk
  foreach clock [all_clocks] {
    set clocked [get_cells -quiet -filter "is_sequential && !is_clock_gate" [all_registers -cells -clock $clock]]
    if { [llength $clocked] } {
      set_power_activity -pins [get_pins -of_objects $clocked -filter "direction == output"] \
        -activity 0.2 -duty 0.5 -clock [get_name $clock]
    }
  }
  if { [llength $reset_flops] } {
    set_power_activity -pins [get_pins -of_objects $reset_flops -filter "direction == output"] -activity 0.0 -duty 1.0
  }
  set source "estimate, 0.2 transitions per flop and cycle of its clock, 0.5 per event pin and tick"
}

# Pin activity, slew and load for the Liberty calculation
if { $workload eq "" } {
  set pins [open $out/pins.tsv w]
  puts $pins "instance\tcell\tpart\tpin\tdirection\tclock\tdensity\tduty\tslew_rise\tslew_fall\tload"
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set group [dict get $part $name]
    if { $group eq "pad" || ($mode eq "mbist" && $group ne "sram") } {
      continue
    }
    set cell [dict get $cell_of $name]
    foreach pin [get_pins -of_objects $inst] {
      set direction [get_property $pin direction]
      lassign [get_property $pin activity] density duty
      set clock [get_property $pin is_clock]
      set slew_rise [get_property $pin slew_max_rise]
      set slew_fall [get_property $pin slew_max_fall]
      set load 0.0
      set net [get_nets -quiet -of_objects $pin]
      if { $direction eq "output" && $net ne "" } {
        set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
      }
      puts $pins [join [list [dict get $db_name $name] $cell $group [get_property $pin lib_pin_name] $direction \
        $clock $density $duty $slew_rise $slew_fall $load] \t]
    }
  }
  close $pins
}

# Timer's power by instance
# The sign-off table names instances as the timer does, without escapes.
set power [dict create]
if { $workload ne "" } {
  set in [open $workload r]
  gets $in
  while { [gets $in line] >= 0 } {
    lassign [split $line \t] name cell internal switching leakage
    dict set power $name [list $internal $switching $leakage]
  }
  close $in
  set missing 0
  foreach name [dict keys $part] {
    if { ![dict exists $power $name] } {
      incr missing
    }
  }
  if { $missing || [dict size $power] != [dict size $part] } {
    puts "FAIL the workload table does not fit this database ($missing instances without a row)"
    exit 1
  }
} else {
  foreach inst [get_cells *] {
    dict set power [get_full_name $inst] [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  }
}
set table [open $out/timer.tsv w]
puts $table "instance\tcell\tpart\tinternal_w\tswitching_w\tleakage_w"
dict for {name values} $power {
  puts $table [join [list [dict get $db_name $name] [dict get $cell_of $name] [dict get $part $name] {*}$values] \t]
}
close $table

# Clock net sinks before the tree
# The tree's buffers will sit among the sinks and draw the clock nets'
# current there, so the IR load spreads each unbuffered clock net's switching
# power over its sinks rather than putting it all on the test clock mux.
set sinks [open $out/clock_sinks.tsv w]
puts $sinks "driver\tsink"
if { !$tree_built } {
  foreach pin $clock_drivers {
    set driver [get_full_name [$pin instance]]
    if { [dict get $part $driver] eq "pad" } {
      continue
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set sink [get_full_name [$load instance]]
      puts $sinks "[dict get $db_name $driver]\t[dict get $db_name $sink]"
    }
  }
}
close $sinks

set notes [open $out/notes.txt w]
puts $notes "activity\t$source"
puts $notes "parasitics\t[expr {$routed ? "extracted" : "placement estimate"}]"
puts $notes "clock_tree\t[expr {$tree_built ? "built, $tree_cells cells" : "not built, 0.2 ns clock edges assumed"}]"
puts $notes "workload\t[expr {$workload ne ""}]"
close $notes
