Buffer chains at placement
==========================

The first placement at ``COVER_ROWS`` = 2 (``place-2``, commit ee84229) missed
setup by 158.6 ps. Every failing path ran from the BIST select flop of the
strip FIFO's third collar to the write data pins of its macro, through a
string of about thirty buffers that the timing-driven passes of global
placement had left on a half-spread placement:

.. code-block:: text

     2    5.7   19.7   26.4 1052.7 v load_slew15762/Y (BUFx3_ASAP7_75t_SL)
     1    5.1   18.4   25.5 1078.4 v load_slew15761/Y (BUFx3_ASAP7_75t_SL)
                13.8    0.2 1078.6 v u_strip_fifo.u_mem_20.u_macro/wdata_in[31] (fakeregfile_128x64)
                            -158.6   slack (VIOLATED)

The repairs that global placement tries between its timing-driven passes are
now all dropped (``-keep_resize_below_overflow 0``), so buffering is done once,
on the final placement. The flow's own SDC also bounds ``scan_en`` and
``test_mode`` by the 10 ns scan period, because both move only in scan test and
their trees of about 20,000 loads cannot and need not be built for 1 GHz. The
sign-off modes still hold both by case analysis.

======== ========= ========= ======== ===================================
run      WNS (ps)  TNS (ps)  hold     worst path
======== ========= ========= ======== ===================================
place-2  -158.6    -557.6    +12.9    collar select to macro write data
place-3  +91.6     0         +12.0    ``strip_ready`` to ``strips_done``
======== ========= ========= ======== ===================================

The worst path of ``place-3`` is the input budget of ``strip_ready``, which
drives the output register's load enable and the completed-strip count in the
same cycle:

.. code-block:: text

     1    0.5   10.6    2.1  452.1 ^ strip_ready (in)
                13.9    0.0  855.3 v u_strip_writer.strips_done[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                              91.6   slack (MET)

Not yet checked at this stage: the clock tree and its insertion delay, hold
at the fast corner, and the effect of routed wires.
