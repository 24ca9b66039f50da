# ============================================================================
# skew.tcl  Sink group delays set again on the routed array
# ============================================================================

source flow/lib/common.tcl
source flow/lib/closure.tcl
source flow/mac_array/eco.tcl

# The plan (flow/mac_array/skew_plan.tcl) comes from the flat sessions'
# arrivals on the routed database, tile registers included.
source $::env(SKEW_PLAN)
set found_sha256 [lindex [exec sha256sum $build_dir/5_3_eco.odb] 0]
if {![info exists skew_source_sha256] || $found_sha256 ne $skew_source_sha256} {
  utl::error FLW 122 "the skew plan $::env(SKEW_PLAN) was read from another routed database\
    than $build_dir/5_3_eco.odb: run 'make skew-plan top_FINAL_FROM=5_3_eco'"
}
foreach name {skew_leaf_delays skew_leaf_masters skew_leaf_lifts} {
  if {![info exists $name]} {
    set $name {}
  }
}

# Only the nets that the plan changes are routed again. The ECO settings'
# whole-design route from a fresh global route is left out here, since it
# would move every clock wire that the plan was read from; an incremental
# route that leaves violations ends the step instead. A route that stops on
# pins without access runs again in a new session, as in the ECO stage.
set eco_full_reroute 0
set eco_access_new_session 1
set eco_log           [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$build_dir/logs/5_4_skew.log"}]
set eco_report_prefix $build_dir/reports/5_4_skew
source flow/lib/eco_route.tcl

# A route that stops on pins without access (DRT-1231) leaves the design
# as 5_4_skew_access with a resume file, and make runs the stage again in
# a new session, which routes that design (flow/lib/eco_route.tcl).
set resume_file $build_dir/5_4_skew.resume
set resuming [file exists $resume_file]
if {$resuming} {
  set handle [open $resume_file]
  set resume [read $handle]
  close $handle
  file delete -force $resume_file
  load_clocked_design 5_4_skew_access
  set block [ord::get_db_block]
  set freed_pins [dict get $resume freed_pins]
} else {
  load_clocked_design 5_3_eco
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
  }
  set block [ord::get_db_block]
  report_design 5_4_skew_before
  report_clock_tree 5_4_skew_before

  note_design
  global_route -start_incremental

  # ----------------------------------------------------------------------------
  # Group delays
  # ----------------------------------------------------------------------------
  # New delay buffers go ahead of the group buffer, as the tree stage's do,
  # and are legalized from its place. A delay buffer taken out hands its
  # loads to the net that fed it.
  proc delay_ahead_of {buffer_name count} {
    global block delay_cell
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
      utl::error FLW 110 "no group buffer $buffer_name"
    }
    set group [regsub {^clock_} $buffer_name {}]
    set box [$buffer getBBox]
    for {set index 0} {$index < $count} {incr index} {
      set name clock_delay_routed_${group}_$index
      set feed [[$buffer findITerm A] getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $net
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
    }
  }

  proc take_out_delay {name} {
    global block
    set delay [$block findInst $name]
    if {$delay eq "NULL"} {
      utl::error FLW 111 "no delay buffer $name"
    }
    set feed [[$delay findITerm A] getNet]
    set out [[$delay findITerm Y] getNet]
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $delay
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbNet_destroy $out
  }

  set delay_cell BUFx4_ASAP7_75t_L
  dict for {buffer count} $skew_added {
    delay_ahead_of $buffer $count
    utl::info FLW 112 "$buffer: $count delay buffers ahead"
  }
  dict for {buffer names} $skew_removed {
    foreach name $names {
      take_out_delay $name
    }
    utl::info FLW 113 "$buffer: [llength $names] delay buffers taken out"
  }

  # ----------------------------------------------------------------------------
  # Leaves
  # ----------------------------------------------------------------------------
  # Leaves whose registers stand apart from the rest of their group. The
  # plan names them as the timer does, and the database keeps the netlist's
  # escaped brackets.
  proc find_leaf {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 114 "no leaf buffer $name"
    }
    return $inst
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }

  # A leaf delay goes ahead of the leaf's own registers, at their centre,
  # and leaves the leaf's buffers and dummy loads where they are. Like the
  # group delays it is made in the database: the resizer's insert_buffer
  # stopped on the parasitics of nets that those had changed (EST-0104).
  dict for {leaf count} $skew_leaf_delays {
    set net [[[find_leaf $leaf] findITerm Y] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
        lappend registers $iterm
      }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $registers {lindex [iterm_xy $iterm] 0}]] / double([llength $registers]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $registers {lindex [iterm_xy $iterm] 1}]] / double([llength $registers]))}]
    for {set index 0} {$index < $count} {incr index} {
      set name clock_leaf_delay_[regsub -all {[^A-Za-z0-9_]} $leaf _]_$index
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      [$delay findITerm A] connect [[lindex $registers 0] getNet]
      [$delay findITerm Y] connect $delayed
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $delayed
      }
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
    }
    utl::info FLW 119 "$leaf: $count delay buffers ahead of its [llength $registers] registers"
  }

  dict for {leaf master} $skew_leaf_masters {
    set inst [find_leaf $leaf]
    utl::info FLW 115 "$leaf: [[$inst getMaster] getName] to $master"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }

  # A lifted leaf takes its clock from the net ahead of the buffer that fed it
  foreach leaf $skew_leaf_lifts {
    set inst [find_leaf $leaf]
    set feed [driver_of [[$inst findITerm A] getNet]]
    if {$feed eq "NULL" || ![is_clock_buffer $feed]} {
      utl::error FLW 120 "$leaf is not fed by a clock buffer"
    }
    set net [[$feed findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    utl::info FLW 121 "$leaf: fed from [$net getName] ahead of [$feed getName]"
  }

  # ----------------------------------------------------------------------------
  # Route of the changes
  # ----------------------------------------------------------------------------
  set freed_pins {}
  legalize_changes
  take_up_changed_nets
  global_route -end_incremental
}
set violations [route_changes]
if {$violations eq "resume"} {
  save_design 5_4_skew_access
  set handle [open $resume_file w]
  puts $handle [dict create freed_pins $freed_pins]
  close $handle
  utl::warn FLW 128 "route stopped on pins without access: design written as 5_4_skew_access, to be routed in a new session"
  exit
}
utl::info FLW 116 "route of the changes: $violations violations"
if {$violations > 0} {
  utl::error FLW 117 "the route of the changes left $violations violations, see ${eco_report_prefix}_drc.rpt"
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  utl::error FLW 118 "[llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}

# ----------------------------------------------------------------------------
# Database, netlist and extracted timing
# ----------------------------------------------------------------------------
save_design 5_4_skew
write_verilog $build_dir/5_4_skew.v
extract_corners 5_4_skew
report_design 5_4_skew
report_clock_tree 5_4_skew
report_routing 5_4_skew $violations -
report_elapsed 5_4_skew
