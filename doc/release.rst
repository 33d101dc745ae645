Releases
========

Release 1.3
-----------

Release 1.3 of Chalcocite-VGE is release 1.1's routed block after the whole
clock ECO of ``plan.rst``: release 1.2's common segment, the late branch's
third try (five leaf buffers moved to a level-3 net of the register tree),
the macro step with nine SLVT lead buffers on the level-0 net and smaller
masters for 17 macro clock buffers, and two repair rounds. Its RTL, netlist
logic, ports, pin shapes and outline are those of release 1.1, as the
``frozen`` check of the ECO's configuration (``signoff/chalcocite_vge_eco.toml``)
confirms. It meets every target of the ECO: the latest flop is clocked at
344.1 ps against 350 ps, every one of the 52 macro clock lead items lies in
its window, and both of release 1.1's timing margins are kept. It misses
only the flow's own 330 ps aim (344.1 ps), which the lead buffers' load on
the level-0 net costs. Release 1.3 replaces release 1.2 for integration.

Commits and runs
~~~~~~~~~~~~~~~~

=========================== =================================================================
item                        value
=========================== =================================================================
release commit              the commit that adds these notes, tagged ``v1.3``
design sources              release 1.1's sources (commit e143a7e) and the ECO's scripts
                            and step settings of commit 5ada93c (``flow/clock_eco.mk``,
                            ``flow/clock_eco.tcl``, ``flow/clock_eco_macros.tcl``,
                            ``flow/clock_eco_final.tcl``)
ECO runs                    ``ceco-1`` to ``ceco-4e`` in ``runs/clock_eco.rst``
sign-off run                ``sign-off-eco-2``: ``signoff run --record`` (10 jobs) on
                            2d5deb4, ``SIGNOFF PASS``, 31 checks passing, ``frozen``
                            among them; figures in ``runs/signoff.csv``
release run                 ``release-4``: ``signoff run --release`` (10 jobs) on commit
                            055911d, ``SIGNOFF PASS`` with 32 checks passing, ``record``
                            among them (17 of 17 figures within 2% of
                            ``runs/signoff.csv``)
own checks                  ``final-checks-eco-2`` and ``bad-inputs-eco-2``, in
                            ``runs/own_checks.rst``
hand-off views              ``views/eco/chalcocite_vge.lef`` and the six Liberty views,
                            written by ``make views-eco`` from
                            ``build/flow/clock_eco/final/7_final.odb``, stamp 5ada93c,
                            committed in 2d5deb4; ``rebuilt`` finds them equal (7 of 7)
=========================== =================================================================

``make signoff`` builds release 1.1's database, then the ECO, and signs off
both configurations with the own checks of each. It was not run from a clean
checkout for this release; each half was run step by step on the build
cache, as the runs above record. Release 1.1's configuration keeps its own
insertion delay miss in ``signoff/pending``.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

========================== ============================== ==============================
item                       release 1.2                    release 1.3
========================== ============================== ==============================
latest flop clock pin, SS  343.4 ps                       344.1 ps
latest macro clock pin, SS 268.1 ps                       221.0 ps
macro lead items in window 30 of 52                       52 of 52
mean clock arrival, SS     268.6 ps                       275.5 ps
setup slack                +4.9 ps at SS                  +28.2 ps at SS
hold slack                 +5.5 ps at FF                  +4.6 ps at FF
macro setup in, out        +213.8 ps, +694.9 ps           +157.4 ps, +753.2 ps
macro input hold at FF     +12.2 ps                       +38.0 ps
clock latency in views     SS 164.1 to 311.3 ps           SS 147.1 to 311.9 ps
                           TT 136.6 to 263.9 ps           TT 120.5 to 264.5 ps
                           FF 122.0 to 241.5 ps           FF 107.2 to 242.9 ps
cells against release 1.1  6 added, 1 resized             486 added, 18 resized
========================== ============================== ==============================

The mean clock arrival is the one ``at_mean_arrival`` takes for the port
budgets, and the latency rows are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the Liberty views; the earliest arc is now a
macro clock pin. Chip integration must time the block with the views of this
release, and balance its tree against these arcs.

Main figures
~~~~~~~~~~~~

================================ ============================== =====================
figure                           value                          run
================================ ============================== =====================
setup slack                      +28.2 ps at SS                 ``sign-off-eco-2``
hold slack                       +4.6 ps at FF                  ``sign-off-eco-2``
insertion delay, SS              344.1 ps (limit 350 ps)        ``final-checks-eco-2``
macro clock lead                 FF at least 62.1 ps (bound     ``final-checks-eco-2``
                                 58), SS at most 144.6 ps
                                 (bound 150) (estimate)
clock slew at TT                 51.6 ps (limit 60 ps)          ``sign-off-eco-2``
port register skew               25.7 ps at SS (limit 50 ps)    ``sign-off-eco-2``
worst pin slew                   309.4 ps at SS (limit 320 ps)  ``sign-off-eco-2``
macro path setup, in and out     +157.4 ps, +753.2 ps           ``final-checks-eco-2``
                                 (estimate)
power at TT on the workload      131.2 mW (estimate)            ``sign-off-eco-2``
static IR drop                   1.90% VDD, 2.03% VSS           ``sign-off-eco-2``
                                 (estimate)
================================ ============================== =====================

Figures that rest on the SRAM macros' typical-only timing views are
estimates.

Open items
~~~~~~~~~~

======================== ============================================================ =======================
item                     figure                                                       run
======================== ============================================================ =======================
insertion delay aim      344.1 ps against the flow's 330 ps aim (327.8 ps after step  ``runs/clock_eco.rst``
                         2; the lead buffers' inputs on the level-0 net cost 16 ps)
clean-checkout run       ``make signoff`` from a clean checkout not run for this      none
                         release
======================== ============================================================ =======================

Release 1.2
-----------

Release 1.2 of Chalcocite-VGE is release 1.1's routed block after the clock
ECO of ``plan.rst``: the port buffer in SLVT, the root net's long runs on M7,
one hold buffer and the fill placed again. Its RTL, netlist logic, ports, pin
shapes and outline are those of release 1.1, as the ``frozen`` check of its
own sign-off configuration (``signoff/chalcocite_vge_eco.toml``) confirms.
Every clock pin is clocked 12.6 ps earlier, which brings the latest flop under
the 350 ps insertion delay limit with both timing margins kept. The design is
not signed off against every target: 22 of the 52 macro clock lead items stay
under the 58 ps lower bound at FF, as in release 1.1. Release 1.2 replaces
release 1.1 for integration.

Commits and runs
~~~~~~~~~~~~~~~~

=========================== =================================================================
item                        value
=========================== =================================================================
release commit              the commit that adds these notes, tagged ``v1.2``
design sources              release 1.1's sources (commit e143a7e) and the ECO's scripts
                            and step settings of commit 138d6b5 (``flow/clock_eco.mk``,
                            ``flow/clock_eco.tcl``, ``flow/clock_eco_final.tcl``)
ECO runs                    steps and repair rounds in ``runs/clock_eco.rst``
sign-off run                ``sign-off-eco-1``: ``signoff run --record`` (8 jobs) on
                            9952f3c, ``SIGNOFF PASS``, 31 checks passing, ``frozen``
                            among them; figures in ``runs/signoff.csv``
release run                 ``release-3``: ``signoff run --release`` (10 jobs) on commit
                            71f420f, ``SIGNOFF PASS`` with 32 checks passing, ``record``
                            among them (17 of 17 figures within 2% of
                            ``runs/signoff.csv``)
own checks                  ``final-checks-eco-1`` and the bad-input runs, in
                            ``runs/own_checks.rst``
hand-off views              ``views/eco/chalcocite_vge.lef`` and the six Liberty views,
                            written by ``make views-eco`` from
                            ``build/flow/clock_eco/final/7_final.odb``, stamp 138d6b5,
                            committed in 9952f3c; ``rebuilt`` finds them equal (7 of 7)
=========================== =================================================================

``make signoff`` builds release 1.1's database, then the ECO, and signs off
both configurations with the own checks of each. Release 1.1's configuration
keeps its own insertion delay miss in ``signoff/pending``.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

========================== ============================== ==============================
item                       release 1.1                    release 1.2
========================== ============================== ==============================
latest flop clock pin, SS  356.0 ps                       343.4 ps
latest macro clock pin, SS 280.7 ps                       268.1 ps
mean clock arrival, SS     280.2 ps                       268.6 ps
setup slack                +3.7 ps at SS                  +4.9 ps at SS
hold slack                 +4.1 ps at FF                  +5.5 ps at FF
clock latency in views     SS 174.8 to 322.5 ps           SS 164.1 to 311.3 ps
                           TT 145.4 to 273.2 ps           TT 136.6 to 263.9 ps
                           FF 129.7 to 249.7 ps           FF 122.0 to 241.5 ps
cells                      92,712 placed                  6 added, 1 resized
========================== ============================== ==============================

The mean clock arrival is the one ``at_mean_arrival`` takes for the port
budgets, and the latency rows are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the Liberty views. Chip integration must time
the block with the views of this release, and balance its tree against these
arcs.

Main figures
~~~~~~~~~~~~

================================ ============================== =====================
figure                           value                          run
================================ ============================== =====================
setup slack                      +4.9 ps at SS                  ``sign-off-eco-1``
hold slack                       +5.5 ps at FF                  ``sign-off-eco-1``
insertion delay, SS              343.4 ps (limit 350 ps)        ``final-checks-eco-1``
clock slew at TT                 51.6 ps (limit 60 ps)          ``sign-off-eco-1``
port register skew               28.3 ps at SS (limit 50 ps)    ``sign-off-eco-1``
worst pin slew                   310.1 ps at SS (limit 320 ps)  ``sign-off-eco-1``
macro path setup, in and out     +213.8 ps, +694.9 ps           ``final-checks-eco-1``
                                 (estimate)
power at TT on the workload      131.2 mW (estimate)            ``sign-off-eco-1``
static IR drop                   1.90% VDD, 2.03% VSS           ``sign-off-eco-1``
                                 (estimate)
================================ ============================== =====================

Figures that rest on the SRAM macros' typical-only timing views are
estimates.

Open items
~~~~~~~~~~

======================== ============================================================ =======================
item                     figure                                                       run
======================== ============================================================ =======================
macro clock lead at FF   22 of 52 items under 58 ps (11.7 to 57.3 ps), the same as    ``final-checks-eco-1``
                         release 1.1; no macro tap was moved, and the collars of
                         ``u_mem_04`` and ``u_mem_05`` spread too far for both bounds
insertion delay aim      343.4 ps against the flow's 330 ps aim; two tries at the     ``runs/clock_eco.rst``
                         late branch were backed out
======================== ============================================================ =======================

The first row stands in ``signoff/pending`` as a project row of the ECO's
configuration. Input hold at the macros is met at FF (+12.2 ps) with the
collar paths' hold buffers.

Release 1.1
-----------

Release 1.1 of Chalcocite-VGE is the block of the ninth back-end pass: the
detailed route ``route-6`` with six ECO rounds, built from the RTL with the
S6 fix (review case S6, BIST behind a full FIFO) and the outline fixed at
RTL freeze. The whole sign-off run ``sign-off-8`` ends ``SIGNOFF PASS`` in
``func``, ``scan_shift`` and ``mbist`` at SS, TT and FF. The design is not
signed off against every target, because the project's own insertion delay
check fails on it by 6.0 ps. Four tree builds to the budget have missed that
target, so the release is made with the miss listed below. Release 1.1
replaces release 1.0 for integration.

Commits and runs
~~~~~~~~~~~~~~~~

=========================== =================================================================
item                        value
=========================== =================================================================
release commit              the commit that adds these notes, tagged ``v1.1``
design sources              RTL, constraints, flow and hand-off scripts of commit e143a7e,
                            unchanged since
sign-off run                ``sign-off-8``: ``make signoff`` on f786ebe (``signoff run
                            --record``, 12 jobs), ``SIGNOFF PASS``, 30 checks passing;
                            figures in ``runs/signoff.csv``
release run                 ``release-2``: ``signoff run --release`` (12 jobs) on commit
                            157e6a2, ``SIGNOFF PASS`` with 31 checks passing, ``record``
                            among them (17 of 17 figures within 2% of
                            ``runs/signoff.csv``)
own checks                  ``final-checks-6`` (run by the same ``make signoff``) and
                            ``bad-inputs-8``, in ``runs/own_checks.rst``
hand-off views              ``views/chalcocite_vge.lef`` and the six Liberty views
                            (``func`` and ``scan_shift`` at SS, TT and FF), written by
                            ``make views`` from ``build/flow/final/6_final.odb`` of the
                            ninth pass, stamp e143a7e, committed in 23af102; ``rebuilt``
                            finds them equal to the build (7 of 7)
=========================== =================================================================

The commits after e143a7e change only documents, run records, the README
picture, the views and ``signoff/pending``. The GDS, netlist, SPEF and
per-mode SDC are not committed. ``make handoff`` rebuilds them from the
final database, and ``make signoff`` builds that database from the committed
sources first. The records of the back-end pass are in ``runs/back_end.rst``
(Ninth pass), the hand-off read-backs in ``runs/handoff.rst`` (handoff-5)
and the integration figures in ``integration.rst``.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

========================== ============================== ==============================
item                       release 1.0                    release 1.1
========================== ============================== ==============================
BIST in the worst order    6,206 cycles (erratum)         2,574 cycles
die, outline               282.798 x 178.200 um           unchanged
ports, pins, budgets       ``interface.rst``              unchanged
synthesized cells          83,953                         83,272
placed cells               94,447                         92,712
mean clock arrival, SS     285.8 ps                       280.2 ps
latest flop clock pin, SS  364.4 ps                       356.0 ps
hold slack                 +1.1 ps at FF                  +4.1 ps at FF
========================== ============================== ==============================

The port budgets count from the mean clock arrival, which ``at_mean_arrival``
takes anew for each database, so the SoC's timing of the block must use the
views of this release.

Main figures
~~~~~~~~~~~~

================================ ============================== =====================
figure                           value                          run
================================ ============================== =====================
setup slack                      +3.7 ps at SS                  ``sign-off-8``
hold slack                       +4.1 ps at FF                  ``sign-off-8``
clock slew at TT                 51.6 ps (limit 60 ps)          ``sign-off-8``
port register skew               28.2 ps at SS (limit 50 ps)    ``sign-off-8``
worst pin slew                   310.1 ps at SS (limit 320 ps)  ``sign-off-8``
power at TT on the workload      131.2 mW (estimate)            ``sign-off-8``
static IR drop                   1.90% VDD, 2.03% VSS           ``sign-off-8``
                                 (estimate)
placed cells                     92,712                         ``sign-off-8``
wire length                      918,159 um                     ``sign-off-8``
================================ ============================== =====================

Figures that rest on the SRAM macros' typical-only timing views are
estimates.

Open items
~~~~~~~~~~

Each item stands in ``signoff/pending`` as a project row. None of them is a
sign-off check.

======================== ============================================================ =====================
item                     figure                                                       run
======================== ============================================================ =====================
insertion delay          356.0 ps at the latest flop against 350 ps, after four tree  ``final-checks-6``
                         builds to the budget in ``plan.rst``
macro clock lead         27 of 52 items outside 50 to 80 ps (23.9 to 122.4 ps)        ``final-checks-6``
bad inputs               the insertion delay check fails on its good input            ``bad-inputs-8``
                         (367.6 ps on the clock tree database), so its pass side
                         is not shown
======================== ============================================================ =====================

CI passes in 1,119 s against its 20-minute aim (``ci-dry-4``, a dry run of
commit 9787008 in a fresh clone with an empty HOME, beside other runs).

Release 1.0
-----------

Release 1.0 of Chalcocite-VGE is the block of the sixth back-end pass: the
detailed route ``route-3`` with the ECO rounds ``eco-1``, ``eco2-1``,
``eco3-1`` and ``eco4-1``, built from the frozen RTL. The whole sign-off run ``sign-off-5`` ends
``SIGNOFF PASS`` in ``func``, ``scan_shift`` and ``mbist`` at SS, TT and FF,
but the design is not signed off, because the project's own insertion delay
check fails on it. That target has been missed by three tree builds to the
budget, so the release is made from this database with the miss listed
below. The BIST worst case is listed there too. Its RTL fix is kept for a
later RTL release, since the RTL of this release is frozen.

Commits and runs
~~~~~~~~~~~~~~~~

=========================== =================================================================
item                        value
=========================== =================================================================
release commit              the commit that adds these notes, tagged ``v1.0``
design sources              RTL, constraints, flow and hand-off scripts of commit 3c10431,
                            unchanged in the release commit
sign-off run                ``sign-off-5``: ``make signoff`` on 3c10431 (``signoff run
                            --record``, 12 jobs), ``SIGNOFF PASS``, 30 checks passing;
                            figures in ``runs/signoff.csv``
release run                 ``release-1``: ``signoff run --release`` (12 jobs) on commit
                            bf451c0, ``SIGNOFF PASS`` with 31 checks passing, ``record``
                            among them (17 of 17 figures within 2% of
                            ``runs/signoff.csv``)
own checks                  ``final-checks-4`` (run by the same ``make signoff``) and
                            ``bad-inputs-4``, in ``runs/own_checks.rst``
hand-off views              ``views/chalcocite_vge.lef`` and the six Liberty views
                            (``func`` and ``scan_shift`` at SS, TT and FF), written by
                            ``make views`` from ``build/flow/final/6_final.odb`` of the
                            sixth pass, stamp 3d9a525, committed in 3c10431; ``rebuilt``
                            finds them equal to the build (7 of 7)
=========================== =================================================================

The release commit differs from bf451c0 only in documents, run records, the
README picture and the reason text of the ``insertion_delay`` row of
``signoff/pending``, a project row that sign-off does not judge. The GDS,
netlist, SPEF and per-mode SDC are not committed. ``make handoff`` rebuilds
them from the final database, and ``make signoff`` builds that database from
the committed sources first. The records of the back-end pass are in
``runs/back_end.rst`` (Sixth pass), the hand-off read-backs in
``runs/handoff.rst`` and the integration figures in ``integration.rst``.

Main figures
~~~~~~~~~~~~

================================ ============================== =====================
figure                           value                          run
================================ ============================== =====================
setup slack                      +3.9 ps at SS                  ``sign-off-5``
hold slack                       +1.1 ps at FF                  ``sign-off-5``
clock slew at TT                 55.3 ps (limit 60 ps)          ``sign-off-5``
port register skew               23.9 ps at SS (limit 50 ps)    ``sign-off-5``
worst pin slew                   307.8 ps at SS (limit 320 ps)  ``sign-off-5``
power at TT on the workload      131.0 mW (estimate)            ``sign-off-5``
static IR drop                   1.90% VDD, 2.03% VSS           ``sign-off-5``
                                 (estimate)
placed cells                     94,447                         ``sign-off-5``
wire length                      968,791 um                     ``sign-off-5``
================================ ============================== =====================

Figures that rest on the SRAM macros' typical-only timing views are
estimates.

Open items
~~~~~~~~~~

Each item stands in ``signoff/pending`` as a project row. None of them is a
sign-off check.

======================== ============================================================ =====================
item                     figure                                                       run
======================== ============================================================ =====================
insertion delay          364.4 ps at the latest flop against 350 ps, after three      ``final-checks-4``
                         tree builds to the budget in ``plan.rst``
macro clock lead         25 of 52 items outside 50 to 80 ps (-3.2 to 131.8 ps)        ``final-checks-4``
BIST behind a full FIFO  6,206 cycles against 6,000 (case ``bist_late``). The RTL     ``make bist-worst``
                         fix is kept as ``tests/fixes/bist_preempt.patch`` for a
                         later RTL release, with which the same case takes 2,574
bad inputs               the insertion delay check fails on its good input            ``bad-inputs-4``
                         (375.2 ps on the clock tree database), so its pass side
                         is not shown
======================== ============================================================ =====================

CI takes longer than its 20-minute aim. A dry run of the release commit in a
fresh clone with an empty HOME took 2,246 s on an otherwise idle machine.

After release 1.0
~~~~~~~~~~~~~~~~~

The BIST fix kept as ``tests/fixes/bist_preempt.patch`` for this release is
in the RTL from commit 2b0a9f8 (review case S6), and the patch file is gone
from the tree. With it ``make bist-worst`` measures 2,574 cycles, and the
bench's ``bist_busy`` run ends with the ``bist_late`` packets.

The first rebuild from that RTL (the seventh pass) routed clean, but its
sign-off run (``sign-off-6``) failed on hold at FF by 1.3 ps on one endpoint
and on the die area, which had followed the smaller netlist instead of the
outline fixed at RTL freeze. The eighth pass kept that outline and added an
ECO round for hold after the slew round (commit 9787008); its databases were
lost with the machine before its ECO rounds ended. The ninth pass rebuilt it
and is release 1.1.
