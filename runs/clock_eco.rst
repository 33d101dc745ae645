Clock ECO after release 1.1
===========================

The ECO reads release 1.1's final database (``build/flow/final/6_final.odb``,
the ninth pass) and writes ``build/flow/clock_eco/final/7_final.odb`` through
the steps of ``flow/clock_eco.mk``. Each step is routed by the detailed router
on 8 threads (``CLOCK_ECO_THREADS``), extracted by the flow's own extraction
and timed in every mode at SS and FF in a session of its own
(``flow/clock_eco_timing.tcl``, reports in ``build/flow/clock_eco/reports``).
The sink figures are late arrivals at register and macro clock pins in
``func``. Release 1.1's own figures on the same footing are 356.0 ps at the
latest flop, +3.7 ps setup at SS and +4.1 ps hold at FF (sign-off-8).

Step 1, common segment
----------------------

Commit 941d950. The port buffer ``clkbuf_port16064`` was swapped from
BUFx24 LVT to SLVT, and the root net ``clk_port16054`` (port buffer to the two
tree roots) took a 0.16 um rule on M6 and M7. The first try left the net on
M5, because the incremental global route keeps clock nets on M5 to M7 whatever
range is set. The step now moves the net's M5 guides to M7 before detailed
routing, and the router then ended clean after three passes (1,315 s).

.. code-block:: text

   clkbuf_port16064/Y           36.9 ps (40.6 before)
   clkbuf_0_clk_port16054/A     51.1 ps, slew 46.5 ps (60.9 ps, 64.2 ps)
   clkbuf_0_clk_port16054/Y     82.8 ps (95.1 ps)
   func SS: setup WNS 4.9, hold WNS 22.4; latest 343.4 ps, mean 290.4 ps
   func FF: setup WNS 218.7, hold WNS 4.2
   scan_shift FF: hold WNS 6.5

Every sink moved 12.6 ps earlier, less than the 20 to 30 ps that the plan
hoped for. The extraction rules of the kit hold one width a layer, so the
extracted wire has minimum-width resistance (the SPEF gives 308.6 ohm for the
25 um run at the port buffer, 12.3 ohm/um), and the whole gain comes from M7
in place of M5. A second run of the step at a later commit of the script,
whose changes touch only other steps, gave the same reports figure for figure.

The flow's extraction of release 1.1's routed database (``5_9_eco6.spef``)
gives the same arrivals as sign-off-8's SS extraction to 0.1 ps at the 40
latest sinks and in every 10 ps bin, so the extraction gap of the earlier
passes (up to 16 ps) lay between placement estimates and routed extraction.

Step 2, late branches
---------------------

After step 1, 561 sinks read over 330 ps, all below ``clkbuf_3_6_0``, whose
far leaf buffers see 163 to 189 ps of slew at their inputs.

The first try (``7_2_branches`` at commit 941d950, backed out) put a new SLVT
BUFx24, ``clkbuf_3_6_0_west``, among the five far leaf buffers and fed it from
the branch net. It routed clean (1,387 s) but made those sinks later. The new
buffer's input still hangs on 41 um of the branch net, which took 32.9 ps with
104 ps of slew there, and the buffer added 40.1 ps.

.. code-block:: text

   func SS: latest 355.0 ps (g_queue[2].g_slot[0].slot_word[23]), 683 sinks over 330 ps
   func FF: hold WNS -5.4 ps, TNS -25.3 ps

The second try (``7_2_branches`` at commit c80131c, backed out) moved the
branch net's 21 M5 runs to M7 under the 0.16 um rule, as step 1 did for the
root net. The router needed five passes from 269 violations to none
(1,558 s). The net's capacitance rose from 70.7 to 75.9 fF while the extracted
resistance stayed at minimum width, so the wire to ``clkbuf_leaf_47`` grew
from 62.3 to 74.1 ps with 223 ps of slew at its end.

.. code-block:: text

   func SS: latest 357.4 ps (g_queue[3].g_slot[2].slot_word[14]), 672 sinks over 330 ps
   func FF: hold WNS -9.6 ps, TNS -244.4 ps

Both tries are recorded in ``flow/clock_eco.mk``. Release 1.2 (tag ``v1.2``)
was made with step 2 passing step 1's database on.

Step 2, third try
-----------------

After release 1.2 the five far leaf buffers of ``clkbuf_3_6_0``
(``clkbuf_leaf_41``, ``42``, ``43``, ``46`` and ``47``), which sit at the end
of that net and see 240 to 250 ps at their inputs at SS, were taken off it
and tapped onto a level-3 net of the register tree beside them, which
arrives at 210 ps (CLOCK_ECO_TAPS of step 2, ``flow/clock_eco.tcl`` unchanged).
A what-if on release 1.2's database with sign-off's parasitics, in which
only the five inputs' arrivals were moved (``set_assigned_delay`` on the
wires, slews kept), left setup at +4.9 ps at SS, put hold at -12.7 ps at FF
on scan shift paths between clones of one clock gate under a moved and an
unmoved leaf, and gave 327.8 ps at the latest flop.

The first run (``ceco-2c``, on settings that were never committed) tapped ``clkbuf_leaf_46`` and ``47`` onto
``clkbuf_3_6_0_clk_port16054_regs`` and the other three onto
``clkbuf_3_7_0_clk_port16054_regs``. It routed clean (3 nets) but setup fell
to -0.4 ps at SS in ``func`` and ``mbist``: the new load made
``clkbuf_3_6_0_clk_port16054_regs`` 2.2 ps later and its leaf 5.2 ps later,
and that subtree clocks ``u_binner.u_walk.out_head``, the launch flop of the
three worst setup paths (+4.9, +6.9 and +9.1 ps before). The second run
(``ceco-2d``, the step as committed in 819dd7f) puts all five on
``clkbuf_3_7_0_clk_port16054_regs``, which clocks none of those paths. It
routed clean (2 nets, 1,510 s), and on the flow's extraction:

.. code-block:: text

   func SS: setup WNS 4.9 TNS 0.0, hold WNS 22.4; latest 327.8 ps, mean 287.9 ps
   func FF: setup WNS 241.2, hold WNS -0.8 TNS -1.5
   mbist: as func; scan_shift FF: hold WNS -0.8
   insertion_delay (flow extraction): flops 327.8 ps, macros 268.1 ps
   macro leads: SS at most 106.4 ps (26 of 26 pass); FF 22 of 26 under 58 ps

The latest flop moved from 343.4 to 327.8 ps, under the flow's 330 ps aim,
with the setup margin kept. The late clock gate clones of ``u_mem_04`` and
``u_mem_05`` hang below ``clkbuf_leaf_43`` and ``46``, so their collars
closed up: their leads at SS fell from 122.3 and 118.4 ps to 84.1 and
81.6 ps, and the two collars now spread little enough for both bounds. Their
leads at FF fell to 34.1 and 29.3 ps, since the moved clones now arrive a
little before the others. The two hold endpoints under 0 ps are left to the
repair rounds of step 4.

Step 4 after the third try
--------------------------

``make clock-eco`` then ran steps 3 to 5 on the third try's database at
819dd7f: step 3 marked the 1,344 read data nets and passed the routing on,
repair round 1 (10 ps hold margin) found no setup miss and 157 hold
endpoints under the margin at FF, changed 154 cells (23 hold buffers among
them) and rerouted 308 nets, and the router ended clean in one attempt
(1,420 s). Round 2 (5 ps margin) found nothing to change (133 s), and the
final stage filled and streamed the database. On the flow's extraction of
``7_5_repair``, each mode and corner in a session of its own:

.. code-block:: text

   func, mbist SS: setup WNS 4.9 TNS 0.0, hold WNS 22.4; latest 327.8 ps, mean 287.9 ps
   func, mbist FF: hold WNS 6.0 TNS 0.0
   scan_shift FF:  hold WNS 7.5 TNS 0.0
   insertion_delay (flow extraction): flops 327.8 ps, macros 268.1 ps; 22 FF lead items fail

Against release 1.2 on the same footing (343.4 ps, +4.9 ps, +5.5 ps) the
latest flop is 15.6 ps earlier and both margins are kept. This database has
no sign-off run and no own checks on sign-off's parasitics; the extraction
gap measured for release 1.2 was 0.0 ps, but it has not been measured here.
``make views-eco`` was started on it and stopped before it wrote any view,
so ``views/eco`` holds release 1.2's views.

Macro leads after the third try (not run)
-----------------------------------------

Every lead at SS now lies at least 43 ps under its 150 ps bound, so every
macro clock can move earlier by what its FF item lacks (0.7 to 46.3 ps at
FF, ``u_mem_06`` the most) without crossing the SS bound, except where the
move is larger at SS than at FF by more than that room. The macro clock
stage from a level-2 net (stub, macro clock buffer and pin) takes 38 to
46 ps at FF where the stub is 43 to 100 um long, against 25 to 28 ps from
level-3 nets of the register tree with stubs of 32 to 60 um, so a macro far
from its tap cannot gain enough by moving one level up on the same stub.

The change designed for step 3 puts five new lead buffers (SLVT BUFx24)
beside the two level-1 buffers, fed from the level-0 net, each driving the
stubs of two to four macro clock buffers, and moves four more macro clock
buffers to level-2 nets that lose their stubs to the lead buffers. It was
written and run up to global routing on step 1's database (a dry run without
detailed routing), but it was not routed and is not committed: the make run that should have routed it failed at its start, because
a second make in the same checkout rewrote a stage key at the same time, and
no time was left for it. Two quick estimates of its effect, with placement
and with global-route parasitics, were tried and rejected: the placement
estimate put the level-1 buffers 9 to 18 ps later under the new loads, and
the global-route estimate on a routed database left the changed nets without
wire. Neither is used here. The lead buffers tap the level-0 net near its
far ends, which also loads the wire to the level-1 buffers, so the next try
must be judged on a routed step with that in view.

Step 3 with lead buffers, first try
-----------------------------------

``ceco-3a`` ran the designed step (``flow/clock_eco_macros.tcl``, five SLVT
BUFx24 lead buffers on ``clknet_0_clk_port16054``, 16 macro clock buffers on
them and four on level-2 nets) on step 2's third try. The lead buffers were
legalized within 1.8 um of their given places, 18 nets were routed again,
and the router ended clean (1,290 s with the extraction). On the flow's
extraction of ``7_3_macros``, each mode and corner in a session of its own:

.. code-block:: text

   func, mbist SS: setup WNS 22.9 TNS 0.0, hold WNS 13.5; latest 335.4 ps, mean 292.1 ps
   func, mbist FF: setup WNS 229.4, hold WNS -11.6 TNS -217.0
   scan_shift FF:  hold WNS 0.4
   insertion_delay (flow extraction): flops 335.4 ps, macros 211.1 ps
   macro leads: SS at most 139.4 ps (u_mem_03, 26 of 26 pass); FF 9 of 26 under 58 ps

The FF items that fail fell from 22 to 9, all within 8.0 ps of the bound:
``u_mem_01`` 50.0, ``u_mem_05`` 57.3, ``u_mem_06`` 53.6, ``u_mem_07`` 56.2,
``u_mem_17`` 53.9 and 54.5, ``u_mem_20`` 55.9 and 56.0 ps. They are the
macros at the far ends of the lead nets, 80 to 120 um from their lead
buffer, where the wire takes 23 to 32 ps at FF. The five new inputs on the
level-0 net made every register 5 to 8 ps later (latest flop 327.8 to
335.4 ps), still under the 350 ps limit but over the flow's 330 ps aim.
Setup gained 18 ps, because the worst paths started at macros. The hold
misses at FF are scan paths in ``u_coverage.u_fetch`` between clock gate
clones under ``clkbuf_leaf_41`` and ``42`` (step 2's taps) and under
``clkbuf_leaf_68``, which the later level-0 net delays more; they are
register to register paths that step 4's repair can mend, not read data
paths.

A what-if on this routing (``replace_cell`` on the 21 macro clock buffers,
the parasitics unchanged) gave the macro pins at FF and SS for eight
masters. Against BUFx16f, BUFx6f made the single-pin record store macros on
the lead nets 2.3 to 5.6 ps earlier at FF and no earlier at SS, partly
because its smaller input unloads the lead net; for the FIFO macros, which
have two clock pins, only BUFx12f was earlier (0.9 to 1.3 ps). The M5 runs
of the lead nets (8 to 68 um of 100 to 160 um; the rest is on M6 and M7)
carry the vertical stubs. The second try below takes both findings.

Step 3, second try
------------------

``ceco-3b`` gave the three macros farthest from their lead buffers a lead
buffer each (``clkbuf_lead_e_far`` for ``u_mem_20``, ``clkbuf_lead_w_far``
for ``u_mem_17``, ``clkbuf_lead_nw_far`` for ``u_mem_01``, the last with its
M5 runs moved to M7 as step 1 did for the root net), and swapped 12 record
store macro clock buffers to BUFx6f and the five FIFO ones to BUFx12f, each
at its old origin (38 nets routed again, router clean, 1,270 s). On the
flow's extraction:

.. code-block:: text

   func, mbist SS: setup WNS 27.7 TNS 0.0, hold WNS 9.3; latest 343.1 ps, mean 296.7 ps
   func, mbist FF: setup WNS 238.9, hold WNS -15.2 TNS -510.1
   scan_shift FF:  hold WNS 0.4
   insertion_delay (flow extraction): flops 343.1 ps, macros 220.3 ps
   macro leads: SS at most 145.2 ps (u_mem_03, 26 of 26 pass); FF 2 of 26 under 58 ps

Every item of the first try passes, ``u_mem_01`` by the most (50.0 to
69.5 ps), but ``u_mem_08`` (54.3 ps) and ``u_mem_09`` (55.9 ps), which
passed before, now fail, and ``u_mem_06`` passes by 0.6 ps. The lead net of
the first two, ``clkbuf_lead_w_clk``, lost the stub to ``u_mem_17`` and the
router took 36 um of its vertical runs on M3 (36 ohm/um), so its wire went
from 27.5 to 33.3 ps. With eight inputs on the level-0 net the registers
moved a further 7.7 ps later (343.1 ps at the latest flop, 6.9 ps under the
limit); the lead buffers' inputs moved by about as much, so the leads kept
what the changes gained.

Step 3, third try
-----------------

``ceco-3c`` is the step as committed in 2583b53. It moves the vertical runs of
``clkbuf_lead_w_clk`` to M7 as well, and gives ``u_mem_06`` and ``u_mem_07``
a lead buffer of their own (``clkbuf_lead_ne_far``, M7 too), so that nine
lead buffers drive 16 macro clock buffers. It routed clean (39 nets, 1,343 s).
On the flow's extraction:

.. code-block:: text

   func, mbist SS: setup WNS 28.3 TNS 0.0, hold WNS 5.5; latest 343.8 ps, mean 298.3 ps
   func, mbist FF: setup WNS 244.9, hold WNS -18.9 TNS -722.2
   scan_shift FF:  hold WNS 0.4
   insertion_delay (flow extraction): flops 343.8 ps, macros 221.0 ps
   macro leads: FF at least 62.1 ps (u_mem_06), SS at most 144.6 ps (u_mem_03); 52 of 52 pass

Every lead item lies inside its window, by 4.1 ps at FF and 5.4 ps at SS at
the least. The latest flop is 6.2 ps under the limit, 16.0 ps later than
after step 2: the flow's 330 ps aim is given up for the leads, as the plan
allows. The hold misses at FF are register to register scan and data paths
between clock gate clones under leaves that the later level-0 net delays by
different amounts; none ends at a read data capture flop's data pin from a
macro, and step 4 repairs them.

Step 4 after step 3's third try
-------------------------------

``ceco-4d``: repair round 1 (10 ps hold margin) on ``7_3_macros`` found no
setup miss and 457 hold endpoints under the margin at FF (the worst at
-15.1 ps in its own session), changed 471 cells and rerouted 902 nets; the
router ended clean in one attempt (1,494 s). Round 2 at the released 5 ps
margin found nothing to change (116 s). On the flow's extraction of
``7_5_repair``, each corner in a session of its own:

.. code-block:: text

   func, mbist SS: setup WNS 28.2 TNS 0.0, hold WNS 23.4; latest 344.1 ps, mean 298.3 ps
   func, mbist FF: setup WNS 244.9, hold WNS 3.7 TNS 0.0
   scan_shift FF:  hold WNS 0.3
   insertion_delay (flow extraction): flops 344.1 ps, macros 221.0 ps; 52 of 52 lead items pass
   (FF at least 62.1 ps, SS at most 144.6 ps)

The repair's session, which holds both corners, read hold at FF as +5.4 ps
where the session of the FF corner alone reads +3.7 ps, so round 2 saw
nothing under its margin, and release 1.1's +4.1 ps hold margin would be
spent by 0.4 ps. The worst path runs from a register of the register tree
(``u_coverage.u_fetch.g_slot[4].record[22]``) to one of the main tree
(``entry_record[22]``), whose level-0 net the lead buffers made 7 ps later.
Round 2's margin was raised to 8 ps for the next run (``ceco-4e``).

Step 4 with an 8 ps second round
--------------------------------

``ceco-4e`` is step 4 as committed in 5ada93c: round 1 as in ``ceco-4d``
(unchanged input and settings, so its database was kept), and round 2 at an
8 ps margin, which changed 6 cells and rerouted 12 nets; the router ended
clean in one attempt (1,450 s). On the flow's extraction of ``7_5_repair``:

.. code-block:: text

   func, mbist SS: setup WNS 28.2 TNS 0.0, hold WNS 23.4; latest 344.1 ps, mean 298.3 ps
   func, mbist FF: setup WNS 244.9, hold WNS 4.6 TNS 0.0
   scan_shift FF:  hold WNS 0.3 (an input port path, timed from the flow's reference pin)
   insertion_delay (flow extraction): flops 344.1 ps, macros 221.0 ps; 52 of 52 lead items pass

Sign-off of the macro step
--------------------------

``sign-off-eco-2`` is ``signoff run signoff/chalcocite_vge_eco.toml --record``
(10 jobs, 1,553 s to its last check) on commit 2d5deb4, with the views that
``make views-eco`` wrote from the final database committed under
``views/eco``. It ends ``SIGNOFF PASS`` with 31 checks:

.. code-block:: text

   frozen: cells_added 486, cells_removed 0, cells_resized 18, cells_moved 0, nets_rerouted 1006
   slack: setup +28.181 ps at SS, hold +4.621 ps at FF (func and scan_shift, a scan path in u_coverage.u_fetch)
   port_skew/func/SS/clk: 25.7 ps, mean arrival 275.5 ps (268.6 ps in release 1.2)
   slew/func/TT (clock): 51.6 ps, 0 of 19,202 pins over 60 ps
   ir: 1.90% VDD, 2.03% VSS (estimate); power 131.2 mW at TT (estimate)
   goals: 6 of 6, setup at least +3.7 ps and hold at least +4.1 ps among them

The 18 resized cells are the port buffer of step 1 and the 17 macro clock
buffers of step 3, so the repair rounds resized no data cell; the 486 added
cells are the nine lead buffers and the rounds' hold buffers.

Its own checks (``final-checks-eco-2``, ``make final-checks-eco`` on
``sign-off-eco-2``'s parasitics) pass every item:

.. code-block:: text

   insertion_delay_flops_max_ps   344.1  350  PASS
   insertion_delay_macros_max_ps  221.0  350  PASS
   macro_lead_*_ff_min_ps         at least 62.1 (u_mem_06)   58  26 of 26 PASS
   macro_lead_*_ss_max_ps         at most 144.6 (u_mem_03)  150  26 of 26 PASS
   macro_in_setup_slack_ps 157.4, macro_out_setup_slack_ps 753.2 (func and mbist)
   macro_in_hold_slack_ps 38.0, macro_out_hold_slack_ps 57.8, macro_read_data_cells 0
   chain balance 0.04%, 8 chains shift, 0 unknown scan_out cycles, SLVT share 10.24%

Sign-off's SS parasitics give the latest flop 344.1 ps, as the flow's
extraction does, so the extraction gap of E1 is 0.0 ps after the macro step
too. The insertion delay meets its 350 ps limit by 5.9 ps and misses the
flow's 330 ps aim by 14.1 ps, which the lead buffers' load on the level-0
net costs (327.8 ps after step 2).

Release 1.3
-----------

``release-4`` is ``signoff run signoff/chalcocite_vge_eco.toml --release``
(10 jobs, 1,728 s to its last check) on commit 055911d, which holds the
records of ``sign-off-eco-2``. It ends ``SIGNOFF PASS`` with 32 checks,
``record`` among them (17 of 17 figures within 2% of ``runs/signoff.csv``),
with the same figures as ``sign-off-eco-2``. Release 1.3 (tag ``v1.3``) is
made from it; its notes are in ``doc/release.rst``.

Step 3, macro clock taps
------------------------

This section and the next record release 1.2's run, before the third try of
step 2.

``scripts/macro_taps.tcl`` tabulated, at SS and at FF on step 1's routed
database, every tree buffer within reach of each of the 21 macro clock
buffers, and ``scripts/macro_taps.py`` estimated the leads each tap would
give. Taps on the root or first-level nets fit most macros on paper, but they
would hang up to 100 um of stub on nets that carry 9 to 15 fF and clock half
the die. Within 40 um of the lower levels only ``clkbuf_macro_8`` and
``clkbuf_macro_10`` find a better tap, and only the second fits the window.
No tap was moved. The step marks the 1,344 macro read data nets dont_touch and
passes the routing on.

Step 4, repair
--------------

Round 1 (``flow/eco.tcl`` with a 10 ps hold margin on step 3's database and
step 1's extraction) found no setup miss and 15 hold endpoints under the
margin at FF, the worst at +6.2 ps in the flow's two-corner session. One hold
buffer took them all to the margin. Six cells were new or moved and 12 nets
were routed again, and the router ended clean after two passes (1,647 s with
its extraction). Round 2 (5 ps margin) found nothing to change and passed the
database on. The final stage placed the fillers and streamed the GDS.

Every mode at SS and FF on the flow's extraction of the final routing
(``7_5_repair``), each corner in a session of its own:

======================== ============ ============ =================
figure                   release 1.1  ECO          note
======================== ============ ============ =================
latest flop at SS        356.0 ps     343.4 ps     same register
mean sink arrival at SS  303.0 ps     290.4 ps
setup WNS at SS          +3.7 ps      +4.9 ps      ``func``, ``mbist``
hold WNS at FF           +4.1 ps      +5.5 ps      ``func``, ``mbist``
hold WNS at FF           n/a          +6.5 ps      ``scan_shift``
======================== ============ ============ =================

Release 1.1's column is sign-off-8, with the mean from
``flow/clock_eco_timing.tcl`` on its SS parasitics. In ``scan_shift`` the gated registers are left
untimed by these sessions, because OpenSTA passes no edge through a clock
gate whose test enable is held high, so the shift hold of every register
rests on the sign-off run.

Sign-off of the ECO
-------------------

``sign-off-eco-1`` is ``signoff run signoff/chalcocite_vge_eco.toml --record``
(8 jobs) on commit 9952f3c, with the ECO's views committed under ``views/eco``.
It ends ``SIGNOFF PASS`` with 31 checks in ``func``, ``scan_shift`` and
``mbist``, ``frozen`` among them:

.. code-block:: text

   frozen: cells_added 6, cells_removed 0, cells_resized 1, cells_moved 0, nets_rerouted 14
   slack: setup +4.942 ps at SS, hold +5.518 ps at FF (func)
   port_skew/func/SS/clk: 28.3 ps, mean arrival 268.6 ps (280.2 ps in release 1.1)
   slew/func/TT (clock): 51.6 ps, 0 of 19,202 pins over 60 ps
   goals: 6 of 6, setup at least +3.7 ps and hold at least +4.1 ps among them

Its own checks (``final-checks-eco-1``, ``make final-checks-eco`` on the
sign-off's parasitics) pass every item but the macro leads at FF:

.. code-block:: text

   insertion_delay_flops_max_ps   343.4  350  PASS
   insertion_delay_macros_max_ps  268.1  350  PASS
   macro_lead_*_ss_max_ps         at most 122.3 (u_mem_04)  150  26 of 26 PASS
   macro_lead_*_ff_min_ps         11.7 (u_mem_06) to 57.3 (u_mem_18 wclk)  58  22 of 26 FAIL
   macro_in_setup_slack_ps 213.8, macro_out_setup_slack_ps 694.9 (func and mbist)
   macro_in_hold_slack_ps 12.2, macro_out_hold_slack_ps 86.3, macro_read_data_cells 0

Sign-off's SS parasitics give the latest flop 343.4 ps, as the flow's
extraction of the same routing does, so the extraction gap of E1 is 0.0 ps
after the root net moved as well as before. The insertion delay meets its
350 ps limit by 6.6 ps and misses the flow's 330 ps aim by 13.4 ps. The macro
leads are those of release 1.1, which fails the same 22 items under the
window of ``plan.rst`` (``final-checks-7``).

