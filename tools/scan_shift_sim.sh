#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
shift
netlists=()
plusargs=()
for argument in "$@"; do
  if [[ $argument == +* ]]; then
    plusargs+=("$argument")
  else
    netlists+=("$argument")
  fi
done

# The kit models only the RVT cells, so each is copied under the LVT and SLVT names as well. Flop and latch
# outputs get 10 ps, so that a flop behind a deeper clock tree or a clock gate never takes its neighbour's new
# value at the same edge.
cells=build/checks/cells
mkdir -p "$cells"
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/{asap7sc7p5t_*_RVT_*.v,empty.v}; do
  name=$(basename "$model" .v)
  for suffix in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
        "$model" > "$cells/${name}_$suffix.v"
  done
done

files=$work/files.f
{
  printf '%s\n' "${netlists[@]}"
  ls "$cells"/*.v
  ls rtl/macros/*.sv
  echo "$work/scan_shift_tb.sv"
} > "$files"

poppy sim -f "$files" -nospecify --timescale 1ns/10ps --top scan_shift_tb --seed 1 --threads "${SCAN_SHIFT_THREADS:-4}" "${plusargs[@]}"
