# ============================================================================
# closure.tcl  Shared procedures of the clock, route and final stages
# ============================================================================

# ----------------------------------------------------------------------------
# Settings after placement
# ----------------------------------------------------------------------------
# A level's setup may set these first. From global route to extraction,
# hold slack at ff fell by up to 14 ps at the tile's registers and 6 ps at
# its SRAM inputs, which need 50 ps of hold. Flat timing reads hold inside
# a block a few ps worse again. The hold margin covers both.
if {![info exists hold_margin_ps]} {
  set hold_margin_ps 20
}
if {![info exists clock_wire_layer]} {
  set clock_wire_layer M5
}
# Routing and extraction moved a few pins of the first routed tile 4 ps over
# the 320 ps slew limit at FF, so the repair after the tree keeps a margin.
if {![info exists slew_margin_pct]} {
  set slew_margin_pct 10
}
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Design after the tree
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M4 to M6 and M5 has 19. Every read of the constraints sources the
# platform's values again, so this follows each one.
proc set_clock_wire_rc {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read with ::clock_tree_built set.
proc load_clocked_design {stage} {
  global dont_use_cells
  set ::clock_tree_built 1
  load_design $stage
  set_propagated_clock [all_clocks]
  set_clock_wire_rc
  set_dont_use $dont_use_cells
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers, which costs hold buffers at every macro input. Their clock
# pins leave the clock nets while the tree is built. Each then gets a buffer
# of its own beside the pin, fed from the net on the path from the root to
# the leaf net nearest to the pin whose arrival, plus feed_delay_ps for the
# buffer and its wire, comes closest to the registers' median arrival. The
# leaf balance then levels what is left.
proc detach_macro_clocks {master_name} {
  set detached {}
  foreach inst [find_macros $master_name] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 1 && [get_property $pin is_register_clock]} {
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 40 "[llength $detached] macro clock pins detached"
  return $detached
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Nets of the buffered tree below net that drive gates or registers
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf net whose nearest gate or register is closest to x y
proc nearest_leaf_net {root x y} {
  set best NULL
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [is_clock_buffer [$sink getInst]]} {
        continue
      }
      lassign [iterm_xy $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

proc median_register_arrival {root} {
  set times {}
  foreach net [register_leaf_nets [list $root]] {
    foreach pin [leaf_sink_pins $net] {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}

proc attach_macro_clocks {detached buffer_master halo feed_delay_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set keep_out [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set index 0
  foreach entry $detached {
    lassign $entry iterm root
    set macro [$iterm getInst]
    lassign [iterm_xy $iterm] x y
    set leaf [nearest_leaf_net $root $x $y]
    if {$leaf eq "NULL"} {
      utl::error FLW 41 "no leaf net below [$root getName] for [$macro getName]"
    }

    # Candidates run from the leaf net up through the tree's buffers. The
    # buffer stands beside the pin, just outside the macro's keep-out.
    estimate_parasitics -placement
    set target [median_register_arrival $root]
    set feed_net $leaf
    set best_error {}
    set net $leaf
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
        break
      }
      set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set error [expr {abs([get_property $pin arrival_max_rise] + $feed_delay_ps - $target)}]
      if {$best_error eq {} || $error < $best_error} {
        set best_error $error
        set feed_net $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set name macro_clock_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block macro_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [output_iterm $buffer] connect $net
    $iterm connect $net

    set box [$macro getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set buffer_x [expr {[$box xMin] - $keep_out - [$master getWidth]}]
    } else {
      set buffer_x [expr {[$box xMax] + $keep_out}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 42 [format "%s/%s clocked by %s from %s" [$macro getName] \
      [[$iterm getMTerm] getName] $name [$feed_net getName]]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------
# New buffers and their nets never share a name. In a SPEF file NAME:N is a
# pin of instance NAME where one exists, so the parasitics of a net named
# like an instance are lost when the file is read back.

# Leaf nets of the whole clock network below the root nets, through buffers and gates,
# that drive registers or macros and no gate
proc register_leaf_nets {roots} {
  set leaves {}
  set queue $roots
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [output_iterm $inst]
      if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
        incr gates [string match ICG* [[$inst getMaster] getName]]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 && $gates == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Register and macro clock pins of a net, without the buffers and gates of
# the tree that it also drives
proc leaf_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_clock_buffer $inst]
        && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The tree builder balances gated branches against each other only roughly.
# Leaf nets whose first register is clocked more than spread_ps before the
# latest leaves get a buffer ahead of their registers, one round at a time,
# unless that would make them later than those. The latest arrival is taken
# once, before the first round, at the given share of the leaves in arrival
# order, so that a few outliers need not pull the whole tree up. Arrivals
# are the slow corner's. A leaf may take up to chain buffers a round.
proc balance_leaves {roots buffer_master spread_ps step_ps {share 1.0} {chain 1}} {
  set inserted 0
  set latest {}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    set lasts {}
    foreach net [register_leaf_nets $roots] {
      set times {}
      foreach pin [leaf_sink_pins $net] {
        lappend times [get_property $pin arrival_max_rise]
      }
      set last [tcl::mathfunc::max {*}$times]
      lappend arrivals [list $net [tcl::mathfunc::min {*}$times] $last]
      lappend lasts $last
    }
    if {$latest eq {}} {
      set lasts [lsort -real $lasts]
      set latest [lindex $lasts [expr {int($share * ([llength $lasts] - 1))}]]
    }
    set count 0
    foreach entry $arrivals {
      lassign $entry net first last
      if {$first < $latest - $spread_ps && $last + $step_ps < $latest} {
        set pins [leaf_sink_pins $net]
        set buffers [expr {max(1, min($chain, int(($latest - $last) / $step_ps)))}]
        for {set index 0} {$index < $buffers} {incr index} {
          insert_buffer -buffer_cell $buffer_master -net [$net getName] \
            -load_pins $pins -buffer_name clock_balance -net_name clock_balance_net
          set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
        }
        incr count
      }
    }
    utl::info FLW 44 [format "leaf balance round %d: latest %.1f ps, %d leaves delayed" \
      $round $latest $count]
    incr inserted $count
    if {$count == 0} {
      break
    }
  }
  return $inserted
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold repair may use the kit's delay cells where a level lists them in
# hold_delay_cells. The other repairs keep them barred.
proc repair_hold {} {
  global hold_margin_ps hold_delay_cells dont_use_cells
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $hold_margin_ps
  if {[info exists hold_delay_cells]} {
    set_dont_use $dont_use_cells
  }
}

# Both corners are loaded, so setup is repaired at ss and hold at ff, each
# without breaking the other.
proc repair_corners {parasitics} {
  global setup_margin_ps hold_margin_ps slew_margin_pct
  estimate_parasitics $parasitics
  repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
  estimate_parasitics $parasitics
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  repair_hold
  estimate_parasitics $parasitics
}

# The flow's constraints are those of the functional mode, where case
# analysis cuts the scan shift and memory test paths. For hold repair the
# held inputs are freed, so that every clock gate passes the clock and both
# legs of each scan flop and test multiplexer are timed. The inputs are
# static in every mode and sign-off holds each by case analysis, so paths
# from them are set false for this pass. The constraints are read again
# after it.
proc repair_test_hold {stage parasitics} {
  global build_dir hold_margin_ps test_hold_slack_ps slew_margin_pct
  set held [held_inputs]
  if {[llength $held] == 0} {
    return
  }
  utl::info FLW 43 "hold repair with [join $held {, }] free"
  unset_case_analysis [get_ports $held]
  set_false_path -from [get_ports $held]
  # Nets from the freed inputs are repaired for slew too: clock gates that
  # the tree stage clones join the scan enable net after its buffers were
  # placed, and in the functional mode no repair sees that net (run A7 read
  # 1.05 ns at their test enables).
  repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
  repair_hold
  estimate_parasitics $parasitics
  set test_hold_slack_ps [worst_slack_ps ff min]
  report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 \
    > $build_dir/reports/${stage}_test_hold.rpt
  read_constraints
  set_propagated_clock [all_clocks]
  set_clock_wire_rc
  estimate_parasitics $parasitics
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Latency of the rising edge at the registers and macros without the OCV
# derates, which every cell and net of the tree carries: earliest and latest
# arrival, in ps
proc clock_latency_ps {clock corner} {
  global derate_ocv
  with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $corner -digits 1]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $text -> early late]} {
    return {0 0}
  }
  return [list [expr {$early / (1.0 - $derate_ocv)}] [expr {$late / (1.0 + $derate_ocv)}]]
}

# One line a clock: skew and insertion at both corners. The full reports,
# with derates, and the test-mode hold slack, where measured, go to the
# stage's report.
proc report_clock_tree {stage} {
  global build_dir test_hold_slack_ps
  set report [open $build_dir/reports/${stage}_clock.rpt w]
  foreach clock [all_clocks] {
    set clock [get_name $clock]
    set line [format "%-12s clock %-8s" $stage $clock]
    foreach corner {ss ff} {
      lassign [clock_latency_ps $clock $corner] early late
      append line [format "  %s skew %5.1f insertion %5.1f to %5.1f ps" \
        $corner [expr {$late - $early}] $early $late]
    }
    puts $line
    puts $report $line
  }
  if {[info exists test_hold_slack_ps]} {
    set line [format "%-12s hold ff with test inputs free %7.1f ps" $stage $test_hold_slack_ps]
    puts $line
    puts $report $line
  }
  foreach corner {ss ff} {
    puts $report "\nClock at $corner"
    foreach command {report_clock_latency {report_clock_skew -setup} {report_clock_skew -hold}} {
      with_output_to_variable text [concat $command -scenes $corner -digits 1]
      puts $report $text
    }
  }
  close $report
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# The kit's library has no diode cell.
set diode_cell {}

proc has_antenna_rules {} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
      return 1
    }
  }
  return 0
}

proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

# Parasitics are extracted once and read for each corner, so that the fast
# corner is timed on them as well.
proc extract_corners {stage} {
  global platform_dir build_dir
  set rules $platform_dir/rcx_patterns.rules
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/$stage.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
}

proc report_routing {stage violations antennas} {
  global build_dir
  set line [format "%-12s route violations %s  antennas %s" $stage $violations $antennas]
  puts $line
  set report [open $build_dir/reports/${stage}_route.rpt w]
  puts $report $line
  close $report
}

# Global route use beside the pin edges of the macros: for each macro and
# layer, the share of the layer's tracks across a strip of width_um next to
# the edge that the route guides take
proc report_congestion {stage width_um} {
  global build_dir min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set strip [expr {round($width_um * [$block getDbUnitsPerMicron])}]

  set windows {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        incr pin_x [lindex [iterm_xy $iterm] 0]
        incr pins
      }
    }
    if {$pins == 0} {
      continue
    }
    if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
      set window [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set window [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
    }
    dict set windows [$macro getName] $window
  }

  set first [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set last  [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set demand {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      if {$level < $first || $level > $last} {
        continue
      }
      set guide_box [$guide getBox]
      dict for {name window} $windows {
        lassign $window x0 y0 x1 y1
        set dx [expr {min($x1, [$guide_box xMax]) - max($x0, [$guide_box xMin])}]
        set dy [expr {min($y1, [$guide_box yMax]) - max($y0, [$guide_box yMin])}]
        if {$dx <= 0 || $dy <= 0} {
          continue
        }
        set length [expr {[$layer getDirection] eq "HORIZONTAL" ? $dx : $dy}]
        dict incr demand "$name [$layer getName]" $length
      }
    }
  }

  set report [open $build_dir/reports/${stage}_congestion.rpt w]
  set worst 0.0
  dict for {name window} $windows {
    lassign $window x0 y0 x1 y1
    set line [format "%-24s" $name]
    for {set level $first} {$level <= $last} {incr level} {
      set layer [$tech findRoutingLayer $level]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set across [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
      set along  [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
      set capacity [expr {double($across) / [$layer getPitch] * $along}]
      set used 0
      if {[dict exists $demand "$name [$layer getName]"]} {
        set used [dict get $demand "$name [$layer getName]"]
      }
      set share [expr {100.0 * $used / $capacity}]
      set worst [expr {max($worst, $share)}]
      append line [format "  %s %5.1f%%" [$layer getName] $share]
    }
    puts $report $line
  }
  close $report
  puts [format "%-12s track use within %.0f um of the macro pin edges at most %.1f%%" \
    $stage $width_um $worst]
}

proc report_elapsed {stage} {
  global stage_start
  set seconds [expr {[clock seconds] - $stage_start}]
  puts [format "%-12s run time %d min %02d s" $stage [expr {$seconds / 60}] [expr {$seconds % 60}]]
}
