#!/usr/bin/env bash
# Capture simulation of both clock controllers: Icarus first, then Verilator if Icarus passes.
# Usage: scripts/occ_sim.sh [controller source, default rtl/lbt_occ.sv]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
occ_source=$(realpath "${1:-$root/rtl/lbt_occ.sv}")
work=${OCC_SIM_DIR:-${TMPDIR:-/tmp}/occ_sim.$$}
verilator_seeds="1 2 3"

fail() {
  echo "$1"
  echo "OCC FAIL"
  exit 1
}

# tools and kit models
for tool in iverilog vvp verilator; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
# The controller uses SLVT cells only
models=$("$root/scripts/cell_models.sh" "$work/cells" SL SEQ_RVT_TT_220101 AO_RVT_TT_201020) \
  || fail "cannot prepare the kit cell models"
mapfile -t models <<< "$models"

sources=(
  "$root/tb/occ_tb.sv"
  "$occ_source"
  "$root/rtl/lbt_sync.sv"
  "${models[@]}"
)
echo "controller source: $occ_source"
echo "work folder: $work"

# A run passes only if the simulator exits cleanly and its last verdict line is OCC PASS.
judge() {
  local log=$1
  local status=$2
  local verdict
  verdict=$(grep -E '^OCC (PASS|FAIL)$' "$log" | tail -n 1)
  grep -E '^(seed|PLL|trials|controller|tclk|errors)' "$log"
  [[ $status -eq 0 && $verdict == "OCC PASS" ]]
}

# Icarus, four-state, registers start unknown
iverilog -g2012 -s occ_tb -o "$work/occ_tb.vvp" "${sources[@]}" > "$work/icarus_build.log" 2>&1 \
  || { cat "$work/icarus_build.log"; fail "Icarus build failed"; }
timeout 600 vvp -n "$work/occ_tb.vvp" > "$work/icarus.log" 2>&1
status=$?
echo "== Icarus"
judge "$work/icarus.log" $status || { grep ERROR "$work/icarus.log" | head -n 20; fail "Icarus run failed (status $status)"; }

# Verilator, two-state, registers start random
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
  --top-module occ_tb -Mdir "$work/verilator" -o occ_tb "${sources[@]}" > "$work/verilator_build.log" 2>&1 \
  || { tail -n 30 "$work/verilator_build.log"; fail "Verilator build failed"; }
for seed in $verilator_seeds; do
  timeout 600 "$work/verilator/occ_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
    > "$work/verilator_$seed.log" 2>&1
  status=$?
  echo "== Verilator, seed $seed"
  judge "$work/verilator_$seed.log" $status \
    || { grep ERROR "$work/verilator_$seed.log" | head -n 20; fail "Verilator run failed (seed $seed, status $status)"; }
done

echo "OCC PASS"
