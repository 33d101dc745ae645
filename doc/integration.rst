Chalcocite-VGE integration
==========================

Chalcocite-VGE (``chalcocite_vge``) is one flat hard block with one clock,
``clk``. It is placed between the curve flattener, which faces its west edge,
and the layer compositor, which faces its east edge. Its ports, packets, beats
and reset behaviour are specified in ``interface.rst``.

The figures below come from the final database of the sixth back-end pass,
which is the detailed route ``route-3`` with the ECO rounds ``eco-1``,
``eco2-1``, ``eco3-1`` and ``eco4-1``. The hand-off views in ``views/`` were
written from that database (stamp 3d9a525). The whole sign-off run
``sign-off-5`` was made on it with the sources of commit 3c10431, and
``make signoff`` then ran the project's own checks on it as
``final-checks-4``. ``sign-off-5`` ends ``SIGNOFF PASS`` with 30 checks
passing. The own insertion delay check still fails and the BIST worst case
misses its limit, so the block is not signed off against every target. The
open items are listed at the end. Figures that rest on the SRAM macros'
typical-only timing views are marked as estimates.

Outline
-------

The outline is fixed at RTL freeze (``plan.rst``, RTL freeze). The origin is
the die's south-west corner, and the coordinates below are for the block
placed in R0.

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
nets on M5 to M7. In ``sign-off-5`` the routed wire lies on M2 to M7 only
(15,900 um of it on M7) and none on M1, M8 or M9. M8 and M9 belong to the SoC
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
the block's limit at every flop and macro clock pin at SS with OCV. The block
misses that limit at its flops by 14.4 ps.

========================================= ===================== ==================
figure                                    value                 run
========================================= ===================== ==================
latest flop clock pin, SS                 364.4 ps              ``final-checks-4``
latest macro clock pin, SS                311.6 ps              ``final-checks-4``
mean clock arrival at the registers, SS   285.8 ps              ``sign-off-5``
mean clock arrival at the registers, TT   231.2 ps              ``sign-off-5``
mean clock arrival at the registers, FF   203.0 ps              ``sign-off-5``
segment port registers, SS                273.3 to 294.6 ps     ``sign-off-5``
strip port registers, SS                  275.8 to 309.7 ps     ``sign-off-5``
========================================= ===================== ==================

The latest flop is the read data flop ``rdata[31]`` of the strip FIFO macro
``u_strip_fifo.u_mem_20`` near the east edge, and the latest macro clock pin
is that of ``u_record_store.u_mem_15``. Port timing depends on the port
registers alone, whose arrivals are given above.

The arrivals above are taken with a ``BUFx2_ASAP7_75t_R`` driving the
``clk`` pin, which is the driver that the budgets assume (`Port timing`_).

The Liberty views are written with the clock tree propagated, and each header
states the arrivals of the database that it was written from. The ``func``
view at SS gives 168.0 to 345.4 ps, from the earliest early arrival to the
latest late one, and a mean of 269.5 ps. That mean is 16.3 ps below the one of
``sign-off-5``, although both name the same reference pin. The views are
written without the SDC's driving cell, so their arrivals count from an
undriven ``clk`` pin. With the ``BUFx2_ASAP7_75t_R`` put back on ``clk``, the
view's session gives every register exactly 16.33 ps more and a mean of
285.8 ps, as sign-off does (``runs/handoff.rst``, Clock arrival in the
Liberty headers). About half of it is the driver's own delay and half the
slower edge into the port buffer. The SoC's own clock driver takes the place
of this part when the block is timed through its Liberty view. The smaller
gaps at TT (220.4 against 231.2 ps) and FF (195.4 against 203.0 ps) are
likely of the same cause, but were not measured.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers. Each
mode's SDC takes that reference from the sign-off helper ``at_mean_arrival``,
which names the register clock pin nearest the mean at every corner as
``-reference_pin``. In ``sign-off-5`` this was
``u_binner.u_walk.u_divider.stage_tag[0][1]$_DFFE_PN_/CLK`` at 285.8 ps at SS,
which the ``func`` SDC of the hand-off also names. An
input budget of 450 ps is the time from the clock edge at that reference to
the data at the block's pin, and an output budget of 400 ps is the time that
the outside takes from the pin to its capturing register. The minimum delay
is 0 each way. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input,
``clk`` included, and 10 fF on each output. A weaker driver or a larger load
must be timed at the top with the block's Liberty.

In ``sign-off-5`` every port path meets its budget at SS, TT and FF in every
mode. The worst slacks, setup at SS and hold at FF, are:

=================== ============= =============== ===========================
port                setup, SS     hold, FF        mode
=================== ============= =============== ===========================
``seg_data``        +226.3 ps     +16.9 ps        ``func``
``seg_valid``       +22.0 ps      +27.8 ps        ``func``
``strip_ready``     +30.5 ps      +24.9 ps        ``func``
``seg_ready``       +344.3 ps     +94.5 ps        ``func``
``strip_valid``     +318.9 ps     +103.5 ps       ``func``
``strip_data``      +220.5 ps     +55.9 ps        ``func``
``scan_in``         +5,703.1 ps   +16.0 ps        ``scan_shift``
``scan_out``        +5,676.1 ps   +66.5 ps        ``scan_shift``
=================== ============= =============== ===========================

Each figure is the worst slack among the endpoints of ``sign-off-5`` whose
worst path starts at that input or ends at that output, read from the timing
output of each mode and corner. ``mbist`` gives the same figures as ``func``.
A port path that is not the worst one at its register is not seen this way. ``seg_valid`` is the
tightest input, on the enable of a clone of the ingress slot clock gate
(``u_ingress.u_gate_slot_1.u_icg_clone_9``), because a clock gate's enable is
checked against the gate's own clock, which arrives ahead of the registers
behind it. ``strip_ready`` comes next, because it drives the load enable of
the 161 flops of the output register without a flop in between
(``interface.rst``, Ports).

Sign-off also holds each port register within 50 ps of the mean arrival
(check ``clocks``, port register skew). In ``sign-off-5`` all 446 port
registers of ``func`` meet it at SS, TT and FF. The farthest is the flop of
``strip_data[22]``, 23.8 ps late at SS (309.7 ps), 22.5 ps at TT and 22.0 ps
at FF. The per-register figures are read from the timing output of
``sign-off-5``, and each register is counted with the port of the worst path
at its pins.

SRAM timing views
~~~~~~~~~~~~~~~~~

The kit's SRAM macros have typical-only Liberty views. The SDC of each mode
derates their cell arcs by 10%, early and late, in place of the 5% OCV on the
rest of the block. Figures that rest on these views are estimates. The macro
paths have +198.4 ps of setup slack in and +673.3 ps out in ``func`` at SS
(``final-checks-4``, estimate), against the 30 ps that the specification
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
slack is +116.6 ps at SS in ``sign-off-5``. In scan test ``test_mode`` bypasses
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
power, TT, on the workload       131.0 mW, 101.8 mW of it in the      ``sign-off-5``
                                 macros (estimate)
static drop, VDD                 1.90% (13.3 mV, estimate)            ``sign-off-5``
static drop, VSS                 2.03% (14.2 mV, estimate)            ``sign-off-5``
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
chains of the final netlist (``final-checks-4``). ``scan_out`` is 0 while
``test_mode`` is 0. Chains invert, since the scan flops have only an
inverting output. The test sequence, the chain table and the scan description
(``make scan-def``, a DEF ``SCANCHAINS`` file) are given in ``test.rst``.

Memory BIST needs no test pins. It is started by a ``BIST`` packet on the
segment port and reports in a STATUS beat on the strip port, as described in
``interface.rst``, Memory BIST. It takes 2,573 cycles in ``sign-off-5``
(``bench_mbist_cycles``), and up to 6,206 cycles in the worst order with the
RTL of release 1.0 (see `Open items`_).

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
hand-off then reads its views back: each Liberty view under a small top, the
abstract beside the kit's LEFs, and the netlist with its SS parasitics and the
``func`` constraints. ``make views`` copies the abstract and the Liberty views
into ``views/``. The views there were written from the final database
described here (stamp 3d9a525) and committed in 3c10431, and the check
``rebuilt`` of ``sign-off-5`` finds them equal to the build in
``build/handoff`` (7 of 7 items). The read-backs of that build pass, and the
flat one gives +3.9 ps setup and +27.0 ps hold at SS. ``runs/handoff.rst``
records the builds of the earlier passes (``handoff-1`` to ``handoff-3``)
and the measurement of the clock arrival in the headers.

Open items
----------

``sign-off-5`` ends ``SIGNOFF PASS``: 30 checks pass, and ``frozen``,
``antenna``, ``levels`` and ``record`` have nothing to judge. The pin slew
item of ``sign-off-4`` is closed. The fourth ECO round buffered the long
write data nets, and the worst pin reads 307.8 ps at SS in ``sign-off-5``
against the 320 ps limit. Of the own checks in ``final-checks-4`` only the
insertion delay check fails, both on the latest flop and on the macro clock
lead. Each row below stands in ``signoff/pending``, the macro clock lead
under the insertion delay check.

======================== ============================================================ ===================
item                     figure                                                       run
======================== ============================================================ ===================
insertion delay          364.4 ps at the latest flop against 350 ps                   ``final-checks-4``
macro clock lead         25 of 52 items outside 50 to 80 ps (-3.2 to 131.8 ps)        ``final-checks-4``
bad inputs               one miss: the insertion delay check fails on its good        ``bad-inputs-4``
                         input (375.2 ps on the clock tree database), so its pass
                         side is not shown
BIST behind a full FIFO  6,206 cycles against 6,000 (case ``bist_late``) with the     ``make bist-worst``
                         RTL of release 1.0. The RTL fix is in the sources from
                         commit 2b0a9f8 (2,574 cycles), and views built from it
                         are not yet delivered (``interface.rst``, BIST time)
======================== ============================================================ ===================

``bad-inputs-4`` was made on the placed and clock tree databases
(``4_place.odb`` and ``5_1_cts.odb``), which the fourth ECO round leaves
alone.

The hand-off leaves these points unchecked:

- Hold at the outputs through a Liberty view is optimistic, because the view
  holds only the late clock-to-output arc. The header of each view states the
  margin to keep (82.0 ps in the ``func`` view at SS).
- The setup and hold arcs at the inputs read 21 to 33 ps better than flat
  timing at SS in the read-back of the sixth pass's views, inside the 35 ps
  that the read-back allows. The cause has not been traced.
- Only the ``func`` constraints are read back with the netlist and SPEF.
  The ``mbist`` and ``scan_shift`` files are written the same way and not
  read back.
- The abstract carries no antenna figures, and the kit's technology LEF has
  no antenna rules to check them against.
- Coupling from SoC wires on M8 to the block's M7 signals has not been
  analysed (`Routing layers and keep-outs`_).
