#!/usr/bin/env bash
# Cell counts by unit of both levels, written to doc/sizes.inc
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${SIZES_WORK:-build/sizes}
out=${SIZES_DOC:-doc/sizes.inc}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
stdcell_lib=$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

channel_netlist=${CHANNEL_NETLIST:-build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/base/1_2_yosys.v}
channel_db=${CHANNEL_DB:-build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/eco/6_final.odb}
top_netlist=${TOP_NETLIST:-build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/base/1_2_yosys.v}
top_db=${TOP_DB:-build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco/6_final.odb}

for input in "$channel_netlist" "$channel_db" "$top_netlist" "$top_db"; do
    if [[ ! -f $input ]]; then
        echo "error: $input not found" >&2
        exit 1
    fi
done

start=$SECONDS

# The committed RTL, so that the table belongs to one commit whatever the work tree holds
commit=$(git rev-parse --short HEAD)
snapshot=$work/source
rm -rf "$snapshot"
mkdir -p "$snapshot"
git archive HEAD rtl designs flow | tar -x -C "$snapshot"

# Per-unit synthesis of both levels side by side
pids=()
for level in aperture_channel lamoille_bc; do
    mkdir -p "$work/$level"
    files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$snapshot/designs/$level.json" "$snapshot")
    blackboxes=$(python3 -c 'import json, sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m != sys.argv[2]))' "$snapshot/designs/$level.json" "$level")
    period=$(sed -n 's/^export ABC_CLOCK_PERIOD_IN_PS *= *//p' "$snapshot/flow/$level/config.mk")
    SIZES_OUT=$work/$level SIZES_TOP=$level SIZES_FILES=$files SIZES_BLACKBOXES=$blackboxes SIZES_PERIOD_PS=$period \
    FLOW_HOME=$flow_home PDK_ROOT=$pdk_root \
        yosys -q -l "$work/$level/yosys.log" -c scripts/sizes/synth_units.tcl > /dev/null &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Flat netlists of the flow
for pair in "aperture_channel:$channel_netlist" "lamoille_bc:$top_netlist"; do
    level=${pair%%:*}
    netlist=${pair#*:}
    yosys -q -l "$work/$level/flat.log" -p "read_liberty -lib $stdcell_lib $sram_lib; read_verilog $netlist; \
        tee -q -o $work/$level/flat_stat.json stat -json -top $level -liberty $stdcell_lib -liberty $sram_lib" > /dev/null
done

# Routed databases
openroad -python -exit scripts/sizes/routed_cells.py "$channel_db" "$work/aperture_channel/routed.tsv" > "$work/aperture_channel/routed.log" 2>&1
openroad -python -exit scripts/sizes/routed_cells.py "$top_db" "$work/lamoille_bc/routed.tsv" > "$work/lamoille_bc/routed.log" 2>&1

python3 scripts/sizes/tabulate.py --commit "$commit" --out "$out" --liberty "$stdcell_lib" "$sram_lib" \
    --blackbox aperture_channel \
    --level aperture_channel "$work/aperture_channel" "$channel_netlist" "$work/aperture_channel/routed.tsv" \
    --level lamoille_bc "$work/lamoille_bc" "$top_netlist" "$work/lamoille_bc/routed.tsv"

echo "sizes done in $((SECONDS - start)) s"
