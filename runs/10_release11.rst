.. =============================================================================
.. 10_release11.rst: release 1.1, power recovery and layout fixes
.. =============================================================================

=====================================
Release 1.1: power recovery
=====================================

Release 1.0 signed off at 45.07 mW at the workload (typical corner). Release
1.1 keeps its function, outline, taps and limits and aims at 36.0 mW or less,
with the layout findings of release 1.0 fixed and spare cells added. Run 20 is
the first layout of release 1.1, built at commit 5b759b2 in the working build
folder.

Power of release 1.0
====================

The sign-off power check writes the power of every instance at the workload.
``scripts/power_table.py`` traces each register's clock pin back through
buffers to a clock gate or a clock port, and groups the report by unit and by
clock source. For a free-running register it gives the load rate, the share
of cycles in which its output changed, which is the least enable activity it
could have; for a gated one, the share of cycles in which its gate was open.
Table 1 gives release 1.0 (release run 5, run 19).

.. table:: Table 1. Registers and their power by unit, release 1.0 (run 19)

   ====================== ========= ======= ========== ======== ======== ========
   Unit                   Registers Gated   Free: load Gated:   Free     Gated
                                            rate       enable   (mW)     (mW)
   ====================== ========= ======= ========== ======== ======== ========
   g_port[*].u_parser         2,368   1,544     0.0449   0.1579     4.44     1.82
   g_port[*].u_fifo           2,504   1,240     0.0058   0.0182     5.89     0.26
   u_packer                   3,744   2,829     0.0128   0.0290     4.43     0.86
   u_engine                   1,594     824     0.0061   0.0637     4.07     0.32
   u_counters                 1,549   1,280     0.0026   0.0056     1.39     0.04
   g_port[*].u_queue          1,424   1,408     0.0181   0.0090     0.08     0.34
   u_desc_out                   671     650     0.0535   0.0177     0.11     0.18
   u_regs                       205     160     0.0027   0.0031     0.24     0.00
   u_mbist                       40       0     0.0000   0.0000     0.21     0.00
   u_arbiter                    275     254     0.0766   0.0509     0.11     0.09
   u_axil                       114      68     0.0094   0.0215     0.12     0.00
   reset synchronizers           17       0     0.0001   0.0000     0.08     0.00
   ====================== ========= ======= ========== ======== ======== ========

The 4,248 free-running registers took 21.17 mW, about 5 uW each whatever
their data did, against 0.38 uW for each of the 10,257 gated ones. Their load
rates show that almost none of them needs its clock in more than a few
percent of cycles. The largest groups were the macro read registers (1,024
bits, 4.88 mW), which loaded the SRAM outputs in every cycle, the BIST compare
stages and controller (438 bits, 2.35 mW), which change only during the test,
the parsers' field and offset registers, the FIFO controllers' pointers,
credits and request, the packer's per-port state, and the counters' value
registers. Release 1.0 gated only groups with an enable of 16 bits or more.

Changes
=======

RTL. Every group that need not load in every cycle got a clock gate on the
event that can change it (design specification, section 15.2), and the BIST
stages and read registers were gated as section 15.3 describes. The changes
are listed in the README with their units. All twelve bench runs pass on each
change and on the merged RTL. Synthesis gives 50,208 cells, 14,521 registers
and 333 clock gates, against 49,733, 14,505 and 184.

Congestion. At placement, global routing of release 1.0's netlist overflowed
by 1,215 tracks. A count of the nets that cross the line y = 2,700 um, the
south edge of the north table group, gave 1,799, of which 392 ran to the
context pair's channel and 400 to FIFO pairs 0 and 1, most of them up the
285 um central column. The context high half and the first bitmap bank now
face the open middle, and global placement swells cells where routes crowd.
Routability alone left 272 tracks and the turned tables alone 361; both left
93. Routability-driven placement then drew port 0's FIFO read registers 900 um
along the column, and the tree stage stopped because their group needed nine
upper buffers, so each FIFO macro's read registers are kept in a band beside
its pins. Soft blockages at the FIFO channel mouths were tried and dropped:
they raised the overflow at the tree stage to 5,978 tracks.

.. table:: Table 2. Global-route overflow, tracks

   ==================================== ========== ==========
   Stage                                Release    Run 20
                                        1.0
   ==================================== ========== ==========
   placement, release 1.0's netlist     1,215      13 (after the tree)
   route stage, first global route      76,656 at first, 497 43
                                        after rip-up
   route stage, after repair            575        7
   ==================================== ========== ==========

Reset tree. The core reset is built as a tree by region at placement
(section 9.4) and kept from repair. The route stage no longer removes and
rebuilds it.

Clock. The FIFO group's spread step took the read gate's clock pin, which
arrives before the macro pins, for an early sink, and put three buffers in
front of it; at the tree stage the groups spread 0.46 ns. It now judges the
group's registers and macro pins, found by name, and the groups spread 0.14
to 0.16 ns. The clk_axil pads aim 0.05 ns short of the clk mean instead of
0.15 ns.

Spares. 87 clusters of eight cells (696) are placed after the scan chains on
a 189 um grid (integration notes, section 11).
