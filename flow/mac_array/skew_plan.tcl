# ============================================================================
# skew_plan.tcl  Group delays for the array's routed clock skew
# ============================================================================

# Arguments: the folder of the arrival listings (scripts/clock_arrivals.tcl),
# the plan to write, the leaf changes decided by hand, and the routed
# database that the sessions read, whose checksum the plan keeps.
lassign $argv arrival_dir plan_file leaf_file source_db
if {$source_db eq {} || ![file exists $source_db]} {
  puts stderr "skew_plan: no routed database '$source_db'"
  exit 1
}
set source_sha256 [lindex [exec sha256sum $source_db] 0]
set corners {ss tt ff}
set analyses {late early}
set slack_corners {ss ff}
set setup_margin_ps 5.0
set hold_margin_ps  3.0
set most_added 3

# Leaf changes are decided by hand from the leaves listed below, and the
# search sets the group delays around them. A leaf delay moves the leaf's
# own register pins by delay buffers as a group's does. A new master or a
# lift, which feeds a leaf from the net ahead of its driver, moves them by
# the estimate given with it at each corner, later or earlier.
set skew_leaf_delays {}
set skew_leaf_masters {}
set skew_leaf_lifts {}
if {$leaf_file ne {}} {
  source $leaf_file
}
set leaf_groups {}
dict for {leaf count} $skew_leaf_delays {
  dict set leaf_groups $leaf [list delay $count]
}
dict for {leaf change} $skew_leaf_masters {
  dict set leaf_groups $leaf [list move [lindex $change 1]]
}
dict for {leaf gains} $skew_leaf_lifts {
  dict set leaf_groups $leaf [list move [dict map {corner gain} $gains {expr {-$gain}}]]
}

proc read_listing {file} {
  if {![file exists $file]} {
    puts stderr "skew_plan: no listing $file"
    exit 1
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Arrivals of the functional sessions
# ----------------------------------------------------------------------------
# Each group's window is its earliest and latest pin, tile pins included,
# in each analysis apart, as the skew check reads them.
set groups {}
foreach corner $corners {
  foreach line [read_listing $arrival_dir/flat_func_$corner.arrivals] {
    switch [lindex $line 0] {
      pin {
        lassign $line - name late early group leaf
        if {[dict exists $leaf_groups $leaf]} {
          set group $group/$leaf
        }
        dict set groups $group 1
        foreach analysis $analyses time [list $late $early] {
          lappend times($group,$corner,$analysis) $time
          if {![info exists lo($group,$corner,$analysis)] || $time < $lo($group,$corner,$analysis)} {
            set lo($group,$corner,$analysis) $time
            set lo_pin($group,$corner,$analysis) [list $name $leaf]
          }
          if {![info exists hi($group,$corner,$analysis)] || $time > $hi($group,$corner,$analysis)} {
            set hi($group,$corner,$analysis) $time
            set hi_pin($group,$corner,$analysis) [list $name $leaf]
          }
          if {$corner eq "ss" && $analysis eq "late"} {
            lappend leaf_times($group,$leaf) $time
          }
        }
      }
      delay {
        lassign $line - name master in_late out_late in_early out_early
        if {$master eq "BUFx4_ASAP7_75t_L"} {
          lappend steps($corner,late) [expr {$out_late - $in_late}]
          lappend steps($corner,early) [expr {$out_early - $in_early}]
        }
      }
      chain {
        lassign $line - buffer - chain
        set chains($buffer) $chain
      }
    }
  }
}
set groups [lsort -dictionary [dict keys $groups]]

# A BUFx4 ahead of a group buffer moves its group by the mean delay of the
# tree stage's own delay buffers.
foreach corner $corners {
  foreach analysis $analyses {
    set step($corner,$analysis) [mean $steps($corner,$analysis)]
  }
}

proc buffer_of {group} {
  regexp {^[^./]+} $group buffer
  return $buffer
}

# Fixed move of a changed leaf's pins, in ps
set apply_leaves 1
proc leaf_offset {group key} {
  global leaf_groups step apply_leaves
  if {!$apply_leaves || ![regexp {/(.+)$} $group -> leaf]} {
    return 0.0
  }
  lassign [dict get $leaf_groups $leaf] kind value
  if {$kind eq "delay"} {
    return [expr {$value * $step($key)}]
  }
  return [dict get $value [lindex [split $key ,] 0]]
}

# ----------------------------------------------------------------------------
# Baseline
# ----------------------------------------------------------------------------
puts "Delay buffer step (BUFx4, mean of [llength $steps(ss,late)] tree-stage delay buffers):"
foreach corner $corners {
  puts [format "  %-2s late %5.1f ps  early %5.1f ps" $corner $step($corner,late) $step($corner,early)]
}

puts "\nGroup windows, late analysis (ps, no derates):"
puts [format "  %-26s %6s  %-23s %-23s %-23s %s" group pins ss tt ff "delays ahead"]
foreach group $groups {
  set line [format "  %-26s %6d " $group [llength $times($group,ss,late)]]
  foreach corner $corners {
    append line [format " %6.1f %6.1f %6.1f  " $lo($group,$corner,late) \
      [mean $times($group,$corner,late)] $hi($group,$corner,late)]
  }
  set buffer [buffer_of $group]
  append line [expr {[info exists chains($buffer)] ? [llength $chains($buffer)] : "-"}]
  puts $line
}

proc array_ends {corner analysis} {
  global groups lo hi lo_pin hi_pin
  set first {}
  set last {}
  foreach group $groups {
    if {$first eq {} || $lo($group,$corner,$analysis) < [lindex $first 0]} {
      set first [list $lo($group,$corner,$analysis) $group {*}$lo_pin($group,$corner,$analysis)]
    }
    if {$last eq {} || $hi($group,$corner,$analysis) > [lindex $last 0]} {
      set last [list $hi($group,$corner,$analysis) $group {*}$hi_pin($group,$corner,$analysis)]
    }
  }
  return [list $first $last]
}

puts "\nArray ends:"
foreach corner $corners {
  foreach analysis $analyses {
    lassign [array_ends $corner $analysis] first last
    puts [format "  %-2s %-5s spread %6.1f ps" $corner $analysis [expr {[lindex $last 0] - [lindex $first 0]}]]
    puts [format "      earliest %7.1f  %-26s %s (leaf %s)" {*}$first]
    puts [format "      latest   %7.1f  %-26s %s (leaf %s)" {*}$last]
  }
}

# Leaves at either end of each group at SS, with the gap to the next leaf
puts "\nLeaves at the ends of each group, SS late (ps):"
foreach group $groups {
  set leaves {}
  foreach key [array names leaf_times $group,*] {
    set times_of_leaf $leaf_times($key)
    lappend leaves [list [string range $key [string length $group,] end] \
      [tcl::mathfunc::min {*}$times_of_leaf] [tcl::mathfunc::max {*}$times_of_leaf] [llength $times_of_leaf]]
  }
  if {[llength $leaves] < 2} {
    continue
  }
  set by_first [lsort -real -index 1 $leaves]
  set by_last [lsort -real -decreasing -index 2 $leaves]
  lassign [lindex $by_first 0] leaf first - count
  puts [format "  %-26s earliest leaf %-34s %3d pins from %6.1f, next leaf from %6.1f" \
    $group $leaf $count $first [lindex $by_first 1 1]]
  lassign [lindex $by_last 0] leaf - last count
  puts [format "  %-26s latest leaf   %-34s %3d pins to   %6.1f, next leaf to   %6.1f" \
    $group $leaf $count $last [lindex $by_last 1 2]]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Worst slack each way between two groups, in the functional and the shift
# sessions at SS and FF. A port or the root does not move. In shift the
# register domain takes the core clock from the root, so it does not move
# with the divider's buffer there.
set crossings {}
foreach mode {func shift} {
  foreach corner $slack_corners {
    foreach line [read_listing $arrival_dir/flat_${mode}_$corner.arrivals] {
      if {[lindex $line 0] eq "crossing"} {
        lassign $line - check from to slack start end
        lappend crossings [list $mode $corner $check $from $to $slack $start $end]
      } elseif {[lindex $line 0] eq "worst"} {
        lassign $line - check slack
        set worst($mode,$corner,$check) $slack
      }
    }
  }
}

proc moves {mode group} {
  expr {$group ni {port root} && !($mode eq "shift" && [string match *.domain $group])}
}

# Setup gains what the capture clock moves, less the launch clock, and hold
# the other way; the launch clock carries the late derate and the capture
# clock the early one in setup, and the other way in hold.
proc crossing_slack {crossing delays} {
  global step
  lassign $crossing mode corner check from to slack
  set launch 0.0
  set capture 0.0
  if {[moves $mode $from]} {
    set launch [expr {[dict get $delays [buffer_of $from]] * $step($corner,late)}]
  }
  if {[moves $mode $to]} {
    set capture [expr {[dict get $delays [buffer_of $to]] * $step($corner,late)}]
  }
  if {$check eq "setup"} {
    return [expr {$slack + 0.95 * $capture - 1.05 * $launch}]
  }
  return [expr {$slack - 1.05 * $capture + 0.95 * $launch}]
}

puts "\nWorst slack of each session (ps):"
foreach key [lsort [array names worst]] {
  puts [format "  %-18s %7.1f" [string map {, " "} $key] $worst($key)]
}
puts "\nTightest crossings between groups (ps):"
foreach check {setup hold} {
  set shown 0
  foreach crossing [lsort -real -index 5 $crossings] {
    if {[lindex $crossing 2] eq $check && $shown < 12} {
      puts [format "  %-5s %-2s %-5s %7.1f  %-26s -> %-26s %s -> %s" [lindex $crossing 0] \
        [lindex $crossing 1] $check [lindex $crossing 5] [lindex $crossing 3] [lindex $crossing 4] \
        [lindex $crossing 6] [lindex $crossing 7]]
      incr shown
    }
  }
}

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------
# Each group buffer takes between all the delay buffers ahead of it removed
# and most_added more. The spread counted is the worst of every corner and
# analysis, and of two plans with the same spread the one with fewer
# changed buffers wins. A plan must keep every crossing within its margin.
set buffers [lsort -unique [lmap group $groups {buffer_of $group}]]
foreach buffer $buffers {
  set width($buffer) 0.0
  foreach group $groups {
    if {[buffer_of $group] eq $buffer} {
      set width($buffer) [expr {max($width($buffer), $hi($group,ss,late) - $lo($group,ss,late))}]
    }
  }
}
set order [lmap entry [lsort -real -decreasing -index 1 \
  [lmap buffer $buffers {list $buffer $width($buffer)}]] {lindex $entry 0}]

set keys {}
foreach corner $corners {
  foreach analysis $analyses {
    lappend keys $corner,$analysis
  }
}

proc spread_of {delays} {
  global groups keys lo hi step
  set worst 0.0
  foreach key $keys {
    set first {}
    set last {}
    foreach group $groups {
      set buffer [buffer_of $group]
      if {![dict exists $delays $buffer]} {
        continue
      }
      set shift [expr {[dict get $delays $buffer] * $step($key) + [leaf_offset $group $key]}]
      set early [expr {$lo($group,$key) + $shift}]
      set late [expr {$hi($group,$key) + $shift}]
      if {$first eq {} || $early < $first} {
        set first $early
      }
      if {$last eq {} || $late > $last} {
        set last $late
      }
    }
    if {$first ne {}} {
      set worst [expr {max($worst, $last - $first)}]
    }
  }
  return $worst
}

# Crossings are judged once both their groups have a delay
proc crossings_kept {delays} {
  global crossings setup_margin_ps hold_margin_ps
  foreach crossing $crossings {
    lassign $crossing mode corner check from to slack
    set known 1
    foreach group [list $from $to] {
      if {[moves $mode $group] && ![dict exists $delays [buffer_of $group]]} {
        set known 0
      }
    }
    if {!$known} {
      continue
    }
    set margin [expr {$check eq "setup" ? $setup_margin_ps : $hold_margin_ps}]
    # A crossing that misses already may not get worse
    set floor [expr {min($margin, $slack)}]
    if {[crossing_slack $crossing $delays] < $floor - 0.05} {
      return 0
    }
  }
  return 1
}

proc changed {delays} {
  set count 0
  dict for {buffer delay} $delays {
    incr count [expr {abs($delay)}]
  }
  return $count
}

proc search {index delays} {
  global order best best_spread best_changed chains most_added visited cap
  incr visited
  set spread [spread_of $delays]
  set count [changed $delays]
  if {$count > $cap || $spread > $best_spread + 0.05
      || (abs($spread - $best_spread) <= 0.05 && $count >= $best_changed)} {
    return
  }
  if {![crossings_kept $delays]} {
    return
  }
  if {$index == [llength $order]} {
    set best $delays
    set best_spread $spread
    set best_changed $count
    return
  }
  set buffer [lindex $order $index]
  set removable [expr {[info exists chains($buffer)] ? [llength $chains($buffer)] : 0}]
  set choices [list 0]
  for {set delay 1} {$delay <= max($most_added, $removable)} {incr delay} {
    if {$delay <= $most_added} {
      lappend choices $delay
    }
    if {$delay <= $removable} {
      lappend choices -$delay
    }
  }
  foreach delay $choices {
    search [expr {$index + 1}] [dict merge $delays [dict create $buffer $delay]]
  }
}

set none {}
foreach buffer $buffers {
  dict set none $buffer 0
}
# The fewest changed group buffers that bring the worst spread to
# target_ps win, which keeps 10 ps of the limit for the drift that the
# route of the changed nets brings; failing that, the smallest spread.
set target_ps 90.0
set apply_leaves 0
set baseline_spread [spread_of $none]
set apply_leaves 1
set visited 0
set chosen {}
puts "\nBest plan by number of changed group delay buffers:"
for {set cap 0} {$cap <= 6} {incr cap} {
  set best $none
  set best_spread [expr {[crossings_kept $none] ? [spread_of $none] : 1e9}]
  set best_changed 0
  search 0 {}
  puts [format "  %d: %6.1f ps  %s" $cap $best_spread [dict filter $best value {[1-9-]*}]]
  if {$chosen eq {} || $best_spread < [lindex $chosen 1] - 0.05} {
    if {$chosen eq {} || [lindex $chosen 1] > $target_ps} {
      set chosen [list $best $best_spread $best_changed]
    }
  }
}
lassign $chosen best best_spread best_changed

puts [format "\nSearch: %d partial plans, worst spread %.1f ps now, %.1f ps with the plan (%d group delay buffers changed)" \
  $visited $baseline_spread $best_spread $best_changed]
foreach key $keys {
  set saved_keys $keys
  set keys [list $key]
  set apply_leaves 0
  set now [spread_of $none]
  set apply_leaves 1
  puts [format "  %-8s %6.1f ps now, %6.1f ps planned" [string map {, " "} $key] $now [spread_of $best]]
  set keys $saved_keys
}
puts "Tightest crossings with the plan (ps):"
set planned {}
foreach crossing $crossings {
  lappend planned [list {*}[lrange $crossing 0 4] [lindex $crossing 5] [crossing_slack $crossing $best]]
}
foreach check {setup hold} {
  set shown 0
  foreach entry [lsort -real -index 6 $planned] {
    if {[lindex $entry 2] eq $check && $shown < 6} {
      puts [format "  %-5s %-2s %-5s %7.1f -> %7.1f  %s -> %s" {*}[lrange $entry 0 2] \
        [lindex $entry 5] [lindex $entry 6] [lindex $entry 3] [lindex $entry 4]]
      incr shown
    }
  }
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set handle [open $plan_file w]
puts $handle "# Generated by flow/mac_array/skew_plan.tcl ('make skew-plan') from the"
puts $handle "# flat sessions' clock arrivals in [file tail $arrival_dir]/ and the leaf changes of"
puts $handle "# $leaf_file. Do not edit: generate it again."
puts $handle [format "# worst spread %.1f ps now, %.1f ps planned (estimate)" $baseline_spread $best_spread]
puts $handle [list set skew_source [file tail $source_db]]
puts $handle [list set skew_source_sha256 $source_sha256]
set added {}
set removed {}
dict for {buffer delay} $best {
  if {$delay > 0} {
    dict set added $buffer $delay
  } elseif {$delay < 0} {
    dict set removed $buffer [lrange $chains($buffer) 0 [expr {-$delay - 1}]]
  }
}
puts $handle [list set skew_added $added]
puts $handle [list set skew_removed $removed]
puts $handle [list set skew_leaf_delays $skew_leaf_delays]
puts $handle [list set skew_leaf_masters [dict map {leaf change} $skew_leaf_masters {lindex $change 0}]]
puts $handle [list set skew_leaf_lifts [dict keys $skew_leaf_lifts]]
close $handle
puts "\nPlan: added $added; removed $removed; leaf delays $skew_leaf_delays;\
  leaf masters [dict map {leaf change} $skew_leaf_masters {lindex $change 0}]; leaves lifted [dict keys $skew_leaf_lifts]"
