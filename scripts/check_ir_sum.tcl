# ============================================================================
# check_ir_sum.tcl  Tile and array static drop added per rail
# ============================================================================

source scripts/verdict.tcl

package require json

# The specification's limit at 1.25 times virus power, in percent
set power_scale 1.25
set rail_limit  3.0
set rails       {VDD VSS}

# Drop of each rail from one level's sign-off report, or the reason why
# there is none
proc level_drops {report} {
  global rails
  if {![file exists $report]} {
    return [list {} "no report $report"]
  }
  set handle [open $report]
  set data [json::json2dict [read $handle]]
  close $handle
  set checks [dict get $data checks]
  if {![dict exists $checks ir items]} {
    return [list {} "no ir check in $report"]
  }
  set drops {}
  foreach item [dict get $checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> rail]} {
      continue
    }
    if {![regexp {^([0-9.]+) %} [dict get $item text] -> percent]} {
      return [list {} "line not understood in $report: [dict get $item text]"]
    }
    dict set drops $rail $percent
  }
  foreach rail $rails {
    if {![dict exists $drops $rail]} {
      return [list {} "no $rail drop in $report"]
    }
  }
  return [list $drops {}]
}

lassign $argv tile_report array_report
lassign [level_drops $tile_report] tile_drops tile_error
lassign [level_drops $array_report] array_drops array_error
foreach error [list $tile_error $array_error] {
  if {$error ne {}} {
    verdict 0 "ir_sum: $error"
  }
}
if {$tile_error eq {} && $array_error eq {}} {
  foreach rail $rails {
    set tile [dict get $tile_drops $rail]
    set array [dict get $array_drops $rail]
    set scaled [expr {$power_scale * ($tile + $array)}]
    verdict [expr {$scaled <= $rail_limit}] [format \
      "ir_sum %-3s tile %.3f%% + array %.3f%% = %.3f%%, x %.2f = %.3f%%  limit %.1f%%" \
      $rail $tile $array [expr {$tile + $array}] $power_scale $scaled $rail_limit]
  }
}
if {$failures > 0} {
  puts "check_ir_sum: $failures failures"
  exit 1
}
