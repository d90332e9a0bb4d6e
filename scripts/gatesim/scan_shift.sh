#!/bin/bash
# Usage: scan_shift.sh NETLIST|ODB [PARTITION_NETLIST|ODB], the partition netlist with a top netlist
cd "$(dirname "$0")/../.."
check=scan_shift
[ $# -ge 1 ] || { echo "FAIL $check: no netlist given"; exit 1; }
work=build/checks/gatesim/$check/$(basename "${1%.*}")_$(realpath "$1" | md5sum | cut -c1-8)
source scripts/gatesim/common.sh

longest=${SCAN_LONGEST:-2048}
rm -rf "$work"
mkdir -p "$work"
netlist_of "$1" "$work/netlist.v"
if grep -q "^module lamoille_bc" "$work/netlist.v"; then
  level=top
  [ $# -eq 2 ] || fail "the top needs the partition netlist too"
  netlist_of "$2" "$work/partition.v"
  grep -q "^module aperture_channel" "$work/partition.v" || fail "$2 holds no aperture_channel"
  netlists=("$work/netlist.v" "$work/partition.v")
  defines=-DTOP
elif grep -q "^module aperture_channel" "$work/netlist.v"; then
  level=partition
  netlists=("$work/netlist.v")
  defines=
else
  fail "$1 holds neither lamoille_bc nor aperture_channel"
fi

# Scan flops in each netlist, less those whose scan enable the flow tied low
scan_flops() {
  awk '
    /^ *sg13g2_sdf[a-z0-9_]+ / { inside = 1; tied = 0 }
    inside && /\.SCE\(scan_tie_net/ { tied = 1 }
    inside && /\);/ { if (!tied) count++; inside = 0 }
    END { print count + 0 }
  ' "$1"
}
flops=$(scan_flops "$work/netlist.v")
if [ $level = top ]; then
  partitions=$(grep -c "^ *aperture_channel " "$work/netlist.v")
  flops=$((flops + partitions * $(scan_flops "$work/partition.v")))
fi

# Every chain of up to $longest flops is filled and then returns at least 384 bits.
start=$SECONDS
cycles=$((longest + 384))
compile "$work/bench.vvp" $defines -s scan_shift_tb "${netlists[@]}" $gatesim/scan_shift_tb.sv
simulate "${SCAN_TIMEOUT:-7200}" "$work/bench.vvp" +cycles=$cycles +flops=$flops
grep -E "^chain" "$work/run.log"
echo "$verdict ($level, $cycles cycles, $((SECONDS - start)) s)"
[[ $verdict == PASS* ]]
