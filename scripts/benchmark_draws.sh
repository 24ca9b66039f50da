#!/usr/bin/env bash
# ============================================================================
# benchmark_draws.sh  Benchmark layer cycles over several random draws
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "usage: scripts/benchmark_draws.sh SEED..."
  exit 2
fi
for seed in "$@"; do
  [[ $seed =~ ^[0-9]+$ ]] || { echo "seed $seed is not a number"; exit 2; }
done
if [ "$(printf "%s\n" "$@" | sort -u | wc -l)" -ne $# ]; then
  echo "a seed is given twice"
  exit 2
fi

dir=${BENCH_DRAWS_DIR:-build/bench_draws}
parallel=${BENCH_DRAWS_JOBS:-3}
replay=${BENCH_DRAWS_REPLAY:-0}
target=30000
mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
bench=$dir/build/obj/mac_array_tb

# Build
# run.sh cannot build without running a test, so the build also plays the
# committed draw once; a failure there stops the script before any draw.
echo "building the bench in $dir/build"
if ! BENCH_BUILD=$dir/build tb/run.sh workload > "$dir/build.log" 2>&1; then
  cat "$dir/build.log"
  echo "FAIL: bench build or committed workload failed"
  exit 1
fi
if [ ! -x "$bench" ]; then
  echo "FAIL: no bench binary at $bench"
  exit 1
fi

# One draw
# The model writes its cases beside itself, so each tree gets a copy of the
# model and the committed cases stay untouched. The bench reads
# tests/cases from its working directory. BENCH_DRAWS_REPLAY=1 plays the
# cases already in the trees without drawing them again.
play() {
  local seed=$1
  local tree=$dir/seed$seed
  local result=$tree/result
  local layer load model rc reason

  if [ "$replay" != 1 ]; then
    rm -rf "$tree"
    mkdir -p "$tree/model" "$tree/tests/cases"
    cp model/mac_model.py "$tree/model/"
    if ! (cd "$tree" && python3 model/mac_model.py generate --seed "$seed") > "$tree/generate.log" 2>&1; then
      echo "$seed - - - FAIL model did not draw the layer" > "$result"
      return
    fi
  fi
  rm -f "$result"
  model=$(sed -n 's/^model layer_cycles \([0-9]\+\)$/\1/p' "$tree/generate.log" | head -n 1)

  (cd "$tree" && timeout 600 "$bench" +test=workload +period_ns=1) > "$tree/workload.log" 2>&1
  rc=$?
  layer=$(sed -n 's/^FIGURE layer_cycles \([0-9]\+\)$/\1/p' "$tree/workload.log" | head -n 1)
  load=$(sed -n 's/^FIGURE load_cycles \([0-9]\+\)$/\1/p' "$tree/workload.log" | head -n 1)

  reason=
  if [ $rc -ne 0 ]; then
    reason="bench ended with status $rc"
  elif grep -q "BENCH FAIL" "$tree/workload.log"; then
    reason=$(grep -m 1 "BENCH FAIL" "$tree/workload.log")
  elif [ "$(grep -v "^- " "$tree/workload.log" | tail -n 1)" != "BENCH PASS" ]; then
    reason="no BENCH PASS at the end"
  elif [ -z "$layer" ] || [ -z "$load" ]; then
    reason="FIGURE line missing"
  elif [ -z "$model" ]; then
    reason="model figure missing"
  fi
  if [ -n "$reason" ]; then
    echo "$seed ${layer:--} ${load:--} ${model:--} FAIL $reason" > "$result"
  else
    echo "$seed $layer $load $model PASS" > "$result"
  fi
}

# Draws, a few at a time
echo "playing $# draws, $parallel at a time"
for seed in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  play "$seed" &
done
wait

# Table
{
  printf "%6s  %12s  %11s  %11s  %s\n" seed layer_cycles load_cycles model verdict
  for seed in "$@"; do
    if [ -s "$dir/seed$seed/result" ]; then
      read -r _ layer load model verdict < "$dir/seed$seed/result"
    else
      layer=-; load=-; model=-; verdict="FAIL no result"
    fi
    printf "%6s  %12s  %11s  %11s  %s\n" "$seed" "$layer" "$load" "$model" "$verdict"
  done
} | tee "$dir/table.txt"
failed=$(awk 'NR > 1 && $5 != "PASS"' "$dir/table.txt" | wc -l)

# Summary of the passing draws
awk -v target=$target '
  $5 == "PASS" {
    count++
    if (count == 1 || $2 < low) { low = $2; low_seed = $1 }
    if (count == 1 || $2 > high) { high = $2; high_seed = $1 }
    if (count == 1 || $4 < model_low) model_low = $4
    if (count == 1 || $4 > model_high) model_high = $4
    if ($2 > target) over++
    if ($4 > target) model_over++
  }
  END {
    if (count == 0) { print "no draw passed"; exit }
    printf "layer_cycles over %d draws: min %d (seed %d), max %d, %d above %d, worst seed %d\n",
           count, low, low_seed, high, over, target, high_seed
    printf "model over the same draws: min %d, max %d, %d above %d\n", model_low, model_high, model_over, target
  }' "$dir/table.txt" | tee "$dir/summary.txt"

if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed of $# draws failed (logs in $dir/seedN)"
  exit 1
fi
echo "PASS: $# draws"
