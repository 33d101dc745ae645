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
