Chalcocite-VGE integration
==========================

Chalcocite-VGE (``chalcocite_vge``) is one flat hard block with one clock,
``clk``. It is placed between the curve flattener, which faces its west edge,
and the layer compositor, which faces its east edge. Its ports, packets, beats
and reset behaviour are specified in ``interface.rst``.

The figures below come from the final database of the ninth back-end pass,
which is the detailed route ``route-6`` with ECO rounds 1 to 6, built from
the flow sources of commit e143a7e. Rounds 1 to 4 of that pass repeat the
figures of ``eco-4``, ``eco2-3``, ``eco3-3`` and ``eco4-3``, and rounds 5
and 6 are ``eco5-1`` and ``eco6-1``. The hand-off views in ``views/`` were
written from that database (stamp e143a7e) and committed in 23af102. The
whole sign-off run ``sign-off-8`` was made on it with the sources of commit
f786ebe, and ``make signoff`` then ran the project's own checks on it as
``final-checks-6``. ``sign-off-8`` ends ``SIGNOFF PASS`` with 30 checks
passing. The own insertion delay check still fails, so the block is not
signed off against every target. The open items are listed at the end.
Figures that rest on the SRAM macros' typical-only timing views are marked
as estimates.

Outline
-------

The outline is fixed at RTL freeze (``plan.rst``, RTL freeze). The origin is
the die's south-west corner, and the coordinates below are for the block
placed in R0. ``sign-off-8`` reports the die and core below.

============ ======================= ==============
outline      size                    area
============ ======================= ==============
die          282.798 x 178.200 um    50,394.6 um2
core         278.478 x 173.880 um    48,421.8 um2
core margin  2.16 um on every side
============ ======================= ==============

The 16 record store macros (``fakeram_256x64``) fill the north and south
edges of the core in two rows of eight, at y 134.040 to 176.040 um and 2.160
to 44.160 um. The five FIFO macros (``fakeregfile_128x64``) stand in the logic
band between the rows, two near the west edge and three near the east edge.
The pins of each data port lie inside that band, and the south pins lie in
the 26.9 um gap between the two middle macros of the south row.

Pins
----

================ ===== ===== ====== ====== ==============================================
port             dir   width side   layer  budget
================ ===== ===== ====== ====== ==============================================
``clk``          in    1     south  M5     clock, 1,000 ps period (10 ns in ``scan_shift``)
``rst_n``        in    1     south  M5     asynchronous, see `Reset`_
``seg_valid``    in    1     west   M4     input 450 ps
``seg_ready``    out   1     west   M4     output 400 ps
``seg_data``     in    128   west   M4     input 450 ps
``strip_valid``  out   1     east   M4     output 400 ps
``strip_ready``  in    1     east   M4     input 450 ps
``strip_data``   out   160   east   M4     output 400 ps
``scan_en``      in    1     south  M5     static in each mode (case analysis)
``test_mode``    in    1     south  M5     static in each mode (case analysis)
``scan_in``      in    8     south  M5     input 4.0 ns in ``scan_shift``
``scan_out``     out   8     south  M5     output 4.0 ns in ``scan_shift``
================ ===== ===== ====== ====== ==============================================

The budgets are those of ``func`` and ``mbist``. In ``scan_shift`` all ports
have 4.0 ns each way. The north edge has no pins. The supply pins are described
under `Power`_.

The pins are placed in bit order on alternate tracks of the kit's grid
(0.096 um apart), with each rectangle 0.024 um wide and reaching 0.084 um
in from the die edge. The spans below are read from the abstract written from
the final database.

====== ====== ============================ ===============================================
side   layer  span                         order
====== ====== ============================ ===============================================
west   M4     y 81.216 to 93.624 um        ``seg_data[0]`` to ``seg_data[127]``,
                                           ``seg_ready``, ``seg_valid``, from south to north
east   M4     y 84.576 to 100.056 um       ``strip_data[0]`` to ``strip_data[159]``,
                                           ``strip_ready``, ``strip_valid``, from south to north
south  M5     x 141.504 to 143.352 um      ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0]`` to
                                           ``[7]``, ``scan_out[0]`` to ``[7]``, ``test_mode``,
                                           from west to east
====== ====== ============================ ===============================================

Routing layers and keep-outs
----------------------------

The block routes its signals on M2 to M7, with the clock trunk and branch
nets on M5 to M7. In ``sign-off-8`` the routed wire lies on M2 to M7 only
(13,366 um of it on M7) and none on M1, M8 or M9. M8 and M9 belong to the SoC
power grid.

The LEF abstract covers M1 to M7 with one obstruction over the whole die, so
SoC wires can cross the block only on M8 and M9 and reach it only at its
pins. Coupling from SoC wires on M8 to the block's M7 signals has not been
analysed, because the block was extracted and timed alone with nothing above
M7.

Clock
-----

``clk`` enters at the south centre and drives one port buffer. The flattener
and the compositor are built to an insertion delay of 350 ps, which is also
the block's limit at every flop and macro clock pin at SS with OCV. Release
1.3 meets it with 5.9 ps to spare, with every macro clock pin inside its lead
window; release 1.2 met it with 6.6 ps to spare by a uniform shift of every
clock pin (12.6 ps earlier at SS). Release 1.1 missed it at its flops by
6.0 ps, and the rows without a release below give release 1.1's figures.

========================================= ===================== ======================
figure                                    value                 run
========================================= ===================== ======================
latest flop clock pin, SS, release 1.3    344.1 ps              ``final-checks-eco-2``
latest macro clock pin, SS, release 1.3   221.0 ps              ``final-checks-eco-2``
mean clock arrival, SS, release 1.3       275.5 ps              ``sign-off-eco-2``
mean clock arrival, TT, release 1.3       225.9 ps              ``sign-off-eco-2``
mean clock arrival, FF, release 1.3       201.5 ps              ``sign-off-eco-2``
latest flop clock pin, SS, release 1.2    343.4 ps              ``final-checks-eco-1``
latest macro clock pin, SS, release 1.2   268.1 ps              ``final-checks-eco-1``
mean clock arrival, SS, release 1.2       268.6 ps              ``sign-off-eco-1``
mean clock arrival, TT, release 1.2       220.1 ps              ``sign-off-eco-1``
mean clock arrival, FF, release 1.2       195.8 ps              ``sign-off-eco-1``
latest flop clock pin, SS                 356.0 ps              ``final-checks-6``
latest macro clock pin, SS                280.7 ps              ``final-checks-6``
mean clock arrival at the registers, SS   280.2 ps              ``sign-off-8``
mean clock arrival at the registers, TT   229.7 ps              ``sign-off-8``
mean clock arrival at the registers, FF   204.0 ps              ``sign-off-8``
segment port registers, SS                270.2 to 287.0 ps     ``sign-off-8``
strip port registers, SS                  268.0 to 296.0 ps     ``sign-off-8``
scan input registers, SS                  281.2 to 308.5 ps     ``sign-off-8``
========================================= ===================== ======================

In release 1.3 the latest flop is ``u_record_store.u_mem_11.test_we``. In
release 1.1 it was ``slot_word[14]`` of slot 2 in the sorter queue
``u_sorter.g_queue[3]``, and the latest macro clock pin that of
``u_record_store.u_mem_12`` in the south row. Port timing depends on the port
registers alone, whose arrivals are given above. The scan input registers
are the first flops of the 8 chains, which ``func`` times from ``scan_in``.

The arrivals above are taken with a ``BUFx2_ASAP7_75t_R`` driving the
``clk`` pin, which is the driver that the budgets assume (`Port timing`_).

The Liberty views are written with the clock tree propagated, and each header
states the arrivals of the database that it was written from. The ``func``
view at SS gives 166.0 to 338.6 ps, from the earliest early arrival to the
latest late one, and a mean of 265.1 ps. That mean is 15.1 ps below the one of
``sign-off-8``, although both name the same reference pin
(``u_binner.u_walk.u_divider.stage_valid[1][1]$_DFFE_PP_/CLK``). The views
are written without the SDC's driving cell, so their arrivals count from an
undriven ``clk`` pin.

The gap was measured for the present views in OpenROAD sessions outside the
flow, one a corner. Each read the final database, that corner's hand-off
parasitics and the views' own constraints
(``build/handoff/sdc/model_func.sdc``), and then put the
``BUFx2_ASAP7_75t_R`` back on ``clk``. At SS the late arrival at each of the
19,223 register and macro clock pins then rises by exactly 17.4 ps. Of that,
10.0 ps is the driver's own delay at the pin and 7.4 ps the port buffer
``clkbuf_port16064``, which is slower on the driver's edge than on the sharp
edge of an undriven pin. The early arrival rises by less (12.8 ps at the
reference pin), so the mean, which is taken midway between early and late,
rises by 15.1 ps to 280.2 ps, as in ``sign-off-8``. The driver closes the smaller gaps at TT (219.7 against
229.7 ps) and FF (197.0 against 204.0 ps) in the same way, to the sign-off
means within 0.01 ps. The SoC's own clock driver takes the place
of this part when the block is timed through its Liberty view.
``runs/handoff.rst`` (Clock arrival in the Liberty headers) records the first
such measurement, on the sixth pass's views (stamp 3d9a525), where the gap
was 16.3 ps at SS.

Each Liberty view carries the block's clock latency at its own corner as a
``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on ``clk``, which
OpenSTA reads as internal clock latency (``report_clock_latency
-include_internal_latency``). The arcs give the earliest and the latest clock
arrival at the register and macro clock pins, without the SDC's derates and
from an undriven ``clk`` pin, so the SoC's own driver and derates come on
top. Chip integration balances its tree against these arcs. Release 1.3
(``views/eco``, the clock ECO with its macro step) is clocked later at the
registers than release 1.2, since the lead buffers load the level-0 net, and
earlier at the macros, which the lead buffers drive; the earliest arc is a
macro clock pin, the latest a register:

====== ========================= ========================= =========================
corner release 1.1               release 1.2               release 1.3
====== ========================= ========================= =========================
SS     174.8 to 322.5 ps         164.1 to 311.3 ps         147.1 to 311.9 ps
TT     145.4 to 273.2 ps         136.6 to 263.9 ps         120.5 to 264.5 ps
FF     129.7 to 249.7 ps         122.0 to 241.5 ps         107.2 to 242.9 ps
====== ========================= ========================= =========================

Release 1.1's views are at tag ``v1.1`` and release 1.2's at tag ``v1.2``.

The hand-off read-back measures the same arrivals on the database at each
corner and fails a view whose arcs differ from them by more than 0.5 ps. The
views of the clock ECO (``views/eco/``) state the latency of the ECO's
database in the same arcs.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers. Each
mode's SDC takes that reference from the sign-off helper ``at_mean_arrival``,
which names the register clock pin nearest the mean at every corner as
``-reference_pin``. In ``sign-off-8`` this was
``u_binner.u_walk.u_divider.stage_valid[1][1]$_DFFE_PP_/CLK`` at 280.2 ps at
SS, which the ``func`` SDC of the hand-off also names. An
input budget of 450 ps is the time from the clock edge at that reference to
the data at the block's pin, and an output budget of 400 ps is the time that
the outside takes from the pin to its capturing register. The minimum delay
is 0 each way. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input,
``clk`` included, and 10 fF on each output. A weaker driver or a larger load
must be timed at the top with the block's Liberty.

In ``sign-off-8`` every port path meets its budget at SS, TT and FF in every
mode. The worst slacks, setup at SS and hold at FF, are:

=================== ============= =============== ===========================
port                setup, SS     hold, FF        mode
=================== ============= =============== ===========================
``seg_data``        +234.4 ps     +22.1 ps        ``func``
``seg_valid``       +143.1 ps     +9.2 ps         ``func``
``strip_ready``     +46.7 ps      +50.2 ps        ``func``
``seg_ready``       +382.4 ps     +73.6 ps        ``func``
``strip_valid``     +317.1 ps     +102.4 ps       ``func``
``strip_data``      +230.6 ps     +61.2 ps        ``func``
``scan_in``         +5,682.8 ps   +6.5 ps         ``scan_shift``
``scan_out``        +5,692.3 ps   +82.1 ps        ``scan_shift``
=================== ============= =============== ===========================

Each figure is the worst slack among the endpoints of ``sign-off-8`` whose
worst path starts at that input or ends at that output, read from the timing
output of each mode and corner. ``mbist`` gives the same figures as ``func``.
A port path that is not the worst one at its register is not seen this way.
``strip_ready`` is the tightest input for setup, at the output register's
``strip_data[124]`` flop, because it drives the load enable of the 161 flops
of that register without a flop in between (``interface.rst``, Ports).
``seg_valid`` comes next, on the enable of a clone of the ingress slot clock
gate (``u_ingress.u_gate_slot_1.u_icg_clone_4``), because a clock gate's
enable is checked against the gate's own clock, which arrives ahead of the
registers behind it. For hold the tightest inputs are ``scan_in`` (the first
flop of chain 0) and ``seg_valid`` (the ingress flop ``write_slot``).

Sign-off also holds each port register within 50 ps of the mean arrival
(check ``clocks``, port register skew). In ``sign-off-8`` all 446 port
registers of ``func`` meet it at SS, TT and FF. The farthest is
``u_binner.u_clip.u_divider.stage_bits[1][162]``, the first flop of chain 4,
whose worst path in ``func`` starts at ``scan_in[4]``. It is 28.2 ps late at
SS (308.5 ps), 27.4 ps at TT and 28.3 ps at FF. Among the registers of the
data ports the farthest are the output flops of ``strip_data[61]``,
``strip_data[68]`` and ``strip_data[96]``, 15.8 ps late at SS (296.0 ps).
The per-register figures are read from the timing output of ``sign-off-8``,
and each register is counted with the port of the worst path at its pins.

SRAM timing views
~~~~~~~~~~~~~~~~~

The kit's SRAM macros have typical-only Liberty views. The SDC of each mode
derates their cell arcs by 10%, early and late, in place of the 5% OCV on the
rest of the block. Figures that rest on these views are estimates. The macro
paths have +212.4 ps of setup slack in and +693.7 ps out in ``func`` at SS
(``final-checks-6``, estimate), against the 30 ps that the specification
requires. No port path passes through a macro.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It passes the two-flop
synchronizer ``u_reset_sync`` (``sync_first``, ``sync_second``), whose output
is the port reset that clears ``seg_ready`` and ``strip_valid``. One more flop
(``logic_reset``) gives the synchronous logic reset a cycle later, so no port
accepts a transfer while the logic behind it is in reset.

``rst_n`` must be held low for at least 4 cycles of ``clk``. The port
handshakes are cleared at most 3 cycles after ``rst_n`` falls, and
``seg_ready`` rises within 6 cycles after ``rst_n`` rises. The flattener
and the compositor must be reset together with the block, because a beat
being offered on the strip port is withdrawn (``interface.rst``, Reset).

In ``func`` and ``mbist`` the path from ``rst_n`` to the synchronizer is
bounded by one period (``set_max_delay -ignore_clock_latency``) and has no
hold requirement, because the synchronizer takes an edge at any time. Its
slack is +162.4 ps at SS in ``sign-off-8``. In scan test ``test_mode`` bypasses
the synchronizer, and ``rst_n`` may change only while ``clk`` is stopped
(``test.rst``, Reset in scan test).

Power
-----

=============== ========== ====================================================
supply pin      layer      straps
=============== ========== ====================================================
``VDD``         M7         26 straps, 0.544 um wide, centres at x 5.184 +
                           10.8k um (k = 0 to 25)
``VSS``         M7         26 straps, 0.544 um wide, centres at x 4.160 +
                           10.8k um (k = 0 to 25)
=============== ========== ====================================================

The straps run north to south over the core, from y 2.151 to 176.049 um. The
abstract gives them as pins with ``SHAPE ABUTMENT``. Below them the block's
grid has M1 and M2 rails, and M5 and M6 straps, with M5 joining the macros' M4
supply pins.

The IR figure assumes that the SoC's M8 grid crosses the block as a VDD and
VSS pair every 24 um, with VDD lines at y 12.0 um and VSS lines at y 14.4 um,
and then every 24 um, and that it connects to the M7 straps at each crossing.
That gives 7 lines and 182 feed points for each rail.
``scripts/power_sources.tcl`` writes those points from the power grid
database into ``signoff/power_sources.toml`` (``make power-sources``), and
sign-off takes them as ideal supplies. An SoC grid with other lines moves the
feed points, and the IR figure must then be made again.

================================ ==================================== ===============
figure                           value                                run
================================ ==================================== ===============
power, TT, on the workload       131.2 mW, 101.8 mW of it in the      ``sign-off-8``
                                 macros (estimate)
static drop, VDD                 1.90% (13.3 mV, estimate)            ``sign-off-8``
static drop, VSS                 2.03% (14.2 mV, estimate)            ``sign-off-8``
================================ ==================================== ===============

The sign-off configuration adds 1.5 mW to each ``fakeram_256x64`` and 1.0 mW
to each ``fakeregfile_128x64``. The worst drop on both rails lies at the strip
FIFO macro ``u_strip_fifo.u_mem_20``. The 3% limit per rail covers the block
from the M8 crossings down. The drop of the SoC grid down to those lines adds
to it and must fit in the rest of the chip's budget.

Test
----

``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` are on the
south edge beside ``clk`` and ``rst_n``. In ``func`` and ``mbist``
``scan_en`` and ``test_mode`` must be tied to 0. In scan test ``test_mode`` is
1 throughout, and the chains shift at 100 MHz while ``scan_en`` is 1. The 8
chains hold 2,400 to 2,401 flops each, and the shift simulation passes on all 8
chains of the final netlist (``final-checks-6``). ``scan_out`` is 0 while
``test_mode`` is 0. Chains invert, since the scan flops have only an
inverting output. The test sequence, the chain table and the scan description
(``make scan-def``, a DEF ``SCANCHAINS`` file) are given in ``test.rst``.

Memory BIST needs no test pins. It is started by a ``BIST`` packet on the
segment port and reports in a STATUS beat on the strip port, as described in
``interface.rst``, Memory BIST. It takes 2,574 cycles in ``sign-off-8``
(``bench_mbist_cycles``), and as many in the worst order, behind a full FIFO
(``make bist-worst``, case ``bist_late``).

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) writes the views into
``build/handoff`` from the final database. Each view but the GDS begins with
comment lines that name the database and the commit that wrote it, and
``manifest.txt`` names both again with the SHA-256 of each view.

================================== ======================================================
view                               content
================================== ======================================================
``chalcocite_vge.gds``             the final stream, refused when it is older than the
                                   database
``chalcocite_vge.lef``             abstract with every pin on its layer, supply pins as
                                   abutment shapes, and an obstruction on M1 to M7 over
                                   the whole die
``chalcocite_vge.v``               netlist without fill, tap and decap cells
``chalcocite_vge_CORNER.spef``     parasitics at SS, TT and FF, one extraction under
                                   three names, because the kit has one rule set
``chalcocite_vge_MODE_CORNER.lib`` Liberty for ``func`` and ``scan_shift`` at SS, TT and
                                   FF, from ``write_timing_model`` in one session a
                                   corner, without the SDC's driving cell
``chalcocite_vge_MODE.sdc``        constraints of ``func``, ``mbist`` and ``scan_shift``,
                                   with the budgets' reference pin written out
``manifest.txt``                   database, commit and the SHA-256 of each view
================================== ======================================================

``mbist`` has no Liberty of its own, because its constraints differ from
``func`` only in a comment. The header of each Liberty view states the mode,
the corner, the port budgets, the clock arrival at the flops and at the
reference pin, and the typical-only SRAM views with their 10% derate. The
hand-off then reads its views back: each Liberty view under a small top, with
its clock tree arcs against the latency measured on the database, the
abstract beside the kit's LEFs, and the netlist with its SS parasitics and the
``func`` constraints. ``make views`` copies the abstract and the Liberty views
into ``views/``. The views there were written from the final database
described here (stamp e143a7e) and committed in 23af102, and the check
``rebuilt`` of ``sign-off-8`` finds them equal to the build in
``build/handoff`` (7 of 7 items). The read-backs of that build
(``handoff-5``) pass, and the flat one gives +3.7 ps setup and +22.4 ps hold
at SS. ``runs/handoff.rst`` records ``handoff-5``, the builds of the earlier
passes (``handoff-1`` to ``handoff-4``) and the measurement of the clock
arrival in the headers of the sixth pass's views.

Open items
----------

``sign-off-8`` ends ``SIGNOFF PASS``: 30 checks pass, and ``frozen``,
``antenna``, ``levels`` and ``record`` have nothing to judge. Its worst pin
slew reads 310.1 ps at SS against the 320 ps limit, at the scan input of
``u_sorter.g_queue[2].u_queue.g_slot[5].slot_word[22]``. Of the own checks
in ``final-checks-6`` only the insertion delay check fails, both on the
latest flop and on the macro clock lead. Each row below stands in
``signoff/pending``, the macro clock lead under the insertion delay check.

======================== ============================================================ ===================
item                     figure                                                       run
======================== ============================================================ ===================
insertion delay          356.0 ps at the latest flop against 350 ps                   ``final-checks-6``
macro clock lead         27 of 52 items outside 50 to 80 ps (23.9 to 122.4 ps)        ``final-checks-6``
bad inputs               one miss: the insertion delay check fails on its good        ``bad-inputs-8``
                         input (367.6 ps on the clock tree database), so its pass
                         side is not shown
======================== ============================================================ ===================

``bad-inputs-8`` was made on the ninth pass's placed and clock tree databases
(``4_place.odb`` and ``5_1_cts.odb``), which the ECO rounds leave alone.

The BIST worst case of release 1.0 (6,206 cycles against 6,000 behind a full
FIFO) is no longer open. The S6 fix is in the RTL since commit 2b0a9f8, and
the ninth pass was built from it, so the worst order takes the same 2,574
cycles as the bench (`Test`_).

The hand-off leaves these points unchecked:

- Hold at the outputs through a Liberty view is optimistic, because the view
  holds only the late clock-to-output arc. The header of each view states the
  margin to keep (81.3 ps in the ``func`` view at SS).
- The setup and hold arcs at the inputs read 17 to 33 ps better than flat
  timing at SS in the read-back of the ninth pass's views (``handoff-5``),
  inside the 35 ps that the read-back allows. The cause has not been traced.
- Only the ``func`` constraints are read back with the netlist and SPEF.
  The ``mbist`` and ``scan_shift`` files are written the same way and not
  read back.
- The abstract carries no antenna figures, and the kit's technology LEF has
  no antenna rules to check them against.
- Coupling from SoC wires on M8 to the block's M7 signals has not been
  analysed (`Routing layers and keep-outs`_).
