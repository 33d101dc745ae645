# Chalcocite-VGE

Chalcocite-VGE is the tile-binned coverage rasterizer of the vector and font
engine. It takes line segments from the curve flattener on a 128-bit
valid/ready port, bins them into 4x4-pixel tiles one 4-row strip at a time,
sorts each strip's tile records by column, and sends exact 8-bit coverage to
the layer compositor as alpha strips on a 160-bit port. It is one flat ASAP7
block on one clock (`clk`, 1.0 GHz) with 21 SRAM macros, March C- memory BIST
and full scan.

![placed design](runs/images/placed.png)

The picture is the placed design of run `place-3` (commit 99293c9): the 16
record-store macros in a north and a south row, the segment FIFO macros on the
west edge and the strip FIFO macros on the east edge.

**Status: not signed off.** The design is placed; clock tree, routing, GDS and
the whole sign-off run are still open (`signoff/pending`). The figures below
come from commit 99293c9 and the runs named in the table.

| target | limit | measured | run |
| --- | --- | --- | --- |
| strip throughput (`bench_strip_cycles`) | at most 4,096 cycles | 3,635 | bench `test=workload` |
| BIST time (`bench_mbist_cycles`) | at most 6,000 cycles | 2,573 | bench `test=bist_busy` |
| BIST reports failing macro and address | macro, address, element | inverted bit and coupling fault reported | bench `test=bist_fault` (two runs) |
| testbench | every run passes | 15 of 15 items | `signoff --only design,bench` |
| coverage | 90% lines and branches | pass | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants` |
| cells | at most 150,000 synthesized (limit `cells` 100,000) | 83,974 (plan estimate 50,000) | `synth-2` |
| setup at SS, global placement | within 50 ps of 1.0 GHz | +91.6 ps (ideal clocks) | `place-3` |
| hold at SS, global placement | not negative | +12.0 ps (ideal clocks) | `place-3` |
| floorplan | 54% at 1.6:1 | 54.0%, 278.5 x 173.9 um core, aspect 1.602 | `place-3` |
| scan chains | 8, balanced within 5% | 8 chains of 2,400 to 2,401 flops | `place-3` |
| SLVT share | at most 35% of cells | 11.0% | `place-3` |
| insertion delay | at most 350 ps | 269 to 393 ps at the flops in a first tree trial (missed) | `cts-1` |
| macro path setup | at least +30 ps | +324 ps in, +693 ps out (ideal clocks, estimate) | `place-3` |
| static IR drop | at most 3% per rail | open | |
| SIGNOFF PASS | every level | open | |

## Closed and open

Closed: the specification (`doc/`), the reference model and its self-checks,
the full RTL at size with `COVER_ROWS` = 2, the testbench and its vectors,
coverage and mutants, constraints for all three modes, synthesis, floorplan,
power grid, scan stitching and global placement with timing met at SS.

Open: the clock tree, routing, fill and GDS, the ECO stage, and every check
that needs them (the rows of `signoff/pending`). The stitched netlist gives an
unknown `scan_out` after reset, because each chain ends on a data flop that
reset does not clear (`four_state_netlist` in `signoff/pending`). The design is
about 84,000 cells against the plan's estimate of 50,000
(`runs/synth_cover_rows.rst`). CI takes about 45 minutes on four threads (a dry run of
commit 99293c9: synthesis 5.5 minutes, global placement 21.5, sign-off's
function checks about 8, its early check 5), over twice its aim of 20 minutes,
mainly because of global placement.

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
| `make cts`, `route`, `eco`, `final` | back-end stages (not yet run on the current sources) |
| `make signoff` | the whole sign-off run |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed, so CI and release runs start empty.

## Documents

- `doc/plan.rst`: the design, its units, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, packets, beats, records, the arithmetic and
  the outcome wherever requests meet.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
