# ============================================================================
# repair.tcl  Electrical and setup repair after global placement
# ============================================================================

source flow/lib/common.tcl

load_design 3_1_global_place
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Case analysis hides the test inputs from repair_design, which would leave
# scan_en unbuffered on every scan flop of the level. They are freed for
# this repair and held again before the setup repair.
set held [held_inputs]
if {[llength $held] > 0} {
  unset_case_analysis [get_ports $held]
}
repair_design
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
estimate_parasitics -placement

report_design 3_2_repair
save_design 3_2_repair
