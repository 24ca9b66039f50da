# ============================================================================
# check_skew.tcl  Clock skew verdict within tiles and across the array
# ============================================================================

source scripts/verdict.tcl

lassign $argv report_dir corners
set tile_count 8

# Limits of the specification, in ps
set tile_limit  80
set array_limit 100

# Skew lines of one session report, or the reason why there are none
proc read_skew {file corner} {
  if {![file exists $file]} {
    return [list {} "no report, the session did not run"]
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^done func $corner \[0-9\]+ s\$" $text]} {
    return [list {} "the session ended early, see [file rootname $file].log"]
  }
  if {[regexp -line {^parasitics \S+ \S+ top omitted$} $text]} {
    return [list {} "top SPEF left out"]
  }
  set number {[0-9]+\.[0-9]}
  set scopes {}
  foreach line [split $text \n] {
    if {![string match "skew *" $line]} {
      continue
    }
    if {[regexp "^skew (\\S+) $corner ($number) pins (\[0-9\]+) unclocked (\[0-9\]+) analysis (late|early) earliest (-?$number) latest (-?$number)\$" \
           $line -> scope figure pins unclocked analysis]} {
      dict set scopes $scope [list $figure $pins $unclocked $analysis]
    } elseif {[regexp "^skew (\\S+) $corner none pins (\[0-9\]+) unclocked (\[0-9\]+)\$" $line -> scope pins unclocked]} {
      dict set scopes $scope [list none $pins $unclocked {}]
    } else {
      return [list {} "line not understood: $line"]
    }
  }
  return [list $scopes {}]
}

proc judge {label corner entry limit} {
  lassign $entry figure pins unclocked analysis
  set ok [expr {$figure ne "none" && $figure <= $limit && $unclocked == 0 && $pins > 0}]
  set text [format "skew %-20s %-2s %7s ps  limit %3d ps  %6d clock pins" $label $corner $figure $limit $pins]
  if {$analysis ne {}} {
    append text ", $analysis analysis"
  }
  if {$unclocked > 0} {
    append text ", $unclocked without a rising edge"
  }
  verdict $ok $text
}

# ----------------------------------------------------------------------------
# Tile alone, then each tile and the whole array read flat
# ----------------------------------------------------------------------------
foreach corner $corners {
  lassign [read_skew $report_dir/tile_func_$corner.rpt $corner] scopes problem
  if {$problem ne {}} {
    verdict 0 "skew mac_tile alone $corner: $problem"
  } elseif {![dict exists $scopes tile]} {
    verdict 0 "skew mac_tile alone $corner: no figure"
  } else {
    judge "mac_tile alone" $corner [dict get $scopes tile] $tile_limit
  }

  lassign [read_skew $report_dir/flat_func_$corner.rpt $corner] scopes problem
  if {$problem ne {}} {
    verdict 0 "skew mac_array flat $corner: $problem"
    continue
  }
  set tiles [lsearch -all -inline -not -exact [dict keys $scopes] array]
  if {[llength $tiles] != $tile_count || ![dict exists $scopes array]} {
    verdict 0 "skew mac_array flat $corner: [llength $tiles] tile figures, $tile_count expected, and the array's"
    continue
  }
  foreach tile [lsort -dictionary $tiles] {
    judge $tile $corner [dict get $scopes $tile] $tile_limit
  }
  judge "mac_array" $corner [dict get $scopes array] $array_limit
}

puts "check_skew: $failures failures"
exit [expr {$failures > 0}]
