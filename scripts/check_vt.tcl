# ============================================================================
# check_vt.tcl  Threshold flavour mix of each level's final netlist
# ============================================================================

source scripts/verdict.tcl

source flow/lib/kit.tcl

# Share of the specification, in percent
set slvt_limit 25.0

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# The flow reads only the L and SL libraries. The R one is read here as
# well, so that a cell of that flavour is counted and not taken for a macro.
set flavours {R L SL}
foreach flavour $flavours {
  set handle [open $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  set macro {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne {} && [regexp {^\s+CLASS\s+([^;]+?)\s*;} $line -> class]} {
      set cell_class($macro) $class
      set macro {}
    }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fillers, decaps (both CORE SPACER) and taps have no function and are left
# out. Tie cells drive constants and are counted.
puts [format "%-10s %8s %8s %8s %8s %7s  %s" level R L SL cells SLVT "left out, macros"]
foreach argument $argv {
  lassign [split $argument =] level netlist
  if {![file exists $netlist]} {
    verdict 0 "vt $level: no netlist $netlist"
    continue
  }
  array unset count
  foreach key {R L SL fill tap tie} {
    set count($key) 0
  }
  set macros {}
  set unknown {}
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master]
        || $master in {module input output inout wire reg assign}} {
      continue
    }
    if {![info exists cell_class($master)]} {
      dict incr macros $master
      continue
    }
    switch -glob $cell_class($master) {
      "CORE SPACER"  { incr count(fill); continue }
      "CORE WELLTAP" { incr count(tap);  continue }
      "CORE TIE*"    { incr count(tie) }
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      incr count($flavour)
    } else {
      lappend unknown $master
    }
  }
  close $handle

  set cells [expr {$count(R) + $count(L) + $count(SL)}]
  set share [expr {$cells > 0 ? 100.0 * $count(SL) / $cells : 0.0}]
  set macro_text [join [lmap {name number} $macros {string cat "$name $number"}] {, }]
  puts [format "%-10s %8d %8d %8d %8d %6.1f%%  fill and decap %d, taps %d, tie cells %d counted, macros: %s" \
    $level $count(R) $count(L) $count(SL) $cells $share $count(fill) $count(tap) $count(tie) $macro_text]
  if {[llength $unknown] > 0} {
    verdict 0 "vt $level: [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
  }
  verdict [expr {$cells > 0 && $share <= $slvt_limit}] \
    [format "vt %s: SLVT %d of %d standard cells, %.1f%%, limit %.0f%%" $level $count(SL) $cells $share $slvt_limit]
}

puts "check_vt: $failures failures"
exit [expr {$failures > 0}]
