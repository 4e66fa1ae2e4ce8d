# Joints from the core supply pads to the core ring

# The ring's own pad connection (add_pdn_ring -connect_to_pads) places straps
# on the west and east sides only, and there never on a VDD pad, so most
# supply pads would feed the ring along the pad ring's bus alone.
# Each VDD and VSS pad without a strap on its own stretch of the bus gets one
# here, straight in to its ring side. This runs after the grid is built,
# because the grid generator cuts its ring around any supply shape that is
# already there.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(1.96 * $dbu)}]
set ::cut_half [expr {round(0.45 * $dbu)}]
set ::cut_spacing [expr {round(1.06 * $dbu)}]
set clearance [expr {5 * $dbu}]

# Top metal wider than 30 um needs slits (Slt.c), so a strap stays at 20 um.
set max_width [expr {20 * $dbu}]

# Ring sides by net and side
set ring_side [dict create]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [$box getWireShapeType] ne "RING" } {
        continue
      }
      if { [$box getDX] > [$box getDY] } {
        set side [expr {[$box yMin] < [$die yMax] / 2 ? "south" : "north"}]
      } else {
        set side [expr {[$box xMin] < [$die xMax] / 2 ? "west" : "east"}]
      }
      dict set ring_side $net_name $side $box
    }
  }
}

# Via arrays already on either supply net. A new cut keeps the cut spacing
# from each array's outline, since the grid has its own arrays where its
# stripes meet the ring. The flow sources this file inside a procedure, so
# the list that cut_is_clear reads is global.
set ::via_boxes {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        lappend ::via_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc cut_is_clear {x y} {
  set reach [expr {$::cut_half + $::cut_spacing}]
  foreach box $::via_boxes {
    lassign $box x1 y1 x2 y2
    if { $x + $reach > $x1 && $x - $reach < $x2 && $y + $reach > $y1 && $y - $reach < $y2 } {
      return 0
    }
  }
  return 1
}

proc overlaps {rect box} {
  return [expr {[$box xMin] < [$rect xMax] && [$box xMax] > [$rect xMin]
                && [$box yMin] < [$rect yMax] && [$box yMax] > [$rect yMin]}]
}

foreach pad [$block getInsts] {
  set master [$pad getMaster]
  switch [$master getName] {
    sg13g2_IOPadVdd { set net_name VDD ; set other VSS }
    sg13g2_IOPadVss { set net_name VSS ; set other VDD }
    default { continue }
  }
  set net [$block findNet $net_name]
  set box [$pad getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$middle_x - [$die xMin]}] west [expr {[$die xMax] - $middle_x}] east \
    [expr {$middle_y - [$die yMin]}] south [expr {[$die yMax] - $middle_y}] north]
  set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
  set ring [dict get $ring_side $net_name $side]

  # The VDD bus and ring lie outside the VSS ones. A VDD strap crosses the
  # VSS bus on TopMetal1 and so runs on TopMetal2, from the pad's own
  # TopMetal2 pin. A VSS strap crosses the VDD ring side and so runs on the
  # other top layer, from the pad's bus.
  if { $net_name eq "VDD" } {
    set layer $top2
  } elseif { [[dict get $ring_side $other $side] getTechLayer] eq $top1 } {
    set layer $top2
  } else {
    set layer $top1
  }

  # Bus and strap start in die coordinates, leaving out the pin's end at
  # the bond pad
  set bus ""
  set start ""
  foreach mpin [[$master findMTerm [string tolower $net_name]] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [$shape yMin] == 0 } {
        continue
      }
      set rect [$shape getBox]
      [$pad getTransform] apply $rect
      if { [$shape getTechLayer] eq $top1 && [$shape xMin] == 0 && [$shape xMax] == [$master getWidth] } {
        set bus $rect
      }
      if { [$shape getTechLayer] eq $layer } {
        set start $rect
      }
    }
  }

  # Skip a pad that already has a strap on its stretch of the bus
  set joined 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if { ![$shape isVia] && [$shape getWireShapeType] eq "STRIPE" && [overlaps $bus $shape] } {
        set joined 1
      }
    }
  }
  if { $joined } {
    puts "Pad joint: [$pad getName] has a strap already"
    continue
  }

  # Strap from the pin to the far edge of the ring side
  set strap [odb::Rect]
  $strap init [$start xMin] [$start yMin] [$start xMax] [$start yMax]
  switch $side {
    south { $strap set_yhi [$ring yMax] }
    north { $strap set_ylo [$ring yMin] }
    west { $strap set_xhi [$ring xMax] }
    east { $strap set_xlo [$ring xMin] }
  }

  # Narrow it to the widest stretch clear of the other net's shapes on its
  # layer
  set along_x [expr {$side in {south north}}]
  set reach [odb::Rect]
  $reach init [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
  if { $along_x } {
    $reach set_xlo [expr {[$strap xMin] - $clearance}]
    $reach set_xhi [expr {[$strap xMax] + $clearance}]
  } else {
    $reach set_ylo [expr {[$strap yMin] - $clearance}]
    $reach set_yhi [expr {[$strap yMax] + $clearance}]
  }
  set blocked {}
  foreach wire [[$block findNet $other] getSWires] {
    foreach shape [$wire getWires] {
      if { [$shape isVia] || [$shape getTechLayer] ne $layer || ![overlaps $reach $shape] } {
        continue
      }
      lappend blocked [expr {($along_x ? [$shape xMin] : [$shape yMin]) - $clearance}] \
        [expr {($along_x ? [$shape xMax] : [$shape yMax]) + $clearance}]
    }
  }
  set free_low [expr {$along_x ? [$strap xMin] : [$strap yMin]}]
  set strap_high [expr {$along_x ? [$strap xMax] : [$strap yMax]}]
  set best {0 0}
  foreach {blocked_low blocked_high} [concat [lsort -stride 2 -integer -index 0 $blocked] $strap_high $strap_high] {
    set free_high [expr {min($blocked_low, $strap_high)}]
    if { $free_high - $free_low > [lindex $best 1] - [lindex $best 0] } {
      set best [list $free_low $free_high]
    }
    set free_low [expr {max($free_low, $blocked_high)}]
  }
  if { [lindex $best 1] - [lindex $best 0] < 4 * $dbu } {
    error "Pad joint: no room for a strap from [$pad getName] to its ring side"
  }
  lassign $best low high
  if { $high - $low > $max_width } {
    set middle [expr {($low + $high) / 2}]
    set low [expr {$middle - $max_width / 2}]
    set high [expr {$low + $max_width}]
  }
  if { $along_x } {
    $strap set_xlo $low
    $strap set_xhi $high
  } else {
    $strap set_ylo $low
    $strap set_yhi $high
  }

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax] STRIPE

  # Vias where the strap crosses a ring side on the other top layer
  set cuts 0
  if { [$ring getTechLayer] ne $layer } {
    set x0 [expr {max([$strap xMin], [$ring xMin]) + $dbu}]
    set y0 [expr {max([$strap yMin], [$ring yMin]) + $dbu}]
    set x1 [expr {min([$strap xMax], [$ring xMax]) - $dbu}]
    set y1 [expr {min([$strap yMax], [$ring yMax]) - $dbu}]
    for {set x $x0} {$x <= $x1} {incr x $via_pitch} {
      for {set y $y0} {$y <= $y1} {incr y $via_pitch} {
        if { [cut_is_clear $x $y] } {
          odb::dbSBox_create $wire $top_via $x $y STRIPE
          incr cuts
        }
      }
    }
  }
  if { [$ring getTechLayer] ne $layer && $cuts == 0 } {
    error "Pad joint: no room for a via between the strap of [$pad getName] and its ring side"
  }
  puts [format "Pad joint: %s %s %s (%.2f %.2f) (%.2f %.2f), %d cuts to the ring" [$pad getName] $net_name [$layer getName] \
    {*}[lmap value [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] {expr {double($value) / $dbu}}] $cuts]
}
