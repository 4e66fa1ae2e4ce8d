# Fold taps at the SRAM pins
# Each wrapper's fold reads the collar's output nets in the test modes. Hold
# and slew repair put buffers and delay cells between those nets and the
# macro pins, and synthesis may share one collar net between banks, so
# scan would not observe what lies between. After the last repair each tap
# is moved to the net of the pin whose signal it copies in the RTL
# (rtr_sched_ram, rtr_hist_ram), which carries the same value, so the
# fold's logic does not change. The equivalence check of the final netlist
# against the RTL covers each move.

# Macro pin that a tap copies: wrapper, bit, tap pin
proc fold_tap_macro_pin { wrapper bit tap } {
  if { $wrapper eq "sched" } {
    if { $tap eq "A" || $tap eq "A1" } {
      return "A_DIN\[$bit\]"
    }
    if { $bit < 10 } {
      return "A_ADDR\[$bit\]"
    }
    switch $bit {
      10 { return A_MEN }
      11 { return A_WEN }
      16 { return A_REN }
    }
    return "A_DIN\[[expr { $bit + 48 }]\]"
  }
  if { $tap eq "A" || $tap eq "A1" } {
    return "B_DIN\[$bit\]"
  }
  if { $bit < 10 } {
    return "A_ADDR\[$bit\]"
  }
  if { $bit < 20 } {
    return "B_ADDR\[[expr { $bit - 10 }]\]"
  }
  # The enables drive MEN and REN (port A) or MEN and WEN (port B) as one net
  if { $bit == 20 } {
    return A_MEN
  }
  return B_MEN
}

# Moves every tap; returns the nets whose pins changed
proc fold_taps_move { block } {
  set touched {}
  set moved_taps {}
  set moved 0
  set at_pin 0
  set internal 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match *u_fold_xor $name] } {
      set taps {A B}
    } elseif { [string match *u_read_mux $name] } {
      set taps {A1}
    } else {
      continue
    }
    if { ![regexp {^(.*)g_read\\\[([0-9]+)\\\]} $name -> wrapper bit] } {
      error "fold cell $name is not in a wrapper's read bit"
    }
    set sram [$block findInst ${wrapper}u_sram]
    if { $sram eq "NULL" } {
      error "no SRAM ${wrapper}u_sram for $name"
    }
    set kind [expr { [string match RM_IHPSG13_1P_* [[$sram getMaster] getName]] ? "sched" : "hist" }]
    foreach tap_name $taps {
      set tap [$inst findITerm $tap_name]
      set net [$tap getNet]
      if { $net eq "NULL" } {
        error "fold tap $name/$tap_name is unconnected"
      }

      # A read mux behind its xor reads the fold, not a pin
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" && [string match *u_fold_xor [[$driver getInst] getName]] } {
        incr internal
        continue
      }

      set pin_name [fold_tap_macro_pin $kind $bit $tap_name]
      set pin [$sram findITerm $pin_name]
      if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
        error "no net at [$sram getName]/$pin_name for $name/$tap_name"
      }
      set target [$pin getNet]
      if { [$target getName] eq [$net getName] } {
        incr at_pin
        continue
      }
      $tap disconnect
      dict lappend moved_taps [$target getName] $tap
      lappend touched $net
      incr moved
    }
  }

  # Taps buffered
  # One buffer beside the net's driver takes the taps that moved onto a pin
  # net, so that their wires and the collar nets that synthesis shares
  # between banks load that net with one input only.
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  dict for {target_name taps} $moved_taps {
    set target [$block findNet $target_name]
    set driver [[$target getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block $buffer_master fold_tap_buffer_$count]
    set tap_net [odb::dbNet_create $block fold_tap_net_$count]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $target
    [$buffer findITerm X] connect $tap_net
    foreach tap $taps {
      $tap connect $tap_net
    }
    lappend touched $target $tap_net
    incr count
  }
  puts "Fold taps moved to the SRAM pins' nets: $moved, already on them: $at_pin, behind a fold: $internal, tap buffers: $count"
  return [lsort -unique $touched]
}

# A repair buffer or inverter left with no load after the moves goes, and
# so on backwards while that frees another
proc fold_taps_sweep { block nets } {
  set touched $nets
  set work $nets
  set removed 0
  while { [llength $work] } {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if { [catch { $net getName }] } {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]]
    if { $loads || [llength [$net getBTerms]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [fold_tap_parity [$inst getMaster]] < 0 || [$inst isDoNotTouch] } {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    puts "Removed [$inst getName] ([[$inst getMaster] getName]), which drives no load"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set touched [lsearch -all -inline -not -exact $touched $net]
    lappend touched {*}$inputs
    lappend work {*}$inputs
    incr removed
  }
  puts "Cells without load removed: $removed"
  return [lsort -unique $touched]
}

# Buffers and delay cells copy their input, inverters flip it
proc fold_tap_parity { master } {
  set name [$master getName]
  if { [regexp {^sg13g2_(buf|dlygate)} $name] } {
    return 0
  }
  if { [regexp {^sg13g2_inv_} $name] } {
    return 1
  }
  return -1
}

# Their wires go, so that the router joins the new pins
proc fold_taps_unroute { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
