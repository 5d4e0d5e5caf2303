.. =============================================================================
.. 04_release.rst: release runs from a clean checkout, runs 8 to 13
.. =============================================================================

====================================
Runs 8 to 13: release runs and fixes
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

Release runs 2 and 3 (runs 12 and 13)
=====================================

Both ran ``make signoff SIGNOFF_FLAGS=--record`` from clean checkouts beside
the project, so the lock check compared the locked files, with four threads
for the layout and four for sign-off. Release run 2 (commit 574f068) passed 28
checks and failed routing on one Metal5 spacing fault that the router had not
reported (net26747 at 1,014.07, 254.84 um, beside a bitmap macro). Its supply
EM check failed: one Via4 cut beside a VSS tap carried 1.252 of the derated
limit, since the ECO buffers had raised the workload's power from 44.5 to
52.7 mW. Release run 3 (commit 8729673) has 4 um Metal4 straps and ended:

::

   SIGNOFF PASS gva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed       drc_violations 0
   PASS  power        52.87 mW, 23.63 mW of it in the clock tree
   PASS  ir           0.152% (1.823 mV), fed at the ten taps
   SCAN SHIFT PASS 16 chains, 1982 cycles
   RESET CHECK PASS 35 outputs known over cycles 4 to 403 after release
   FLOORPLAN CHECK PASS
   CLOCK CHECK slow PASS   insertion 2.873 ns, skew 0.387 ns, FIFO group 0.186 ns
   TRUNK CHECK PASS
   EM CHECK PASS           worst 0.947 of the derated limit (Via4)

Table 3 gives the main figures of the three release runs.

.. table:: Table 3. Release runs

   ======================================== ========== ========== ==========
   Figure                                   Run 8      Run 12     Run 13
   ======================================== ========== ========== ==========
   commit                                   b114e62    574f068    8729673
   sign-off verdict                         FAIL       FAIL       PASS
   setup, slow corner (ns)                  +0.205     +0.247     +0.130
   hold, worst corner (ns)                  +0.015     +0.081     +0.098
   router violations, DRC markers           0, 0       0, 0       0, 0
   sign-off routing faults                  0          1          0
   power at the workload (mW)               44.46      52.66      52.87
   IR drop (%)                              0.147      0.177      0.152
   clock insertion, slow (ns)               3.223      2.839      2.873
   clock skew, all sinks, slow (ns)         0.947      0.358      0.387
   supply EM, worst of derated limit        1.009      1.252      0.947
   cell area (mm2)                          1.474      1.601      1.603
   ======================================== ========== ========== ==========

Run 8's EM figure was read from its sign-off currents afterwards, since make
signoff then stopped before the EM check.

Left open
=========

- The supply EM margin is 5% at one Via4 cut beside a VSS tap. The check
  reads the LEF's via limits per cut, as the kit's process specification
  gives them.
- The power rose by 8.4 mW from run 8, 8.1 mW of it in the clock tree: the trunk's
  taps are balanced by delay cells, and the ECO's hold floor adds buffers.
- The table read registers are not kept in their pair's channel (DR-25); the
  ECO's setup floor covers the path.
- Sign-off's routing check found a spacing fault in run 12 that the router
  did not report; run 13 had none, and no rule in the flow prevents it.
- The flow's extraction reads edges and arrivals on long wires lower than
  sign-off's, which the ECO's floors cover rather than remove.
