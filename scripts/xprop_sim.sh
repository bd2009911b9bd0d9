#!/usr/bin/env bash
# Four-state reset simulation of lbt_engine in Icarus
# Usage: scripts/xprop_sim.sh [RTL file that replaces the design file of the same name ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XPROP_SIM_DIR:-${TMPDIR:-/tmp}/xprop_sim.$$}

fail() {
  echo "$1"
  echo "XPROP FAIL"
  exit 1
}

for tool in iverilog vvp python3 timeout sed; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done

# Icarus 12 leaves the delayed nets of the kit cells' timing checks undriven, and the cells' functions read them.
for tool in iverilog vvp; do
  major=$("$tool" -V 2>&1 | sed -n 's/^Icarus Verilog.* version \([0-9]*\)\..*/\1/p' | head -n 1)
  [[ ${major:-0} -ge 13 ]] || fail "$tool $(command -v "$tool") is not Icarus 13 or later (major version '${major:-none}')"
done
mkdir -p "$work" || fail "cannot create $work"

# design files in the order of design.json
[[ -f $root/design.json ]] || fail "missing $root/design.json"
mapfile -t design_files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/design.json") || fail "cannot read the file list of design.json"
[[ ${#design_files[@]} -gt 0 ]] || fail "design.json lists no files"

sources=("$root/tb/lbt_xprop_tb.sv")
for name in "${design_files[@]}"; do
  sources+=("$root/$name")
done

# replacements, matched by file name
for replacement in "$@"; do
  [[ -f $replacement ]] || fail "missing replacement file: $replacement"
  matched=0
  for index in "${!sources[@]}"; do
    if [[ $(basename "${sources[$index]}") == $(basename "$replacement") ]]; then
      sources[$index]=$(realpath "$replacement")
      matched=1
    fi
  done
  [[ $matched -eq 1 ]] || fail "no design file is named like $replacement"
  echo "replaced: $(basename "$replacement") by $(realpath "$replacement")"
done

for macro in "$root"/models/*.sv; do
  sources+=("$macro")
done

# kit cell models
models=$("$root/scripts/cell_models.sh" "$work/cells" "R SL L" AO_RVT_TT_201020 INVBUF_RVT_TT_201020 \
  OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020) || fail "cannot prepare the kit cell models"
mapfile -t models <<< "$models"
sources+=("${models[@]}")

for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "missing source: $source"
done
echo "work folder: $work"

# build and run
iverilog -g2012 -s lbt_xprop_tb -o "$work/lbt_xprop_tb.vvp" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { grep -vE 'sorry: (constant selects|ifnone)' "$work/build.log" | head -n 40; fail "Icarus build failed"; }
timeout 900 vvp -n "$work/lbt_xprop_tb.vvp" > "$work/run.log" 2>&1
status=$?

# A run passes only if the simulator exits cleanly and its last verdict line is XPROP PASS.
grep -E '^(power-up|after|rst_|hresetn|hrdata|checked|output|resets|transfers|XPROP ERROR|[0-9]+ more)' "$work/run.log"
verdict=$(grep -E '^XPROP (PASS|FAIL)$' "$work/run.log" | tail -n 1)
[[ $status -eq 0 && $verdict == "XPROP PASS" ]] || fail "simulation failed (status $status, verdict '${verdict:-none}')"
echo "XPROP PASS"
