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
folder. Release run 7 later rebuilt the layout with the macros moved to cut
the global-route overflow (run record *Release 1.1: overflow at macro
corners*). Release run 8 added the ECO's skew trim, and release 1.1 is that
run's figure commit (run record *Release 1.1: skew trim and the last tracks
of overflow*). The figures below are those of runs 20 and 21.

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

Table 4 gives the power of release run 6 (run 21, the layout of run 20 with
the tap trim) at the workload by part, against release 1.0.

.. table:: Table 4. Power at the workload by part, typical corner

   ====================================== ================== ==================
   Part                                   Release 1.0        Release 1.1
                                          (run 19)           (run 21)
   ====================================== ================== ==================
   free-running registers                 21.17 mW (4,248)   0.81 mW (172)
   gated registers                        3.93 mW (10,257)   6.56 mW (14,349)
   clock gates                            1.31 mW (605)      2.05 mW (923)
   clock buffers and logic                17.37 mW           11.01 mW
   macros                                 1.30 mW (16)       1.30 mW (16)
   spare flip-flops                       none               0.00 mW (87)
   total                                  45.07 mW           21.73 mW
   clock network (sign-off figure)        16.01 mW           10.39 mW
   ====================================== ================== ==================

Run 20 read the same to within 0.01 mW in every part (21.74 mW in all).

.. table:: Table 5. Registers and their power by unit, run 21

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
   Purpose                          Release 1.0  Release 1.1
                                    (run 19)     (run 21)
   ================================ ============ ============
   clock                            3,988        4,344
   reset                            1,847        1,534
   scan enable                      1,588        2,052
   ports                            368          365
   hold                             1,363        1,465
   setup repair                     4,057        4,830
   slew, load and fan-out repair    3,706        3,322
   macro pins (ECO)                 122          34
   all buffers and delay cells      17,039       18,033
   tie cells                        3,172        3,260
   spare cells, all kinds           none         696
   instances                        71,942       72,973
   ================================ ============ ============

The reset tree holds 1,444 of the 1,534 reset buffers, and the rest serve the
BIST and AXI4-Lite resets. The 318 added gate cells bring 464 more
scan-enable buffers and 356 more clock buffers. Most tie cells are tie-high
cells on the reset pins of scan flip-flops whose register has no reset, and
each spare cluster adds two tie-low cells.

Clock sinks
===========

The earliest sinks of release run 6, at the slow corner on sign-off's
extraction, are registers behind gate copies on east taps 12, 11 and 6,
whose branch and leaf wires are short (1.962 to 1.984 ns). The latest are
port 2's FIFO read registers (2.402 ns), whose tap the tree stage slowed
with a delay cell and the smallest driver and upper buffer, and which routing
left later than the tap aim. Both clocks spread 0.439 ns, against 0.512 ns in
release 1.0, whose earliest sinks were clk_axil registers 0.23 ns short of the
clk mean.
The skew is 0.265 ns at the typical corner and 0.171 ns at the fast one, and
0.179 ns within the worst FIFO group (port 2).

Run 21: release run 6
=====================

Release run 6 was made from a clean clone of commit 2f1b395 into an empty
build folder, with eight threads, by ``make signoff
SIGNOFF_FLAGS=--record``. It took 73 minutes: 15 for the layout, with the
same ECO rounds as run 20 and tap 20 trimmed, and the rest for the sign-off
command (60 minutes, most of it in DRC) and the own checks. Its final DEF
equals that of run 20 with the tap trim, built in the working folder. The
sign-off command ended ``SIGNOFF PASS`` and every own check passed: scan
shift (16 chains, 1,986 cycles), four-state reset, the memory BIST on the
final netlist (10,254 and 10,259 cycles, a fail with a FIFO or a table
fault), floorplan (53.9%), clock (latest sink 2.402 ns, skew 0.439, 0.265 and
0.171 ns), trunk, supply EM (worst 0.423 of the derated limit, a Metal1 rail)
and the IR report (0.092%). Table 7 gives the sign-off command's checks. The
lock was not applicable in the clone, which has no locked copy beside it, and
passed in the release check below.

.. table:: Table 7. Sign-off of release run 6

   ============ ======= ===================================================
   Check        Result  Figure
   ============ ======= ===================================================
   design       pass    14 of 14
   bench        pass    16 of 16
   coverage     pass    lines 97.89%, branches 97.96%
   mutants      pass    27 of 30 (90%), 16 of 20 (80%)
   gatesim      pass    24 of 24
   size         pass    50,192 cells after synthesis
   equiv        pass    6 of 6
   rtl          pass    6 of 6
   structure    pass    7 of 7
   crossings    pass    7 of 7
   placement    pass    3 of 3
   macros       pass    11 of 11
   grid         pass    7 of 7
   routing      pass    6 of 6; no open, short or rule fault
   antenna      pass    1 of 1
   power        pass    21.73 mW at the workload (typical corner)
   ir           pass    0.071% (VDD), 0.092% (VSS) against 1.6%
   drc          pass    3 of 3; no marker
   lvs          pass    11 of 11
   corners      pass    15 of 15
   parasitics   pass    3 of 3
   slack        pass    60 of 60; setup +0.456 ns (func, slow), hold
                        +0.073 ns (func, fast)
   clocks       pass    24 of 24
   electrical   pass    28 of 28
   sdc          pass    30 of 30
   constrained  pass    26 of 26
   exceptions   pass    3 of 3
   goals        pass    6 of 6; power 21.73 mW against the goal of 36.0 mW
   ============ ======= ===================================================

::

   figures: synth_cells=50192 cell_area_um2=1.521e+06 wire_length_um=7.8893e+06 power_mw=21.734
            period_ns=8 setup_slack_ns=0.45629 hold_slack_ns=0.072788 timed_endpoints=1.2645e+05
   SIGNOFF PASS gva: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone was then brought to commit ef5481b, which adds the recorded
figures, the layout picture and the IR map, so no layout stage ran again.
``signoff run --release`` there, from a clone beside the locked files and on
the same build, took 35 minutes and passed every check, the lock and the
record among them, with nothing open::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gva: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants
=======

Survivor 28 of release 1.0 (valid_rotated[23] stuck at 1 in start_filled) is
proved equivalent by ``make mutant-proof-28``, which applies the mutation to
a copy of the RTL, synthesizes it and proves it against the original in both
directions in the functional mode: start_need never exceeds 16 words, so bit
23 of start_mask is always 0. The proof took 37 s on the RTL of release 1.0
and again on that of release 1.1, where the same mutant is survivor 30.
Survivor 16 (the test enable of port 5's data gate inverted, so the gate is
always open) is not proved: both directions ended undecided after 22 minutes,
and two more tries with the resets named, 21 minutes each, ended the same.
The registers behind that gate load ungated copies of the SRAM outputs, so
equivalence rests on the packer never using a word of port 5 from a cycle in
which nothing was read, which the tool did not find.

Release 1.1's mutants check catches 27 of 30 and 16 of 20. Of its survivors,
26, 90, 92, 100 and 108 only open a clock gate more often (an enable term
stuck at 1 or inverted towards 1), so the registers load values they would
hold anyway and no output changes. Survivor 10 inverts bit 0 of port 0's BIST
pattern. With that bit inverted on all eight FIFO macros in the RTL, the
resets run's BIST without a fault ended with mbist_fail high and failed, but
the mutant itself, run by hand in sign-off's mutant build, passes the resets
run; the cause was not found. None of these survivors is proved.

Not run or not met
==================

Detailed routing starts with 7 tracks of overflow, not zero. The router's
estimate finds up to 0.80 of the supply of possible coupled noise on the
reset tree's root and on a few repair nets ahead of reset pins, and
sign-off has no crosstalk check (DR-38). Power in BIST and with large frames
was not measured. Soft blockages at the FIFO channel mouths were tried once
and dropped.
