#!/bin/bash
# The project's test command: each step is run, judged by its exit code, and counted.
cd "$(dirname "$0")/.."
cores=${CORES:-8}
out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 4 $out/$name.log
}

# signoff prints its verdict last; PARTIAL is the best that --only and --early can give
verdict() {
  local log=$1
  shift
  "$@" > $log 2>&1
  local status=$?
  cat $log
  [ $status -eq 0 ] && tail -n 1 $log | grep -q "SIGNOFF PARTIAL"
}

step model python3 -m pytest -q model/test_model.py
step channel_function verdict $out/channel_function.out signoff run signoff/aperture_channel.toml --only lock,design,bench -j $cores --out $out/signoff_channel_function
step top_function verdict $out/top_function.out signoff run signoff/lamoille_bc.toml --only lock,design,bench -j $cores --out $out/signoff_top_function
step channel_place make ci-flow NUM_CORES=$cores
step channel_early verdict $out/channel_early.out signoff run signoff/aperture_channel.toml --early build/flow/aperture_channel/placed.odb -j $cores --out $out/signoff_channel_early
step top_synth make synth-top NUM_CORES=$cores
step top_early verdict $out/top_early.out signoff run signoff/lamoille_bc.toml --early build/flow/lamoille_bc/synth.v -j $cores --out $out/signoff_top_early
step floorplan_check make check-floorplan
step floorplan_check_bad make check-floorplan-bad

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
