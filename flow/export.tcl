# DEF and netlist of a saved stage

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)

# The pad ring's fillers, corners and bond pads carry no logic
if { [info exists ::env(EXPORT_VERILOG)] } {
  write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70} $::env(EXPORT_VERILOG)
}
