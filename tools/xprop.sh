#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# XPROP_SOURCES holds rtl/ and tb/, the released ones or the patched copies of release 1.1
sources=${XPROP_SOURCES:-.}
bench=tests/xprop_tb.sv
work=${XPROP_WORK:-build/xprop}
mkdir -p "$work"
files=$work/files.f

# identifier that the bench reads back
options=()
if [ -n "${XPROP_ID:-}" ]; then
  options+=("-GID_VALUE=$XPROP_ID")
fi

# the RTL, or the netlists given as arguments with the kit's cell models
if [ $# -eq 0 ]; then
  {
    echo "$sources/rtl/rtu_pkg.sv"
    ls "$sources"/rtl/rtu_*.sv | grep -v rtu_pkg.sv
    ls "$sources"/rtl/macros/*.sv
    echo "$sources/tb/cells/ICGx1_ASAP7_75t_L.sv"
    echo "$bench"
  } > "$files"
else
  # The kit models only the RVT cells, so each is copied under the LVT and SLVT names as well.
  cells=$work/cells
  mkdir -p "$cells"
  for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$model" .v)
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$cells/${name/RVT/LVT}.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$cells/${name/RVT/SLVT}.v"
  done
  {
    printf '%s\n' "$@"
    ls "$cells"/*.v
    ls "$sources"/rtl/macros/*.sv
    echo "$bench"
  } > "$files"
  options+=(-nospecify)
fi

poppy sim -f "$files" "${options[@]}" --top xprop_tb --seed 1 --threads 1
