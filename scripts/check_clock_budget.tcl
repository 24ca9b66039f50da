# ============================================================================
# check_clock_budget.tcl  Placed array clock against its latency budget
# ============================================================================

source scripts/verdict.tcl

# Budget of the specification's clocking section, in ps at SS: every sink
# group's mean within half a delay buffer of the target, and every top
# register within half_window of it, so that with the tile's own registers
# within 40 ps of their mean no two registers are more than 100 ps apart.
set half_window 50.0

lassign $argv budget_file
if {![file exists $budget_file]} {
  puts "FAIL clock_budget: no budget $budget_file, the tree stage did not write it"
  exit 1
}
set handle [open $budget_file]
set lines [split [string trim [read $handle]] \n]
close $handle

set number {-?[0-9]+\.[0-9]+}
set target {}
set groups {}
set extra_groups 0
set all_low {}
foreach line $lines {
  if {[regexp "^target ($number) step ($number)\$" $line -> target step]} {
    continue
  } elseif {[regexp "^root ($number)\$" $line]} {
    continue
  } elseif {[regexp "^pair (\[0-9\]+) tap ($number) tile_pin ($number) tile_insertion ($number) top_min ($number) top_mean ($number) top_max ($number)\$" \
               $line -> pair tap tile_pin insertion top_min top_mean top_max]} {
    set tile_mean [expr {$tile_pin + $insertion}]
    dict set groups tiles_$pair [list $tile_mean {} {}]
    dict set groups top_$pair [list $top_mean $top_min $top_max]
  } elseif {[regexp "^register min ($number) mean ($number) max ($number)\$" $line -> low mean high]} {
    dict set groups register [list $mean $low $high]
  } elseif {[regexp "^ports mean ($number)\$" $line -> mean]} {
    dict set groups ports [list $mean {} {}]
  } elseif {[regexp "^group (\\S+) min ($number) mean ($number) max ($number)\$" $line -> name low mean high]} {
    dict set groups $name [list $mean $low $high]
    incr extra_groups
  } elseif {[regexp "^all count (\[0-9\]+) min ($number) max ($number)\$" $line -> count all_low all_high]} {
    continue
  } else {
    verdict 0 "clock_budget: line not understood: $line"
  }
}
if {$target eq {} || [dict size $groups] != 10 + $extra_groups || $all_low eq {}} {
  verdict 0 "clock_budget: target, groups or the line of all registers missing, [dict size $groups] groups read"
} else {
  set mean_limit [expr {$step / 2.0}]
  dict for {name group} $groups {
    lassign $group mean low high
    set text [format "clock_budget %-9s mean %6.1f ps, target %6.1f ps, within %.1f ps" \
      $name $mean $target $mean_limit]
    set ok [expr {abs($mean - $target) <= $mean_limit}]
    if {$low ne {}} {
      append text [format ", registers %6.1f to %6.1f ps, within %.0f ps" $low $high $half_window]
      set ok [expr {$ok && $low >= $target - $half_window && $high <= $target + $half_window}]
    }
    verdict $ok $text
  }
  verdict [expr {$all_low >= $target - $half_window && $all_high <= $target + $half_window}] \
    [format "clock_budget all       %d registers %6.1f to %6.1f ps, target %6.1f ps, within %.0f ps" \
      $count $all_low $all_high $target $half_window]
}
if {$failures > 0} {
  puts "check_clock_budget: $failures failures"
  exit 1
}
