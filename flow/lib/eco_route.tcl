# ============================================================================
# eco_route.tcl  Legalization and route of an ECO's changes
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------
# Every cell's master, place and status, and every net's pin count, are
# noted, so that only new and changed cells move and only the nets whose
# pins changed are routed again.
# A cell's pins are noted with their nets as well, since the repair can
# swap the nets on a gate's inputs and leave its master and place as they
# were: A15's rounds swapped pins on 3 to 6 cells each, whose old wires
# would still have reached the old pins.
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

proc note_design {} {
  global block cells_before nets_before
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus] [pin_nets $inst]]
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
  }
}

# ----------------------------------------------------------------------------
# Legalization of the changes
# ----------------------------------------------------------------------------
# Only new, moved and resized cells are legalized. The others are locked around
# the legalization and take their status back after it.
# Where a level's ECO settings ask for it, each new or changed cell keeps
# eco_pad_sites free sites on either side while it is legalized. A15's
# first round legalized 438 new cells into the gaps of a spine at 81%
# utilization, and 89 violations beside them (shorts on M2 into the new
# nets, signals shorted to the rails on M3 and M4) stayed through an
# incremental route and a whole route again from the global routes.
proc legalize_changes {} {
  global block cells_before eco_pad_sites
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![dict exists $cells_before $name]
        || [lrange [dict get $cells_before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moving $name
    }
  }
  if {$eco_pad_sites > 0 && [llength $moving] > 0} {
    set_placement_padding -instances [get_cells $moving] -left $eco_pad_sites -right $eco_pad_sites
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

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

proc take_up_changed_nets {} {
  global block cells_before nets_before touched new_cells changed_cells rewired_cells
  set touched {}
  set new_cells 0
  set changed_cells 0
  set rewired_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master location - pins
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        if {$pins eq [pin_nets $inst]} {
          continue
        }
        incr rewired_cells
      } else {
        incr changed_cells
      }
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
  utl::info FLW 90 "ECO: $new_cells new cells, $changed_cells changed, $rewired_cells with pins swapped, [dict size $touched] nets to route again"
}

# The router can stop on a pin left without an access point (DRT-1231) on
# a net that the repair did not touch, where the new cells' wires leave it
# no approach. The error that it returns names only the message, so the
# pins are read from this stage's log, their nets' wires are taken up too,
# and the route runs again. Should that not settle it in six rounds, every
# signal wire is taken up and the design is routed again from the global
# routes, which stay.
# Where a stage asks for it (eco_access_new_session), the route runs again
# in a new session instead: route_changes then returns "resume" once the
# named pins' nets are taken up, and the stage writes the design and ends.
# On A23's first ECO round the router stopped on an untouched scan enable
# pin; in the same session it then held 1,059 violations through 24 passes,
# with that pin's net taken up and with every wire taken up, while a new
# session that read the written design routed it with no violation.
if {![info exists eco_access_new_session]} {
  set eco_access_new_session 0
}
proc access_pins {} {
  global eco_log
  set log $eco_log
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

# An incremental route can also end with violations between a net that it
# routed again and one that it held: A12's ECO left 107 end-of-line
# keep-outs, shorts and spacing errors on M2 to M5 after 1,017 nets were
# routed again, the same count through its last 30 passes, and again after
# the nets in violation were taken up and after every signal wire was routed
# again from the global routes. The nets that the router names in its
# violations, on both sides, are taken up and routed again while that
# lowers the count. An ECO whose route still leaves violations is not kept.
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

# Routes the nets taken up and returns the router's violation count
proc eco_detailed_route {} {
  global eco_report_prefix eco_route_end_iter
  set flags {}
  if {$eco_route_end_iter ne {}} {
    set flags [list -droute_end_iter $eco_route_end_iter]
  }
  detailed_route -output_drc ${eco_report_prefix}_drc.rpt -verbose 1 {*}$flags
}

proc take_up_every_wire {} {
  global block
  set taken 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return $taken
}

# The whole design routed again: every signal wire taken up, a global
# route planned afresh over the changed placement, with the route stage's
# quarter of each layer's tracks kept back (flow/lib/global_route.tcl), and
# a detailed route without the ECO's pass limit. Routing again from the
# incremental global routes kept the guides that the untouched nets had
# before the new cells came: on A16's first round, 525 new cells (489 of
# them hold delay cells in the spine), 5,362 violations stayed from the 5th
# pass to the 24th, 3,357 of them within 3 um of a new cell (shorts and
# end-of-line keep-outs on M2 and M3), while a fresh global route of the
# same placement routed clean.
proc route_whole_design {} {
  global eco_report_prefix min_routing_layer max_routing_layer
  set taken [take_up_every_wire]
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  pin_access
  global_route -congestion_iterations 100 \
    -congestion_report_file ${eco_report_prefix}_congestion.rpt
  detailed_route -output_drc ${eco_report_prefix}_drc.rpt -verbose 1
  return $taken
}

proc route_changes {} {
  global block eco_report_prefix freed_pins eco_full_reroute eco_access_new_session
  set routed 0
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    if {![catch {eco_detailed_route} message]} {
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
    if {$eco_access_new_session} {
      return resume
    }
  }
  if {!$routed} {
    utl::warn FLW 95 "routing the whole design again from a fresh global route"
    route_whole_design
  }
  set violations [drt::detailed_route_num_drvs]
  for {set round 0} {$violations > 0 && $round < 3} {incr round} {
    set taken 0
    set missing 0
    foreach name [violation_nets ${eco_report_prefix}_drc.rpt] {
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
    if {$taken == 0 || [catch {eco_detailed_route}]} {
      break
    }
    set previous $violations
    set violations [drt::detailed_route_num_drvs]
    if {$violations >= $previous} {
      break
    }
  }
  # Where a level's ECO settings ask for it, violations that the changed
  # nets leave are routed out by routing the whole design again from a fresh
  # global route, as the routing stages do. On A15 the first round's 912
  # changed nets left 89 violations (shorts and end-of-line keep-outs on M2
  # beside the new cells) through 64 passes and three rounds on the nets in
  # them.
  if {$violations > 0 && $eco_full_reroute} {
    utl::warn FLW 109 "route left $violations violations: the whole design routed again from a fresh global route"
    route_whole_design
    set violations [drt::detailed_route_num_drvs]
  }
  return $violations
}
