.. =============================================================================
.. design_review.rst: faults found in the architecture and their fixes
.. =============================================================================

===========================
Bearberry-GVA design review
===========================

The architecture was reviewed before design work by reviewers who had only
the requirements and the plan, and who reported faults that they could show
with a concrete case. The changed plan was reviewed again in the same way,
which gave DR-13 to DR-16. The change that answered DR-26 and DR-27 was
reviewed once more by a reviewer who had only the requirements and the changed
sections, which gave DR-28 to DR-34. DR-35 was found by the sign-off crossings
check on release run 4. The clocking, reset and floorplan changes of release
1.1 (power recovery) were reviewed by a reviewer who had only the requirements
and the changed specification, which gave DR-36 to DR-44. The ECO's skew
trim of release run 8 was reviewed in the same way, which gave DR-45 to
DR-49, and its change for DR-45 once more, which gave DR-50 to DR-53. Table 1 gives each fault, its severity, the fix now
in the Bearberry-GVA design specification, and the test or run that covers
it.

.. list-table:: Table 1. Review results
   :header-rows: 1
   :widths: 6 38 8 34 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Eight ports at line rate with 1,452-byte payloads offer 7.55 bytes per
       cycle. A FIFO that is also receiving loses one port A cycle in four and
       delivered only 7.06 bytes per cycle, so the FIFOs filled after about
       9,600 cycles and about one frame in 15 was lost.
     - serious
     - The packer reads ahead into a ring of 32 words and starts a segment
       only when its first 16 words stand there, which covers the port A
       cycles that a receiving FIFO loses. The next segment, from another
       port, is read while the current one drains, so the packer keeps one
       beat per cycle.
     - bench run large
   * - DR-2
     - With whole packets served in turn, the last of eight ports whose frames
       ended together waited 7 x 182 = 1,274 cycles while about 1,200 bytes of
       its next frame arrived, and 1,452 + 1,200 bytes exceed the 2,048-byte
       FIFO.
     - serious
     - Packets drain in segments of at most 256 bytes, one from each port in
       turn, each with its own placement. Block events travel with the packet
       that caused them.
     - bench run large, with the frame ends of all eight ports in one cycle
   * - DR-3
     - A room check made when the frame length was known left at most 1,252
       free bytes for the second of two back-to-back full-size frames of one
       camera, so every second frame was dropped although the drain would have
       made room in time.
     - serious
     - Frames are admitted word by word and rolled back only when the FIFO
       fills before their last byte.
     - bench run large, with back-to-back full-size frames on each port
   * - DR-4
     - A 64-byte frame leaves 18 bytes after the Ethernet, IPv4 and UDP
       headers and the FCS, too few for the 20-byte extended-ID header. A
       literal minimum-size workload is all rejects and idles the engine in
       the power run.
     - minor
     - The peak workload uses the smallest well-formed frame, 66 bytes, with 4
       to 8 bytes of random payload.
     - bench run workload
   * - DR-5
     - The SRAMs keep their contents through a reset. At power-up a context
       held random bits, so all blocks of a new stream could be stale, and
       after a reset in mid-traffic a block could complete with placements
       whose payload was never sent.
     - serious
     - After ``rst_n`` the engine writes zero into all words of its eight
       macros, and no port is ready until that sweep has ended.
     - bench run resets
   * - DR-6
     - A table read posted before ``rst_axil_n`` was granted after it, and its
       data was returned as the answer to a new counter read.
     - serious
     - On the AXI4-Lite reset the core withdraws an operation that has not
       been granted and drops the result of one that has.
     - bench run resets
   * - DR-7
     - mbist_en acted on the macros alone, so the parsers, engine and packer
       went on working on March data, and functional accesses could meet a
       BIST_EN edge.
     - serious
     - mbist_en holds the datapath in reset, MEN and BIST_MEN are low around
       each BIST_EN edge, and functional operation resumes only through
       ``rst_n`` and the sweep.
     - bench run mbist, entered in mid-traffic and followed by traffic
   * - DR-8
     - A camera that restarts at block 1 after block 90,000 had all its
       packets declared stale, and its stream stopped.
     - serious
     - Only block IDs 1 to 16 behind the current one are stale. Any other ID
       closes the current block with its missing count and opens the new one.
     - bench run streams
   * - DR-9
     - The unit table summed to 34,300 cells and 10,170 flip-flops, not the
       stated 31,000 and 8,900, and it left out the clock and scan_en trees
       that the fanout limit of 8 requires.
     - serious
     - The table is corrected, the outline is derived at RTL freeze from the
       measured area, and HDR_DEPTH is set from the first synthesis count.
     - synthesis count record
   * - DR-10
     - A 150 um FIFO channel left 75,400 um2 for two parsers and two FIFO
       controls that need about 81,000 um2, and the central column was 87%
       full.
     - serious
     - FIFO channels are 250 um wide, header queues also use the areas north
       and south of the engine column, and the placed density map sets the
       final channel widths.
     - placement density map
   * - DR-11
     - The 2P clock-to-output of 6.96 ns with derate, setup and uncertainty
       leaves 0.48 ns, so the block-wide skew of 0.6 ns gave -0.12 ns. The
       address hold time of 0.85 ns also needs added delay at each macro
       input.
     - serious
     - Each FIFO macro and its read registers share a leaf driver with at most
       0.25 ns of local skew, and the hold delay cells at the macro inputs are
       budgeted.
     - sign-off timing (setup at the slow corner, hold at all corners) and
       the skew script
   * - DR-12
     - Sizing HDR_DEPTH by cell count alone ignores the stall that the queue
       must absorb.
     - minor
     - The depth is the one nearest 32,000 cells, within 1 to 3, among those
       at which the workload run loses no frame.
     - bench run workload at each candidate depth, and the synthesis count
       record
   * - DR-13
     - A queue entry was held until its payload had drained. When eight long
       packets end together, a 1,452-byte packet waits up to about 1,450
       cycles for the packer, and the trailer, leader and minimum frames that
       arrive behind it on the same port were dropped for want of an entry at
       HDR_DEPTH 1 or 2.
     - serious
     - The entry is freed at the engine grant, and the engine writes its
       decision into the packet's 8-word slot in the payload FIFO, which
       becomes the packer's command store. A bypass from the engine to an idle
       packer keeps the header latency within its limit. HDR_DEPTH only
       covers the wait for a grant, at most 8 requesters of 8 cycles.
     - bench runs mixed and latency
   * - DR-14
     - A forced window advance closed the block, so one lost packet early in
       a long block closed it while most of the block was still arriving, and
       the rest of its packets were discarded.
     - serious
     - A forced advance keeps the block open and clears the words that leave
       the window. The packets that it skipped are counted as missing when the
       block is closed.
     - bench run streams
   * - DR-15
     - Cycle 7 examined one bitmap word. When a late packet completed a word
       while the next word was already full, the window moved by one word and
       stopped at a full word, and a block whose trailer had arrived never
       completed.
     - serious
     - All four bank words are registered in cycle 6, and cycle 7 advances
       over all consecutive full words.
     - bench run streams
   * - DR-16
     - A camera that restarts its block count soon after starting, to an ID 1
       to 16 below the current block, had its packets taken as stale, and its
       first blocks after the restart were lost.
     - serious
     - STREAM_CLEAR sets the stream's context and bitmap words to zero in one
       grant slot, and software issues it before each restart of a camera's
       block count.
     - bench run streams (restart after STREAM_CLEAR)
   * - DR-17
     - Found by the stream model: a forced advance pushed a lost packet out of
       the window, and a trailer then completed the block by the first-missing
       test, so the loss never reached a missing count.
     - serious
     - A block completes only when RECEIVED reaches LAST + 1. A block with a
       skipped hole stays open and its CLOSE reports the loss.
     - Murphi stream model; bench run streams; engine unit test
   * - DR-18
     - Found by the stream model: a block reaching packet ID 2^20 - 1 moved
       BASE to 2^14, which the 14-bit field wrapped to 0, and a repeated packet
       was then placed a second time.
     - serious
     - Packet IDs of 2^20 - 1 and above are discarded.
     - Murphi stream model; bench run streams
   * - DR-19
     - The payload FIFO was to be freed at the end of each frame. Each port
       then needed room for two full frames (740 words against 512), and every
       second long frame was lost at line rate.
     - serious
     - The packer frees the FIFO after each segment.
     - bench run large
   * - DR-20
     - The header latency counted from the queue head left out the 7 cycles in
       which the parser holds a header until its last payload word is in the
       FIFO, so a bench that measured from the last byte found 20 cycles.
     - minor
     - The interface specification states the 7-cycle admission delay, the
       limit runs from the queue head, and the bench fails if the end-to-end
       count exceeds 20.
     - bench run latency
   * - DR-21
     - An AXI4-Lite reset that withdrew a table operation in the cycle of its
       grant left the operation running while the register file took it for
       withdrawn.
     - serious
     - The register file tracks a grant that arrives with its cancel and
       drops its result.
     - bench run resets
   * - DR-22
     - The layout flow timed the routed layout without its wires, since the
       extraction reaches timing only through a SPEF. The ECO then mended
       hold on 809 endpoints that met it (-0.767 ns read, +0.019 ns true).
     - serious
     - Extraction is written and read back as a SPEF in the ECO, the final
       reports and the hand-off views, and the ECO mends only what misses.
     - release run 1 against the ECO logs (run record of the release runs)
   * - DR-23
     - The mouths of the two middle FIFO channels carried the traffic of
       every pin of a pair on Metal3 and overflowed at global route by 744
       tracks.
     - minor
     - The FIFO channels are 330 um wide instead of 250 um.
     - global route of runs 8 and 9
   * - DR-24
     - Some context-table data pins face away from the engine, and their
       wires detour round the macro; sign-off read edges of up to 0.79 ns
       against 0.595 ns there.
     - minor
     - The ECO puts a buffer beside each macro input whose edge or detour is
       over its bound.
     - sign-off electrical check, runs 8 and 11
   * - DR-25
     - The read registers of the lower context macro were placed 360 um from
       its pins, on the engine's side of the pair, and their read path
       missed setup by 0.136 ns at sign-off.
     - minor
     - A region along the middle of each table channel holds the pair's 128
       read registers, found by the floorplan stage, and the scan swap keeps
       them in it.
     - sign-off slack check, run record of the closure causes
   * - DR-26
     - A fall of rst_axil_n shortly before the clk edge that commits a
       COMMAND or table write left some address and data bits cleared and
       others not at that edge, and the core reset cleared the acknowledge
       while the slave and the host sampled it. Timing analysis did not see
       these paths.
     - serious
     - Each domain's registers are reset from a clocked copy of its reset,
       so every register that the other domain reads changes on an edge of
       its own clock (design specification, section 9.3).
     - bench run resets (each reset at each clk phase of a table write, a
       register write and a read), sign-off crossings check
   * - DR-27
     - The packer staged a COMPLETE with the placement of the packet's last
       segment, so the COMPLETE could leave before that segment's payload had
       been accepted, and a DMA took the image as ended early.
     - serious
     - A COMPLETE or CLOSE leaves only after the last payload beat of every
       placement ahead of it has been accepted (interface specification,
       section 5.4).
     - order assertion in every bench run, bench run block_ends
   * - DR-28
     - Registers on the clocked reset copy sampled registers of their own
       domain that were still cleared at the reset pin, such as the result of
       a table read in cycle 8 of the slot, so the crossing registers could
       still capture a changing value.
     - serious
     - Every register of each domain takes the clocked copy, and only the
       synchronizer stages change asynchronously.
     - sign-off crossings check (five stages), bench run resets
   * - DR-29
     - The event hold counted a placement only once it had left the block,
       so a COMPLETE could take the output slot freed by the placement's first
       beat and leave with it while pay_tready was low.
     - serious
     - A placement is counted from the edge at which its first beat leaves
       for the output stage and uncounted at its accepted pay_tlast, in the
       same edge; the count is asserted below 8.
     - order assertion with random ready patterns, bench run block_ends
   * - DR-30
     - Freedom from deadlock of the event hold rested on an unstated
       condition: a held event waits for payload that the packer still has to
       read.
     - serious
     - None needed in the RTL: a full descriptor FIFO stops only the staging
       of descriptors, never the payload of a staged placement. The rule and
       the FIFO depth are now stated in the design specification, section
       5.2. The Murphi pipeline model was not run on it.
     - bench run block_ends (pay_tready held low over the last beats)
   * - DR-31
     - axil_bvalid and axil_rvalid stayed high for up to three clk_axil edges
       into rst_axil_n, where AXI requires them low.
     - serious
     - Both are gated by the rst_axil_n pin, with a bound on that path.
     - bench run resets
   * - DR-32
     - Edge counts of the resets held only where the reset missed the setup
       time of the first edge, and the text covered a stopped clock wrongly.
     - minor
     - Counts are given as N or N+1 edges, and both clocks must run during a
       reset and for six edges after it (interface specification, sections
       2.1 and 7).
     - review of the text
   * - DR-33
     - The 13-cycle latency did not say which descriptor it covers, and the
       COMPLETE now waits for the payload.
     - minor
     - The 13 cycles cover the placement; a COMPLETE follows 20 + N cycles
       after the header, N being the segment's beats.
     - bench run latency
   * - DR-34
     - The table of registers read across the domains left out the
       synchronizers and mbist_en's synchronizer, and rx*_tready, pay_tvalid
       and desc_tvalid fell at the reset pin.
     - minor
     - The table is complete, and those outputs fall on a clk edge with the
       rest of the domain.
     - sign-off crossings check
   * - DR-35
     - The core's synchronizer of rst_axil_n took held_n of the slave's reset
       synchronizer, so that stage fed both the next stage of its own chain
       and another domain's synchronizer.
     - minor
     - u_axil_reset_seen takes the rst_axil_n pin as data through two stages
       of its own. The assertion counts are as before, and the release now
       reaches the core at the second or third clk edge after the pin rises
       (design specification, section 9.3).
     - sign-off crossings check, bench run resets
   * - DR-36
     - Every new enable of a group with reset is open while the datapath reset
       is asserted, and the datapath reset is held through the whole memory
       BIST, so those groups are clocked in every cycle of the test.
     - minor
     - No change. The registers of these groups were free-running in release
       1.0, so the BIST draws no more clock power than before. Power in BIST
       is not a target, and is not measured.
     - not covered (README open list)
   * - DR-37
     - The enables' reset terms read the core reset, but the reset tree's
       loads were counted as reset pins and a few logic inputs, and these
       paths end at gates whose clock arrives early.
     - minor
     - The reset-reading logic inputs, the enables' reset terms among them,
       are loads of the tree at its first level (design specification,
       section 9.4), and each is a clock-gating setup check at the slow
       corner.
     - sign-off slack
   * - DR-38
     - The top levels of the reset tree span the die, beyond the estimate for
       which sg13g2_buf_16 was sized, and no check covers crosstalk on these
       long asynchronous nets.
     - major
     - The nets above level 2 are routed at twice the width and spacing. The
       router's estimate still finds up to 0.80 of the supply of possible
       coupled noise on the root and on a few repair nets ahead of reset
       pins, the worst on the BIST reset, which repair buffers in a chain.
       Trees for the AXI4-Lite and BIST resets and wider spacing on the
       core root did not lower the estimate (run 36, not kept). Sign-off has
       no crosstalk check, so this stays open.
     - not covered (README open list)
   * - DR-39
     - The text did not say how long the compare stages' gate stays open, so
       a test that mbist_en ends early could leave a stage holding an access
       command.
     - minor
     - bist_stage_enable is high from the start of a test until the next
       reset of the controller, and for three cycles after every reset
       (section 15.3), so the drain, an early end and the idle command are
       clocked through.
     - bench runs mbist and resets, four-state reset check
   * - DR-40
     - The clk_axil padding aim was not derived from a result, and a later
       clk_axil tree could break the skew or insertion limit.
     - minor
     - The aim of 0.05 ns short of the clk mean follows the routed result of
       release 1.0 (0.23 ns short for an aim of 0.15); both limits are
       measured on every layout, with the earliest and latest sinks listed.
     - check-clock
   * - DR-41
     - The turned tables were judged on release 1.0's netlist only, and
       turning the first bitmap bank lengthens the engine's cycle-5 and
       cycle-7 paths to the tables.
     - minor
     - Release 1.1's netlist was laid out with the turned tables; its
       global-route overflow and the slack of every table path are in the run
       record of release 1.1.
     - sign-off slack
   * - DR-42
     - The power claim rests on a per-register figure for gates that rarely
       open, and with gating, power follows traffic, so a workload of large
       frames could draw more than the minimum-frame peak used for IR and EM.
     - minor
     - Power is measured by sign-off at the workload run. Power with large
       frames is not measured.
     - sign-off power; large frames not covered
   * - DR-43
     - The reset of the read registers and the distribution of the BIST reset
       to the 16 read records were not stated.
     - minor
     - The read registers take no reset (section 15.3). The BIST reset reaches
       82 pins and is left to repair.
     - bench run mbist, memory BIST on the final netlist
   * - DR-44
     - Stale figures and a leaf-driver sentence from before the change, and two
       tables numbered 14.
     - minor
     - Fixed in the text.
     - review of the text
   * - DR-45
     - The trim had no hold guard. Lifting a macro's clock pins or a group of
       registers as far as the latest sink could break hold at the macro
       inputs (0.85 ns address hold, repaired to 0.1 ns of margin) and in
       scan shift and BIST.
     - major
     - Hold and setup repair follow the trim in the same round where the
       round's figures missed their floors, and every round starts from a
       fresh extraction with both checks (design specification, section 13).
       Release run 8 needed 246 hold buffers in the ECO against 222 in
       release run 7, and holds +0.050 ns at sign-off. Release run 9 lifts an
       early group only as far as the window needs: of the cells whose trial
       passes every bound, it gets the one with the least lift that reaches
       the window (section 13). On the same routed layout the ECO then put in
       242 hold buffers instead of 309, with the same skew (run 34), and
       release run 9 holds +0.080 ns at sign-off.
     - sign-off slack, release run 9
   * - DR-46
     - Arrivals judged once per round could let a subtree lifted on an upper
       net be lifted again on its own net, past the latest sink and near the
       insertion limit, and resizing had no floor.
     - major
     - Each trial is timed at once, and a change is kept only if every sink
       below the net stays between the earliest and the latest sink of the
       clocks (section 13). Release run 8's latest sink is 2.375 ns, before
       the trim 2.398 ns.
     - check-clock at every corner
   * - DR-47
     - The edge limit covered register clock pins only, not macro clock pins
       or the tree's inner pins, while the FIFO macro's read budget assumes a
       0.1 ns clock edge.
     - minor
     - The limit holds at every sink pin, macro clock pins included, and the
       changed cell's own edge stays within 0.3 ns (section 13). On release
       run 8 the macro clock edges are at most 0.096 ns (FIFO) and 0.104 ns
       (tables) at the slow corner, as in release run 7.
     - sign-off clocks and slack
   * - DR-48
     - The trim moves the mean arrivals, and the text did not say whether
       clk_axil sinks count, nor that the timing models follow the trim.
     - minor
     - The sinks of both clocks count, and the views and integration figures
       come from the ECO's final database. Table 12a gives the mean arrival
       of each clock (clk_axil 0.032 ns ahead of clk at the slow corner).
     - sign-off clocks (port registers near their mean), model comparison of
       ``make views``
   * - DR-49
     - The rule could not be checked as written: sink set, corner,
       extraction, stopping rule and FIFO group limit were not stated, the
       aim was not derived, and figures after the trim were given at one
       corner only.
     - minor
     - Defined in section 13, with Table 12a at all three corners.
     - review of the text
   * - DR-50
     - A trim in the ECO's last round is judged by sign-off alone. A table
       macro's clock pins lifted by 0.07 ns there would take 0.1 ns of hold
       margin at its address pins down to 0.03 ns in the flow, about -0.02 ns
       at sign-off.
     - major
     - The ECO trims only in its first two rounds, so every trim is timed on
       its own wires in a later round, which repairs what it cost (section
       13). In release run 9 the trim ran in round 0 alone, as in release
       run 8.
     - sign-off slack, release run 9
   * - DR-51
     - The least lift leaves a group a few picoseconds inside the window, and
       a later trial on the same net, such as a smaller upper buffer, can
       take it earlier again, so the skew can end above the window.
     - minor
     - A trial is kept only if every sink below the changed net stays
       between the earliest and latest sink of the pass, so a group can
       drift out of the window but not past the earliest sink, and the skew
       of the clocks cannot grow within a pass. A later pass trims again,
       and the 20 ps between window and aim stay for extraction. Not
       changed. On run 33's routed layout both rules ended at 0.390 ns in the
       flow's timing (run 34).
     - check-clock at every corner
   * - DR-52
     - Lift also adds hold slack on paths out of the group and takes setup
       slack from paths into it. Less lift on BIST compare registers in
       front of a table macro leaves more hold delay to add at its inputs,
       and less lift on FIFO read registers takes setup time from the macro's
       read path.
     - minor
     - The rule was judged on the whole ECO rather than on one side: with the
       least lift, hold repair put in 242 buffers instead of 309 and setup
       stayed at +0.466 ns (run 34). A FIFO read group, macro pin included,
       stays within 0.2 ns whatever the lift (section 13), and sign-off
       times the read paths. Not changed.
     - sign-off slack, release run 9
   * - DR-53
     - The text left open which cells are candidates when the chosen one
       fails a bound, what lift and latest sink mean, what happens to a group
       trimmed before, where the clk_axil walk starts, and at which modes the
       round's hold check runs.
     - minor
     - Section 13 now defines the lift (change of the group's earliest
       arrival in its trial), the candidates (cells whose trial passes every
       bound), the sinks and window (those at the start of each pass), a
       second cell in a later pass, and the roots (tap buffers, FIFO clock
       drivers and the clk_axil pin). The ECO's rounds time the functional
       constraints at the slow and fast corners, where the scan data pins
       are timed too. Hold in shift and BIST modes is judged by sign-off
       alone.
     - review of the text, sign-off slack
