#!/usr/bin/env bash
# ============================================================================
# run.sh  Build the testbench with Verilator and run its tests
# ============================================================================

set -u
cd "$(dirname "$0")/.."

tests="smoke workload virus idle core_reset reg_reset both_reset steal groups malformed backpressure mbist mbist_fault mbist_repeat"
if [ $# -gt 0 ]; then
  tests="$*"
fi

# Build
build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-"rtl/pkg/mac_pkg.sv $(ls rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv 2>/dev/null)"}
mkdir -p $build
if ! verilator --binary --timing --assert -j 4 -Wno-fatal --top-module mac_array_tb -Mdir $build/obj -o mac_array_tb \
     $rtl tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v tb/mac_array_tb.sv > $build/build.log 2>&1; then
  grep -m 20 "%Error" $build/build.log
  echo "0 passed, $(echo $tests | wc -w) failed"
  exit 1
fi

# Runs
passed=0
failed=0
for test in $tests; do
  log=$build/$test.log
  start=$(date +%s.%N)
  $build/obj/mac_array_tb +test=$test +period_ns=1 > $log 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v "^- " $log | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    passed=$((passed + 1))
    printf "%-14s pass  %6.2f s\n" $test $seconds
  else
    failed=$((failed + 1))
    printf "%-14s FAIL  %6.2f s  %s\n" $test $seconds "$(grep -m 1 -E "BENCH FAIL|%Error" $log)"
  fi
  grep "^FIGURE" $log | sed "s/^/  /"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
