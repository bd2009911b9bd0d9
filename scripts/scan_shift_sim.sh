#!/usr/bin/env bash
# Scan shift simulation of the stitched lbt_engine netlist through every chain, in Icarus
# Usage: scripts/scan_shift_sim.sh [database [chain list, default scan_chains.txt beside the database]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/lbt_engine
if [[ $# -ge 1 ]]; then
  database=$1
elif [[ -f $build/6_final.odb ]]; then
  database=$build/6_final.odb
else
  database=$build/3_place.odb
fi
chain_list=${2:-$(dirname "$database")/scan_chains.txt}
work=${SCAN_SIM_DIR:-${TMPDIR:-/tmp}/scan_sim.$$}
seed=${SCAN_SIM_SEED:-1}

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

for tool in openroad iverilog vvp timeout sed grep; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done

# Icarus 12 leaves the delayed nets of the kit cells' timing checks undriven, and the cells' functions read them.
for tool in iverilog vvp; do
  major=$("$tool" -V 2>&1 | sed -n 's/^Icarus Verilog.* version \([0-9]*\)\..*/\1/p' | head -n 1)
  [[ ${major:-0} -ge 13 ]] || fail "$tool $(command -v "$tool") is not Icarus 13 or later (major version '${major:-none}')"
done

[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
[[ -f $database ]] || fail "missing database: $database"
[[ -f $chain_list ]] || fail "missing chain list: $chain_list"
database=$(realpath "$database")
chain_list=$(realpath "$chain_list")
macros=("$root"/models/*.sv)
[[ -f ${macros[0]} ]] || fail "no macro models in $root/models"
mkdir -p "$work" || fail "cannot create $work"
echo "database: $database"
echo "chain list: $chain_list"
echo "work folder: $work"

# netlist and testbench tables
rm -f "$work/lbt_engine.v" "$work/scan_sizes.svh" "$work/scan_table.svh"
SCAN_DATABASE=$database SCAN_CHAIN_LIST=$chain_list SCAN_WORK=$work \
  timeout 600 openroad -no_init -no_splash -threads 4 -exit -log "$work/netlist.log" \
  "$root/scripts/scan_netlist.tcl" > /dev/null 2>&1
status=$?
grep -E '^\[ERROR|^Error|scan netlist:' "$work/netlist.log"
[[ $status -eq 0 ]] || fail "netlist step failed (status $status)"
for output in lbt_engine.v scan_sizes.svh scan_table.svh; do
  [[ -s $work/$output ]] || fail "netlist step wrote no $output"
done

# cell models
models=$("$root/scripts/cell_models.sh" "$work/cells" "R SL L" AO_RVT_TT_201020 INVBUF_RVT_TT_201020 \
  OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020) || fail "cannot prepare the kit cell models"
mapfile -t models <<< "$models"

# Flop and latch outputs get 10 ps, while the clock tree stays at zero delay, so that a flop whose edge
# comes a few delta cycles later (behind a clock gate or deeper in the tree) cannot capture its
# neighbour's new value. The placed netlist also passed without the delay, but that rests on the
# simulator's event order.
# The gates that only feed the timing checks' conditions are dropped as well, because Icarus runs
# without timing checks here and those gates took a third of the run time.
for index in "${!models[@]}"; do
  model=${models[$index]}
  [[ $model == *_SEQ_* ]] || continue
  shift_model=$work/cells/$(basename "$model" .v)_shift.v
  sed -E -e 's/buf \((QN?), (int_fwire_IQN?)\);/buf #(0.01) (\1, \2);/' \
    -e '/Additional timing gates/,/^\s*specify/{/^\s*(and|or|not|buf) \(/d}' "$model" > "$shift_model" \
    || fail "cannot copy $model"
  grep -q 'buf #(0.01)' "$shift_model" || fail "no flop output found in $model"
  models[$index]=$shift_model
done

sources=("$root/tb/scan_shift_tb.sv" "$work/lbt_engine.v" "${macros[@]}" "${models[@]}")
for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "missing source: $source"
done

# build and run
iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift_tb.vvp" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { grep -vE 'sorry: (constant selects|ifnone)' "$work/build.log" | head -n 40; fail "Icarus build failed"; }
timeout 900 vvp -n "$work/scan_shift_tb.vvp" +seed="$seed" > "$work/run.log" 2>&1
status=$?

# A run passes only if the simulator exits cleanly and its last verdict line is SCAN PASS.
grep -E '^(chain|shift cycles|SCAN ERROR)' "$work/run.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$work/run.log" | tail -n 1)
[[ $status -eq 0 && $verdict == "SCAN PASS" ]] || fail "simulation failed (status $status, verdict '${verdict:-none}')"
echo "SCAN PASS"
