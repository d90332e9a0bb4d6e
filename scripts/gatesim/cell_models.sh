#!/bin/bash
# Simulation models of the standard cells, written from the kit's Liberty
set -euo pipefail

out=$1
mkdir -p "$(dirname "$out")"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || { echo "missing $liberty" >&2; exit 1; }

yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out.raw"

# Every register update is delayed by 50 ps. With zero-delay buffers in the clock tree a flop
# behind the tree would otherwise sample the new Q of a flop ahead of it.
{
  echo '`timescale 1ns/1ps'
  sed -E 's/^( +(if \(.*\) |else )*)([A-Za-z_0-9]+) <= /\1\3 <= #0.05 /' "$out.raw"
} > "$out"
rm -f "$out.raw"

# The clock gate is not in the Liberty as a function, so it comes from a model of our own.
cat "$(dirname "$0")/clock_gate_cell.v" >> "$out"

grep -q "module sg13g2_slgcp_1" "$out"
grep -q "<= #0.05" "$out"
