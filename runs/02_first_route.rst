.. =============================================================================
.. 02_first_route.rst: first routed layout and the split table column
.. =============================================================================

===============================================
Run 3 to 7: first route and the table column
===============================================

First route
===========

The first routed layout (run 3) placed the eight table macros in one column
at the east edge, centred on the die's height, beside the FIFO column at the
west edge. Global routing passed only once the capacity cuts were lowered to
0.15 on Metal2, 0.25 on Metal3 and none above. Detailed routing did not
converge: 4,922 violations stayed in the final database, most of them on
Metal5 and TopMetal1 over the context macros (y = 1,800 to 2,200 um), and
about 556 nets kept antenna faults. Sign-off read a setup slack of -0.41 ns,
19 slew faults and 82 input ports with no buffer.

Crossings
=========

Nets were counted at horizontal lines through both macro columns, where a
wire can pass only through the central column on Metal2 and Metal4, or over
the macros on TopMetal1. A net counts once at each line that its pins span.
Table 1 gives the nets at the clock-tree stage by the units of their driver
and of their loads across the line. Unnamed gates are counted with the unit
of the nearest register or macro that they feed, and buffers are traced
through to the units at their ends.

.. table:: Table 1. Nets across lines through both macro columns, run 3

   ======================== ========================= ====== ====== ====== ======
   Driver                   Loads                     y 1100 y 1700 y 2050 y 2450
   ======================== ========================= ====== ====== ====== ======
   FIFO controller          FIFO controller           223    553    471    234
   engine                   engine                    10     165    424    301
   packer                   packer                    258    4      0      0
   engine                   packer                    210    166    15     0
   FIFO controller          packer                    128    41     36     0
   parser                   parser                    3      21     47     147
   engine                   FIFO controller           8      20     57     86
   queue                    arbiter                   37     0      3      25
   clock                                              28     57     72     70
   scan data and enable                               37     67     74     134
   other                                              129    217    332    266
   total                                              1,071  1,311  1,531  1,259
   ======================== ========================= ====== ====== ====== ======

The queue heads were not the cause. The placer kept each parser beside its
queue and all eight queues beside the arbiter in the north of the central
column, so the 8 x 176 head wires stayed short. What crossed every line was
the engine, which lay along its table column between the arbiter in the north
and the packer in the south: its own wires to the eight tables, the grant
from the arbiter and the commands to the packer. The FIFO read data of the
northern ports, on its way to the packer in the south-east, came on top.

Fix
===

The table column is split into two groups of two pairs at the east edge
(runs 5 and 7): the match and context pairs below a 100 um strip at the north
edge, and the two bitmap pairs at the south edge. The middle of the east half
is open, and the engine, arbiter, queues, packer and counters are placed
there, so only the tables' own wires and the traffic of the outer FIFO pairs
pass the groups. The payload and descriptor pins move to the east edge beside
the packer. Three further changes came with it.

- The table channels are 140 um wide and carry soft blockages. Without
  them the placer filled a channel with 40,000 um2 of engine, arbiter and
  register-file logic and repair buffers, and its mouth overflowed (run 4,
  and again at 140 um).
- Every input and output port gets a buffer at its pin after global
  placement.
- At global route the core reset tree is taken down and built again by
  repair. Setup repair after the clock tree had grown it into chains of
  1,611 small buffers, and reset recovery missed by 0.44 ns on the global
  routes.

Table 2 compares the counts over all lines through both columns, 10 um
apart, by the pins' span alone.

.. table:: Table 2. Nets across lines through both macro columns

   ================================ ============ ============
   Figure                           Run 3        Run 7
   ================================ ============ ============
   lines through both columns       48           44
   mean nets across a line          1,261        643
   most nets across a line          1,531        1,331
   lines with over 1,000 nets       48           11
   ================================ ============ ============

The remaining peaks lie at the inner edges of the two groups, where the
engine's wires to both pairs of a group pass. Global routing reported:

.. code-block:: text

   Run 3: 13% of the die asks for more than detailed routing can fill, up to
          180% near (1771.2, 2491.2) um. With 9237 tracks over 115%
   Run 7: 8% of the die asks for more than detailed routing can fill, up to
          154% near (1641.6, 2779.2) um. With 4107 tracks over 115%

Results
=======

Table 3 gives the figures of the two layouts. Slack after routing comes from
the global routes, since extraction refuses a layout with shorts.

.. table:: Table 3. First route and split column

   ============================================ ============ ============
   Figure                                       Run 3        Run 7
   ============================================ ============ ============
   setup slack at global route (ns)             0.460        -0.093
   hold slack at global route (ns)              0.036        0.101
   overflow at global route (tracks)            2,997        2,504
   router violations after detailed routing     n/a          1,067
   nets with antenna faults after routing       556          915
   setup slack after routing (ns)               n/a          -0.845
   router violations after the ECO              4,922        2,934
   ============================================ ============ ============

Detailed routing of run 7 stopped after 13 minutes with 1,067 violations,
against 16,251 after its first pass, and ended with:

.. code-block:: text

   [WARNING DRT-9910] 1067 violations are left after 6 rounds; this call does
   not close the route.

Of the 934 violations that the router listed, 856 lie over FIFO macro 3 and
the channel of ports 2 and 3 (x below 800 um, y = 1,837 to 2,420 um), mostly
on Metal5 and TopMetal1. The ECO stage rerouted the 1,540 nets that its
repairs touched, and its router ended at 2,934 violations, most of them over
FIFO macro 3 again. Its slack from the global routes was 0.457 ns of setup
and -0.138 ns of hold. The routed database before the ECO is therefore the
better one, and it was finished and signed off without the ECO.

Sign-off (slack, electrical, clocks, routing and antenna) read the finished
layout of run 7 without the ECO as follows.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 114 s
   FAIL  electrical   9 of 28 items passed, 569 s
   FAIL  slack        49 of 60 items passed, 571 s
   FAIL  routing      3 of 17 items passed, 808 s
   PASS  clocks       24 of 24 items passed, 1029 s
   fail setup/func/slow_1p08V_125C: -0.58146 ns (at least 0),
        u_engine.u_ctx_ram_hi.u_macro/A_DOUT[50] to
        u_engine.u_ctx_ram_hi.read_data[50]$_DFF_P_/D; 2 of 31492 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.074138 ns (at least 0),
        g_port[3].u_fifo.slot_base[5]$_DFF_P_/Q to
        g_port[3].u_fifo.u_ram.u_macro/A_ADDR[5]; 1 of 31488 endpoints miss
   fail slew/func/slow_1p08V_125C: 27 pins over; worst
        g_port[4].u_fifo.u_ram.u_macro/A_DIN[7] 1.633 ns (at most 0.5952)

Sign-off counted 1,119 rule faults in the routing, most of them spacing and
shorts on Metal5 and TopMetal1 around FIFO macro 3. The setup miss is a read
path of the context table through a repeater (rebuffer25394) that drives
413 fF, over its limit of 300 fF. Run 7
is not better than run 3 on all counts (setup -0.58 against -0.41 ns, 27 slew
faults against 19, 907 antenna nets), so build/gva still holds run 3.

Rejected
========

Run 4 kept the table channels at 100 um with no blockage and set the global
routing cuts to placement's (0.65, 0.5 and 0.15). It overflowed by 33,396
tracks at the context channel's mouth and was stopped before detailed
routing. Run 6 held each pair's parsers and FIFO controllers, with their
gates, in a region over the pair's channel, and widened the FIFO channels to
300 um. The channels then held every wire from the parsers to their queues,
and global routing overflowed on all four channel mouths (31,000 tracks), so
the regions were dropped.

Open
====

The violations left by the router lie over FIFO macro 3 and the channel of
ports 2 and 3. The placer puts the parsers of ports 4 and 5 into that channel
(24,600 um2) and the packer into the channel of ports 4 and 5 (19,200 um2),
so the wires between the parsers of ports 4 and 5 and their FIFOs and MAC pins
cross FIFO macro 3 on Metal5 and TopMetal1. A region for each pair that holds
only its parsers, in a channel wide enough for them, is the next step.

The flow repairs antennas only before detailed routing, and 907 nets broke an
antenna rule in the routed layout, most of them on Metal5. The ECO stage was
run once and not kept. The structural sources of the crossing traffic are
left for a change of the RTL:

- gva_arbiter reads all eight 176-bit queue heads in parallel. A registered
  chain through the queues (each gva_header_queue passes either its own head,
  when granted, or the head from its neighbour) would leave one 176-bit bus
  for each half of the FIFO column. The engine takes at most one header in 8
  cycles, so four cycles of chain latency cost no throughput.
- gva_packer takes all eight fifo_data buses (68 wires each) at once, but
  reads one port at a time. The same chain, through the FIFO controllers,
  would carry one bus past each line.
