# Shared steps of the gate-level checks, sourced with check and work set

gatesim=scripts/gatesim
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL $check: $*"
  exit 1
}

# A database is written out as a netlist first.
netlist_of() {
  local source=$1
  local netlist=$2
  [ -f "$source" ] || fail "$source is missing"
  if [[ $source == *.odb ]]; then
    NETLIST_DB=$source NETLIST_OUT=$netlist openroad -exit -no_init -threads 1 $gatesim/write_netlist.tcl \
      > "$netlist.log" 2>&1 || fail "netlist of $source not written, see $netlist.log"
  else
    cp "$source" "$netlist"
  fi
}

# Icarus spends minutes removing the netlists' unused wires (its nodangle pass), so it runs
# from a copy of its library folder whose vvp target leaves that pass out.
compile() {
  local output=$1
  shift
  local library
  library=$(dirname "$(readlink -f "$(command -v iverilog)")")/../lib/ivl
  [ -f "$library/vvp.conf" ] || fail "no Icarus library at $library"
  rm -rf "$work/ivl"
  mkdir -p "$work/ivl"
  ln -s "$library"/* "$work/ivl/"
  rm "$work/ivl/vvp.conf"
  grep -v nodangle "$library/vvp.conf" > "$work/ivl/vvp.conf"

  $gatesim/cell_models.sh "$work/cells.v" > "$work/cells.log" 2>&1 || fail "cell models not written, see $work/cells.log"
  iverilog -B "$work/ivl" -g2012 -DFUNCTIONAL -o "$output" "$work/cells.v" \
    $sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$@" > "$work/compile.log" 2>&1 || fail "compile failed, see $work/compile.log"
}

# The bench prints its verdict last; a time-out or a missing verdict fails.
simulate() {
  local limit=$1
  shift
  timeout "$limit" vvp -n "$@" > "$work/run.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "simulation timed out after $limit s, see $work/run.log"
  verdict=$(grep -E "^(PASS|FAIL) $check" "$work/run.log" | tail -n 1)
  [ -n "$verdict" ] || fail "no verdict from the simulation (exit $status), see $work/run.log"
}
