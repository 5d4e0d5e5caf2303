.. =============================================================================
.. 14_release12.rst: release 1.2, segment frees and the clk_axil trunk
.. =============================================================================

====================================================
Release 1.2: segment frees and the clk_axil trunk
====================================================

Release 1.2 mends one fault of the packer that loses frames and routes the
clk_axil trunk at twice the minimum width, as the requirements ask for the
trunks of both clocks. Run 37 built the layout once from the working tree,
and release run 10 (run 38) built it again from a clean clone and signed it
off. Both runs gave the same synthesized netlist and the same final DEF.

Segment frees
=============

The locked testbench's run free_segments sends two 1,452-byte packets of one
camera back to back (371 FIFO words each) and stops pay_* once four or five
of the first packet's six segments have been accepted. The first packet then
holds its 8 slot words and at most 107 payload words, so the second fits
beside it. On release 1.1 the second packet was dropped::

   ERROR: 191180000 ns cycle 23897: port 7 dropped a packet that fitted beside the segments that were left

The packer held one pending free per port, a target address and a count of
the words still to arrive. A segment's last words are still on their way
from the FIFO (three cycles) when the port's next segment is transferred to
issue, and the transfer overwrote the pending free with the new segment's
end. With one port sending, every free of a packet was deferred to its last
segment, and while pay_* was stalled none came back. With several ports
sending, other ports' segments came between and the frees fired in time,
which is why the line-rate runs lost nothing.

Each port now holds two pending frees, the older and the newer. Both count
down as words arrive, the newer count includes the older's words, and a third
free moves the newer into the older's place. The decode of a packet without
payload pushes its free the same way. free_segments passes, and the bench
runs 13 of 13 with it. Synthesis gives 136 more registers (one pending bit,
a 9-bit target and a 7-bit count for each port).

The sign-off command allows twelve bench runs, and free_segments made
thirteen, so the random run with seed 2 left the list. The coverage (97.90%
of lines, 97.98% of branches) and the mutants caught (27 of 30, 15 of 20)
were measured with all thirteen runs and with either random seed alone, and
came out the same.

Sign-off's mutants check gives one new survivor, 97, which drops port 6's
older free. free_segments picks four ports at random and missed port 6 with
the bench's seed. ``make mutant-test-97`` drops the older free of each port
in turn and runs free_segments over seeds 1 to 16. Table 1 gives the seeds
that fail. With seeds 1 and 2 alone four ports escape and the target fails.
``make bench-free-seeds`` passes the same 16 seeds on the RTL. The
equivalence proofs of survivors 28 (30) and 100, the free pointer guarantee
and the open-tool proofs of 26, 90 and 108 were run again on the changed
packer and pass.

.. table:: Table 1. Seeds of free_segments that fail with a port's older free dropped

   ==== ===============================
   Port Failing seeds of 1 to 16
   ==== ===============================
   0    15
   1    1, 2, 3, 5, 7, 14, 16
   2    1, 4, 6, 7, 10 to 16
   3    2 to 5, 8 to 12, 14, 15
   4    4 to 8
   5    6, 8, 9, 10, 13, 15
   6    3, 12, 16
   7    1 to 4, 6, 8 to 11, 13
   ==== ===============================

clk_axil trunk
==============

The clock tree stage gave the double-width rule to the clk pin net and the
clk trunk, spine and ribs only. It built the clk_axil tree without a rule,
and the delay cells that pad the clk_axil root were inserted without one
too. The trunk check fell back to clk when no clock was named, and ``make
signoff`` named none.

The stage now gives the rule to the clk_axil pin net, the nets of its pad
cells and the nets of its first two buffer levels, after the tree is built
and again after each pad cell. The ECO gives it to any trunk net that a trim
cell adds. The trunk check runs for clk and for clk_axil, treats the pad and
delay cells at a clock's pin as part of its level, and fails when no clock
is named. On run 37's final DEF with the rule taken off the five clk_axil
trunk nets it failed::

   FAIL clk_axil_pad24816      2 segments (71.2 um) below 2.0 times the minimum width away from pins, 8 tapers at pins
   FAIL clknet_leaf_0_clk_axil 5 segments (71.8 um) below 2.0 times the minimum width away from pins, 6 tapers at pins

Release run 10 passes it on both clocks, 4 clk nets and 5 clk_axil nets.
The clk_axil root buffer drives one leaf buffer over 8 um, and every segment
of that net lies within the check's 3 um of a pin, so the check counts it as
pin tapers. The check cannot tell a narrow net of that length from a wide
one.

Release run 10
==============

Release run 10 (run 38) built the layout from a clean clone of commit
7f10e05 into an empty build folder and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. The relief took the route stage from 1 track to 0
(21 nets kept to Metal4 and above), and detailed routing was clean. The ECO
trimmed the tree in its first round (9 buffers resized, 5 cells added) and
read 0.429 ns of skew in its last two rounds. The sign-off command ended::

   SIGNOFF PASS gva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed: scan shift, four-state reset on the RTL and the
final netlist, the memory BIST on the final netlist, floorplan, clock, trunk
width of both clocks and supply EM. Table 2 compares it with release run 9.

.. table:: Table 2. Release run 9 against release run 10

   ================================================ ============ ============
   Figure                                           Run 35       Run 38
   ================================================ ============ ============
   cells after synthesis (sign-off size)            50,192       51,118
   overflow before the relief / at detailed routing 3 / 0        1 / 0
   nets kept to Metal4 and above by the relief      48           21
   detailed routing in the route stage              221 s        255 s
   ECO round 0, flow's setup slack                  +0.465 ns    +0.344 ns
   trim: buffers resized / cells added              22 / 63      9 / 5
   hold buffers in the ECO                          242          245
   skew, slow / typ / fast                          0.382 /      0.434 /
                                                    0.244 /      0.270 /
                                                    0.161 ns     0.173 ns
   latest sink, slow                                2.358 ns     2.447 ns
   worst FIFO group, slow                           0.170 ns     0.177 ns
   clk_axil mean ahead of clk, slow, flow's         0.040 ns     0.153 ns
   extraction
   setup / hold slack at sign-off                   +0.471 /     +0.438 /
                                                    +0.080 ns    +0.054 ns
   power at the workload, typical                   21.93 mW     21.83 mW
   clock network power                              10.61 mW     10.44 mW
   static drop, VDD / VSS                           0.0757% /    0.0944% /
                                                    0.0729%      0.0805%
   worst supply EM, of the derated limit            0.575        0.323
   standard cells in the final layout               72,170       72,818
   wire length                                      7.607 m      7.832 m
   reset recovery / removal slack, slow             +4.37 /      +4.79 /
                                                    +1.47 ns     +1.42 ns
   ================================================ ============ ============

The skew stays within the aim of 0.45 ns, but it is 0.052 ns wider than in
release run 9 and the trim did less. The latest sinks are port 0's FIFO
entry registers on tap 20 (2.447 ns), the earliest packer and engine
registers on tap 0 and FIFO macro 6's clock pins (2.012 to 2.016 ns). The
clk_axil mean leads the clk mean by 0.153 ns at the slow corner on the
flow's extraction (0.134 ns on sign-off's), against the tree stage's aim of
0.05 ns. The pad cells stopped 0.039 ns short of the aim
at the tree stage, and the flow's own figures put the lead at 0.082 ns after
the tree, 0.271 ns after that stage's repair, 0.195 ns at global route and
0.152 ns after the ECO. The cause of the growth in the repair was not traced.
The earliest sinks are clk registers, so the lead does not set the skew.

The worst supply EM segment moved to a Metal1 pin shape in the middle of the
block (572.87, 1,262.52 um) at 0.323 of the derated limit. The static drop
rose with the new placement but stays far inside 1.6%.

``signoff run --release`` first ran at commit 908d302, which adds the
figures, and its lock check failed::

   fail files: 1 of 7 locked files are missing or changed: tb/bench.mk

The bench-free-seeds target had been added to the locked bench include. It
was stopped, the target moved beside mutant-test-97 (commit 7bd904f), and
the run at 7bd904f from a clone beside the locked files ended::

   PASS  lock         3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gva: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 is therefore commit 7bd904f. CI from a fresh clone of 7bd904f
with an empty HOME passed 8 of 8 steps in 24.3 minutes beside it, and its
synthesized netlist and placed DEF are those of release run 10.

What was not checked: the router's crosstalk estimate gives 0.70 to 0.76
of the supply on the core reset root and on repair nets of the BIST reset
(design review DR-38, still open). Power in BIST and with large frames was
not measured. The narrow-net case of the trunk check above is a limit of the
check, not a fault found in the layout.
