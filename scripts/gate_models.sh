#!/usr/bin/env bash
# usage: scripts/gate_models.sh NETLIST.v DIR
# Writes DIR/netlist.v and prints the netlist and the model files that a
# gate simulation needs.
set -eu -o pipefail
netlist="$1"
dir="$2"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

models=(
    "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$kit/dff.v"
    "$kit/empty.v"
)
for model in "${models[@]}" "$netlist"; do
    [ -f "$model" ] || { echo "gate_models: no file $model" >&2; exit 1; }
done

# The kit models only the RVT cells. LVT and SLVT cells have the same
# function, so a copy of the netlist names every cell by its RVT twin.
mkdir -p "$dir"
sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$netlist" > "$dir/netlist.v"

echo "$dir/netlist.v" "${models[@]}" tb/cells/*.v tb/macros/*.v
