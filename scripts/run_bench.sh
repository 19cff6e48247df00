#!/bin/bash
# Builds the top-level testbench in Verilator and runs each of its runs.
# usage: scripts/run_bench.sh [RUN_NAME ...]        (default: every run; names as in the list below)
#        scripts/run_bench.sh --eco [RUN_NAME ...]  the same on the ECO revision
#        scripts/run_bench.sh --files               prints the source list, for a simulator's -f option
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
folder=${BENCH_BUILD:-$root/build/bench}
jobs=${BENCH_JOBS:-3}
period_ns=${BENCH_PERIOD_NS:-0.909}

# name and plusargs of each run
runs=(
  "workload|+test=workload +seed=1"
  "latency|+test=latency +seed=2"
  "backpressure|+test=backpressure +seed=3"
  "resets|+test=resets +seed=4 +verilator+rand+reset+2"
  "resets_drift|+test=resets +seed=5 +fabric_period_ns=2.0137 +verilator+rand+reset+2"
  "errors|+test=errors +seed=6"
  "commit|+test=commit +seed=7"
  "registers|+test=registers +seed=8"
  "directed|+test=directed +seed=9"
  "node_errors|+test=node_errors +seed=10"
  "node_traffic|+test=node_traffic +seed=11"
)

sources=("$root/rtl/rl_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/rl_pkg.sv" ] || sources+=("$file")
done
sources+=("$root"/macros/*.v "$root"/tb/cells/*.v)
sources+=("$root/tb/route_lookup_tb_if.sv" "$root/tb/lookup_model_pkg.sv" "$root/tb/route_lookup_env_pkg.sv"
          "$root/tb/route_lookup_tb.sv")

if [ "${1:-}" = "--files" ]; then
  printf '%s\n' "${sources[@]#$root/}"
  exit 0
fi

# The ECO revision runs from a copy of the tree with the patches of eco/ applied, and its directed
# case is made again by the patched model.
if [ "${1:-}" = "--eco" ]; then
  shift
  copy="$folder/eco/tree"
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r "$root/rtl" "$root/macros" "$root/tb" "$root/model" "$root/scripts" "$copy/"
  cp -r "$root/tests/cases" "$copy/tests/"
  for patch in rtl bench model; do
    if ! patch -p1 -s --no-backup-if-mismatch -d "$copy" -i "$root/eco/$patch.patch"; then
      echo "eco/$patch.patch does not apply to this tree"
      echo "0 passed, ${#runs[@]} failed"
      exit 1
    fi
  done
  if ! python3 "$copy/model/route_lookup_model.py" generate --out "$copy/tests/cases"; then
    echo "the patched model does not make the directed case"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  BENCH_BUILD="$folder/eco/build" exec bash "$copy/scripts/run_bench.sh" "$@"
fi

mkdir -p "$folder"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" --build-jobs "$jobs" \
    --top-module route_lookup_tb -o route_lookup_tb --Mdir "$folder/obj" "${sources[@]}" > "$folder/build.log" 2>&1; then
  grep -m 5 '%Error' "$folder/build.log"
  echo "the testbench does not build; see $folder/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# a run passes when its last line before the simulator's own report is BENCH PASS
verdict() {
  local log=$1
  if grep -q -E '%(Error|Fatal)|BENCH FAIL' "$log"; then
    return 1
  fi
  [ "$(grep -v -E '^- |^FIGURE |^$' "$log" | tail -n 1)" = "BENCH PASS" ]
}

selected=("$@")
passed=0
failed=0
pids=()
names=()
for entry in "${runs[@]}"; do
  name=${entry%%|*}
  plusargs=${entry#*|}
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
  # shellcheck disable=SC2086
  (cd "$root" && exec timeout 300 "$folder/obj/route_lookup_tb" +verilator+seed+1 $plusargs +period_ns="$period_ns" \
     > "$folder/run.$name.log" 2>&1) &
  pids+=($!)
  names+=("$name")
done

for i in "${!pids[@]}"; do
  wait "${pids[$i]}"
  log="$folder/run.${names[$i]}.log"
  seconds=$(grep -o -E 'cpu [0-9.]+ s' "$log" | tail -n 1)
  if verdict "$log"; then
    passed=$((passed + 1))
    echo "PASS ${names[$i]} (${seconds:-no time}) $(grep -h '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL ${names[$i]}: $(grep -m 1 -E 'ERROR|%Error|%Fatal' "$log" | cut -c 1-200)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
