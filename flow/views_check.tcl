# Read-back of the hand-off views, one view or one mode and corner a session

set kind $::env(CHECK_KIND)
set name $::env(CHECK_NAME)
set out [open $::env(CHECK_OUT) w]

proc result {passed item text} {
  puts $::out [format "%s  %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

foreach lef $::env(VIEW_LEF) {
  read_lef $lef
}

switch $kind {
  lef {
    # Ports of the final layout
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layout_pins {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layout_pins [list [$bterm getName] [[$box getTechLayer] getName] \
                                 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # The abstract, read beside the technology and the cells
    read_lef $name.lef
    set master [[ord::get_db] findMaster [$block getName]]
    if { $master eq "NULL" } {
      result 0 "lef cell" "no macro [$block getName] in $name.lef"
      close $out
      exit 0
    }
    set size [list [$master getWidth] [$master getHeight]]
    set die_size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
    result [expr {$size eq $die_size}] "lef size" \
      [format "%.3f x %.3f um, die %.3f x %.3f um" {*}[lmap value [concat $size $die_size] {expr {double($value) / $units}}]]

    set abstract_pins {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend abstract_pins [list [$mterm getName] [[$box getTechLayer] getName] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set layout_names [lsort -unique [lmap pin $layout_pins {lindex $pin 0}]]
    set abstract_names [lsort -unique [lmap pin $abstract_pins {lindex $pin 0}]]
    set missing [lmap pin $layout_names {if {$pin in $abstract_names} continue; set pin}]
    set extra [lmap pin $abstract_names {if {$pin in $layout_names} continue; set pin}]
    result [expr {$missing eq {} && $extra eq {}}] "lef pin names" \
      "[llength $abstract_names] pins, [llength $layout_names] ports in the DEF; missing {$missing} extra {$extra}"
    set pin_layers [lsort -unique [lmap pin $abstract_pins {lindex $pin 1}]]
    set same_shapes [expr {[lsort $layout_pins] eq [lsort $abstract_pins]}]
    result $same_shapes "lef pin shapes" \
      "[llength $abstract_pins] shapes on $pin_layers, [llength $layout_pins] in the DEF"

    # Directions and use of each pin
    set mismatched {}
    foreach mterm [$master getMTerms] {
      set bterm [$block findBTerm [$mterm getName]]
      if { $bterm eq "NULL" } {
        continue
      }
      if { [$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType] } {
        lappend mismatched [$mterm getName]
      }
    }
    result [expr {$mismatched eq {}}] "lef pin directions" "differing: {$mismatched}"

    # Obstructions on every routing layer, inside the die
    set covered {}
    set outside {}
    foreach box [$master getObstructions] {
      dict set covered [[$box getTechLayer] getName] 1
      if { [$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [lindex $size 0] || [$box yMax] > [lindex $size 1] } {
        lappend outside [[$box getTechLayer] getName]
      }
    }
    set uncovered {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if { [$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]] } {
        lappend uncovered [$layer getName]
      }
    }
    result [expr {$uncovered eq {} && $outside eq {}}] "lef obstructions" \
      "on [dict keys $covered]; routing layers without one {$uncovered}, off the die {$outside}"
  }

  timing {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    foreach liberty $::env(VIEW_LIBERTY_$corner) {
      read_liberty $liberty
    }
    read_verilog $name.v
    link_design [file tail $name]
    puts "-- parasitics"
    read_spef ${name}_$corner.spef

    # Drivers without parasitics, other than the bond pad nets, which join
    # port and pad by abutment and have no wire
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set pad_nets 0
    set unloaded 0
    set loaded {}
    foreach driver [split $annotation "\n"] {
      set driver [string trim $driver]
      if { $driver eq "" || [string match "Found *" $driver] } {
        continue
      }
      set pin [get_pins -quiet $driver]
      if { $pin eq "" } {
        set ports [get_ports -quiet $driver]
        set net ""
      } else {
        set net [get_nets -quiet -of_objects $pin]
        set ports [get_ports -quiet -of_objects $net]
      }
      if { $pin eq "" && $ports eq "" } {
        lappend loaded $driver
      } elseif { $ports ne "" } {
        incr pad_nets
      } elseif { $net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq "" } {
        incr unloaded
      } else {
        lappend loaded $driver
      }
    }
    puts $out [format "annotation %s %s bond_pad_nets %d unloaded %d loaded %d %s" $mode $corner \
                 $pad_nets $unloaded [llength $loaded] [lrange $loaded 0 4]]
    puts "-- constraints"
    read_sdc ${name}_$mode.sdc
    puts "-- timing"
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $out [format "timing %s %s setup %.4f hold %.4f" $mode $corner $setup $hold]
  }

  liberty {
    set model ${name}_$::env(CHECK_CORNER).lib
    if { $::env(CHECK_MODE) ne "func" } {
      set model ${name}_$::env(CHECK_MODE)_$::env(CHECK_CORNER).lib
    }
    read_liberty $model
    set cell [get_lib_cells -quiet */[file tail $name]]
    if { $cell eq "" } {
      result 0 "liberty $::env(CHECK_MODE) $::env(CHECK_CORNER)" "no cell [file tail $name] in $model"
    } else {
      foreach pin [get_lib_pins -of_objects $cell] {
        puts $out "pin [get_property $pin name] [get_property $pin direction]"
      }
    }
  }

  default {
    error "unknown check $kind"
  }
}
close $out
