# Power grid: core ring and mesh on TopMetal1/2, Metal5 straps over the SRAMs

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring joins the pad ring's core supply bus, which the VDD and VSS pads
# feed, and every supply pad gets a strap of its own in pad_joints.tcl.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 18.9 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAMs' supply pins are Metal4 columns, which the core grid never meets,
# so Metal5 straps cross them and reach up to the TopMetal1 stripes.
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
    -halo 2.0 -grid_over_boundary
  add_pdn_stripe -grid $master -layer Metal5 -width 3.0 -pitch 15.0 -offset 4.0
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}
