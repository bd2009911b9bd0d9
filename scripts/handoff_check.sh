#!/usr/bin/env bash
# Read-back of the hand-off views, each in the tool that uses it
# Usage: scripts/handoff_check.sh [hand-off folder, default build/handoff]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(realpath -m "${1:-$root/build/handoff}")
top=${TOP:-lbt_engine}
work=$handoff/check
corners=(SS TT FF)
modes=(func shift capture)
liberty_modes=(func shift)

fail() {
  echo "$1"
  echo "HANDOFF CHECK FAIL"
  exit 1
}

for tool in openroad yosys tclsh timeout python3 sed awk; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
[[ -d $handoff ]] || fail "missing hand-off folder: $handoff"

# Liberty views: lbt_engine_ss.lib for functional mode, lbt_engine_shift_ss.lib for shift
liberty_views=()
for mode in "${liberty_modes[@]}"; do
  for corner in "${corners[@]}"; do
    if [[ $mode == func ]]; then
      liberty_views+=("${corner,,}")
    else
      liberty_views+=("${mode}_${corner,,}")
    fi
  done
done

views=("$top.gds" "$top.lef" "$top.v" "$top.spef" "$top.scan_chains.txt")
for liberty in "${liberty_views[@]}"; do
  views+=("${top}_$liberty.lib")
done
for mode in "${modes[@]}"; do
  views+=("$top.$mode.sdc")
done
for view in "${views[@]}"; do
  [[ -s $handoff/$view ]] || fail "missing or empty view: $handoff/$view"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
echo "hand-off folder: $handoff"

# A read-back passes when the tool exits 0, prints no error or warning, and gives its summary line
failed=()
run() {
  local name=$1
  shift
  local log=$work/$name.log
  timeout 900 "$@" > "$log" 2>&1
  local status=$?
  local problems
  problems=$(grep -E '^\[(ERROR|WARNING)|^(Error|ERROR|Warning)[: ]' "$log" | head -n 5)
  local summary
  summary=$(grep -E '^handoff check: ' "$log")
  if [[ $status -ne 0 || -n $problems || -z $summary ]]; then
    echo "$name: FAIL (exit $status, log $log)"
    [[ -n $problems ]] && echo "$problems"
    tail -n 3 "$log"
    failed+=("$name")
  else
    echo "$name: PASS"
    echo "$summary"
  fi
}

export HANDOFF_DIR=$handoff HANDOFF_WORK=$work TOP=$top
openroad_check=(openroad -no_init -no_splash -threads 1 -exit "$root/scripts/handoff_check.tcl")

for liberty in "${liberty_views[@]}"; do
  HANDOFF_CHECK=abstract HANDOFF_LIBERTY=$liberty run "abstract_$liberty" "${openroad_check[@]}"
done

# Netlist in Yosys, with the kit's cells and the macros as black boxes from their Liberty
liberty=$(echo 'source flow/settings.tcl; puts [join [concat [stdcell_liberty SS] [macro_liberty]] \n]' | (cd "$root" && tclsh))
[[ -n $liberty ]] || fail "no Liberty listed by flow/settings.tcl"
script=$work/netlist.ys
{
  for file in $liberty; do
    echo "read_liberty -lib $file"
  done
  echo "read_verilog $handoff/$top.v"
  echo "hierarchy -check -top $top"
  echo "select -assert-min 1 $top/c:*"
  echo "log handoff check: $top.v in Yosys, hierarchy -check clean on $(wc -l <<< "$liberty") Liberty files as black boxes"
  echo "stat -top $top"
} > "$script"
run netlist yosys -s "$script"
grep -E '^ +[0-9]+ cells$' "$work/netlist.log" | tail -n 1

for mode in "${modes[@]}"; do
  HANDOFF_CHECK=mode HANDOFF_MODE=$mode run "mode_$mode" "${openroad_check[@]}"
done

# Supply pins of the Liberty views, which OpenSTA has read above
supply_check=(python3 "$root/scripts/liberty_pg_pins.py" check)
for liberty in "${liberty_views[@]}"; do
  name=supply_$liberty
  if "${supply_check[@]}" "$handoff/${top}_$liberty.lib" > "$work/$name.log" 2>&1; then
    echo "$name: PASS"
    cat "$work/$name.log"
  else
    echo "$name: FAIL (log $work/$name.log)"
    head -n 5 "$work/$name.log"
    failed+=("$name")
  fi
done

# Copies of the SS view without the supply groups, and without one pin's related ground, which
# the supply check must reject by name
good=$handoff/${top}_ss.lib
stripped=$work/${top}_ss_no_supply.lib
sed -e '/voltage_map *(/d' -e '/related_power_pin *:/d' -e '/related_ground_pin *:/d' -e '/pg_pin *(/,/}/d' "$good" > "$stripped"
one_pin=$work/${top}_ss_scan_en_no_ground.lib
awk '/pin\("scan_en"\)/ { inside = 1 } inside && /related_ground_pin/ { inside = 0; next } { print }' "$good" > "$one_pin"
negatives=("$stripped|no pg_pin VDD" "$one_pin|pin scan_en: no related_ground_pin")
for negative in "${negatives[@]}"; do
  file=${negative%%|*}
  expected=${negative#*|}
  name=supply_negative_$(basename "$file" .lib)
  "${supply_check[@]}" "$file" > "$work/$name.log" 2>&1
  status=$?
  if cmp -s "$good" "$file"; then
    echo "$name: FAIL (the bad copy equals the view)"
    failed+=("$name")
  elif [[ $status -ne 1 ]] || grep -q '^Traceback' "$work/$name.log"; then
    echo "$name: FAIL (exit $status on $file, log $work/$name.log)"
    failed+=("$name")
  elif grep -qF "$expected" "$work/$name.log"; then
    echo "$name: PASS (rejected as expected: $(grep -F "$expected" "$work/$name.log" | head -n 1))"
  else
    echo "$name: FAIL (rejected, but without \"$expected\", log $work/$name.log)"
    failed+=("$name")
  fi
done

if [[ ${#failed[@]} -gt 0 ]]; then
  fail "failed: ${failed[*]}"
fi
echo "HANDOFF CHECK PASS"
