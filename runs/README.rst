Runs
====

Each row is one run of the flow on the committed sources of its commit. Setup
and hold slack are at the SS corner in the ``func`` constraints (5% OCV, 10%
derate on the macros' typical views, 30 ps setup and 8 ps hold uncertainty),
with ideal clocks before the clock tree. Figures that rest on the macros'
typical-only views are estimates.

======== ======== =================== ========= ========= ======== ======== ===== ======================
run      commit   stage reached       WNS (ps)  TNS (ps)  hold     overflow DRC   size
======== ======== =================== ========= ========= ======== ======== ===== ======================
synth-1  75aade7  synthesis           n/a       n/a       n/a      n/a      n/a   97,644 cells, 26,400 um2
place-1  75aade7  global placement    +53.3     0         +13.7    n/a      n/a   as synth-1
synth-2  ee84229  synthesis           n/a       n/a       n/a      n/a      n/a   83,974 cells, 24,515 um2
place-2  47bbedd  global placement    -158.6    -557.6    +12.9    n/a      n/a   as synth-2
place-3  99293c9  global placement    +91.6     0         +12.0    n/a      n/a   as synth-2
cts-1    0793d17  clock tree (trial)  +2.5      0         -46.7    n/a      n/a   on place-2
cts-3    6c8d788  clock tree          -2.3      -2.3      +6.5     n/a      n/a   101,771 cells
grt-1    6c8d788  global route        n/a       n/a       -88      0        n/a   stopped in hold repair
grt-2    e190976  global route        +2.2      0         -120.5   0        n/a   980,602 um
route-1  e190976  detailed route      n/a       n/a       n/a      n/a      32105 stopped in pass 2
place-4  3420cad  global placement    +65.8     0         +13.4    n/a      n/a   92,106 cells
cts-4    3420cad  clock tree          +4.3      0         +7.5     n/a      n/a   98,576 cells
grt-4    3420cad  global route        +101.6    0         -20.8    0        n/a   1,216,922 um
route-2  b8408a8  detailed route      -5.8      -5.8      -130.2   n/a      28897 first pass only
cts-7    86ba9ff  clock tree          +9.7      0         +6.0     n/a      n/a   1,149 clock gates
grt-6    86ba9ff  global route        +80.0     0         -43.3    0        n/a   1,166,254 um
route-3  86ba9ff  detailed route      -7.9      -7.9      -24.7    n/a      0     973,737 um, 44.8 min
eco-1    e394c23  ECO round           +2.6      0         -1.5     n/a      0     649 hold buffers
eco2-1   0177db5  second ECO round    +3.9      0         -0.8     n/a      0     448 hold buffers, 4 gates
eco3-1   4225de3  third ECO round     +3.9      0         +6.1     n/a      0     4 hold buffers
eco4-1   3d9a525  fourth ECO round    +3.9      0         +6.1     n/a      0     3 slew buffers
synth-3  2b0a9f8  synthesis           n/a       n/a       n/a      n/a      n/a   83,293 cells, 24,446 um2
place-5  3c1ba35  global placement    +70.3     0         +11.3    n/a      n/a   12 threads, 1,049 s
cts-8    3c1ba35  clock tree (trial)  +2.2      0         +6.8     n/a      n/a   on place-4, 353.6 ps
cts-9    3c1ba35  clock tree (trial)  +1.9      0         +5.2     n/a      n/a   on place-4, 346.8 ps
cts-10   09b97c7  clock tree          +0.2      0         +6.6     n/a      n/a   365.6 ps, not kept
cts-11   2272c85  clock tree          +3.3      0         +6.0     n/a      n/a   1,218 clock gates, 345.1 ps
grt-7    2272c85  global route        +103.5    0         -54.7    0        n/a   1,252,428 um
route-4  2272c85  detailed route      -9.6      -28.6     -89.2    n/a      0     1,038,307 um, 41.1 min
eco-2    4dc0a00  ECO round (failed)  -202.4    -11558.1  -185.0   n/a      4501  6,258 hold buffers, stopped
cts-12   d1db946  clock tree          +4.0      0         +4.7     n/a      n/a   1,218 clock gates, 353.0 ps
grt-8    d1db946  global route        +126.8    0         -38.2    0        n/a   1,219,514 um
route-5  d1db946  detailed route      -24.3     -51.0     -39.8    n/a      0     1,017,942 um, 44.8 min
eco-3    8de23e0  ECO round           +9.9      0         -3.9     n/a      0     1,956 hold buffers
eco2-2   8de23e0  second ECO round    -2.0      -2.0      +0.9     n/a      382   898 hold buffers
eco3-2   8de23e0  third ECO round     +3.6      0         +6.3     n/a      0     7 hold buffers
eco4-2   8de23e0  fourth ECO round    +3.7      0         +2.0     n/a      0     23 slew buffers
place-t4 403eccd  placement (trial)   +63.8     0         +13.3    n/a      n/a   remove_buffers, 419 s
place-6  9787008  global placement    +86.4     0         +12.1    n/a      n/a   fixed outline, 575 s
cts-13   9787008  clock tree          +0.9      0         +6.7     n/a      n/a   367.6 ps, 6,254 hold buffers
grt-9    9787008  global route        +90.3     0         -32.1    0        n/a   1,094,511 um
route-6  9787008  detailed route      -2.5      -2.5      -40.5    n/a      0     919,047 um, 36.3 min
eco-4    9787008  ECO round           +4.0      0         -27.4    n/a      0     818 hold buffers
eco2-3   9787008  second ECO round    +4.3      0         -19.6    n/a      0     571 hold buffers
eco3-3   9787008  third ECO round     +4.3      0         -0.0     n/a      0     35 cells changed
eco4-3   9787008  fourth ECO round    +3.9      0         -25.8    n/a      0     14 slew buffers
pass-9   ee3c24c  rebuild to round 4  +3.9      0         -25.8    n/a      0     equals place-6 to eco4-3
eco5-1   ee3c24c  fifth ECO round     +3.7      0         +6.1     n/a      0     584 cells changed
eco6-1   ee3c24c  sixth ECO round     +3.7      0         +6.1     n/a      0     nothing to change
ceco-1   941d950  clock ECO step 1    +4.9      0         +4.2     n/a      0     343.4 ps latest flop
ceco-2a  941d950  step 2 (backed out) +4.9      0         -5.4     n/a      0     split, 355.0 ps
ceco-2b  c80131c  step 2 (backed out) +4.9      0         -9.6     n/a      0     wide branch, 357.4 ps
ceco-2c  (none)   step 2 (replaced)   -0.4      -0.4      +1.1     n/a      0     two leaves on 3_6_0_regs
ceco-2d  819dd7f  step 2, third try   +4.9      0         -0.8     n/a      0     327.8 ps latest flop
ceco-4c  819dd7f  step 4 on ceco-2d   +4.9      0         +6.0     n/a      0     154 cells, 327.8 ps
ceco-3a  (none)   step 3, first try   +22.9     0         -11.6    n/a      0     9 FF lead items short
ceco-3b  (none)   step 3, second try  +27.7     0         -15.2    n/a      0     2 FF lead items short
ceco-3c  2583b53  step 3, third try   +28.3     0         -18.9    n/a      0     52 of 52 leads, 343.8 ps
ceco-4d  2583b53  step 4 on ceco-3c   +28.2     0         +3.7     n/a      0     471 cells, 344.1 ps
ceco-4e  5ada93c  step 4, 8 ps round  +28.2     0         +4.6     n/a      0     6 more cells, 344.1 ps
======== ======== =================== ========= ========= ======== ======== ===== ======================

``synth-1`` and ``synth-2`` differ in ``COVER_ROWS`` (4, then 2), as
``synth_cover_rows.rst`` records. ``place-2`` and ``place-3`` are recorded in
``place_buffer_chain.rst``, and ``cts-1`` in ``cts_trial.rst`` (hold there is
the worse of SS and FF, before hold repair). The first back-end pass
(``cts-3`` to ``route-1``, on ``place-3``) is recorded in ``back_end.rst``;
hold there is the worse of SS and FF, and the DRC column gives the router's
own violation count. The second pass (``place-4`` onwards) is recorded there
too. Its global-route figures are those of a fresh session on the stage's
database and guides, since the stage's own session reads much worse
(``back_end.rst``). The project's own checks and their bad inputs are in
``own_checks.rst``. ``route-2`` is the first routed database, laid by the
router's first pass only. The whole sign-off runs on it (``sign-off-1`` and
``sign-off-2``) are in ``back_end.rst``, and ``signoff.csv`` holds the
figures of ``sign-off-2``.

The third pass (``cts-7`` onwards, again on ``place-4``) splits the clock
gates and moves fill after routing (``back_end.rst``, Third back-end pass).

The fifth pass (``eco2-1`` and ``eco3-1``) adds two ECO rounds to a rebuild
of ``route-3`` with ``eco-1`` whose reports equal the originals figure for
figure (``back_end.rst``, Fifth pass); hold there is the worse of SS and FF
on each round's own extraction.

The sixth pass (``eco4-1``) adds a fourth ECO round to the fifth pass's
databases, which the machine kept: one buffer near the middle of each net
whose pins read over 310 ps at SS on the extraction (``back_end.rst``,
Sixth pass).

The seventh pass (``synth-3`` onwards, with the S6 fix in the RTL) is in
``back_end.rst``, Seventh pass. Its ECO rows read hold as the worse of SS and
FF on each round's own extraction, and the DRC column of ``eco2-2`` is the
count its router stalled at, which ``eco3-2`` cleared. ``place-t4`` is a
placement trial (one line added to ``flow/place.tcl``), not part of a pass.

The ninth pass (``pass-9`` onwards) rebuilt every stage from the committed
sources on an empty cache. Up to ECO round 4 each stage's report equals the
eighth pass's (``place-6`` to ``eco4-3``) figure for figure; the row gives
round 4's figures. Rounds 5 and 6 are new (``back_end.rst``, Ninth pass).

The clock ECO rows (``ceco-*``, ``runs/clock_eco.rst``) read setup at SS and
hold at FF, each on its step's own extraction. A row without a commit ran on
settings that were replaced before they were committed; its settings are in
the record.

CI dry runs (``.ci/run`` in a fresh clone with an empty HOME; whether the
machine was idle is said for each below):

======== ======== ================================ ======== =================
run      commit   CI steps                         time     flow step
======== ======== ================================ ======== =================
ci-dry-1 4691969  one after another                2,246 s  1,861 s
ci-dry-2 23cc46c  two lanes side by side           1,779 s  1,772 s
ci-dry-3 2272c85  lanes at 12 and 3 threads,       1,450 s  1,444 s
                  checks after placement 4 at a
                  time
ci-dry-4 9787008  as ci-dry-3, synthesis buffers   1,119 s  1,110 s
                  removed before placement
ci-dry-5 45990aa  as ci-dry-4                      450 s    446 s
ci-dry-6 4957847  as ci-dry-4                      525 s    522 s
ci-dry-7 9273c8e  as ci-dry-4                      589 s    583 s
ci-dry-8 d87a1a0  as ci-dry-4                      530 s    527 s
ci-dry-9 7061849  as ci-dry-4                      434 s    430 s
======== ======== ================================ ======== =================

All nine ended 7 passed, 0 failed. The flow step of ``ci-dry-1`` is read from
the times of its step logs, and those of the later runs from
their result files. The checks are the same in all of them, so the
flow step alone sets the time once the lanes run side by side. ``ci-dry-3``
ran beside the global-route stage of the seventh pass, which held one or two
cores, so it is not a figure from an idle machine. Its flow step took 232 s
in synthesis, 1,050 s in placement and 143 s in the checks after placement
(414 s one after another in ``ci-dry-2``); the other lane took 579 s. At 12
threads placement is no faster than at 6 (1,062 s in ``ci-dry-2``), since most
of it is the single-threaded rebuffering of the first timing-driven iteration
(``back_end.rst``, Seventh pass).

``ci-dry-4`` is the first dry run under the 20-minute aim (1,119 s). Its
placement removes the synthesis buffers first, which took the stage from
1,050 s to 575 s (``back_end.rst``, Seventh pass, trial ``place-t4``); the
placement itself therefore differs from the earlier runs', and its checks
after placement passed on it. It ran beside the own checks of
``sign-off-6`` (the shift and four-state simulations and the insertion delay
check, one to three cores), so it is not a figure from an idle machine
either: its synthesis took 344 s against 232 s in ``ci-dry-3``, and the
other lane 682 s.


``ci-dry-5`` is ``.ci/run`` in a fresh clone of the release 1.1 commit
(45990aa) with an empty HOME, on an otherwise idle machine. Its flow step
took 144 s in synthesis and 202 s in placement, and the other lane 435 s
(``function`` 419 s). Its CI steps are those of ``ci-dry-4``; the commits
between them change only the stages after placement, which CI does not run.

``ci-dry-6`` is ``.ci/run`` in a fresh clone of the release 1.2 commit
(4957847) with an empty HOME, beside ``bad-inputs-eco-1`` (four threads).
All seven steps pass, the lock check among them in ``function`` (425 s).
Synthesis took 144 s and placement 264 s. The clock ECO runs after
placement, so CI does not build it. ``ci-dry-7`` is the same on commit
9273c8e (step 2's third try and its records) on an idle machine: 7 passed,
0 failed, in 589 s, the flow step 583 s and ``function`` 497 s.

``ci-dry-9`` is the same on commit 7061849 (the specification text of issue
26, no other change) on an otherwise idle machine: 7 passed, 0 failed, in
434 s, the flow step 430 s and ``function`` 392 s.
