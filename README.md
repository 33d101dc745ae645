# Chalcocite-VGE

Chalcocite-VGE is the tile-binned coverage rasterizer of the vector and font
engine. It takes line segments from the curve flattener on a 128-bit
valid/ready port, bins them into 4x4-pixel tiles one 4-row strip at a time,
sorts each strip's tile records by column, and sends exact 8-bit coverage to
the layer compositor as alpha strips on a 160-bit port. It is one flat ASAP7
block on one clock (`clk`, 1.0 GHz) with 21 SRAM macros, March C- memory BIST
and full scan.

![routed design of release 1.3 with its clock tree](runs/images/eco_clock.png)

The picture is the final database of the clock ECO (release 1.3,
`build/flow/clock_eco/final/7_final.odb`, ECO settings of commit 5ada93c),
drawn by `scripts/clock_image.tcl`: the clock wires over the placed cells,
the 16 record-store macros in a north and a south row, the segment FIFO
macros on the west edge and the strip FIFO macros on the east edge, the
logic in the band between them, the root net running north from the clock
port on M7, and the lead nets from the middle of the die to the macro clock
buffers.

**Status: SIGNOFF PASS for both configurations, and release 1.3 meets every
target of the clock ECO.** Release 1.3 is the whole clock ECO (`make
clock-eco`, `doc/plan.rst`, Clock ECO after release 1.1) on release 1.1's
routed database: release 1.2's common segment, a late-branch step that moves
five leaf buffers to a level-3 net of the register tree, a macro step with
nine SLVT lead buffers on the level-0 net and smaller masters for 17 macro
clock buffers, and two repair rounds. Its sign-off (`sign-off-eco-2`,
`signoff/chalcocite_vge_eco.toml`, on commit 2d5deb4) ends `SIGNOFF PASS`
with 31 checks in `func`, `scan_shift` and `mbist`, `frozen` among them, and
its own checks (`final-checks-eco-2`) pass every item: the latest flop is
clocked at 344.1 ps against 350 ps, all 52 macro clock lead items lie in
their window (at least 62.1 ps at FF, at most 144.6 ps at SS), setup is
+28.2 ps at SS and hold +4.6 ps at FF (release 1.1: +3.7 ps and +4.1 ps).
The bad-input run on it (`bad-inputs-eco-2`) passes 30 of 30 lines with no
miss: the insertion delay check passes on its good input, and every bad
input is caught.
`signoff run --release` on the ECO's configuration (`release-4`, 10 jobs, on
commit 055911d) ends `SIGNOFF PASS` with 32 checks, `record` among them
(17 of 17). The flow's own 330 ps insertion aim is
missed (344.1 ps): the lead buffers' inputs on the level-0 net cost 16 ps.
Release 1.1's own configuration (`signoff/chalcocite_vge.toml`, `sign-off-9`)
still passes sign-off and keeps its insertion delay miss. `make signoff` was
not run from a clean checkout for release 1.3; each half was run step by
step on the build cache. The notes of releases 1.3, 1.2, 1.1 and 1.0 are in
`doc/release.rst`.

The table gives the figures of release 1.3 (`sign-off-eco-2` and
`final-checks-eco-2`, both on the database of commit 5ada93c's settings).

| target | limit | measured | run |
| --- | --- | --- | --- |
| strip throughput (`bench_strip_cycles`) | at most 4,096 cycles | 3,635 | `sign-off-eco-2` |
| BIST time (`bench_mbist_cycles`) | at most 6,000 cycles | 2,574 on the bench; 2,574 in the worst order (case `bist_late`) | `sign-off-eco-2`; `make bist-worst` |
| BIST reports failing macro and address | macro, address, element | inverted bit and coupling fault reported | bench `test=bist_fault` (two runs) |
| testbench, coverage | every run passes, 90% lines and branches | pass; 99.56% lines, 98.76% branches | `sign-off-eco-2` |
| mutants | at least 85% of all, 70% of control | 27 of 30 (90%), 17 of 20 (85%) | `sign-off-eco-2` |
| review cases as planted faults | each caught | 16 of 16 | `sign-off-eco-2` |
| gate-level simulation, equivalence, RTL match | pass | pass on the synthesized and the final netlist | `sign-off-eco-2` |
| ECO kept ports, pins, pin order, outline, logic | as release 1.1 | kept; 486 cells added (9 lead buffers, hold buffers), 18 clock buffers resized, 0 moved, 1,006 nets rerouted | `sign-off-eco-2` (`frozen`) |
| cells | at most 150,000 synthesized (limit `cells` 100,000) | 83,272 synthesized (plan estimate 50,000) | `sign-off-eco-2` |
| die | 50,390 to 50,400 um2 | 50,394.6 um2 (282.798 x 178.200 um) | `sign-off-eco-2` |
| setup | not negative at SS, TT, FF; release 1.1's +3.7 ps kept | +28.2 ps at SS | `sign-off-eco-2` |
| hold | not negative at SS, TT, FF; release 1.1's +4.1 ps kept | +4.6 ps at FF | `sign-off-eco-2` |
| detailed route | no violation | 0 after every ECO step and round | `runs/clock_eco.rst` |
| routing, DRC, LVS at sign-off | clean | clean | `sign-off-eco-2` |
| clock slew | at most 60 ps at TT | 51.6 ps at worst, 0 of 19,202 pins over | `sign-off-eco-2` |
| port register skew | within 50 ps of the mean | 25.7 ps at SS | `sign-off-eco-2` |
| slew and capacitance | at most 320 ps and the kit's limits | 309.4 ps at SS at worst, 0 pins over in every mode and corner | `sign-off-eco-2` |
| power | (reported) | 131.2 mW at TT on the workload (estimate) | `sign-off-eco-2` |
| static IR drop | at most 3% per rail | 1.90% VDD, 2.03% VSS (estimate) | `sign-off-eco-2` |
| floorplan | 54% at 1.6:1 | 0.539 utilization, aspect 1.602 | `final-checks-eco-2` |
| scan chains | 8, balanced within 5% | 0.04% imbalance, shift simulation passes on all 8 chains | `final-checks-eco-2` |
| `scan_out` after reset | never unknown | 0 unknown cycles | `final-checks-eco-2` |
| SLVT share | at most 35% of cells | 10.24% | `final-checks-eco-2` |
| insertion delay | at most 350 ps at SS on sign-off's parasitics; 330 ps aim on the flow's extraction | 344.1 ps at the latest flop (aim missed), 221.0 ps at the latest macro | `final-checks-eco-2` |
| macro clock lead | at least 58 ps at FF, at most 150 ps at SS | 52 of 52 within: FF at least 62.1 ps, SS at most 144.6 ps (estimate) | `final-checks-eco-2` |
| macro paths | setup at least +30 ps at SS, hold met at FF, no cell on read data | +157.4 ps in, +753.2 ps out; hold +38.0 ps in, +57.8 ps out; 0 cells (estimate) | `final-checks-eco-2` |
| clock latency in the views | per corner, read back | SS 147.1 to 311.9 ps, TT 120.5 to 264.5 ps, FF 107.2 to 242.9 ps | `make views-eco` |
| SIGNOFF PASS | every level | pass | `sign-off-eco-2` |

Figures that rest on the macros' typical-only timing views are estimates.
`sign-off-eco-2` is a whole `signoff run --record` (10 jobs) whose figures are
in `runs/signoff.csv` under `chalcocite_vge_eco`; `final-checks-eco-2` is
`make final-checks-eco` on the same database with that run's parasitics.
`make signoff` runs both halves, release 1.1's and the ECO's, one after the
other; for release 1.3 they were run step by step on the build cache. The
ECO's steps are in `runs/clock_eco.rst`, the own checks in
`runs/own_checks.rst`.

## Closed and open

Closed: the specification (`doc/`), the reference model, the RTL with the
S6 fix, the testbench, coverage, mutants and the review cases as planted
faults (16 of 16), constraints for all three modes, synthesis, floorplan
with the fixed outline, power grid, scan, placement, a clock tree of split
clock gates, global and detailed routing without a violation, the ECO rounds
of release 1.1, the clock ECO (`make clock-eco`: the common segment, the late
branch at its third try, the macro step with lead buffers at its third try,
two repair rounds), the GDS of both, the hand-off views (`views/` for release
1.1 and `views/eco/` for release 1.3, with the clock latency per corner read
back from the Liberty views), the scan descriptions (`make scan-def`, `make
scan-def-eco`), the test protocol (`doc/test.rst`) and the integration notes
(`doc/integration.rst`). Both configurations pass sign-off (`sign-off-9`,
`sign-off-eco-2`). The insertion delay limit and the macro lead window are
met by release 1.3.

Open, each a row of `signoff/pending`:

- release 1.1's insertion delay, 356.0 ps (`chalcocite_vge/insertion_delay`),
  met by releases 1.2 and 1.3.

Also open, with no pending row: `make signoff` from a clean checkout was not
run for release 1.3, and the flow's 330 ps insertion aim is missed
(344.1 ps).

Known weaknesses: the lead buffers load the level-0 net, so every register is
clocked 16 ps later than after step 2 and the insertion delay keeps 5.9 ps
of its limit; release 1.3's hold margin at FF (+4.6 ps) is 0.5 ps over
release 1.1's; the ECO's repair session, which holds both corners, reads
hold at FF 1.7 ps better than a session of one corner, which is why its
second round takes an 8 ps margin; the flow's `scan_shift` session reads
+0.3 ps of hold on a `scan_in` path against its own reference pin, which
sign-off, with its reference pin, reads at no less than +4.6 ps; the kit's
extraction rules hold one width a layer, so a wide clock wire is extracted at
minimum-width resistance, and the root net's 0.16 um rule gains nothing over
minimum width; the per-step `scan_shift` sessions leave gated registers
untimed, so shift hold rests on sign-off; `flow/clock_eco.tcl` still holds
the branch split code that no step uses now, and `flow/clock_eco_macros.tcl`
repeats its guide move; `flow/clock_eco_final.tcl` repeats the stream part of
`flow/final.tcl`, and the bad-input generators of the new checks share their
preamble; the final stage of release 1.1 renames the tie net that placement
leaves with the port name `scan_out[0]`, where the cause lies in
`flow/place.tcl`; `flow/eco_slew.tcl` repeats parts of `flow/eco.tcl`; the
ECO router has no early stop; the tree stage's clones of one clock gate are
clocked up to 90 ps apart; the floorplan own check judges utilization and
aspect only; the clock-arrival probe of `runs/handoff.rst` is not committed;
the flow comment in `flow/cts.tcl` is left alone for key stability; two make
runs in one checkout race on the stage keys, since every key rule writes its
temporary `.new` file under the same name; the placement estimate misjudges
long clock wires, so clock tap changes are judged only on routed steps; the
macro clock buffer swaps rest on a what-if with the old routing's
parasitics, and the router's layer choice for a lead net (M3 on one try)
moved two items by 8 ps, so a rerouted lead net must be timed again.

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
| `make model-selfcheck`, `make cases` | model self-checks, regenerated vectors |
| `make sort-stable` | the sorter alone against the model's stable order (review case R1) |
| `make bist-worst` | BIST time in the worst order (review case S6) |
| `make synth`, `scan`, `floorplan`, `power`, `place` | flow stages, a database each under `build/flow` |
| `make timing`, `check-floorplan`, `check-constraints`, `early` | placed timing, floorplan targets, constraint checks, `signoff --early` |
| `make cts`, `grt`, `route`, `eco`, `eco2`, `eco3`, `eco4`, `eco5`, `eco6`, `final` | back-end stages; `eco`, `eco2`, `eco3`, `eco5` and `eco6` are ECO rounds of one script (`flow/eco.tcl`, each round's settings in `flow/backend.mk`), `eco4` buffers long nets read slow on the extraction (`flow/eco_slew.tcl`), and `ECO_ROUNDS=N` passes round N's database through the later rounds unchanged |
| `make final-image`, `make clock-image`, `make power-sources` | pictures of the final layout (cells, clock wires over the cells); the IR drop feed points in `signoff/power_sources.toml` |
| `make scan-def` | scan description of the final database, `build/scan_def/chalcocite_vge.scandef` |
| `make final-checks` | the project's own checks on the final database |
| `make scan-def-eco`, `make final-checks-eco` | the same on the clock ECO's database (`build/flow/clock_eco/final/7_final.odb`), with its own sign-off's parasitics, into `build/scan_def/chalcocite_vge_eco.scandef` and `build/checks/final_eco` |
| `make bad-inputs` | each own check on a bad input derived from a good database |
| `make handoff`, `make views` | hand-off views from the final database into `build/handoff`, each read back; `views` copies the abstract and Liberty views into `views/` for committing |
| `make handoff-eco`, `make views-eco` | the hand-off views of the clock ECO's database into `build/handoff_eco`, and their copies into `views/eco/` |
| `make handoff-bad-inputs` | each hand-off read-back on a bad view derived from a good one |
| `make signoff` | builds release 1.1's database and the clock ECO to GDS with the hand-off views of each, then runs the whole sign-off with `--record` and the own checks, first on `signoff/chalcocite_vge.toml`, then on `signoff/chalcocite_vge_eco.toml` |

Thread counts are pinned, since results repeat exactly only at a fixed count:
`THREADS` (12) for the flow and CI's flow lane, `CHECK_THREADS` (3) for CI's
other lane, `ROUTE_THREADS` (14) for the router and the ECO rounds, and
`SIGNOFF_THREADS` (12) for sign-off. Databases built at another `THREADS`
differ, so the sixth pass (built at 6) is not what a rebuild at 12 gives.
The ninth pass, built at these counts on an empty cache, repeated the
eighth pass's reports figure for figure up to its fourth ECO round.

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
- `doc/release.rst`: the releases, their commits, runs, views and open items.
- `views/`: the committed abstract and Liberty views (generated by
  `make views`), and those of the clock ECO in `views/eco/` (`make views-eco`).
- `runs/`: the run table and a record of each run that decided something.
