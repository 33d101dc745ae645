First synthesis and the coverage width
======================================

The first full synthesis ran with ``COVER_ROWS`` = 4 (commit 75aade7, flow
settings of ``flow/config.mk``, Yosys with the slang front end, ABC mapping at
the SS corner). The netlist came out at about twice the plan's estimate of
50,000 cells:

.. code-block:: text

       97644 2.64E+04 cells
    Chip area for module '\chalcocite_vge': 26400.410980
       21050  6138.18   DFFHQNx1_ASAP7_75t_L

Trial mappings of the coverage unit alone gave about 36,400 cells at
``COVER_ROWS`` = 4 and 22,100 at 2. Most of the rest lies in the binner (about
20,000, mainly the exact 24-bit clip multiplier and divider), the run former
and sorter buffers, the record store's per-bank muxes and the 21 collars.

``COVER_ROWS`` sets the size of coverage, and the plan sets it at the first
synthesis to come nearest 50,000 cells. At 2 the block is about 14,000 cells
smaller (83,974 cells in the synthesis of commit ee84229), and coverage
takes two cycles a record, 2,077 cycles for a full strip, well inside the sorter's 3,636. ``COVER_ROWS`` is therefore 2. The bench passed
all 14 items at 2 (``bench_strip_cycles`` = 3635, ``bench_mbist_cycles`` =
2573).

======================= ============== ==============
figure                  COVER_ROWS = 4 COVER_ROWS = 2
======================= ============== ==============
cells, whole block      97,644         83,974
cell area incl. macros  26,400 um2     24,515 um2
flops                   21,050         19,202
coverage, trial mapping 36,400         22,100
strip cycles (bench)    3,636          3,635
======================= ============== ==============

The block stays well above the estimate at either width. The estimate did not
count the exact clip arithmetic of the binner or the wide muxes in front of the
16 record-store banks. The limits' ceiling of 100,000 cells (150,000 for the
synthesized netlist) is met.
