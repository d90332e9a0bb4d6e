#!/bin/bash
# Power of the whole block in the tracking run and of each partition in the workload, from one build's sign-off netlists
# usage: run_power.sh BUILD_DIR OUT_DIR [TOP_RUN] [CHANNEL_RUN]
# POWER_SOURCE (checkout with the bench), POWER_JOBS and POWER_TRACKING_TO_NS (end of the tracking window) are optional.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=$(readlink -f "${1:?usage: run_power.sh BUILD_DIR OUT_DIR [TOP_RUN] [CHANNEL_RUN]}")
out=${2:?usage: run_power.sh BUILD_DIR OUT_DIR [TOP_RUN] [CHANNEL_RUN]}
top_run=$build/signoff/${3:-lamoille_bc_release}
channel_run=$build/signoff/${4:-aperture_channel_release}
source_dir=$(readlink -f "${POWER_SOURCE:-$here/../..}")
jobs=${POWER_JOBS:-6}
tracking_to_ns=${POWER_TRACKING_TO_NS:-}
sim_limit=${POWER_SIM_LIMIT:-3600}

mkdir -p "$out"
out=$(readlink -f "$out")
work=$out/work
mkdir -p "$work"
report=$out/power.txt
: > "$report"

fail() {
  echo "FAIL $*" | tee -a "$report"
  exit 1
}

elapsed() {
  echo "TIME $1 $(( SECONDS - $2 )) s" | tee -a "$report"
}

# Inputs
top_netlist=$top_run/layout/final.v
channel_netlist=$channel_run/layout/final.v
top_spef=$top_run/parasitics/typ_1p20V_25C.spef
channel_spef=$channel_run/parasitics/typ_1p20V_25C.spef
bench=$source_dir/tb/lamoille_bc_tb.sv
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
for file in "$top_netlist" "$channel_netlist" "$top_spef" "$channel_spef" "$bench" \
  "$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib" \
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$here/net_activity.py" "$here/net_counter.cpp" "$here/flat_power.tcl"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$source_dir/tests/cases" ] || fail "missing $source_dir/tests/cases"
for tool in verilator yosys sta python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
{
  echo "BUILD $build"
  echo "NETLISTS $top_netlist $channel_netlist"
  echo "SOURCE $source_dir ($(git -C "$source_dir" rev-parse --short HEAD 2>/dev/null || echo "not a git checkout"))"
} | tee -a "$report"

# Cell models
# The models of the Icarus checks delay every register update by 50 ps. Verilator would run each
# of those updates as its own timed process, so they are taken out again. Its scheduler already
# updates every flop of one clock edge after all of them have sampled.
start=$SECONDS
"$here/../gatesim/cell_models.sh" "$work/cells_delayed.v" > "$work/cells.log" 2>&1 \
  || fail "cell models not written, see $work/cells.log"
sed 's/ <= #0\.05 / <= /' "$work/cells_delayed.v" > "$work/cells.v"
grep -q "#0\.05" "$work/cells.v" && fail "delayed register update left in $work/cells.v"

# Netlists with every net sampled
python3 "$here/net_activity.py" instrument "$top_netlist" 0 "$work/top.v" "$work/top.nets" --writer > "$work/instrument.log" 2>&1 \
  || fail "top netlist not instrumented, see $work/instrument.log"
python3 "$here/net_activity.py" instrument "$channel_netlist" 1 "$work/channel.v" "$work/channel.nets" >> "$work/instrument.log" 2>&1 \
  || fail "partition netlist not instrumented, see $work/instrument.log"

# Gate-level bench
# Large functions are split and the C++ is grouped by job, or one compile of the whole
# netlist evaluation runs alone for many minutes.
cd "$source_dir" || fail "cannot enter $source_dir"
verilator --binary -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module lamoille_bc_tb -o bench -j "$jobs" --output-groups "$jobs" --output-split-cfuncs 1000 --Mdir "$work/obj" \
  "$work/cells.v" "$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$work/channel.v" "$work/top.v" "$bench" "$here/net_counter.cpp" > "$work/build.log" 2>&1 \
  || fail "gate-level bench not built, see $work/build.log"
[ -x "$work/obj/bench" ] || fail "no bench executable in $work/obj"
elapsed build $start

# Simulations
start=$SECONDS
rm -f "$work"/*.counts "$work"/*.activity.tsv
window=()
[ -n "$tracking_to_ns" ] && window=(+power_to_ns="$tracking_to_ns")
timeout "$sim_limit" "$work/obj/bench" +test=workload +power_counts="$work/workload.counts" > "$out/workload.log" 2>&1 &
workload_pid=$!
timeout "$sim_limit" "$work/obj/bench" +test=tracking +power_counts="$work/tracking.counts" "${window[@]}" > "$out/tracking.log" 2>&1 &
tracking_pid=$!
wait $workload_pid
workload_status=$?
wait $tracking_pid
tracking_status=$?
for run in workload tracking; do
  status_name=${run}_status
  [ "${!status_name}" -eq 124 ] && fail "$run simulation timed out after $sim_limit s, see $out/$run.log"
  grep -q "^BENCH PASS" "$out/$run.log" || fail "$run simulation did not print BENCH PASS (exit ${!status_name}), see $out/$run.log"
  [ -s "$work/$run.counts" ] || fail "$run simulation wrote no net counts, see $out/$run.log"
  echo "SIM $run $(grep -m1 "Verilator: \$finish" "$out/$run.log")" | tee -a "$report"
done
elapsed simulation $start

# Activity tables
start=$SECONDS
for run in workload tracking; do
  python3 "$here/net_activity.py" table "$work/$run.counts" "$work/$run.activity.tsv" 0="$work/top.nets" 1="$work/channel.nets" \
    > "$work/$run.activity.log" 2>&1 || fail "$run activity not read, see $work/$run.activity.log"
  echo "$run $(cat "$work/$run.activity.log")" >> "$report"
done
elapsed activity $start

# Flat power
start=$SECONDS
POWER_OUT=$work POWER_REPORT=$report POWER_RUNS="workload tracking" \
POWER_TOP_NETLIST=$top_netlist POWER_CHANNEL_NETLIST=$channel_netlist \
POWER_TOP_SPEF=$top_spef POWER_CHANNEL_SPEF=$channel_spef \
  sta -no_splash -no_init -threads 1 -exit "$here/flat_power.tcl" > "$out/power.log" 2>&1
status=$?
grep -q "^PASS" "$report" || fail "flat power did not finish (exit $status), see $out/power.log"
elapsed power $start
