#!/bin/bash
# Update duty of the register banks in the func_a workload, from the RTL and the testbench
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/power/duty}
mkdir -p $out
files=$(python3 -c 'import json; d=json.load(open("designs/lamoille_bc.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
scripts/gatesim/cell_models.sh $out/cells.v > $out/cells.log 2>&1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j 4 \
  --top-module duty_probe --Mdir $out/obj -DFUNCTIONAL $out/cells.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $files scripts/power/bank_duty.sv scripts/power/duty_probe.sv > $out/build.log 2>&1
$out/obj/Vduty_probe +test=workload +period_ns=7.2727 > $out/run.log
grep -q "BENCH PASS" $out/run.log
grep "^DUTY" $out/run.log > $out/duty.txt
cat $out/duty.txt
