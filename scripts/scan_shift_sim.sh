#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: scripts/scan_shift_sim.sh DATABASE.odb" >&2
    exit 2
fi
database=$(realpath "$1")
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/checks/scan_shift/$(basename "$database" .odb)
rm -rf "$work"
mkdir -p "$work"

# netlist and traced chains
SCAN_DB=$database SCAN_WORK=$work openroad -no_init -no_splash -exit -threads 4 \
    -log "$work/netlist.log" scripts/scan_netlist.tcl > /dev/null \
    || { tail -5 "$work/netlist.log"; echo "scan shift: no netlist from $1"; exit 1; }
if [ "$(wc -l < "$work/chains.txt")" -ne 8 ]; then
    echo "scan shift: $(wc -l < "$work/chains.txt") chains traced in $1, 8 expected"
    exit 1
fi

# cell models
scripts/cell_models.sh "$work/cells.v" "$work/netlist.v"

# simulation
verilator --binary --timing -j 4 --top-module scan_shift_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -o scan_shift \
    scripts/scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" tb/models/ICGx1_ASAP7_75t_L.v \
    tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "scan shift: the simulation did not build"; exit 1; }
plusargs=()
unclosed=0
while read -r index length parity end; do
    if [ "$end" != scan_out ]; then
        echo "scan shift: chain $index is $end after $length flops in the database"
        unclosed=$((unclosed + 1))
    fi
    plusargs+=("+chain_length_$index=$length" "+chain_parity_$index=$parity")
done < "$work/chains.txt"
status=0
"$work/obj/scan_shift" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" || true

# verdict
# A chain that the trace cannot follow to its port has no expected length, so
# it fails even where the simulation happens to agree.
if [ "$unclosed" -eq 0 ]; then
    echo "CHECK scan_shift_chains_traced 8 8 PASS"
else
    echo "CHECK scan_shift_chains_traced $((8 - unclosed)) 8 FAIL"
fi
checks=$(grep -c '^CHECK ' "$work/run.log" || true)
failed=$(grep -c '^CHECK .* FAIL$' "$work/run.log" || true)
if [ "$status" -ne 0 ] || [ "$checks" -ne 16 ] || [ "$failed" -ne 0 ] || [ "$unclosed" -ne 0 ]; then
    exit 1
fi
