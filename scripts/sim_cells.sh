#!/bin/bash
# Cell models for netlist simulation
#
# The kit ships Verilog models for its regular-threshold cells only. This
# writes one file holding them and renamed copies for the low and super-low
# threshold flavours, which share their function. A DFF model whose output
# stays unknown is written beside it, for the check that must fail.

set -eu
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${1:?usage: sim_cells.sh OUTPUT_FOLDER}
mkdir -p "$out"

# Gather the regular-threshold models
cat "$models"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA,SEQ}_RVT_*.v > "$out/cells_R.v"

# Rename them for the other flavours
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$out/cells_R.v" > "$out/cells_$flavour.v"
done
cat "$out"/cells_{R,L,SL}.v > "$out/asap7_cells.v"
rm "$out"/cells_{R,L,SL}.v

# Leave the output of the smallest flop unknown
awk '/^module DFFHQNx1_ASAP7_75t_R / {inside = 1}
     inside && /buf \(QN, int_fwire_IQN\);/ {sub(/buf \(QN, int_fwire_IQN\);/, "assign QN = 1'"'"'bx;"); inside = 0}
     {print}' "$out/asap7_cells.v" > "$out/asap7_cells_bad_dff.v"
if cmp -s "$out/asap7_cells.v" "$out/asap7_cells_bad_dff.v"; then
  echo "sim_cells: the DFF model to break was not found" >&2
  exit 1
fi
echo "sim_cells: models in $out"
