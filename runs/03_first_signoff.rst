.. =============================================================================
.. 03_first_signoff.rst: first full sign-off run, on run 3
.. =============================================================================

=====================================
Run 3: first full sign-off, by class
=====================================

Run
===

The first routed layout (run 3: RTL of commit 22650ed, flow of commit
0a0dca7 with the FIFO clock drivers renamed as in commit 3b2854f) went
through the whole sign-off command in the modes func, shift and mbist, with
the bench of commit d978fca. The run took about an hour on 8 cores. The
project's own clock, trunk and EM checks ran on the same layout and its
sign-off reports afterwards.

Passed
======

lock, design, size, equiv, rtl, placement, grid, parasitics, corners, macros,
power, exceptions, clocks, constrained, sdc and ir passed. The final netlist
is proved equal to the synthesized one and to the RTL in functional mode. The
peak workload draws 44.7 mW at the typical corner, 15.7 mW of it in the clock.
The IR figure (0.06%) came from a grid fed along all its block pins, which
shows little; the configuration now feeds each rail at its five taps.

::

   PASS  equiv        6 of 6 items passed, 125 s
   PASS  rtl          6 of 6 items passed, 387 s
   PASS  power        4 of 4 items passed, 1105 s
   PASS  clocks       24 of 24 items passed, 1492 s
   PASS  ir           2 of 2 items passed, 1564 s

Failed, by class
================

Table 1 groups the failures by their cause and gives what followed.

.. list-table:: Table 1. Failures of the first sign-off run
   :header-rows: 1
   :widths: 14 46 40

   * - Class
     - Items
     - Action
   * - bench
     - mbist (the BIST took hold at once, not after the synchronizer) and resets (assertion a_taken_offered in gva_regs)
     - interface and bench brought together (DR-20, section 7.4 of the interface); RTL fix 59beb6e (DR-21); all 12 runs pass since f8aef31
   * - coverage, gatesim, mutants
     - not judged in full: a bench run failed first
     - open
   * - structure
     - axil_bresp[0] and axil_rresp[0] constant; axil_*addr[1:0] unread
     - listed under [[allow]] with reasons
   * - crossings
     - reset synchronizer stages fed scan inputs; an mbist_en entry matched nothing
     - stitching keeps stages in order (1cd24c8); entry removed, three stages declared
   * - layout
     - 1,751 shorts, 5,396 router violations, 534 antenna nets, 2,731 DRC markers, 105 LVS shorts
     - congestion study in the record of the first route; open
   * - timing
     - setup -0.415 ns at the slow corner, slew up to 1.33 ns at FIFO A_DIN pins, 82 ports without a buffer
     - buffer_ports added (6d59131); the rest open
   * - goals
     - header latency 20 against 13
     - measured from the queue head as the interface defines it (DR-20): 13
   * - own checks
     - insertion 3.195 ns (limit 3.0), skew 0.679 ns (limit 0.6), 12 trunk segments at minimum width
     - open; supply EM passed at 0.411 of the derated limit, on the block-pin feed

::

   FAIL  slack        58 of 60 items passed, 878 s
           fail setup/func/slow_1p08V_125C: -0.4145 ns (at least 0), u_engine.job_request[72]$_DFF_PP0_/Q
           to u_engine.host_data[43]$_DFF_PP0_/D; 2 of 31491 endpoints miss, by 0.7488 ns in all
   FAIL  drc          3 of 11 items passed, 3552 s
           fail rule/TM1.b: 1751 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.'
           fail rule/M5.b: 769 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.'
   SIGNOFF FAIL gva (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim, structure,
   crossings, routing, antenna, drc, lvs, slack, electrical, goals, record

The own clock check read the latest sink at 3.195 ns at the slow corner with
the 5% late derate (3.043 ns without it), where sign-off's clock_latency_ns of
2.77 ns is the mean arrival. Its skew of 0.679 ns is the spread over all
sinks of both clocks, which is wider than the launch and capture pairs that
sign-off's 0.549 ns counts.

Not checked
===========

DRC ran with the kit's extra rules, as the block is over 10,000 cells. The
scan shift and four-state reset checks were not rerun on the routed netlist.
