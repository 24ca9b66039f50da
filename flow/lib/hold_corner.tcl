# ============================================================================
# hold_corner.tcl  Hold repair with one corner loaded
# ============================================================================
# The tree stage loads both corners, and there a divided clock gets the slow
# corner's latency up to its divider at the fast corner too. A level whose
# flow constraints cut hold on such a clock (set corner_hold_corners in its
# setup) repairs those paths here instead, one corner a session, as sign-off
# times them. The session reads the tree stage's database, repairs hold in
# the functional mode and with the test inputs free, legalizes, and writes
# the database back.

source flow/lib/common.tcl
source flow/lib/closure.tcl

set corner $::env(HOLD_CORNER)
set stage  [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "4_cts"}]

# The flow constraints leave the divided clock's hold uncut when this is set.
set ::corner_hold_repair 1
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $build_dir/$stage.odb
read_constraints
set_layers
set_propagated_clock [all_clocks]
set_clock_wire_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Hold endpoints other than the scan flops' scan inputs: register data and
# scan enable pins, clock gate enables, the blocks' inputs, output ports
proc non_scan_endpoints {} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend pins $pin
    }
  }
  foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string tolower [get_property $pin lib_pin_name]] ne "clk"} {
          lappend pins $pin
        }
      }
    }
  }
  return [concat $pins [all_outputs]]
}

set report_file $build_dir/reports/${stage}_hold_$corner.rpt
set report [open $report_file w]

proc hold_line {label} {
  global corner report
  set line [format "%-28s hold %s %8.1f ps  tns %10.1f ps" $label $corner \
    [worst_slack_ps $corner min] [total_negative_slack_ps $corner min]]
  append line [format "  setup %s %8.1f ps" $corner [worst_slack_ps $corner max]]
  puts $line
  puts $report $line
}

hold_line "before"
with_output_to_variable text {report_checks -path_delay min -group_path_count 5 -digits 1}
set before_paths $text

# The margin covers the move from placement to routed parasitics.
set hold_margin_ps $corner_hold_margin_ps
repair_hold
estimate_parasitics -placement
hold_line "functional mode"

# The test inputs are freed as in the tree stage, so that both legs of each
# scan flop and every clock gate are timed; paths from the inputs
# themselves are cut, since every mode holds them static.
set held [held_inputs]
if {[llength $held] > 0} {
  unset_case_analysis [get_ports $held]
  set_false_path -from [get_ports $held]
  estimate_parasitics -placement
  hold_line "test inputs free, before"
  repair_hold
  estimate_parasitics -placement
  hold_line "test inputs free"
  # A level may give the scan inputs a margin of their own, above the
  # corner's. Every other endpoint is cut for this pass, so that the delay
  # cells go on the scan links alone and no functional path takes one.
  if {[info exists corner_scan_hold_margin_ps] && $corner_scan_hold_margin_ps > $hold_margin_ps} {
    set_false_path -hold -to [non_scan_endpoints]
    set hold_margin_ps $corner_scan_hold_margin_ps
    estimate_parasitics -placement
    hold_line "scan inputs, before"
    repair_hold
    set hold_margin_ps $corner_hold_margin_ps
    estimate_parasitics -placement
    hold_line [format "scan inputs, %d ps margin" $corner_scan_hold_margin_ps]
  }
  read_constraints
  set_propagated_clock [all_clocks]
  set_clock_wire_rc
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
hold_line "legalized"

puts $report "\nWorst hold paths before repair\n$before_paths"
close $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
save_design $stage
report_elapsed ${stage}_hold_$corner
