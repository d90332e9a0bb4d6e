#!/bin/bash
# Antenna check on a level's GDS, with the metal and the gates inside the SRAMs and partitions,
# which the routed database's check (check_antennas) does not see.
#
# It runs the kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) from a copy
# made here at run time, stricter in one way: a driver or diode counts for a gate only from the
# metal layer that joins it to the gate. The kit's deck gives a gate its diode's protection on
# every layer once any metal joins them, so it passes a gate whose long Metal3 is etched while
# only Metal5 reaches its driver. In the copy, a gate's ratio on a layer is 0 where diffusion
# of over 0.16 um2 is joined to it through that layer and those below, and the layer's metal
# area over the gate's area otherwise; the ratios are summed up the layers against the limit
# of 200 (Ant.b), with no larger limit for a gate with a diode.
#
#   scripts/antenna/check_antenna_gds.sh GDS TOPCELL OUT_DIR [ODB]
#
# The report scripts/antenna/antenna_report.py reads the marker database, names the instance
# at each gate from ODB where one is given, and decides: see that script.
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR [ODB]" >&2
  exit 2
fi
gds=$1
topcell=$2
out=$3
odb=${4:-}
threads=${ANTENNA_THREADS:-4}
# A whole top took under an hour; four hours is a time-out, and a time-out fails.
limit_seconds=${ANTENNA_TIMEOUT:-14400}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL antenna-gds $topcell: $*"
  exit 1
}

command -v klayout > /dev/null || fail "klayout is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
[ -s "$gds" ] || fail "no GDS at $gds"
if [ -n "$odb" ] && [ ! -s "$odb" ]; then
  fail "no database at $odb"
fi

rm -rf "$out"
mkdir -p "$out"
# klayout writes a relative report path from elsewhere, so every path is made absolute.
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
strict=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$strict"
# Each edit must have taken exactly once, or the deck is not the one this script knows.
[ "$(grep -c "put('has_diode', 0)" "$strict")" = 1 ] || fail "the deck's diode flag was not found"
[ "$(grep -c '{ "d" => diode, var => ' "$strict")" = 1 ] || fail "the deck's layer ratios were not found"
[ "$(grep -c "area(d) > 0.16 ? 0 : area(#{var}) / area" "$strict")" = 1 ] || fail "the deck's ratio expression was not found"
[ "$(grep -c "^script_dir = '$deck_dir'" "$strict")" = 1 ] || fail "the deck's folder line was not found"
[ "$(diff "$deck_dir/antenna.drc" "$strict" | grep -c '^>')" = 4 ] || fail "the copy differs from the deck in other lines"

if [ -n "$odb" ]; then
  ODB=$odb OUT=$out/instances.txt openroad -exit -no_init "$here/instances.tcl" > "$out/instances.log" 2>&1 ||
    fail "could not list the instances of $odb (see $out/instances.log)"
fi

start=$(date +%s)
status=0
timeout "$limit_seconds" klayout -b -r "$strict" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" = 124 ]; then
  fail "the deck did not finish in $limit_seconds s"
fi
[ "$status" = 0 ] || fail "klayout exited with $status (see $out/klayout.log)"
# The deck logs each rule as it starts; the last one must have run.
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck stopped before its last rule"
[ -s "$out/antenna.lyrdb" ] || fail "no marker database was written"
# A layout read without its gates or first metal (wrong layer numbers, empty cells) would give
# no marker: the deck's polygon counts of those layers must be read, and above zero.
for layer in activ_drw gatpoly_drw cont_drw metal1_drw; do
  count=$(sed -n "s/.* : $layer has \([0-9]*\) polygons$/\1/p" "$out/klayout.log" | head -n 1)
  [ -n "$count" ] || fail "the deck's log gives no polygon count of $layer"
  [ "$count" -gt 0 ] || fail "no $layer polygon was read from $gds"
  echo "$layer: $count polygons"
done

args=(--lyrdb "$out/antenna.lyrdb" --topcell "$topcell" --seconds "$seconds" --report "$out/antenna.txt")
if [ -n "$odb" ]; then
  args+=(--instances "$out/instances.txt")
fi
python3 "$here/antenna_report.py" "${args[@]}"
