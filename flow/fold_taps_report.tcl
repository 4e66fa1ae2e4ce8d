# Fold taps of the final database against the SRAM pins they copy
read_db $::env(TAPS_DB)
source [file join [file dirname [info script]] fold_taps.tcl]
# Report: each tap on its pin's net, directly or through its tap buffer
proc fold_taps_report { block } {
  set on_pin 0
  set off_pin 0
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
    regexp {^(.*)g_read\\\[([0-9]+)\\\]} $name -> wrapper bit
    set sram [$block findInst ${wrapper}u_sram]
    set kind [expr { [string match RM_IHPSG13_1P_* [[$sram getMaster] getName]] ? "sched" : "hist" }]
    foreach tap_name $taps {
      set net [[$inst findITerm $tap_name] getNet]
      set driver [[$net getFirstOutput] getInst]
      if { [string match *u_fold_xor [$driver getName]] } {
        incr internal
        continue
      }
      set pin_name [fold_tap_macro_pin $kind $bit $tap_name]
      set pin_net [[[$sram findITerm $pin_name] getNet] getName]
      if { [$net getName] eq $pin_net } {
        incr on_pin
      } elseif { [string match fold_tap_buffer_* [$driver getName]]
                 && [[[$driver findITerm A] getNet] getName] eq $pin_net } {
        incr on_pin
      } else {
        puts "off pin: $name/$tap_name on [$net getName], [$sram getName]/$pin_name on $pin_net"
        incr off_pin
      }
    }
  }
  puts "fold taps on their pin's net $on_pin, off it $off_pin, behind a fold $internal"
}

fold_taps_report [ord::get_db_block]
