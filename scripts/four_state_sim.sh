#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: scripts/four_state_sim.sh PACKETS.pkt [DESIGN.v ...]" >&2
    exit 2
fi
packets=$(realpath "$1")
shift
files=()
for file in "$@"; do
    files+=("$(realpath "$file")")
done
cd "$(dirname "$0")/.."
name=rtl
if [ $# -gt 0 ]; then
    name=$(basename "$(dirname "${files[0]}")")_$(basename "${files[0]}" .v)
fi
work=build/checks/four_state/$name
rm -rf "$work"
mkdir -p "$work"

# design
# A netlist, or RTL that differs from rtl/, replaces the RTL, and the cells come
# in as a library. Concurrent assertions are dropped, because Icarus supports
# only the immediate ones.
if [ $# -gt 0 ]; then
    cat "${files[@]}" > "$work/design.v"
    scripts/cell_models.sh "$work/cells.v" "$work/design.v"
    design=("${files[@]}" -l "$work/cells.v")
else
    design=(rtl/*.v)
fi
iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$work/sim.vvp" scripts/four_state_tb.sv "${design[@]}" \
    tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "four-state: the simulation did not build"; exit 1; }

# simulation
status=0
vvp -n "$work/sim.vvp" "+packets=$packets" > "$work/run.log" 2>&1 || status=$?
grep -v 'finish called' "$work/run.log" || true

# verdict
checks=$(grep -c '^CHECK ' "$work/run.log" || true)
failed=$(grep -c '^CHECK .* FAIL$' "$work/run.log" || true)
if [ "$status" -ne 0 ] || [ "$checks" -ne 5 ] || [ "$failed" -ne 0 ]; then
    exit 1
fi
