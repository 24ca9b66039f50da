# ============================================================================
# eco.tcl  Last setup, hold and slew repair on the routed database
# ============================================================================
# The stage runs in rounds, each in a session of its own (ECO_ROUND): the
# first starts from the routed database, each later one from the round
# before and its extracted parasitics. A round run in the same session as
# the one before stopped the resizer on one net after another whose global
# route no longer reached all its pins (RSZ-0074). The last round ranks the
# routed database and the rounds and copies the best to 5_3_eco.

source flow/lib/common.tcl
source flow/lib/closure.tcl

# A level's setup may give the repair its own setup margin
if {![info exists eco_setup_margin_ps]} {
  set eco_setup_margin_ps 10
}
# A level's ECO settings (flow/LEVEL/eco.tcl) may give it its own slew and
# hold margins, the corners whose hold it judges, a number of rounds and the
# lead of a register's clock over the mean from which its clock is delayed.
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
if {![info exists eco_slew_margin_pct]} {
  set eco_slew_margin_pct $slew_margin_pct
}
if {![info exists eco_hold_margin_ps]} {
  set eco_hold_margin_ps $hold_margin_ps
}
if {![info exists eco_hold_corners]} {
  set eco_hold_corners {ff}
}
if {![info exists eco_rounds]} {
  set eco_rounds 1
}
if {![info exists eco_early_clock_ps]} {
  set eco_early_clock_ps {}
}
if {![info exists eco_route_end_iter]} {
  set eco_route_end_iter {}
}
if {![info exists eco_full_reroute]} {
  set eco_full_reroute 0
}
if {![info exists eco_pad_sites]} {
  set eco_pad_sites 0
}
if {![info exists eco_port_reference_extracted]} {
  set eco_port_reference_extracted 0
}
if {![info exists eco_port_hold_ports]} {
  set eco_port_hold_ports {}
}

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set rounds_file $build_dir/reports/5_3_eco_rounds.txt
set done_file   $build_dir/5_3_eco.done
# A round whose route stopped on pins without access (flow/lib/eco_route.tcl)
# leaves its design and this file, and the next session of the same round
# routes that design.
set resume_file $build_dir/5_3_eco.resume
set resuming [file exists $resume_file]
if {$round == 1 && !$resuming} {
  file delete -force $rounds_file $done_file
  foreach old [glob -nocomplain $build_dir/5_3_eco_\[0-9\].odb $build_dir/5_3_eco_\[0-9\].spef \
      $build_dir/5_3_eco_\[0-9\]_access.odb] {
    file delete -force $old
  }
} elseif {$round > $eco_rounds || [file exists $done_file]} {
  exit
}
if {$resuming} {
  set handle [open $resume_file]
  set resume [read $handle]
  close $handle
  file delete -force $resume_file
  if {[dict get $resume round] != $round} {
    utl::error FLW 125 "$resume_file belongs to round [dict get $resume round], not to round $round"
  }
  set source_stage 5_3_eco_${round}_access
  load_clocked_design $source_stage
} else {
  set source_stage [expr {$round == 1 ? "5_2_route" : "5_3_eco_[expr {$round - 1}]"}]
  load_clocked_design $source_stage
}
# A net whose driver or loads the repair changes loses its extracted
# parasitics. With nothing to estimate it from, the resizer timed such a
# net as a bare pin load: in a trial on A15 a first round's repair read
# +10.2 ps of setup and its routed result -34.6 ps, and a second round read
# 7 resized cells as taking -34.6 ps to +10.3 ps. Where a level's ECO
# settings ask for it, every net is
# first estimated from placement, so that a changed net keeps an estimate
# of its wire, and the extracted parasitics are then read over the rest.
if {![info exists eco_estimate_changed_nets]} {
  set eco_estimate_changed_nets 0
}
if {$eco_estimate_changed_nets && !$resuming} {
  estimate_parasitics -placement
}

# The port budgets count from the register clock pin nearest the mean
# arrival, which at_mean_arrival chooses when the constraints are read, and
# sign-off reads them over the extracted wires. Chosen at the load, before
# any wire was read, the reference on A21's first-round database put the
# stream inputs' hold at FF at -19.0 ps, where wires first and then the
# constraints, one corner loaded, give -11.6 ps, and the second round
# buffered 207 endpoints for it. Where a level's ECO settings ask for it,
# the constraints are read again over the extracted wires, and the wires
# once more after them, since the constraints set the port loads. The
# tile's ECO was built and signed off (T11) with the choice at the load.
proc read_port_reference {stage} {
  global build_dir
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
}
if {!$resuming} {
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$source_stage.spef
  }
  if {$eco_port_reference_extracted} {
    read_port_reference $source_stage
  }
}
set block [ord::get_db_block]

proc slew_violations {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  return [regexp -all -line {VIOLATED} $text]
}

proc worst_hold_ps {} {
  global eco_hold_corners
  return [tcl::mathfunc::min {*}[lmap corner $eco_hold_corners {worst_slack_ps $corner min}]]
}

proc total_hold_ps {} {
  global eco_hold_corners
  return [tcl::mathop::+ {*}[lmap corner $eco_hold_corners {total_negative_slack_ps $corner min}]]
}

proc eco_figures {} {
  return [list [worst_slack_ps ss max] [total_negative_slack_ps ss max] \
    [worst_hold_ps] [total_hold_ps] [slew_violations]]
}

proc report_paths {suffix} {
  global build_dir eco_hold_corners
  report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 \
    > $build_dir/reports/5_3_eco_setup_$suffix.rpt
  report_checks -path_delay min -scenes $eco_hold_corners -group_path_count 5 -digits 1 \
    > $build_dir/reports/5_3_eco_hold_$suffix.rpt
}

# Results are ranked by the number of classes they miss (setup, hold, slew),
# then by the sum of their worst setup and hold misses, then by their slew
# misses; slack above zero is not weighed. Of equal results the later one,
# with more repaired, ranks first.
proc rank {figures} {
  lassign $figures setup - hold - slew
  set classes [expr {($setup < 0.0) + ($hold < 0.0) + ($slew > 0)}]
  return [list $classes [expr {-(min($setup, 0.0) + min($hold, 0.0))}] $slew]
}

proc better_or_equal {figures than} {
  foreach a [rank $figures] b [rank $than] {
    if {$a < $b} {
      return 1
    }
    if {$a > $b} {
      return 0
    }
  }
  return 1
}

proc all_met {figures} {
  lassign $figures setup - hold - slew
  return [expr {$setup >= 0.0 && $hold >= 0.0 && $slew == 0}]
}

if {$round == 1 && !$resuming} {
  set before [eco_figures]
  report_paths before
}

# ----------------------------------------------------------------------------
# Legalization and route of the changes
# ----------------------------------------------------------------------------
set eco_log           [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$build_dir/logs/5_3_eco_$round.log"}]
set eco_report_prefix $build_dir/reports/5_3_eco
source flow/lib/eco_route.tcl

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# The tile's output registers move to their pins after the tree is built,
# and a leaf buffer left at the centre of its old cluster drove seven of
# them over 86 um of wire (88.5 ps of clock slew at TT in run T9, against
# 60 ps). A clock buffer whose loads are all register clock pins, and which
# stands more than 20 um from their centre, moves to that centre.
proc move_clock_leaves {} {
  global block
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
}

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
# moves to the nearest leaf of the same tree within 50 um, or else gets a
# buffer of its own beside it. In T10 a buffer of its own on the far leaf's
# wire put two BIST fail registers at their output pins 57.8 ps after the
# port registers' mean at SS (limit 50), where a leaf 1 um away clocked
# their neighbours within 32 ps of it.
proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
      return $net
    }
    set input [lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0]
    set net [$input getNet]
  }
}

proc register_leaves {} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || [set out [output_iterm $inst]] eq "NULL"
        || [set net [$out getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential]
          && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves [list $net {*}[iterm_xy $out] [tree_root $net]]
    }
  }
  return $leaves
}

proc reach_far_registers {} {
  global block
  set reach [expr {50.0 * [$block getDbUnitsPerMicron]}]
  set leaves [register_leaves]
  set far_pins {}
  foreach leaf $leaves {
    lassign $leaf net driver_x driver_y
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]
          || [string match ICG* [$master getName]]} {
        continue
      }
      lassign [iterm_xy $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far_pins [list $net $iterm $x $y]
      }
    }
  }
  # Buffers first: a pin moved by odb ahead of insert_buffer leaves the
  # estimated parasitics inconsistent (EST-0104 in A20's first round).
  set moves {}
  set buffered 0
  foreach far $far_pins {
    lassign $far net iterm x y
    set root [tree_root $net]
    set nearest NULL
    set nearest_distance $reach
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y leaf_root
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$leaf_net ne $net && $leaf_root eq $root && $distance <= $nearest_distance} {
        set nearest $leaf_net
        set nearest_distance $distance
      }
    }
    if {$nearest ne "NULL"} {
      lappend moves [list $iterm $nearest]
      continue
    }
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
      -load_pins [get_pins "[$inst getName]/$pin_name"] \
      -buffer_name clock_reach -net_name clock_reach_net
    set buffer [[output_iterm_of_net [[$inst findITerm $pin_name] getNet]] getInst]
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  foreach move $moves {
    lassign $move iterm nearest
    $iterm disconnect
    $iterm connect $nearest
  }
  set moved [llength $moves]
  utl::info FLW 97 "[llength $far_pins] registers over 50 um from their leaf buffer: $moved moved to a nearer leaf of their tree, $buffered given their own buffer"
}

# ----------------------------------------------------------------------------
# Registers clocked early
# ----------------------------------------------------------------------------
# A register that misses setup at SS while its clock arrives more than
# eco_early_clock_ps ahead of the mean of the level's register clock pins
# gets its clock later, through delay buffers of its own ahead of its clock
# pin, in every round after the first, which moves the clock leaves and
# whose new clock buffers are timed on estimates until they are routed.
# The delay is the miss and the setup margin, at most
# the register's lead over the mean, and at most what every path that it
# launches can spare with the margin kept. On A14 the scheduler's best_load
# registers, clocked 84 ps ahead of the mean behind their pair's clone of
# one gate, missed setup by 10.6 ps, and by 16.7 ps after two rounds of
# repair; on A15 they missed by 22.3 ps after the first round, clocked at
# 660 ps at SS against launches at 817 ps, and the resizer's estimate of
# its own mend (+20.6 ps) did not hold once routed.
proc is_plain_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]
    && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}]
}

# A register clocked in a domain whose hold only the one-corner sessions
# after the tree time (corner_domain_clocks in the level's setup) is left
# as it is, since this session cannot see what a later clock does to its
# hold: A17's second round delayed the register block's s_axil_rdata[17]
# by two buffers (32 ps at FF), and its scan input from s_axil_rdata[13]
# missed hold by 7.9 ps at FF in sign-off.
proc delay_early_registers {} {
  global block eco_early_clock_ps eco_setup_margin_ps delay_step_ps corner_domain_clocks
  set untimed_clocks [expr {[info exists corner_domain_clocks] ? $corner_domain_clocks : {}}]
  set registers {}
  set sum 0.0
  foreach inst [$block getInsts] {
    if {![is_plain_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set clock_pin [get_pins "[$inst getName]/CLK"]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set untimed 0
    foreach clock [get_property $clock_pin clocks] {
      if {[get_name $clock] in $untimed_clocks} {
        set untimed 1
      }
    }
    lappend registers [list $inst $arrival $untimed]
    set sum [expr {$sum + $arrival}]
  }
  if {[llength $registers] == 0} {
    utl::error FLW 107 "no register clock arrivals to take a mean of"
  }
  set mean [expr {$sum / [llength $registers]}]
  set groups {}
  set left 0
  foreach entry $registers {
    lassign $entry inst arrival untimed
    set lead [expr {$mean - $arrival}]
    if {$lead < $eco_early_clock_ps} {
      continue
    }
    if {$untimed} {
      incr left
      continue
    }
    set name [$inst getName]
    set miss {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 0.0
          && ($miss eq {} || $slack < $miss)} {
        set miss $slack
      }
    }
    if {$miss eq {}} {
      continue
    }
    set room {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($room eq {} || $slack < $room)} {
        set room $slack
      }
    }
    if {$room eq {}} {
      set room $lead
    }
    set limit [expr {min($lead, $room - $eco_setup_margin_ps)}]
    set count [expr {int(ceil((-$miss + $eco_setup_margin_ps) / $delay_step_ps))}]
    if {$count * $delay_step_ps > $limit} {
      set count [expr {int(floor($limit / $delay_step_ps))}]
    }
    set count [expr {min($count, 3)}]
    if {$count < 1} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [list [$net getName] $count] $inst
  }
  set buffers 0
  set delayed 0
  dict for {key insts} $groups {
    lassign $key net_name count
    set pins [lmap inst $insts {get_pins "[$inst getName]/CLK"}]
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name -load_pins $pins \
        -buffer_name clock_skew -net_name clock_skew_net
      set driver [output_iterm_of_net [[[lindex $insts 0] findITerm CLK] getNet]]
      set buffer [$driver getInst]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net_name [[[[lindex $insts 0] findITerm CLK] getNet] getName]
      incr buffers
    }
    incr delayed [llength $insts]
  }
  utl::info FLW 108 [format "%d registers clocked over %.0f ps ahead of the mean (%.1f ps) and missing setup delayed by %d buffers; %d early registers of %s left" \
    $delayed $eco_early_clock_ps [expr {$mean}] $buffers $left [join $untimed_clocks /]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The resizer builds a changed net's tree from the global routes, and on a
# database that an earlier round routed again it stopped on a net whose
# route reached one of its two pins (RSZ-0074, on an output of the stream
# out port in a trial of the second round on A14). The error names only its
# message, so the nets are read from this stage's log, kept from the
# repair, and the repair runs again. Its pin swaps do not respect a net
# kept so (ODB-0372 on A20's second round), so a timing repair that stops
# on one runs again without them.
proc log_matches {pattern} {
  global eco_log
  set log $eco_log
  if {![file readable $log]} {
    utl::error FLW 105 "cannot read $log for the nets of RSZ-0074"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  return [regexp -all -inline -line $pattern $text]
}

proc guarded {command} {
  global held_nets
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    if {![catch {uplevel 1 $command} message]} {
      return
    }
    if {[string match "*ODB-0372*" $message] && [string match "repair_timing *" $command]
        && [string first -skip_pin_swap $command] < 0} {
      append command " -skip_pin_swap"
      utl::warn FLW 123 "repair swapped pins on a net kept from it (ODB-0372): run again without pin swaps"
      continue
    }
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    set held 0
    foreach {whole name} [log_matches {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'}] {
      if {![dict exists $held_nets $name]} {
        dict set held_nets $name 1
        set_dont_touch [get_nets $name]
        incr held
      }
    }
    utl::warn FLW 106 "repair stopped on a net without a whole global route (RSZ-0074): $held new nets kept from it"
    if {$held == 0} {
      error $message
    }
  }
  error "repair stopped on RSZ-0074 eight times"
}

# Where a level's ECO settings name input ports whose hold another mode
# budgets more tightly than the functional mode that the flow times
# (eco_port_hold_ports), the registers that capture them within the extra
# and the margin take the larger hold uncertainty eco_port_hold_uncertainty_ps
# through the hold repair, and the clock's own after it. Registers whose
# clock pins the flow constraints give an uncertainty of their own
# (eco_port_hold_skip) are left out, since it would be lost after the repair.
if {![info exists eco_port_hold_skip]} {
  set eco_port_hold_skip {}
}
proc port_hold_clock_pins {} {
  global eco_port_hold_ports eco_port_hold_extra_ps eco_hold_margin_ps eco_port_hold_skip
  set pins {}
  if {[llength $eco_port_hold_ports] == 0} {
    return $pins
  }
  set ports [get_ports $eco_port_hold_ports]
  set limit [expr {$eco_port_hold_extra_ps + $eco_hold_margin_ps}]
  foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set cell_name [get_full_name [get_cells -of_objects [$path_end pin]]]
    set skip 0
    foreach pattern $eco_port_hold_skip {
      if {[string match $pattern $cell_name]} {
        set skip 1
      }
    }
    set clock_pin [get_pins -quiet "$cell_name/CLK"]
    if {!$skip && [llength $clock_pin] > 0} {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  utl::info FLW 127 "[dict size $pins] registers capture [join $eco_port_hold_ports {, }] within $limit ps of hold: [join [lsort [dict keys $pins]] { }]"
  return [dict values $pins]
}

set held_nets {}
proc repair_round {} {
  global eco_slew_margin_pct eco_setup_margin_ps eco_hold_margin_ps hold_delay_cells dont_use_cells
  global eco_port_hold_uncertainty_ps
  guarded {repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct}
  guarded {repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffer_removal}
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  set port_pins [port_hold_clock_pins]
  if {[llength $port_pins] > 0} {
    set_clock_uncertainty -hold $eco_port_hold_uncertainty_ps $port_pins
  }
  guarded {repair_timing -hold -hold_margin $eco_hold_margin_ps}
  if {[llength $port_pins] > 0} {
    unset_clock_uncertainty -hold $port_pins
  }
  if {[info exists hold_delay_cells]} {
    set_dont_use $dont_use_cells
  }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each result's figures and notes are kept, one line each, in the rounds
# file. A round's new clock buffers and cells are timed on estimates until
# they are routed, and the next round repairs them on their extracted wires,
# so every round starts from the one before, even where that one ranks
# lower. The rounds end with the last, with one that meets setup, hold and
# slew, or with one whose route leaves violations.
proc note_line {kind args} {
  global rounds_file
  set handle [open $rounds_file a]
  puts $handle [list $kind {*}$args]
  close $handle
}

proc result_label {stage} {
  global eco_rounds
  if {$stage eq "5_2_route"} {
    return before
  }
  if {$eco_rounds == 1} {
    return after
  }
  return "round [string range $stage 8 end]"
}

proc write_summary {} {
  global build_dir rounds_file eco_hold_corners
  set handle [open $rounds_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set summary [open $build_dir/reports/5_3_eco.txt w]
  puts $summary [format "%-8s %10s %10s %10s %10s %6s" "" "setup ss" "tns ss" \
    "hold [join $eco_hold_corners /]" "tns [join $eco_hold_corners /]" "slew"]
  foreach line $lines {
    if {[lindex $line 0] eq "result"} {
      puts $summary [format "%-8s %10.1f %10.1f %10.1f %10.1f %6d" [result_label [lindex $line 1]] {*}[lindex $line 2]]
    }
  }
  foreach line $lines {
    if {[lindex $line 0] eq "note"} {
      puts $summary [lindex $line 1]
    }
  }
  close $summary
}

proc copy_result {from} {
  global build_dir
  file copy -force $build_dir/$from.odb $build_dir/5_3_eco.odb
  file copy -force $build_dir/$from.spef $build_dir/5_3_eco.spef
  foreach copy {5_3_eco.odb 5_3_eco.spef} {
    file mtime $build_dir/$copy [clock seconds]
  }
}

# The best ranked result stands as the stage's result
proc finish {in_memory} {
  global rounds_file done_file eco_rounds
  set handle [open $rounds_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set kept {}
  foreach line $lines {
    if {[lindex $line 0] eq "result"
        && ($kept eq {} || [better_or_equal [lindex $line 2] $best])} {
      set kept [lindex $line 1]
      set best [lindex $line 2]
    }
  }
  copy_result $kept
  if {$kept eq "5_2_route"} {
    note_line note "not kept: the routed database ranks first and stands as the stage's result"
    utl::warn FLW 104 "ECO not kept; the routed database stands"
  } elseif {$eco_rounds > 1} {
    note_line note "result: [result_label $kept]"
  }
  write_summary
  close [open $done_file w]
  # The reports follow the result where it is the design in memory
  if {$kept eq $in_memory} {
    report_design 5_3_eco
    report_clock_tree 5_3_eco
    report_routing 5_3_eco 0 -
  }
}

if {$resuming} {
  foreach name {new_cells changed_cells rewired_cells routed_again freed_pins} {
    set $name [dict get $resume $name]
  }
} else {
  if {$round == 1} {
    note_line result 5_2_route $before
  }
  set freed_pins {}
  note_design
  # The global router's state is built from the routed design first, so that
  # the changed nets can be routed again incrementally.
  global_route -start_incremental
  if {$round == 1} {
    move_clock_leaves
    reach_far_registers
  } elseif {$eco_early_clock_ps ne {}} {
    delay_early_registers
  }
  repair_round
  legalize_changes
  take_up_changed_nets
  global_route -end_incremental
  set routed_again [dict size $touched]
}
set violations [route_changes]
set label [result_label 5_3_eco_$round]
if {$violations eq "resume"} {
  save_design 5_3_eco_${round}_access
  set handle [open $resume_file w]
  puts $handle [dict create round $round new_cells $new_cells changed_cells $changed_cells \
    rewired_cells $rewired_cells routed_again $routed_again freed_pins $freed_pins]
  close $handle
  note_line note "$label: route stopped on pins without access (DRT-1231), [dict size $freed_pins] pins' nets taken up, routed in a new session"
  utl::warn FLW 126 "route stopped on pins without access: design written as 5_3_eco_${round}_access, to be routed in a new session"
  report_elapsed 5_3_eco
  exit
}
set line "cells: $new_cells new, $changed_cells changed[expr {$rewired_cells > 0 ? ", $rewired_cells with pins swapped" : ""}]; nets routed again: $routed_again; router violations: $violations"
if {$eco_rounds > 1} {
  set line "$label: $line"
}
note_line note $line
if {$violations > 0} {
  note_line note "$label not kept: its route left $violations violations"
  finish {}
  report_elapsed 5_3_eco
  exit
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  utl::error FLW 92 "[llength $unrouted] nets without wires after the ECO, first [lindex $unrouted 0]"
}
save_design 5_3_eco_$round
extract_corners 5_3_eco_$round
if {$eco_port_reference_extracted} {
  read_port_reference 5_3_eco_$round
}
set figures [eco_figures]
note_line result 5_3_eco_$round $figures
report_paths [expr {$eco_rounds == 1 ? "after" : "round_$round"}]
if {[all_met $figures] || $round == $eco_rounds} {
  finish 5_3_eco_$round
}
report_elapsed 5_3_eco
