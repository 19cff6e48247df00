#!/usr/bin/env bash
# usage: run_models.sh BUILD_DIR MODEL...

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build=$1
shift
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
stages=${MODEL_STAGES:-}
passed=0
failed=0

mkdir -p "$build"

check() {
  local model=$1 fault=$2 expect=$3
  local name=${model}_${fault,,}
  local source=$build/$name.m
  local log=$build/$name.log

  sed "s/^  FAULT: NONE;/  FAULT: $fault;/" "$model_dir/$model.m" > "$source"
  if ! grep -q "^  FAULT: $fault;" "$source"; then
    echo "FAIL $name: no FAULT line to set"
    failed=$((failed + 1))
    return
  fi

  # search stages of the admission model, for runs beyond the size that make model checks
  if [ -n "$stages" ] && grep -q "^  STAGES: [0-9]*;" "$source"; then
    sed -i "s/^  STAGES: [0-9]*;/  STAGES: $stages;/" "$source"
  fi

  if ! rumur --threads "$threads" --colour off --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
     || ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier not built (see $build/$name.rumur.log, $build/$name.cc.log)"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past ${limit} s"
    failed=$((failed + 1))
  elif [ "$fault" = NONE ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: ${states:-no count}, ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: exit $status (see $log)"
      grep -A 2 "error trace for the error\|violated\|not hit" "$log" | head -n 8
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF -- "$expect" "$log"; then
      echo "PASS $name: fails as expected ($expect), ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected \"$expect\", exit $status (see $log)"
      failed=$((failed + 1))
    fi
  fi
}

for model in "$@"; do
  if [ ! -f "$model_dir/$model.m" ]; then
    echo "FAIL $model: no model source"
    failed=$((failed + 1))
    continue
  fi

  check "$model" NONE ""

  # broken variants: lines such as "  SHORT_BUFFER: 3;  -- dispatch buffer written while full"
  while IFS='|' read -r fault expect; do
    check "$model" "$fault" "$expect"
  done < <(sed -n 's/^  \([A-Z_]*\): [0-9]*;  -- \(.*\)$/\1|\2/p' "$model_dir/$model.m")
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
