# Timing of one mode at one corner, one corner loaded as at sign-off

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Views of the corner
# The cells' Liberty is the platform's copy, which the repairs and sign-off
# read. The kit's newer copy gives pin capacitances as ranges, and the timer
# then loads early paths with the low end and late ones with the high end,
# which read the worst shift hold 0.1 ns below sign-off.
if { $corner eq "slow" } {
  set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set pads $refs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  set sram_corner slow_1p08V_125C
  set cap_scale 1.12
} else {
  set cells $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set pads $refs/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  set sram_corner fast_1p32V_m55C
  set cap_scale 0.88
}
read_liberty $cells
read_liberty $pads
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $refs/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if { [string match *.odb $::env(REPORT_DB)] } {
  read_db $::env(REPORT_DB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_lef $refs/sg13g2_sram/lef/$sram.lef
  }
  read_def $::env(REPORT_DB)
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
# A mode's paths that scan adds at layout, where it has such a file
set layout_sdc [file rootname $::env(REPORT_SDC)]_layout.sdc
if { [file exists $layout_sdc] } {
  read_sdc $layout_sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Parasitics of the stage
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # Capacitance of the corner, scaled as sign-off scales it
    adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
    set spef [file rootname $::env(REPORT_OUT)]_$mode$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
}

# Summary line and the worst paths
set out [open $::env(REPORT_OUT) a]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts $out [format "timing %-8s %-5s setup wns %7.3f tns %9.3f ends %5d   hold wns %7.3f tns %9.3f ends %5d" \
        $mode $corner $setup_wns $setup_tns [sta::endpoint_violation_count max] \
        $hold_wns $hold_tns [sta::endpoint_violation_count min]]
foreach side {max min} {
  set paths {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    puts $out [format "  %s %7.3f %s -> %s" [expr {$side eq "max" ? "setup" : "hold "}] {*}$path]
  }
}

# Result port hold at the pins
if { $mode eq "func" } {
  set worst ""
  foreach path [find_timing_paths -path_delay min -to [get_ports {res_data[*] res_valid}] -group_path_count 1 -sort_by_slack] {
    set worst [get_property $path slack]
  }
  if { $worst ne "" } {
    puts $out [format "  result port hold %7.3f ns" $worst]
  }
}
close $out
