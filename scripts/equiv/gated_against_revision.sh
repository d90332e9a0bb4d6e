#!/bin/bash
# Sequential equivalence of a module with gated registers against its text at an earlier revision
# usage: gated_against_revision.sh REVISION MODULE [NEW_FILE]
set -euo pipefail
cd "$(dirname "$0")/../.."

revision=$1
module=$2
new_file=$(realpath "${3:-rtl/$module.sv}")
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

# Reference text
for tool in git yosys python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $module: $tool is not installed"
    exit 2
  fi
done
if ! git rev-parse --verify --quiet "$revision^{commit}" > /dev/null; then
  echo "FAIL $module: revision $revision is not in this repository"
  exit 2
fi
if ! git cat-file -e "$revision:rtl/$module.sv" 2> /dev/null; then
  echo "FAIL $module: rtl/$module.sv is not in revision $revision"
  exit 2
fi
if [ ! -f "$new_file" ]; then
  echo "FAIL $module: $new_file does not exist"
  exit 2
fi
git show "$revision:rtl/$module.sv" | sed "s/^module $module\b/module ${module}_gold/" > $work/gold.sv
for shared in rtl/lamoille_pkg.sv rtl/sram_2p_256x32.sv; do
  if ! git diff --quiet "$revision" -- $shared; then
    echo "note: $shared has changed since $revision, and both texts are read with the working copy"
  fi
done

# The SRAM macro is a black box known from its Liberty view. gated_registers.py cuts it out, so
# its inputs are compared as outputs of both texts and its outputs are inputs shared by both.
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if [ ! -f "$sram_lib" ]; then
  echo "FAIL $module: $sram_lib does not exist"
  exit 2
fi

# The proof's clock gate has ports only. gated_registers.py then gives each register on its
# output the gate's enable, with the test enable tied low.
cat > $work/clock_gate.sv <<'MODEL'
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
MODEL

# Both texts flattened
cat > $work/flatten.ys <<SCRIPT
read_liberty -lib $sram_lib
read_slang --blackboxed-module clock_gate rtl/lamoille_pkg.sv $work/clock_gate.sv rtl/sram_2p_256x32.sv $work/gold.sv $new_file --top ${module}_gold --top $module
proc
memory
setattr -mod -unset top
flatten
chformal -remove
opt_clean
write_json $work/flat.json
SCRIPT
if ! yosys -q -l $work/flatten.log $work/flatten.ys > /dev/null 2>&1; then
  grep -m 20 -E 'ERROR|error:' $work/flatten.log || true
  echo "FAIL $module: the proof against $revision did not finish"
  exit 2
fi

# One clock for both
if ! python3 scripts/equiv/gated_registers.py $work/flat.json $work/model.json ${module}_gold $module; then
  echo "FAIL $module: the proof against $revision did not finish"
  exit 2
fi

# Registers are matched by name. The gated registers of the new text drive the old register
# names (bin_total, history_valid, history_user) through plain assignments, so they pair up.
cat > $work/equiv.ys <<SCRIPT
read_json $work/model.json
opt_clean
async2sync
equiv_make ${module}_gold $module equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
SCRIPT

# A proof that stops before equiv_status, or runs out of time, has compared nothing.
if timeout 900 yosys -q -l $work/equiv.log $work/equiv.ys > /dev/null 2>&1; then
  grep -E 'Found [0-9]+ \$equiv cells|Of those cells|Equivalence successfully proven' $work/equiv.log
  echo "PASS $module equals its text at $revision"
elif grep -q 'unproven \$equiv cells' $work/equiv.log; then
  grep -E 'Found [0-9]+ \$equiv cells|Of those cells' $work/equiv.log
  grep -m 20 'Unproven \$equiv' $work/equiv.log || true
  grep -E 'Found a total of [0-9]+ unproven \$equiv cells' $work/equiv.log || true
  echo "FAIL $module differs from its text at $revision"
  exit 1
else
  grep -m 20 ERROR $work/equiv.log || true
  echo "FAIL $module: the proof against $revision did not finish"
  exit 2
fi
