#!/bin/bash
# Template histogram against its text at an earlier revision, by k-induction on a miter
# usage: template_proof.sh REVISION [NEW_FILE]
set -euo pipefail
cd "$(dirname "$0")/../.."

revision=$1
new_file=$(realpath "${2:-rtl/template_histogram.sv}")
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

git show "$revision:rtl/template_histogram.sv" \
  | sed 's/^module template_histogram\b/module template_histogram_gold/' > $work/gold.sv
cp "$new_file" $work/new.sv

# Each gated register becomes a register with its gate's enable, in both texts alike, so that
# one clock steps the proof. The enable is read from the gate's own connection.
for text in $work/gold.sv $work/new.sv; do
  python3 - $text <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
gates = re.findall(r"clock_gate\s+\w+\s*\((.*?)\);", text, re.S)
if not gates:
    sys.exit(f"no clock gate found in {path}")
for ports in gates:
    enable = re.search(r"\.enable\s*\((.*?)\),\s*\.test_enable", ports, re.S).group(1).strip()
    test = re.search(r"\.test_enable\s*\((.*?)\)", ports, re.S).group(1).strip()
    clock = re.search(r"\.gated_clk\s*\((.*?)\)", ports, re.S).group(1).strip()
    pattern = rf"@\(posedge {clock}\)"
    if not re.search(pattern, text):
        sys.exit(f"gated clock {clock} drives no register in {path}")
    text = re.sub(pattern, f"@(posedge clk_core) if (({enable}) || ({test}))", text)
if re.search(r"posedge \w+_clock\b", text):
    sys.exit(f"a gated register in {path} is not rewritten")
open(path, "w").write(text)
PYTHON
done

# The gates' outputs are then unread, and the kit cell inside them is left out.
cat > $work/clock_gate.sv <<'MODEL'
module clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
  assign gated_clk = clk;
endmodule
MODEL

# Three runs side by side. k-induction at depth 7 splits into its base case, bounded model
# checking from reset by ABC's bmc3, and its induction step alone, by smtbmc with yices; and
# ABC's pdr tries the property unbounded. The base case by smtbmc had not finished in two hours
# on this miter at depth 10. The induction step at depth 10 succeeded with six steps assumed,
# so depth 7 covers it, and bmc3 took about 16 minutes to frame 7 and doubles a frame.
# The proof holds if pdr passes, or if both the base case and the induction step pass; a
# counterexample from any run fails it, and so does a run that ends undecided.
write_task() {
  local name=$1 mode=$2 engine=$3
  cat > $work/$name.sby <<SBY
[options]
mode $mode
depth 7

[engines]
$engine

[script]
read_slang lamoille_pkg.sv clock_gate.sv gold.sv new.sv template_miter.sv --top template_miter
prep -top template_miter
async2sync

[files]
rtl/lamoille_pkg.sv
$work/clock_gate.sv
$work/gold.sv
$work/new.sv
scripts/equiv/template_miter.sv
SBY
}
write_task basecase bmc "abc bmc3"
write_task induction prove "smtbmc --induction yices"
write_task pdr prove "abc pdr"

runs="basecase induction pdr"
for name in $runs; do
  timeout 7200 sby -f -d $work/$name $work/$name.sby > $work/$name.log 2>&1 &
  eval "pid_$name=\$!"
done
trap 'kill $pid_basecase $pid_induction $pid_pdr 2>/dev/null; rm -rf $work' EXIT

finished() { ! kill -0 "$(eval echo \$pid_$1)" 2>/dev/null; }
passed() {
  case $1 in
    induction) grep -q "returned pass for induction" $work/induction.log ;;
    *) grep -q "DONE (PASS" $work/$1.log ;;
  esac
}
verdict=""
while [ -z "$verdict" ]; do
  sleep 20
  for name in $runs; do
    if grep -q "DONE (FAIL" $work/$name.log; then
      verdict="FAIL: $name found a counterexample"
    fi
  done
  if [ -z "$verdict" ]; then
    if finished pdr && passed pdr; then
      verdict="PASS: pdr proved the property"
    elif finished basecase && passed basecase && finished induction && passed induction; then
      verdict="PASS: base case and induction step at depth 7"
    elif finished basecase && finished induction && finished pdr; then
      verdict="FAIL: every run ended undecided or timed out"
    fi
  fi
done
for name in $runs; do
  echo "$name: $(grep -E "DONE|returned" $work/$name.log | tail -1)"
done
echo "$verdict"
case $verdict in
  PASS*) echo "PASS template_histogram equals its text at $revision" ;;
  *) echo "FAIL template_histogram differs from its text at $revision, or the proof did not finish"
     exit 1 ;;
esac
