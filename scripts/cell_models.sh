#!/bin/bash
# Kit cell models for netlist simulation
set -euo pipefail

out=${1:?usage: cell_models.sh FOLDER}
kit=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Join the RVT models
# Every flop output is given 50 ps, because clock buffers and gates add
# delta cycles in a zero-delay netlist and the next flop could otherwise
# take the new value at the same edge.
for group in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
  if [ ! -f "$kit/asap7sc7p5t_$group.v" ]; then
    echo "cells: missing $kit/asap7sc7p5t_$group.v"
    exit 1
  fi
  cat "$kit/asap7sc7p5t_$group.v"
done | sed 's/buf (\(QN*\), int_fwire_\(IQN*\));/buf #0.05 (\1, int_fwire_\2);/' > "$out/cells_R.v"
if ! grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$out/cells_R.v"; then
  echo "cells: no flop output found in the models"
  exit 1
fi

# Derive LVT and SLVT models
# The kit ships RVT models only, and the other threshold voltages differ in
# cell name alone.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells_R.v" > "$out/cells_L.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$out/cells_R.v" > "$out/cells_SL.v"
echo "cells: models for RVT, LVT and SLVT in $out"
