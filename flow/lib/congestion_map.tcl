# ============================================================================
# congestion_map.tcl  Image of a block's global-routing congestion
# ============================================================================
# The global routing stage's database is routed again with the reserve that
# the flow's global routing gives every layer, so that the router's grid is
# in memory, and its congestion heat map is saved over the die with cells
# and wires hidden. The detailed router's pin access, which the stage runs
# first, is left out here for time, so the map is close to the stage's
# routing but not equal to it.

source flow/lib/common.tcl
source flow/lib/image.tcl

read_db $build_dir/5_1_grt.odb
set_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 100

gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

save_die_image 480
