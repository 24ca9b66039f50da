# ============================================================================
# check_flat_timing.tcl  Verdict on the flat array timing sessions
# ============================================================================

source scripts/verdict.tcl

lassign $argv report_dir modes corners
set tile_count 8

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
# Every line of a session report must match one of these forms. The first
# field of each names its kind, the next two the mode and corner. Skew
# lines name a scope and the corner, or the pins left out of the skew, and
# are judged by check_skew.tcl.
set number {-?[0-9]+(?:\.[0-9]+)?}
set forms [dict create \
  parasitics {^parasitics (\S+) (\S+) top (read|omitted)$} \
  design     {^design (\S+) (\S+) tiles ([0-9]+) cells ([0-9]+) left_out ([0-9]+)$} \
  annotation {^annotation (\S+) (\S+) unannotated ([0-9]+) partial ([0-9]+)$} \
  case       {^case (\S+) (\S+) (\S+)$} \
  loaded     {^loaded (\S+) (\S+) ([0-9]+) s$} \
  registers  {^registers (\S+) (\S+) clock_pins ([0-9]+) no_rising_edge ([0-9]+) enables_freed ([0-9]+)$} \
  slack      "^slack (\\S+) (\\S+) (setup|hold) wns ($number|none) tns ($number|none)\$" \
  crossing   "^crossing (\\S+) (\\S+) (setup|hold) ($number) (\\S+) (\\S+)\$" \
  timed      {^timed (\S+) (\S+) ([0-9]+) s$} \
  done       {^done (\S+) (\S+) ([0-9]+) s$}]

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
foreach mode $modes {
  foreach corner $corners {
    set name "$mode $corner"
    set file $report_dir/flat_${mode}_$corner.rpt
    if {![file exists $file]} {
      verdict 0 "$name: no report, the session did not run"
      continue
    }

    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set found {}
    set unparsed {}
    set crossings {}
    foreach line $lines {
      set kind [lindex [split $line] 0]
      if {[regexp "^skew(_ends|_clock|_analysis)? \\S+ $corner " $line]} {
        continue
      }
      if {![dict exists $forms $kind]
          || ![regexp [dict get $forms $kind] $line -> line_mode line_corner]
          || $line_mode ne $mode || $line_corner ne $corner} {
        lappend unparsed $line
        continue
      }
      switch $kind {
        slack {
          regexp [dict get $forms slack] $line -> - - check worst total
          dict set found $check [list $worst $total]
        }
        crossing {
          regexp [dict get $forms crossing] $line -> - - check slack start end
          lappend crossings [list $check $slack $start $end]
        }
        default {
          regexp [dict get $forms $kind] $line -> - - first second third
          dict set found $kind [list $first $second $third]
        }
      }
    }

    if {[llength $unparsed] > 0} {
      verdict 0 "$name report: [llength $unparsed] lines not understood, first: [lindex $unparsed 0]"
    }
    if {![dict exists $found done]} {
      verdict 0 "$name: the session ended early, see [file rootname $file].log"
      continue
    }
    set missing {}
    foreach kind {parasitics annotation design registers} {
      if {![dict exists $found $kind]} {
        lappend missing $kind
      }
    }
    if {[llength $missing] > 0} {
      verdict 0 "$name report: no line of [join $missing {, }]"
      continue
    }
    lassign [dict get $found done] seconds
    lassign [dict get $found parasitics] top_spef
    lassign [dict get $found design] tiles cells
    lassign [dict get $found registers] clock_pins unclocked
    lassign [dict get $found annotation] unannotated partial
    if {$top_spef ne "read"} {
      verdict 0 "$name parasitics: top SPEF $top_spef"
    }
    if {$unannotated + $partial > 0} {
      verdict 0 "$name parasitics: $unannotated loaded nets without parasitics, $partial without some loads"
    }
    if {$tiles != $tile_count} {
      verdict 0 "$name design: $tiles tiles, $tile_count expected"
    }
    if {$unclocked > 0} {
      verdict 0 "$name clocks: $unclocked of $clock_pins register and SRAM clock pins without a rising edge"
    }

    foreach check {setup hold} {
      if {![dict exists $found $check]} {
        verdict 0 "$name $check: no slack reported"
        continue
      }
      lassign [dict get $found $check] worst total
      verdict [expr {$worst ne "none" && $worst >= 0}] \
        [format "%-12s %-5s WNS %9s ps  TNS %11s ps" $name $check $worst $total]
    }

    puts [format "     %-12s %d tiles, %d cells, top SPEF %s, %d clock pins, session %d s" \
      $name $tiles $cells $top_spef $clock_pins $seconds]

    # Worst paths across a tile boundary, for the record. None at all
    # means that the boundary was not found.
    if {[llength $crossings] == 0} {
      verdict 0 "$name crossings: no path across a tile boundary found"
    }
    foreach check {setup hold} {
      set shown 0
      foreach entry [lsort -real -index 1 $crossings] {
        lassign $entry path_check slack start end
        if {$path_check eq $check && $shown < 2} {
          puts [format "     %-5s %9s ps  %s -> %s" $check $slack $start $end]
          incr shown
        }
      }
    }
  }
}

puts "check_flat_timing: $failures failures"
exit [expr {$failures > 0}]
