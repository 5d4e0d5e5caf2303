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

   ======================================== ============= =============
   Netlist and stage                        Release 1.0   Release 1.1
                                            flow          flow
   ======================================== ============= =============
   release 1.0, placement                   1,215         123
   release 1.0, after the tree              497           13
   release 1.1 (run 20), first route stage  n/a           43
   global route
   start of detailed routing                575 (run 19)  7 (run 20)
   ======================================== ============= =============

The seven tracks left on run 20 lie one each on seven gcell edges: three at
FIFO channel mouths next to a macro corner (Metal3), two at the west end and
one at the east end of the context high half's read band, and one in the
central column beside the bitmap group. A fresh global route of the final database left 28, and 150
rip-up rounds no fewer. Detailed routing of the route stage ended with no
fault after 16 passes in 4.6 minutes, and the ECO took three rounds in about
two minutes, against about 70 minutes on run 19.

Reset tree. The core reset is built as a tree by region at placement
(section 9.4) and kept from repair, and the route stage no longer removes and
rebuilds it. Table 2a compares it with release 1.0's, whose buffers repair
chained by timing; the release 1.0 figures were taken on its netlist at the
tree stage, those of release 1.1 on release run 6 with sign-off's extraction.

.. table:: Table 2a. Core reset distribution

   ====================================== ================ ================
   Figure                                 Release 1.0      Release 1.1
   ====================================== ================ ================
   buffers in the tree                    1,791            1,444
   buffers from root to a reset pin       3 to 34          5
   buffers that the route stage inserted  3,341            none
   worst recovery slack, slow corner      +0.620 ns        +4.670 ns
   worst removal slack, fast corner       +0.361 ns        +0.708 ns
   ====================================== ================ ================

Clock. The FIFO group's spread step took the read gate's clock pin, which
arrives before the macro pins, for an early sink, and put three buffers in
front of it; at the tree stage the groups spread 0.46 ns. It now judges the
group's registers and macro pins, found by name, and the groups spread 0.14
to 0.16 ns. The clk_axil pads aim 0.05 ns short of the clk mean instead of
0.15 ns.

Spares. 87 clusters of eight cells (696) are placed after the scan chains on
a 189 um grid (integration notes, section 11).
Run 20
======

Run 20 laid out release 1.1 at commit 5b759b2 in 15 minutes on eight
threads: placement with the reset tree and the spares, the tree stage
(setup +0.479 ns, hold +0.250 ns, both clocks within 0.425 ns), the route
stage (setup +0.264 ns at global route, 7 tracks of overflow, detailed
routing clean) and an ECO whose first round started at setup +0.039 ns, hold
+0.001 ns, one limit miss and 33 slow macro pins, against -0.278 ns, 42 and
117 on run 19:

.. table:: Table 3. ECO rounds of run 20, by the flow's extraction

   ===== ========= ======== ============= ================
   Round Setup ns  Hold ns  Limit misses  Slow macro pins
   ===== ========= ======== ============= ================
   0     0.039     0.001    1             33
   1     0.461     -0.067   2             1
   2     0.461     0.093    0             0
   ===== ========= ======== ============= ================

The sign-off command passed every check on run 20 but the record, whose
figures release 1.1 moves on purpose (power 21.74 mW against the recorded
45.07 mW): setup +0.456 ns, hold +0.086 ns, IR drop 0.092%, no DRC marker,
coverage 97.89% of lines and 97.96% of branches, mutants 27 of 30 and 16 of
20. Of the own checks, the scan check took the 87 spare flip-flops for clock
gates with a tied test enable, and the clock check stopped on their tied clock
pins; both now leave spares out, and the scan check instead requires their
SCE tied low (it fails on a copy of the netlist with one spare's SCE on
scan_en). The clock check then gave 0.481 ns of skew at the slow corner: the
latest sinks hung on tap 20, which the tree stage had slowed by a 0.16 ns
delay cell. The ECO now takes such a delay cell out on the routed layout
(design specification, section 13). Run again on run 20's routed database,
it trimmed tap 20, and sign-off's slack, electrical, parasitics and routing
checks passed with setup +0.456 ns and hold +0.073 ns; the clock check gave
0.439 ns.

Power after the changes
=======================

Table 4 gives the power of run 20 at the workload by part, against release 1.0.

.. table:: Table 4. Power at the workload by part, typical corner

   ====================================== ================== ==================
   Part                                   Release 1.0        Run 20
                                          (run 19)
   ====================================== ================== ==================
   free-running registers                 21.17 mW (4,248)   0.81 mW (172)
   gated registers                        3.93 mW (10,257)   6.56 mW (14,349)
   clock gates                            1.31 mW (605)      2.05 mW (923)
   clock buffers and logic                17.37 mW           11.02 mW
   macros                                 1.30 mW (16)       1.30 mW (16)
   spare flip-flops                       none               0.00 mW (87)
   total                                  45.07 mW           21.74 mW
   clock network (sign-off figure)        16.01 mW           10.39 mW
   ====================================== ================== ==================

.. table:: Table 5. Registers and their power by unit, run 20

   ====================== ========= ======= ========== ======== ======== ========
   Unit                   Registers Gated   Free: load Gated:   Free     Gated
                                            rate       enable   (mW)     (mW)
   ====================== ========= ======= ========== ======== ======== ========
   g_port[*].u_parser         2,368   2,368     0.0000   0.2099     0.00     3.41
   u_packer                   3,744   3,740     0.1085   0.0444     0.02     1.31
   u_engine                   1,602   1,587     0.1477   0.0602     0.09     0.60
   g_port[*].u_fifo           2,512   2,504     0.0181   0.0238     0.04     0.51
   g_port[*].u_queue          1,424   1,408     0.0181   0.0090     0.08     0.34
   u_desc_out                   671     660     0.0936   0.0179     0.06     0.18
   u_regs                       205     160     0.0027   0.0031     0.24     0.01
   u_arbiter                    275     272     0.3499   0.0575     0.02     0.11
   u_axil                       114      68     0.0094   0.0215     0.12     0.00
   u_counters                 1,549   1,544     0.0001   0.0089     0.03     0.09
   u_mbist                       40      38     0.0000   0.0010     0.01     0.00
   reset synchronizers           17       0     0.0001   0.0000     0.08     0.00
   ====================== ========= ======= ========== ======== ======== ========

The parsers' gated registers take the largest share (3.41 mW), since their
input and byte gates are open in 62% to 67% of cycles. The gates cost 0.74 mW
more than release 1.0's, for 318 more gate cells.

Buffers by purpose
==================

``scripts/count_buffers.py`` sorts the buffers and delay cells of a final
netlist by what they drive (Table 6).

.. table:: Table 6. Buffers and delay cells of the final netlist by purpose

   ================================ ============ ============
   Purpose                          Release 1.0  Run 20
   ================================ ============ ============
   clock                            3,988        4,345
   reset                            1,847        1,534
   scan enable                      1,588        2,052
   ports                            368          365
   hold                             1,363        1,446
   setup repair                     4,057        4,830
   slew, load and fan-out repair    3,706        3,321
   macro pins (ECO)                 122          34
   all buffers and delay cells      17,039       18,014
   tie cells                        3,172        3,260
   spare cells, all kinds           none         696
   instances                        71,942       72,954
   ================================ ============ ============

The reset tree holds 1,444 of the 1,534 reset buffers; the rest serve the
BIST and AXI4-Lite resets. The 318 added gate cells bring 464 more scan-enable
buffers and 357 more clock buffers. Most tie cells are tie-high cells on the reset pins of scan flip-flops
whose register has no reset, and each spare cluster adds two tie-low cells.

Clock sinks
===========

The earliest sinks of run 20 after the tap trim, at the slow corner on
sign-off's extraction, are registers behind gate copies on east taps 12, 11
and 6, whose branch and leaf wires are short (1.962 to 1.984 ns). The latest
are port 2's FIFO read registers (2.401 ns), whose tap the tree stage slowed
with a delay cell and the smallest driver and upper buffer, and which routing
left later than the tap aim. Both clocks spread 0.439 ns, against 0.512 ns in
release 1.0, whose earliest sinks were clk_axil registers 0.23 ns short of the
clk mean.
