.. =============================================================================
.. 01_sizing.rst: first synthesis count and header queue depth
.. =============================================================================

==========================================
Run 1 and 2: first count and queue depth
==========================================

Result
======

The first synthesis of the full RTL (commit c477cec, HDR_DEPTH = 2) gave
55,844 cells, of which 15,909 are registers and 16 are macros, with
1.143 mm2 of standard cells. The planned figure was about 32,000. With
HDR_DEPTH = 1 (commit 22650ed) the count fell to 49,648 cells and 14,493
registers. Both were placed on a 2:1 core sized from the netlist for 54%.

.. table:: Table 1. Counts and placed timing

   ============ ======= ========= ========== ======== ======== ========
   HDR_DEPTH    Cells   Registers Core (um)  WNS (ns) TNS (ns) Util.
   ============ ======= ========= ========== ======== ======== ========
   2            55,844  15,909    1833x3667  -0.149   -0.149   53.0%
   1            49,648  14,493    1795x3591  -0.241   -0.308   51.6%
   ============ ======= ========= ========== ======== ======== ========

Depth
=====

The queue entry is freed at the engine grant, so the depth only has to cover
the wait for a grant, at most 8 ports times 8 cycles, against at least 86
cycles between two frame ends on one port. At depth 1 the bench runs
``workload`` (no lost frame), ``large`` (8.000 bytes per cycle, no lost frame)
and ``mixed`` (long packets followed by short ones on one port) passed on the
RTL. Depth 1 is the depth nearest the planned size among those that lose no
frame, so HDR_DEPTH is 1.

Size
====

The difference from the plan lies in the units, not in the depth. Per unit,
the packer holds 3,744 registers (1,024 of them the 32-word read-ahead ring,
which the throughput needs, since 16 words gave 7.37 bytes per cycle), the
eight FIFO controllers 2,504, the eight parsers 2,368, the engine 1,594 and
the counters 1,549. The specification's size figure is corrected to the
measured count rather than cutting function or padding.

Worst paths
===========

At depth 2 the worst path was the 32-bit sum of the MISSING counter
(-0.149 ns, about 45 gates). At depth 1 it is a FIFO controller's address to
its macro (-0.241 ns), with the counter next (-0.068 ns). Both lie within the
-0.40 ns that placement allows before the tree.
