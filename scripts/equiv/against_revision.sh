#!/bin/bash
# Sequential equivalence of one RTL module against its text at an earlier revision
# usage: against_revision.sh [--patch PATCH] REVISION MODULE [NEW_FILE]
# With --patch, the reference is the revision's rtl/ with PATCH (a path at that revision)
# applied, as an ECO's patched copy is built.
set -euo pipefail
cd "$(dirname "$0")/../.."

patch_file=""
if [ "${1:-}" = "--patch" ]; then
  patch_file=$2
  shift 2
fi
revision=$1
module=$2
new_file=${3:-rtl/$module.sv}
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

# Reference text
for tool in git patch yosys; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $module: $tool is not installed"
    exit 2
  fi
done
if ! git rev-parse --verify --quiet "$revision^{commit}" > /dev/null; then
  echo "FAIL $module: revision $revision is not in this repository"
  exit 2
fi
mkdir $work/reference
git archive "$revision" rtl | tar -x -C $work/reference
if [ -n "$patch_file" ]; then
  git show "$revision:$patch_file" > $work/reference.patch
  if ! patch -p1 -s -d $work/reference < $work/reference.patch; then
    echo "FAIL $module: $patch_file of $revision does not apply to its rtl/"
    exit 2
  fi
  revision="$revision with $patch_file"
fi
sed "s/^module $module\b/module ${module}_gold/" $work/reference/rtl/$module.sv > $work/gold.sv

# Registers are matched by name, so a register that only the new text has is proven by
# unrolling a few cycles back from the outputs.
cat > $work/equiv.ys <<SCRIPT
read_slang rtl/lamoille_pkg.sv $work/gold.sv $new_file --top ${module}_gold --top $module
proc
opt_clean
async2sync
equiv_make ${module}_gold $module equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT

# A proof that stops before equiv_status has not compared anything, so it fails apart from
# a difference.
if yosys -q -l $work/equiv.log $work/equiv.ys > /dev/null 2>&1; then
  grep -E 'Found [0-9]+ \$equiv cells|Of those cells|Equivalence successfully proven' $work/equiv.log
  echo "PASS $module equals its text at $revision"
elif grep -q 'unproven \$equiv cells' $work/equiv.log; then
  grep -E 'Found [0-9]+ \$equiv cells|Of those cells' $work/equiv.log
  grep 'Unproven \$equiv' $work/equiv.log | head -20
  grep -E 'Found [0-9]+ unproven \$equiv cells' $work/equiv.log | tail -1
  echo "FAIL $module differs from its text at $revision"
  exit 1
else
  grep ERROR $work/equiv.log | head -20
  echo "FAIL $module: the proof against $revision did not finish"
  exit 2
fi
