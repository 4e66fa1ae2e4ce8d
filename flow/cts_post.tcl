# After the tree: balance the event and SPI trees, then repair timing in all modes

proc find_instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "instance $name not found"
  }
  return $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register clock pins below a clock net, with an even count of inverters
# between, by way of buffers, inverters and clock gates.
proc upright_registers { net { inverted 0 } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      if { !$inverted } {
        lappend found [$inst getName]/CLK
      }
    } elseif { [regexp {^sg13g2_(buf|inv)_|gcp} $master] } {
      set next [output_net $inst]
      if { $next ne "NULL" } {
        set flip [string match sg13g2_inv_* $master]
        lappend found {*}[upright_registers $next [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# Mean delay from a mux output to the registers of its tree
proc tree_delay { mux } {
  set start [get_property [get_pins [$mux getName]/X] arrival_max_rise]
  set sum 0.0
  set count 0
  foreach pin [upright_registers [output_net $mux]] {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise] - $start}]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr {$sum / $count}]
}

# Balance the trees of each shift group
# In the test modes one scan clock drives the core, event and SPI trees of a
# group, so their registers must see it within the group's skew limit. The
# event and SPI trees are far smaller than the core tree and come out early,
# so buffers go in after their muxes until each is within one buffer's delay
# of the core tree.
estimate_parasitics -placement
set balance_cell sg13g2_buf_2
set report {}
for { set group 0 } { $group < 4 } { incr group } {
  set target [tree_delay [find_instance "u_core.g_clock_mux\\\[$group\\\].u_core_mux.u_mux"]]
  foreach domain {evt spi} {
    set mux [find_instance "u_core.g_clock_mux\\\[$group\\\].u_${domain}_mux.u_mux"]
    set before [tree_delay $mux]
    if { $before eq "" } {
      continue
    }
    set delay $before
    set added 0
    unset_dont_touch [get_cells [$mux getName]]
    set step 0.1
    while { $target - $delay > $step / 2 && $added < 16 } {
      set buffer [insert_buffer -buffer_cell $balance_cell -net [[output_net $mux] getName] \
                    -buffer_name balance_${domain}_${group} -net_name balance_${domain}_${group}]
      set_dont_touch $buffer
      incr added
      estimate_parasitics -placement
      set after [tree_delay $mux]
      set step [expr {$after - $delay}]
      set delay $after
    }
    set_dont_touch [get_cells [$mux getName]]
    lappend report [format "group %d %-4s tree %.3f ns, core tree %.3f ns, %d buffers added" \
                      $group $domain $before $target $added]
  }
}
puts "Tree balance at the slow corner:"
puts [join $report \n]

# Constraints with the tree in place, and the test modes
# The flow wrote its copy of the SDC before the tree, so the modes' own files
# are read again now that the tree is built.
source [file join [file dirname [info script]] cts_modes.tcl]

# Timing repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
