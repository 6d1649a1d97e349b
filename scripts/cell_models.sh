#!/usr/bin/env bash
# usage: scripts/cell_models.sh OUT_DIR NETLIST
# Writes simulation models for the cells of NETLIST into OUT_DIR, renamed from
# the kit's RVT models, and lists them in OUT_DIR/models.f.
set -euo pipefail

out_dir=$1
netlist=$2
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
mkdir -p "$out_dir"
rm -f "$out_dir"/*.v "$out_dir"/*.sv "$out_dir/models.f"

# primitives, which every file of the kit repeats
awk '/^primitive/ { keep = !seen[$2]++ } keep { print } /^endprimitive/ { keep = 0 }' \
  "$kit"/asap7sc7p5t_SEQ_RVT_*.v > "$out_dir/primitives.v"

# The flops get a 10 ps clock-to-output delay. Without timing the clock tree
# has no delay either, and a flop whose clock passes more buffers than its
# neighbour's would then sample the neighbour's new value.
for flavour in L SL; do
  for file in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
    name=$(basename "$file" .v)
    awk '
      /^module ICG/ || /^primitive/ { skip = 1 }
      !skip { print }
      /^end(module|primitive)/ { skip = 0 }' "$file" \
      | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
            -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/' \
            -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.01 (Q, int_fwire_IQ);/' \
      > "$out_dir/${name}_${flavour}.v"
  done
done

# clock gates from the project's own model, one per size in the netlist
for gate in $(grep -oE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
  if [ "$gate" != ICGx1_ASAP7_75t_L ]; then
    sed "s/\bICGx1_ASAP7_75t_L\b/$gate/" tb/models/ICGx1_ASAP7_75t_L.sv > "$out_dir/$gate.sv"
  fi
done

ls "$out_dir"/*.v "$out_dir"/*.sv > "$out_dir/models.f"
