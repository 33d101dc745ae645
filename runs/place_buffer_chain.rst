Buffer chains at placement
==========================

One placement at ``COVER_ROWS`` = 2 (``place-2``, with ``flow/place.tcl`` as in
commit 47bbedd) missed setup by 158.6 ps and took 2,723 s. That run dropped
every repair that global placement tries between its timing-driven passes
(``-keep_resize_below_overflow 0``), so that buffering would be done once on
the final placement. ``repair_design`` then strung 34 buffers along the upper
32 write-data pins of the strip FIFO's third macro. Those pins carry only BIST
data, because the FIFO word is 160 bits wide and the top 32 bits are written
as 0, so one gate drives all of them:

.. code-block:: text

     2    5.7   19.7   26.4 1052.7 v load_slew15762/Y (BUFx3_ASAP7_75t_SL)
     1    5.1   18.4   25.5 1078.4 v load_slew15761/Y (BUFx3_ASAP7_75t_SL)
                13.8    0.2 1078.6 v u_strip_fifo.u_mem_20.u_macro/wdata_in[31] (fakeregfile_128x64)
                            -158.6   slack (VIOLATED)

``place-3`` (commit 99293c9) keeps the placer's own repairs again, and the
flow's SDC bounds ``scan_en`` and ``test_mode`` by the 10 ns scan period,
because both move only in scan test and their trees of about 20,000 loads
cannot and need not be built for 1 GHz. Before that bound, placement built a
60-buffer chain on ``scan_en`` and the flow's SDC read a WNS of -1,971.7 ps
while the ``func`` SDC read +53 ps. The sign-off modes still hold both pins by
case analysis. ``place-3`` also connects the supply pins of the buffers that
repair adds, which the floorplan check had found open (5,074 pins).

======== ========= ========= ======== =====================================
run      WNS (ps)  TNS (ps)  hold     worst path
======== ========= ========= ======== =====================================
place-2  -158.6    -557.6    +12.9    BIST data to the macro's write data
place-3  +91.6     0         +12.0    ``strip_ready`` to ``strips_done``
======== ========= ========= ======== =====================================

The worst path of ``place-3`` is the input budget of ``strip_ready``, which
drives the output register's load enable and the completed-strip count in the
same cycle:

.. code-block:: text

     1    0.5   10.6    2.1  452.1 ^ strip_ready (in)
                13.9    0.0  855.3 v u_strip_writer.strips_done[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                              91.6   slack (MET)

The single net that drives the 32 unused write-data pins is still in the RTL
and may chain again in a later placement. Global placement takes 1,066 to
1,474 s, almost all of it in the two timing-driven passes: without them it
took 98 s with a WNS of -169 ps. Not yet checked at this stage: hold with a
real clock tree and at the fast corner, and the effect of routed wires.
