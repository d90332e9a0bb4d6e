#!/bin/bash
# The top SDC must stop when scan_in reaches a pin other than a scan data pin. The
# synthesized top is read with the first flop's D input moved onto scan_in[16].
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/base/1_2_yosys.v}
work=build/checks/scan_in_bad
mkdir -p $work
[ -f "$netlist" ] || { echo "FAIL scan_in_bad: $netlist does not exist"; exit 1; }
awk '!done && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(scan_in[16])"); done = 1 } { print }' "$netlist" > $work/top.v
cat > $work/run.tcl <<TCL
read_liberty ${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $work/top.v
link_design lamoille_bc
read_sdc constraints/lamoille_bc.func_a.sdc
TCL
sta -no_init -exit $work/run.tcl > $work/run.log 2>&1
if grep -q "scan_in reaches .*/D, which is not a scan data pin" $work/run.log; then
  echo "PASS scan_in_bad: the SDC stopped on scan_in driving a D pin"
else
  echo "FAIL scan_in_bad: the SDC did not stop (see $work/run.log)"
  exit 1
fi
