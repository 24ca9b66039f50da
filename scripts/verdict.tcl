# ============================================================================
# verdict.tcl  PASS and FAIL lines of the project's own checks
# ============================================================================

set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}
