# Chalcocite-VGE

Chalcocite-VGE is the tile-binned coverage rasterizer of the vector and font
engine. It takes line segments from the curve flattener on a 128-bit
valid/ready port, bins them into 4x4-pixel tiles one 4-row strip at a time,
sorts each strip's tile records by column, and sends exact 8-bit coverage to
the layer compositor as alpha strips on a 160-bit port. It is one flat ASAP7
block on one clock (`clk`, 1.0 GHz) with 21 SRAM macros, March C- memory BIST
and full scan.

![routed design with its clock tree](runs/images/final_clock.png)

The picture is the final database of the fifth pass (`route-3` with the ECO
rounds `eco-1`, `eco2-1` and `eco3-1`, sources of commit c671ecb), drawn by
`make clock-image`: the clock wires over the placed cells, the 16
record-store macros in a north and a south row, the segment FIFO macros on
the west edge and the strip FIFO macros on the east edge, and the logic in
the band between them.

**Status: routed clean, not signed off; one sign-off check open. RTL freeze
is declared.** The whole `signoff run` on the fifth pass (`sign-off-4`,
`make signoff` on the sources of commit c671ecb) ends `SIGNOFF OPEN`: 29
checks pass, setup and hold among them in all three modes at every corner,
and the one open check is `electrical`, 3 pins at SS over the 320 ps slew
limit (worst 369.6 ps), a row of `signoff/pending`. The own insertion delay
check misses its 350 ps limit (364.4 ps at the latest flop, `final-checks-3`). Release 1.0 has not been made.

| target | limit | measured | run |
| --- | --- | --- | --- |
| strip throughput (`bench_strip_cycles`) | at most 4,096 cycles | 3,635 | `sign-off-4` |
| BIST time (`bench_mbist_cycles`) | at most 6,000 cycles | 2,573 on the bench; 6,206 in the worst order (case `bist_late`, missed) | `sign-off-4`; `make bist-worst` |
| BIST reports failing macro and address | macro, address, element | inverted bit and coupling fault reported | bench `test=bist_fault` (two runs) |
| testbench, coverage | every run passes, 90% lines and branches | pass; 99.56% lines, 98.75% branches | `sign-off-4` |
| mutants | at least 85% of all, 70% of control | 27 of 30 (90%), 17 of 20 (85%) | `sign-off-4` |
| review cases as planted faults | each caught | 15 of 15 | `sign-off-4` |
| gate-level simulation, equivalence, RTL match | pass | pass on the synthesized and the final netlist | `sign-off-4` |
| cells | at most 150,000 synthesized (limit `cells` 100,000) | 83,953 synthesized (plan estimate 50,000) | `sign-off-4` |
| setup | not negative at SS, TT, FF | +3.9 ps at SS | `sign-off-4` |
| hold | not negative at SS, TT, FF | +1.1 ps at FF | `sign-off-4` |
| detailed route | no violation | 0 after the router's passes (`route-3`) and after each ECO round | `route-3`, `eco-1`, `eco2-1`, `eco3-1` |
| routing, DRC, LVS at sign-off | clean | clean | `sign-off-4` |
| clock slew | at most 60 ps at TT | 55.3 ps at worst, 0 of 19,202 pins over | `sign-off-4` |
| port register skew | within 50 ps of the mean | 23.9 ps at SS | `sign-off-4` |
| slew at SS | at most 320 ps | 369.6 ps on the worst of 3 pins (missed) | `sign-off-4` |
| power | (reported) | 131.0 mW at TT on the workload (estimate) | `sign-off-4` |
| static IR drop | at most 3% per rail | 1.90% VDD, 2.03% VSS (estimate) | `sign-off-4` |
| floorplan | 54% at 1.6:1 | 0.540 utilization, aspect 1.602 | `final-checks-3` |
| scan chains | 8, balanced within 5% | 0.04% imbalance, shift simulation passes on all 8 chains | `final-checks-3` |
| `scan_out` after reset | never unknown | 0 unknown cycles | `final-checks-3` |
| SLVT share | at most 35% of cells | 11.59% | `final-checks-3` |
| insertion delay | at most 350 ps | 364.4 ps at the latest flop (missed), 311.6 ps at the latest macro; 25 of 52 macro lead items outside 50 to 80 ps (missed) | `final-checks-3` |
| macro path setup | at least +30 ps | +198.4 ps in, +673.3 ps out (estimate) | `final-checks-3` |
| SIGNOFF PASS | every level | open (`electrical`) | `sign-off-4` |

Figures that rest on the macros' typical-only timing views are estimates.
`sign-off-4` is a whole `signoff run --record` (12 jobs) whose figures are
in `runs/signoff.csv`; `final-checks-3` is `make final-checks` on the same
database with its SS parasitics, run by the same `make signoff`. The
back-end runs are in `runs/back_end.rst` (Fifth pass, and Sign-off of the
fifth pass), the own checks and their bad inputs in `runs/own_checks.rst`,
the hand-off views in `runs/handoff.rst`.

## Closed and open

Closed: the specification (`doc/`), the reference model, the RTL, the
testbench, coverage, mutants and the review cases as planted faults,
constraints for all three modes, synthesis, floorplan, power grid, scan,
placement, a clock tree of split clock gates, global and detailed routing
without a violation, three ECO rounds (`make eco`, `eco2`, `eco3`, one
script), the GDS, the hand-off views (`make handoff`, committed LEF and
Liberty in `views/`), the scan description (`make scan-def`) and the test
protocol (`doc/test.rst`), and these sign-off checks: lock, rebuilt, size,
design, structure, bench, coverage, crossings, equiv, mutants, gatesim, grid,
macros, placement, power, parasitics, corners, rtl, exceptions, constrained,
sdc, ir, goals, faults, routing, drc, lvs, slack and clocks.

Open, each a row of `signoff/pending`: slew at SS (3 pins on two long write
data nets to the record store; a mid-net buffer in a fourth ECO round is the
fix to try, not yet run), the insertion delay (364.4 ps at the latest flop, and 25 of 52 macro lead
items outside 50 to 80 ps, after three tree builds to the budget in
`doc/plan.rst`), the BIST worst case (6,206 cycles,
the RTL fix kept as `tests/fixes/bist_preempt.patch`), and the insertion
delay check's good input in `make bad-inputs`. CI took 2,412 s (40 minutes)
in a dry run of commit 16765c1 in a fresh clone with an empty HOME, on a
machine that the flow's own runs shared, so its figure against the
20-minute aim is not clean. Release 1.0 is not made.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
slang front end, Verilator 5, Icarus Verilog, KLayout, Python 3 (standard
library only) and GNU make.

## Use

The test command, which `.ci/run` calls:

    make ci

| target | what it does |
| --- | --- |
| `make sim` | `signoff run --only design,bench` |
| `make function` | lock, design, bench, coverage and mutants |
| `make faults` | each review case planted back into a copy of the project must be caught |
| `make model-check`, `make cases` | model self-checks, regenerated vectors |
| `make sort-stable` | the sorter alone against the model's stable order (review case R1) |
| `make bist-worst` | BIST time in the worst order (review case S6, fails on this RTL) |
| `make synth`, `scan`, `floorplan`, `power`, `place` | flow stages, a database each under `build/flow` |
| `make timing`, `check-floorplan`, `check-constraints`, `early` | placed timing, floorplan targets, constraint checks, `signoff --early` |
| `make cts`, `grt`, `route`, `eco`, `eco2`, `eco3`, `final` | back-end stages; `eco`, `eco2` and `eco3` are the three ECO rounds (one script, `flow/eco.tcl`, with each round's settings in `flow/backend.mk`), and `ECO_ROUNDS=N` passes round N's database through the later rounds unchanged |
| `make final-image`, `make clock-image`, `make power-sources` | pictures of the final layout (cells, clock wires over the cells); the IR drop feed points in `signoff/power_sources.toml` |
| `make scan-def` | scan description of the final database, `build/scan_def/chalcocite_vge.scandef` |
| `make final-checks` | the project's own checks on the final database |
| `make bad-inputs` | each own check on a bad input derived from a good database |
| `make handoff`, `make views` | hand-off views from the final database into `build/handoff`, each read back; `views` copies the abstract and Liberty views into `views/` for committing |
| `make handoff-bad-inputs` | each hand-off read-back on a bad view derived from a good one |
| `make signoff` | builds to GDS and the hand-off views, runs the whole sign-off with `--record`, then the own checks |

Thread counts are pinned, since results repeat exactly only at a fixed count:
`THREADS` (6) for the flow and CI, `ROUTE_THREADS` (14) for the router and
`SIGNOFF_THREADS` (12) for sign-off.

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed, so CI and release runs start empty.

## Documents

- `doc/plan.rst`: the design, its units, budgets, floorplan and clocking,
  with the insertion delay budget and the macro clock lead.
- `doc/interface.rst`: ports, packets, beats, records, the arithmetic, memory
  BIST and the outcome wherever requests meet.
- `doc/test.rst`: scan test protocol, chains, what capture covers and what it
  does not, and the scan description that the shift simulation checks.
- `doc/design_review.rst`: the review cases, what covers each, and their
  planted faults.
- `doc/integration.rst`: notes for chip integration.
- `views/`: the committed abstract and Liberty views (generated by
  `make views`).
- `runs/`: the run table and a record of each run that decided something.
