#!/usr/bin/env bash
# ============================================================================
# check_idle_power.sh  Idle against full-load standard-cell power
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

top_netlist=${IDLE_TOP_NETLIST:-build/mac_array/6_final.v}
tile_netlist=${IDLE_TILE_NETLIST:-build/mac_tile/6_final.v}
top_spef=${IDLE_TOP_SPEF-build/mac_array/6_final.spef}
tile_spef=${IDLE_TILE_SPEF-build/mac_tile/6_final.spef}
sdc=${IDLE_SDC:-constraints/mac_array_func.sdc}
activity_edit=${IDLE_ACTIVITY_EDIT:-}
work=${IDLE_DIR:-build/idle_power/check}
model=${IDLE_MODEL_DIR:-$work/model}
limit_pct=${IDLE_LIMIT_PCT:-14}
coverage_pct=${IDLE_COVERAGE_PCT:-95}
workload_from_ns=${IDLE_WORKLOAD_FROM_NS:-14500}
workload_to_ns=${IDLE_WORKLOAD_TO_NS:-19500}
threads=${THREADS:-4}
export TMPDIR=/tmp

failures=0
verdict() {
  if [ "$2" = 1 ]; then
    echo "PASS $1: $3"
  else
    echo "FAIL $1: $3"
    failures=$((failures + 1))
  fi
}

stop() {
  echo "FAIL $1: $2"
  echo "check_idle_power: check did not finish"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in verilator sta python3; do
  command -v $tool > /dev/null || stop inputs "$tool not found"
done
for file in "$top_netlist" "$tile_netlist" "$sdc" $top_spef $tile_spef $activity_edit; do
  [ -s "$file" ] || stop inputs "$file missing"
done
mkdir -p $work $model
echo "netlists $top_netlist, $tile_netlist"
echo "parasitics top ${top_spef:-none}, tile ${tile_spef:-none}"

# Checks of the same netlists share one simulation model, and take turns
exec 9> $model/lock
flock 9

# Physical cells carry no logic and slow the build, so the copies leave them out
physical='^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$'
grep -v -E "$physical" "$top_netlist" > $model/mac_array.v
grep -v -E "$physical" "$tile_netlist" > $model/mac_tile.v

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
liberty=$(tclsh <<'EOF'
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/lib/kit.tcl
puts [kit_liberty tt]
EOF
) || stop models "kit Liberty list not found"
python3 scripts/idle_power_models.py --liberty $liberty \
  --netlist $model/mac_tile.v $model/mac_array.v \
  --given ICGx2_ASAP7_75t_L fakeram_256x64 --output $model/cells.v || stop models "cell models not written"

# ----------------------------------------------------------------------------
# Simulation model
# ----------------------------------------------------------------------------
# The model is built again only when a source changed, because the build
# takes almost half an hour.
sources="scripts/idle_power.vlt $model/cells.v tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x64.v
  $model/mac_tile.v $model/mac_array.v tb/mac_array_tb.sv scripts/idle_power_bench.sv scripts/idle_power_main.cpp"
sha256sum $sources | awk '{print $1}' > $model/sources.new
simulator=$model/obj/idle_power_sim
if [ -x $simulator ] && cmp -s $model/sources.new $model/sources.sha256; then
  echo "simulation model up to date"
else
  rm -rf $model/obj $model/sources.sha256
  start=$(date +%s)
  if ! verilator --cc --exe --build --timing --trace-saif --trace-underscore \
       --verilate-jobs $threads -j $threads -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps --top-module idle_power_bench -Mdir $model/obj -o idle_power_sim \
       $sources > $model/build.log 2>&1; then
    grep -m 20 "%Error" $model/build.log
    stop build "verilator failed, see $model/build.log"
  fi
  mv $model/sources.new $model/sources.sha256
  echo "simulation model built in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed() {
  [ "$(grep -v -E '^(- |WINDOW )' $1 | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $1
}

figure() {
  grep "^FIGURE $2 " $1 | tail -n 1 | awk '{print $3}'
}

# The idle window is only known from the run itself, so a first run without
# activity finds it.
$simulator +test=idle +period_ns=1 > $work/idle_plain.log 2>&1
passed $work/idle_plain.log || stop run_idle "idle run fails: $(grep -m 1 'BENCH FAIL' $work/idle_plain.log)"
idle_from_ns=$(figure $work/idle_plain.log idle_start_ns)
idle_to_ns=$(figure $work/idle_plain.log idle_end_ns)
[ -n "$idle_from_ns" ] && [ -n "$idle_to_ns" ] || stop figures "idle run prints no idle_start_ns or idle_end_ns"

start=$(date +%s)
$simulator +test=idle +period_ns=1 +power_from_ns=$idle_from_ns +power_to_ns=$idle_to_ns \
  +power_saif=$work/idle > $work/idle.log 2>&1 &
idle_job=$!
$simulator +test=workload +period_ns=1 +power_from_ns=$workload_from_ns +power_to_ns=$workload_to_ns \
  +power_saif=$work/workload > $work/workload.log 2>&1 &
workload_job=$!
wait $idle_job
wait $workload_job
echo "runs finished in $(( $(date +%s) - start )) s"

for run in idle workload; do
  passed $work/$run.log || stop run_$run "$run run fails: $(grep -m 1 'BENCH FAIL' $work/$run.log)"
  grep -q "^WINDOW from_ps" $work/$run.log || stop window "$run run has no complete window"
done
[ "$(figure $work/idle.log idle_start_ns)" = "$idle_from_ns" ] && [ "$(figure $work/idle.log idle_end_ns)" = "$idle_to_ns" ] \
  || stop window "idle figures moved between the runs"

# The layer starts after the load and ends by the last cycle, so the window
# lies in the vector phase when it starts after the run's cycles less the
# layer's, and ends before the load and layer cycles together.
layer_cycles=$(figure $work/workload.log layer_cycles)
job_cycles=$(figure $work/workload.log job_cycles)
run_cycles=$(grep -E "^workload: .* cycles$" $work/workload.log | awk '{print $(NF-1)}')
[ -n "$layer_cycles" ] && [ -n "$job_cycles" ] && [ -n "$run_cycles" ] \
  || stop figures "workload run prints no layer_cycles, job_cycles or run length"
layer_from_ns=$((run_cycles - layer_cycles + 1))
layer_to_ns=$((job_cycles - 2))
[ $workload_from_ns -ge $layer_from_ns ] && [ $workload_to_ns -le $layer_to_ns ] \
  || stop window "workload window $workload_from_ns to $workload_to_ns ns leaves the layer ($layer_from_ns to $layer_to_ns ns)"

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
for run in idle workload; do
  python3 scripts/idle_power_saif.py --start $work/${run}_start.saif --window $work/${run}_window.saif \
    --scope idle_power_bench/bench/dut --top mac_array --netlist $model/mac_tile.v $model/mac_array.v \
    --output $work/$run.saif > $work/${run}_saif.log &
done
wait
for run in idle workload; do
  grep -q "^saif: .* pins written" $work/${run}_saif.log || stop activity "$(cat $work/${run}_saif.log)"
  sed "s/^saif:/$run:/" $work/${run}_saif.log
  rm -f $work/${run}_start.saif $work/${run}_window.saif
done
if [ -n "$activity_edit" ]; then
  awk -f "$activity_edit" $work/idle.saif > $work/idle_edited.saif
  cmp -s $work/idle.saif $work/idle_edited.saif && stop inputs "$activity_edit changes nothing"
  mv $work/idle_edited.saif $work/idle.saif
  echo "idle activity edited by $activity_edit"
fi

start=$(date +%s)
for run in idle workload; do
  POWER_TOP_NETLIST=$model/mac_array.v POWER_TILE_NETLIST=$model/mac_tile.v POWER_SDC=$sdc \
  POWER_TOP_SPEF=$top_spef POWER_TILE_SPEF=$tile_spef POWER_SAIF=$work/$run.saif \
    sta -no_init -no_splash -threads $((threads / 2 > 0 ? threads / 2 : 1)) -exit scripts/idle_power.tcl \
    > $work/power_$run.log 2>&1 &
done
wait
echo "power found in $(( $(date +%s) - start )) s"

power_figure() {
  grep "^POWER $2 " $work/power_$1.log | tail -n 1 | awk '{print $3}'
}

declare -A power coverage pins
for run in idle workload; do
  power[$run]=$(power_figure $run cell_mw)
  annotated=$(power_figure $run annotated_pins)
  unannotated=$(power_figure $run unannotated_pins)
  [ -n "${power[$run]}" ] && [ -n "$annotated" ] && [ -n "$unannotated" ] \
    || stop power "$run: no power figures, see $work/power_$run.log"
  coverage[$run]=$(echo "scale=2; 100 * $annotated / ($annotated + $unannotated)" | bc)
  pins[$run]="$annotated of $((annotated + unannotated))"
done

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
echo
echo "Standard-cell power, typical corner, SRAM macros left out (estimates)"
printf "%-9s %16s %8s %12s %10s\n" run window_ns cycles power_mw annotated
printf "%-9s %16s %8d %12.4f %9.2f%%\n" idle "$idle_from_ns-$idle_to_ns" $((idle_to_ns - idle_from_ns)) \
  ${power[idle]} ${coverage[idle]}
printf "%-9s %16s %8d %12.4f %9.2f%%\n" workload "$workload_from_ns-$workload_to_ns" \
  $((workload_to_ns - workload_from_ns)) ${power[workload]} ${coverage[workload]}
echo
grep -h "^POWER part" $work/power_idle.log | sed "s/^POWER part/idle/"
grep -h "^POWER unit" $work/power_idle.log | sed "s/^POWER unit/idle/" | head -8
echo

for run in idle workload; do
  verdict ${run}_annotation $(echo "${coverage[$run]} >= $coverage_pct" | bc) \
    "activity on ${pins[$run]} pins (${coverage[$run]}%, at least $coverage_pct%)"
done
ratio=$(echo "scale=4; 100 * ${power[idle]} / ${power[workload]}" | bc)
verdict idle_ratio $(echo "$ratio <= $limit_pct" | bc) \
  "idle ${power[idle]} mW is $(printf %.2f $ratio)% of full load ${power[workload]} mW (at most $limit_pct%)"

echo "check_idle_power: $failures failures"
[ $failures -eq 0 ]
