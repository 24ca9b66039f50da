# ============================================================================
# global_place.tcl  Timing-driven global placement and scan chains
# ============================================================================

source flow/lib/common.tcl
source flow/lib/dft.tcl

load_design 2_pdn
set_dont_use $dont_use_cells

# ABC's fanout buffers are removed, so that placement and repair rebuild
# the trees from real distances.
remove_buffers

# A level may give its own placement flags in place of these, for example
# to start from registers that its floorplan has seeded.
if {![info exists place_flags]} {
  set place_flags {-timing_driven -routability_driven}
}
global_placement {*}$place_flags -density $place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------
# Parasitics are estimated again between the two edits, or the port
# buffering leaves them inconsistent (EST-0104).
if {[llength $scan_in_ports] > 0} {
  stitch_scan_chains $build_dir/1_synth.sync $scan_column_width
  estimate_parasitics -placement
}
# buffer_ports leaves out inputs held by case analysis, which would leave
# scan_en and mbist_en without an input buffer. They are freed for it and
# held again after.
set held [held_inputs]
if {[llength $held] > 0} {
  unset_case_analysis [get_ports $held]
}
buffer_ports
read_constraints
estimate_parasitics -placement

global_connect
check_design
report_design 3_1_global_place
save_design 3_1_global_place
