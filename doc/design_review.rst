.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================================
Cahors-RAST Engine: Design Review Findings
==========================================

1. Findings
===========

The plan was read twice before design work against the customer's
requirements alone, working concrete cases through it; rows R and S are the
faults that those readings could show. Rows V1 onward are faults found
later, in verification of the RTL, and rows L1 onward faults of the
floorplan found in layout runs. The change for L1 was read in the same way
against the requirements, the plan and the change, and L2 is that reading's
finding. The table below lists each fault with
its severity, the fix that the specification now carries, and the testbench
run that shows the fix working. Run names are those of the engine testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An engine given no footprints retires nothing. After 256 primitives
       its ring is full, it returns no credits and the whole row stops,
       for good if a fence follows the draw.
     - High
     - The coarse rasterizer sends a retire marker at least every 128
       primitives without a footprint and whenever it has caught up.
     - ``markers``: 65,500 primitives with markers and no footprints, then
       footprints and packets across the number wrap.
   * - R2
     - A configuration packet that arrives after a later footprint was
       taken is already retired, so it is forwarded but dropped, and the
       draw is evaluated with the old configuration.
     - High
     - Configuration never enters the ring and is never retired. Packets
       wait in a two-packet queue with the number of the next primitive.
     - ``ahead``: coarse rasterizer ahead of the stream across packets,
       packets back to back.
   * - R3
     - A footprint that retires entries when it is taken frees slots that
       an earlier footprint has not read, and writes overwrite them. The
       credit loop is 5 clocks, not 4.
     - High
     - Retirement at the head of the read stage, after every earlier read.
       Input buffer of 5 beats.
     - ``ring``: a full ring of 256, footprints that skip primitives,
       stream bursts.
   * - R4
     - Resetting one engine alone leaves its neighbours with wrong credit
       counts, drops beats the engines east of it never see, and puts
       sequence counters out of step.
     - High
     - Row-wide ``str_rst_n``. ``rst_n`` spares the stream pass-through,
       which keeps forwarding, counting and returning credits.
     - ``engine_reset``, ``row_reset`` and ``reset_mix``: each reset alone
       in mid-traffic, a transfer in the first cycle after it ends.
   * - R5
     - Lowering the sample count gates tiles that still hold earlier
       footprints, and a raised count can never reach a gated tile.
     - High
     - Every broadcast beat carries an active bit for each tile, and each
       tile stage is gated by its own copy. Chain and offset registers
       clock on every configuration beat.
     - ``latency``: 8, 2, 8, 1, 4 samples with footprints back to back.
   * - R6
     - The latency table left out configuration read-out and lost ring
       slots, and a draw's first footprint took 29 cycles.
     - High
     - Configuration is broadcast from flops, newest packet only. A read
       loses at most one slot to a write.
     - ``FIGURE footprint_latency_cycles`` in every run without
       back-pressure, with ``latency`` aimed at the worst case (longest
       21 cycles).
   * - R7
     - Port budgets given to both sides of a boundary do not add up
       (about 1,100 ps on the 862 ps chain hop).
     - Medium
     - Each boundary is split by internal share. The tile's broadcast
       ports take 0.56 ns delays and the stream ports 0.54 ns.
     - Flat timing of the engine across the tile chain (run 14; record 14 gives its figures).
   * - R8
     - The clock plan put the mean insertion at 570 ps, so skew or the 5%
       derate took the latest register past 595 ps.
     - Medium
     - Plan the latest register: 290 ps to the tile pins, 225 ps in the
       tile, 50 ps of spread.
     - Insertion and skew script over both levels (run 14: 612.7 ps and 176.5 ps, failing; see the open list).
   * - R9
     - A 65 um tile allows 0.102 um2 per cell, below ASAP7's 0.11, so the
       tile, the engine width and the SRAM region did not fit.
     - Medium
     - Tile of about 69 um, a channel east of the last column, two
       primitive buffer SRAMs stacked, engine about 356 x 209 um.
     - Trial synthesis and the placed tile's utilization.
   * - S1
     - The coarse rasterizer runs ahead and has sent its last marker.
       Three packets then arrive. Two fill the queue, the third holds the
       stream, and no footprint or marker ever comes to free it.
     - High
     - Packets with a tag at or before the head's number reduce to the
       newest at once, also when they arrive later, so only packets beyond
       the head can fill the queue.
     - ``ahead``: a marker beyond four or more queued packets.
   * - S2
     - Configuration beats took sequence numbers but no ring entries, so
       256 numbers spanned fewer than 256 primitives, and a live entry
       could be overwritten.
     - High
     - Only primitives are numbered. A packet is tagged with the number of
       the next primitive.
     - ``ring``: a ring full of 256 with a packet inside the window.
   * - S3
     - The engine's IR-drop analysis counted the SRAMs but no current for
       the eight tiles, 91% of the logic.
     - High
     - The engine's IR run takes each tile's power from the tile's own
       routed run on the 8-sample workload, which the sign-off command
       uses by default for a hardened block.
     - Engine IR-drop run (run 14: 3.59%, failing; the grid of L1 not yet measured by the sign-off).
   * - S4
     - ``rst_n`` ending inside a configuration packet made the engine take
       the packet's last two beats as the first two, and misaligned every
       later packet.
     - High
     - Configuration beats carry their beat index, and only a packet
       received as 0, 1, 2, 3 is complete.
     - ``engine_reset``: ``rst_n`` ending inside a packet, beats 2 and 3
       after it.
   * - S5
     - Two footprints that need two new packets, taken in consecutive
       cycles, put the second at 29 or 30 cycles.
     - High
     - The output FIFO is bypassed when empty, which saves 3 cycles, and
       the worst case with two broadcasts is 27 cycles (28 at 8 pixels).
     - ``latency``: 60 rounds of two packets needed by footprints taken in
       consecutive cycles, with write bursts (longest 21 cycles).
   * - V1
     - The ring is full and five primitives wait in the input buffer when a
       marker names the primitive 2^15 - 1 beyond the last one sent, as the
       lead bound of the Interface Description allows. Four of the waiting
       primitives then lie 2^15 to 2^15 + 3 before the retire point,
       outside the window compare (1 to 2^15 - 1), so they were neither
       skipped nor written and the row stopped.
       The same lead defeated the drop after ``rst_n``, the collapse of
       queued packets and the wait of a footprint for its primitive.
     - High
     - One-sided compares, because no primitive or tag that the engine
       holds lies more than 256 after a footprint's number. A number is
       after it when it lies 1 to 2^14 - 1 beyond it. After ``rst_n`` a
       number 1 to 28,671 behind the arrival count is dropped.
     - ``window``: a full ring with a packet queued, then a marker and,
       after ``rst_n``, a footprint 2^15 - 1 beyond the last primitive
       sent, and a packet after each.
   * - V2
     - The configuration queue kept one packet after the head and held the
       stream at the second, and only a footprint or marker moving the head
       released it. The coarse rasterizer's rules do not oblige one: a
       marker taken before ``rst_n`` is lost with the reset, and a coarse
       rasterizer at the lead bound waits for primitives to enter. The row
       stopped for good.
     - High
     - Four slots used as a ring in stream order: three packets wait after
       the head beside the packet in force, four after a reset. More
       packets than that hold the stream until a footprint or marker moves
       the head, which V5 makes due.
     - ``queue_reset``, ``queue_lead`` and ``queue_dense``; ``queue_wrap``
       for the packet in force past 49,152 primitives.
   * - V3
     - In scan shift every clock gate is open, so the output FIFO and the
       collector load state that no functional rule covers, and their
       assertions (``beat_held``, ``count_in_step``) stopped a simulation of
       a legal mode.
     - Low
     - Every module's assertions are disabled while ``test_enable`` is high
       and start again after the next reset.
     - ``scan_shift``: shift entered while a coverage beat waits, then both
       resets and checked traffic.
   * - V4
     - Room in the ring came from the numbers of the cycle before with a
       limit of 255, so a primitive that found 255 unretired after a pause
       waited for a footprint or marker to move the head, against the
       write rule of the Interface Description (a write waits only while
       256 are unretired). Its credit was held until then.
     - Low
     - Room also holds with 255 unretired when no primitive is taken in
       that cycle.
     - ``ring_last``: cov_ready held low until the stream has been sent,
       so that fp_ready falls and the head stays while 255 primitives
       become unretired, then a primitive after a pause. Every run fails
       a beat that waits over 64 cycles with nothing to hold it.
   * - V5
     - The engine frees ring entries and queue places only when a
       footprint or marker moves the head, and the coarse rasterizer's
       rules let it send none: it may wait for the lead bound with its
       footprint for the head's primitive already sent, and it sends its
       marker for having handled every primitive once, which ``rst_n`` can
       lose. A full ring or a fifth packet after the head then stopped the
       row for good, whatever the size of the ring or queue.
     - High
     - Two rules for the coarse rasterizer (Interface Description, section
       5.2). While its next footprint or marker waits for the lead bound,
       its markers name the last primitive to enter plus 2^15 - 1. After
       each end of ``rst_n``, the markers that are sent once are due
       again. The engine is unchanged.
     - ``marker_again``: marker 16 lost to ``rst_n`` with five packets in
       the west. ``lead_packets``: a packet in force and four after the
       head, with the next footprint beyond the lead bound. ``lead_ring``:
       a full ring, with the next footprint beyond the lead bound. Each
       fails when the coarse rasterizer keeps the earlier rules
       (``+old_rules``).
   * - V6
     - The assertion ``one_needed`` checked the queue's needed slots in
       every cycle, but without a footprint at the head they come from
       whatever ``fp_data`` carried last, which may change without a
       transfer. It stopped a simulation of legal input.
     - Low
     - The assertion, now among the engine's checks, holds only while a
       footprint is at the head, the only time the needed slots are used.
       No other assertion reads an input without its valid.
     - ``idle_data``: a packet in force and two waiting, with fp_data that
       puts one after its number and one before while fp_valid is low.
       Every run drives random fp_data in idle cycles.
   * - L1
     - One M7 corridor over the whole middle of each tile column leaves
       the tiles' M6 strap pins, and the south band below them, fed only
       from the corridor's edges, about 20 um away. The sign-off's static
       drop was 2.9 to 3.2% at the tiles' centres and 3.59% at an output
       FIFO SRAM under a corridor, against 1.5% (run 14).
     - High
     - Each corridor is split into two halves around a spine of one VDD
       and one VSS M7 strap over the column's middle. The blocked share of
       the width stays above a third (34.8%).
     - Static IR drop of the engine's sign-off (run 15 onward). A probe
       with the macros alone gave 3.22% before and 0.53% after.
   * - L2
     - The corridor halves' outer edges were rounded outward to the track
       grid, so each touched the next strap of the grid, and the grid
       generator dropped eight straps (108 of 116).
     - Low
     - The outer edges are rounded inward and one track further. The grid
       stage fails unless every strap place outside the planned halves
       holds its strap.
     - The grid stage's strap count (116 of 116), seen to fail at 112 of
       116 with the old rounding.
