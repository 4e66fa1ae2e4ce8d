# Routed-design ECO in all three modes: hold at the fast corner, then slew,
# capacitance and fanout at the slow corner, one corner to a session, and
# last the fold taps moved to the SRAM pins' nets

set phase $::env(ECO_PHASE)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The saved SDC names the slow library, so the modes' own files are read.
source [file join [file dirname [info script]] cts_modes.tcl]

# Extracted parasitics at this session's corner, as sign-off's
source [file join [file dirname [info script]] eco_parasitics.tcl]
set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
define_process_corner -ext_model_index 0 X
extract_for_timing $spef $::env(CORNERS)
report_worst_slack -min -digits 3
report_tns -min -digits 3

if { $phase eq "hold" } {
  # Event port registers
  # A path from an input port has no launching clock tree to cancel a
  # difference in the capture clock, so the registers behind the event port,
  # the chains' first scan flops among them, show what this session's
  # extraction still reads apart from sign-off's. make event-hold measures
  # it in the three modes. With the cut resistances and the capacitance unit
  # of eco_parasitics.tcl it reads at most 17 ps, and these registers get
  # that plus 10 ps for the way it moves with the hold buffers.
  set event_clock_pins {}
  set event_registers [get_cells {u_core.u_evt_intake.capture_*}]
  foreach pin [get_fanout -from [get_ports {evt_data[*] evt_valid}] -endpoints_only] {
    lappend event_registers [get_cells -of_objects $pin]
  }
  foreach register [lsort -unique [lmap cell $event_registers { get_full_name $cell }]] {
    set clock_pin [get_pins -quiet $register/CLK]
    if { [llength $clock_pin] } {
      lappend event_clock_pins $clock_pin
    }
  }
  puts "Event port registers: [llength $event_clock_pins]"
  foreach mode {func shift capture} {
    set_mode $mode
    set_clock_uncertainty -hold 0.03 $event_clock_pins
  }
  set_mode func
}

# Repair
# Hold runs with the fast corner alone, as sign-off times hold; with the slow
# corner in the same session the fast one reads hold differently. Its
# buffers load nets that only the slow corner's limits judge, so slew,
# capacitance and fanout follow in a session of their own. Without it,
# sign-off found nine pins over the slew limit at the slow corner and an
# SRAM output at 66 fF for 64 (run 7).
# Only the filler masters come out. remove_fillers would take the decap too,
# as its masters are CORE SPACER as well. Detailed placement then warns
# (DPL-0037) about the decap, which is FIRM and stays where it is.
set fill_masters $::env(FILL_CELLS)
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
if { $phase eq "hold" } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} elseif { $phase eq "taps" } {
  source [file join [file dirname [info script]] fold_taps.tcl]
  set block [ord::get_db_block]
  fold_taps_unroute [fold_taps_sweep $block [fold_taps_move $block]]
} else {
  # The limits hold on the test controls' nets too, although every mode holds
  # them constant, so their case analysis is lifted for this repair. Sign-off
  # found the scan enable's inverters at 2.75 ns of slew for 2.51 (run 7). The
  # margins cover what this extraction reads below sign-off's.
  set held {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1} capture {scan_en 0 test_mode 1}}
  dict for {mode ports} $held {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys $ports]]
  }
  set_mode func
  repair_design -slew_margin 10 -cap_margin 10 -verbose

  # The modes' own values, as their SDC set them, for the reports below
  dict for {mode ports} $held {
    set_mode $mode
    dict for {port value} $ports {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_for_timing $spef $::env(CORNERS)
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set_mode func
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
