#!/bin/bash
# The project's test command. The flow steps run beside the function checks,
# each step is judged by its exit code, and the results are counted at the end.
cd "$(dirname "$0")/.."
out=build/ci
rm -rf $out
mkdir -p $out/status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee $out/status/$name
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee $out/status/$name
  fi
}

# signoff prints its verdict last; PARTIAL is the best that --only and --early give
signoff_partial() {
  local log=$1
  shift
  signoff "$@" > $log 2>&1
  local status=$?
  cat $log
  [ $status -eq 0 ] && tail -n 1 $log | grep -q "^SIGNOFF PARTIAL"
}

flow_steps() {
  step channel_place make ci-flow NUM_CORES=8
  step channel_early signoff_partial $out/channel_early.out run signoff/aperture_channel.toml -j 4 \
    --early build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/ci/3_3_place_gp.odb --out $out/signoff_channel_early
  step top_synth make synth-top NUM_CORES=8
  step top_early signoff_partial $out/top_early.out run signoff/lamoille_bc.toml -j 4 \
    --early build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/base/1_2_yosys.v --out $out/signoff_top_early
}

flow_steps &
flow=$!

# The proofs take one core each, about 2.5 and 5 minutes.
equiv_steps() {
  step equiv_2_1 make check-equiv-2-1
  step equiv_2_1_bad make check-equiv-2-1-bad
}

equiv_steps &
equiv=$!

step model python3 -m pytest -q model/test_model.py
step floorplan_check_bad make check-floorplan-bad
step antenna_check_bad make check-antenna-gds-bad
step diode_joins make check-diode-joins
step channel_function signoff_partial $out/channel_function.out run signoff/aperture_channel.toml \
  --only lock,design,bench,coverage,mutants -j 6 --out $out/signoff_channel_function
step top_function signoff_partial $out/top_function.out run signoff/lamoille_bc.toml \
  --only lock,design,bench,coverage,mutants -j 6 --out $out/signoff_top_function
wait $flow
wait $equiv

passed=$(grep -l "^PASS" $out/status/* | wc -l)
failed=$(grep -l "^FAIL" $out/status/* | wc -l)
for name in $(grep -l "^FAIL" $out/status/*); do
  echo "--- $(basename $name)"
  tail -n 15 $out/$(basename $name).log
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
