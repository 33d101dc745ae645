#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/cell_models.sh OUTPUT.v NETLIST.v" >&2
    exit 2
fi
output=$1
netlist=$2
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# standard cells from the slow-corner Liberty
for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*; do
            case $file in
                *.gz) gunzip -c "$file" > "$scratch/$(basename "$file" .gz)" ;;
                *) cp "$file" "$scratch/" ;;
            esac
        done
    done
done
yosys -q -l "$scratch/yosys.log" -p "$(for file in "$scratch"/*.lib; do printf 'read_liberty -ignore_miss_func %s; ' "$file"; done) write_verilog -noattr $scratch/cells.v" \
    || { tail -20 "$scratch/yosys.log"; exit 1; }

# The clock gates carry a state table that read_liberty skips, so every ICG
# master of the netlist takes the project's model under its own name.
cp "$scratch/cells.v" "$output"
for master in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$netlist" | sort -u); do
    if [ "$master" != ICGx1_ASAP7_75t_L ]; then
        sed "s/module ICGx1_ASAP7_75t_L/module $master/" tb/models/ICGx1_ASAP7_75t_L.v >> "$output"
    fi
done
