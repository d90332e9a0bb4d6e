#!/bin/bash
# Folded RTL against release 1.1's patched copy and release 1.0's partition sources
# usage: fold_check.sh [RTL_FOLDER]
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=$(realpath "${1:-rtl}")
patched_release=91b9ffb
partition_release=69974f5
patch_file=eco/release_1_1_rtl.patch
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

stop() {
  echo "FAIL fold check: $1"
  exit 1
}

# Release commits
for tool in git patch python3; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
for revision in $patched_release $partition_release; do
  git rev-parse --verify --quiet "$revision^{commit}" > /dev/null || stop "commit $revision is not in this repository"
done
git cat-file -e "$patched_release:$patch_file" 2> /dev/null || stop "$patch_file is missing at $patched_release"
[ -d "$rtl" ] || stop "$rtl is not a folder"

# Release 1.1's patched copy, built as the ECO built it
mkdir $work/patched $work/released
git archive $patched_release rtl | tar -x -C $work/patched
git show "$patched_release:$patch_file" > $work/release_1_1.patch
patch -p1 -s --no-backup-if-mismatch -d $work/patched < $work/release_1_1.patch || stop "$patch_file does not apply to the rtl/ of $patched_release"
git archive $partition_release rtl | tar -x -C $work/released

# Partition sources, as the released design file and today's both list them
git show $partition_release:designs/aperture_channel.json > $work/released.json
partition=$(python3 - $work/released.json designs/aperture_channel.json <<'PYTHON'
import json
import os
import sys

names = set()
for path in sys.argv[1:]:
    names.update(os.path.basename(name) for name in json.load(open(path))["files"])
print(" ".join(sorted(names)))
PYTHON
)
[ -n "$partition" ] || stop "no partition sources listed"
case " $partition " in
  *" lamoille_pkg.sv "*) ;;
  *) stop "lamoille_pkg.sv is not among the partition sources" ;;
esac

findings=0
finding() {
  echo "FAIL: $1"
  findings=$((findings + 1))
}

# Same set of files
(cd $work/patched/rtl && ls) > $work/patched.list
(cd "$rtl" && ls) > $work/folded.list
if ! diff $work/patched.list $work/folded.list > $work/list.diff; then
  finding "the files of $rtl differ from those of release 1.1's patched copy"
  cat $work/list.diff
fi

# Partition sources byte for byte as released
for name in $partition; do
  if [ ! -f "$rtl/$name" ] || ! cmp -s "$rtl/$name" $work/released/rtl/$name; then
    finding "$name differs from release 1.0 ($partition_release)"
  fi
done

# Top-only sources as in the patched copy
for name in $(cat $work/patched.list); do
  case " $partition " in
    *" $name "*) continue ;;
  esac
  [ "$name" = axil_regs.sv ] && continue
  if [ ! -f "$rtl/$name" ]; then
    finding "$name is missing"
  elif ! cmp -s "$rtl/$name" $work/patched/rtl/$name; then
    finding "$name differs from release 1.1's patched copy"
    diff "$work/patched/rtl/$name" "$rtl/$name" | head -20 || true
  fi
done

# The register file differs in the ID value alone. Lines that hold only a comment are left
# out of the comparison, so the comment that names the release may change with it.
old_id="localparam logic [31:0] RELEASE_ID = 32'h4C42_0101;"
new_id="localparam logic [31:0] RELEASE_ID = 32'h4C42_0200;"
if [ "$(grep -cF "$old_id" $work/patched/rtl/axil_regs.sv)" != 1 ]; then
  finding "release 1.1's patched axil_regs.sv does not set RELEASE_ID to 0x4C42_0101 exactly once"
elif [ ! -f "$rtl/axil_regs.sv" ]; then
  finding "axil_regs.sv is missing"
else
  grep -vE '^\s*//' $work/patched/rtl/axil_regs.sv | sed "/RELEASE_ID = 32'h4C42_0101;/s/_0101;/_0200;/" > $work/expected.sv
  grep -vE '^\s*//' "$rtl/axil_regs.sv" > $work/folded.sv
  if [ "$(grep -cF "$new_id" "$rtl/axil_regs.sv")" != 1 ]; then
    finding "axil_regs.sv does not set RELEASE_ID to 0x4C42_0200 exactly once"
  fi
  if ! diff $work/expected.sv $work/folded.sv > $work/register.diff; then
    finding "axil_regs.sv differs from release 1.1's patched copy in more than the ID"
    head -20 $work/register.diff
  fi
  echo "axil_regs.sv against release 1.1's patched copy:"
  diff "$work/patched/rtl/axil_regs.sv" "$rtl/axil_regs.sv" || true
fi

count=$(wc -w <<< "$partition")
if [ $findings -gt 0 ]; then
  noun=differences
  [ $findings -eq 1 ] && noun=difference
  echo "FAIL fold check: $findings $noun in $rtl"
  exit 1
fi
echo "PASS fold check: $rtl is release 1.1's patched copy ($patched_release with $patch_file) but for" \
  "RELEASE_ID 0x4C42_0200, and its $count partition sources are those of $partition_release"
