# ============================================================================
# handoff_view.tcl  One corner's Liberty view of a level for hand-off
# ============================================================================

# A level's setup names its blocks' timing views only at the flow's corners
# (the array's tiles at SS and FF). The TT view of each lies beside its SS
# view, under the same name with the corner changed.
source flow/lib/common.tcl
if {![info exists macro_liberty(tt)]} {
  set macro_liberty(tt) {}
  foreach file $macro_liberty(ss) {
    set typical [regsub {_ss\.lib$} $file _tt.lib]
    if {$typical eq $file || ![file exists $typical]} {
      utl::error FLW 105 "no TT view beside $file"
    }
    lappend macro_liberty(tt) $typical
  }
}
source flow/lib/abstract.tcl
