# Logic models of the standard cells that a netlist uses, from their Liberty

lassign $argv liberty_file netlist_file out_file

# Standard cells in the netlist (the pads are the kit's own models)
set in [open $netlist_file]
set used [dict create]
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*(sg13g2_[a-z]\w*)\s+\S} $line -> cell] } {
    dict set used $cell 1
  }
}
close $in

# Liberty groups
# Braces only delimit groups in Liberty, so a count per line with the quoted
# text removed follows the nesting.
set cells [dict create]
set stack {}
set in [open $liberty_file]
while { [gets $in line] >= 0 } {
  set bare [regsub -all {"[^"]*"} $line ""]
  set depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
  if { $depth > 0 && ![regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name] } {
    set kind [string trim [lindex [regexp -inline {^\s*\w+} $line] 0]]
    set name ""
  }
  if { $depth > 0 } {
    lappend stack [list $kind $name]
    set path [lmap group $stack {lindex $group 0}]
    if { $path eq {library cell} } {
      set cell $name
      dict set cells $cell pins {}
      dict set cells $cell state {}
      dict set cells $cell table 0
    } elseif { $path eq {library cell pin} } {
      set pin $name
      dict set cells $cell pin,$pin {}
    } elseif { $path in {{library cell ff} {library cell latch}} } {
      dict set cells $cell state [list kind $kind vars [split [string map {" " ""} $name] ,]]
    } elseif { $path eq {library cell statetable} } {
      dict set cells $cell table 1
    }
    continue
  }
  if { [regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value] } {
    set path [lmap group $stack {lindex $group 0}]
    if { $path eq {library cell pin} && $key in {direction function three_state} } {
      dict set cells $cell pin,$pin $key $value
      if { $key eq "direction" } {
        dict set cells $cell pins [concat [dict get $cells $cell pins] [list $pin]]
      }
    } elseif { $path in {{library cell ff} {library cell latch}} } {
      set state [dict get $cells $cell state]
      dict set state $key $value
      dict set cells $cell state $state
    }
  }
  for { set i 0 } { $i < -$depth } { incr i } {
    set stack [lrange $stack 0 end-1]
  }
}
close $in

# Liberty expression to Verilog
proc expression { text } {
  if { [regexp {['&|]} $text] || [regexp {[\w)]\s+[\w(!]} $text] } {
    error "unsupported Liberty expression: $text"
  }
  set text [string map {! ~ * & + | " " ""} $text]
  return [regsub -all {(^|[^\w'])([01])(?![\w'])} $text {\11'b\2}]
}

proc edge_of { text } {
  set text [string trim $text]
  if { [regexp {^!\s*(\w+)$} $text -> pin] } {
    return [list negedge $pin]
  }
  if { [regexp {^\(?\s*(\w+)\s*\)?$} $text -> pin] } {
    return [list posedge $pin]
  }
  error "unsupported asynchronous condition: $text"
}

# Modules
set out [open $out_file w]
puts $out "// Logic models of the standard cells, from [file tail $liberty_file]"
foreach cell [lsort [dict keys $used]] {
  if { ![dict exists $cells $cell] } {
    error "$cell is not in $liberty_file"
  }
  # The clock gate is a statetable, which has a model of its own
  if { [dict get $cells $cell table] } {
    continue
  }
  set pins {}
  set lines {}
  foreach pin [dict get $cells $cell pins] {
    set info [dict get $cells $cell pin,$pin]
    set direction [string trim [dict get $info direction]]
    if { $direction ni {input output} } {
      continue
    }
    lappend pins $pin
    lappend lines "  $direction $pin;"
  }

  set state [dict get $cells $cell state]
  if { $state ne {} } {
    lassign [dict get $state vars] var var_n
    lappend lines "  reg $var;" "  wire $var_n = ~$var;"
    set async {}
    set sensitivity {}
    foreach key {clear preset} value {1'b0 1'b1} {
      if { [dict exists $state $key] } {
        lassign [edge_of [dict get $state $key]] edge pin
        lappend sensitivity "$edge $pin"
        lappend async [list [expression [dict get $state $key]] $value]
      }
    }
    if { [dict get $state kind] eq "ff" } {
      lassign [edge_of [dict get $state clocked_on]] edge pin
      set sensitivity [linsert $sensitivity 0 "$edge $pin"]
      lappend lines "  always @([join $sensitivity { or }])"
      set assign "<="
      set data [expression [dict get $state next_state]]
    } else {
      lappend lines "  always @*"
      set assign "="
      set data [expression [dict get $state data_in]]
    }
    set prefix "    "
    foreach condition $async {
      lassign $condition test value
      lappend lines "${prefix}if ($test) $var $assign $value;"
      set prefix "    else "
    }
    if { [dict get $state kind] eq "ff" } {
      lappend lines "${prefix}$var $assign $data;"
    } else {
      lappend lines "${prefix}if ([expression [dict get $state enable]]) $var $assign $data;"
    }
  }

  foreach pin $pins {
    set info [dict get $cells $cell pin,$pin]
    if { ![dict exists $info function] } {
      continue
    }
    set value [expression [dict get $info function]]
    if { [dict exists $info three_state] } {
      set value "([expression [dict get $info three_state]]) ? 1'bz : $value"
    }
    lappend lines "  assign $pin = $value;"
  }

  puts $out ""
  puts $out "module $cell ([join $pins {, }]);"
  puts $out [join $lines "\n"]
  puts $out "endmodule"
}
close $out
