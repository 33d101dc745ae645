First clock tree trial
======================

``flow/cts.tcl`` (as in commit 0793d17) was run on a copy of the database of
``place-2`` (``COVER_ROWS`` = 2), to learn the tree's shape and run time before
routing. It took 740 s on 8 threads. The macro clock pins were taken off the
register tree before the tree was built and hung on it again afterwards, and
the SDC was read again with the tree marked as built.

.. code-block:: text

   flops: 19202 clock pins, insertion 269.0 to 393.1 ps
   u_record_store.u_mem_08.u_macro/clk        insertion 337.9 ps, lead -25.2 to -10.7 ps
   u_seg_fifo.u_mem_17.u_macro/wclk           insertion 269.0 ps, lead 73.2 to 82.8 ps
   ss: setup WNS 2.5 TNS 0.0, hold WNS -39.1 TNS -4070.4
   ff: setup WNS 247.4 TNS 0.0, hold WNS -46.7 TNS -13682.6

=========================== ============== =====================================
figure                      limit or plan  trial
=========================== ============== =====================================
insertion delay, flops      at most 350 ps 269.0 to 393.1 ps (missed)
insertion delay, macros     at most 350 ps 265.4 to 337.9 ps
macro lead over its collar  50 to 80 ps    -25.2 to 95.0 ps (14 of 21 in range)
setup WNS at SS             not negative   +2.5 ps
hold WNS at SS / FF         not negative   -39.1 / -46.7 ps (no hold repair yet)
=========================== ============== =====================================

The tree misses the insertion-delay limit by 43 ps at its latest flops, and
the worst setup skew runs from the BIST select flop at the centre
(339 ps) to a collar clock gate (142 ps). The latest sinks and the spread of
the macro leads are the next work, together with hold repair at both corners.
Global routing of this database was started but had not finished at the end
of the session, so no overflow figure exists yet.
