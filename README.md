# Chalcocite-VGE

Chalcocite-VGE is the tile-binned coverage rasterizer of the vector and font
engine. It takes line segments from the curve flattener on a 128-bit
valid/ready port, bins them into 4x4-pixel tiles one 4-row strip at a time,
sorts each strip's tile records by column, and sends exact 8-bit coverage to
the layer compositor as alpha strips on a 160-bit port. It is one flat ASAP7
block on one clock (`clk`, 1.0 GHz) with 21 SRAM macros, March C- memory BIST
and full scan.

![routed design with its clock tree](runs/images/final_clock.png)

The picture is the final database of the third pass (`route-3` with the ECO
round `eco-1`, sources of commit 8e8804e), drawn by `make clock-image`: the
clock wires over the placed cells, the 16 record-store macros in a north and a
south row, the segment FIFO macros on the west edge and the strip FIFO macros
on the east edge, and the logic in the band between them.

**Status: routed clean, not signed off. RTL freeze is declared.** The whole
`signoff run` on the third pass (`sign-off-3`, sources of commit 8e8804e) ends
`SIGNOFF FAIL` on three open checks, each a row of `signoff/pending`: one
hold endpoint 0.96 ps short at FF, clock slew 71.5 ps at TT on 5 clock pins,
and 11 pins at SS over the 320 ps slew limit. Its pending list still named
`lvs`, `drc` and `routing`, which pass, so their rows are gone. The own
insertion delay check misses by 15.2 ps. Release 1.0 has not been made. The
databases were rebuilt from the committed sources in a later session, and
the ECO stage's report came out the same figure for figure; the signoff run
was not repeated on that rebuild.

| target | limit | measured | run |
| --- | --- | --- | --- |
| strip throughput (`bench_strip_cycles`) | at most 4,096 cycles | 3,635 | `sign-off-3` |
| BIST time (`bench_mbist_cycles`) | at most 6,000 cycles | 2,573 on the bench; 6,206 in the worst order (case `bist_late`, missed) | `sign-off-3`; `make bist-worst` |
| BIST reports failing macro and address | macro, address, element | inverted bit and coupling fault reported | bench `test=bist_fault` (two runs) |
| testbench, coverage, mutants | every run passes, 90% lines and branches | pass (mutant counts in `build/signoff`, not copied here) | `sign-off-3` |
| review cases as planted faults | each caught | 15 of 15 | `sign-off-3` |
| gate-level simulation, equivalence, RTL match | pass | pass on the final netlist | `sign-off-3` |
| cells | at most 150,000 synthesized (limit `cells` 100,000) | 83,953 synthesized (plan estimate 50,000) | `sign-off-3` |
| setup at SS | not negative | +2.6 ps | `sign-off-3` |
| hold at SS and FF | not negative | -0.96 ps at FF on 1 of 41,135 endpoints (missed) | `sign-off-3` |
| detailed route | no violation | 0 after the router's passes (`route-3`), 0 after the ECO round (`eco-1`) | `route-3`, `eco-1` |
| routing, DRC, LVS at sign-off | clean | clean | `sign-off-3` |
| clock slew | at most 60 ps at TT | 71.5 ps on 5 of 19,202 clock pins (missed) | `sign-off-3` |
| slew at SS | at most 320 ps | 375.4 ps on the worst of 11 pins (missed) | `sign-off-3` |
| power | (reported) | 131.0 mW at TT on the workload (estimate) | `sign-off-3` |
| static IR drop | at most 3% per rail | passes (estimate) | `sign-off-3` |
| floorplan | 54% at 1.6:1 | 0.540 utilization, aspect 1.602 | `final-checks-2` |
| scan chains | 8, balanced within 5% | 0.04% imbalance, shift simulation passes on all 8 chains | `final-checks-2` |
| `scan_out` after reset | never unknown | 0 unknown cycles | `final-checks-2` |
| SLVT share | at most 35% of cells | 11.55% | `final-checks-2` |
| insertion delay | at most 350 ps | 365.2 ps at the latest flop (missed) | `final-checks-2` |
| macro path setup | at least +30 ps | +195.6 ps (estimate) | `final-checks-2` |
| SIGNOFF PASS | every level | open | `sign-off-3` |

Figures that rest on the macros' typical-only timing views are estimates.
`sign-off-3` is a whole `signoff run --record` (12 jobs) whose figures are
in `runs/signoff.csv`; `final-checks-2` is `make final-checks` with its SS
parasitics. The back-end runs are in `runs/back_end.rst`, the own checks and
their bad inputs in `runs/own_checks.rst`, the hand-off views in
`runs/handoff.rst`.

## Closed and open

Closed: the specification (`doc/`), the reference model, the RTL, the
testbench, coverage, mutants and the review cases as planted faults,
constraints for all three modes, synthesis, floorplan, power grid, scan,
placement, a clock tree of split clock gates, global and detailed routing
without a violation, an ECO round, the GDS, the hand-off views (`make
handoff`, committed LEF and Liberty in `views/`), the scan description
(`make scan-def`) and the test protocol (`doc/test.rst`), and these sign-off
checks: lock, rebuilt, size, design, structure, bench, coverage, crossings,
equiv, mutants, gatesim, grid, macros, placement, power, parasitics,
corners, rtl, exceptions, constrained, sdc, ir, goals, faults, routing, drc
and lvs.

Open, each a row of `signoff/pending`: hold (one endpoint, -0.96 ps at FF),
clock slew (5 pins), slew at SS (11 pins), the insertion delay (365.2 ps
against 350 ps, the third tree built to the budget in `doc/plan.rst`), the
BIST worst case (6,206 cycles, the RTL fix kept as
`tests/fixes/bist_preempt.patch`), and the insertion delay check's good
input in `make bad-inputs`. The second ECO round for the first three
is now the flow stage `make eco2` (flow/eco.tcl, second round: stronger clock
gates on leaf nets over 65 ps at SS, slew repaired to 280 ps, hold margin
8 ps, and the nets on cells beside new ones rerouted against DRT-1231); its
trial as a separate script stopped in the router on DRT-1231 and has not yet
given a database
(`runs/back_end.rst`, Fourth pass). CI took 2,412 s (40 minutes) in a dry
run of commit 16765c1 in a fresh clone with an empty HOME, on a machine that
the flow's own runs shared, so its figure against the 20-minute aim is not
clean. Release 1.0 is not made.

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
| `make cts`, `grt`, `route`, `eco`, `eco2`, `final` | back-end stages; `eco` and `eco2` are the two ECO rounds, and `ECO_ROUNDS=0` (or 1) passes the routed database through both (or the second) unchanged |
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
