# ============================================================================
# picture.tcl  Small image of the placed or routed array
# ============================================================================

source flow/lib/common.tcl
source flow/lib/image.tcl

read_db $build_dir/$::env(PICTURE_STAGE).odb

# Tiles are drawn as blocks with their names. The top's cells are shown as
# a placement density map on a 4 um grid, which keeps the image small. The
# routed array shows its signal and clock wires instead.
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_WIRES)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_die_image 960
}
gui::set_display_controls "Nets/*" visible false
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement ShowLegend 0

# The map counts a tile as a full bin. Bins above 99% and empty bins are
# left out, so that the tiles and the free die stay visible.
gui::set_heatmap Placement DisplayMin 1
gui::set_heatmap Placement ShowMin 0
gui::set_heatmap Placement DisplayMax 99
gui::set_heatmap Placement ShowMax 0
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

save_die_image 960
