.. =============================================================================
.. 04_release.rst: release runs from a clean checkout, runs 8 to 12
.. =============================================================================

====================================
Runs 8 to 12: release runs and fixes
====================================

Release run 1 (run 8)
=====================

The first ``make signoff`` from a clean checkout (commit b114e62, the RTL
freeze with the outline fixed) built the layout in about 15 minutes on four
threads and ran the sign-off command in the modes func, shift and mbist, then
the project's own checks. The checkout stood outside the project's folder, so
the lock check had no locked copy to compare (N/A). The layout routed with no
router violation, and sign-off found no routing, antenna, DRC or LVS fault.

::

   PASS  drc          drc_violations 0
   PASS  ir           ir_drop_pct 0.1471 (1.765 mV), fed at the ten taps
   PASS  power        44.46 mW, 15.50 mW of it in the clock tree
   setup +0.205 ns (func, slow), hold +0.015 ns (func, fast)

Table 1 gives what failed or stayed open, by class.

.. list-table:: Table 1. Open items of release run 1
   :header-rows: 1
   :widths: 16 44 40

   * - Class
     - Finding
     - Action
   * - pending list
     - gatesim, routing, antenna, DRC, LVS and slack passed under rows that
       still called them open
     - rows removed
   * - crossings
     - the BIST hold between the second stage and the held register of
       the reset synchronizers read as foreign logic
     - the BIST state listed under gated_by (commit 344551b)
   * - electrical
     - ten context-table data pins with 0.79 ns edges against 0.595, three
       drivers over 300 fF, and ten ports with no buffer
     - ECO rounds with a buffer beside each slow macro pin; port buffers
       beside the pins of ports under case analysis
   * - mutants
     - 22 of 30 caught
     - bench checks added, 26 of 30 since commit 5c9f325
   * - own clock check
     - latest sink 3.223 ns (clk_axil) against 3.0, skew 0.947 ns against
       0.6
     - hand-built trunk, spine and ribs (run 10)
   * - own checks
     - the floorplan check stopped at its layer test, and make skipped the
       trunk and EM checks after the clock check failed
     - layer test rewritten, checks run with make -k
   * - record
     - runs/signoff.csv not yet written
     - the next release run records

The scan shift simulation (16 chains, 14,493 flops) and the four-state reset
check (35 outputs known from cycle 4 after the release, RTL and netlist)
passed.

Wider FIFO channels (run 9)
===========================

Global routing of run 8 left 744 tracks of overflow. The congestion report
put nearly all of it in a strip 60 um wide at the east end of the two middle
FIFO channels (x = 640 to 700 um), on Metal3, where every pin of the two
macros of a pair and the channel's logic turn east through the mouth. Metal5
was 18% used. The channels were widened from 250 to 330 um, which the outline
allows. Overflow fell to 2 tracks, and detailed routing took 405 s instead of
562 s, with no violation.

Clock trunk (run 10) and ECO rounds (run 11)
============================================

The tree builder alone had built 14 levels from the pin. The hand-built
trunk, spine and ribs of the design specification, section 13, replaced it,
with 39 taps balanced by delay cells. Sign-off's SPEF reader refused the
first version, whose trunk buffers and nets shared names.

The ECO had timed the routed layout without wires: the extraction reaches
timing only through a SPEF. On the SPEF it read hold +0.019 ns where it had
read -0.767 ns, and it now repairs only the figures that miss, in up to three
rounds. Sign-off's extraction read slower edges and later arrivals than the
flow's on long wires (0.66 against 0.36 ns at one pin, setup 0.19 ns lower),
so the ECO keeps floors of 0.15 ns of setup and 60 ps of hold and buffers
macro pins whose edge exceeds 0.25 ns or whose wire detours round the
macro. Table 2 compares the sign-off timing checks on run 11 with those on
the same routed layout after the ECO with the floors and the 0.25 ns rule,
before the detour rule was added.

.. table:: Table 2. Sign-off timing checks before and after the ECO floors

   ================================= ============== ==============
   Figure (sign-off, extracted)      One ECO round  ECO rounds
   ================================= ============== ==============
   setup, func, slow (ns)            -0.136         +0.199
   hold, worst corner (ns)           +0.070         +0.098
   pins over the slew limit, slow    5              0
   drivers over 300 fF               3              0
   ports without a buffer            10             10
   ================================= ============== ==============

The setup miss of run 11 was the read path of the context macro u_ctx_ram_lo:
the placer put its read registers south of the lower context macro, 360 um
from the pins, and a one-fold buffer drove the wire (1.98 ns edge). The ECO
sizes it up. Placing the table read registers in their pair's channel would
remove the cause and is not done.
