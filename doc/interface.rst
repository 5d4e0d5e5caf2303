.. =============================================================================
.. interface.rst: ports, registers, formats and ordering rules
.. =============================================================================

=====================================
Bearberry-GVA interface specification
=====================================

1 Scope
=======

Bearberry-GVA (module ``gva``) takes received Ethernet frames from eight
1000BASE-T MACs, keeps the GigE Vision Stream Protocol (GVSP) packets of
known streams, and sends their payload east on a 64-bit AXI4-Stream with a
64-bit descriptor stream beside it. This document gives everything that can
be seen at the ports and registers, in enough detail to verify the block
from. Internal structure is described in the design specification.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The block has two clocks and one reset for each. ``clk_axil`` is divided by
two from ``clk`` outside the block and arrives with its rising edges aligned
to rising edges of ``clk``. Table 1 lists the clock, reset and test ports.

.. table:: Table 1. Clock, reset and test ports

   ================ === ===== ===========================================================
   Port             Dir Width Description
   ================ === ===== ===========================================================
   clk              in  1     core clock, 125 MHz (8.0 ns)
   rst_n            in  1     core reset, active low, taken on a clk edge
   clk_axil         in  1     AXI4-Lite clock, 62.5 MHz (16.0 ns), edge-aligned with clk
   rst_axil_n       in  1     AXI4-Lite reset, active low, taken on a clk_axil edge
   test_mode        in  1     1 in scan test, bypasses the reset synchronizers
   scan_en          in  1     scan shift enable
   scan_in          in  16    scan chain inputs
   scan_out         out 16    scan chain outputs (0 in functional mode)
   mbist_en         in  1     runs the memory BIST while high
   mbist_done       out 1     BIST finished (valid while mbist_en is high)
   mbist_fail       out 1     BIST found a fault (valid when mbist_done is high)
   ================ === ===== ===========================================================

In functional operation test_mode, scan_en and mbist_en are held low and the
scan inputs are ignored. Each reset takes effect through a synchronizer on
edges of its clock, so both clocks must run while either reset is low and for
at least six edges of each clock after its release.

In scan test test_mode is high. While scan_en is low the block works as in
functional operation, except that each reset acts straight from its pin, so
registers enter and leave reset with the pin and not on clock edges, and a
running BIST no longer holds the core in reset.

2.2 MAC receive ports
---------------------

Each of the eight MAC ports (N = 0 to 7) is an 8-bit AXI4-Stream slave in the
``clk`` domain. Table 2 lists the signals of one port.

.. table:: Table 2. MAC receive port N

   ============== === ===== ===================================================
   Port           Dir Width Description
   ============== === ===== ===================================================
   rxN_tdata      in  8     frame byte, first byte of the destination address
                            first
   rxN_tvalid     in  1     byte valid
   rxN_tlast      in  1     last byte of the frame
   rxN_tuser      in  1     frame error (bad FCS), valid with tlast
   rxN_tready     out 1     high whenever the core is ready
   ============== === ===== ===================================================

The MAC strips the preamble and the FCS. It cannot be held off, so
rxN_tready is high in every cycle in which the core is out of reset and its
initialization sweep has ended, and a byte offered while rxN_tready is low is
lost. The first byte accepted after rxN_tready rises starts a frame. A MAC
that is in the middle of a frame at that point delivers its tail as a frame of
its own, which fails the header checks. Frames may follow one another with no
idle cycle between them.

2.3 Payload and descriptor streams
----------------------------------

Both east streams are AXI4-Stream masters in the ``clk`` domain. Table 3
lists their signals.

.. table:: Table 3. Payload and descriptor streams

   ============ === ===== ===================================================
   Port         Dir Width Description
   ============ === ===== ===================================================
   pay_tdata    out 64    payload bytes, first byte in bits 7:0
   pay_tkeep    out 8     valid bytes, contiguous from bit 0
   pay_tlast    out 1     last beat of a segment
   pay_tvalid   out 1     beat valid
   pay_tready   in  1     beat accepted
   desc_tdata   out 64    descriptor beat
   desc_tlast   out 1     last beat of a descriptor
   desc_tvalid  out 1     beat valid
   desc_tready  in  1     beat accepted
   ============ === ===== ===================================================

pay_tkeep is 8'hFF on every beat but the last of a segment. Both streams
follow the AXI4-Stream rules: once tvalid is high, tdata, tkeep and tlast
hold until the beat is accepted.

2.4 AXI4-Lite slave
-------------------

The register slave is an AXI4-Lite slave in the ``clk_axil`` domain with a
12-bit byte address and 32-bit data. Table 4 lists its signals. AxPROT is not
implemented.

.. table:: Table 4. AXI4-Lite slave

   ============== === ===== ==============================
   Port           Dir Width Description
   ============== === ===== ==============================
   axil_awaddr    in  12    write address
   axil_awvalid   in  1
   axil_awready   out 1
   axil_wdata     in  32    write data
   axil_wstrb     in  4     byte enables
   axil_wvalid    in  1
   axil_wready    out 1
   axil_bresp     out 2     OKAY (0) or SLVERR (2)
   axil_bvalid    out 1
   axil_bready    in  1
   axil_araddr    in  12    read address
   axil_arvalid   in  1
   axil_arready   out 1
   axil_rdata     out 32    read data
   axil_rresp     out 2     OKAY (0) or SLVERR (2)
   axil_rvalid    out 1
   axil_rready    in  1
   ============== === ===== ==============================

The slave handles one access at a time. A write needs both its address and
its data, which may arrive in either order. When a complete write and a read
are waiting in the same cycle, the write is performed first. Addresses are
word aligned, and bits 1:0 are ignored.

3 Received frames
=================

3.1 Accepted frame format
-------------------------

A frame is accepted as a GVSP packet when every check of Table 5 passes. All
multi-byte fields are big-endian, as on the wire. Offsets count from the first
byte of the frame.

.. table:: Table 5. Frame checks

   ============ ============================================ =====================
   Offset       Check                                        Failure counted as
   ============ ============================================ =====================
   last byte    rxN_tuser low with rxN_tlast                 FRAMES_FCS
   12           EtherType 0x0800                             FRAMES_MALFORMED
   14           IPv4 version 4, header length 5 words        FRAMES_MALFORMED
   16           total length at least 48 and the frame holds FRAMES_MALFORMED
                at least 14 + total length bytes
   20           flags MF = 0 and fragment offset 0           FRAMES_MALFORMED
   23           protocol 17 (UDP)                            FRAMES_MALFORMED
   24           IPv4 header checksum: the one's complement   FRAMES_MALFORMED
                sum over the IPv4 header, checksum included,
                is 0xFFFF (RFC 1071)
   38           UDP length = IPv4 total length - 20          FRAMES_MALFORMED
   46           GVSP byte 4: EI flag (bit 7) set, format     FRAMES_MALFORMED
                (bits 3:0) leader 1, trailer 2 or payload 3
   derived      payload length 0 to 1,452 bytes              FRAMES_MALFORMED
   ============ ============================================ =====================

The destination MAC and IPv4 addresses, the UDP checksum and the GVSP status
field are not checked. The GVSP header starts at offset 42 and is 20 bytes
long in extended-ID mode. Table 6 gives the fields that the block uses.

.. table:: Table 6. Fields used

   ======== ====== ========================================
   Offset   Bytes  Field
   ======== ====== ========================================
   26       4      source IPv4 address
   36       2      UDP destination port
   38       2      UDP length
   46       1      GVSP EI flag and packet format
   50       8      GVSP block ID (64 bits)
   58       4      GVSP packet ID (32 bits)
   62       L      payload, L = UDP length - 28
   ======== ====== ========================================

Bytes after offset 14 + IPv4 total length (Ethernet padding) are ignored. The
smallest accepted frame is 62 bytes with no payload. A frame whose bad FCS
and header fault meet is counted once, as FRAMES_FCS.

3.2 Admission
-------------

A frame that passes its checks is admitted when its payload fits in the port's
payload FIFO and its header queue has a free entry at its last byte. The FIFO
has 512 words of 32 bits, of which 511 can be in use. Each frame takes 8 words
plus its payload, rounded up to whole words, so the FIFO is filled word by
word while the frame arrives and the frame is dropped only if the FIFO fills
before its last byte. Header queue entries are freed as soon as the context
engine has taken the header. A frame that is dropped for want of room is
counted as FRAMES_DROPPED. A frame received while its port is disabled is
counted as FRAMES_DROPPED alone, whatever its checks. PORT_EN is applied at a
frame's first byte. A frame is either wholly admitted or wholly dropped.

4 Streams and the context engine
================================

4.1 Stream match
----------------

Each admitted header is matched against a two-way table of 256 sets. The set
index is the 8-bit hash

   hash = ip[31:24] ^ ip[23:16] ^ ip[15:8] ^ ip[7:0] ^ port[15:8] ^ port[7:0]

of the source IPv4 address ``ip`` and the UDP destination port ``port``. An
entry hits when it is valid and both fields are equal. Way 0 wins when both
ways hit. Table 7 gives the 64-bit entry, as written by MATCH_WRITE.

.. table:: Table 7. Match entry

   ======= ======= ==========================================
   Bits    Field   Description
   ======= ======= ==========================================
   63      VALID   entry in use
   62:59   -       reserved, write 0
   58:56   PORT    MAC port that the stream must arrive on
   55:48   STREAM  stream number, 0 to 255
   47:32   UDP     UDP destination port
   31:0    IP      source IPv4 address
   ======= ======= ==========================================

A header with no hit is discarded and counted as UNKNOWN_STREAM. A header
that hits an entry of another MAC port is discarded and counted as
WRONG_PORT. Both are counted in DISCARDS as well.

4.2 Stream context
------------------

Each stream has a 128-bit context and a 256-packet window bitmap. After
``rst_n`` every context and bitmap is zero (Section 7). Table 8 gives the
context as read by CONTEXT_READ.

.. table:: Table 8. Stream context

   ======== ========= =====================================================
   Bits     Field     Description
   ======== ========= =====================================================
   127:64   BLOCK     current block ID
   63       ACTIVE    a block is open or done
   62       TRAILER   the trailer of the block was accepted
   61       DONE      the block completed
   60:54    -         reserved, 0
   53:40    BASE      window base word: the window holds packet IDs
                      BASE*64 to BASE*64+255
   39:20    LAST      trailer packet ID once TRAILER is set, otherwise the
                      highest accepted packet ID
   19:0     RECEIVED  packets accepted in the block
   ======== ========= =====================================================

Bit k of the window word w (bank w mod 4) is set when packet ID 64*w + k
has been accepted.

4.3 Decision rules
------------------

The engine applies the following rules to each header of stream S, in the
order of its grants (Section 6.1). B is the header's block ID, P its packet
ID and C the block ID in the context.

Block check:

1. If ACTIVE is clear, block B is opened: BLOCK = B, every other field zero,
   ACTIVE set, bitmap cleared.
2. If B = C, the header belongs to the current block.
3. If (C - B) mod 2^64 lies between 1 and 16, the header is stale. It is
   discarded and nothing changes.
4. Otherwise, if DONE is clear, block C is closed with a CLOSE event whose
   missing count is LAST + 1 - RECEIVED, or 0 when RECEIVED is 0 and TRAILER
   is clear. Block B is then opened as in rule 1.

Packet check, in the current or just opened block (the first rule that holds
applies):

5. P of 2^20 - 1 or more: discarded, so that BASE and RECEIVED never wrap.
6. DONE set: discarded.
7. TRAILER set and P greater than LAST: discarded.
8. A trailer with P below LAST: discarded.
9. P below BASE*64: discarded (behind the window).
10. P of BASE*64 + 256 or more: the window is forced forward so that P lies
    in its last word (BASE = P/64 - 3, rounded down), and the words that leave
    it are cleared. The block stays open, and the skipped packets count as
    missing when the block is closed. The packet is then checked on.
11. The bit of P already set: discarded (duplicate).
12. Otherwise the packet is accepted: its bit is set, RECEIVED is incremented,
    and LAST becomes P for a trailer (TRAILER is set) or the larger of LAST
    and P for another packet.

After an accepted packet the window moves forward over every full word at its
start, up to four words, and those words are cleared. If TRAILER is set and
RECEIVED equals LAST + 1, every packet of the block has been accepted and the
block completes: a COMPLETE event is sent with RECEIVED, and DONE is set. A
block with a packet that a forced advance skipped can therefore not complete,
and it is reported by its CLOSE.

Every discarded header is counted in DISCARDS. A discarded header can still
carry the CLOSE of rule 4. A camera that restarts its block count must have
its stream cleared by STREAM_CLEAR first, and after the last packet of the old
count has arrived, because a restart to the current block ID joins the old
block and a restart to a block ID from 1 to 16 below it is taken as stale. In
the same way a packet that arrives more than 16 blocks late is taken as a new
block.

5 Descriptors and payload
=========================

5.1 Segments
------------

The payload of every accepted packet with at least one byte is sent on
``pay_*`` in segments of at most 256 bytes, the first segment starting with
payload byte 0. Every segment but a packet's last is 256 bytes. Each segment
is one AXI4-Stream packet ending with pay_tlast. Every segment has a placement
descriptor, and the n-th segment on pay_* (in pay_tlast order) belongs to the
n-th placement on desc_*. The placement's first beat is accepted on desc_*
before the segment's first payload beat is accepted on pay_*, but the two
streams are not otherwise tied in time. A packet with no
payload sends no placement. Discarded packets send nothing on pay_*.

Segments of different ports are interleaved: the block takes one segment
from each port that has one ready, in turn. Segments of one port, and so of
one stream, leave in the order in which their frames arrived.

5.2 Descriptor formats
----------------------

Every descriptor is two 64-bit beats, with desc_tlast on the second. Table 9
gives the three kinds.

.. table:: Table 9. Descriptor formats

   ========== ========== ===================================================
   Beat       Bits       Field
   ========== ========== ===================================================
   first      63:60      type: 1 placement, 2 complete, 3 close
   first      59:52      stream
   placement  51:43      segment length in bytes, 1 to 256
   placement  42:32      byte offset of the segment in the payload
   placement  31:0       packet ID
   complete   51:32      0
   complete   31:0       packets received in the block
   close      51:32      0
   close      31:0       missing packets
   second     63:0       block ID (for close: the closed block)
   ========== ========== ===================================================

5.3 Latency
-----------

The header of an admitted frame is at the head of its queue in the seventh
cycle after the clk edge that accepts the frame's last byte. The parser waits
that long for the last payload word to be written and for the FIFO to report
that it fitted. With the engine and the packer idle, the first beat of the
frame's first placement is valid on desc_* 13 cycles after its header reached
the queue head, so 20 cycles after that edge. A CLOSE, or the COMPLETE of a
packet without payload, that comes first is valid 11 cycles after the queue
head (18 after that edge). A figure of N cycles after edge E means valid from
edge E + N, and so first sampled at edge E + N + 1.

5.4 Event order
---------------

Descriptors of one port leave in packet order. A CLOSE leaves before the first placement of the packet that caused it, and
after every descriptor of earlier packets of the same port. A COMPLETE leaves
after the last placement of the packet that caused it. So for each stream, no
placement of a block follows its CLOSE or COMPLETE, and no placement of a new
block precedes the CLOSE of the old one.

A COMPLETE or a CLOSE leaves only after the last payload beat of every
segment whose placement is ahead of it on desc_* has been accepted on pay_*
(pay_tvalid and pay_tready high with pay_tlast). This covers every packet of
the block that the event reports, because those packets arrive on one port
and leave in order. The first beat of the event is valid on desc_* at the
earliest two cycles after the cycle in which that payload beat was accepted.
Placements are not held, and a segment's payload never leads its placement.
desc_tready and pay_tready may be driven independently. The payload of a
placement that has left is sent whatever the state of desc_*, so a held event
cannot stall either stream.

The 13 cycles of section 5.3 are those of the placement. A COMPLETE that
follows a packet's last segment is valid at the earliest 20 + N cycles after
the header reached its queue head, where N is the number of beats of that
segment (52 cycles for a 256-byte segment).

6 Registers
===========

6.1 Register map
----------------

Table 10 lists the registers. Reserved bits read 0. A write to a read-only
register is ignored and answered OKAY. An access to an address that is not
listed is answered SLVERR, and a read of it returns 0.

.. table:: Table 10. Register map

   ================= ============= ====== ============ ==========================================
   Offset            Name          Access Reset        Description
   ================= ============= ====== ============ ==========================================
   0x000             ID            RO     0x4756_4131  block identifier
   0x004             CTRL          RW     0x0000_0001  bit 0 ENGINE_EN, bit 1 COUNTER_CLEAR
   0x008             STATUS        RO     0            bit 0 READY, bit 1 OP_BUSY, bit 2 OP_DONE
   0x00C             PORT_EN       RW     0x0000_00FF  bits 7:0 receive enable of each MAC port
   0x020             OP_CMD        RW     0            table operation, started by a write
   0x024 to 0x030    OP_DATA0..3   RW     0            operation data, DATA0 least significant
   0x100 + 0x10*N    FRAMES_OK     RO     0            frames of port N admitted
   0x104 + 0x10*N    FRAMES_FCS    RO     0            frames of port N with bad FCS
   0x108 + 0x10*N    FRAMES_MAL    RO     0            frames of port N failing a header check
   0x10C + 0x10*N    FRAMES_DROP   RO     0            frames of port N dropped for room or PORT_EN
   0x200             HEADERS       RO     0            headers taken by the engine
   0x204             UNKNOWN       RO     0            headers with no stream
   0x208             WRONG_PORT    RO     0            headers of a stream of another port
   0x20C             DISCARDS      RO     0            headers discarded for any reason
   0x210             PLACEMENTS    RO     0            placement descriptors sent
   0x214             COMPLETES     RO     0            COMPLETE events
   0x218             CLOSES        RO     0            CLOSE events
   0x21C             MISSING       RO     0            sum of the missing counts of CLOSE events
   ================= ============= ====== ============ ==========================================

Registers sit in the ``clk`` domain and keep their values through a reset
of ``rst_axil_n`` alone. Every register is reset by ``rst_n``.

ENGINE_EN stops the engine from taking headers while it is 0. Frames are
still admitted while queues have room, so a backlog builds. COUNTER_CLEAR
reads 0 and a write of 1 sets every counter to 0. Counters are 32 bits wide
and wrap.

READY is 1 when the core is out of reset and its sweep has ended.

6.2 Table operations
--------------------

A write to OP_CMD starts a table operation. Table 11 gives its fields.

.. table:: Table 11. OP_CMD

   ======= ====== ===============================================================
   Bits    Field  Description
   ======= ====== ===============================================================
   2:0     OP     1 MATCH_READ, 2 MATCH_WRITE, 3 CONTEXT_READ, 4 BITMAP_READ,
                  5 STREAM_CLEAR; other codes are answered SLVERR and ignored
   4       WAY    match way
   9:8     BANK   bitmap bank
   23:16   INDEX  match set (hash) or stream
   ======= ====== ===============================================================

OP_BUSY is set from the write until the operation has been done, and then
OP_DONE is set. A write to OP_CMD that starts an operation clears OP_DONE.
MATCH_WRITE writes OP_DATA1:OP_DATA0 to the entry. The read operations leave
their result in OP_DATA0 and up (64 bits for MATCH_READ and BITMAP_READ, 128
bits for CONTEXT_READ). MATCH_READ and BITMAP_READ leave OP_DATA2 and OP_DATA3
unchanged. STREAM_CLEAR sets the stream's
context and its four bitmap words to zero. A write to OP_CMD or OP_DATA while
OP_BUSY is set is answered SLVERR and ignored. Each operation is done by the
engine in a grant slot of its own, between two headers.

7 Resets and modes
==================

7.1 Core reset
--------------

``rst_n`` must be held low for at least 64 ns (8 clk cycles). The core enters
reset at the second clk edge after the assertion, or at the third if the
assertion falls within the setup time of the first. rxN_tready, pay_tvalid
and desc_tvalid fall on that clk edge. After the release the core writes zero
into every match, context and bitmap word (256 cycles). rxN_tready and READY
are first sampled high at the 264th clk edge after the release, counting the
first edge that samples rst_n high as the first (the 265th where the release
meets an edge's setup time, the 259th with test_mode high). Until that sweep
has ended READY is 0, every rxN_tready is low and pay_tvalid and
desc_tvalid are low. Segments and descriptors in flight are lost, and the DMA
must be reset with the core. Registers and counters return to their reset
values.

The AXI4-Lite slave sees the reset through READY and a synchronizer. From the
third clk_axil edge after the assertion, or the fourth, until the sweep has
ended it accepts no access (awready, wready and arready are low). An access
that was accepted before the core reset or in those edges is answered SLVERR,
with read data 0. A write counts as accepted once its address or its data has
been accepted. The exception is a response given at one of the first three
clk_axil edges after the assertion (four, where the later count applies),
which can still carry the normal answer with the values from before the
reset.

7.2 AXI4-Lite reset
-------------------

``rst_axil_n`` must be held low for at least 64 ns (4 clk_axil cycles). It
resets the AXI4-Lite slave alone. bvalid and rvalid are gated with the pin and
are low while it is low. awready, wready and arready fall at the second
clk_axil edge after the assertion, or at the third. The slave leaves reset at
the fifth or sixth clk_axil edge after the release. The core keeps receiving,
sending and counting. A table operation that the engine has not yet taken is
withdrawn. One that the engine has taken is completed, so a MATCH_WRITE or a
STREAM_CLEAR may or may not have taken effect, but its result is discarded and
OP_DONE is not set. The core sees the reset through a synchronizer, so an
operation that ends within the first two or three clk edges after the
assertion may still set OP_DONE and keep its result. The first access after
the release is served normally.

7.3 Both resets
---------------

Both resets may be asserted and released in any order and overlap in any way.
Each reset's rule holds while it is asserted, and the core is ready when
``rst_n`` has been released and the sweep has ended. Both clocks must run
during either reset and for six edges of each after its release. With a
clock stopped the reset does not reach the registers of that clock, and
because clk_axil is divided from clk, a stopped clk leaves the block without
any answer until both clocks run again.

7.4 Memory BIST
---------------

Edge 0 is the first rising clk edge at which mbist_en is sampled high. The
core enters reset at edge 5, so rxN_tready is first sampled low at edge 6.
The core then stays in reset, no port is ready, and a March C- test runs over
all 16 SRAM macros (both ports of each payload FIFO). mbist_done rises when the test has ended and stays high
with mbist_fail while mbist_en is high. mbist_fail is high if any read
returned a wrong word. Both outputs are gated by mbist_en, so they are 0 in
every cycle in which mbist_en is low.

The length of the test is counted in rising clk edges from edge 0, and
mbist_done is first sampled high at edge 10,254. This holds with test_mode low and mbist_en raised after the
core has left reset, and in scan test with scan_en low while rst_n stays
high. mbist_en passes through a two-stage synchronizer, so a
rise that misses the setup time of an edge can be taken at that edge or at the
next one.

With mbist_en already high when ``rst_n`` is released, as on a tester that
holds it through the reset, edge 0 is the first edge at which ``rst_n`` is
sampled high. The BIST controller leaves its own reset synchronizer five
edges later (six where the release meets an edge's setup time), and
mbist_done is first sampled high at edge 10,259.

An ``rst_n`` pulse while mbist_en is high restarts the test, also after
mbist_done has risen. The assertion of ``rst_n`` clears mbist_done and
mbist_fail by the third edge after it (the second, or the third where the
assertion meets an edge's setup time), the result of the earlier test is
lost, and mbist_done is first sampled high again at edge 10,259 after the
release. A new rise of
mbist_en without ``rst_n`` also runs the whole test again, with the count of
10,254 edges. Between two tests mbist_en must be sampled low at three edges
or more. After a shorter low time the outputs are undefined until the next
``rst_n``, and the result of the earlier test can show again for one cycle.

After mbist_en falls the core stays in reset until ``rst_n`` has been
asserted and released, and the sweep then clears the tables again.

8 Ordering rules where requests meet
====================================

Table 12 gives the outcome wherever two requests can meet on one address or
resource.

.. table:: Table 12. Outcome of requests that meet

   ============================================= =====================================================
   Case                                          Outcome
   ============================================= =====================================================
   two headers of one stream 8 cycles apart      the second sees every change made by the first
   host table write and a header of the same     done in grant order, each wholly before or after the
   stream (or set) waiting together              other; the order between them is free
   AXI4-Lite write and read of one register in   the write is performed first, so the read returns
   the same cycle                                the new value
   counter read and its increment in one cycle   the read returns the value before the increment,
                                                 which is visible to the next read
   COUNTER_CLEAR and an increment in one cycle   the counter reads 0 afterwards
   rst_n during a frame on a MAC port            the frame is lost and not counted
   rst_n during a segment or descriptor          the beat in progress is abandoned (tvalid falls)
   rst_n during an AXI4-Lite access              the access is answered SLVERR once the slave can
                                                 respond (after it is out of its own reset), unless
                                                 the response falls at one of the first three
                                                 clk_axil edges after the assertion (four where the
                                                 synchronizer takes its extra edge)
   rst_axil_n during an AXI4-Lite access         the access is abandoned with no response; a write
                                                 may or may not have taken effect
   rst_axil_n with a table operation waiting     withdrawn if not taken by the engine, otherwise
                                                 done with its result discarded
   COMPLETE or CLOSE and the payload of a        the event leaves after the last payload beat of
   placement ahead of it                         that placement has been accepted, at the earliest
                                                 two cycles later
   ============================================= =====================================================
