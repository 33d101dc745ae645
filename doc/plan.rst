Chalcocite-VGE design plan
==========================

Chalcocite-VGE is the tile-binned coverage rasterizer of the vector and font
engine. It takes line segments from the curve flattener, bins them into 4x4
tiles one 4-row strip at a time, sorts each strip's tile records by column,
and computes exact 8-bit coverage, which it sends to the layer compositor as
alpha strips. It is one flat ASAP7 block (``chalcocite_vge``) on one clock,
``clk``, at 1.0 GHz, with 21 SRAM macros, memory BIST and full scan. The ports,
packets, beats and arithmetic are given in ``interface.rst``.

The rasterization follows the tile-local scheme of *Font and Vector Graphics
Engine for Embedded Systems* (tile-local rendering in on-chip RAM overlapped
with write-back), and edge crossings use an adder-only restoring divider as
in that document.

Data flow
---------

Strips move through three stages on the record store: binning into a fill
set, sorting with a scratch set, and coverage reading the sorted set. The three
stages work on three consecutive strips at once.

.. code-block:: text

   seg port -> ingress -> segment FIFO -> binner -> run former -> record store
                                                                   | fill set
                                          sorter <-> record store  | source, scratch
                        strip port <- writer <- strip FIFO <- coverage <- sorted set

========================== ==========================================================
unit (module)              function
========================== ==========================================================
``vge_ingress``            input skid register, packet checks, strip open state,
                           configuration shadow, BIST intercept, counters
``vge_seg_fifo``           128 x 128 FIFO on two 128x64 1R1W macros
``vge_binner``             strip clip and tile walk with ``vge_divider``
``vge_divider``            pipelined adder-only restoring divider
``vge_run_former``         stable insertion sort of each 16 records, written as runs
``vge_set_pool``           roles and descriptors of the four record sets
``vge_record_store``       16 x 256x64 single-port macros with per-bank source select
``vge_sorter``             two merge engines, five passes and a final merge
``vge_coverage``           exact area and cover, backdrop carry, fill rule, alpha
``vge_strip_fifo``         128 x 192 FIFO (160 used) on three 128x64 1R1W macros
``vge_strip_writer``       output register, STATUS insertion, completed-strip count
``vge_mbist``              March C- on all 21 macros, result capture, STATUS beat
``vge_clock_gate``         wrapper of the ICG cell
``vge_reset_sync``         reset synchronizer with test bypass
``vge_sram_sp_256x64``     ``fakeram_256x64`` with its collar
``vge_sram_rf_128x64``     ``fakeregfile_128x64`` with its collar
========================== ==========================================================

Unit interfaces
---------------

Every unit runs on ``clk``. ``rst`` is the synchronous logic reset (active
high). ``bist_active`` is high from the cycle after a ``BIST`` packet leaves the
ingress skid register until its STATUS beat has been queued. Every unit that
holds strip state treats it as a synchronous clear and stays idle while it is
high.

Streams use valid/ready with the usual rules (``*_valid``, ``*_ready``,
``*_data``). Requests to the record store and the FIFOs' macros come from flops
or shallow logic, because they travel up to 230 um to the collars.

Ingress
~~~~~~~

The skid register holds two packets, so ``seg_ready`` is a flop. Packets leave
it in order and are checked against the strip open state. A discarded packet
increments ``discard_count``. A ``BIST`` packet raises ``bist_start`` for one
cycle, closes the open strip and stops the ingress until ``bist_done``.

The FIFO word is the packet, with one change: bit 124 is set on a
``STRIP_BEGIN`` that arrives in an open strip, which tells the binner to end
the open strip with ``error`` first, and cleared on every other packet.

============================= ===== ===================================================
signal                        dir   function
============================= ===== ===================================================
``fifo_valid/ready/data``     out   checked packets to the segment FIFO
``bist_start``                out   one cycle, the ``BIST`` packet left the skid register
``bist_done``                 in    one cycle, the STATUS beat is queued
``config_width[9:0]``         out   most recently accepted ``CONFIG`` (512 after reset)
``config_fill``               out   its fill rule
``discard_count[15:0]``       out   saturating count of discarded packets
``discard_clear``             in    one cycle, the STATUS beat took the count
``strips_begun[9:0]``         out   ``STRIP_BEGIN`` packets passed to the FIFO, modulo 1024
============================= ===== ===================================================

Binner and run former
~~~~~~~~~~~~~~~~~~~~~

The binner pops the FIFO and sends items to the run former: records, strip
begins and strip ends. It latches ``CONFIG`` values in a pending register and
copies them into the strip's item at ``STRIP_BEGIN``. While ``bist_active`` is
high it loads the pending register from the ingress shadow (``config_width``,
``config_fill``), so an accepted ``CONFIG`` survives BIST.

========================= ===== ==========================================================
signal                    dir   function
========================= ===== ==========================================================
``item_valid/ready``      out   item handshake
``item_kind[1:0]``        out   0 record, 1 strip begin, 2 strip end
``item_data[63:0]``       out   record; begin: row [8:0], width [18:9], fill [19];
                                end: error [0]
========================= ===== ==========================================================

The run former takes a set at a strip begin (``fill_request``, then
``fill_grant`` with ``fill_set``), sorts each 16 records stably by tile column
in a double-buffered insertion buffer, and writes each run to the fill set.
Record i of the strip belongs to run j = i / 16. Runs 0 to 31 go to banks 0 and
1 and runs 32 to 63 to banks 2 and 3, alternating within the half: bank
2 (j / 32) + (j mod 2), address 16 ((j mod 32) / 2) + (i mod 16). At a strip end
it writes the last partial run and then raises ``fill_done`` with the strip's
descriptor: row, width, fill rule, record count (0 to 1,024), overflow and
error.

Set pool
~~~~~~~~

Each set is free, filling, filled, sorting, sorted or covering, and each holds
a descriptor. The pool starts a sort (``sort_start`` with ``sort_source_set``,
``sort_scratch_set`` and the count) when the sorter is idle and a filled and a
free set exist. The sorter answers ``sort_done`` with ``sort_result_set``,
which becomes sorted, and the other set becomes free. The pool starts coverage
(``cover_start`` with ``cover_set`` and its descriptor) when coverage is idle
and a sorted set exists. Coverage raises ``cover_release`` once the last read
of the set has returned, and the set becomes free. The sorter has priority for
a free set, and ``fill_grant`` is withheld while a filled set waits, which
also keeps the last free set for the sorter. Filled and sorted sets are served in strip order.
``bist_active`` frees every set.

Record store
~~~~~~~~~~~~

Bank b of set s is macro 4s + b. Each cycle every bank takes the request of
the unit that owns its set: the run former for the fill set, the sorter for
its read and write sets, coverage for the covering set, and BIST over all of
them. The sorter never reads and writes one set in the same pass.

========================================= ===== ==============================================
signal                                    dir   function
========================================= ===== ==============================================
``fill_active``, ``fill_set[1:0]``        in    fill set
``fill_we``, ``fill_bank[1:0]``,          in    one write a cycle
``fill_addr[7:0]``, ``fill_data[63:0]``
``sort_active``, ``sort_read_set[1:0]``,  in    the sorter's two sets in this pass
``sort_write_set[1:0]``
``sort_re[3:0]``, ``sort_raddr[31:0]``    in    a read per bank of the read set
``sort_we[3:0]``, ``sort_waddr[31:0]``,   in    a write per bank of the write set
``sort_wdata[255:0]``
``sort_rdata[255:0]``                     out   read data, bank b in bits [64b+63:64b]
``cover_active``, ``cover_set[1:0]``      in    covering set
``cover_re``, ``cover_bank[1:0]``,        in    one read a cycle
``cover_addr[7:0]``
``cover_rdata[63:0]``                     out   read data
========================================= ===== ==============================================

Read data of a request made in cycle t is on ``sort_rdata`` or ``cover_rdata``
in cycle t + 3: the collar registers the request at the end of cycle t, the
macro reads at the end of t + 1, its output holds the word in t + 2, and the
capture flop holds it in t + 3.
The set and bank select after the capture flop is the only logic on the way to
the reading unit's first flop, which takes the word at the end of t + 3.

Sorter
~~~~~~

Two merge engines work side by side, one on each half, each at one record a
cycle. Pass p (1 to 5) merges runs of 16 x 2^(p-1) records pairwise, run 2m
from the half's first bank and run 2m + 1 from its second, and writes run m to
bank m mod 2 of the half in the other set at address (m div 2) x 2^(p+4). A tie
goes to the earlier run, and an odd last run passes through unchanged. Pass 5
writes its run of up to 512 striped over the half's two banks (record j in bank
j mod 2, address j div 2). The final merge takes the two halves, a tie going to
the first half, and writes record i to bank i mod 4 at address i div 4. Passes
ping-pong between the two sets, so the result lies in the source set. Every
strip takes all five passes and the final merge, so the sorted layout never
varies. Each engine keeps a prefetch queue per bank that covers the 3-cycle
read latency. The engine's one-cycle loop is the key compare of its two head
registers and the pop of the chosen queue.

Coverage
~~~~~~~~

Coverage reads record i of the sorted set from bank i mod 4, address i div 4,
one a cycle, and computes the contributions of ``interface.rst`` for
``COVER_ROWS`` rows a cycle (4 planned, 2 accepted). The three row-line
crossings and three column-line crossings of each record come from six
pipelined restoring dividers. The backdrop carry is the one-cycle loop of the
block: a signed 8-bit add per row plus the strip-start select. When the tile
column changes, the finished tile leaves as a TILE beat, and a SPAN beat covers
any gap before the next record tile. After the last record, the last tile and
any SPAN to column W - 1 leave, the final beat carrying ``last``.

============================== ===== ======================================================
signal                         dir   function
============================== ===== ======================================================
``cover_start``                in    start of a strip, with ``cover_set`` and descriptor
``cover_busy``                 out   a strip is in progress
``cover_release``              out   one cycle, the last read of the set has returned
``beat_valid/ready/data``      out   beats to the strip FIFO, in the port's format
============================== ===== ======================================================

Strip writer and BIST
~~~~~~~~~~~~~~~~~~~~~

The writer pops the strip FIFO into the output register, whose load enable is
``!strip_valid | strip_ready``. It counts last beats taken at the port in
``strips_done[9:0]``. A STATUS beat from the BIST controller
(``status_valid/ready/data``) enters the output register only when it is empty,
so no path runs from ``strip_ready`` to the BIST controller.
When it does, ``strips_done`` is loaded from ``strips_begun``.

The BIST controller raises ``bist_active`` after ``bist_start``, runs March C-
over a pipelined broadcast bus to the 21 collars, keeps the first failure from
their ``bist_fail`` outputs, and then forms the STATUS beat. Its aborted count
is ``strips_begun - strips_done`` (modulo 1024) in the cycle the beat is queued.
It then raises ``bist_done`` and ``discard_clear`` for one cycle.

Collars
~~~~~~~

Each macro wrapper holds a flop on every input pin of the macro, with the BIST
select mux between the flop and the pin, a BIST select flop of its own, and a
capture flop on every read data bit with nothing between the pin and that
flop. The write mask of the 128-word macros is tied to all ones. The BIST
comparator reads the capture flop. The collar's clock gate is enabled by a
request, by a request still held in its flops (so that the macro's enables
return to 0), by a read in flight to the capture flop, by BIST and by reset.
The macro's own clock pin is not gated, so that the tree can tap it ahead of
the collar flops. Wrapper instances are named ``u_mem_NN`` with NN the two-digit macro
index of ``interface.rst``, and the macro inside each is ``u_macro``.

The BIST bus (``bist_sel``, ``bist_write``, ``bist_read``, ``bist_addr[7:0]``,
``bist_data``, ``bist_expect``) carries one operation a cycle, with one data
bit repeated over the word. Each wrapper returns ``bist_fail``, a flop set when
its read data differs from ``bist_expect`` repeated. The 128-word wrappers
ignore operations at addresses 128 and above.

Clocks, reset and modes
-----------------------

``clk`` is the only clock. Every register and macro is on it, and there is no
asynchronous domain. Clock gating uses ``vge_clock_gate``, at most one on any
clock branch, with ``scan_en`` on the test enable and the enable forced on while
``rst`` is asserted, so gated registers reset too.

``rst_n`` passes a two-flop synchronizer (``vge_reset_sync``). Its output is the
port reset, which clears ``seg_ready`` and ``strip_valid``, and one more flop
gives ``rst``. In ``test_mode`` the synchronizer is bypassed.

============== ======== ================================ ======================================
mode           clk      held by case analysis            what is timed
============== ======== ================================ ======================================
``func``       1.0 GHz  ``scan_en`` 0, ``test_mode`` 0   functional and BIST paths, port budgets
``scan_shift`` 100 MHz  ``scan_en`` 1, ``test_mode`` 1   shift paths through 8 chains
``mbist``      1.0 GHz  ``scan_en`` 0, ``test_mode`` 0   as ``func``
============== ======== ================================ ======================================

Budgets
-------

Strip time
~~~~~~~~~~

The sorter sets the throughput. Each of the five passes moves every record of
a half once, at one record a cycle in each engine, so a full strip (512 records
a half) takes 512 cycles a pass plus the pipeline overhead of about 8 cycles:
the read latency of 3, the prefetch queue and the write. The final merge moves
all 1,024 records through one engine.

=========================== ===============================
step                        cycles for 1,024 records
=========================== ===============================
passes 1 to 5               5 x (512 + 8) = 2,600
final merge                 1,024 + 8 = 1,032
sort                        3,632
budget                      4,096 (11% to spare)
=========================== ===============================

Coverage takes one record a cycle at ``COVER_ROWS`` = 4 and two at 2, about
2,080 cycles for a full strip, so it does not limit the rate. The binner writes
up to one record a cycle. It keeps segments in order in an 8-entry buffer, and
a segment that needs a strip-line clip holds its entry for about 29 cycles
while the clip divider works. Segments without a clip run at about 0.57 a
cycle and clipped ones at about 0.27, so a strip of 1,024 single-record clipped
segments takes about 3,740 cycles to bin. That is still inside the 4,096-cycle
budget, but above the sorter's 3,632, so such strips are set by the binner.

BIST time
~~~~~~~~~

March C- performs 256 + 4 x 512 + 256 = 2,560 operations on every macro in
parallel, one a cycle. Flushing the pipeline, the broadcast and compare
latency and the STATUS beat add a few tens of cycles, so the test takes about
2,600 cycles against the limit of 6,000. The flush does not wait for strips in
flight, so the figure is the same within a few cycles whether the block is idle
or busy.

Outline
~~~~~~~

The first estimate is 8,100 um2 of cells (about 12,000 flops at 0.36 um2 after
scan, 3,250 of them in collars, and 38,000 other cells at 0.10 um2) and
12,640 um2 of macros (16 x 16.72 x 42.0 um and 5 x 8.36 x 33.6 um). At 54%
starting utilization the core is about 38,400 um2, or 248 x 155 um at 1.6:1. The
outline is set from the synthesized area and fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the first routed pass (``runs/back_end.rst``), and the
outline with it. The synthesized netlist of ``COVER_ROWS`` = 2 at 54%
utilization and 1.6:1 gives the outline below, which chip integration can
take as final. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it.

============ ======================= ==============
outline      size                    area
============ ======================= ==============
die          282.798 x 178.200 um    50,394.6 um2
core         278.478 x 173.880 um    48,421.8 um2
core margin  2.16 um on every side
============ ======================= ==============

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. With 30 ps of
setup uncertainty, an input with 450 ps of outside delay leaves 520 ps to reach
its first flop, setup included. ``strip_ready`` spends this on the load enable of
the 161 flops of the output register, which takes a buffer tree of about four
levels and a mux. ``seg_valid`` spends it on the accept logic and the skid slot
clock-gate enables, which are checked against the gates' clock, about 40 ps
earlier. An output with 400 ps of outside delay leaves 570 ps from the
clock edge to the pin, which covers the flop's clock-to-output and the wire to
the east edge.

Insertion delay
~~~~~~~~~~~~~~~

The clock enters at the south centre, and the farthest sinks lie about
245 um away. Insertion delay must stay within 350 ps at every flop and macro
clock pin at SS with OCV on the routed database. The tree is built to 300 ps,
which leaves 50 ps for routing and extraction. The budget at SS with OCV,
stage by stage, is:

================================== ====== ========================== =============================
stage                              budget ``cts-7``, latest flop     ``cts-11``, latest flop
================================== ====== ========================== =============================
port, port buffer, wire to root    60     73 (10, 40 and 23)         95 (10, 32 and 53)
trunk, root to leaf buffer input   150    198 (root, three levels)   173 (four levels and a branch)
leaf buffer and its net            40     53                         77
clock gate and its net             50     51                         none (ungated register)
total after the tree               300    375                        345
routing and extraction             50
================================== ====== ========================== =============================

Every gated register hangs directly on a clock gate. A gate of the RTL with
more than 14 registers, or with registers spread over more than 50 um (half
perimeter), is split into clones of at most 14 within 50 um, each placed at
the centre of its registers, so no gate has a tree of its own below it and a
gate is clocked about 40 ps ahead of its registers. The 125 gates of the RTL
become 1,218. Ungated registers hang on leaf buffers, which take the place of the gate
in the budget. Tree buffers and clones are SLVT.

Trunk and branch nets, from the port buffer to the clock gates and the leaf
buffers, are routed on M5 to M7 with twice the minimum spacing. Their width stays at the minimum, because the
kit's width table allows only 0.024 and then 0.12 um on M5, and 0.032 and
then 0.16 um on M6 and M7, so a double-width rule is not drawable. Leaf nets,
from a leaf buffer or a clock gate to its registers, are free to use M2 to
M7, and on the first routed database 89% of their wire lay on M2 to M4.

The tree of ``cts-7`` misses the budget in the trunk. The tree builder stops
dividing a region when it holds 15 leaf clusters or fewer, so its last level
drives up to 16 leaf buffers spread over 50 to 80 um, with input slews of 100
to 120 ps at the leaf buffers, and costs 60 to 77 ps against about 30 ps for
the levels above it. The tree builder takes the clock gates as a tree of their
own. Clustered 24 to a leaf buffer within 70 um, about 50 clusters, they need
one level less than at 12 within 50 um (97 clusters), and ``cts-11`` reached
345 ps at the tree. Its routed database called for about ten times the hold
repair of the sixth pass, which the ECO round's router could not route. The
gates stay clustered 12 within 50 um, although the seventh pass's routed
database with that clustering calls for nearly as much.

Macro clock lead
~~~~~~~~~~~~~~~~

Each macro is clocked ahead of its collar flops, so that the collar's write
data, address and controls meet the macro's 50 ps input hold without hold
buffers. A lead of 50 ps covers that hold with no credit taken for the
collar flop's clock-to-output, which at FF covers the 8 ps hold uncertainty
as well. The lead costs the same amount on the write paths into the macro,
which had 209.9 ps of setup slack at SS on the first routed database against
the 30 ps required, so the lead must stay under about 180 ps. The flow aims at
65 ps and the project's own check accepts 50 to 80 ps. Each macro clock pin
gets its own buffer, fed from the tree net whose arrival gives a lead closest
to 65 ps.

Clock ECO after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 misses the insertion delay by 6 ps. The ECO reads its final
database and changes only clock cells, clock wires, repair buffers and listed
data cells, so its RTL, netlist logic, pins and outline stay those of release
1.1. The figures below are from release 1.1's final database with sign-off-8's
SS parasitics (``scripts/clock_tree_report.tcl``).

============================ ======= ==================================================
stage, latest flop           ps      cells and wires
============================ ======= ==================================================
port and port buffer         40.6    ``clk`` input 10.2, ``clkbuf_port16064`` (BUFx24, LVT) 30.4
wire to root                 20.3    92 um of minimum M5, 64 ps slew at the root
root and three levels        139.9   BUFx24 SLVT, 26 to 35 ps a level
branch wire to leaf buffer   62.3    ``clkbuf_3_6_0``, 15 loads and 70.7 fF, 189 ps slew
leaf buffer and its net      53.4
clock gate and its net       39.5    ``u_icg_clone_2`` of a sorter queue slot
total                        356.0
============================ ======= ==================================================

Of the 19,223 flop and macro clock pins, 911 arrive after 330 ps, all of them
below five of the sixteen third-level branches (``clkbuf_3_6_0`` up to 356.0 ps,
``clkbuf_3_3_0`` 340.4, ``clkbuf_3_1_0_regs`` 335.8, ``clkbuf_3_1_0`` 335.2 and
``clkbuf_3_4_0`` 332.7). The bulk lies between 280 and 320 ps. The flow's own
extraction of the routed database (``5_9_eco6.spef``) gives the same arrivals
as sign-off's to 0.1 ps, so the 16 ps gap of earlier passes was between the
placement estimate and the routed extraction. The gap is measured again once
the root net has moved.

The ECO runs in four steps, each routed, extracted and timed in every mode at
SS and FF before it is judged. A step whose route does not end clean, or whose
timing it cannot repair inside these rules, is backed out.

1. Common segment. The port buffer takes the SLVT flavour of the same cell,
   which has the same footprint and pins, and the root net's long runs move
   from minimum M5 to M7 under a 0.16 um rule on M6 and M7 with 0.072 um
   spacing. The incremental global route keeps the net on M5 whatever layer
   range is set, so its M5 guides are moved to M7 before detailed routing.
   Note that the kit's extraction rules hold one width a layer, so the flow's
   extraction, like sign-off's, takes the wide wire at minimum-width
   resistance (12.3 ohm/um on M7 against 19.3 ohm/um on M5), and the saving
   it shows comes from the layer alone. The wire to the roots fell from 20.3
   to 14.2 ps and the root from 34.2 to 31.7 ps, and with 3.7 ps from the port
   buffer every sink moved 12.6 ps earlier, less than the 20 to 30 ps hoped
   for.
2. Late branches. A sink still over 330 ps on the routed extraction may move
   earlier by at most the worst setup slack of the paths it captures (its
   clock gate's enable included) less 5 ps, and every sink below a net whose
   load changes counts as moved. After step 1 the 561 sinks over 330 ps all
   hang below the far leaf buffers of ``clkbuf_3_6_0``, which sit at the end
   of 50 um of that buffer's net with 163 to 189 ps of slew at their inputs.
   The registers below that branch capture paths with 111.7 ps or more of
   setup slack at SS, so a move of up to 106 ps is inside the rule. Two
   changes were tried and backed out, since each made those sinks later. A
   new SLVT BUFx24 among the five far leaf buffers, fed from the branch net,
   added a stage (355.0 ps at the latest flop), and the wide rule on the
   branch net, whose extra capacitance the extraction counts while its
   resistance stays at minimum width, slowed the whole branch (357.4 ps).
   Release 1.2 was made with the step passing step 1's database on (343.4 ps
   at the latest flop). The third try takes the five far leaf buffers off
   the branch net and taps them onto ``clkbuf_3_7_0_clk_port16054_regs``, a
   level-3 net of the register tree among them that arrives at 210 ps and
   clocks none of the worst setup paths. On the flow's extraction the latest
   flop moves to 327.8 ps with setup kept at +4.9 ps, and the clock gate
   clones of ``u_mem_04`` and ``u_mem_05`` below those leaves close up their
   collars (``runs/clock_eco.rst``).
3. Macro clock taps. Each macro clock buffer may move to another tree net
   to put its lead inside the window below at both corners
   (``scripts/macro_taps.tcl`` measures the candidates at each corner and
   ``scripts/macro_taps.py`` chooses). A tap on the root or a first-level
   net would load a net that carries 9 to 15 fF and clocks half the die, and
   within 40 um of the lower levels only two of the 21 buffers find a better
   tap, one of which fits. Release 1.2 moved no tap, so its leads stayed
   those of release 1.1, with 22 items at FF under 58 ps. After step 2's
   third try every lead at SS lay at least 43 ps under its bound, so every
   macro could move earlier by what its FF item lacked (0.7 to 46.3 ps).
   The step now adds SLVT BUFx24 lead buffers beside the two level-1
   buffers, fed from the level-0 net, each driving the stubs of one to four
   macro clock buffers (``flow/clock_eco_macros.tcl``); four more macro
   clock buffers move to level-2 nets, and ``u_mem_00`` keeps its tap. A
   lead buffer gives its macros the arrival of a tap one level above the
   level-2 nets while the level-0 net takes only its input pin and a stub
   of a few um. Its inputs make every register later as well, which the
   insertion delay must absorb: the limit is 350 ps, and the flow's 330 ps
   aim is given up for the leads if need be. The macros farthest from their
   lead buffer get one of their own, lead nets whose vertical runs the
   router puts on M3 or M5 take them on M7, and macro clock buffers may
   take a smaller master at the same origin where a what-if on the routed
   parasitics shows an earlier clock at FF. Each try is routed and judged
   (``runs/clock_eco.rst``). The macro read data nets are marked dont_touch
   in this step.
4. Repair. Two rounds of ``flow/eco.tcl`` repair hold with margins of 10 and
   8 ps on each input's own extraction. Release 1.1's last rounds took 10 and
   5 ps; after the macro step the repair's two-corner session read hold at
   FF 1.7 ps better than a session of the FF corner alone, and a 5 ps second
   round left +3.7 ps (``runs/clock_eco.rst``).
   The dont_touch marks keep every cell off the read data nets.

The ECO is judged against these targets:

=============== =====================================================================
item            target
=============== =====================================================================
insertion delay 350 ps at every flop and macro clock pin at SS on sign-off's
                parasitics, 330 ps on the flow's routed extraction
macro paths     30 ps of setup slack at SS in and out of every macro, BIST paths
                included, hold met at FF with no cell between read data and its flop
macro leads     every item inside the window for its corner
sign-off        SIGNOFF PASS in every mode, every own check passing
frozen          ports, pin shapes, pin order, outline and logic of release 1.1
margins         no negative slack, and release 1.1's +3.7 ps setup at SS and +4.1 ps
                hold at FF not spent without a written reason
hand-off        views from the ECO database, with the clock latency per corner
=============== =====================================================================

Macro clock lead window
^^^^^^^^^^^^^^^^^^^^^^^

The lead of a macro clock pin is the clock arrival at a collar flop less the
arrival at the macro pin. Both are late arrivals, and every flop of the
macro's wrapper counts as a collar flop, the read data capture and BIST compare
flops included. The lead is measured in a session of its own for each corner,
with that corner's libraries and sign-off's parasitics, as sign-off times
them (``scripts/insertion_delay.tcl``). Both macro views are typical only.
They give 218 ps from clock to read data and 50 ps of setup and of hold on
every input, and the SDC's 10% derate makes the read data leave 196.2 ps
(early) to 239.8 ps (late) after the clock at SS and at FF alike.

Four paths bound the lead L of a collar flop over its macro pin. With d the
collar flop's clock-to-output and path delay to a macro input, w the read
data wire and h and s the capture flop's hold and setup times:

============== ======= ====================================== ==============================
path           corner  condition                              bound
============== ======= ====================================== ==============================
macro input    FF      hold of 50 ps, 8 ps uncertainty        L at least 58 - d
macro input    SS      setup of 50 ps, 30 ps uncertainty,     L at most 890 - d
                       30 ps of slack required
read data      FF, SS  hold of the capture flop, 8 ps         L at most 188.2 + w - h
read data      SS      setup, 30 ps uncertainty, 30 ps slack  L at least w + s - 700.2
============== ======= ====================================== ==============================

The lower bound takes no credit for d, so it is 58 ps at FF for both macro
kinds. The lead then covers the hold and its uncertainty by itself, and the
launching flop's clock-to-output covers the gap between the late arrival that
is measured and the early arrival that hold uses (an SDFHx1 driving 7.2 fF
takes 45.5 ps on the worst hold path of sign-off's FF report). The other
bounds count d and w as release 1.1 has them routed. Each was measured on
every path into and out of each macro as the lead plus or minus the path's
slack beyond its requirement, on release 1.1's final database with the
parasitics of its sign-off run, in ``func`` (``mbist`` has the same constraints and
gives the same figures). The worst macro of each kind sets the bound:

======== ================================ ================== ========================
corner   bound, set by                    ``fakeram_256x64`` ``fakeregfile_128x64``
======== ================================ ================== ========================
FF       lower, input hold, no credit     58                 58
FF       lower, input hold, as routed     45.8 (u_mem_05)    27.8 (u_mem_20)
FF       upper, read hold                 160.3 (u_mem_12)   161.5 (u_mem_17)
SS       lower, input hold, as routed     8.4 (u_mem_05)     -14.4 (u_mem_19)
SS       lower, read setup                -606.8 (u_mem_11)  -635.3 (u_mem_16)
SS       upper, write and address setup   233.9 (u_mem_08)   333.4 (u_mem_18)
SS       upper, read hold                 151.0 (u_mem_12)   153.5 (u_mem_16)
judged   lower, at FF                     58                 58
judged   upper, at SS                     150                150
======== ================================ ================== ========================

All figures are in ps and rest on the typical macro views, so they are
estimates. The write setup bound comes from the BIST select flop, which
drives the select of every input mux of its collar (``u_mem_08``, 656 ps from
its clock to ``wd_in`` with clock variation included). Read hold at SS, not
write setup, sets the upper bound. The macro's read time is the same at both
corners, so read data reaches its capture flop with less hold slack at SS,
where the leads are larger. ``u_mem_12``, whose lead is about the same at both
corners, has 111.8 ps of read hold slack at SS against 120.3 ps at FF. The
upper bound is therefore 150 ps at SS for both kinds, and the read hold at FF
(160 ps) is left to the macro path check, which judges it path by path.
The register file's two clock pins are on one net, so its window is the
tighter of the two pins'. The read setup bounds never bind.

The window holds under these assumptions:

- The lower bound keeps at least 12.2 ps of hold slack at FF on every collar
  input path of release 1.1 (58 less the 45.8 ps of ``u_mem_05``). That
  figure counts release 1.1's routed input paths, 129 of whose macro input
  pins are driven directly by hold buffers. The 58 ps needs none of them.
- The upper bounds assume the ECO changes no data cell or wire on a macro
  path. A data cell resized on such a path needs the bound measured again.
- Pessimism removal credits the clock path that a collar flop and its macro
  share. A tap moved higher in the tree shortens that path, and the credit
  falls by up to 10% of the common delay lost. The rounding to 150 ps leaves
  1.0 ps for ``fakeram_256x64`` and 3.5 ps for ``fakeregfile_128x64``, so a tap
  moved well above release 1.1's relies on sign-off's hold at SS, not on the
  window alone.
- Hold repair never puts a cell on a read data net, so w stays the routed
  wire of release 1.1.

On release 1.1's final database 30 of the 52 lead items lie inside the new
window. Every item at SS passes (at most 122.4 ps), and at FF only four pass.
Release 1.1 meets input hold at FF nonetheless (+12.2 ps at worst), because
the collar paths and their hold buffers make up the rest.

=========== ====== =========== ============ ==========
macro       pin    lowest, FF  highest, SS  verdict
=========== ====== =========== ============ ==========
u_mem_00    clk    69.1        103.7        pass
u_mem_01    clk    50.1        106.4        FF fails
u_mem_02    clk    37.7        62.8         FF fails
u_mem_03    clk    41.5        98.3         FF fails
u_mem_04    clk    36.9        122.4        FF fails
u_mem_05    clk    32.0        118.5        FF fails
u_mem_06    clk    11.7        49.5         FF fails
u_mem_07    clk    54.4        100.6        FF fails
u_mem_08    clk    21.9        52.9         FF fails
u_mem_09    clk    37.4        70.0         FF fails
u_mem_10    clk    36.6        72.6         FF fails
u_mem_11    clk    43.1        81.2         FF fails
u_mem_12    clk    37.5        48.2         FF fails
u_mem_13    clk    28.9        71.7         FF fails
u_mem_14    clk    53.0        104.3        FF fails
u_mem_15    clk    56.0        102.1        FF fails
u_mem_16    rclk   28.6        47.1         FF fails
u_mem_16    wclk   27.7        46.1         FF fails
u_mem_17    rclk   15.2        54.0         FF fails
u_mem_17    wclk   15.8        54.7         FF fails
u_mem_18    rclk   58.2        98.4         pass
u_mem_18    wclk   57.3        97.4         FF fails
u_mem_19    rclk   58.6        94.9         pass
u_mem_19    wclk   58.7        95.0         pass
u_mem_20    rclk   46.8        106.3        FF fails
u_mem_20    wclk   46.9        106.4        FF fails
=========== ====== =========== ============ ==========

A tap moves every lead of its macro pin together, so the collar's spread must
fit inside the window at both corners. On release 1.1 the widest spreads are
67.7 ps (``u_mem_04``) and 68.9 ps (``u_mem_05``) at SS. For ``u_mem_05`` the
SS bound allows its lowest lead to be at most 81.1 ps at SS, so the FF
bound can only be met if its FF lead is at least 0.72 of its SS lead. It is 0.65 today
(0.67 for ``u_mem_04``, 0.44 for ``u_mem_06``, against 0.70 and 0.46 needed).
Where a new tap does not change that ratio enough, the spread must be fixed
at the collar's clock gate clones, which the ECO has not done.

Targets and hand-off
^^^^^^^^^^^^^^^^^^^^

The uniform shift of step 1 moves the port registers with the rest. The port
budgets count from the mean arrival at the registers, so they are judged as
before, and the block's clock latency, which chip integration balances
against, is given per corner in the Liberty views and ``integration.rst``.

Power
~~~~~

The macros draw 16 x 1.5 + 5 x 1.0 = 29 mW at 1.0 GHz. The static drop limit of
3% applies to each rail, fed at the crossings of the block's M7 straps with the
SoC's M8 straps, which are assumed every 24 um.

Floorplan
---------

The floorplan is computed by ``flow/floorplan.tcl`` from the synthesized
netlist. The core takes the cell and macro area at 54% utilization and an
aspect of 1.6, with a 2.16 um margin to the die edge. The synthesized netlist
of ``COVER_ROWS`` = 2 (about 13,500 um2 of cells and 12,640 um2 of macros) gives
a core of 278.5 x 173.9 um. The outline is fixed at RTL freeze.

.. code-block:: text

                            north edge (no pins)
   +------------------------------------------------------------------------+
   | [S0b0|S0b1]   [S0b2|S0b3]      [S1b0|S1b1]   [S1b2|S1b3]     north row  |
   |                                                                        |
  s| [16|17] ingress, binner, run former   sorter, set pool, BIST   [18|19|20]|s
  e|           segment FIFO     coverage                    strip FIFO writer |t
  g|                                                                        |r
   | [S2b0|S2b1]   [S2b2|S2b3]      [S3b0|S3b1]   [S3b2|S3b3]     south row  |
   +------------------------------------------------------------------------+
              south edge: clk, rst_n, scan and test pins, centred

The record store fills the north and south edges, eight macros each, flush
with the core edge, sets 0 and 1 north and 2 and 3 south, so every set is as
far from the sorter at the centre. A merge engine reads banks 0 and 1, or 2 and
3, of one set in the same cycle, so those two banks face each other across a
16 um channel that holds both collars. The fakeram pins lie on the macro's west
edge with ``clk`` at the top, so the west bank of each pair is mirrored in x,
and the north macros are mirrored in y to bring ``clk`` to the logic band. Only
R0, MY, MX and R180 are used, which keeps the M4 pins on their tracks.

The FIFO macros stand in the logic band beside their own port column, the
segment FIFO on the west and the strip FIFO on the east, in facing pairs like
the banks. Ports lie on the edge of their interface, in bit order, inside the
logic band so that no pin lies behind a macro row.

Power
~~~~~

M1 and M2 rails follow the rows. M5 straps at a 5.4 um pitch cross every macro
and drop onto its M4 supply pins, M6 straps run across them, and M7 straps at a
10.8 um pitch are the block's supply pins. M8 and M9 are left to the SoC grid.
The M6 to M7 vias are placed with a cut pitch of 0.34 um, because the default
via arrays break the via spacing rule there.
