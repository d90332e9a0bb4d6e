#!/bin/bash
# Usage: mode_switch_gates.sh TOP_NETLIST|ODB PARTITION_NETLIST|ODB [SEED [ROUND_TRIPS]]
cd "$(dirname "$0")/../.."
check=mode_switch_gates
work=build/checks/gatesim/$check/$(echo "$@" | md5sum | cut -c1-8)
source scripts/gatesim/common.sh

[ $# -ge 2 ] || fail "usage: mode_switch_gates.sh TOP_NETLIST PARTITION_NETLIST [SEED [ROUND_TRIPS]]"
seed=${3:-1}
round_trips=${4:-2}
rm -rf "$work"
mkdir -p "$work"
netlist_of "$1" "$work/top.v"
netlist_of "$2" "$work/partition.v"
grep -q "^module lamoille_bc" "$work/top.v" || fail "$1 holds no lamoille_bc"
grep -q "^module aperture_channel" "$work/partition.v" || fail "$2 holds no aperture_channel"
grep -q 'u_clock_mux.u_core_select.u_mux ' "$work/top.v" || fail "no clock mux cell u_clock_mux.u_core_select.u_mux in $1"

start=$SECONDS
compile "$work/bench.vvp" -s top_gates_tb "$work/top.v" "$work/partition.v" $gatesim/top_gates_tb.sv
simulate 3600 "$work/bench.vvp" +test=mode_switch +seed=$seed +round_trips=$round_trips
grep -E "^(ERROR|switch|clk_b)" "$work/run.log" | head -n 20
echo "$verdict (seed $seed, $((SECONDS - start)) s)"
[[ $verdict == PASS* ]]
