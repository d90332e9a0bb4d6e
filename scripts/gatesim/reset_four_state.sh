#!/bin/bash
# Usage: reset_four_state.sh TOP_NETLIST|ODB PARTITION_NETLIST|ODB [SEED]
cd "$(dirname "$0")/../.."
check=reset_four_state
work=build/checks/gatesim/$check/$(echo "$@" | md5sum | cut -c1-8)
source scripts/gatesim/common.sh

[ $# -ge 2 ] || fail "usage: reset_four_state.sh TOP_NETLIST PARTITION_NETLIST [SEED]"
seed=${3:-1}
rm -rf "$work"
mkdir -p "$work"
netlist_of "$1" "$work/top.v"
netlist_of "$2" "$work/partition.v"
grep -q "^module lamoille_bc" "$work/top.v" || fail "$1 holds no lamoille_bc"
grep -q "^module aperture_channel" "$work/partition.v" || fail "$2 holds no aperture_channel"

start=$SECONDS
compile "$work/bench.vvp" -s top_gates_tb "$work/top.v" "$work/partition.v" $gatesim/top_gates_tb.sv
simulate 1800 "$work/bench.vvp" +test=reset +seed=$seed
grep "^ERROR" "$work/run.log" | head -n 5
echo "$verdict (seed $seed, $((SECONDS - start)) s)"
[[ $verdict == PASS* ]]
