# Chalcocite-VGE

Chalcocite-VGE is the tile-binned coverage rasterizer of the vector and font
engine. It takes line segments from the curve flattener on a 128-bit
valid/ready port, bins them into 4x4-pixel tiles one 4-row strip at a time,
sorts each strip's tile records by column, and sends exact 8-bit coverage to
the layer compositor as alpha strips on a 160-bit port. It is one flat ASAP7
block on one clock (`clk`, 1.0 GHz) with 21 SRAM macros, March C- memory BIST
and full scan.

![routed design with its clock tree](runs/images/final_clock.png)

The picture is the final database of the sixth pass (`route-3` with the ECO
rounds `eco-1`, `eco2-1`, `eco3-1` and `eco4-1`, sources of commit 3c10431),
drawn by `make clock-image`: the clock wires over the placed cells, the 16
record-store macros in a north and a south row, the segment FIFO macros on
the west edge and the strip FIFO macros on the east edge, and the logic in
the band between them.

**Status: not signed off; release 1.0 is made from the sixth pass. RTL
freeze is declared.** The whole `signoff run` on the sixth pass
(`sign-off-5`, `make signoff` on the sources of commit 3c10431) ends
`SIGNOFF PASS` in `func`, `scan_shift` and `mbist`: 30 checks pass, and
`frozen`, `antenna`, `levels` and `record` have nothing to judge. That design
is not signed off, because the project's own insertion delay check fails on
it (364.4 ps at the latest flop against 350 ps, and macro clock leads outside
50 to 80 ps, `final-checks-4`). Its BIST worst case also misses its limit
(6,206 cycles against 6,000, review case S6). Release 1.0 (`doc/release.rst`,
tag `v1.0`) passed `signoff run --release` (`release-1`, 12 jobs, on commit
bf451c0): `SIGNOFF PASS` with 31 checks, `record` among them.

The sources have moved on since 1.0. The S6 fix is in the RTL (commit
2b0a9f8, 2,574 cycles in `make bist-worst` and on the bench). The seventh
pass was built from it and routed clean through four ECO rounds, and its
sign-off run (`sign-off-6`, commit 7161e18) ends `SIGNOFF FAIL` on two
checks: hold -1.3 ps at FF on one scan shift endpoint, and the die area
goal (50,327 um2 against the 50,390 to 50,400 um2 fixed at RTL freeze,
because the floorplan sized the core from the new, slightly smaller
netlist). Every other sign-off check passes there, with clock slew 45.1 ps
at TT and port register skew 38.2 ps at SS; its own checks miss the
insertion delay again (369.7 ps, `final-checks-5`). Commit 9787008 fixes
the outline at 282.798 x 178.200 um, adds an ECO round 5 that repairs hold
after the slew round, and removes the synthesis buffers before global
placement, which brings CI under its aim (`ci-dry-4`, 1,119 s). The eighth
pass is being built from those sources: `route-6` routes it with no
violation (919,047 um; hold -40.5 ps at FF on its extraction), and its ECO
rounds, views and sign-off run have not ended (`runs/back_end.rst`, Eighth
pass). The
table below keeps the figures of the 1.0 sources (`sign-off-5`) until a
pass of the present sources is signed off.

| target | limit | measured | run |
| --- | --- | --- | --- |
| strip throughput (`bench_strip_cycles`) | at most 4,096 cycles | 3,635 | `sign-off-5` |
| BIST time (`bench_mbist_cycles`) | at most 6,000 cycles | 2,573 on the bench; 6,206 in the worst order (case `bist_late`, missed) on the 1.0 sources, 2,574 with the S6 fix | `sign-off-5`; `make bist-worst` |
| BIST reports failing macro and address | macro, address, element | inverted bit and coupling fault reported | bench `test=bist_fault` (two runs) |
| testbench, coverage | every run passes, 90% lines and branches | pass; 99.56% lines, 98.75% branches | `sign-off-5` |
| mutants | at least 85% of all, 70% of control | 27 of 30 (90%), 17 of 20 (85%) | `sign-off-5` |
| review cases as planted faults | each caught | 15 of 15 | `sign-off-5` |
| gate-level simulation, equivalence, RTL match | pass | pass on the synthesized and the final netlist | `sign-off-5` |
| cells | at most 150,000 synthesized (limit `cells` 100,000) | 83,953 synthesized (plan estimate 50,000) | `sign-off-5` |
| setup | not negative at SS, TT, FF | +3.9 ps at SS | `sign-off-5` |
| hold | not negative at SS, TT, FF | +1.1 ps at FF | `sign-off-5` |
| detailed route | no violation | 0 after the router's passes (`route-3`) and after each ECO round | `route-3`, `eco-1` to `eco4-1` |
| routing, DRC, LVS at sign-off | clean | clean | `sign-off-5` |
| clock slew | at most 60 ps at TT | 55.3 ps at worst, 0 of 19,202 pins over | `sign-off-5` |
| port register skew | within 50 ps of the mean | 23.9 ps at SS | `sign-off-5` |
| slew and capacitance | at most 320 ps and the kit's limits | 307.8 ps at SS at worst, 0 pins over in every mode and corner | `sign-off-5` |
| power | (reported) | 131.0 mW at TT on the workload (estimate) | `sign-off-5` |
| static IR drop | at most 3% per rail | 1.90% VDD, 2.03% VSS (estimate) | `sign-off-5` |
| floorplan | 54% at 1.6:1 | 0.540 utilization, aspect 1.602 | `final-checks-4` |
| scan chains | 8, balanced within 5% | 0.04% imbalance, shift simulation passes on all 8 chains | `final-checks-4` |
| `scan_out` after reset | never unknown | 0 unknown cycles | `final-checks-4` |
| SLVT share | at most 35% of cells | 11.59% | `final-checks-4` |
| insertion delay | at most 350 ps | 364.4 ps at the latest flop (missed), 311.6 ps at the latest macro; 25 of 52 macro lead items outside 50 to 80 ps (missed) | `final-checks-4` |
| macro path setup | at least +30 ps | +198.4 ps in, +673.3 ps out (estimate) | `final-checks-4` |
| SIGNOFF PASS | every level | pass | `sign-off-5` |

Figures that rest on the macros' typical-only timing views are estimates.
`sign-off-5` is a whole `signoff run --record` (12 jobs) whose figures are
in `runs/signoff.csv`; `final-checks-4` is `make final-checks` on the same
database with its SS parasitics, run by the same `make signoff`. The
back-end runs are in `runs/back_end.rst` (Sixth pass, and Sign-off of the
sixth pass), the own checks and their bad inputs in `runs/own_checks.rst`
(`final-checks-4`, `bad-inputs-4`), the hand-off views in `runs/handoff.rst`.

## Closed and open

Closed: the specification (`doc/`), the reference model, the RTL with the
S6 fix, the testbench, coverage, mutants and the review cases as planted
faults (16 of 16), constraints for all three modes, synthesis, floorplan,
power grid, scan, placement, a clock tree of split clock gates, global and
detailed routing without a violation, the ECO rounds (`make eco` to `eco6`;
rounds 1 to 3, 5 and 6 on `flow/eco.tcl`, round 4 on `flow/eco_slew.tcl`), the
GDS, the hand-off views (`make handoff`, committed LEF and Liberty in
`views/`, written from the seventh pass), the scan description
(`make scan-def`) and the test protocol (`doc/test.rst`). Release 1.0
passed every sign-off check (`sign-off-5`, `release-1`). CI passes under
its 20-minute aim (`ci-dry-4`, 1,119 s, beside other runs).

Open, each a row of `signoff/pending`:

- the insertion delay: 364.4 ps at the latest flop of the sixth pass and
  369.7 ps on the seventh, against 350 ps, with 25 and 34 of 52 macro lead
  items outside 50 to 80 ps, after four tree builds to the budget in
  `doc/plan.rst`;
- the insertion delay check's good input in `make bad-inputs`, which fails
  on every clock tree database so far (`bad-inputs-7` on the eighth pass,
  367.6 ps and 26 lead items);
- `slack` and `goals` of `sign-off-6`, whose fixes (ECO round 5, the fixed
  outline) are in commit 9787008 and have not yet been through a sign-off
  run.

The eighth pass has no sign-off run yet. The views in `views/` come from
the seventh pass's final database, whose die is smaller than the fixed
outline, so they are not for integration; `doc/integration.rst` quotes
release 1.0.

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
| `make bist-worst` | BIST time in the worst order (review case S6) |
| `make synth`, `scan`, `floorplan`, `power`, `place` | flow stages, a database each under `build/flow` |
| `make timing`, `check-floorplan`, `check-constraints`, `early` | placed timing, floorplan targets, constraint checks, `signoff --early` |
| `make cts`, `grt`, `route`, `eco`, `eco2`, `eco3`, `eco4`, `eco5`, `eco6`, `final` | back-end stages; `eco`, `eco2`, `eco3`, `eco5` and `eco6` are ECO rounds of one script (`flow/eco.tcl`, each round's settings in `flow/backend.mk`), `eco4` buffers long nets read slow on the extraction (`flow/eco_slew.tcl`), and `ECO_ROUNDS=N` passes round N's database through the later rounds unchanged |
| `make final-image`, `make clock-image`, `make power-sources` | pictures of the final layout (cells, clock wires over the cells); the IR drop feed points in `signoff/power_sources.toml` |
| `make scan-def` | scan description of the final database, `build/scan_def/chalcocite_vge.scandef` |
| `make final-checks` | the project's own checks on the final database |
| `make bad-inputs` | each own check on a bad input derived from a good database |
| `make handoff`, `make views` | hand-off views from the final database into `build/handoff`, each read back; `views` copies the abstract and Liberty views into `views/` for committing |
| `make handoff-bad-inputs` | each hand-off read-back on a bad view derived from a good one |
| `make signoff` | builds to GDS and the hand-off views, runs the whole sign-off with `--record`, then the own checks |

Thread counts are pinned, since results repeat exactly only at a fixed count:
`THREADS` (12) for the flow and CI's flow lane, `CHECK_THREADS` (3) for CI's
other lane, `ROUTE_THREADS` (14) for the router and the ECO rounds, and
`SIGNOFF_THREADS` (12) for sign-off. Databases built at another `THREADS`
differ, so the sixth pass (built at 6) is not what a rebuild at 12 gives.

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
- `doc/release.rst`: release 1.0, its commit, runs, views and open items.
- `views/`: the committed abstract and Liberty views (generated by
  `make views`).
- `runs/`: the run table and a record of each run that decided something.
