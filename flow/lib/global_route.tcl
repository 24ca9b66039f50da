# ============================================================================
# global_route.tcl  Global route, repair on its parasitics, antennas
# ============================================================================

source flow/lib/common.tcl
source flow/lib/closure.tcl

load_clocked_design 4_cts

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Every routing layer keeps a quarter of its tracks for the detailed router,
# as the platform's own setting does.
set route_adjustment 0.25
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

set congestion_report $build_dir/reports/5_1_grt_congestion.rpt
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report \
              -verbose} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  utl::error FLW 60 "global route failed, overflow in $congestion_report: $message"
}
utl::info FLW 63 "global route without overflow"
estimate_parasitics -global_routing
report_design 5_1_grt_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that repair adds or moves are legalized and their nets routed again.
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold
estimate_parasitics -global_routing
repair_test_hold 5_1_grt -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Where the technology has antenna rules, nets are repaired here with diodes
# and checked again on the real wires after detailed routing.
if {[has_antenna_rules]} {
  if {$diode_cell eq {}} {
    utl::error FLW 61 "the technology has antenna rules and the kit no diode cell"
  }
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
} else {
  utl::info FLW 62 "no antenna rules in the technology, no repair"
}

report_design 5_1_grt
report_clock_tree 5_1_grt
report_congestion 5_1_grt 10.0
save_design 5_1_grt
report_elapsed 5_1_grt
