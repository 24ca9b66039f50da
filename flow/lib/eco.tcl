# ============================================================================
# eco.tcl  Last setup, hold and slew repair on the routed database
# ============================================================================

source flow/lib/common.tcl
source flow/lib/closure.tcl

load_clocked_design 5_2_route
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
set block [ord::get_db_block]

# A level's setup may give the repair its own setup margin
if {![info exists eco_setup_margin_ps]} {
  set eco_setup_margin_ps 10
}

proc slew_violations {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  return [regexp -all -line {VIOLATED} $text]
}

proc eco_figures {} {
  return [list [worst_slack_ps ss max] [total_negative_slack_ps ss max] \
    [worst_slack_ps ff min] [total_negative_slack_ps ff min] [slew_violations]]
}

set before [eco_figures]
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 \
  > $build_dir/reports/5_3_eco_setup_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 \
  > $build_dir/reports/5_3_eco_hold_before.rpt

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------
# Every cell's master, place and status, and every net's pin count, are
# noted, so that only new and changed cells move and only the nets whose
# pins changed are routed again.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The global router's state is built from the routed design first, so that
# the changed nets can be routed again incrementally.
global_route -start_incremental

# Clock leaves
# The tile's output registers move to their pins after the tree is built,
# and a leaf buffer left at the centre of its old cluster drove seven of
# them over 86 um of wire (88.5 ps of clock slew at TT in run T9, against
# 60 ps). A clock buffer whose loads are all register clock pins, and which
# stands more than 20 um from their centre, moves to that centre.
set leaves_moved 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || [set out [output_iterm $inst]] eq "NULL"
      || [set net [$out getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      set xs {}
      break
    }
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set box [$inst getBBox]
  if {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y) > 20.0 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $centre_x $centre_y
    incr leaves_moved
  }
}
utl::info FLW 96 "$leaves_moved clock leaf buffers moved to the centre of their registers"

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 98 "net [$net getName] has no driver"
}

# A register more than 50 um from the leaf buffer that drives it, such as
# an output register at its pin whose leaf serves registers in the core
# (``u_control.busy``, 108 um away, 67.6 ps of clock slew at TT in run T9),
# gets a buffer of its own beside it.
set far_pins {}
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || [set out [output_iterm $inst]] eq "NULL"
      || [set net [$out getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [iterm_xy $out] driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]
        || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 50.0 * [$block getDbUnitsPerMicron]} {
      lappend far_pins [list [$net getName] [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
}
foreach far $far_pins {
  lassign $far net_name inst pin_name
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name \
    -load_pins [get_pins "[$inst getName]/$pin_name"] \
    -buffer_name clock_reach -net_name clock_reach_net
  set buffer [[output_iterm_of_net [[$inst findITerm $pin_name] getNet]] getInst]
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 97 "[llength $far_pins] registers over 50 um from their leaf buffer given their own buffer"

repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffer_removal
repair_hold

# Only new, moved and resized cells are legalized. The others are locked around
# the legalization and take their status back after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
proc touch_net {net} {
  global touched
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return
  }
  dict set touched [$net getName] $net
}

set touched {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    touch_net $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 90 "ECO: $new_cells new cells, $changed_cells changed, [dict size $touched] nets to route again"
global_route -end_incremental

# The router can stop on a pin left without an access point (DRT-1231) on
# a net that the repair did not touch, where the new cells' wires leave it
# no approach. The error that it returns names only the message, so the
# pins are read from this stage's log, their nets' wires are taken up too,
# and the route runs again. Should that not settle it in six rounds, every
# signal wire is taken up and the design is routed again from the global
# routes, which stay.
proc access_pins {} {
  global build_dir
  set log $build_dir/logs/5_3_eco.log
  if {![file readable $log]} {
    utl::error FLW 93 "cannot read $log for the pins of DRT-1231"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {whole inst_name pin_name} [regexp -all -inline -line \
      {DRT-1231\] Pin (\S+)/([^\s/]+) does not have access point} $text] {
    dict set pins "$inst_name/$pin_name" [list $inst_name $pin_name]
  }
  return [dict values $pins]
}

set freed_pins {}
set routed 0
for {set attempt 0} {$attempt < 6} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1} message]} {
    set routed 1
    break
  }
  if {![string match "*DRT-1231*" $message]} {
    error $message
  }
  set freed 0
  foreach pin [access_pins] {
    lassign $pin inst_name pin_name
    if {[dict exists $freed_pins "$inst_name/$pin_name"]} {
      continue
    }
    dict set freed_pins "$inst_name/$pin_name" 1
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 94 "DRT-1231 names $inst_name/$pin_name, which the design does not hold"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr freed
  }
  utl::warn FLW 91 "detailed route stopped on a pin without access, $freed new pins, their nets taken up"
  if {$freed == 0} {
    break
  }
}
# An incremental route can also end with violations between a net that it
# routed again and one that it held: A12's ECO left 107 end-of-line
# keep-outs, shorts and spacing errors on M2 to M5 after 1,017 nets were
# routed again, the same count through its last 30 passes, and again after
# the nets in violation were taken up and after every signal wire was routed
# again from the global routes. The nets that the router names in its
# violations, on both sides, are taken up and routed again while that
# lowers the count. An ECO whose route still leaves violations is not kept:
# the routed database stands as this stage's result.
proc violation_nets {report} {
  if {![file readable $report]} {
    utl::error FLW 101 "cannot read $report for the nets in violation"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}

if {!$routed} {
  set taken 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  utl::warn FLW 95 "every signal wire taken up ($taken nets); routing again from the global routes"
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
for {set round 0} {$violations > 0 && $round < 3} {incr round} {
  set taken 0
  set missing 0
  foreach name [violation_nets $build_dir/reports/5_3_eco_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  utl::warn FLW 102 "route left $violations violations: $taken nets in them taken up and routed again, $missing names not found"
  if {$taken == 0 || [catch {detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1}]} {
    break
  }
  set previous $violations
  set violations [drt::detailed_route_num_drvs]
  if {$violations >= $previous} {
    break
  }
}
# The routed database stands as the stage's result where the ECO is not
# kept.
proc keep_routed {reason figures} {
  global build_dir before new_cells changed_cells touched violations
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  file copy -force $build_dir/5_2_route.spef $build_dir/5_3_eco.spef
  foreach copy {5_3_eco.odb 5_3_eco.spef} {
    file mtime $build_dir/$copy [clock seconds]
  }
  set summary [open $build_dir/reports/5_3_eco.txt w]
  puts $summary [format "%-8s %10s %10s %10s %10s %6s" "" "setup ss" "tns ss" "hold ff" "tns ff" "slew"]
  foreach label {before after} values [list $before $figures] {
    if {[llength $values] > 0} {
      puts $summary [format "%-8s %10.1f %10.1f %10.1f %10.1f %6d" $label {*}$values]
    }
  }
  puts $summary "cells: $new_cells new, $changed_cells changed; nets routed again: [dict size $touched]; router violations: $violations"
  puts $summary "not kept: $reason; the routed database stands as the stage's result"
  close $summary
  utl::warn FLW 104 "ECO not kept: $reason; the routed database stands"
  report_elapsed 5_3_eco
  exit
}

if {$violations > 0} {
  keep_routed "its route left $violations violations" {}
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  utl::error FLW 92 "[llength $unrouted] nets without wires after the ECO, first [lindex $unrouted 0]"
}

# ----------------------------------------------------------------------------
# Database, parasitics and figures
# ----------------------------------------------------------------------------
save_design 5_3_eco
extract_corners 5_3_eco
set after [eco_figures]
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 \
  > $build_dir/reports/5_3_eco_setup_after.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 \
  > $build_dir/reports/5_3_eco_hold_after.rpt

# An ECO that leaves the worst setup or hold slack worse than the routed
# database is not kept. On A14 the rerouted clock leaves and new cells took
# setup from -22.3 to -53.1 ps and hold from -10.3 to -20.1 ps.
if {[lindex $after 0] < [lindex $before 0] || [lindex $after 2] < [lindex $before 2]} {
  keep_routed "its worst setup or hold slack is worse than the routed database's" $after
}
set summary [open $build_dir/reports/5_3_eco.txt w]
puts $summary [format "%-8s %10s %10s %10s %10s %6s" "" "setup ss" "tns ss" "hold ff" "tns ff" "slew"]
foreach label {before after} figures [list $before $after] {
  puts $summary [format "%-8s %10.1f %10.1f %10.1f %10.1f %6d" $label {*}$figures]
}
puts $summary "cells: $new_cells new, $changed_cells changed; nets routed again: [dict size $touched]; router violations: $violations"
close $summary
report_design 5_3_eco
report_clock_tree 5_3_eco
report_routing 5_3_eco $violations -
report_elapsed 5_3_eco
