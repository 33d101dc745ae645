# Chalcocite-VGE

Chalcocite-VGE is the tile-binned coverage rasterizer of the vector and font
engine. It takes line segments from the curve flattener on a 128-bit
valid/ready port, bins them into 4x4-pixel tiles one 4-row strip at a time,
sorts each strip's tile records by column, and sends exact 8-bit coverage to
the layer compositor as alpha strips on a 160-bit port. It is one flat ASAP7
block on one clock (`clk`, 1.0 GHz) with 21 SRAM macros, March C- memory BIST
and full scan.

![globally routed design](runs/images/global_route.png)

The picture is the globally routed design of run `grt-2` (commit e190976): the
16 record-store macros in a north and a south row, the segment FIFO macros on
the west edge and the strip FIFO macros on the east edge, and the logic with
its clock tree and hold buffers in the band between them.

**Status: not signed off, not routed.** The clock tree and global routing are
done. Detailed routing was started and stopped in its second pass, so no
routed database, GDS or routed timing exists, and RTL freeze is not yet
declared. The figures below come from the runs named in the table, each
recorded in `runs/`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| strip throughput (`bench_strip_cycles`) | at most 4,096 cycles | 3,635 | bench `test=workload` |
| BIST time (`bench_mbist_cycles`) | at most 6,000 cycles | 2,573 | bench `test=bist_busy` |
| BIST reports failing macro and address | macro, address, element | inverted bit and coupling fault reported | bench `test=bist_fault` (two runs) |
| testbench | every run passes | 15 of 15 items | `signoff --only design,bench` |
| coverage | 90% lines and branches | pass | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants` |
| cells | at most 150,000 synthesized (limit `cells` 100,000) | 83,974 synthesized (plan estimate 50,000), 101,771 after the tree | `synth-2`, `cts-3` |
| setup at SS | not negative | -2.3 ps after the tree (placement estimate), +2.2 ps on global-route wires | `cts-3`, `grt-2` |
| hold at SS and FF | not negative | +15.7 / +6.5 ps after the tree, -99.8 / -120.5 ps on global-route wires (missed) | `cts-3`, `grt-2` |
| global route overflow | none | none, 980,602 um | `grt-2` |
| detailed route | no violation | 32,105 after the first pass, stopped (open) | `route-1` |
| floorplan | 54% at 1.6:1 | 54.0%, 278.5 x 173.9 um core, aspect 1.602 | `place-3` |
| scan chains | 8, balanced within 5% | 8 chains of 2,400 to 2,401 flops, shift simulation passes | `cts-3` |
| `scan_out` after reset | never unknown | 0 unknown cycles (four-state run of the netlist) | `cts-3` |
| SLVT share | at most 35% of cells | 11.0% | `place-3` |
| insertion delay | at most 350 ps | 307.9 to 391.5 ps at the flops (missed) | `cts-3` |
| macro clock lead | 50 to 80 ps over the collar | 33.3 to 114.3 ps, 12 of 52 items outside | `cts-3` |
| macro path setup | at least +30 ps | +290.6 ps in, +689.2 ps out (ideal clocks, estimate) | `place-3` |
| static IR drop | at most 3% per rail | open (needs a routed design) | |
| SIGNOFF PASS | every level | open | |

Figures that rest on the macros' typical-only timing views are estimates. The
own checks and their bad inputs are in `runs/own_checks.rst`, the back-end
runs in `runs/back_end.rst`.

## Closed and open

Closed: the specification (`doc/`), the reference model and its self-checks,
the full RTL at size with `COVER_ROWS` = 2, the testbench and its vectors,
coverage and mutants, constraints for all three modes, synthesis, floorplan,
power grid, scan stitching, global placement, the clock tree with timing
repaired at SS and FF on placement estimates, global routing without
overflow, and the project's own checks with a bad input for each
(`make final-checks`, `make bad-inputs`). A whole `signoff run` on the
globally routed database (not a sign-off, since nothing is routed) passed
lock, design, bench, coverage, size, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid and the DRC deck on its sampled windows.

Open, each a row of `signoff/pending`: detailed routing and everything that
needs it (routing, LVS, DRC of a routed GDS, parasitics and every timing
check, power and IR drop, the record), the ECO stage, the insertion delay
limit (391.5 ps against 350), and hold on global-route wires. Detailed routing
of `grt-2` took 64 minutes for its first pass and left 32,105 violations,
nearly all on M2 and M3, so routability comes first in the next pass
(`runs/back_end.rst`). The scan chains, stitched by location, cost 11,515 hold
buffers on shift paths. RTL freeze waits for the routed pass. The design is
about 84,000 cells against the plan's estimate of 50,000
(`runs/synth_cover_rows.rst`). CI takes 45 to 51 minutes on four threads (a
dry run of commit 22ed184 in a fresh clone with an empty HOME, 6 passed and 0
failed, while the router shared the machine: synthesis 5.7 minutes, global
placement 22.9, sign-off's function checks 6, its early check 6.4), over twice
its aim of 20 minutes, mainly because of global placement. `make bad-inputs` (15 minutes)
is not part of CI.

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
| `make model-check`, `make cases` | model self-checks, regenerated vectors |
| `make synth`, `scan`, `floorplan`, `power`, `place` | flow stages, a database each under `build/flow` |
| `make timing`, `check-floorplan`, `check-constraints`, `early` | placed timing, floorplan targets, constraint checks, `signoff --early` |
| `make cts`, `grt`, `route`, `eco`, `final` | back-end stages; `ECO_ROUNDS=0` passes the routed database through the ECO stage |
| `make final-image`, `make power-sources` | picture of the final layout; the IR drop feed points in `signoff/power_sources.toml` |
| `make final-checks` | the project's own checks on the final database |
| `make bad-inputs` | each own check on a bad input derived from a good database |
| `make signoff` | builds to GDS, runs the whole sign-off with `--record`, then the own checks |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed, so CI and release runs start empty.

## Documents

- `doc/plan.rst`: the design, its units, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, packets, beats, records, the arithmetic and
  the outcome wherever requests meet.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
