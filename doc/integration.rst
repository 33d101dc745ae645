Integration notes
=================

Chalcocite-VGE is one flat block with one clock, ``clk``. It is placed between
the curve flattener, on its west edge, and the layer compositor, on its east
edge. Its ports, packets and beats are given in ``interface.rst``.

Pins and layers
---------------

============================================= ====== ===========================
ports                                         edge   layer
============================================= ====== ===========================
``seg_valid``, ``seg_ready``, ``seg_data``    west   M4
``strip_valid``, ``strip_ready``,             east   M4
``strip_data``
``clk``, ``rst_n``, ``scan_en``,              south  M5
``test_mode``, ``scan_in``, ``scan_out``
============================================= ====== ===========================

Each interface lies in bit order inside the logic band between the two macro
rows. The block routes signals on M1 to M7. M8 and M9 belong to the SoC power
grid and carry nothing of the block.

Clock and reset
---------------

``clk`` enters at the south centre. The insertion delay to every flop and
macro clock pin is at most 350 ps, the same figure as the flattener and the
compositor, so the three blocks can be balanced at the top without extra
delay. Port budgets count from the mean clock arrival at the port registers:
450 ps of input delay and 400 ps of output delay in ``func`` and ``mbist``, and
4.0 ns each way on the test ports in ``scan_shift``.

``rst_n`` is asynchronous and must be low for at least 4 cycles of ``clk``.
The block clears ``seg_ready`` and ``strip_valid`` within 3 cycles of its fall.
The compositor and the flattener are expected to be reset together with the
block.

Power
-----

The block's supply pins are its M7 straps (VDD and VSS). The SoC's M8 straps
are assumed to run as a VDD and VSS pair every 24 um, and the block is fed at
the crossings of its M7 straps with those lines. The static drop limit of 3%
per rail is the block's share of the drop. The macros draw 1.5 mW for each
``fakeram_256x64`` and 1.0 mW for each ``fakeregfile_128x64`` at 1.0 GHz.

Test
----

Scan has 8 chains, ``scan_in[i]`` to ``scan_out[i]``, of 2,400 or 2,401 flops
each in the placed design. ``scan_en`` shifts and is also the clock gates' test
enable, and ``test_mode`` bypasses the reset synchronizer, so ``rst_n`` acts
directly in scan test. Chains invert, because the scan flops have only an
inverting output: a chain of odd length delivers the complement of its input.
Shift runs at 100 MHz. Each ``scan_out`` passes an AND gate with ``test_mode``
beside its pin, so it is 0 whenever ``test_mode`` is 0 and follows the chain's
last flop in scan test.

Memory BIST is started by a ``BIST`` packet on the segment port and reports in
a STATUS beat on the strip port (``interface.rst``), so it needs no test pins.

Hand-off views
--------------

The hand-off consists of the GDS, the LEF abstract, Liberty views, the
netlist, SPEF, the constraints of each mode (``constraints/``) and the scan
and BIST descriptions. The GDS, LEF, Liberty, netlist and SPEF are not built
yet, because the block is not routed.
