.. =============================================================================
.. specification.rst: design specification, floorplan and clocking
.. =============================================================================

==================================
Bearberry-GVA design specification
==================================

1 Design
========

Bearberry-GVA (module ``gva``) collects the GigE Vision Stream Protocol
(GVSP) traffic of eight 1000BASE-T MACs for the host DMA of a frame grabber.
It is one flat block in IHP SG13G2 with 16 SRAM macros and a planned 32,000
standard cells, clocked at 125 MHz and signed off at one level. Its ports,
registers and ordering rules are given in the Bearberry-GVA interface
specification. This document describes how the block meets them.

A received frame passes through the block in the following steps.

1. The parser of its MAC port checks the Ethernet, IPv4 and UDP headers,
   extracts the extended-ID GVSP header and writes the frame into the port's
   payload FIFO while it arrives, as an 8-word slot followed by the payload.
   At the last byte the parser commits the frame and pushes the parsed header
   into the port's header queue, or rolls the frame back.
2. The arbiter grants one queue head or one host table operation at most once
   in 8 cycles. The grant frees the queue entry.
3. The context engine matches the header to one of 256 streams, reads and
   updates the stream's context and window bitmap, and decides whether the
   packet is accepted and whether it closes or completes a block. The decision
   is written into words 0 to 3 of the packet's slot and is offered to the
   packer at the same time.
4. The packer takes the packets of each port in arrival order and the ports in
   turn, one segment of at most 256 bytes at a time. A segment leaves as a
   placement descriptor on desc_* and its payload on pay_*.
5. The packer frees the FIFO words of each segment once it has read them.

The payload FIFO is therefore also the packer's command store, and a header
needs its queue entry only until its grant. Configuration, table operations
and counters are reached through an AXI4-Lite slave in the ``clk_axil``
domain, and a March C- controller tests all 16 macros while mbist_en is high.

2 Units
=======

Table 1 lists the units, one module per file, with the registers of all
instances together as counted by the first synthesis at HDR_DEPTH = 1
(runs 1 and 2 of the run records). The wrappers' registers are counted with
the unit that holds them.

.. table:: Table 1. Units

   ================ ===== ======================================================= =========
   Module           Count Function                                                Registers
   ================ ===== ======================================================= =========
   gva_rx_parser    8     header checks, GVSP extraction, word packing, commit    2,368
   gva_payload_fifo 8     pointers, port A priority, slot writes, reads, and      2,504
                          gva_fifo_ram (2P macro, read registers, BIST compare)
   gva_header_queue 8     HDR_DEPTH entries of 176 bits                           1,424
   gva_arbiter      1     round robin over 8 queue heads and the host             275
   gva_engine       1     match, context and bitmap stages, sweep, host           1,594
                          operations, and 8 gva_table_ram (1P macro, read
                          register, BIST compare)
   gva_packer       1     segment scheduler, 32-word read-ahead, bypass, 64-bit   3,744
                          packing
   gva_desc_out     1     descriptor FIFO of 8 beats and skid buffer              665
   gva_axil_slave   1     AXI4-Lite protocol in clk_axil                          114
   gva_regs         1     configuration, table operations, read answers           205
   gva_counters     1     40 counters of 32 bits and their registered read mux    1,549
   gva_mbist        1     March C- controller                                     40
   gva_clock_gate   333   sg13g2_slgcp_1 with test enable                         0
   gva_reset_sync   3     reset synchronizer with test bypass and BIST hold       9
   gva_sync_bit     4     two-stage synchronizer                                  8
   ================ ===== ======================================================= =========

The block has 49,648 cells and 14,493 registers after synthesis at
HDR_DEPTH = 1, against a planned 32,000 cells. The difference lies in the
units: the read-ahead ring alone holds 1,024 registers (a 16-word ring gave
7.37 bytes per cycle, below the 8 that the payload stream needs), and every
parser, FIFO controller and queue entry is repeated eight times. The planned
size is therefore corrected to the measured one, and the design is neither
padded nor cut. HDR_DEPTH is 1, the depth nearest the planned size among those
at which the workload run loses no frame (section 7.3). Layout adds the clock
and scan_en trees and the hold delay cells at the SRAM inputs (section 11).

Release 1.1 synthesizes to 50,208 cells and 14,521 registers. The macro
wrappers hold 16 read records more (section 15.3), and 333 clock gates stand
where release 1.0 had 184 (section 15.2); the Count column gives release
1.1's instances.

3 Receive path and payload FIFO
===============================

3.1 Frame layout
----------------

An admitted frame takes a slot of 8 words in the FIFO of its port, followed by
its payload rounded up to whole words. Addresses wrap modulo 512. Table 2
gives the slot words. The engine's words use the layout of
``gva_pkg::result_words``, and the payload starts with its first byte in bits
7:0 of the first payload word.

.. table:: Table 2. Slot words of one frame

   ==== ========== ========================================================
   Word Written by Content
   ==== ========== ========================================================
   0    engine     31 accept, 30 complete, 29 close, 28 zero,
                   27:8 received count, 7:0 stream
   1    engine     missing count of the CLOSE
   2    engine     closed block ID, bits 63:32
   3    engine     closed block ID, bits 31:0
   4    parser     31:28 GVSP format, 27:11 zero, 10:0 payload length
   5    parser     block ID, bits 63:32
   6    parser     block ID, bits 31:0
   7    parser     packet ID
   ==== ========== ========================================================

The parser writes at most one word every 4 cycles, since the MAC delivers at
most one byte per cycle. It pulses write_start with the first byte of a frame,
and the FIFO then records the frame's slot address and reserves words 0 to 3
for the engine. Word 4 follows once the format and UDP length are known,
words 5 to 7 once the block and packet IDs are complete, and then the payload
words. A frame is admitted word by word while the FIFO has room. When the
write pointer would reach the free boundary the word is not written, the frame
is marked as overflowed and it is rolled back at its end, as is a frame that
fails a check or finds its header queue full (the Bearberry-GVA interface
specification, section 3.2). write_commit moves the committed pointer to the
write pointer, and the header is pushed with the slot address in the same
cycle.

3.2 Port sharing
----------------

Port A of the macro serves three requesters in fixed priority: the engine's
slot words, then the parser's words, then the packer's reads. Port B serves
only the packer. The FIFO keeps a write buffer of at least 2 words, because a
slot write takes port A for 4 cycles and the parser sees no back-pressure.
The packer reads only committed words, so a read and a write do not meet on
one address.

The engine's slot write is a single pulse of slot_write_valid in cycle 8 of
the grant (section 4.1), with slot_write_port and slot_write_address valid in
that cycle only. The FIFO of that port writes the 4 words into the slot in the
4 cycles that follow and then pulses command_stored. slot_write_data comes
from the engine's result register, which holds it until cycle 7 of the next
slot, so a FIFO needs to capture only the slot address and can take the words
from the bus.

3.3 Reads and freeing
---------------------

The packer reads a FIFO by credits. It loads a read address when it starts
on a frame and then grants 0 to 2 words per cycle. The FIFO keeps the read
address and the credits left, and in each cycle it reads the next word
through port B and, when no write holds port A, the word after it through
port A. A grant in cycle t is registered at the FIFO input and served from
cycle t + 1, and a word served in cycle s reaches the packer in cycle s + 3,
after the macro, the read register in ``gva_fifo_ram`` and the FIFO's output
register in the central column. Words return in address order, two at most
in each cycle.

The packer moves the free boundary after each segment, not only after the
last segment of a frame. Section 7.5 shows that freeing whole frames overflows
the FIFO. A segment's last words are still on their way when the port's next
segment starts, so each port holds two frees, and each segment's words are
given back once its own last word has arrived. It frees a slot no earlier than the cycle after the slot's
command_stored pulse, so that no engine write lands in freed words. A
discarded packet is freed without its payload being read.

4 Context engine
================

4.1 Pipeline
------------

The arbiter grants a queue head or a host operation at most once in 8
cycles, in round robin over the eight ports and the host. Table 3 gives the
engine's cycles after a grant in cycle 0. The table macros take an address in
one cycle and present registered data two cycles later, so no logic follows a
macro output in the cycle in which it appears.

.. table:: Table 3. Engine pipeline

   ===== ============================================================ ==========================
   Cycle Header                                                       Host operation
   ===== ============================================================ ==========================
   0     grant, header registered from the queue head, entry freed    request registered
   1     hash to both match ways                                      MATCH_READ address,
                                                                      MATCH_WRITE write
   2     match data registered
   3     tag compare of both ways (way 0 first), port check, stream   CONTEXT_READ address
         to both context halves
   4     context data registered
   5     block check and packet checks except the duplicate test,     BITMAP_READ address
         forced window base, stream to all four bitmap banks
   6     four bitmap words registered
   7     duplicate test, set bit, full-word test of all four words,
         advance over all consecutive full words, completion
   8     context and bitmap write-back, command to the packer, slot   STREAM_CLEAR write,
         write to the FIFO, events to the counters                    result to the registers
   ===== ============================================================ ==========================

The next grant can come in cycle 8. Its context read is in cycle 11 and its
bitmap read in cycle 13, after the write-back in cycle 8, so a second header
of the same stream sees all changes of the first through the SRAM with no
bypass. Each macro port is used in one fixed cycle of the slot for reads and
in cycle 8 for writes (cycle 1 for the match ways), so two slots do not meet
on a macro. A host operation takes a separate slot, and the order of headers
and host operations at the engine is their grant order.

The update of cycle 7 fits in one cycle because the four full-word tests
work in parallel on the words with the new bit set, and the advance is the
number of full words in a row from the base bank. Completion needs no search
of the window: accepted packet IDs are distinct and none lies above LAST once
the trailer is in, so the block is whole when RECEIVED reaches LAST + 1, and
cycle 6 registers that comparison. Cycle 5 computes the forced window base
and the mask of banks to clear, so cycle 7 only applies it.

4.2 Context and window
----------------------

The context of Table 8 of the Bearberry-GVA interface specification, section
4.2, is split over two macros, with bits 63:0 (flags, BASE, LAST and
RECEIVED) in the low half and the block ID in the high half. The window holds the four
64-bit words BASE to BASE + 3. Packet ID bits 7:6 select the bank and bits 5:0
the bit, so all four banks are read at the stream's address, and a window
advance or a forced advance clears the leaving words in the same write. The
decision rules, the stale distance of 16 and the completion test are those of
section 4.3 of the interface specification. Packet IDs of 2\ :sup:`20` - 1
or more are discarded, which keeps BASE within 14 bits and LAST, RECEIVED
and the missing count within 20 bits.

Two of these rules follow from cases that failed in earlier forms. A forced
advance keeps the block open, and the packets that it skips are counted as
missing when the block is closed, so one lost packet does not close a long
block while most of it is still arriving. Such a block cannot complete,
because its count stays below LAST + 1, and its CLOSE reports the loss. A camera that restarts its block
count needs STREAM_CLEAR, which software issues before the restart, because a
restart to a block ID 1 to 16 below the current one is stale.

After ``rst_n`` the engine writes zero into all 256 words of its eight macros
in 256 cycles, all macros in parallel, and then raises core_ready, which makes
the ports ready.

5 Packer
========

5.1 Commands and bypass
-----------------------

The engine presents a command (port, header and decision) in cycle 8 for
each header, accepted or not. The packer counts, for each port, the commands
whose slots have been written and that it has not yet taken, and it takes the
packets of one port in arrival order. When the packer is idle, no port holds
a stored command, and the command's port has no older packet waiting, the
packer takes the command straight from the engine in cycle 9. It then
ignores that packet's command_stored pulse and skips the slot words when it
reads the payload. This bypass keeps the header latency within its limit
(section 7.4). In all other cases the packer reads the 8 slot words from the
FIFO before the payload.

5.2 Segments
------------

An accepted packet with payload leaves in segments of at most 256 bytes, 32
beats. The packer takes one segment from each port with a ready packet in
turn. For each packet it sends a CLOSE before the first placement, one
placement (2 beats on desc_*) before each segment's payload, and a COMPLETE
after the last placement, as the interface specification requires in section
5.3. A discarded packet sends only its CLOSE, if it has one. The payload is
packed from 32-bit words into 64-bit beats, and pay_tkeep marks the bytes of
the last beat. pay_* leaves through a skid buffer. Descriptors pass through
``gva_desc_out``, a FIFO of 8 beats and a skid buffer. A full FIFO stops only
the staging of new descriptors (the pick of a segment and the decode of a
CLOSE or COMPLETE). It never stops the payload of a segment whose placement
is already staged, because the payload path does not look at the FIFO. The
payload of a segment never leads its placement. Its first beat is accepted on
pay_* only after the placement's first beat has been accepted on desc_*
(section 5.3).

The packer stages a COMPLETE with the placement of the packet's last segment,
before that segment's payload has been read. ``gva_desc_out`` therefore holds
a COMPLETE or CLOSE at the head of its output stage until the payload of
every placement ahead of it has been accepted. It counts a placement when the
placement's first beat leaves the FIFO for the output register or skid
buffer, and uncounts it when a pay_tlast beat is accepted. Both changes take
effect at the same edge. An event passes into the output register only while
the count is zero. The count is a register, so an event is valid on desc_* at
the earliest two cycles after the cycle in which the payload beat that it
waited for was accepted. A placement ahead of the event is always counted in
time, because its second beat leaves the FIFO at least one cycle after its
first. Placements are not held.

A held event cannot stop the payload that it waits for. Every counted
placement is in the output stage ahead of the event or has left the block.
The one in the output register leaves as soon as desc_tready is high, and the
payload of every placement that has left drains with pay_tready alone. The
count is bounded by the segments that the packer has picked and whose payload
has not ended. These are at most 4 in the segment queue, the segment being
sent and two beats in the payload register and skid buffer, so the count never
exceeds 7. An assertion checks the bound and that no pay_tlast is accepted
while the count is zero.

The FIFO depth is set by the read-ahead, not by the hold. The packer picks a
segment only while its segment queue of 4 has room, and each pick stages one
placement of 2 beats. The 8 beats of the FIFO therefore take the placements of
a full segment queue behind a held event, so the packer keeps reading ahead
while the event waits. A further event staged behind them stops the pick
until the FIFO drains, which delays the read-ahead but cannot stop payload.

5.3 Read-ahead
--------------

A segment is read through both ports of its FIFO. A FIFO whose MAC port is
receiving at line rate loses one port A cycle in four to parser writes, and 4
cycles per frame to slot writes. The packer collects the words in a
read-ahead ring of 32 words. It grants credits for one segment at a time, and
once the credits of the current segment are granted it moves on to the next
segment, which comes from another port whenever another port has a packet. A
segment starts when its placement has left the block and its first 16 words
(or all of them) stand in the ring. The 16 words cover the port A cycles that
its FIFO loses while it drains (section 7.2), and the 16 further words of the
ring let the next segment's first words arrive while the current one drains.
When only one port has packets, the packer may leave idle cycles between
segments, but not within a segment while pay_tready is high.

6 Memories
==========

Table 4 lists the 16 macros, where 2P is RM_IHPSG13_2P_512x32_c2_bm_bist and
1P is RM_IHPSG13_1P_256x64_c2_bm_bist. The floorplan finds them by the
instance names given. The bit-mask pins are tied high, A_DLY and B_DLY are
tied to 1, and each BIST_CLK pin shares the clock net of its port. Each macro
sits behind a wrapper that registers its read data at the macro and holds the
BIST compare stage (section 15.3).

.. table:: Table 4. SRAM macros

   ===== ===== ============================= =================== ======= =============================
   Count Macro Instances                     Use                 Address Port usage
   ===== ===== ============================= =================== ======= =============================
   8     2P    g_port[N].u_fifo.u_ram        payload FIFO of     word    A: slot writes, parser
                                             port N                      writes, packer reads.
                                                                         B: packer reads
   2     1P    u_engine.u_match_ram0, 1      match ways 0, 1     hash    read and MATCH_WRITE in
                                                                         cycle 1
   2     1P    u_engine.u_ctx_ram_lo, _hi    context bits 63:0   stream  read in cycle 3, write in
                                             and 127:64                  cycle 8
   4     1P    u_engine.u_bitmap_ram0 to 3   bitmap banks 0 to 3 stream  read in cycle 5, write in
                                                                         cycle 8
   ===== ===== ============================= =================== ======= =============================

In functional operation the FIFO's B_WEN is tied low and B_DIN to zero. The
BIST pins of all macros are driven by their compare stages.

7 Throughput and latency
========================

7.1 Header rate
---------------

The smallest well-formed frame carries 14 bytes of Ethernet, 20 of IPv4, 8
of UDP and 20 of extended-ID GVSP header, and with the FCS it is 66 bytes
long. A 64-byte frame therefore cannot carry a header. The peak workload adds
4 to 8 bytes of random payload, so with preamble and inter-frame gap a frame
takes 90 to 94 byte times, and eight ports deliver one header every 90 / 8 =
11.25 to 11.75 cycles (about one per 11.3). The engine takes one every 8
cycles, so it is busy 71% of the time at most, and the rest of its slots
serve host operations and a backlog.

7.2 Payload rate
----------------

Eight ports at line rate with 1,500-byte IP packets carry 1,452-byte payloads
in 1,538 byte times each, which offers 8 x 1,452 / 1,538 = 7.55 bytes per
cycle. The packer moves one 8-byte beat per cycle, so it has 6% to spare. A
packet takes 182 beats in 6 segments, and eight packets take 1,456 of each
1,538 cycles, so the packer may lose at most 82 cycles in 48 segment changes,
1.7 cycles per change on average.

Within a segment the buffer must make up for port A. In the 32 cycles of a
256-byte segment port B delivers 32 words and port A at least 32 - 8 - 4 = 20,
after 8 parser writes and one slot write. The segment needs 64 words, so it
falls short by at most 12 words, which the first 16 words in the ring cover.
Those words take at most 8 cycles to read and 4 to arrive, so they are read
within the last 16 cycles of the previous segment.

At the peak workload the packer must retire a packet every 11.25 cycles on
average. Reading its 8 slot words and 1 or 2 payload words through both ports
takes 5 cycles, so the reads of one packet overlap the output of the one
before.

7.3 Header queue depth
----------------------

A queue entry is freed at its grant. A head waits at most for one grant of
each of the eight other requesters (seven ports and the host), 8 x 8 = 64
cycles. Two frame ends on one port are at least 86 byte times apart (a frame
with no payload), so with the engine enabled a header is granted before the
next header of its port arrives, and HDR_DEPTH = 1 loses no frame. A deeper
queue only holds a longer backlog while ENGINE_EN is 0. HDR_DEPTH is
therefore 1.

7.4 Header latency
------------------

Table 5 gives the path from a header at its queue head, with the engine
and packer idle, to its first placement beat on desc_tdata.

.. table:: Table 5. Header latency

   ============================================================== ====== ======
   Step                                                           Cycles Cycle
   ============================================================== ====== ======
   header at the queue head                                                -1
   arbiter grant, header registered by the engine                 1      0
   engine cycles 1 to 8, command out                              8      8
   packer registers the command (bypass)                          1      9
   port choice registered                                         1      10
   placement built and pushed into ``gva_desc_out``               1      11
   skid buffer to desc_tdata                                      1      12
   total                                                          13
   ============================================================== ====== ======

This meets the limit of 13 cycles exactly, and the limit applies to the
placement. A COMPLETE staged behind it waits for the segment's payload
(section 5.2). The placement's second beat leaves in cycle 13, the first
payload beat follows at the earliest 5 cycles later, the last of N beats
N - 1 cycles after that, and the COMPLETE is valid 2 cycles after the last
beat, so its latency is 20 + N cycles (52 for a 256-byte segment). The packer's port choice is
registered because the round-robin pick and the 8:1 field mux did not fit
one cycle at the slow corner. Before the queue head, the parser holds the
header for 7 cycles after the frame's last byte until the last payload word
is in the FIFO and the FIFO has reported that it fitted, so a frame's first
placement leaves 20 cycles after its last byte. The bypass does not apply
while the packer is busy, and the latency then includes the wait for the
packer, which the limit does not cover.

7.5 FIFO occupancy
------------------

A 1,452-byte frame takes 8 + 363 = 371 words (1,484 bytes) of the 511 that
can be in use, since one of the FIFO's 512 words is kept unused. When
the frames of all eight ports end in the same cycle, the port served last
starts its first segment after 7 segments of 32 beats, at about cycle 234. Its
next frame starts 24 cycles after the last one ended (FCS, gap and preamble)
and its payload about 86 cycles after it, at one word every 4 cycles. The port
then holds 371 + 8 + (234 - 86) / 4 = 416 words, and 424 words (1,696 bytes)
at the end of its first segment. From then on it loses 64 words and gains 64
in each round of eight segments (256 cycles), so 87 words remain free. The
FIFO would overflow only if that first segment ended after cycle 614,
when 371 + 8 + (614 - 86) / 4 = 511.

Freed per segment, the FIFO holds little more than one frame. Freed only
after a whole frame, it must hold the drained frame until its sixth segment,
about 1,450 cycles after its first, while the next frame arrives. It then
needs about 720 words, and the FIFO overflows.

Short frames behind a long one on the same port wait in the FIFO with their
slots while the long frame drains, and they no longer need queue entries. At
one minimum frame per 90 cycles they add 10 words per 90 cycles, less than the
64 words per 256 cycles that the port's segments free.

7.6 Figures
-----------

Table 6 gives the performance figures that the testbench measures, with their
limits.

.. table:: Table 6. Performance figures

   ======================= =========== ===================================================
   Figure                  Limit       Condition
   ======================= =========== ===================================================
   lost frames             0           peak workload, frames of known streams
   cycles between grants   at most 8   each queue holding a header
   header latency, cycles  at most 13  engine idle, queue head to first placement beat
   payload bytes per cycle at least 8  within segments, eight ports receiving 1,448-byte
                                       payloads at line rate, pay_tready high
   ======================= =========== ===================================================

8 Clocks
========

The block has two clocks. ``clk`` runs at 125 MHz (8.0 ns) and clocks all
units but the AXI4-Lite front end. ``clk_axil`` is divided by two from ``clk``
outside the block and arrives with its rising edges aligned to those of
``clk``. The constraints create each clock on its port and time the paths
between them as synchronous, so a transfer between the domains has one clk
period (8 ns) from launch to capture. The clk_axil tree is padded at its root
to the mean arrival of clk (section 13), so the two trees share one skew
budget.

The signals that cross between the domains are registered on both sides. The
access handshake between ``gva_axil_slave`` and ``gva_regs`` has four phases,
so a request that is high at two clk edges is taken once. core_ready reaches
clk_axil through a two-stage synchronizer. The rst_axil_n pin reaches clk
through u_axil_reset_seen, two clk stages that take the pin as data because
it falls asynchronously (section 9.3).

In scan shift both clock ports are driven at 25 MHz (40 ns). The two domains
lie on separate scan chains (section 15.1), so no shift path crosses between
them.

9 Resets
========

9.1 Behaviour
-------------

Each clock has an active-low reset, which ``gva_reset_sync`` turns into a
clocked copy for its domain. The pin clears the two synchronizer stages and
held_n at once. held_n is sampled by two further flip-flops, and the last of
them (clocked_n) drives the reset of every register of the domain, so the
reset is asserted and released on a clock edge. Only the flip-flops of
``gva_reset_sync`` and ``gva_sync_bit`` change asynchronously. The assertion
reaches the registers at the second clock edge after the pin falls, or at the
third when the pin falls within the setup window of the first edge. The
release reaches them at the fifth edge after the pin rises, or at the sixth,
counting two synchronizer stages, held_n, which applies the BIST hold, and
the two stages of the copy. test_mode selects the pin in place of clocked_n
for scan test.

``rst_n`` resets all clk registers. The engine then sweeps its tables for 256
cycles, so rxN_tready and READY are first sampled high at the 264th clk edge
after the release (the Bearberry-GVA interface specification, section 7.1). The
AXI4-Lite slave keeps running and sees core_ready fall through its
synchronizer. It answers an access that it accepted before the reset with
SLVERR and accepts no new one until READY, within the limits of section 9.3.
The SRAMs keep their contents, and the sweep clears the tables.

``rst_axil_n`` resets the AXI4-Lite slave alone. The core sees it through
u_axil_reset_seen, which takes the pin through two clk stages of its own
(section 9.3), so the core ignores requests from the second or third clk edge
after the assertion until the second or third clk edge after the release. The register file then withdraws a host
operation that the arbiter has not granted and marks a granted one, whose
result it drops when the engine delivers it in cycle 8 of the slot. The mark
is a register, so it does not depend on the length of the reset. An operation
whose result arrives before the core sees the reset keeps its result and sets
OP_DONE. The core_ready synchronizer of the slave starts at zero after its
reset, so its first request reaches the core after the core's view of the
reset has fallen.

With both resets asserted, each behaves as above while it is low. The core's
copy of rst_axil_n is reset with the core, so a register file that leaves
reset finds no operation to withdraw, and the core is ready once ``rst_n`` has
been released and the sweep has ended, in whatever order the resets end.

9.2 Minimum length
------------------

A reset needs both clocks. The clocked copy falls only on an edge of its
clock, and held_n keeps it low until five or six edges after the pin rises,
so the registers of a domain see a reset of any length once its clock runs.
Both clocks must therefore run while either reset is low and for at least six
edges of their own after its release. clk_axil is divided from clk, so a
stopped clk stops both domains, and the block answers nothing until both run
again.

The specification's minimum is 64 ns for both resets (the Bearberry-GVA
interface specification, sections 7.1 and 7.2). That is eight clk cycles, one
grant slot and four clk_axil periods. The clocked copy of ``rst_n`` is low by
the third clk edge (24 ns) and that of ``rst_axil_n`` by the third clk_axil
edge (48 ns), so both are asserted within the minimum. The minimum also spans
a whole grant slot, so a host operation granted before ``rst_axil_n`` ends
within the reset, and the register file keeps the decision to drop its result
in a register. The other domain sees ``rst_n`` through READY, which is first
sampled high at the 264th clk edge after release, and ``rst_axil_n`` through
u_axil_reset_seen, which stays low until the second or third clk edge after
release. A
reset of the minimum length can begin in each cycle of a grant slot and of a
clk_axil period, which is how the testbench applies it.

9.3 Resets across the clock domains
-----------------------------------

The two clocks are related and every path between them is timed. A register
that its reset clears between two edges changes at a moment that no timing
check sees, and a register that samples it then can capture a mix of old and
cleared bits or go metastable. Every register of the block therefore takes
the clocked copy of its domain's reset, so its clear is timed like any other
change, within its domain and towards the other. The registers that the other
domain samples are in addition cleared through their D inputs. Signals that
change on the reset pin reach a register only through a two-stage
synchronizer. Table 7 lists the registers read across the domains and every
synchronizer, with its reset.

.. table:: Table 7. Registers read across the clock domains, and synchronizers

   ======================== ======== ================================= ====================================
   Register                 Domain   Cleared by                        Read by
   ======================== ======== ================================= ====================================
   access_request           clk_axil clocked rst_axil_n, through D     the register file, one edge later
   access_write             clk_axil clocked rst_axil_n, through D     the register file, with the request
   access_address,          clk_axil no reset, loaded with a request   the register file, with the request
   access_write_data,
   access_strobe
   access_acknowledge       clk      clocked rst_n, through D          the slave, one edge later
   access_error             clk      clocked rst_n, through D          the slave, with the acknowledge
   access_read_data         clk      clocked rst_n, through D          the slave, with the acknowledge
   core_ready (engine)      clk      clocked rst_n                     u_core_ready_sync
   u_core_ready_sync        clk_axil clocked rst_axil_n                the slave's ready and answer logic
   u_axil_reset_seen        clk      clocked rst_n                     the register file
   u_mbist.u_enable_sync    clk      clocked rst_n of u_bist_reset     the BIST controller, from mbist_en
   ======================== ======== ================================= ====================================

u_mbist.u_enable_sync takes the mbist_en pin, u_axil_reset_seen takes the
rst_axil_n pin as data, and the reset synchronizers take their pins. No
register that changes at a reset pin is read by another domain, and every
stage of a reset synchronizer but its last feeds the next stage alone.

The assertion of ``rst_n`` reaches the clk_axil domain through core_ready. The
core runs normally until its clocked copy falls at the second or third clk
edge after the assertion, and core_ready falls with it. The slave's
synchronizer passes it on, so awready, wready and arready fall at the third
clk_axil edge after the assertion, or at the fourth. The register file's
acknowledge, error and read data are cleared one clk edge after the copy
falls. The slave answers SLVERR, with read data 0, whenever it decides a
response while its view of core_ready is low, and it then withdraws its
request. Only a response given at one of the first three clk_axil edges after
the assertion (four, with the extra edge) can still be the normal one, with
the values from before the reset.

The assertion of ``rst_axil_n`` reaches the clk domain through
u_axil_reset_seen, which takes the pin as data. The core ignores the request from the
second or third clk edge after the assertion. The slave's copy falls at the
second or third clk_axil edge, and the request and its write flag are cleared
one clk_axil edge later, by which time the core has ignored them for at least
one clk_axil period. bvalid and rvalid are gated with the ``rst_axil_n`` pin at
the port, so they are low throughout the reset as AXI requires, while the
slave's own state follows its copy. A write that the core commits in the
first two or three clk edges is whole, because the address and data registers
hold their values through the reset.

The gating makes rst_axil_n to axil_bvalid and axil_rvalid a combinational
path, which the constraints must time as a port-to-port path.

9.4 Core reset distribution
---------------------------

The clocked copy of ``rst_n`` reaches 9,678 reset pins (9,713 loads with the
logic inputs that read it, the reset terms of the clock gates' enables among
them) in one clock cycle, so it is distributed by a
tree that placement builds by region, like a clock tree, before any repair.
The loads are halved at the median of their wider extent until each group
holds at most 8 within 150 um (half-perimeter), and a buffer at the centre of
each group drives it. The buffers are grouped the same way within 400 um and
then 1,200 um, and the last level spans the die. Each buffer is the smallest
of sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 whose estimated load (pins and
a star of wire from its place) stays below 0.2, 0.4 or 0.8 pF, which gives
edges of about 0.3 ns at the slow corner. A root buffer beside the test
multiplexer that selects the pin in scan test drives the top level. Table 7a
gives the levels of release run 10.

.. table:: Table 7a. Levels of the core reset tree

   ===== ======== ============= ============================================
   Level Buffers  Group reach   Loads of a buffer
   ===== ======== ============= ============================================
   1     1,268    150 um        reset pins and reset-reading logic inputs
   2     168      400 um        level 1 buffers
   3     21       1,200 um      level 2 buffers
   4     3        the die       level 3 buffers
   root  1        beside the    the 3 level 4 buffers
                  multiplexer
   ===== ======== ============= ============================================

Every reset pin is reached through exactly five buffers. The buffers and
their nets are kept from repair, which would otherwise chain small buffers by
timing alone, and the nets above level 2, which run for hundreds of microns,
are routed at twice the width and spacing. The recovery and removal checks of
the sign-off timing cover the tree at both corners. On release run 10, timed
on sign-off's extraction from u_core_reset.clocked_n, the worst recovery
slack is +4.79 ns at the slow corner and +6.32 ns at the fast one, and the
worst removal slack +1.42 ns and +0.59 ns, against +0.620 ns of recovery
through 33 buffers in series at the tree stage of release 1.0.

10 Modes
========

Table 8 gives the three modes and the values that the constraints of each
hold by case analysis.

.. table:: Table 8. Modes

   ====== ========= ======= ======== ====== ======== ===============================================
   Mode   test_mode scan_en mbist_en clk    clk_axil Use
   ====== ========= ======= ======== ====== ======== ===============================================
   func   0         0       0        8 ns   16 ns    normal operation
   shift  1         1       0        40 ns  40 ns    scan shift through 16 chains
   mbist  0         0       1        8 ns   16 ns    March C- over all 16 macros, datapath in reset
   ====== ========= ======= ======== ====== ======== ===============================================

Scan test enters shift with test_mode high, which drives the resets straight
from their pins, and scan_en high, which opens all clock gates. Capture pulses
use scan_en low at the shift frequency, so their paths are those of the func
mode apart from the reset multiplexers, and no fourth mode is constrained.
After scan test the block is returned to func with test_mode low and a pulse
on ``rst_n``, which also sweeps the tables.

Raising mbist_en holds the core in reset through the hold input of its
synchronizer. The core enters reset at edge 5, counting the first edge that
samples mbist_en high as edge 0 (the Bearberry-GVA interface specification,
section 7.4), so no port is ready and no functional access meets a BIST_EN
edge. The BIST controller is reset from ``rst_n`` through a
synchronizer without the hold.
After mbist_en falls, mbist_done and mbist_fail return to 0 and the core stays
in reset until ``rst_n`` has been pulsed, after which the sweep clears the
tables.

11 Timing plan
==============

Timing is closed at the slow corner (1.08 V, 125 C) with 0.24 ns of setup
uncertainty, 50 ps of hold uncertainty and a 5% derate. Table 9 gives the
read paths of the macros into their read registers.

.. table:: Table 9. SRAM read paths at the slow corner

   ========================================================== ========= =========
   Item                                                       2P FIFO   1P table
   ========================================================== ========= =========
   clock-to-output at 0.1 ns clock slew and light load        6.6 ns    5.2 ns
   with the 5% derate, at the heaviest expected load          6.96 ns   5.46 ns
   period less setup uncertainty                              7.76 ns   7.76 ns
   setup of the read register (sg13g2_sdfrbpq_1)              0.32 ns   0.32 ns
   left for clock skew and wire                               0.48 ns   1.98 ns
   ========================================================== ========= =========

The FIFO read registers therefore sit at the macro's output pins, and each
FIFO macro and its read registers hang on one tap of the clock tree (section
13) with a local skew of at most 0.25 ns, which leaves 0.23 ns for the wire. The table macros
tolerate the block-wide skew of 0.6 ns.

The macro inputs need no setup margin beyond the usual, since the address
and data setup times are zero or negative and the enable setup is at most
0.85 ns. Hold is the difficulty. The address hold time is 0.85 ns and the
write data hold time up to 1.0 ns at the slow corner (0.34 ns at the fast
corner), against a clock-to-output of about 0.3 ns for the flip-flop that
drives the pin. Each address, enable, data and BIST input net (about 1,300 in
all, 71 for each FIFO macro and 88 for each table macro) therefore needs 0.6
to 0.8 ns of added delay. sg13g2_dlygate4sd3_1 gives 0.55 to 0.7 ns at the
slow corner, so one or two delay cells per net are expected, and hold repair
keeps a margin of 0.1 ns.

The units are spread over the die (FIFOs west, engine east, packer
south-east, registers north-east), so a path that crosses it gets a register
at each end and takes a whole cycle for the wire. Table 10 lists the
crossings.

.. table:: Table 10. Paths across the die

   ================================ ==================================================
   Path                             Registers
   ================================ ==================================================
   FIFO read data to the packer     read register at the macro, register in the
                                    central column, packer input
   packer read requests to the FIFO packer output, FIFO input
   queue head to the arbiter        queue entry in the central column, engine header
   engine slot write to the FIFO    engine result register, FIFO port A register
   engine command to the packer     engine output, packer bypass register
   parser events to the counters    parser output, counter event register
   BIST command and fail bits       controller output, compare stage (and back)
   ================================ ==================================================

12 Floorplan
============

The outline is a 2:1 rectangle with its long side north-south, sized for 54%
utilization of the core by cells and macros. It was derived once from the
netlist of the RTL freeze (commit 325f36a): the cell area with scan flip-flops
swapped in (1,272,615 um2), times 1.20 for repair, tree and hold cells, plus
the macros' 1.95 mm2 (8 x 685.49 x 219.77 um2 + 8 x 784.48 x 118.78 um2),
over 0.54. That gives a core of 1,794.72 by 3,591.00 um in a die of
1,814.88 by 3,613.68 um, 3,739 sites by 950 rows. The floorplan stage holds
these as numbers and stops if a netlist outgrows them.

The payload FIFOs form a column at the west edge, ports 0 to 7 from north to
south, in four pairs. In each pair the upper macro is in R0 and the lower in
MX, so both face a 340.23 um channel that holds the two ports' parsers, FIFO
control and read registers. Pairs are 40.23 um apart (two halos), and the gap
between pairs 1 and 2 is widened to 80.23 um for the clock trunk and centred
on the clk pin. The column is 4 x (2 x 219.77 + 340.23) + 2 x 40.23 + 80.23 =
3,279.77 um tall, which leaves 151 um north and 160 um south. Every macro pin
lies on the channel side, so each channel mouth carries the traffic of two
ports east. With 250 um channels the mouths of the two middle pairs
overflowed at global route by 675 tracks (run 8 of the run records), and
with 330 um by 24 tracks (run 9).

Every macro's lower edge lies midway between two Metal5 supply straps, which
are 8 um wide and repeat every 20 um (section 14), so that both edges of
every macro fall in the 12 um gaps between straps. The channels and gaps
above are their least widths (330, 40 and 80 um) widened to whole strap steps
with the macro's height. Where a macro edge lay under a strap, the gcells at
the macro's corners had neither the Metal5 tracks nor the Metal3 tracks that
the macro covers, and global routing overflowed there by a track or two. The
tie cell of each tied macro pin stands beside its pin, outside the halo.
Left to the placer, those of the outermost pins were drawn round the macro's
corner, and their wires ran through it along the pin edge.

The table macros stand one halo (20 um) off the east edge of the core, in two
groups of facing pairs with 141.22 um channels, so that the wires from the
east ends of the table channels pass the macros there. Flush with the edge,
the read data of the context low half took the 10 um die margin past the
macro that faces the middle and overflowed global routing at its corners. The
groups hold the match ways and the context halves at the north-east, and
the four bitmap banks at the south-east. The east half between the two groups
is left to the engine's stages, the arbiter, the header queues and the
packer, with ``gva_desc_out`` beside the east pins. A single column of tables
centred on the die's height, as first planned, stretched the engine between
the arbiter and the packer, and its wires together with the FIFO read buses
crossed every horizontal line through both macro columns about 1,260 times
on average, more than the tracks beside the macros could carry (run record of the
first route). The split halved that figure. The AXI4-Lite slave, register file,
counters and BIST controller sit in the north. Only R0 and MX are used, each
macro keeps a 20 um halo, and the channels carry soft blockages at their
mouths.

The two table macros next to the open middle, the context high half
(u_ctx_ram_hi, R0) and the first bitmap bank (u_bitmap_ram0, MX), face the
middle rather than their channel, so their wires leave along the whole macro
edge. With every pair facing its channel, 1,799 nets crossed the line
y = 2,700 um at the south edge of the north group, most of them in the 285 um
central column on their way to the context channel's mouth, and global routing
of the placed release 1.0 netlist overflowed by 1,215 tracks. Turned, and with
placement that swells cells where routes crowd, the same netlist overflowed by
93 to 123 tracks at placement and by 13 once the clock tree was built (run
record of release 1.1).

Every macro's read registers are kept by a region in a 24 um band beside its
data pins: in the middle of the channel for the tables that face it, and
beside the pin edge, just outside the halo, for the two turned tables and for
every FIFO macro. Without the FIFO bands the routability-driven placer drew
port 0's read registers 900 um along the column.

Table 11 gives the pins by edge.

.. table:: Table 11. Pins by edge

   ===== ===== =====================================================================
   Edge  Pins  Ports
   ===== ===== =====================================================================
   west  98    rxN_* at the channel of their FIFO pair, clk and rst_n at the middle
   east  142   pay_* and desc_*, between the two table groups
   north 145   axil_*, clk_axil, rst_axil_n, test_mode, scan_en, scan_in, scan_out,
               mbist_en, mbist_done, mbist_fail
   south 0
   ===== ===== =====================================================================

13 Clock tree
=============

The clk pin enters at the middle of the west edge, in the gap between FIFO
pairs 1 and 2. It is on Metal5, midway between the two supply straps nearest
the centre line and as wide as the trunk, so the double-width trunk leaves it
straight. The Metal5 straps are 8 um wide, VDD and VSS alternating every
20 um from 10 um above the core's edge. The gap holds no cells, so the pin drives the trunk unbuffered east
through it to a junction buffer in the middle of the central column. The
spine is a binary tree of sg13g2_buf_16 along the column. The junction drives
one buffer at the middle of the north half and one at the middle of the south
half, and each of these drives one buffer at the middle of each quarter. The
halves are measured from the junction, so every quarter buffer is reached
through two buffers and about 1,280 um of spine wire.

Ribs run along the middle of every macro channel and of every free band beside
the macro columns, cut into bands of at most 400 um, so no clock wire crosses
a macro: six ribs on the west and nine on the east, of which fourteen carry
sinks. Each rib has a driver (sg13g2_buf_16) beside the spine, on the quarter
buffer whose stretch holds the rib, and the driver drives the whole rib, up
to about 850 um, as one stage. Every sink goes to the nearest rib on its side
of the spine, gated registers included. Each FIFO macro's clock pins and the
clock gate of its read registers (64 registers behind the gate) hang on a
driver of their own, which is a tap of its rib, so the macro and its read
registers are reached through the same four levels. The other sinks of a rib are halved at their median until each part
needs at most 8 upper buffers, and a tap buffer (sg13g2_buf_8) is placed at
the centre of each part. This gives 28 taps and 8 FIFO group drivers in
release runs 7 and 8 (24 taps in release run 6).

Below every tap lie exactly four levels:

1. an upper buffer (sg13g2_buf_8) for up to 8 middle cells within 400 um
   (half-perimeter),
2. a clock gate (sg13g2_slgcp_1) or, for sinks without a gate, a middle
   buffer of about the same delay (sg13g2_buf_1),
3. a branch buffer (sg13g2_buf_4) for up to 8 leaves within 400 um, all
   behind one gate or behind none,
4. a leaf buffer (sg13g2_buf_4) for up to 8 sinks within 150 um.

Every clk sink is therefore reached through the same nine cells from the pin,
apart from the cells that the ECO's skew trim below adds, and no tap waits
for a deeper tree. A clock gate drives only the branch buffer
beside it, because the delay of the weak gate cell follows its load. A gate
whose registers fall under more than one branch is copied, with the same
enable and test enable, once for each further branch, so the 331 clock gates
of clk stand as 956 cells in the layouts of release runs 7 and 8.

The taps are balanced on the global routes, since the placement estimate
takes lower-layer values for the trunk and reads a long rib far slower than
its routed wire. An early tap is first slowed by a smaller tap buffer, down to
sg13g2_buf_2, and then by smaller upper buffers. Delay cells at the tap inputs
then close what remains, to within the shortest delay cell of the latest tap.
Routing moves the taps by up to 0.1 ns against their global routes, so the
ECO, timed on the routed layout, takes the delay cells out of a tap whose
latest sink arrives more than 0.45 ns after the earliest sink of the clock,
where its earliest sink stays at or after that one. In the first layout of
release 1.1 this was tap 20, slowed by 0.16 ns at the tree stage and the
latest tap after routing.

The ECO then trims the tree. Its sinks are the clock pins of every register
and macro on clk or clk_axil, the spare flip-flops excluded, and their
arrival is the latest rising arrival at the slow corner on the flow's
extraction of the round. The window is 0.43 ns, the aim of 0.45 ns with 20
ps in hand, and the aim keeps 0.15 ns of margin to the limit of 0.6 ns for
the blocks that balance to this tree. Net by net from the tap buffers, the
FIFO clock drivers and the clk_axil pin down, shallowest first, the
loads whose whole subtree arrives later than the earliest sink plus the
window are tree buffers, which get the one size from sg13g2_buf_1 to
sg13g2_buf_16 that brings the net's latest sink in most. The loads whose
subtrees all arrive earlier than the latest sink less the window, clock gates
excepted, get one cell in front of them as a group (sg13g2_buf_1,
sg13g2_buf_2 or sg13g2_dlygate4sd1_1). The lift of a cell is the change in
the group's earliest arrival in its trial. Of the cells whose trial passes
every bound below, the group gets the one with the least lift that brings it
into the window, since each picosecond of lift comes off the hold slack of
the paths into the group, or, where none reaches the window, the one that
lifts it most. The earliest and latest sinks and the window are those at the
start of each pass over the nets, and a later pass may put a second cell in
front of a group. A smaller buffer
behind a clock gate is often the faster one, since the weak gate then drives
a smaller load, so every size is tried. Each trial is timed at once, so a
net below a changed one sees the new arrivals. A change is kept only if
every sink below the net stays between the earliest and the latest sink of
the clocks, the edge at every sink pin below it, macro clock pins included,
stays within 0.2 ns at the slow corner (sign-off's limit is 150 ps at the
typical corner), the changed cell's own edge stays within 0.3 ns, and no
FIFO read group spreads beyond 0.2 ns on the flow's extraction (0.25 ns at
sign-off). A round trims while the skew exceeds the window and the previous
trim changed something. Hold and setup repair follow the trim in the same
round where the round's own figures missed their floors, and every round
starts from a fresh extraction with both checks, so slack that a trim costs
is mended in the next round. The ECO runs at most three rounds and trims
only in the first two, so that every trim is timed on its own wires and its
cost repaired in a later round. The hand-off views and
the integration figures are taken from the ECO's final database. Table 12a gives the tree of
release run 10, in which the trim resized 9 buffers and added 5 cells, all
in the ECO's first round.

.. table:: Table 12a. Clock tree after the skew trim, release run 10, sign-off extraction

   ================================== ============ ============ ============
   Figure                             Slow         Typical      Fast
   ================================== ============ ============ ============
   skew, all sinks of both clocks     0.434 ns     0.270 ns     0.173 ns
   worst FIFO read group              0.177 ns     0.110 ns     0.068 ns
   latest sink                        2.447 ns     1.521 ns     0.991 ns
   mean arrival, clk                  2.229 ns     1.392 ns     0.915 ns
   mean arrival, clk_axil             2.095 ns     1.318 ns     0.890 ns
   ================================== ============ ============ ============

Release run 7, without the trim, had 0.485, 0.293 and 0.189 ns of skew, and
release run 8, whose trim lifted early groups as far as the latest sink
allowed, 0.401, 0.256 and 0.175 ns, and release run 9 0.382, 0.244 and 0.161
ns. Hold repair after the trim put in 245 hold buffers in release run 10,
and the worst hold slack at sign-off is +0.054 ns over all modes and
corners. The clk_axil mean arrives 0.134 ns ahead of the clk mean at the
slow corner, beyond the pad cells' aim of 0.05 ns.

The trunks of both clocks are routed at twice the minimum width and spacing by
a non-default rule. For clk these are the pin net, junction, spine and ribs,
and for clk_axil the pin net, the nets of its pad cells and its first two
buffer levels. The router chooses their layers.

Table 12 gives the insertion delay at the slow corner for release run 3
(run 13 of the run records) and for the tree above (run 14), timed on the
sign-off extraction of the routed layout.

.. table:: Table 12. Insertion delay budget

   ========================================== ======== ============= =============
   Segment                                    Planned  Run 13        Run 14
   ========================================== ======== ============= =============
   pin to tap inputs (junction, spine, rib)   0.9 ns   0.64-1.28 ns  1.01-1.15 ns
   delay cells in front of early taps         none     up to 1.44 ns up to 0.26 ns
   tap to sinks                               1.6 ns   0.32-1.79 ns  0.81-1.40 ns
   latest sink, against the limit of 3.0 ns   2.5 ns   2.87 ns       2.47 ns
   ========================================== ======== ============= =============

The skew of all sinks of both clocks, macro clock pins included, stays within
0.6 ns at all corners, and within 0.25 ns between each FIFO macro and its
read registers. Run 14 has 0.49, 0.27 and 0.17 ns of skew at the slow, typical
and fast corners, and 0.05 ns in the worst FIFO group. The clk_axil tree, 117
sinks behind its north pin and its clock gates, is built by the tree builder
and padded at its root to 0.05 ns short of the mean arrival of clk, so that
the synchronous paths between the domains and the port budgets see nearly one
arrival. Padded to 0.15 ns short, as in release 1.0, it ended 0.23 ns short
of the clk mean on the routed layout, and its earliest sinks (1.921 ns at the
slow corner, behind u_axil.u_write_data_gate) set the skew of both clocks at
0.512 ns, while the latest sinks were packer ring registers behind tap 0's
delay buffer and a ring gate (2.434 ns). The clock check lists the five
earliest and the five latest sinks of every run with the cells that clock
them.

14 Power grid
=============

Table 13 gives the layers of the grid. TopMetal2 belongs to the chip, and
nothing in the block uses it.

.. table:: Table 13. Power grid layers

   ========= ========== ===================================================
   Layer     Direction  Use
   ========= ========== ===================================================
   Metal1    horizontal cell rails
   Metal4    vertical   straps over the standard-cell areas
   Metal5    horizontal straps across the cell areas and the macros'
                        Metal4 supply pins
   TopMetal1 vertical   straps over the whole core, VDD and VSS alternating
   ========= ========== ===================================================

The chip feeds each rail at five fixed taps, one under each of its TopMetal2
straps. For k = 0 to 4 and y\ :sub:`k` = H(2k + 1) / 10, the VDD tap is at
(W/2 - 20 um, y\ :sub:`k` - 15 um) and the VSS tap at (W/2 + 20 um,
y\ :sub:`k` + 15 um), where W and H are the block's width and height. The
TopMetal1 straps are placed so that a strap of the right rail runs under each
tap. The clock spine runs on Metal4 beside the tap straps, not on TopMetal1.

The static IR drop limit is 2% per rail at 1.25 times peak power, and the drop
scales with the current, so the limit at the peak workload that sign-off
simulates is 2% / 1.25 = 1.6%. It is the block's share, measured from the
taps. The EM limit is 0.7 x 0.6 = 0.42 of the LEF DC current density at 1.25
times peak power, or 0.42 / 1.25 = 0.336 at the peak workload, for all
supply wires and vias. The densest points are expected at the vias under the
taps. TopMetal1 allows 15 mA/um in the LEF, or 5.0 mA/um at the peak
workload, so a strap under a tap that carries the tap's current both ways
needs 1 um of width for each 10 mA at the tap.

Current from a tap runs north and south in the TopMetal1 strap under it, and
the Metal4 straps of the same rail alongside carry a share of it in
parallel. That share leaves Metal4 through the Via4 arrays at the Metal5
strap nearest the tap, which carry 0.35 to 0.6 mA against 0.1 to 0.18 mA
elsewhere. Each array there holds 136 cuts (8 by 17), so a cut carries a few
microamperes. Each tap lies on the centre line of its TopMetal1 strap.

The solver models each cut of an array as a connection and then merges
nearby nodes, adding the cuts of the connections that come to join the same
two nodes. Its output gives each merged connection's current but not its
cut count, so the EM check gives every connection within one array an equal
share of the array's cuts (18 connections share the 136 cuts of the array
nearest a VDD tap). Counted as one cut each, as the check did up to release
run 3, the worst Via4 connection read 0.947 of the derated limit. A nearest
node reconstruction of that array gives its worst connection 19 cuts, so the
equal share of 7.6 still errs high.

Table 14 gives the supply figures of release run 3 at the peak workload,
from sign-off's solver output. EM ratios are shares of the derated limit at
1.25 times the peak current, for the worse rail.

.. table:: Table 14. Supply figures, release run 3

   ============================= =========== ============ =====
   Figure                        Equal share One cut each Rail
   ============================= =========== ============ =====
   static drop                   0.150%                   VDD
   static drop                   0.152%                   VSS
   EM ratio, Metal1              0.545       0.545        VSS
   EM ratio, Via1                0.049       0.110        VDD
   EM ratio, Via2 and Via3       0.049       0.049        VDD
   EM ratio, Metal4              0.099       0.099        VDD
   EM ratio, Via4                0.123       0.947        VDD
   EM ratio, Metal5              0.218       0.218        VSS
   EM ratio, TopVia1             0.088       0.427        VDD
   EM ratio, TopMetal1           0.184       0.184        VDD
   ============================= =========== ============ =====

``make ir-report`` writes the drop of each rail by tap region with a map,
and ``make check-em`` writes the worst segments of each layer, both from the
sign-off command's solver output and the final DEF.

The technology LEF gives the via limits (DCCURRENTDENSITY of Via1 to Via4,
TopVia1 and TopVia2) as bare numbers. They are read as milliamperes per cut,
since the SG13G2 Process Specification, in its table of maximum current
densities of metal lines, contacts and vias, gives the same figures in mA/Via
(0.4 for Via1 to Via4, 1.4 for TopVia1, 10 for TopVia2). Read per square
micron, the Via4 limit would be about 11 times tighter.

Memory BIST accesses all 16 macros in each cycle. By the typical-corner
Liberty energies (about 40 pJ per FIFO access and 55 pJ per table access) the
macros then draw about 95 mW, against about 18 mW at the peak workload. The
grid is checked at the peak workload, as the requirements define it, and the
BIST case is an estimate only.

15 Test
=======

15.1 Scan
---------

Each flip-flop is a scan flip-flop on one of 16 chains, stitched by
placement after the first global placement. The clk_axil flip-flops (about
160) form chain 15, and the clk flip-flops share chains 0 to 14, about 940
each, so a shift takes about 940 cycles (38 us at 25 MHz). The scan ports are
in the RTL with scan_out tied low until stitching. Clock gates come only from
``gva_clock_gate`` (sg13g2_slgcp_1), whose test enable comes from scan_en, so
a shift clocks every flip-flop. scan_en is buffered as a tree.

15.2 Clock gating
-----------------

Every register group that need not load in every cycle is clock-gated, of
whatever width: a group loads on the event that can change it (a valid byte,
a field's offset, a frame end, a read, a grant, a command or slot of its
port), and a pipeline register loads only while its stage holds something.
Release 1.0 gated only groups of 16 bits or more, and its 4,248 free-running
registers took 21.17 mW of the 45.07 mW at the workload, about 5 uW each,
against 0.38 uW for a gated one (run record of release 1.1). Only the
synchronizers, the reset copies, the read records of the macro wrappers and
the few registers of the FIFO controller that feed checks alone stay on the
free clock. Synthesis of release 1.1 gives 333 clock gates, against 184.

Each enable is built from registers or ports and a few gates, and is timed at
the slow corner against the gate's clock, which arrives about 0.5 ns before
the registers' clocks. Every enable of a group with reset is also open while
the domain's reset is asserted, so that the group is reset at a clock edge
in simulation as well as by its asynchronous pin. The exceptions are the gates
of the OP_DATA registers (gva_regs) and of the counters' event, missing-count
and count registers (gva_counters), whose groups are cleared by their
asynchronous pins alone. A gate whose enable stays
open in most cycles at the workload is kept where it still stops the clock
in a third of them: the parsers' input and byte gates are open in 62% to 67%
of cycles.

15.3 Memory BIST
----------------

``gva_mbist`` runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
r0) over all macros in parallel while mbist_en is high. It broadcasts a
registered command (access, write, compare, port, data polarity and address)
to the compare stage in each wrapper, which registers it at the macro, drives
the BIST pins, compares the read data three cycles after the command and keeps
a sticky fail bit. The controller runs the elements once on port A and once on
port B over 512 addresses. The table macros take part in the port A pass for
addresses 0 to 255 only. The controller raises the command's enable one cycle
before the first access and drops it one cycle after the last, so MEN and
BIST_MEN are low in the cycles around each BIST_EN edge. mbist_done rises at
the end, and mbist_fail is the OR of the sixteen fail bits.

Table 15 derives the length of the test in clk edges, from the first edge
that samples mbist_en high to the first edge that samples mbist_done high.

.. table:: Table 15. Length of the memory BIST

   ============================== ====== ==========================================
   Step                           Edges  Reason
   ============================== ====== ==========================================
   enable synchronizer            2      two stages in ``gva_sync_bit``
   idle state                     1      the controller leaves IDLE on the
                                         synchronized enable
   settle wait                    4      the datapath reset takes hold before the
                                         macros change hands
   March C-, ports A and B        10,240 2 x 10 accesses x 512 addresses, one
                                         access a cycle
   drain                          6      the last compare reaches the fail bits
   result register                1      finished and failed are registered
   total from mbist_en            10,254
   BIST reset synchronizer        5      two stages, the output register and the
                                         two stages of the clocked copy
   total from the rst_n release   10,259 with mbist_en already high
   ============================== ====== ==========================================

The controller and its result registers are reset from ``rst_n`` through
their own synchronizer, which has no BIST hold. An ``rst_n`` pulse therefore
clears mbist_done and mbist_fail and starts the test again whenever mbist_en
is high, also after the test has ended. The fail bits in the wrappers take no
reset, and the idle command clears them before the first compare of the new
test. After mbist_en falls the controller passes through LEAVE to IDLE, and a
new rise of mbist_en runs the whole test again. The result registers follow
the synchronized enable, so mbist_en must be sampled low at three edges before
the new rise, or the result of the earlier test shows again for one cycle.

The controller, the compare stages and the fail bits are clock-gated. The
controller's gate is open while the synchronized enable is high, while it is
out of IDLE and while its settle counter runs. That counter is reset to 3 and
counts down in IDLE, so the stages, which take no reset, are clocked for three
cycles after every reset of the controller and take the idle command. The
wrappers' stage gate opens on bist_stage_enable, which is high for those
three cycles and from the start of a test until the next reset of the
controller, so a test that mbist_en ends early, the drain and the idle
command that follows are all clocked through.

The read registers at each macro load only in the cycle after an edge that
sampled a read on the macro, functional or BIST, which a one-bit read record
(read_done) in each wrapper keeps. The kit's SRAM models change A_DOUT and
B_DOUT only at such an edge and hold them through writes and idle cycles, so
the registers equal the macro outputs one cycle late, as before. The record
takes the BIST reset, since the datapath reset is held during the test, and
is set by it, so that a read cut short by a reset still reaches the registers.
The read registers themselves take no reset (their RESET_B is tied high).
