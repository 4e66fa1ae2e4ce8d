# Chain order and register pins for the scan testbench

lassign $argv netlist_file chains_file out_file

proc bare { name } {
  return [string map {\\ ""} [string trim $name]]
}

# Hierarchical name of a pin under the testbench's dut
proc pin_ref { inst pin } {
  if { [regexp {^[A-Za-z_]\w*$} $inst] } {
    return "dut.$inst.$pin"
  }
  return "dut.\\$inst .$pin"
}

# Chain description
set chains [dict create]
set in [open $chains_file]
set chain -1
while { [gets $in line] >= 0 } {
  if { [regexp {^chain (\d+) group (\d+) length (\d+)} $line -> index group length] } {
    if { $group != $index / 2 } {
      error "chain $index is in group $group, expected [expr {$index / 2}]"
    }
    dict set chains $index length $length
    dict set chains $index order {}
    continue
  }
  if { [regexp {^order (\d+)} $line -> chain] } {
    continue
  }
  if { $chain >= 0 && [regexp {^\s+(\S+)$} $line -> name] } {
    dict with chains $chain {
      lappend order [bare $name]
    }
  }
}
close $in
if { [dict size $chains] != 8 } {
  error "expected 8 chains in $chains_file, found [dict size $chains]"
}
set max_length 0
dict for {chain info} $chains {
  set found [llength [dict get $info order]]
  if { $found != [dict get $info length] } {
    error "chain $chain lists $found registers for a length of [dict get $info length]"
  }
  set max_length [expr {max($max_length, $found)}]
}

# Registers and the cells that can sit on a clock path, with their nets
set pins [dict create]
set cell_of [dict create]
set inst ""
set in [open $netlist_file]
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)} $line -> cell inst] } {
    if { [regexp {^sg13g2_(sdf|buf|inv|slgcp|mux2)} $cell] } {
      set inst [bare $inst]
      dict set cell_of $inst $cell
    } else {
      set inst ""
    }
  }
  if { $inst ne "" } {
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
      dict set pins $inst $pin [bare $net]
    }
  }
}
close $in

# Drivers of the nets on a clock path
set driver [dict create]
dict for {inst connections} $pins {
  foreach output {X Y GCLK} {
    if { [dict exists $connections $output] } {
      dict set driver [dict get $connections $output] $inst
    }
  }
}

# Clock path of each register
# Buffers are passed, clock gates and inverters are noted, and the test clock
# mux ends the path. It returns the gates and whether the register
# takes the falling edge of its scan clock.
proc clock_path { reg } {
  global pins cell_of driver
  set gates {}
  set falling 0
  set net [dict get $pins $reg CLK]
  while { 1 } {
    if { ![dict exists $driver $net] } {
      error "clock of $reg comes from neither a buffer, an inverter, a clock gate nor a mux"
    }
    set inst [dict get $driver $net]
    set cell [dict get $cell_of $inst]
    if { [string match sg13g2_buf_* $cell] } {
      set net [dict get $pins $inst A]
    } elseif { [string match sg13g2_inv_* $cell] } {
      set falling [expr {!$falling}]
      set net [dict get $pins $inst A]
    } elseif { [string match sg13g2_slgcp_* $cell] } {
      lappend gates $inst
      set net [dict get $pins $inst CLK]
    } elseif { [string match sg13g2_mux2_* $cell] } {
      break
    } else {
      error "clock of $reg passes $cell $inst"
    }
  }
  return [list $gates $falling]
}

# Testbench include
set out [open $out_file w]
puts $out "// Scan chains of [file tail $netlist_file], from [file tail $chains_file]"
puts $out ""
set lengths [lmap chain [lsort -integer [dict keys $chains]] {dict get $chains $chain length}]
puts $out "localparam int MAX_LENGTH = $max_length;"
puts $out "localparam int CHAIN_LENGTH \[8\] = '{[join $lengths {, }]};"
puts $out ""
puts $out "wire \[1:MAX_LENGTH\] chain_q \[8\];"
puts $out "wire \[1:MAX_LENGTH\] chain_d \[8\];"
puts $out "wire \[1:MAX_LENGTH\] chain_reset_b \[8\];"
puts $out "wire \[1:MAX_LENGTH\] chain_enable \[8\];"
puts $out "wire \[1:MAX_LENGTH\] chain_falling \[8\];"
puts $out "string register_name \[8\]\[1:MAX_LENGTH\];"

set gate_wires [dict create]
set bodies {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set order [dict get $chains $chain order]
  foreach reg $order {
    if { ![dict exists $cell_of $reg] } {
      error "chain $chain register $reg is not in the netlist"
    }
    if { ![string match sg13g2_sdf* [dict get $cell_of $reg]] } {
      error "chain $chain register $reg is a [dict get $cell_of $reg]"
    }
  }
  set padding {}
  if { [llength $order] < $max_length } {
    set padding [list "[expr {$max_length - [llength $order]}]'b0"]
  }
  foreach pin {Q D RESET_B} vector {chain_q chain_d chain_reset_b} {
    set terms [concat [lmap reg $order {pin_ref $reg $pin}] $padding]
    lappend bodies "assign ${vector}\[$chain\] = {\n  [join $terms ",\n  "]\n};"
  }
  set terms {}
  set falling_terms {}
  foreach reg $order {
    lassign [clock_path $reg] gates falling
    lappend falling_terms "1'b$falling"
    set enables {}
    foreach gate $gates {
      if { ![dict exists $gate_wires $gate] } {
        dict set gate_wires $gate "gate_enable_[dict size $gate_wires]"
      }
      lappend enables [dict get $gate_wires $gate]
    }
    lappend terms [expr {[llength $enables] ? [join $enables " & "] : "1'b1"}]
  }
  lappend bodies "assign chain_enable\[$chain\] = {\n  [join [concat $terms $padding] ",\n  "]\n};"
  lappend bodies "assign chain_falling\[$chain\] = {\n  [join [concat $falling_terms $padding] ",\n  "]\n};"
}

# A gate passes the capture edge if its latch holds GATE or SCE from the
# low phase before it.
puts $out ""
dict for {gate wire} $gate_wires {
  puts $out "wire $wire = [pin_ref $gate GATE] | [pin_ref $gate SCE];"
}
foreach body $bodies {
  puts $out ""
  puts $out $body
}

puts $out ""
puts $out "initial begin"
for { set chain 0 } { $chain < 8 } { incr chain } {
  set position 0
  foreach reg [dict get $chains $chain order] {
    incr position
    puts $out "  register_name\[$chain\]\[$position\] = \"[string map {\\ \\\\ \" \\\"} $reg]\";"
  }
}
puts $out "end"
close $out
puts "Scan testbench: [llength $lengths] chains of [join $lengths { }] registers, [dict size $gate_wires] clock gates"
