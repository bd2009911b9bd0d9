#!/usr/bin/env bash
# Capture simulation of both clock controllers
# Usage: scripts/occ_sim.sh [controller source, default rtl/lbt_occ.sv]
#        scripts/occ_sim.sh --netlist [final netlist, default build/lbt_engine/6_final.v]
#        scripts/occ_sim.sh --fault sync_stage|enable_high|output_and_gate
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${OCC_SIM_DIR:-${TMPDIR:-/tmp}/occ_sim.$$}
verilator_seeds="1 2 3"
faults="sync_stage enable_high output_and_gate"
mode=rtl
fault=""
netlist=""
occ_source=$root/rtl/lbt_occ.sv
sync_source=$root/rtl/lbt_sync.sv

case ${1:-} in
  --netlist)
    mode=netlist
    netlist=${2:-$root/build/lbt_engine/6_final.v}
    ;;
  --fault)
    mode=fault
    fault=${2:-}
    ;;
  -*)
    echo "unknown option $1"
    echo "OCC FAIL"
    exit 1
    ;;
  ?*)
    occ_source=$1
    ;;
esac

fail() {
  echo "$1"
  echo "OCC FAIL"
  exit 1
}

for tool in iverilog vvp verilator timeout sed grep cmp; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
mkdir -p "$work" || fail "cannot create $work"
occ_source=$(realpath "$occ_source")
echo "work folder: $work"

# A run passes only if the simulator exits cleanly and its last verdict line is OCC PASS.
judge() {
  local log=$1
  local status=$2
  local verdict
  verdict=$(grep -E '^OCC (PASS|FAIL)$' "$log" | tail -n 1)
  grep -E '^(seed|PLL|trials|delays|metastable|controller|tclk|errors)' "$log"
  [[ $status -eq 0 && $verdict == "OCC PASS" ]]
}

# Icarus, four-state, registers start unknown
icarus_run() {
  local name=$1
  shift
  iverilog -g2012 -s occ_tb -o "$work/$name.vvp" "$@" > "$work/${name}_build.log" 2>&1 \
    || { cat "$work/${name}_build.log"; fail "Icarus build failed ($name)"; }
  timeout 900 vvp -n "$work/$name.vvp" ${plusargs[@]+"${plusargs[@]}"} > "$work/$name.log" 2>&1
}

# Planted faults, each in a copy of the RTL
if [[ $mode == fault ]]; then
  [[ " $faults " == *" $fault "* ]] || fail "unknown fault '$fault', one of: $faults"
  mkdir -p "$work/fault" || fail "cannot create $work/fault"
  cp "$occ_source" "$work/fault/lbt_occ.sv" && cp "$sync_source" "$work/fault/lbt_sync.sv" || fail "cannot copy the RTL"
  case $fault in
    sync_stage)
      # every synchronizer drives its output from the first stage
      sed -i 's/assign data_out = stage_last;/assign data_out = stage1;/' "$work/fault/lbt_sync.sv"
      changed=$work/fault/lbt_sync.sv
      original=$sync_source
      ;;
    enable_high)
      sed -i '/u_output_gate (/,/);/s/\.ENA  (output_enable)/.ENA  (1'"'"'b1)/' "$work/fault/lbt_occ.sv"
      changed=$work/fault/lbt_occ.sv
      original=$occ_source
      ;;
    output_and_gate)
      # a plain AND gate in place of the output gate's latch
      sed -i '/ICGx4_ASAP7_75t_SL u_output_gate (/,/);/c\  assign clk_out = merged_clk \& output_enable;' "$work/fault/lbt_occ.sv"
      changed=$work/fault/lbt_occ.sv
      original=$occ_source
      ;;
  esac
  cmp -s "$changed" "$original" && fail "fault $fault: the copy is unchanged, so the RTL no longer matches the fault's edit"
  diff "$original" "$changed"
  models=$("$root/scripts/cell_models.sh" "$work/cells" SL SEQ_RVT_TT_220101 AO_RVT_TT_201020) \
    || fail "cannot prepare the kit cell models"
  mapfile -t models <<< "$models"
  plusargs=()
  icarus_run fault_$fault "$root/tb/occ_tb.sv" "$work/fault/lbt_occ.sv" "$work/fault/lbt_sync.sv" "${models[@]}"
  status=$?
  echo "== Icarus, fault $fault"
  if judge "$work/fault_$fault.log" $status; then
    echo "fault $fault: OCC PASS, the fault was missed"
    exit 1
  fi
  grep -m 10 ERROR "$work/fault_$fault.log"
  grep -q -E '^OCC FAIL$' "$work/fault_$fault.log" || fail "fault $fault: no verdict (status $status)"
  echo "fault $fault: OCC FAIL as expected, the fault was detected"
  exit 0
fi

# Netlist: the controllers' cells from the final netlist, with SDF from its parasitics
if [[ $mode == netlist ]]; then
  for tool in openroad; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
  done
  # Icarus 12 leaves the delayed nets of the kit cells' timing checks undriven, and the cells' functions read them.
  for tool in iverilog vvp; do
    major=$("$tool" -V 2>&1 | sed -n 's/^Icarus Verilog.* version \([0-9]*\)\..*/\1/p' | head -n 1)
    [[ ${major:-0} -ge 13 ]] || fail "$tool is not Icarus 13 or later (major version '${major:-none}')"
  done
  [[ -f $netlist ]] || fail "missing netlist: $netlist"
  netlist=$(realpath "$netlist")
  parasitics=${netlist%.v}.spef
  [[ -f $parasitics ]] || fail "missing parasitics: $parasitics"
  echo "netlist: $netlist"
  echo "parasitics: $parasitics"

  OCC_NETLIST=$netlist OCC_SPEF=$parasitics OCC_WORK=$work \
    timeout 900 openroad -no_init -no_splash -threads 3 -exit -log "$work/netlist.log" \
    "$root/scripts/occ_netlist.tcl" > /dev/null 2>&1
  status=$?
  grep -E '^\[ERROR|^Error|occ netlist:' "$work/netlist.log"
  [[ $status -eq 0 ]] || fail "netlist step failed (status $status)"
  for output in occ_core_cells.v occ_smp_cells.v occ_core_cells.SS.sdf occ_core_cells.FF.sdf \
      occ_smp_cells.SS.sdf occ_smp_cells.FF.sdf; do
    [[ -s $work/$output ]] || fail "netlist step wrote no $output"
  done
  # the whole block's SDF takes 70 MB a corner
  rm -f "$work"/lbt_engine.SS.sdf "$work"/lbt_engine.FF.sdf

  # The kit's models carry specify paths with zero delays and time in ns to 10 ps. The copies
  # run in ps to 1 fs, like the testbench and the SDF, because Icarus reads cell arcs in the
  # cell's time unit and wires in the testbench's.
  models=$("$root/scripts/cell_models.sh" "$work/cells" "R SL L" AO_RVT_TT_201020 INVBUF_RVT_TT_201020 \
    OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020) || fail "cannot prepare the kit cell models"
  mapfile -t models <<< "$models"
  mkdir -p "$work/cells_ps" || fail "cannot create $work/cells_ps"
  for index in "${!models[@]}"; do
    copy=$work/cells_ps/$(basename "${models[$index]}")
    sed 's#^`timescale 1ns/10ps#`timescale 1ps/1fs#' "${models[$index]}" > "$copy" || fail "cannot copy ${models[$index]}"
    grep -q 'timescale 1ps/1fs' "$copy" || fail "no timescale replaced in ${models[$index]}"
    models[$index]=$copy
  done

  # A clk_out edge may follow its source edge by up to 400 ps, less than the PLL clocks' half
  # periods, and its width may differ from the source's by the path's rise and fall difference.
  for corner in SS FF; do
    plusargs=(+corner=$corner +latency_limit=400 +width_tolerance=25)
    icarus_run netlist_$corner -gspecify -ginterconnect -DOCC_NETLIST \
      -DOCC_CORE_MODULE=occ_core_cells -DOCC_SMP_MODULE=occ_smp_cells \
      -DOCC_SDF_CORE=\""$work/occ_core_cells.$corner.sdf"\" -DOCC_SDF_SMP=\""$work/occ_smp_cells.$corner.sdf"\" \
      "$root/tb/occ_tb.sv" "$work/occ_core_cells.v" "$work/occ_smp_cells.v" "${models[@]}"
    status=$?
    echo "== Icarus, final netlist, layout delays at $corner (cell arcs and wires from SDF, no timing checks)"
    if grep -E 'SDF (ERROR|WARNING)|sdf_annotate' "$work/netlist_$corner.log"; then
      fail "the SDF of $corner was not annotated in full"
    fi
    judge "$work/netlist_$corner.log" $status \
      || { grep ERROR "$work/netlist_$corner.log" | head -n 20; fail "netlist run failed at $corner (status $status)"; }
  done
  echo "OCC PASS"
  exit 0
fi

# RTL, Icarus with the metastability model and then Verilator. The controller uses SLVT cells only.
models=$("$root/scripts/cell_models.sh" "$work/cells" SL SEQ_RVT_TT_220101 AO_RVT_TT_201020) \
  || fail "cannot prepare the kit cell models"
mapfile -t models <<< "$models"
sources=("$root/tb/occ_tb.sv" "$occ_source" "$sync_source" "${models[@]}")
echo "controller source: $occ_source"

plusargs=()
icarus_run icarus "${sources[@]}"
status=$?
echo "== Icarus"
judge "$work/icarus.log" $status || { grep ERROR "$work/icarus.log" | head -n 20; fail "Icarus run failed (status $status)"; }

# Verilator, two-state, registers start random, no metastability model
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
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
