First back-end pass
===================

The pass starts from the placed database of ``place-3`` (commit 99293c9).
The later edits to ``constraints/flow.sdc`` and ``flow/scan.tcl`` before it
are comments and an equivalent check, so the placement was kept and its stage
keys were brought up to date by hand. A CI dry run in a fresh clone of commit
22ed184 (4 threads) later wrote a synthesized netlist and a placed database
byte for byte equal to these. Every later stage ran from ``make`` on the
committed scripts named in each row.

Clock tree
----------

``flow/cts.tcl`` builds the register tree with the tree builder while the
macro clock pins are off the clock net, removes the builder's delay chains,
moves each clock gate to the ungated tree net within 60 um that brings its
registers' mean arrival nearest 320 ps, delays the register tree towards the
gated mean, and hangs each macro on a buffer of its own fed from the net that
gives a lead nearest 65 ps over its collar flops. Timing is then repaired at
SS and FF with a 10 ps hold margin. Run ``cts-3`` (commit 6c8d788, 10 threads,
831 s):

.. code-block:: text

   flops: 19202 clock pins, insertion 307.9 to 391.5 ps
   u_record_store.u_mem_13.u_macro/clk        insertion 312.5 ps, lead 33.3 to 39.9 ps
   u_record_store.u_mem_04.u_macro/clk        insertion 277.2 ps, lead 106.8 to 114.3 ps
   ss: setup WNS -2.3 TNS -2.3, hold WNS 15.7 TNS 0.0
   ff: setup WNS 251.7 TNS 0.0, hold WNS 6.5 TNS 0.0

Hold repair added 15,835 buffers (BUFx2), and 11,515 of them sit on scan
paths into an SI pin. The chains are stitched by location, so neighbours on
a chain often hang on different gated branches whose arrivals differ by up to
80 ps. The block has 101,771 cells after the tree, taps excluded.

Two variants of the tap step were tried on the same placement and dropped:

=================================================== ==================== =========
variant                                             insertion at flops   SS setup
=================================================== ==================== =========
``cts-3`` as committed                              307.9 to 391.5 ps    -2.3 ps
a gate may reach 150 um where no net within 60 um   307.7 to 464.2 ps    -6.9 ps
fits within 15 ps
a gate that drives one buffer drives its leaves     304.8 to 404.5 ps    -0.8 ps
itself
=================================================== ==================== =========

The far taps loaded long nets and slowed every sink on them. The insertion
delay limit of 350 ps is missed by 41.5 ps. The latest sinks are the record
store collars of the north row (370 to 390 ps), whose gates found no early
enough net within reach.

Global route
------------

``flow/grt.tcl`` routes on M2 to M7 with a 0.25 adjustment, repairs slew and
setup on the global-route wires and checks antennas. Run ``grt-2``
(commit e190976, 10 threads, 604 s): no overflow on any layer, 980,602 um of
wire, setup +2.2 ps at SS, hold -99.8 ps at SS and -120.5 ps at FF (TNS
-51,845 ps at FF).

On global-route wires a few gated branches arrive much later than the
placement estimate of the tree stage gave. A probe of every gate's arrival
under both estimates (SS) found the outliers on a handful of tree nets:

.. code-block:: text

   pin                                                        placement  global route
   u_sorter.g_queue[0].u_queue.g_slot[4].u_clock_gate.u_icg/GCLK  288.3     388.7  +100.4
   u_sorter.g_queue[0].u_queue.g_slot[1].u_clock_gate.u_icg/CLK   244.4     324.3   +79.9
   u_record_store.u_mem_05.u_clock_gate.u_icg/GCLK                295.1     375.1   +80.0
   clkbuf_macro_13/Y                                              314.1     388.4   +74.3
   u_coverage.u_crossing.u_gate_product.u_icg/GCLK                291.8     348.6   +56.8

The four sorter queue gates, the macro buffer and the record store gates
above hang on the same register-tree net, which spans 170 um. The worst hold path launches from
a sorter queue slot (clock 191 ps) into the SI pin of the neighbouring queue's
slot, whose gate hangs on a 170 um register-tree net that also feeds a macro
buffer 125 um from its driver (clock 372 ps). Hold repair on these wires
(``grt-1``) added about 1,500 buffers in 15 minutes without moving the worst
endpoint and was stopped, so hold is left to the ECO stage.

Detailed routing was started on this database although hold is far from met,
because this pass is to reach a routed database and a whole sign-off run.

Detailed route
--------------

``flow/route.tcl`` fills every row and runs the detailed router on the
database of ``grt-2``. Run ``route-1`` (commit e190976, 10 threads) took
64 minutes for its first pass (peak 37.3 GB) and left 32,105 violations,
nearly all on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   1548      0    330      0    151
   Metal Spacing       91      0    781      0   1835      0    231
   Recheck             16      0   5624      0   3836      0   1006
   Short                0      2   3057    109    887     20    265
   eolKeepOut           0      0   8172      0   1207      0    759
   Total wire length = 792398 um (M2 174419, M3 262374, M7 5244)

Its second pass reached 20% in 20 minutes, which put the end of routing
hours past the session, so the run was stopped there and wrote no database.
No routed database, GDS of a routed design or routed timing exists yet.

The layout of ``grt-2`` packs the logic into the band between the two macro
rows, while the areas beside the macros stay nearly empty, and M7 carries
almost nothing. Global routing works with one 0.25 adjustment on every layer,
so it fills M2 and M3 close to what pin access leaves free.

Sign-off on the global-route database
-------------------------------------

With no routed database, a whole ``signoff run`` (6 cores, 27 minutes) was
made on the database of ``grt-2`` and a GDS streamed from it by
``flow/final.tcl``, named with ``-D final=``. It is no sign-off, and its
figures were not recorded in ``runs/signoff.csv``.

=================================== =====================================================
result                              checks
=================================== =====================================================
passed                              lock, design, bench, coverage (99.6% lines, 98.8%
                                    branches), mutants (90%, 85% control), size (83,953
                                    cells), goals, gatesim, equiv, rtl, structure,
                                    crossings, placement, macros, grid, antenna (the kit
                                    has no rules), drc (105 of 522 windows; 34,712
                                    markers in rules that stock blocks break too)
failed for lack of routing          routing and lvs (103,421 open nets), parasitics,
                                    corners, slack, clocks, electrical, power, ir, and
                                    sdc, constrained and exceptions, which stop when
                                    extraction finds no routed net
not judged                          record (no row yet), levels, faults, frozen, rebuilt
=================================== =====================================================

The placement check gives 101,942 placed cells, 15,718 um2 of cells and 59.0%
utilization of the core with the macros. LVS also reports 19,955 n-wells
without a tap, because fill goes in only before detailed routing.

Next pass
---------

The router's first pass shows where the next one must start. Global routing
with 0.5 on M2, 0.4 on M3 and 0.15 on M4 to M7 in place of a flat 0.25
(``grt-3``, a trial on the same tree, 8 threads) also has no overflow, moves
26% of the M2 demand and 18% of the M3 demand upwards, and gives setup +1.3 ps
and hold -55.7 ps at SS and -66.4 ps at FF:

======= ================ ================
layer   demand, grt-2    demand, grt-3
======= ================ ================
M2      369,656 (39.2%)  274,504 (43.9%)
M3      444,534 (34.1%)  362,964 (36.3%)
M4      248,448 (24.8%)  312,696 (27.9%)
M5      145,508 (13.3%)  214,915 (17.3%)
M6      172,573 (21.1%)  201,814 (21.6%)
M7        8,265 (1.0%)    12,648 (1.3%)
======= ================ ================

The percentages are of each layer's capacity after its adjustment. The first
pass of the detailed router on the trial database (9 threads, while other runs
shared the machine) finds fewer violations at each point that both runs
printed:

=============== ================== ==================
first pass      violations, grt-2  violations, grt-3
=============== ================== ==================
30% done        7,385              6,315
60% done        14,061             11,679
80% done        17,941             14,546
end of pass     32,105             26,843
M2 shorts       3,057              1,710
pass time       64 min             72 min
=============== ================== ==================

The trial's pass ran on 9 threads while a CI run shared the machine, so its
time does not compare. It ends with 16% fewer violations, which is still far
from a route that converges within a session, so the changes below go with
it.

The other changes that the reports call for, in order of their effect on
routing:

* Stitch each chain along the clock branches, flops of one gate together, so
  that neighbours share their clock. That removes most of the 11,515 hold
  buffers on shift paths, which now crowd the logic band.
* Spread the logic band towards the empty areas beside the macro rows, which
  the placement density of 0.60 leaves nearly unused.
* Take a tap for a clock gate or a macro only from a tree net whose loads lie
  close together, and place each gate beside the root of its branch. The
  register-tree net that fed four sorter queue gates and a macro buffer 125 um
  away made those branches 80 to 100 ps later on global-route wires than the
  tree stage estimated.

Second back-end pass
====================

The second pass carries the changes listed above, each from a report of the
first. It reruns placement, so its stages start at ``place-4``.

====================== =================================================== =======================
stage                  change                                              first-pass report
====================== =================================================== =======================
``flow/place.tcl``     a gated flop is sorted by the centre of its gate's  12,239 hold buffers on
                       flops, so each gated branch stays together in its   9,646 shift paths between
                       chain                                               branches
``flow/settings.tcl``  placement density 0.48 in place of 0.60            logic band packed, areas
                                                                           beside the macros empty
``flow/cts.tcl``       no tap that would stretch its net beyond 120 um     170 um tree net 80 to
                                                                           100 ps late on global
                                                                           route
``flow/grt.tcl``       adjustments 0.5 on M2, 0.4 on M3, 0.15 above       router's violations on
                                                                           M2 and M3
``flow/route.tcl``     the router stops after its first pass, and the     an hour a pass
                       ECO stage takes the rest
====================== =================================================== =======================

Placement
---------

Run ``place-4`` (6 threads, 1,038 s) spreads the logic into the channels
between the macros. Setup is +65.8 ps and hold +13.4 ps at SS with ideal
clocks, against +91.6 ps and +12.0 ps for ``place-3``. The chains keep 2,400
to 2,401 flops each.

Clock tree
----------

Run ``cts-4`` (6 threads, 697 s):

.. code-block:: text

   flops: 19202 clock pins, insertion 304.0 to 412.8 ps
   u_record_store.u_mem_06.u_macro/clk        insertion 309.9 ps, lead 94.1 to 102.9 ps
   u_record_store.u_mem_03.u_macro/clk        insertion 319.9 ps, lead 44.4 to 51.0 ps
   ss: setup WNS 4.3 TNS 0.0, hold WNS 21.2 TNS 0.0
   ff: setup WNS 235.1 TNS 0.0, hold WNS 7.5 TNS 0.0

=============================== ============= =============
figure                          ``cts-3``     ``cts-4``
=============================== ============= =============
hold buffers                    15,835        4,525
cells after the tree            101,771       98,576
latest flop                     391.5 ps      412.8 ps
macro lead items outside 50-80  12 of 52      13 of 52
=============================== ============= =============

With the chains ordered by branch, hold repair needs 71% fewer buffers. The
spread placement
lengthens the tree, so the insertion delay limit is now missed by 62.8 ps.

Global route
------------

Run ``grt-4`` (6 threads, 1,596 s) ends without overflow after its extra
iterations, with 1,216,922 um of wire (24% more than ``grt-2``):

======= ================ ================
layer   demand, grt-2    demand, grt-4
======= ================ ================
M2      369,656 (39.2%)  330,445 (52.8%)
M3      444,534 (34.1%)  452,113 (45.3%)
M4      248,448 (24.8%)  416,971 (37.3%)
M5      145,508 (13.3%)  276,701 (22.3%)
M6      172,573 (21.1%)  251,901 (26.9%)
M7        8,265 (1.0%)    38,441 (4.1%)
======= ================ ================

Timing on the global-route wires depends on where it is read. At the end of
the stage's own session it gives setup +3.3 ps at SS and hold -137.6 ps at
SS and -188.6 ps at FF, while a fresh session that reads the same database
and guides gives setup +101.6 ps and hold -12.9 ps at SS and -20.8 ps at FF,
with every worst hold path at a record store macro's inputs. The stage's
session shows buffers of 8 fF with 150 ps of delay on repaired nets, so its
figures are taken as an artefact of the incremental route and the stage
repairs no hold. On the first pass's trial database, extraction after the
router's pass 0 (26,843 violations left) gave hold of -33.0 ps at SS and
-55.0 ps at FF, against -55.7 and -66.4 ps in that trial's own global-route
session.

Detailed route
--------------

Run ``route-2`` (commit b8408a8, 14 threads, 3,110 s for the stage) fills
every row and runs the router's first pass, which takes 42.5 minutes (peak
38.3 GB) and leaves 28,897 violations:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    194      0    422      0    138      0
   EOL                  0      0   1055      0    174      0    234      0     38      0     41
   Metal Spacing      138      0    558      0   1321      0    562      0    494      0    378
   Recheck             14      0   4994      0   3245      0   1260      0    562      0    169
   Short                0      1   1975     65    470     23    527     77    440     27    395
   eolKeepOut           0      0   6690      0    668      0   1081      0    186      0    156
   Total wire length = 997856 um, 1,100,134 vias

An earlier run of the same stage, with the router to stop after pass 6, gave
these same counts after pass 0 and reached 10% of its second pass after 5.3
minutes. The second pass of ``route-1`` had slowed from 7 to 12 minutes for
each tenth, so six passes would not have ended inside the session. That run
was stopped, and the stage now ends after the first pass. M2 shorts fall from 3,057 (``route-1``) to 1,975, but the total barely
moves (28,897 against 32,105), and M4 to M6 now carry more of them.

The stage's extraction gives setup -5.8 ps at SS and hold -110.6 ps at SS
and -130.2 ps at FF (TNS -16,032 ps). The worst hold paths are shift paths
inside one sorter queue slot, whose leaf clock net reaches 482 ps of slew
at six flops: its driver sits 28 um from its sinks, and the first pass routes
it badly enough that the capture clock comes 157 ps late on that one net.
The clock leaf nets of two sorter queue slots break the 320 ps slew limit.

The final stage, with ``ECO_ROUNDS=0``, takes this database unchanged to
``6_final.odb``, its DEF and a GDS, on which the whole sign-off run below
was made.

Whole sign-off, first run
-------------------------

``sign-off-1`` is ``make signoff`` (10 jobs, on the sources of commit
b8408a8) on the final database above, streamed through the ECO stage with
``ECO_ROUNDS=0``. It took 70 minutes,
61 of them in the routing check, and its verdict is FAIL:

=================================== =====================================================
result                              checks
=================================== =====================================================
passed                              lock, design, size, bench, coverage, mutants,
                                    gatesim, equiv, rtl, structure, crossings,
                                    placement, macros, grid, sdc, constrained,
                                    exceptions
passed, but still on the pending    parasitics, corners, power (126.5 mW at TT on the
list, so counted as failed          workload, 101.8 mW of it in the macros, an
                                    estimate), ir (1.89% on VDD, 2.02% on VSS)
open                                routing (0 opens, 2,735 shorts, 60,419 rule
                                    markers), drc, lvs (1,497 shorts, 302 database
                                    shapes missing from the GDS), slack, clocks,
                                    electrical
not applicable                      frozen, antenna, rebuilt, levels, faults; record
                                    wrote its first rows
=================================== =====================================================

Of the routing check's markers, 29,413 are M2 minimum area, against 9
minimum-area violations in the router's own report, and the DRC deck's
largest count on its sampled windows is V1 enclosure by M2 (24,343). The ECO
stage had extracted parasitics in its own session before writing its
database, and that extraction drops the router's patches, so the final
database lacked them (its DEF was 67 MB against 128 MB for the routed
database's). The ECO stage now reads the route stage's extraction instead
and writes the routed database unchanged, which the run below was made on.

Timing agrees with the flow's own extraction: setup -5.8 ps at SS on one
clock gate enable, hold -110.7 ps at SS and -132.6 ps at FF (644 endpoints
at FF), clock slew up to 479 ps at TT on sorter queue leaf nets, and port
skew of 100.7 ps at 33 of 446 port registers. 91,478 placed cells, 15,023
um2 of cells, 57.6% utilization.

Whole sign-off, second run
--------------------------

``sign-off-2`` is a whole ``signoff run --record`` (12 jobs) on the final
database rebuilt by the ECO stage of commit 4a8fd17 with ``ECO_ROUNDS=0``,
with the pending list cleared of the four checks that passed in
``sign-off-1``. Its figures are in ``runs/signoff.csv``. The project's own
checks ran alongside it on its SS parasitics (``final-checks-1`` in
``own_checks.rst``), since ``make signoff`` would have run them only after
the routing check.

It took 55 minutes, most of it in the routing check, and its verdict is OPEN:
every failing check is on the pending list.

=================================== =====================================================
result                              checks
=================================== =====================================================
passed                              lock, design, size, bench, coverage, mutants,
                                    gatesim, equiv, rtl, structure, crossings,
                                    placement, macros, grid, parasitics, corners,
                                    power (126.5 mW at TT on the workload, 101.8 mW of
                                    it in the macros, an estimate), ir (1.89% on VDD,
                                    2.02% on VSS), sdc, constrained, exceptions, goals
open                                routing (0 opens, 2,826 shorts, 17,036 rule
                                    markers, 8,618 of them end-of-line keep-out), drc
                                    (739 markers on 105 sampled windows, led by M4
                                    bends and spacing), lvs (1,526 shorts), slack,
                                    clocks, electrical
not applicable                      frozen, antenna, rebuilt, levels, faults; record
                                    wrote 15 figures
=================================== =====================================================

With the router's patches kept, the M2 minimum-area misses, the V1 enclosure
markers and the shapes missing from the GDS of ``sign-off-1`` are gone.
Timing is unchanged from ``sign-off-1``.

The mean clock arrival at the registers is 322.0 ps at SS, 250.9 ps at TT
and 211.3 ps at FF, and the port budgets refer to
``u_seg_fifo.u_mem_17.func_wdata[30]$_DFF_P_/CLK``. Of the 33 port registers
over the skew limit at SS, 31 are flops of the strip output register clocked
up to 53.2 ps early, and two are the heads of chains 3 and 4 at 422.3 and
422.7 ps, which also miss hold from ``scan_in`` by up to 73.4 ps at FF.
Every functional port path meets its budget, the tightest being
``strip_ready`` at +10.4 ps at SS.

Third back-end pass
===================

The third pass starts again from ``place-4`` and changes the clock tree, the
clock routing rule and the place of fill, each from a report of the second.
Its stages run on commit 86ba9ff.

====================== =================================================== =======================
stage                  change                                              second-pass report
====================== =================================================== =======================
``flow/cts.tcl``       each clock gate split into clones of at most 14    a gate 100 ps ahead of
                       registers, placed at their centre; only the net     its registers behind a
                       below the port buffer gets a tree, of SLVT          tree of its own; setup
                       buffers; the tap search for gates and the offset    -5.8 ps on a gate
                       buffers are gone                                    enable
``flow/grt.tcl``       double spacing on M5 to M7 for the 146 trunk and    clock slew 479 ps at TT
                       branch nets
``flow/route.tcl``     no fill before routing; the router runs up to 20    42.5 minutes and
                       passes                                              38.3 GB for pass 0 with
                                                                           143,564 fill instances
``flow/final.tcl``     fillers only, after routing                         decaps draw on M1
====================== =================================================== =======================

Tree trials
-----------

Five trials of the tree step alone, each on ``place-4`` and read before
repair, set the options. The figures are arrivals at SS with OCV on
placement estimates.

================================================ ======== ========= ==========
trial                                            gates    latest    latest
                                                          gated     ungated
================================================ ======== ========= ==========
clones of 20, leaves of 20 within 40 um          821      369.4     335.8
clones of 14, leaves of 24 within 80 um          1,149    369.0     327.4
as above, leaf cap derate 0.03                   1,149    369.0     327.4
as above, 16 gates to a leaf within 80 um        1,149    359.9     327.0
clones of 14, leaves of 20 within 50 um,         1,149    355.4     328.5
12 gates to a leaf within 50 um
================================================ ======== ========= ==========

The tree builder clusters clock gates apart from registers, as it would
macros, four to a leaf by default. That gave 287 leaf buffers for the gates
and seven levels, and the macro clustering options brought it to 97 leaves
and five levels. In the first trial the builder moved the port buffer to the
root at the centre and left the port's own driver the 90 um wire (73 ps at
the port buffer's input), so the port buffer is now fixed while the tree is
built. The leaf buffers' capacitance derate changed nothing.

Clock tree
----------

Run ``cts-7`` (6 threads, 644 s) splits the 125 gates into 1,149 and builds
the last trial's tree:

.. code-block:: text

   flops: 19202 clock pins, insertion 288.0 to 375.2 ps
   u_record_store.u_mem_15.u_macro/clk        insertion 330.7 ps, lead  0.6 to 17.1 ps
   u_record_store.u_mem_14.u_macro/clk        insertion 234.2 ps, lead 95.9 to 109.9 ps
   ss: setup WNS 9.7 TNS 0.0, hold WNS 30.3 TNS 0.0
   ff: setup WNS 257.4 TNS 0.0, hold WNS 6.0 TNS 0.0

=============================== ============= =============
figure                          ``cts-4``     ``cts-7``
=============================== ============= =============
clock gates                     125           1,149
hold buffers                    4,525         6,929
latest flop                     412.8 ps      375.2 ps
earliest flop                   304.0 ps      288.0 ps
setup at SS                     +4.3 ps       +9.7 ps
macro lead items outside 50-80  13 of 52      29 of 52
=============================== ============= =============

The latest flop sits 25 ps over the limit and 75 ps over the 300 ps budget
of ``doc/plan.rst``. Its path takes 73 ps to the root, 198 ps from the root to
its leaf buffer's input, 53 ps in the leaf buffer and its net, and 51 ps in
the clock gate and its net. The last level of the tree drives 16 leaf buffers
spread over 50 to 80 um, with 116 ps of slew at their inputs, and costs 77 ps.
The tree builder stops dividing a region once it holds 15 clusters or fewer
(``Stop criterion found. Max number of sinks is 15``), and no option of this
version sets that figure. The macro taps follow the new tree badly: 29 of 52
lead items are outside 50 to 80 ps, from 0.6 ps at ``u_mem_15`` to 123.7 ps at
``u_mem_20``. Hold repair needs 6,929 buffers, 2,404 more than ``cts-4``.
Runs ``cts-5`` and ``cts-6`` ended on a placement check of the fixed port
buffer and with unbuffered enables (1,168 ps of slew on the enable of the 94
clones of one gate), and are not recorded further.

Global route
------------

Run ``grt-6`` (6 threads, 933 s; ``grt-5`` was stopped at its start, on the
database of ``cts-6``) ends without overflow, with 1,166,254 um of
wire. The trunk rule is on 146 nets. The stage's own session gives setup
+1.6 ps and hold +12.2 ps at SS and -24.7 ps at FF. A fresh session on the
same database and guides gives setup +80.0 ps and hold -18.2 ps at SS and
-43.3 ps at FF (TNS -7,226 ps), with the flops clocked at 200.2 to 258.4 ps,
well below the tree stage's placement estimate. Detailed routing was started
on this database with hold open at FF, which the ECO stage repairs on
extracted wires.

Detailed route
--------------

Run ``route-3`` (14 threads, 3,211 s for the stage) routes without fill. The
router takes 44.8 minutes and peaks at 19.6 GB, and ends with no violation:

============ ================ ====================== ====================
pass         route-2          route-3                route-3 violations
============ ================ ====================== ====================
0            42.5 min         15.9 min               26,957
1            (stopped)        17.7 min               2,712
2                             8.1 min                1,618
3                             2.9 min                12
4 and after                   under 1 min            0
============ ================ ====================== ====================

Pass 0 leaves about as many violations as before (26,957 against 28,897) in
a third of the time and half the memory, so the fill was the cost, not the
cause. The routed design has 973,737 um of wire and 1,048,491 vias.

The markers of ``route-2``'s pass 0 were sorted by ``scripts/route_markers.py``
against the DEF of that database:

.. code-block:: text

   markers 28622
   by place
     elsewhere            16874 (59.0%)
     clock net             6448 (22.5%)
     supply via stack      4696 (16.4%)
     macro edge             604 (2.1%)
   M2 to M4 markers off clock nets and macro edges within 0.3 um of an M5 strap: 23.0%, against 22.6% of the width

Markers near the M2 to M5 supply via stacks are no more frequent than the
stacks' share of the core, so the grid was kept as it is. Clock nets carry
22.5% of the markers with about 7% of the wire, which the trunk rule and the
shorter leaf nets of the split gates address. Markers within 2 um of a
macro carry 2.1%, so the two FIFO macro groups inside the logic band were left
where they are.

The stage's extraction gives setup -7.9 ps and hold -9.4 ps at SS, and hold
-24.7 ps at FF (TNS -896 ps). On these wires the latest flop is clocked at
365.1 ps and the latest macro pin at 312.5 ps (``scripts/insertion_delay.tcl``
with the route stage's extraction), against 594.1 ps on ``route-2``.

ECO round
---------

Run ``eco-1`` (14 threads, 2,103 s) repairs on the route stage's extraction:
45 buffers for 46 slew misses, one setup endpoint, and 649 hold buffers for
548 hold endpoints. It reroutes the 1,386 nets of new and moved cells, and
the router ends with no violation after 23.8 minutes (pass 0 11 minutes,
1,573 violations). No clock buffer was left without a load.

.. code-block:: text

   before, ss: setup WNS -7.9 TNS -7.9, hold WNS -9.4 TNS -9.4
   before, ff: setup WNS 282.0 TNS 0.0, hold WNS -24.7 TNS -896.0
   after, ss: setup WNS 2.6 TNS 0.0, hold WNS 26.0 TNS 0.0
   after, ff: setup WNS 281.9 TNS 0.0, hold WNS -1.5 TNS -1.5

The final stage then places the kit's fillers and streams the GDS (run
``final-3``, 1.5 minutes).

Sign-off of the third pass
--------------------------

``sign-off-3`` is a whole ``signoff run --record`` (12 jobs) on the final
database of the third pass (``route-3`` with ``eco-1``) and the committed
views of commit 8e8804e. Its verdict is ``SIGNOFF FAIL``, and the figures in
``signoff.csv`` are its own. The checks ``lvs``, ``drc`` and ``routing``
failed only because ``signoff/pending`` still listed them while nothing in
them failed; every other check named below passed or missed as stated:

- passed: lock, rebuilt (7 of 7), size, design, structure, bench, coverage,
  crossings, equiv, mutants, gatesim, grid, macros, placement, power,
  parasitics, corners, rtl, exceptions, constrained, sdc, ir, goals,
  faults (15 of 15);
- slack: setup +2.6 ps at SS; hold -0.96 ps at FF on 1 of 41,135 endpoints,
  a sorter queue slot shift path (``slot_word[32]`` to the scan input of
  ``slot_word[38]``), in all three modes;
- clocks: clock slew 71.5 ps at TT on 5 of 19,202 clock pins, on one leaf
  net of sorter queue slot ``g_queue[2]`` slot 1;
- electrical: 11 pins at SS over the 320 ps slew limit, worst 375.4 ps at
  ``place11342/A``.

The own checks on the same database with its SS parasitics
(``final-checks-2``) give: chain balance 0.04%, scan shift 8 of 8 chains,
0 unknown ``scan_out`` cycles, macro path setup +195.6 ps, SLVT 11.55%,
utilization 0.540 and aspect 1.602, all passing; insertion delay 365.2 ps at
the latest flop against 350 ps, missed.

The machine that held these databases was replaced after this run, so the
fourth pass rebuilds them from the committed sources.

Fourth pass
-----------

The databases were rebuilt from the committed sources (commit 16765c1) on a
new machine with ``make final``: synth 310 s, place 1,223 s, cts 630 s, grt
1,025 s, route 3,358 s, eco 2,202 s, final 51 s. The ECO stage's report is
the same as ``eco-1``'s, figure for figure (after: setup +2.6 ps at SS, hold
+26.0 ps at SS and -1.5 ps at FF). No sign-off run was made on the rebuild.

A read of that database with the ECO stage's extraction gives the causes of
the three open sign-off checks:

- clock slew: at SS the leaf net of ``g_queue[2]`` slot 1 clone 2 reads 76 to
  84 ps at its register clock pins, the nets just under the TT limit at
  sign-off read up to 72 ps, and 27 pins on 4 clock gate clones read over
  65 ps;
- slew: 11 pins read over 320 ps at SS (worst ``place11342/A``, 375.4 ps),
  the same as sign-off, on nets that the first round rerouted after its
  repair;
- hold: the worst FF endpoint reads -1.5 ps against the first round's 5 ps
  margin.

The trial ``scripts/trials/eco2.tcl`` (14 threads; removed once the round became the stage ``eco2``) ran a second round on that
database: clock gates over 65 ps at SS to ``ICGx8DC_ASAP7_75t_SL``, slew
repaired to 280 ps (139 nets, 146 buffers), hold with a 10 ps margin (1,057
endpoints, 1,053 buffers). The router stopped at 90% of its first pass with
``DRT-1231`` (no access point on ``u_ingress.slot_1[1]$_DFF_P_/D``), a pin
on a net that the round had not marked for rerouting, so the trial wrote no
database. The next try removes the wires of such nets as well, as the
router's error names them, before it becomes a flow stage.

Fifth pass
----------

The machine was replaced again, and ``make eco`` rebuilt every database from
the committed sources (commit 0177db5, 6 threads to global route, 14 for the
router): synth 266 s, place 1,133 s, cts 603 s, grt 950 s, route 2,950 s
with no router violation, and the first ECO round 1,709 s. The first round's
report is ``eco-1``'s figure for figure (after: setup +2.6 ps at SS, hold
+26.0 ps at SS and -1.5 ps at FF).

Readings on the first round's database and extraction (OpenSTA in OpenROAD,
flow SDC), which set the second round:

- hold at FF: 2 endpoints under 2 ps, 7 under 4 ps, 114 under 6 ps, 451
  under 8 ps and 1,054 under 10 ps. The endpoint that missed at sign-off-3
  (``g_queue[2]`` slot 2, ``slot_word[32]`` to the scan input of
  ``slot_word[38]``) reads +0.1 ps here against -0.96 ps at sign-off, so the
  flow reads about 1 ps kinder than sign-off on these paths. An 8 ps margin
  covers that and what a reroute moves, at 451 endpoints in place of the
  trial's 1,057 at 10 ps.
- clock slew at TT (the kit's TT libraries on the same extraction): the five
  register clock pins of ``g_queue[2]`` slot 1 read 71.5, 71.2, 71.1, 71.0
  and 63.0 ps, which are sign-off-3's figures for the same pins, so this
  reading stands in for sign-off's. The clock gates' own CLK pins read up to
  110.3 ps (``u_record_store.u_mem_03`` clones), and sign-off-3 listed none of
  them; its clock slew item counts register clock pins.

Second ECO round
~~~~~~~~~~~~~~~~

The trial script became the flow stage ``eco2`` (``flow/eco.tcl`` with the
second round's settings in ``flow/backend.mk``). Besides the nets of new,
resized and moved cells, it reroutes every net on a cell that abuts one of
them in its row, since the trial's router had stopped on DRT-1231 at a pin
of such a neighbour. Should the router still stop so, the stage reads the pin
from its log, removes the wires round it and routes again.

Run ``eco2-1`` (14 threads, 2,087 s) on the first round's database:

- clock gates over 65 ps at SS to ``ICGx8DC_ASAP7_75t_SL``, each read on the
  same wires before and after the swap:

  ================================================ ========= =========
  clock gate clone                                 ICGx5     ICGx8DC
  ================================================ ========= =========
  ``u_sorter.g_queue[2]...g_slot[1]...clone_2``    83.6 ps   68.9 ps
  ``u_binner.u_clip.u_gate_numerator...clone_5``   71.9 ps   56.2 ps
  ``u_binner.u_clip.u_gate_issue...clone_2``       69.5 ps   48.7 ps
  ``u_sorter.g_queue[1]...g_slot[0]...clone_1``    65.5 ps   49.6 ps
  ================================================ ========= =========

- slew to 280 ps: 146 buffers on 139 nets; hold with an 8 ps margin: 448
  buffers for 453 endpoints; no setup endpoint to repair;
- 599 new, resized or moved cells, 548 cells beside them, 2,520 nets
  rerouted; the router's first pass left 7,802 violations and its seventh
  none, in 23.5 minutes (peak 22.1 GB), with no DRT-1231.

.. code-block:: text

   before, ss: setup WNS 2.6 TNS 0.0, hold WNS 26.0 TNS 0.0
   before, ff: setup WNS 281.9 TNS 0.0, hold WNS -1.5 TNS -1.5
   after, ss: setup WNS 3.9 TNS 0.0, hold WNS 27.0 TNS 0.0
   after, ff: setup WNS 281.9 TNS 0.0, hold WNS -0.8 TNS -0.8

At TT on its extraction the worst register clock pin reads 55.3 ps
(``u_binner.u_clip.issue_x_span[16]``), and the pins of ``g_queue[2]`` slot 1
no longer appear among those over 54.7 ps. The FF hold miss is one scan shift
endpoint, ``u_record_store.u_mem_12.func_addr[7]`` (scan input, from
``u_run_former.fill_data[27]``): the round had repaired it to its 8 ps
margin, and the reroute of the neighbours' nets, clock nets among them, moved
the capture clock by about 9 ps. Four FF endpoints read under 6 ps.

Third ECO round
~~~~~~~~~~~~~~~

The stage ``eco3`` repairs hold with a 6 ps margin on the second round's
extraction and reroutes only the nets of its new cells, so that no clock net
moves; the router's retry covers a neighbour that loses its pin access.

Run ``eco3-1`` (14 threads, 1,643 s) on the second round's database repairs
16 slew misses against 280 ps that the second round's reroute had left (5
buffers) and 4 hold endpoints (4 buffers): 9 new or moved cells and 17 nets
rerouted. The router's first pass left 97 violations and its last none, in
16.4 minutes, again with no DRT-1231.

.. code-block:: text

   before, ss: setup WNS 3.9 TNS 0.0, hold WNS 27.0 TNS 0.0
   before, ff: setup WNS 281.9 TNS 0.0, hold WNS -0.8 TNS -0.8
   after, ss: setup WNS 3.9 TNS 0.0, hold WNS 27.0 TNS 0.0
   after, ff: setup WNS 281.9 TNS 0.0, hold WNS 6.1 TNS 0.0

The router needs most of a round's time even for 17 nets, since its first
pass visits the whole block.

Sign-off of the fifth pass
--------------------------

``sign-off-4`` is ``make signoff`` (``signoff run --record``, 12 jobs, 2,343 s
to its last check) on the final database of ``route-3`` with the rounds
``eco-1``, ``eco2-1`` and ``eco3-1``, the sources of commit c671ecb and the
views committed there. Its verdict is ``SIGNOFF OPEN``: 29 checks pass, and the
one open check, ``electrical``, is the row of ``signoff/pending``.

- slack, all three modes: setup +3.9 ps at SS (``u_binner.u_walk.out_head``
  to the enable of ``u_run_former.g_entry[6]``'s clock gate), hold +1.1 ps at
  FF (``g_queue[2]`` slot 3, ``slot_word[44]`` to the scan input of
  ``slot_word[45]``), +13.7 ps at TT and +27.0 ps at SS;
- clocks: clock slew 55.3 ps at TT at worst
  (``u_binner.u_clip.issue_x_span[16]``), 0 of 19,202 pins over 60 ps; port
  register skew 23.9 ps at SS, 0 of 446 port registers over 50 ps;
- electrical: 3 pins at SS over 320 ps in every mode, worst ``place11342/A``
  369.6 ps and ``_093353_/A`` 369.4 ps, the flow's own reading to the tenth;
  at TT the worst is 313.1 ps and at FF 299.8 ps, both inside the limit; no
  capacitance miss;
- routing (0 opens, shorts and rule violations, 969,020 um), LVS (0 shorts, 0
  opens), DRC (0 judged markers on 105 sampled windows), IR drop 1.90% VDD
  and 2.03% VSS (estimate), power 131.0 mW at TT (estimate), mutants 27 of 30
  and 17 of 20, faults 15 of 15, rebuilt 7 of 7, and the other checks pass.

The three slew pins hang on two nets of the write data from
``u_run_former.fill_data[30]`` and ``fill_data[38]`` to the record store
(``net11343`` and ``net11300``): each is a ``BUFx2`` that drives about
76 um of wire (36 fF) to loads at the far end. The driver's output reads
189 ps and the far pins 370 ps at SS, so the wire itself makes most of the
slew. Three ECO rounds ran ``repair_design`` against 280 ps and left these
nets alone. The likely cause, not yet checked, is that it judges them on
estimated wires, since each round runs it after ``global_route
-start_incremental``. The fix to try is a buffer near the middle of each net,
placed from the extracted reading, in a fourth round; it has not been run.

Sixth pass
----------

The machine kept the fifth pass's databases, and ``make eco4`` found every
stage before it up to date by its content keys, so the sixth pass is the
fifth with one more ECO round.

Cause of the slew misses
~~~~~~~~~~~~~~~~~~~~~~~~

A session on the third round's database (OpenSTA in OpenROAD, both corners)
read the pins of the two nets on the round's extraction and again after
``estimate_parasitics -placement``:

.. code-block:: text

   spef place11342/A   369.6 ps
   spef _093353_/A     369.4 ps
   spef place11299/A   332.9 ps
   spef place11343/Y   252.5 ps
   spef place11300/Y   240.3 ps
   placement-estimate place11342/A   114.1 ps
   placement-estimate _093353_/A     114.0 ps
   placement-estimate place11299/A   103.0 ps
   placement-estimate place11343/Y   101.0 ps
   placement-estimate place11300/Y   93.0 ps

On the placement estimate the far pins read about a third of their extracted
slew, far inside the 280 ps that the rounds repaired to, so a repair that
judges these nets on estimated wires has nothing to do on them. Which
estimate ``repair_design`` used inside the rounds (placement or global
route) was not read; the global-route estimate was not taken in this
session.

Fourth ECO round
~~~~~~~~~~~~~~~~

The stage ``eco4`` (``flow/eco_slew.tcl``, commit 3d9a525) chooses its nets
from the input's own extraction: every net with an input pin over 310 ps at
SS, except nets driven by a tie cell (a constant, which sign-off's reading
leaves out too; one such net reads 373 ps at 256 macro write-mask pins) and
clock nets. Each chosen net gets one ``BUFx4_ASAP7_75t_L`` half way from its
driver to the centre of its far loads (those at least half as far from the
driver as the farthest), which takes those loads. Only the new cells are
legalized; their nets and the signal nets of the cells beside them in their
row are rerouted, clock nets never.

Run ``eco4-1`` (14 threads, 2,001 s; the router 20.9 minutes, 86 violations
after its first pass and none after its fourth) on the third round's
database:

.. code-block:: text

   nets with a pin over 310 ps at SS: 4
     net11343: 2 pins  (_093353_/A 369.4 ps, place11342/A 369.6 ps)
     net11300: 1 pins  (place11299/A 332.9 ps)
     _071616_: 256 pins (constant or clock, left)
     net11278: 1 pins  (place11277/A 318.6 ps)
   net11343: slew_buf_0 asked at (140.66, 147.08) um takes 2 of 3 loads, reach 79.1 um
   net11300: slew_buf_1 asked at (139.35, 144.45) um takes 1 of 2 loads, reach 74.2 um
   net11278: slew_buf_2 asked at (141.40, 143.64) um takes 1 of 1 loads, reach 65.7 um
   10 nets rerouted
   after, ss: setup WNS 3.9 TNS 0.0, hold WNS 27.0 TNS 0.0
   after, ff: setup WNS 281.9 TNS 0.0, hold WNS 6.1 TNS 0.0
     slew_buf_020806/A: 80.0 ps at SS
     place11342/A: 51.6 ps at SS
     _093353_/A: 51.5 ps at SS
     slew_buf_120807/A: 79.9 ps at SS
     place11299/A: 36.8 ps at SS
     slew_buf_220808/A: 86.7 ps at SS
     place11277/A: 30.5 ps at SS

Each buffer was legalized within 0.5 um of the point asked for. No pin but
the constant net's reads over 310 ps at SS after the round, and setup and
hold read as before to the tenth. The hand-off views rebuilt from this
database (commit 3c10431) move port timing by under 0.02 ps.

Sign-off of the sixth pass
--------------------------

``sign-off-5`` is ``make signoff`` (``signoff run --record``, 12 jobs, 2,312 s
to its last layout check and 289 s more for the planted faults) on the final
database of ``route-3`` with the rounds ``eco-1``, ``eco2-1``, ``eco3-1`` and
``eco4-1``, the sources of commit 3c10431 and the views committed there. Its
verdict is ``SIGNOFF PASS``: 30 checks pass, and ``frozen``, ``antenna``,
``levels`` and ``record`` (written, not compared) have nothing to judge.

- electrical, all three modes: 0 pins over 320 ps; the worst reads 307.8 ps
  at SS (``_079629_/A``), 279.9 ps at TT and 299.8 ps at FF; no capacitance
  miss (worst 18.95 fF at FF against 23.04 fF);
- slack, all three modes: setup +3.9 ps at SS (``u_binner.u_walk.out_head``
  to the enable of ``u_run_former.g_entry[6]``'s clock gate), hold +1.1 ps at
  FF (``g_queue[2]`` slot 3, ``slot_word[44]`` to the scan input of
  ``slot_word[45]``), +13.7 ps at TT and +27.0 ps at SS;
- clocks: clock slew 55.3 ps at TT at worst, 0 of 19,202 pins over 60 ps;
  port register skew 23.9 ps at SS, 0 of 446 port registers over 50 ps;
- routing (0 opens, shorts and rule violations, 968,791 um), LVS (0 shorts, 0
  opens), DRC (0 judged markers on 105 sampled windows), IR drop 1.90% VDD
  and 2.03% VSS (estimate), power 131.0 mW at TT (estimate), mutants 27 of 30
  and 17 of 20, faults 15 of 15, rebuilt 7 of 7.

Against ``sign-off-4`` the electrical check turned from 3 pins over to none.
Of the figures in ``runs/signoff.csv``, setup slack moved most (3.854 to
3.861 ps), and wire length fell by 229 um.

``release-1`` is ``signoff run --release`` (12 jobs, 2,132 s to its last
layout check and 290 s for the planted faults) on commit bf451c0, which
holds ``sign-off-5``'s sources and its ``runs/signoff.csv``. It ends
``SIGNOFF PASS`` with 31 checks: the 30 of ``sign-off-5`` and ``record``,
whose 17 figures lie within 2% of ``runs/signoff.csv``.
