# Pictures of the routed design: the layout, and congestion at global routing

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram_views/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram_views/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

set out $::env(IMAGE_DIR)
file mkdir $out

# Edges that global routing left over capacity, as markers. The router
# writes its report only when some edge ends over capacity.
set ::congestion ""
if { [file exists $::env(IMAGE_CONGESTION)] } {
  set ::congestion [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global routing" $::env(IMAGE_CONGESTION)]
} else {
  puts "no congestion report: global routing left no edge over capacity"
}

# The congestion view shows the estimated wire demand of every net as a heat
# map, with the edges that global routing left over capacity as markers.
gui::show [string map [list OUT $out] {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 2.5 OUT/routed_layout.png

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Pads/*" visible true
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  gui::set_heatmap RUDY rebuild
  if { $::congestion ne "" } {
    gui::select_marker_category $::congestion
  }
  save_image -resolution 2.5 OUT/congestion.png
}] false
