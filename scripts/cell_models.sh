#!/usr/bin/env bash
# Kit cell models for simulation
# Usage: scripts/cell_models.sh OUTPUT_FOLDER "FLAVOURS" LIBRARY ...
# FLAVOURS holds R, SL or L. A library is named as in the kit's files (SEQ_RVT_TT_220101).
# The model files are printed one a line, in the order of the libraries and then of the flavours.
set -uo pipefail

fail() {
  echo "cell_models: $1" >&2
  exit 1
}

[[ $# -ge 3 ]] || fail "usage: cell_models.sh OUTPUT_FOLDER \"FLAVOURS\" LIBRARY ..."
output=$1
flavours=$2
shift 2

[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$output" || fail "cannot create $output"

# The kit ships behavioural models for the RVT cells only. The SLVT and LVT cells have the same
# functions, so run-time copies are renamed to their SLVT and LVT names.
for library in "$@"; do
  model=$stdcell/asap7sc7p5t_$library.v
  [[ -f $model ]] || fail "missing kit model: $model"
  for flavour in $flavours; do
    case $flavour in
      R)  echo "$model" ;;
      SL) threshold=SLVT ;;
      L)  threshold=LVT ;;
      *)  fail "unknown flavour: $flavour" ;;
    esac
    [[ $flavour == R ]] && continue
    copy=$output/asap7sc7p5t_${library/RVT/$threshold}.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy" || fail "cannot copy $model"
    echo "$copy"
  done
done
