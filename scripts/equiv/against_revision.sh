#!/bin/bash
# Sequential equivalence of one RTL module against its text at an earlier revision
# usage: against_revision.sh REVISION MODULE [NEW_FILE]
# scripts/equiv/MODULE.unmatched, where present, lists signals that are not matched by name
# because they were retimed; the registers and outputs downstream of them still are.
set -euo pipefail
cd "$(dirname "$0")/../.."

revision=$1
module=$2
new_file=${3:-rtl/$module.sv}
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

unmatched=scripts/equiv/$module.unmatched
touch $work/unmatched
if [ -f $unmatched ]; then
  grep -v '^#' $unmatched > $work/unmatched
fi

git show "$revision:rtl/$module.sv" | sed "s/^module $module\b/module ${module}_gold/" > $work/gold.sv

# Registers are matched by name, so a register that only the new text has is proven by
# unrolling a few cycles back from the outputs.
cat > $work/equiv.ys <<SCRIPT
read_slang rtl/lamoille_pkg.sv $work/gold.sv $new_file --top ${module}_gold --top $module
proc
opt_clean
async2sync
equiv_make -blacklist $work/unmatched ${module}_gold $module equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT

if yosys -q -l $work/equiv.log $work/equiv.ys > /dev/null 2>&1; then
  grep "Equivalence successfully proven" $work/equiv.log
  echo "PASS $module equals its text at $revision"
else
  grep -E "Unproven|ERROR" $work/equiv.log | head -20
  echo "FAIL $module differs from its text at $revision, or the proof did not finish"
  exit 1
fi
