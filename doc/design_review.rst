Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Every fault below except S6 was fixed in the plan or in this
specification before the RTL was written. The last column names the testbench
case (``tests/cases``) or the run that covers it. A second set of cases (S1 to
S5) was found later by reading the plan; each held for the plan and is fixed
in the specification. S6 was found by a testbench run on the RTL and is fixed
in the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With runs alternating between the two halves, records of one tile at
       binning index 5, 20 and 40 left the final merge as 5, 40, 20, so the
       sort was not stable.
     - serious
     - Runs 0 to 31 fill the first half and 32 to 63 the second. Ties go to
       the earlier run, and to the first half in the final merge.
     - ``sort_stable`` (``make sort-stable``: the sorter against the model's stable order, tile 7 at binning index 5, 20 and 40, full strips with ties across runs and both halves), ``sort`` (every record of a tile together and in column order at the port)
   * - R2
     - In a full strip, pass 5 wrote a run of 512 into one 256-word bank and
       wrapped over record 0 at record 256.
     - serious
     - Pass 5 stripes its run over the half's two banks, and the final merge
       reads each half from both.
     - ``sort`` (1,024 and 1,025 records), ``workload``
   * - R3
     - At width 512, x clamped to 2048 gave tile column 512, which wrapped to
       column 0 in 9 bits. At width 100 a TILE beat left for column 100.
     - serious
     - Pieces at x of 4W or more are dropped, and the width field has 10
       bits.
     - ``geometry`` (widths 512, 400, 200 and 100)
   * - R4
     - For the triangle (6,1), (8,2), (6,3), no record counted the vertex on
       the edge between tiles 1 and 2 under a half-open x rule, so row 2's
       backdrop was -1 to the end of the strip.
     - serious
     - A record counts line r when r lies in its half-open y range, wherever
       in the tile the crossing falls. The left-edge term is defined
       separately (S2).
     - ``geometry`` (vertices on tile edges and corners), model area self-check
   * - R5
     - A CONFIG after strip 40 was applied at once, while strips 38 to 40
       were still in coverage, sorting and binning.
     - serious
     - CONFIG passes the FIFO in order and is latched at the next
       STRIP_BEGIN into the set descriptor.
     - ``strips`` (configuration changes with three strips in flight, CONFIG inside an open strip)
   * - R6
     - An empty strip left coverage waiting for a record that never came, so
       the set pool ran dry and the segment port stalled.
     - serious
     - Each set descriptor holds a record count, a count of 0 frees the set
       at once, and every strip ends with exactly one last beat.
     - ``strips`` (empty strips and strips that all miss)
   * - R7
     - A BIST packet inside an open strip blocked its own STRIP_END, and
       behind three strips it finished about 11,000 cycles after its packet.
     - serious
     - BIST preempts: open and in-flight strips are aborted and counted in
       the STATUS beat.
     - ``bist_busy`` (figure ``mbist_cycles``, BIST inside an open strip), ``bist_fault``
   * - R8
     - A reset with ``strip_ready`` low left ``strip_valid`` high because its
       gated register got no edge, and ``seg_ready`` could accept a packet in
       a cycle in which the logic was in reset.
     - serious
     - Clock gates are forced on during reset. The synchronizer output clears
       the handshake flops and one more flop resets the logic.
     - ``reset_strip``, ``reset_seg`` (first packet offered in the first cycle after reset), gate-level runs (not yet run)
   * - R9
     - With an RVT tree, two clock gates in series, or macro lead made by
       delaying collar flops, the farthest sinks reached 380 to 410 ps.
     - serious
     - At most one clock gate per branch, LVT tree cells, clock wires on M5
       to M7, macro lead by tapping higher in the tree.
     - insertion-delay script after the clock tree (not yet run)
   * - R10
     - The limits' ``cells`` of 100,000 was read as the planned size.
     - minor
     - It is a ceiling of twice the estimate, and ``COVER_ROWS`` sets the
       size.
     - first synthesis count in ``runs/``
   * - R11
     - Flop and area estimates were low.
     - minor
     - The estimate was raised to about 12,000 flops, and the outline is fixed
       from synthesis at RTL freeze.
     - first synthesis and floorplan runs
   * - R12
     - A BIST select held by case analysis would never be timed.
     - minor
     - Each collar registers its own select, and no mode holds it.
     - ``func`` and ``mbist`` timing
   * - R13
     - Holding ``scan_en`` at 1 in the flow stops timing at every clock gate,
       so shift hold goes unrepaired.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and the
       sign-off modes hold them.
     - ``scan_shift`` hold at sign-off (not yet run)
   * - R14
     - ``test_mode`` was 1 in every test mode but 0 in ``mbist``.
     - minor
     - ``test_mode`` is 1 in scan test only.
     - mode table in ``plan.rst``
   * - R15
     - Collar clock gates without BIST in their enables gave the collars no
       clock during BIST.
     - minor
     - BIST is part of every collar gate's enable.
     - ``bist_busy``, ``bist_fault``
   * - R16
     - The kit's ``fakeram_256x64`` model ORs writes, so March C- and record
       rewrites fail in simulation.
     - minor
     - The project has its own models of both macros with fault injection.
     - ``bist_fault`` (inverted bit and coupling fault), every run
   * - R17
     - ``rst_n`` had no timing bound.
     - minor
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` on
       ``rst_n``, with reasons.
     - sign-off ``constrained`` and ``exceptions``
   * - R18
     - A SPAN with one alpha value is wrong where rows differ.
     - minor
     - SPAN carries all 16 alpha bytes.
     - ``geometry`` (horizontal edges inside a pixel row), ``random``
   * - R19
     - Read data reaches coverage over up to 230 um, not 150 um.
     - minor
     - Stated as 230 um, flop to flop with repeaters.
     - placed timing at SS
   * - S1
     - With ``strip_ready`` taken only into a flop, the output register cannot
       know whether the offered beat was taken. It repeats a beat when
       ``strip_ready`` stays high and loses one when it toggles.
     - serious
     - ``strip_ready`` drives the output register's load enable directly.
       Only ``strip_valid`` and ``strip_data`` come from flops.
     - every run with ``+ready=toggle`` or ``+ready=stall``
   * - S2
     - A rectangle with y from 1.5 to 3: in tile 1, row 1 gets its coverage of
       0.5 only from the top edge's left-edge term, which a half-open y rule
       never counts for a horizontal record, so alpha was 0 instead of 128.
     - serious
     - Horizontal records are kept. An endpoint on the tile's left edge inside
       a row adds (r + 1 - y) where the record ends and subtracts it where it
       starts, whatever the record's y range.
     - ``geometry`` (the rectangle of this case, alpha 128 in row 1)
   * - S3
     - CONFIG then BIST: BIST emptied the segment FIFO, so the CONFIG never
       reached the binner and the next strip used the old width and rule.
     - serious
     - The ingress keeps the most recently accepted CONFIG, and BIST reloads
       the binner's pending configuration from it.
     - ``bist_busy`` (CONFIG just before BIST)
   * - S4
     - STRIP_BEGIN inside an open strip was undefined. Taking a new set each
       time left the old set filling forever, and after three the block hung.
     - serious
     - The open strip ends as at STRIP_END with ``error`` on its last beat,
       and the new strip opens.
     - ``strips`` (strip begin inside an open strip, repeated)
   * - S5
     - One STATUS beat could not name up to 64 or more aborted strips by row.
     - serious
     - STATUS reports the count of accepted strips whose last beat had not
       been taken. Strips leave in order, so the count identifies them.
     - ``bist_full`` (both FIFOs full of short strips)
   * - S6
     - Two full strips, a strip of one shape and the start of a fourth full
       strip. The binner waits up to one sort time at the fourth
       STRIP_BEGIN for a free record set, the segment FIFO fills, and a BIST
       packet taken into the second slot of the ingress skid register waits
       behind the packet ahead of it. Its STATUS beat came 6,206 cycles
       after the BIST packet, against 6,000.
     - serious
     - A BIST packet in the second slot discards the packet ahead of it when
       that packet cannot enter the segment FIFO, and the discarded packet
       keeps its effect on the configuration and the strip count. The BIST
       time is then at most 2,574 cycles.
     - ``bist_late`` (a SEGMENT, a CONFIG and a STRIP_BEGIN ahead of the
       BIST packet), run alone by ``scripts/bist_worst.sh`` and at the end of
       ``bist_busy``

Each serious case from R2 to R8 and S1 to S6 is also kept as a planted fault
in ``tests/faults``. The sign-off's ``faults`` check applies each patch to a
copy of the project and requires the bench run named for it in
``signoff/chalcocite_vge.toml`` to fail, so a change that loses the fix of a
case is seen. R8 has two faults, one for the gated output register and one
for the shared reset. R9 lies in the clock tree and has no planted fault. A
committed run catches every fault, but R2, R6, R7 and S4 are caught by the
bench's watchdog and not by a wrong beat. Under the R2 fault a full strip
stalls the final merge, which waits for records that one bank cannot hold,
and the overwritten records show as wrong beats only in strips of 257 to 511
records. The shared reset of R8 is seen only through the limit of 3 cycles
from ``rst_n`` falling to ``seg_ready`` low, which every run checks at its
first reset.

The second half of R7 is caught by a bound in the testbench. A controller that
aborts the open strip but waits for the strips in flight
(``tests/faults/r7_bist_waits_in_flight.patch``) gives ``mbist_cycles``
10,767 in ``bist_busy``, and every run that measures BIST fails when the
STATUS beat comes more than 6,000 cycles after its BIST packet. R1 is kept as
a planted fault too (``tests/faults/r1_unstable_sort.patch``), which
``make sort-stable`` must catch.

The S6 fault (``tests/faults/s6_bist_waits_behind_head.patch``) takes the
discard out, so the ``bist_late`` packets at the end of ``bist_busy`` exceed
the 6,000-cycle bound.

Clock ECO after release 1.1
---------------------------

The section of ``plan.rst`` with this title, including its parts on the macro
clock lead window and on targets and hand-off, was reviewed by one reviewer
who had no part in it and was given the requirements and the plan. The
reviewer worked cases by hand through the section and through the scripts
that carry it out (``flow/clock_eco.tcl``, ``flow/clock_eco.mk``,
``signoff/chalcocite_vge_eco.toml``, ``scripts/insertion_delay.tcl`` and
``scripts/macro_paths.tcl`` by way of ``scripts/final_checks.sh``). Rows E1 to
E5 are the cases found when the ECO plan was first reviewed, before the
section was written, and each was worked again against the section as it
stands. Rows E6 to E10 are new. No timing was run for the review. The only
computation was the estimate of ``scripts/macro_taps.py`` on the tap tables
that ``scripts/macro_taps.tcl`` wrote from the step 1 database
(``build/taps``), once with the section's rule for taps and once with it
relaxed.

When the cases were worked, step 1 was the only step with a routed database
(``build/flow/clock_eco``). Step 2 was still being routed, and steps 3 and 4,
the ECO's sign-off run and the own checks on its database had not been run.
A row whose last column names one of those is not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A sink at 340 ps on the flow's extraction met a flow aim of 350 ps,
       but with the 16 ps gap seen on earlier passes it read 356 ps at
       sign-off.
     - serious
     - The flow aims at 330 ps, step 2 acts above it, and the final
       judgement is on sign-off's parasitics. The section shows that the gap
       lay between the placement estimate and the routed extraction, which
       equalled sign-off's to 0.1 ps on release 1.1, and measures it again
       after the root net moves. The section handles the case, within the
       limit of E6.
     - ``insertion_delay`` in ``make final-checks-eco`` with the parasitics
       of the ECO's sign-off run (not yet run). Step 1's reports give
       343.4 ps at the latest flop on the flow's extraction, so step 2 is
       needed. The gap after the move is not yet measured.
   * - E2
     - Steps judged, and hold repaired, on estimated parasitics. Release 1.1
       read 367.6 ps before routing and 356.0 ps after.
     - serious
     - Each step is routed, extracted and timed in every mode at SS and FF,
       one session each (``make clock-eco-timing-STEP``), and is backed out
       if its route is not clean or its timing breaks. Handled, except for
       gated registers in ``scan_shift`` (E9).
     - Step 1 routed with no violations, and its reports give +4.9 ps of
       setup at SS and +4.2 ps of hold at FF in ``func``. They were written
       before the step 1 database now in ``build/`` was last rebuilt. Steps 2
       to 4 have no reports yet.
   * - E3
     - Pulling the latest sorter slot register from 356 to 340 ps took 16 ps
       from the paths it captures, against +3.7 ps of setup. Feeding a clone
       from an earlier net also moved its gate's enable check and loaded its
       sibling sinks.
     - serious
     - Step 2 bounds each move by the worst captured setup slack, gate enable
       included, less 5 ps, and counts every sink below a net whose load
       changes as moved. The split below ``clkbuf_3_6_0`` moves sinks whose
       captured paths have 111.7 ps or more, and the branch's other sinks
       have 122.1 ps or more. Handled, but the resized data cells cannot be
       listed where step 2 says (E8).
     - step 2's reports at SS and FF (not yet written), and ``goals`` of the
       ECO's sign-off run with setup at least +3.7 ps and hold at least
       +4.1 ps (not yet run)
   * - E4
     - The uniform shift moves the port registers earlier with the rest.
       Budgets counted from the mean arrival do not show it, but a neighbour
       built to release 1.1's latency would see it.
     - minor
     - Budgets stay counted from the mean arrival. The ECO's Liberty views
       carry the new latency per corner as ``min_clock_tree_path`` and
       ``max_clock_tree_path``, which ``integration.rst`` names for chip
       integration. Handled, apart from the stamp of E10.
     - read-back of ``make handoff-eco``, which fails a view whose latency
       differs from the database by more than 0.5 ps (not yet run, and
       ``views/eco`` is not yet committed)
   * - E5
     - A 65 ps lead set at SS is about 35 to 45 ps at FF, under the macros'
       50 ps input hold. A larger lead brings read data earlier, and hold
       repair there would put a cell on the read data net.
     - serious
     - The window is derived per corner, at least 58 ps at FF and at most
       150 ps at SS. Read paths are timed for setup at SS and hold at FF in
       ``func`` and ``mbist``, read data nets are dont_touch from step 3, and
       30 ps of macro path setup is a target. Handled as a check, but step 3
       cannot reach the window (E7).
     - ``insertion_delay`` lead items and ``macro_paths`` on the ECO database
       (not yet run). On release 1.1 they give 4 of 26 FF items inside, input
       hold of +12.2 ps at FF and no cell on any of the 1,344 read data pins,
       and the bad inputs ``macro_clock_late``, ``collar_clock_late``,
       ``read_data_buffer`` and ``macro_clock_open`` each fail their items
       (``runs/own_checks.rst``).
   * - E6
     - The root net is drawn 0.16 um wide on M7, but the kit's rules hold one
       width a layer, so the flow and sign-off both extract it at 0.032 um
       (12.3 ohm/um, about five times the drawn wire's resistance) and with
       less area capacitance than drawn. Its delay, step 1's saving and the
       latency in the views describe another wire. The gap of E1 compares two
       extractions with the same rules, so it cannot show this.
     - minor
     - Draw the root net at the minimum width with the wider spacing, which
       the extraction describes and which keeps the judged saving, since that
       comes from the layer alone. Otherwise state the net's figures as
       estimates, bounded by hand from the drawn width.
     - nothing yet
   * - E7
     - The window cannot be reached with step 3's taps. On the step 1
       tables, ``scripts/macro_taps.py`` with the section's rule (a tap
       within 40 um, no root or first-level net) fits 3 of 21 macro clock
       buffers (``u_mem_00`` and ``u_mem_19`` as they are, ``u_mem_10`` after
       a move), and 18 stay under 58 ps at FF. ``u_mem_05`` (31.8 ps at FF,
       118.4 ps at SS) needs 26.2 ps more at FF and allows at most 31.6 ps
       more at SS, so its tap must gain at least 0.83 as much at FF as at
       SS. Every earlier net in its table gains at most 0.71, and
       ``u_mem_04`` needs 0.77. With every tree net within 160 um allowed,
       the same estimate still finds no tap for ``u_mem_04``, ``u_mem_05``,
       ``u_mem_07``, ``u_mem_14`` and ``u_mem_15``. The window part says
       that the spread is then fixed at the collar's clock gate clones, as
       step 3 provides, but step 3 and its make rule move only taps and set
       the dont_touch marks.
     - serious
     - Add a step that moves a collar's earliest flops to a later clone or
       leaf net. Its rule mirrors step 2's. A sink may move later by at
       most the worst setup slack of the paths it launches less 5 ps, it
       stays under 330 ps, and the hold of the paths it captures is timed at
       FF. If that fails too, record the window as missed, with its figures.
     - lead items of ``insertion_delay`` on the ECO database (not yet run).
       No step makes the clone move yet.
   * - E8
     - Step 4 runs ``flow/eco.tcl``, which calls ``repair_design`` and
       ``repair_timing -setup`` around its hold repair, so it can resize or
       buffer any data cell, one on a collar's write path included. The
       window's upper bounds assume no such change. The ``[frozen]`` table
       keeps ``logic``, which allows every resize and buffer, so the change
       passes, and ``cells_resized`` is only a count. Listing step 2's
       resized cells as ``except`` entries fails too, because a resize is no
       change under ``logic`` and sign-off fails an entry that matches no
       change.
     - minor
     - Keep setup repair out of the ECO's rounds with a repair script of the
       ECO's own, since ``flow/eco.tcl`` stays as released. Otherwise name
       every resized and moved cell from the rounds' reports in the ECO's run
       record, and measure the window's bounds again where one lies on a
       macro path.
       Step 2's resized cells, with their reasons, go in the same record.
     - nothing yet
   * - E9
     - The step sessions for ``scan_shift`` hold ``scan_en`` at 1, and
       OpenSTA passes no edge through a clock gate whose test enable is held,
       so gated registers have no arrival there. Step 1's ``scan_shift``
       reports show it. Their earliest and mean arrivals read -inf, and the
       latest reads 323.3 ps at SS against 343.4 ps in ``func``. The sinks
       of step 2 are sorter queue slot registers behind clock gate clones,
       so the shift hold of the paths they launch is not timed before
       sign-off.
     - minor
     - Time hold at FF for each step also with the flow's SDC, which leaves
       ``scan_en`` and ``test_mode`` free, and leave sinks without an
       arrival out of the step's figures.
     - ``scan_shift`` hold in the ECO's sign-off run, which times gated
       registers (not yet run)
   * - E10
     - The ECO's views are stamped with the last commit that changed their
       sources, which add ``flow/clock_eco*.tcl`` but not
       ``flow/clock_eco.mk``. That file holds each step's swap, split, taps
       and repair margins. Filling in step 3's taps and rebuilding gives
       views stamped with an older commit and not marked dirty, so chip
       integration cannot tell which database their latency came from.
     - minor
     - Add ``flow/clock_eco.mk`` to the sources of the ECO's views.
     - nothing yet. ``rebuilt`` compares content, not the stamp.

The section handles E1 to E5 as written, but no run on the ECO's database
shows it yet. It fails E7. As written, step 3 cannot put the macro leads
inside the window, so the ECO's target for macro leads will be missed
unless a step for the collar spread is added. E6 to E10 leave figures or
records that nothing checks, and none of them breaks a target by itself.

Runs after the review
~~~~~~~~~~~~~~~~~~~~~

The runs that the last column names were made after the review
(``runs/clock_eco.rst``). ``sign-off-eco-1`` ends ``SIGNOFF PASS`` with
setup +4.9 ps at SS and hold +5.5 ps at FF in every mode, ``scan_shift``
included (E3, E9), and ``frozen`` reports 6 cells added, 1 resized and none
moved (E8). ``final-checks-eco-1`` gives
343.4 ps at the latest flop, the same figure as the flow's extraction, so
the gap of E1 is 0.0 ps, and it passes the macro path items, the read data
item among them (E5). The 22 lead items at FF stay under 58 ps, as E7
foresaw, and are listed as a miss. The ECO's views read their latency arcs
back (E4), and ``flow/clock_eco.mk`` was added to their sources (E10). E6
stands as a known weakness.

After release 1.2 the macro step was built as lead buffers on the level-0
net rather than the clone move that E7 proposed (``plan.rst``, step 3;
``runs/clock_eco.rst``, Step 3 with lead buffers). Its third try
(``ceco-3c``) puts every lead item inside the window on the flow's
extraction, and ``final-checks-eco-2`` on ``sign-off-eco-2``'s parasitics
confirms it: at least 62.1 ps at FF and at most 144.6 ps at SS, with macro
input hold at +38.0 ps and setup at +157.4 ps into the macros (E5, E7). The
latest flop reads 344.1 ps on both extractions (E1, gap 0.0 ps). In
``sign-off-eco-2`` the ``frozen`` check counts 18 resized cells, which are
step 1's port buffer and step 3's 17 macro clock buffers, so the repair
rounds resized no data cell; the macro path items were measured again on
the final database in ``final-checks-eco-2`` (E8). The views carry the new
latency (E4; ``integration.rst``). E6 stands as a known weakness.
