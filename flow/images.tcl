# Pictures of a placed design: the layout, and the cell density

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

# The views need the GUI, which runs offscreen and exits after them
gui::show [string map [list OUT $out] {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 2.5 OUT/layout.png

  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  save_image -resolution 2.5 OUT/density.png
}] false
