.. =============================================================================
.. integration.rst: notes for the chip that instantiates gva
.. =============================================================================

=================================
Bearberry-GVA integration notes
=================================

1 Design
========

Bearberry-GVA (module ``gva``) is one flat hard block of 1,814.88 by
3,613.68 um in IHP SG13G2, with 16 SRAM macros, two clocks and 387 pins. It
uses Metal1 to TopMetal1 and draws nothing on TopMetal2, which is left to the
chip for its supply straps and its own routing. The block was closed at
125 MHz against the slow corner (1.08 V, 125 C) and checked at the typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners.

The packer gives each segment's FIFO words back once that segment's own last
word has arrived, so a packet that fits beside the segments still held is
admitted while pay_* is stalled.

Every figure in these notes comes from release run 10 (run 38 of the table
of layout runs), whose layout was built from a clean clone of commit
7f10e05. The timing figures were measured on its final
layout with the flow's extraction, whose wire capacitance is scaled by 1.12
at the slow corner and by 0.88 at the fast corner.

2 Views
=======

``make views`` builds every view from the final layout into
``build/gva/views``. None of them is kept in the repository. Table 1 lists the
views and how each is made.

.. table:: Table 1. Hand-off views

   ============================ ================================= ===============================================
   View                         File                              Made by
   ============================ ================================= ===============================================
   layout                       ``gva.gds``                       the flow's GDS merge, checked to hold no shape
                                                                  on TopMetal2 (GDS layer 134)
   abstract                     ``gva.lef``                       the router's abstract writer, with each layer
                                                                  in use blocked over the whole outline
   timing model, per corner     ``gva_slow.lib``,                 one timer session for each corner, on the
                                ``gva_typ.lib``,                  extracted layout with propagated clocks
                                ``gva_fast.lib``
   parasitics, per corner       ``gva_slow.spef``,                the flow's extraction with the corner's
                                ``gva_typ.spef``,                 capacitance scale
                                ``gva_fast.spef``
   netlist                      ``gva.v``                         every cell of the final layout
   netlist for simulation       ``gva_sim.v``                     without fill cells and antenna diodes
   constraints, per mode        ``gva_func.sdc``,                 the block's constraints read on the final
                                ``gva_shift.sdc``,                layout and written back with every port budget
                                ``gva_mbist.sdc``                 resolved, then read back alone
   ============================ ================================= ===============================================

Each timing model is written in a session that holds its own corner alone.
With several corners loaded, the fast model would take the slow corner's
clock-to-output times and hide hold misses at the chip. The models are
written without the driving cells of the block's constraints, since the
chip's own cells drive the pins.

The constraint files name no file outside themselves. Each port budget counts
from a register clock pin whose arrival lies nearest the mean arrival of its
clock at every corner (``-reference_pin``), which is how the block was
closed. The files leave out the driving cells for the same reason as the
models.

The netlist for simulation has no fill cells (sg13g2_fill_1, _2, _4 and _8)
and no antenna diodes (28 sg13g2_antennanp). The layout has no tap or decap
cells.

3 Placement and pins
====================

Table 2 gives the pins by edge. Appendix A lists every pin with its position, generated
from the abstract.

.. table:: Table 2. Pins by edge

   ===== ===== ====== =====================================================================
   Edge  Pins  Layer  Ports
   ===== ===== ====== =====================================================================
   west  98    Metal3 rxN_* at the channel of their FIFO pair, rst_n at the middle, and clk
                      on Metal5 at the middle, 0.40 um wide for the double-width trunk
   east  142   Metal3 pay_* and desc_*, between the two table groups
   north 145   Metal2 axil_*, clk_axil, rst_axil_n, test_mode, scan_en, scan_in, scan_out,
                      mbist_en, mbist_done, mbist_fail
   south 0
   ===== ===== ====== =====================================================================

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip
routes over the block on TopMetal2 only. The block's rows start about 10 um inside its edges.

4 Clocks
========

4.1 Clocks and their alignment
------------------------------

``clk`` (125 MHz, 8.0 ns) enters at the middle of the west edge and
``clk_axil`` (62.5 MHz, 16.0 ns) at the north edge. The trunks of both
clocks are routed at twice the minimum width and spacing. For clk these are
the nets from the pin through the junction, spine and ribs to the taps, and
for clk_axil the pin net, the nets of its pad cells and its first two buffer
levels.

``clk_axil`` must be ``clk`` divided by two in the chip, with its rising
edges aligned to rising edges of ``clk`` at the block's pins. The block
times the paths between the two clocks as synchronous, with one clk period
from launch to capture, so the chip must keep the two pins' rising edges
within the skew that its own tree allows for on these paths. The clk_axil
tree inside the block is padded to arrive 0.05 ns ahead of the mean arrival
of clk at the tree stage. On the routed layout its mean arrives 0.153 ns
ahead at the slow corner, 0.072 ns at the typical corner and 0.010 ns at the
fast corner (Table 3). At the slow corner this misses the aim by 0.103 ns.

4.2 Insertion delay
-------------------

Table 3 gives the measured insertion delay of each clock at each corner, as
the late rising arrival at every register clock pin and, counted apart, at
every macro clock pin. The figures include the constraints' 5% late derate.
They hold for the clock edge that the block was closed with, which the
constraints take from an sg13g2_buf_4 driving each clock pin. The last column
gives the latest sink for an ideal edge at the pin, which is what the timing
models' clock tree arcs give at zero input transition.

.. table:: Table 3. Measured insertion delay in ns, release run 10

   ======  ========  =========  =====  ========  =====  ======  ==================
   Corner  Clock     Sinks      Count  Earliest  Mean   Latest  Latest, ideal edge
   ======  ========  =========  =====  ========  =====  ======  ==================
   slow    clk       registers  14562  2.061     2.279  2.491   2.218
   slow    clk       macros     48     2.061     2.156  2.320   2.048
   slow    clk_axil  registers  119    2.084     2.126  2.156   2.125
   typ     clk       registers  14562  1.267     1.407  1.532   1.377
   typ     clk       macros     48     1.267     1.324  1.422   1.267
   typ     clk_axil  registers  119    1.306     1.335  1.364   1.348
   fast    clk       registers  14562  0.814     0.910  0.983   0.897
   fast    clk       macros     48     0.814     0.854  0.910   0.825
   fast    clk_axil  registers  119    0.876     0.900  0.925   0.915
   ======  ========  =========  =====  ========  =====  ======  ==================

The port budgets count from the mean arrival of each clock, so the MAC and
DMA blocks balance their trees to the mean arrival of clk, and the chip's
AXI4-Lite master should be balanced to the mean arrival of clk_axil. The latest
sink at the slow corner reads 2.491 ns here against 2.447 ns in the project's
clock check of the same layout on sign-off's extraction, whose capacitance on
long wires is up to 6% lower. Both are below the limit of 3.0 ns.

4.3 Clock pin load and input transition
---------------------------------------

The clk pin drives the clock trunk unbuffered across the 80.23 um gap
between FIFO pairs 1 and 2 to a junction buffer in the central column, so
its load is mostly wire. Table 4 gives each clock pin's load from the extracted
layout and the transition that the constraints' driver (sg13g2_buf_4) gives
into it, measured between 20% and 80% of the supply.

.. table:: Table 4. Clock pin load and transition, release run 10

   ======  =========  =========  =========  =========
   Corner  Clock pin  Load (pF)  Rise (ns)  Fall (ns)
   ======  =========  =========  =========  =========
   slow    clk        0.1347     0.226      0.186
   slow    clk_axil   0.0060     0.037      0.031
   typ     clk        0.1231     0.134      0.105
   typ     clk_axil   0.0058     0.023      0.019
   fast    clk        0.1117     0.080      0.066
   fast    clk_axil   0.0056     0.015      0.012
   ======  =========  =========  =========  =========

The chip's clock driver must drive 0.135 pF on clk with a rising transition
of at most 0.226 ns at the slow corner (0.134 ns typical, 0.080 ns fast),
because the block's insertion delay, skew and port timing were closed with
that edge. A slower edge adds to the insertion delay of every clk sink
alike, and the timing models account for it through their tables. clk_axil
presents 6.0 fF at the slow corner.

5 Timing models
===============

The models are written in the functional mode and their arcs count from the
clock edge at the block's clock pin. The test pins (test_mode, scan_en,
scan_out, mbist_en, mbist_done and mbist_fail) are held or constant in that
mode and have no arc, and neither have the unused inputs axil_awaddr[1:0] and
axil_araddr[1:0] or the constant outputs axil_bresp[0] and axil_rresp[0].
The chip times the test paths on the netlist with the shift and mbist
constraints. Their
setup and hold arcs carry the block's 5% derate but no clock uncertainty, and
their clock-to-output arcs carry neither. The chip must therefore apply its
own clock uncertainty and a 5% cell derate to the block's instance, as it
does for its own cells.

Table 5 compares the models with the block's own timing on the final layout
for a few ports of each interface. For the layout, the ports were given zero
delay against the clock edge at the pin, with the block's uncertainty of
0.24 ns (setup) and 0.05 ns (hold). For the models, a top that wires each
port straight to the model's pin was timed with the same clocks,
uncertainties, 5% cell derate and 20 fF output load. Setup and hold are the
requirements at the pin after the clock edge at the clock pin. The output
figures are the latest and earliest change at the pin after that edge.

.. table:: Table 5. Model against layout in ns, release run 10

   =========  ==============  ==========  ===========  ==========  ==========  =========  ===========  ==========
   Interface  Port            Figure      slow layout  slow model  typ layout  typ model  fast layout  fast model
   =========  ==============  ==========  ===========  ==========  ==========  =========  ===========  ==========
   mac        rx0_tdata[0]    setup       -0.842       -0.842      -0.447      -0.447     -0.230       -0.230
   mac        rx0_tdata[0]    hold        1.442        1.442       0.936       0.936      0.641        0.641
   mac        rx3_tvalid      setup       0.113        0.113       0.103       0.103      0.119        0.119
   mac        rx3_tvalid      hold        1.169        1.169       0.790       0.790      0.562        0.562
   mac        rx7_tlast       setup       0.044        0.044       0.079       0.079      0.112        0.112
   mac        rx7_tlast       hold        0.774        0.774       0.528       0.528      0.375        0.375
   mac        rx5_tuser       setup       -0.218       -0.218      -0.091      -0.091     -0.025       -0.025
   mac        rx5_tuser       hold        0.999        0.999       0.687       0.687      0.503        0.503
   mac        rx0_tready      output max  3.776        3.777       2.298       2.299      1.461        1.463
   mac        rx0_tready      output min  3.293        3.293       1.989       1.989      1.278        1.278
   mac        rx7_tready      output max  4.778        4.782       2.906       2.908      1.858        1.859
   mac        rx7_tready      output min  4.133        4.130       2.512       2.509      1.621        1.619
   stream     pay_tready      setup       0.500        0.500       0.378       0.378      0.326        0.326
   stream     pay_tready      hold        1.019        1.019       0.663       0.663      0.474        0.474
   stream     desc_tready     setup       0.499        0.499       0.366       0.366      0.272        0.272
   stream     desc_tready     hold        1.146        1.146       0.752       0.752      0.533        0.533
   stream     pay_tdata[0]    output max  2.831        2.832       1.749       1.751      1.139        1.139
   stream     pay_tdata[0]    output min  2.513        2.513       1.549       1.549      1.014        1.014
   stream     pay_tvalid      output max  2.995        2.996       1.842       1.844      1.196        1.197
   stream     pay_tvalid      output min  2.634        2.633       1.613       1.612      1.056        1.056
   stream     desc_tdata[63]  output max  2.758        2.760       1.718       1.720      1.130        1.130
   stream     desc_tdata[63]  output min  2.468        2.468       1.536       1.536      1.012        1.012
   stream     desc_tlast      output max  2.709        2.711       1.685       1.686      1.106        1.106
   stream     desc_tlast      output min  2.417        2.417       1.501       1.501      0.988        0.988
   axil       axil_awaddr[2]  setup       -0.838       -0.838      -0.435      -0.435     -0.231       -0.231
   axil       axil_awaddr[2]  hold        1.523        1.523       0.977       0.977      0.674        0.674
   axil       axil_wdata[31]  setup       -0.584       -0.584      -0.306      -0.306     -0.142       -0.142
   axil       axil_wdata[31]  hold        1.291        1.291       0.844       0.844      0.595        0.595
   axil       axil_arvalid    setup       0.085        0.087       0.125       0.127      0.130        0.132
   axil       axil_arvalid    hold        1.496        1.496       0.962       0.962      0.670        0.670
   axil       axil_rdata[0]   output max  4.117        4.117       2.534       2.534      1.644        1.644
   axil       axil_rdata[0]   output min  3.566        3.566       2.181       2.181      1.437        1.437
   axil       axil_bvalid     output max  2.926        2.926       1.823       1.823      1.215        1.215
   axil       axil_bvalid     output min  2.572        2.572       1.604       1.604      1.074        1.074
   axil       axil_arready    output max  3.306        3.306       2.056       2.056      1.363        1.363
   axil       axil_arready    output min  2.672        2.672       1.659       1.659      1.107        1.107
   =========  ==============  ==========  ===========  ==========  ==========  =========  ===========  ==========

PASS largest difference 0.004 ns, tolerance 0.010 ns

The largest difference is 4 ps, at the slow corner. The check in
``make views`` fails when a difference exceeds 10 ps.

6 Resets
========

Each clock has an active-low reset, asserted asynchronously and released
through a synchronizer in its own domain, so the chip may release it at any
time. Both resets must be held low for at least 64 ns, which is eight clk
cycles and four clk_axil cycles. Table 6 gives what each reset does alone.

.. table:: Table 6. Resets

   ============ ==================================================================================
   Reset        Effect
   ============ ==================================================================================
   rst_n        Resets every clk register. After release the core clears its tables for 256
                cycles, and rxN_tready and READY are first sampled high at the 264th clk edge,
                counting the first edge that samples rst_n high as the first. Frames, segments and
                descriptors in flight are lost, and the DMA must be reset with the core. An
                AXI4-Lite access accepted before the reset is answered SLVERR. The SRAM contents
                are kept.
   rst_axil_n   Resets the AXI4-Lite slave alone. The core keeps receiving, sending and counting.
                A table operation that the engine has not taken is withdrawn, and one that it has
                taken completes with its result discarded.
   ============ ==================================================================================

The two resets may be asserted and released in any order. The core is ready
once rst_n has been released and its table sweep has ended. The full rules
are in the Bearberry-GVA interface specification, sections 7.1 to 7.3.

7 Modes
=======

The block has three modes, set by three static pins. Table 7 gives their pin
values and clock periods. The constraints hold the pins at these values by
case analysis, so the chip must not change them while the block's clocks
run.

.. table:: Table 7. Modes

   ====== ========= ======= ======== ====== ======== ============================================
   Mode   test_mode scan_en mbist_en clk    clk_axil Use
   ====== ========= ======= ======== ====== ======== ============================================
   func   0         0       0        8 ns   16 ns    normal operation
   shift  1         1       0        40 ns  40 ns    scan shift through the 16 chains
   mbist  0         0       1        8 ns   16 ns    memory BIST over all 16 macros
   ====== ========= ======= ======== ====== ======== ============================================

Scan test is entered by raising test_mode, which drives both resets straight
from their pins, and scan_en, which opens every clock gate. Capture pulses are
given with scan_en low at the shift frequency. Scan test is left by lowering
test_mode and scan_en and pulsing rst_n, which also clears the tables.

The BIST mode is entered by raising mbist_en, which holds the core in reset
from edge 5 on, counting the first edge that samples mbist_en high as edge 0. It is left by lowering mbist_en and then pulsing
rst_n, since the core stays in reset until rst_n has been asserted and
released.

8 Test
======

8.1 Scan chains
---------------

Every flip-flop is a scan flip-flop on one of 16 chains, from scan_in[i] to
scan_out[i]. Table 8 gives the chain lengths of release run 10. The chains are
stitched by placement, so their order changes with each layout, and the
chip's test patterns must be generated from the final netlist.

.. table:: Table 8. Scan chains

   ========= ======== ======== ================================================
   Chains    Clock    Length   Contents
   ========= ======== ======== ================================================
   0 to 13   clk      970      clk flip-flops
   14        clk      958      clk flip-flops
   15        clk_axil 119      the AXI4-Lite slave's flip-flops
   ========= ======== ======== ================================================

Both clock pins are driven at 25 MHz in shift, so a full shift takes 970
cycles, or 38.8 us. The 86 spare flip-flops join no chain. No shift path crosses between the two clocks. scan_out is
0 in functional mode and shows the chain ends whenever test_mode is high.

8.2 Memory BIST
---------------

The BIST runs March C- over all 16 macros in parallel while mbist_en is high.
With test_mode low and mbist_en raised after the core has left reset,
mbist_done rises 10,254 clk cycles after mbist_en, and so it does in scan
test with scan_en low while rst_n stays high. With mbist_en already high
when rst_n is released, as on a tester that holds it through the reset,
mbist_done rises 10,259 clk cycles after the release. mbist_fail is valid
while mbist_done is high, and both outputs are 0 while mbist_en is low. After
the test, mbist_en is lowered and rst_n pulsed for at least 64 ns.

``make bist-netlist``, which ``make signoff`` runs, simulates the final
routed netlist with the kit's cell and SRAM models. Table 8a gives its result
on release run 10: without a fault the test ends after 10,254 cycles from
mbist_en and 10,259 from the release of rst_n with mbist_fail low, and with
one stuck-at cell in a FIFO macro (port 2, word 300, bit 5 stuck at 1) or in
a table macro (u_ctx_ram_hi, word 200, bit 40 stuck at 0) it ends with
mbist_fail high. The simulation has zero delay, so it shows function, not
timing.

.. table:: Table 8a. Memory BIST on the final netlist, release run 10

   ========== ============= ========= ============== ========= =======
   Fault      From mbist_en done/fail From rst_n     done/fail Result
   ========== ============= ========= ============== ========= =======
   none       10,254        1/0       10,259         1/0       pass
   FIFO cell  10,254        1/1       10,259         1/1       pass
   table cell 10,254        1/1       10,259         1/1       pass
   ========== ============= ========= ============== ========= =======

9 Power
=======

9.1 Supply taps
---------------

The block takes VDD and VSS from the chip's TopMetal2 straps at five taps for
each rail, one under each strap. For k = 0 to 4 and y\ :sub:`k` = H(2k + 1)
/ 10, the VDD tap is at (W/2 - 20 um, y\ :sub:`k` - 15 um) and the VSS tap
at (W/2 + 20 um, y\ :sub:`k` + 15 um). Table 9 gives the taps of the block.

.. table:: Table 9. Supply taps, y in um

   ===== ========= ========== ========== ========== ========== ==========
   Rail  x (um)    k = 0      k = 1      k = 2      k = 3      k = 4
   ===== ========= ========== ========== ========== ========== ==========
   VDD   887.44    346.368    1,069.104  1,791.840  2,514.576  3,237.312
   VSS   927.44    376.368    1,099.104  1,821.840  2,544.576  3,267.312
   ===== ========= ========== ========== ========== ========== ==========

Each supply pin of the abstract is the part of the block's TopMetal1 strap
under one tap, 12 um wide and 20 um long, centred on the tap. The straps
under the taps run from x = 881.44 to 893.44 um (VDD) and from 921.44 to
933.44 um (VSS), so each tap lies on the centre line of its strap. Appendix A,
Table A2, gives the pin rectangles. The block's other TopMetal1 straps are
not pins, and the chip must not connect to them.

9.2 Via stacks and TopMetal2 straps
-----------------------------------

The chip places a TopVia2 array from each of its TopMetal2 straps down to
the block's supply pin under it, within the pin's rectangle. The array uses
cuts of 0.9 um at a pitch of 1.96 um with 0.5 um of TopMetal1 enclosure, so
a full array over a pin holds 6 by 10 cuts. The block's own grid carries the
current down from TopMetal1.

TopMetal2 over the block belongs to the chip. Where a TopMetal2 strap is wider
than 5 um and runs beside another one for more than 50 um, the two must be
at least 5 um apart. VDD and VSS straps centred on the taps are 30 um
apart at their centres, so each can be up to 25 um wide.

9.3 Power at peak workload
--------------------------

Table 10 gives the block's power at the peak workload of the requirements,
from sign-off's power analysis of release run 10 at the typical corner,
grouped from its per-instance report. The clock network holds the tree's
buffers and delay cells and the clock gates.

.. table:: Table 10. Power at peak workload, typical corner, release run 10

   ===================== ==========
   Part                  Power (mW)
   ===================== ==========
   clock network         10.44
   sequential cells      7.43
   combinational cells   2.66
   macros                1.30
   total                 21.83
   ===================== ==========

Of the total, 14.59 mW is internal, 7.22 mW switching and 0.02 mW leakage,
against 45.07 mW in release 1.0. Nearly every register is clock-gated on its
event, so the power follows the traffic. The memory BIST accesses all 16
macros in every cycle, so the macros then draw an estimated 95 mW, about
five times their share at the peak workload, and the datapath's gated
registers are clocked throughout the test because their enables are open
while the datapath reset is held. Power in BIST and with large frames was
not measured.

10 IR drop and electromigration
===============================

The block's static drop is measured from its ten TopMetal1 taps, each held at
the ideal supply. Its limit is 2% of the supply per rail at 1.25 times the
peak power, or 1.6% at the peak workload. Table 11 gives the figures of
release run 10, with each via array's cuts shared among the solver's
connections in it. ``make signoff`` writes ``ir_drop.txt`` (drop of each
rail by tap region), ``ir_map.png`` and ``supply_em.txt`` (the worst supply
wires and vias of each layer at 1.25 times the peak current) under
``build/gva/reports``.

.. table:: Table 11. Static IR drop and supply EM at the peak workload, release run 10

   ============================= ========== ===============
   Figure                        Value      Rail
   ============================= ========== ===============
   static drop                   0.0944%    VDD
   static drop                   0.0805%    VSS
   worst EM ratio, wires         0.323      VDD (Metal1)
   worst EM ratio, vias          0.041      VSS (TopVia1)
   ============================= ========== ===============

The drop inside the block is in series with the chip's own drop from its
pads to the taps, through its TopMetal2 straps and TopVia2 arrays, so a cell
in the block sees the sum of the two. The chip's budget down to the taps is
its total supply budget less the block's 1.6% at peak. VDD drop and VSS
bounce are limited separately, so the collapse across a cell can reach the
sum of both rails.

11 Spare cells
==============

The layout holds 86 clusters of spare cells for a metal-only change, 688
cells or about 1% of the instances, on a 172 um grid over the standard-cell
area and at least 60 um from the macros and the clock gap. Each cluster has a
scan flip-flop with reset (sg13g2_sdfrbpq_1), a NAND2, a NOR2, an inverter, a
buffer, a MUX2 and two tie-low cells, since one tie cell would drive 14 inputs
against the fanout limit of 8. Every input is tied low, the flip-flop's clock
and reset included, so it is held in reset with its output at 0, and every
output is open. The spares are placed after the scan chains are stitched and
join no chain. Repair leaves them as they are: all but the flip-flops are
marked don't-touch, and repair neither removes nor resizes flip-flops. They
are not part of the synthesized netlist, and the final netlist still proves
equal to the RTL. Appendix B gives their places.

Appendix A. Pins
================

.. include:: integration_pins.rst

Appendix B. Spare cells
=======================

.. include:: integration_spares.rst
