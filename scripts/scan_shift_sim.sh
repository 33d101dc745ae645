#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: scripts/scan_shift_sim.sh DATABASE.odb" >&2
    exit 2
fi
database=$(realpath "$1")
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/scan_shift/$(basename "$database" .odb)
rm -rf "$work"
mkdir -p "$work"

# netlist and traced chains
SCAN_DB=$database SCAN_WORK=$work openroad -no_init -no_splash -exit -threads 4 \
    -log "$work/netlist.log" scripts/scan_netlist.tcl > /dev/null
if [ "$(wc -l < "$work/chains.txt")" -ne 8 ]; then
    echo "scan shift: $(wc -l < "$work/chains.txt") chains traced in $1, 8 expected"
    exit 1
fi

# cell models from the slow-corner Liberty
# The clock gates carry a state table that read_liberty skips, so every ICG
# master takes the project's model under its own name.
libraries=()
for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*; do
            case $file in
                *.gz) gunzip -c "$file" > "$work/$(basename "$file" .gz)" ;;
                *) cp "$file" "$work/" ;;
            esac
        done
    done
done
yosys -q -l "$work/cells.log" -p "$(for file in "$work"/*.lib; do printf 'read_liberty -ignore_miss_func %s; ' "$file"; done) write_verilog -noattr $work/cells.v"
rm -f "$work"/*.lib
for master in $(grep '^ICG' "$work/masters.txt"); do
    sed "s/module ICGx1_ASAP7_75t_L/module $master/" tb/models/ICGx1_ASAP7_75t_L.v >> "$work/clock_gates.v"
done

# simulation
verilator --binary --timing -j 4 --top-module scan_shift_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -o scan_shift \
    scripts/scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" \
    tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "scan shift: the simulation did not build"; exit 1; }
plusargs=()
while read -r index length parity end; do
    if [ "$end" != scan_out ]; then
        echo "scan shift: chain $index is $end after $length flops in the database"
    fi
    plusargs+=("+chain_length_$index=$length" "+chain_parity_$index=$parity")
done < "$work/chains.txt"
status=0
"$work/obj/scan_shift" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" || true

# verdict
checks=$(grep -c '^CHECK ' "$work/run.log" || true)
failed=$(grep -c '^CHECK .* FAIL$' "$work/run.log" || true)
if [ "$status" -ne 0 ] || [ "$checks" -ne 16 ] || [ "$failed" -ne 0 ]; then
    exit 1
fi
