# ============================================================================
# picture.tcl  Small image of a placed or routed block
# ============================================================================

source flow/lib/common.tcl
source flow/lib/image.tcl

read_db $build_dir/$::env(PICTURE_STAGE).odb

# Cells are shown as a placement density map on a 4 um grid, which keeps
# the image small. Drawn one by one they fill half a megabyte. A routed
# block shows its signal and clock wires instead, without the supply grid.
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
if {[info exists ::env(PICTURE_WIRES)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Nets/*" visible false
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

save_die_image 640
