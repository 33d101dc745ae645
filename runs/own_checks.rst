Project checks and their bad inputs
===================================

The targets that sign-off does not measure are held by the project's own
scripts. Each prints one line per item (``CHECK name figure limit PASS|FAIL``)
and exits non-zero when any item fails or the script cannot run.
``scripts/own_check.sh CHECK DATABASE [PARASITICS]`` runs one of them by name,
and writes the netlist that the two simulations need from the database itself.
PARASITICS is a sign-off run's parasitics folder, which must hold ``SS.spef``
and ``FF.spef``. The two timing checks time each corner in an OpenROAD session
of its own, as sign-off does, and ``macro_paths`` each mode as well.

``make final-checks`` runs all of them on ``build/flow/final/6_final.odb``,
with the parasitics of the sign-off run
(``build/signoff/chalcocite_vge/parasitics``), and writes one line per check
to ``build/checks/final/summary.txt``. A missing database, parasitics file or
figure is a failure. ``make signoff`` builds the final
database, runs sign-off and then these checks, and fails if either failed.

``make bad-inputs`` derives one bad input per case from a good database with
the generators in ``tests/cases/bad_inputs/`` and passes only if each check
passes on the good database and fails on its bad input with the named item.
A non-zero exit without a failing item (a crash, a missing file) counts as a
miss. The good databases are ``PLACED_DB`` (default
``build/flow/4_place.odb``), ``CLOCKED_DB`` (``build/flow/5_1_cts.odb``) and
``FLOORPLAN_DB`` (``build/flow/2_floorplan.odb``).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 22 22

   * - check (script)
     - measures
     - limit
     - bad input (generator)
     - line printed on it
   * - ``chain_balance``
       (``chain_balance.tcl``)
     - 8 chains traced from ``scan_in`` to ``scan_out`` through buffers,
       inverters and the ``test_mode`` gate, their lengths, flops left off,
       chains ending on the synchronizer's first stage
     - 5% between longest and shortest
     - chain 3 cut at flop 1200 (``chain_cut``)
     - ``CHECK scan_chains_open 1 0 FAIL``
   * -
     -
     -
     - 300 flops of chain 2 moved to the head of chain 6
       (``chain_unbalanced``)
     - ``CHECK scan_chain_balance_pct 28.57 5.00 FAIL``
   * -
     -
     -
     - ``u_reset_sync.sync_first`` moved to the end of chain 4
       (``chain_ends_on_sync_first``)
     - ``CHECK scan_chains_ending_on_sync_first 1 0 FAIL``
   * -
     -
     -
     - ``scan_out_gate_0`` takes ``rst_n`` in place of ``test_mode``
       (``scan_out_gate_on_rst_n``)
     - ``CHECK scan_chains_open 1 0 FAIL``
   * - ``scan_shift``
       (``scan_shift_sim.sh``)
     - Verilator shift of 2,913 random bits through every chain of the
       netlist, delay and inversion against the trace
     - traced length and parity, 8 chains
     - test enable of the clock gate with the most registers
       (1,316) tied low (``clock_gate_test_enable_low``)
     - ``CHECK scan_shift_chain_4_length none 2400 FAIL``
       (chains 4 to 6)
   * - ``four_state``
       (``four_state_sim.sh``)
     - Icarus run of 4,000 cycles after reset on the ``geometry`` packets,
       unknown cycles on ``seg_ready``, ``strip_valid`` and ``scan_out``
     - 0 cycles
     - as ``scan_out_gate_on_rst_n`` above
     - ``CHECK scan_out_unknown_cycles 116 0 FAIL``
   * - ``insertion_delay``
       (``insertion_delay.tcl``)
     - latest clock arrival at every flop and macro clock pin at SS, and
       each macro clock pin's lead over its collar flops, the least at FF
       (``macro_lead_*_ff_min_ps``) and the most at SS
       (``macro_lead_*_ss_max_ps``)
     - 350 ps, lead at least 58 ps at FF and at most 150 ps at SS
     - one flop clocked through 8 more buffers (``late_clock``)
     - ``CHECK insertion_delay_flops_max_ps 548.5 350 FAIL``
   * -
     -
     -
     - 12 buffers ahead of the clock pin of ``u_mem_00``
       (``macro_clock_late``)
     - ``CHECK macro_lead_u_mem_00_clk_ff_min_ps -97.6 58 FAIL``
   * -
     -
     -
     - 24 buffers ahead of each of the 12 clock gates of the ``u_mem_00``
       collar (``collar_clock_late``)
     - ``CHECK macro_lead_u_mem_00_clk_ss_max_ps 712.6 150 FAIL``
   * -
     -
     -
     - clock pin of ``u_mem_00`` left open (``macro_clock_open``)
     - ``CHECK clock_sinks_unclocked 1 0 FAIL``
   * - ``macro_paths``
       (``macro_paths.tcl``)
     - worst slack into and out of every macro in ``func`` and ``mbist``,
       setup at SS and hold at FF, macros without a timed path, and read
       data pins whose net holds anything but one flop's D pin
     - +30 ps setup, hold not negative, no untimed macro, no cell on a read
       data net
     - the north-west bank moved to the south-east corner, 262 um east and
       132 um south of its collar and its clock buffer (``macro_moved``)
     - ``CHECK macro_out_setup_slack_ps -224.4 30 FAIL``, and the same in
       ``mbist``
   * -
     -
     -
     - as ``macro_clock_late`` above
     - ``CHECK macro_in_hold_slack_ps -125.0 0 FAIL``, and in ``mbist``
   * -
     -
     -
     - as ``collar_clock_late`` above
     - ``CHECK macro_in_setup_slack_ps -297.9 30 FAIL`` and
       ``CHECK macro_out_hold_slack_ps -200.7 0 FAIL``, and both in ``mbist``
   * -
     -
     -
     - one buffer between ``rd_out[0]`` of ``u_mem_00`` and its capture flop
       (``read_data_buffer``)
     - ``CHECK macro_read_data_cells 1 0 FAIL``
   * -
     -
     -
     - as ``macro_clock_open`` above
     - ``CHECK macro_paths_untimed 2 0 FAIL``, and likewise
       ``macro_paths_untimed_mbist``, ``macro_hold_paths_untimed`` and
       ``macro_hold_paths_untimed_mbist``
   * - ``slvt_share``
       (``slvt_share.tcl``)
     - SLVT cells over all standard cells, taps, fill and decap left out
     - 35%
     - LVT and RVT cells swapped to SLVT up to 36% (``slvt_over_limit``)
     - ``CHECK slvt_share_pct 36.00 35.0 FAIL``
   * - ``floorplan``
       (``check_floorplan.tcl``)
     - utilization at floorplan, core aspect, macros, keep-outs, pins,
       routing layers, supplies
     - 0.54 +- 0.01, 1.60 within 2%, no finding
     - top 10 um of the core and its rows removed (``core_shrunk``)
     - ``CHECK floorplan_aspect 1.699 1.60 FAIL``

Runs
----

Every figure in this record was made on 2026-12-21 with the scripts of the
working tree of that day, on copies of the flow's databases under
``build/checks``. The placed database and its floorplan are those whose stage
keys match commit 6c8d788. The clock tree database was written at 16:56 by
``flow/cts.tcl`` of commit 6c8d788. Neither database has routing, so every
timing figure here rests on parasitics estimated from placement, and the
placed database is timed with ideal clocks.

================== ================ ==================================== ========
check              good input       figure on the good input             verdict
================== ================ ==================================== ========
chain_balance      placed, clocked  0.04% (2,400 to 2,401 flops)         PASS
scan_shift         clocked          8 of 8 chains                        PASS
four_state         clocked          0 unknown cycles                     PASS
insertion_delay    clocked          391.5 ps (flops), 317.6 ps (macros)  FAIL
macro_paths        placed           +290.6 ps in, +689.2 ps out          PASS
slvt_share         placed           11.01%                               PASS
floorplan          placed           0.540, aspect 1.602                  PASS
================== ================ ==================================== ========

``make bad-inputs`` took 15 min 34 s and ended with one miss. Every bad input
failed its check on the named item, and every check but one passed on its
good input. The insertion delay check failed on the clock tree database
itself: the latest flop (``u_record_store.u_mem_04.compare_expect``) is at
391.5 ps, and 12 of the 52 macro lead items lie outside 50 to 80 ps. Its pass
side is therefore not yet shown. On ``late_clock`` it names the delayed flop as
the latest, at 548.5 ps, so it does see that fault. The two simulations take
about 150 s each, and every other case under 70 s.

A clock tree database written at 16:27, before commit 6c8d788, gave 4,000
unknown ``scan_out`` cycles in the four-state run. The scan output gate of
that database sat after the port buffer rather than ahead of it. The database
of 16:56 gives none.

Findings in the checks
----------------------

The scan shift simulation used to pass a chain that the trace could not
follow to its port, as long as the simulated delay matched the traced length.
It now fails such a chain (``CHECK scan_shift_chains_traced``). The chain
check sees no clock gate test enable, so a wrong one is found only by the
simulation. A bank 262 um east of its collar still met the macro path limit
at placement (+71.9 ps), because the check judges slack and not distance.

Trial of the final checks
-------------------------

``scripts/final_checks.sh`` was run on a copy of the clock tree database in
place of the final one, first with no parasitics file and then with a SPEF
that OpenROAD estimated from the placement of that copy. Without the file,
the two timing checks failed before reading the database, as they must. With
it, the insertion delay was the same 391.5 ps as with the checks' own
estimate, and the macro paths met the limit with propagated clocks.

.. code-block:: text

   chain_balance 0.04 5.00 PASS
   scan_shift 8 8 PASS
   four_state 0 0 PASS
   insertion_delay none 350 FAIL (no figure, exit 1)
   macro_paths none 30 FAIL (no figure, exit 1)
   slvt_share 9.09 35.0 PASS
   floorplan_utilization 0.540 0.54 PASS
   floorplan_aspect 1.602 1.60 PASS

   CHECK insertion_delay_flops_max_ps 391.5 350 FAIL
   CHECK macro_in_setup_slack_ps 198.9 30 PASS
   CHECK macro_out_setup_slack_ps 702.2 30 PASS

The whole run took 6 min 16 s, of which the two simulations took 154 s and
179 s.

Final database
--------------

``final-checks-1`` is ``make final-checks`` on the final database of
``route-2`` (commit b8408a8, streamed through the ECO stage unchanged) with
the SS parasitics that sign-off extracted in ``sign-off-2``. It took 17
minutes and exits 2, because the insertion delay check fails:

.. code-block:: text

   chain_balance 0.04 5.00 PASS
   scan_shift 8 8 PASS
   four_state 0 0 PASS
   insertion_delay 594.1 350 FAIL (first failing item: insertion_delay_flops_max_ps 594.1 350)
   macro_paths 209.9 30 PASS
   slvt_share 10.22 35.0 PASS
   floorplan_utilization 0.540 0.54 PASS
   floorplan_aspect 1.602 1.60 PASS

The latest flop is in a sorter queue slot whose leaf clock net the router's
first pass laid badly (``back_end.rst``). The macros' clock pins reach
328.4 ps, within the limit, and 17 of the 52 macro lead items lie outside 50
to 80 ps (36.4 to 107.8 ps). Macro paths have +209.9 ps of setup slack in and
+670.1 ps out. The SLVT share leaves out the fill and decap cells of the
final database, as the script states in its log.

Not run
-------

``make bad-inputs`` was not rerun on the databases of the second pass.

Third pass
----------

``bad-inputs-3`` is ``make bad-inputs`` on the databases of the third pass
(``place-4`` and ``cts-7``, commit 86ba9ff for the tree) with the scripts of
commit e394c23, run at low priority beside the router. It ended with one
miss. Every bad input failed its check on the named item, including the two
new scan descriptions, and every check but one passed on its good input:

.. code-block:: text

   MISS clocked insertion_delay: expected pass, got fail, 64 s, 26 failing items: CHECK insertion_delay_flops_max_ps 375.2 350 FAIL
   ok   scan_def_swapped scan_shift: expected fail, got fail, 596 s, 1 failing items: CHECK scan_shift_chain_2_order 2 0 FAIL
   ok   scan_def_parity scan_shift: expected fail, got fail, 706 s, 1 failing items: CHECK scan_shift_chain_5_inversion 0 1 FAIL
   ok   late_clock insertion_delay: expected fail, got fail, 51 s, 26 failing items: CHECK insertion_delay_flops_max_ps 503.6 350 FAIL

The insertion delay check fails on the clock tree database itself, at
375.2 ps against 350 ps, so its pass side is still not shown. The scan shift
simulation reads the scan description and takes 10 to 13 minutes a run,
against about 150 s before, since it now follows every flop of every chain.

Fifth pass
----------

``final-checks-3`` is the own-check part of ``make signoff`` on the final
database of the fifth pass (``route-3`` with ``eco-1``, ``eco2-1`` and
``eco3-1``) with ``sign-off-4``'s SS parasitics, sources of commit c671ecb:

.. code-block:: text

   chain_balance 0.04 5.00 PASS
   scan_shift 8 8 PASS
   four_state 0 0 PASS
   insertion_delay 364.4 350 FAIL (first failing item: insertion_delay_flops_max_ps 364.4 350)
   macro_paths 198.4 30 PASS
   slvt_share 11.59 35.0 PASS
   floorplan_utilization 0.540 0.54 PASS
   floorplan_aspect 1.602 1.60 PASS

The latest flop is ``u_strip_fifo.u_mem_20.rdata[31]`` at 364.4 ps, and the
latest macro clock pin 311.6 ps (``u_record_store.u_mem_15``). 25 of the 52
macro lead items lie outside 50 to 80 ps (-3.2 to 131.8 ps), so the
insertion delay check fails on them as well. Macro paths have +198.4 ps of
setup slack in and +673.3 ps out (estimate). ``make bad-inputs`` was not
rerun on this pass; its databases (``4_place.odb`` and ``5_1_cts.odb``) were
rebuilt from the same sources as the third pass's, and were not compared
with them.

Sixth pass
----------

``final-checks-4`` is the own-check part of ``make signoff`` on the final
database of the sixth pass (``route-3`` with ``eco-1`` to ``eco4-1``) with
``sign-off-5``'s SS parasitics, sources of commit 3c10431:

.. code-block:: text

   chain_balance 0.04 5.00 PASS
   scan_shift 8 8 PASS
   four_state 0 0 PASS
   insertion_delay 364.4 350 FAIL (first failing item: insertion_delay_flops_max_ps 364.4 350)
   macro_paths 198.4 30 PASS
   slvt_share 11.59 35.0 PASS
   floorplan_utilization 0.540 0.54 PASS
   floorplan_aspect 1.602 1.60 PASS

Every figure equals ``final-checks-3``. The fourth ECO round touched no clock
net, so the latest flop (``u_strip_fifo.u_mem_20.rdata[31]``, 364.4 ps), the
latest macro clock pin (311.6 ps) and the 25 of 52 macro lead items outside
50 to 80 ps (-3.2 to 131.8 ps) stand as before.


``bad-inputs-4`` is ``make bad-inputs`` on the databases of the fifth and
sixth passes (``4_place.odb`` and ``5_1_cts.odb``, which the fourth ECO round
leaves alone), sources of commit f3c7633 for the scripts, run beside the
fourth ECO round. It ended with the same one miss as ``bad-inputs-3``: every
bad input failed its check on the named item, and every check but one passed
on its good input.

.. code-block:: text

   ok   placed chain_balance: expected pass, got pass, 6 s
   ok   placed slvt_share: expected pass, got pass, 2 s
   ok   placed macro_paths: expected pass, got pass, 40 s
   ok   placed floorplan: expected pass, got pass, 33 s
   ok   clocked chain_balance: expected pass, got pass, 5 s
   ok   clocked scan_shift: expected pass, got pass, 736 s
   ok   clocked four_state: expected pass, got pass, 207 s
   MISS clocked insertion_delay: expected pass, got fail, 54 s, 26 failing items: CHECK insertion_delay_flops_max_ps 375.2 350 FAIL
   ok   scan_def_swapped scan_shift: expected fail, got fail, 645 s, 1 failing items: CHECK scan_shift_chain_2_order 2 0 FAIL
   ok   scan_def_parity scan_shift: expected fail, got fail, 627 s, 1 failing items: CHECK scan_shift_chain_5_inversion 0 1 FAIL
   ok   chain_cut chain_balance: expected fail, got fail, 3 s, 11 failing items: CHECK scan_chains_open 1 0 FAIL
   ok   chain_unbalanced chain_balance: expected fail, got fail, 4 s, 8 failing items: CHECK scan_chain_balance_pct 28.57 5.00 FAIL
   ok   chain_ends_on_sync_first chain_balance: expected fail, got fail, 5 s, 1 failing items: CHECK scan_chains_ending_on_sync_first 1 0 FAIL
   ok   scan_out_gate_on_rst_n chain_balance: expected fail, got fail, 6 s, 2 failing items: CHECK scan_chains_open 1 0 FAIL
   ok   scan_out_gate_on_rst_n four_state: expected fail, got fail, 197 s, 1 failing items: CHECK scan_out_unknown_cycles 1391 0 FAIL
   ok   clock_gate_test_enable_low scan_shift: expected fail, got fail, 607 s, 3 failing items: CHECK scan_shift_chain_4_length none 2400 FAIL
   ok   slvt_over_limit slvt_share: expected fail, got fail, 2 s, 1 failing items: CHECK slvt_share_pct 36.00 35.0 FAIL
   ok   macro_moved macro_paths: expected fail, got fail, 31 s, 1 failing items: CHECK macro_in_setup_slack_ps -245.7 30 FAIL
   ok   core_shrunk floorplan: expected fail, got fail, 22 s, 2 failing items: CHECK floorplan_aspect 1.699 1.60 FAIL
   ok   late_clock insertion_delay: expected fail, got fail, 48 s, 26 failing items: CHECK insertion_delay_flops_max_ps 503.6 350 FAIL
   1 misses

The insertion delay check fails on the clock tree database (375.2 ps against
350 ps) as on every pass since the first, so its pass side is still not
shown; its fail side is shown by ``late_clock``. The figures equal those of
``bad-inputs-3`` on the third pass, apart from run times.

``bad-inputs-5`` is ``make bad-inputs`` on the seventh pass's databases
(``place-5`` and ``cts-11``), sources of commit 2272c85, run at low priority
beside the global-route and detailed-route stages, which is why the shift
simulation on the clock tree netlist took 2,257 s. It ended with one miss:

.. code-block:: text

   ok   placed chain_balance: expected pass, got pass, 4 s
   ok   placed slvt_share: expected pass, got pass, 2 s
   ok   placed macro_paths: expected pass, got pass, 25 s
   ok   placed floorplan: expected pass, got pass, 105 s
   ok   clocked chain_balance: expected pass, got pass, 26 s
   ok   clocked scan_shift: expected pass, got pass, 2257 s
   ok   clocked four_state: expected pass, got pass, 160 s
   MISS clocked insertion_delay: expected pass, got fail, 43 s, 25 failing items: CHECK macro_lead_u_mem_01_clk_max_ps 88.2 80 FAIL
   ok   scan_def_swapped scan_shift: expected fail, got fail, 799 s, 1 failing items: CHECK scan_shift_chain_2_order 2 0 FAIL
   ok   scan_def_parity scan_shift: expected fail, got fail, 540 s, 1 failing items: CHECK scan_shift_chain_5_inversion 0 1 FAIL
   ok   chain_cut chain_balance: expected fail, got fail, 5 s, 11 failing items: CHECK scan_chains_open 1 0 FAIL
   ok   chain_unbalanced chain_balance: expected fail, got fail, 4 s, 8 failing items: CHECK scan_chain_balance_pct 28.57 5.00 FAIL
   ok   chain_ends_on_sync_first chain_balance: expected fail, got fail, 5 s, 1 failing items: CHECK scan_chains_ending_on_sync_first 1 0 FAIL
   ok   scan_out_gate_on_rst_n chain_balance: expected fail, got fail, 5 s, 2 failing items: CHECK scan_chains_open 1 0 FAIL
   ok   scan_out_gate_on_rst_n four_state: expected fail, got fail, 170 s, 1 failing items: CHECK scan_out_unknown_cycles 1389 0 FAIL
   ok   clock_gate_test_enable_low scan_shift: expected fail, got fail, 767 s, 3 failing items: CHECK scan_shift_chain_7_length none 2401 FAIL
   ok   slvt_over_limit slvt_share: expected fail, got fail, 2 s, 1 failing items: CHECK slvt_share_pct 36.00 35.0 FAIL
   ok   macro_moved macro_paths: expected fail, got fail, 42 s, 1 failing items: CHECK macro_in_setup_slack_ps -228.9 30 FAIL
   ok   core_shrunk floorplan: expected fail, got fail, 24 s, 2 failing items: CHECK floorplan_aspect 1.697 1.60 FAIL
   ok   late_clock insertion_delay: expected fail, got fail, 76 s, 26 failing items: CHECK insertion_delay_flops_max_ps 507.9 350 FAIL
   1 misses

The insertion delay check still fails on its good input, but now only on 25
macro lead items. Its latest-flop item passes there (345.1 ps against
350 ps) and fails on ``late_clock`` (507.9 ps), so that item's pass side is
shown for the first time. The lead items outside 50 to 80 ps stay the miss.

``bad-inputs-6`` is the same run on ``cts-12`` (commit d1db946), which the
seventh pass goes on from, run at low priority beside ``grt-8`` and
``route-5``:

.. code-block:: text

   ok   placed chain_balance: expected pass, got pass, 4 s
   ok   placed slvt_share: expected pass, got pass, 2 s
   ok   placed macro_paths: expected pass, got pass, 30 s
   ok   placed floorplan: expected pass, got pass, 21 s
   ok   clocked chain_balance: expected pass, got pass, 4 s
   ok   clocked scan_shift: expected pass, got pass, 577 s
   ok   clocked four_state: expected pass, got pass, 142 s
   MISS clocked insertion_delay: expected pass, got fail, 47 s, 26 failing items: CHECK insertion_delay_flops_max_ps 353.0 350 FAIL
   ok   scan_def_swapped scan_shift: expected fail, got fail, 604 s, 1 failing items: CHECK scan_shift_chain_2_order 2 0 FAIL
   ok   scan_def_parity scan_shift: expected fail, got fail, 645 s, 1 failing items: CHECK scan_shift_chain_5_inversion 0 1 FAIL
   ok   chain_cut chain_balance: expected fail, got fail, 5 s, 11 failing items: CHECK scan_chains_open 1 0 FAIL
   ok   chain_unbalanced chain_balance: expected fail, got fail, 5 s, 8 failing items: CHECK scan_chain_balance_pct 28.57 5.00 FAIL
   ok   chain_ends_on_sync_first chain_balance: expected fail, got fail, 3 s, 1 failing items: CHECK scan_chains_ending_on_sync_first 1 0 FAIL
   ok   scan_out_gate_on_rst_n chain_balance: expected fail, got fail, 4 s, 2 failing items: CHECK scan_chains_open 1 0 FAIL
   ok   scan_out_gate_on_rst_n four_state: expected fail, got fail, 144 s, 1 failing items: CHECK scan_out_unknown_cycles 1389 0 FAIL
   ok   clock_gate_test_enable_low scan_shift: expected fail, got fail, 686 s, 3 failing items: CHECK scan_shift_chain_7_length none 2401 FAIL
   ok   slvt_over_limit slvt_share: expected fail, got fail, 1 s, 1 failing items: CHECK slvt_share_pct 36.00 35.0 FAIL
   ok   macro_moved macro_paths: expected fail, got fail, 47 s, 1 failing items: CHECK macro_in_setup_slack_ps -228.9 30 FAIL
   ok   core_shrunk floorplan: expected fail, got fail, 29 s, 2 failing items: CHECK floorplan_aspect 1.697 1.60 FAIL
   ok   late_clock insertion_delay: expected fail, got fail, 75 s, 26 failing items: CHECK insertion_delay_flops_max_ps 503.3 350 FAIL
   1 misses

It ends with the same one miss. On ``cts-12`` the latest-flop item fails again
on the good input (353.0 ps at the tree), and 25 macro lead items fail with
it.

``final-checks-5`` is the own-check part of ``make signoff`` on the final
database of the seventh pass (``route-5`` with ``eco-3`` and ``eco2-2`` to
``eco4-2``, sources of commit 7161e18) with ``sign-off-6``'s SS parasitics:

.. code-block:: text

   chain_balance 0.04 5.00 PASS
   scan_shift 8 8 PASS
   four_state 0 0 PASS
   insertion_delay 369.7 350 FAIL (first failing item: insertion_delay_flops_max_ps 369.7 350)
   macro_paths 123.6 30 PASS
   slvt_share 9.73 35.0 PASS
   floorplan_utilization 0.540 0.54 PASS
   floorplan_aspect 1.599 1.60 PASS

The latest flop is ``u_record_store.u_mem_04.func_wdata[45]`` at 369.7 ps
(364.4 ps on the sixth pass), the latest macro clock pin 289.9 ps, and 34 of
52 macro lead items lie outside 50 to 80 ps (3.4 to 125.8 ps; 25 on the
sixth pass). The floorplan check passes although the die of this pass is
50,327 um2 against the 50,390 to 50,400 um2 that the specification fixes:
it judges utilization and aspect, and the outline itself is judged by
sign-off's ``goals`` check, which failed (``back_end.rst``, Sign-off of the
seventh pass). ``make bad-inputs`` was not rerun on the final database;
``bad-inputs-6`` ran on the same pass's placement and tree.

Eighth pass
-----------

``bad-inputs-7`` is ``make bad-inputs`` on the eighth pass's placement and
tree (``place-6`` and ``cts-13``, commit 9787008), run at low priority
beside ``grt-9`` and ``route-6``. It ends with the same one miss as every
run before it: every bad input fails its check on the named item, and the
insertion delay check fails on its good input (367.6 ps at the latest flop
on the clock tree database, with 26 macro lead items outside 50 to 80 ps).
The checks after placement pass on the new placement, whose synthesis
buffers were removed before global placement.

.. code-block:: text

   MISS clocked insertion_delay: expected pass, got fail, 48 s, 27 failing items: CHECK insertion_delay_flops_max_ps 367.6 350 FAIL
   ok   late_clock insertion_delay: expected fail, got fail, 66 s, 27 failing items: CHECK insertion_delay_flops_max_ps 489.3 350 FAIL
   1 misses

Ninth pass
----------

``final-checks-6`` is ``make final-checks`` on the ninth pass's final
database with ``sign-off-8``'s SS parasitics, run by the same ``make
signoff`` (commit f786ebe). Every check passes except the insertion delay:

.. code-block:: text

   chain_balance 0.04 5.00 PASS
   scan_shift 8 8 PASS
   four_state 0 0 PASS
   insertion_delay 356.0 350 FAIL (first failing item: insertion_delay_flops_max_ps 356.0 350)
   macro_paths 212.4 30 PASS
   slvt_share 10.28 35.0 PASS
   floorplan_utilization 0.539 0.54 PASS
   floorplan_aspect 1.602 1.60 PASS

The latest flop is ``u_sorter.g_queue[3].u_queue.g_slot[2].slot_word[14]``
at 356.0 ps, the best figure of any pass so far (364.4 ps on the sixth,
369.7 ps on the seventh), and the latest macro clock pin
``u_record_store.u_mem_12.u_macro/clk`` at 280.7 ps. 27 of 52 macro lead
items lie outside 50 to 80 ps (23.9 to 122.4 ps). Macro path setup slack is
+212.4 ps in and +693.7 ps out (estimate). The die of this pass is the fixed
outline (50,394.6 um2 in ``sign-off-8``'s goals check).

``bad-inputs-8`` is ``make bad-inputs`` on the ninth pass's placement and
tree (commit ee3c24c; the tree equals ``cts-13`` figure for figure), run
beside its global route and detailed route. Of its 20 lines, 19 are ``ok``:
each of the 12 bad-input lines fails its check on the named item, and seven
of the eight good-input lines pass. The one miss is the same as in every run before it:
the insertion delay check fails on its good input, the clock tree database
(367.6 ps at the latest flop, 27 failing items).

.. code-block:: text

   MISS clocked insertion_delay: expected pass, got fail, 28 s, 27 failing items: CHECK insertion_delay_flops_max_ps 367.6 350 FAIL
   ok   late_clock insertion_delay: expected fail, got fail, 31 s, 27 failing items: CHECK insertion_delay_flops_max_ps 489.3 350 FAIL
   1 misses

Checks for the clock ECO
------------------------

The clock ECO is judged on a lead window per corner and on macro paths at
both corners, so the two timing checks changed. ``insertion_delay`` now runs
one session at SS and one at FF and replaces the 52 lead items of 50 to 80 ps
at SS with 26 items of at least 58 ps at FF (``macro_lead_*_ff_min_ps``) and
26 of at most 150 ps at SS (``macro_lead_*_ss_max_ps``). The window is derived
in ``doc/plan.rst``. ``macro_paths`` runs four sessions, ``func`` and
``mbist`` at SS and at FF, and adds hold at FF, the ``mbist`` items and
``macro_read_data_cells``. The last counts the macro read data pins whose net
holds anything other than the D pin of one flop, so any buffer, inverter or
hold cell on the way fails it, whatever its name. On release 1.1 every one of
the 1,344 read data pins drives its capture flop alone.

Both checks were run on release 1.1's final database with the parasitics of
its sign-off run (``build/signoff/chalcocite_vge/parasitics``, which give
``final-checks-6``'s figures again), and took about 2 and 6 minutes:

.. code-block:: text

   insertion_delay 356.0 350 FAIL (first failing item: insertion_delay_flops_max_ps 356.0 350)
   macro_paths 212.4 30 PASS

   CHECK macro_read_data_cells 0 0 PASS
   CHECK macro_in_hold_slack_ps 12.2 0 PASS
   CHECK macro_out_hold_slack_ps 84.9 0 PASS
   CHECK macro_lead_u_mem_06_clk_ff_min_ps 11.7 58 FAIL

=========================================== ============================ =======
item                                        figure                       verdict
=========================================== ============================ =======
macro in setup slack, SS, func and mbist    +212.4 ps                    PASS
macro out setup slack, SS, func and mbist   +693.7 ps                    PASS
macro in hold slack, FF, func and mbist     +12.2 ps                     PASS
macro out hold slack, FF, func and mbist    +84.9 ps                     PASS
macros without a timed path, every session  0                            PASS
read data pins with a cell                  0 of 1,344                   PASS
latest flop, SS                             356.0 ps                     FAIL
latest macro clock pin, SS                  280.7 ps                     PASS
lead at most 150 ps at SS                   26 of 26 (46.1 to 122.4 ps)  PASS
lead at least 58 ps at FF                   4 of 26 (11.7 to 69.1 ps)    FAIL
=========================================== ============================ =======

Release 1.1 therefore has 30 of 52 lead items inside the new window, against
25 inside the old one. It meets input hold at FF all the same, because the
collar paths and 129 hold buffers on macro input nets make up what the lead
lacks.

The macro path check needs a clock tree for hold, since with ideal clocks
neither the lead nor hold repair exists. On the placed database it gives
-11.1 ps of input hold at FF, so its good input is now the clock tree
database, and ``macro_moved`` is derived from that too. With its clock buffer
left behind, the moved bank is clocked late, and it now fails the read
paths' setup rather than the write paths'. The new bad inputs were run on
release 1.1's clock tree database (``build/flow/5_1_cts.odb``) with ``make
bad-inputs``'s own functions, the other cases left out:

.. code-block:: text

   MISS clocked insertion_delay: expected pass, got fail, 69 s, 23 failing items: CHECK insertion_delay_flops_max_ps 367.6 350 FAIL
   ok   clocked macro_paths: expected pass, got pass, 149 s
   ok   macro_moved macro_paths: expected fail, got fail, 141 s, 4 failing items: CHECK macro_out_setup_slack_ps -224.4 30 FAIL
   ok   macro_clock_late insertion_delay: expected fail, got fail, 66 s, 25 failing items: CHECK macro_lead_u_mem_00_clk_ff_min_ps -97.6 58 FAIL
   ok   macro_clock_late macro_paths: expected fail, got fail, 157 s, 2 failing items: CHECK macro_in_hold_slack_ps -125.0 0 FAIL
   ok   collar_clock_late insertion_delay: expected fail, got fail, 75 s, 24 failing items: CHECK macro_lead_u_mem_00_clk_ss_max_ps 712.6 150 FAIL
   ok   collar_clock_late macro_paths: expected fail, got fail, 150 s, 4 failing items: CHECK macro_in_setup_slack_ps -297.9 30 FAIL
   ok   read_data_buffer macro_paths: expected fail, got fail, 149 s, 1 failing items: CHECK macro_read_data_cells 1 0 FAIL
   ok   macro_clock_open insertion_delay: expected fail, got fail, 73 s, 24 failing items: CHECK clock_sinks_unclocked 1 0 FAIL
   ok   macro_clock_open macro_paths: expected fail, got fail, 143 s, 4 failing items: CHECK macro_paths_untimed 2 0 FAIL
   1 misses

Every named item failed on its bad input, the ``mbist`` items with the same
figure as ``func``. On the good clock tree database the items that the bad
inputs target pass: ``u_mem_00`` leads by 78.6 ps at FF and 118.5 ps at SS,
input hold is +9.6 ps, and no read data pin has a cell. The one miss is the
insertion delay on its good input, as in every run before, now with 367.6 ps
at the latest flop and 22 lead items under 58 ps at FF.

Not run: the full ``make bad-inputs`` and ``make final-checks`` with these
scripts (the scan, reset, share and floorplan checks did not change), and
any check on the ECO's database, which does not exist yet. The window's
figures rest on the typical macro views, so they are estimates.

Clock ECO and release 1.1 under the new checks
----------------------------------------------

``make signoff``'s two halves were run by hand in this session, one step at a
time: ``final-checks-7`` is ``make final-checks`` on release 1.1's final
database with the parasitics of ``sign-off-9`` (release 1.1's configuration,
equal to ``sign-off-8``), and ``final-checks-eco-1`` is ``make
final-checks-eco`` on the ECO's final database with those of
``sign-off-eco-1``.

=========================== ======== ===================== =====================
item                        limit    ``final-checks-7``    ``final-checks-eco-1``
=========================== ======== ===================== =====================
chain balance               5.00%    0.04%                 0.04%
scan shift, chains          8        8                     8
unknown ``scan_out`` cycles 0        0                     0
latest flop, SS             350 ps   356.0 ps (fail)       343.4 ps
latest macro pin, SS        350 ps   280.7 ps              268.1 ps
lead items at SS            150 ps   26 of 26 pass         26 of 26 pass
lead items at FF            58 ps    22 of 26 fail         22 of 26 fail
macro setup in, out         30 ps    212.4, 693.7 ps       213.8, 694.9 ps
macro hold in, out at FF    0 ps     12.2, 84.9 ps         12.2, 86.3 ps
read data cells             0        0                     0
SLVT share                  35%      10.28%                10.28%
utilization, aspect         0.54,1.6 0.539, 1.602          0.539, 1.602
=========================== ======== ===================== =====================

The macro items of ``func`` and ``mbist`` are equal in both runs. The lead
items at FF fail on the same 22 macro pins in both, since the ECO moved no
macro tap and its uniform shift moved macros and collars alike.

Bad inputs on a routed database
-------------------------------

``scripts/bad_inputs.sh`` takes an optional folder of parasitics (``SS.spef``
and ``FF.spef``) for a routed good input, and ``BAD_INPUTS_OUT`` sets its
output folder. With the folder, the good input's ``insertion_delay`` and
``macro_paths`` are judged on that extraction, and a ``parasitics`` item
fails any driver with a load whose net the extraction lacks (seen to fail on
``late_clock``, 9 drivers). The clock cases that add buffers are judged on
the same extraction, their new nets with pin loads only, which can only make
the added delay smaller. ``macro_moved`` stays on placement estimates beside
a good input judged the same way. ``make bad-inputs-eco`` runs it on the
ECO's final database with its sign-off's parasitics.

``bad-inputs-eco-t1`` is that run on the ECO's step 1 database
(``7_1_common``) with the flow's extraction in both files, a trial before
the final database existed (65 minutes). Every bad input is caught, and the
one miss is the insertion delay check's good input, which passes its flop and
macro figures (343.4 and 268.1 ps) and fails the 22 lead items at FF.
``bad-inputs-9`` is the unchanged three-argument run on release 1.1's placed
and clock tree databases with the new script (49 minutes): the same lines
and figures as ``bad-inputs-8`` (367.6, 489.3, -224.4, -97.6 and 712.6) and
the same one miss.

``bad-inputs-eco-1`` is ``make bad-inputs-eco``'s command on the ECO's final
database with ``sign-off-eco-1``'s parasitics (57 minutes, beside
``ci-dry-6``). 28 lines pass and two are listed misses:

.. code-block:: text

   MISS clocked insertion_delay (extracted): expected pass, got fail, 22 failing items:
        CHECK macro_lead_u_mem_01_clk_ff_min_ps 50.1 58 FAIL
   MISS read_data_buffer: no bad input written
        [ERROR ODB-0372] Attempt to disconnect iterm u_record_store.u_mem_00.rdata\[0\]$_DFF_P_/D
        of dont_touch net u_record_store.u_mem_00.macro_rdata\[0\]

The first is the FF lead miss of ``pending``. The second comes from the ECO
itself: step 3 marks the read data nets dont_touch, and the generator
``tests/cases/bad_inputs/read_data_buffer.tcl`` cannot put its buffer on such
a net, so the ``macro_read_data_cells`` item is not seen to fail on the ECO's
database. It was seen to fail on release 1.1's databases, whose nets carry
no mark. The insertion delay figures pass on the good input (343.4 and
268.1 ps).

Clock ECO with the macro step
-----------------------------

``final-checks-eco-2`` is ``make final-checks-eco`` on the ECO's final
database of commit 5ada93c (steps 1 to 4, the macro step with its lead
buffers included) with the parasitics of ``sign-off-eco-2``. Every item
passes:

=========================== ======== ========================= =========================
item                        limit    ``final-checks-eco-1``    ``final-checks-eco-2``
=========================== ======== ========================= =========================
chain balance               5.00%    0.04%                     0.04%
scan shift, chains          8        8                         8
unknown ``scan_out`` cycles 0        0                         0
latest flop, SS             350 ps   343.4 ps                  344.1 ps
latest macro pin, SS        350 ps   268.1 ps                  221.0 ps
lead items at SS            150 ps   26 of 26 pass             26 of 26 pass, at most 144.6
lead items at FF            58 ps    22 of 26 fail             26 of 26 pass, at least 62.1
macro setup in, out         30 ps    213.8, 694.9 ps           157.4, 753.2 ps
macro hold in, out at FF    0 ps     12.2, 86.3 ps             38.0, 57.8 ps
read data cells             0        0                         0
SLVT share                  35%      10.28%                    10.24%
utilization, aspect         0.54,1.6 0.539, 1.602              0.539, 1.602
=========================== ======== ========================= =========================

The earlier macro clocks move setup slack from the write paths into the
macros (213.8 to 157.4 ps) to the read paths out of them (694.9 to
753.2 ps), and macro input hold from 12.2 to 38.0 ps, as the lead window
foresees.

``bad-inputs-eco-2`` is ``make bad-inputs-eco`` on the same final database
with ``sign-off-eco-2``'s parasitics (74 minutes, the first half beside
``final-checks-eco-2`` and the second beside ``release-4``). 30 lines pass
and none is a miss: the good input passes every check, the insertion delay
check with all 52 lead items among them, and every bad input fails its
items. The read data buffer generator now clears the ECO's dont_touch mark on
its copy of the database before it inserts its buffer, so
``macro_read_data_cells`` is seen to fail on the ECO's database too
(1 cell). The ``bad_inputs`` row of ``signoff/pending`` goes.

.. code-block:: text

   ok   clocked insertion_delay (extracted): expected pass, got pass, 121 s
   ok   read_data_buffer macro_paths (extracted): expected fail, got fail, 282 s, 1 failing items: CHECK macro_read_data_cells 1 0 FAIL
   ok   macro_clock_late insertion_delay (extracted): expected fail, got fail, 123 s, 2 failing items: CHECK macro_lead_u_mem_00_clk_ff_min_ps -112.0 58 FAIL
   ok   collar_clock_late insertion_delay (extracted): expected fail, got fail, 122 s, 2 failing items: CHECK macro_lead_u_mem_00_clk_ss_max_ps 688.7 150 FAIL
   0 misses
