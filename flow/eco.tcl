# Routed-design ECO: hold at the fast corner in all three modes

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The saved SDC names the slow library, so the modes' own files are read.
source [file join [file dirname [info script]] cts_modes.tcl]

# Extracted parasitics
proc extract_for_timing { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef $::env(RESULTS_DIR)/6_0_eco.spef
}
define_process_corner -ext_model_index 0 X
extract_for_timing
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Hold repair
# This runs with the fast corner alone, as sign-off times hold. With the slow
# corner in the same session the fast one reads hold about 0.1 ns better.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_for_timing
report_worst_slack -min -digits 3
report_tns -min -digits 3

set_mode func
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
