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

# Scan inputs whose hold slack at this corner is under the margin each get
# a delay cell of their own, on the pin, pass after pass until none is
# left short: the level's smallest delay cell, or its next one where more
# than 10 ps are missing (a link's setup is the shift clock's). Returns the
# number of cells inserted.
proc delay_scan_inputs {margin_ps} {
  global hold_delay_cells
  set small_cell [lindex $hold_delay_cells 0]
  set large_cell [lindex $hold_delay_cells end]
  set inserted 0
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    set short {}
    foreach pin [all_registers -data_pins] {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $margin_ps} {
          lappend short [list $pin [expr {$margin_ps - $slack}]]
        }
      }
    }
    utl::info FLW 90 [format "scan input pass %d: %d pins under %d ps" $pass [llength $short] $margin_ps]
    if {[llength $short] == 0} {
      break
    }
    foreach entry $short {
      lassign $entry pin missing
      set cell [expr {$missing > 10.0 ? $large_cell : $small_cell}]
      set net [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
        -buffer_name scan_hold -net_name scan_hold_net
      incr inserted
    }
  }
  estimate_parasitics -placement
  return $inserted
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

# A level may give the paths into and out of some clocks' domains (set
# corner_domain_clocks) a margin of their own, above the corner's, since
# neither the routing stages nor the ECO stage, which load both corners,
# time them. Hold on every other path is cut for this pass.
if {[info exists corner_domain_hold_margin_ps] && $corner_domain_hold_margin_ps > $hold_margin_ps} {
  set others [list]
  foreach clock [all_clocks] {
    if {[get_name $clock] ni $corner_domain_clocks} {
      lappend others $clock
    }
  }
  set_false_path -hold -from $others -to $others
  set hold_margin_ps $corner_domain_hold_margin_ps
  estimate_parasitics -placement
  hold_line "domain [join $corner_domain_clocks /], before"
  repair_hold
  set hold_margin_ps $corner_hold_margin_ps
  estimate_parasitics -placement
  hold_line [format "domain %s, %d ps margin" [join $corner_domain_clocks /] $corner_domain_hold_margin_ps]
  # Reading the constraints again would leave the exception in place
  unset_path_exceptions -hold -from $others -to $others
  estimate_parasitics -placement
  hold_line "all paths again"
}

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
  # corner's. The delay cells go on the scan input pins themselves, so that
  # no functional load shares them: in run A15 the resizer's repair of this
  # pass put a 46 ps delay cell on a parser register's output, ahead of the
  # buffer that fed its chain neighbour and six functional loads, and that
  # path missed setup by 6.7 ps at SS after routing.
  if {[info exists corner_scan_hold_margin_ps] && $corner_scan_hold_margin_ps > $hold_margin_ps} {
    hold_line "scan inputs, before"
    set delayed [delay_scan_inputs $corner_scan_hold_margin_ps]
    hold_line [format "scan inputs, %d ps margin, %d delay cells" $corner_scan_hold_margin_ps $delayed]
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
