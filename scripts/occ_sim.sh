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
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/cells" || fail "cannot create $work"

# The kit ships behavioural models for the RVT cells only. The SLVT cells in the controller have the
# same functions, so run-time copies are renamed to their SLVT names.
for library in SEQ_RVT_TT_220101 AO_RVT_TT_201020; do
  source_model=$stdcell/asap7sc7p5t_$library.v
  [[ -f $source_model ]] || fail "missing kit model: $source_model"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$source_model" > "$work/cells/asap7sc7p5t_${library/RVT/SLVT}.v"
done

sources=(
  "$root/tb/occ_tb.sv"
  "$occ_source"
  "$root/rtl/lbt_sync.sv"
  "$work/cells/asap7sc7p5t_SEQ_SLVT_TT_220101.v"
  "$work/cells/asap7sc7p5t_AO_SLVT_TT_201020.v"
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
