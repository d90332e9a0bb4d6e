#!/bin/bash
# Every gate-level check must fail on a netlist broken on purpose.
cd "$(dirname "$0")/../.."
check=bad_inputs
work=build/checks/gatesim/$check
source scripts/gatesim/common.sh

[ $# -eq 2 ] || fail "usage: bad_inputs.sh TOP_NETLIST PARTITION_NETLIST"
rm -rf "$work"
mkdir -p "$work"
netlist_of "$1" "$work/top.v"
netlist_of "$2" "$work/partition.v"
missed=0

# A FAIL line only counts when it names the fault, so that a compile error is not taken for a catch.
expect_fail() {
  local name=$1
  local reason=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output" | tail -n 3
  if [ $status -ne 0 ] && echo "$output" | tail -n 1 | grep -q "^FAIL .*$reason"; then
    echo "caught: $name"
  else
    echo "missed: $name"
    missed=$((missed + 1))
  fi
}

# One chain link cut. The flop sits inside a chain of the partition, which the top holds four times.
$gatesim/break_netlist.tcl "$work/partition.v" "$work/chain_cut.v" SCD "1'b0" 'u_histogram.bank[20]$_DFF_P_' \
  || fail "chain link not cut"
expect_fail "chain link cut" "chains wrong" env SCAN_LONGEST=1400 $gatesim/scan_shift.sh "$work/chain_cut.v"

# The write response valid flop without its reset
$gatesim/break_netlist.tcl "$work/top.v" "$work/no_reset.v" RESET_B "1'b1" 'u_regs.b_valid$_DFFE_PN0P_' \
  || fail "reset not removed"
expect_fail "flop without reset" "unknown control output" $gatesim/reset_four_state.sh "$work/no_reset.v" \
  "$work/partition.v"

# Clock mux without break before make: each side stops waiting for the other side's busy flag.
$gatesim/break_netlist.tcl "$work/top.v" "$work/no_break.v" D "1'b0" 'u_clock_mux.u_busy_sync_a.meta$_DFF_PN0_' \
  'u_clock_mux.u_busy_sync_b.meta$_DFF_PN0_' || fail "break before make not removed"
expect_fail "mux without break before make" "[1-9][0-9]* short pulses" $gatesim/mode_switch_gates.sh "$work/no_break.v" \
  "$work/partition.v"

if [ $missed -eq 0 ]; then
  echo "PASS bad_inputs: 3 of 3 broken netlists caught"
else
  echo "FAIL bad_inputs: $missed of 3 broken netlists missed"
  exit 1
fi
