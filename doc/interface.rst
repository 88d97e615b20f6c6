.. ===========================================================================
.. interface.rst : ports, formats and port-visible rules of the engine
.. ===========================================================================

=========================================
Cahors-RAST Engine: Interface Description
=========================================

1. Scope
========

This document describes what is seen at the ports of ``rast_engine`` and of
its hardened partition ``rast_tile``. It is the reference for the testbench
and for the reference model. Internal structure is described in the
Cahors-RAST Engine Specification.

All ports are synchronous to the rising edge of ``clk``. A value "in cycle t"
is the value that the rising edge at the end of cycle t samples. A transfer
on a valid/ready interface takes place in every cycle in which both valid and
ready are high.

2. Engine ports
===============

The engine's ports are listed in the table below. The edge is the side of the
macro on which the pins are placed.

==================  =====  ====  ======  =========================================
Port                Dir    Bits  Edge    Function
==================  =====  ====  ======  =========================================
``clk``             in     1     north   Clock, 1.125 GHz
``rst_n``           in     1     north   Engine reset, active low, synchronous
``str_rst_n``       in     1     north   Row reset, active low, synchronous
``str_in_valid``    in     1     west    Stream beat valid
``str_in_type``     in     1     west    0 primitive beat, 1 configuration beat
``str_in_data``     in     332   west    Stream beat payload
``str_in_credit``   out    1     west    One credit returned to the west sender
``str_out_valid``   out    1     east    Forwarded beat valid
``str_out_type``    out    1     east    Forwarded beat type
``str_out_data``    out    332   east    Forwarded beat payload
``str_out_credit``  in     1     east    One credit returned by the east receiver
``fp_valid``        in     1     north   Footprint valid
``fp_data``         in     45    north   Footprint or retire marker
``fp_ready``        out    1     north   Engine takes a footprint
``cov_valid``       out    1     south   Coverage beat valid
``cov_data``        out    256   south   Coverage beat
``cov_ready``       in     1     south   Shader dispatch takes a coverage beat
``scan_en``         in     1     south   Scan shift enable
``test_mode``       in     1     south   Test mode, opens every clock gate
``scan_in``         in     24    south   Scan chain inputs
``scan_out``        out    24    south   Scan chain outputs
==================  =====  ====  ======  =========================================

In functional operation ``scan_en`` and ``test_mode`` are low, and
``scan_out`` carries no information.

3. Number formats
=================

3.1 Positions and edges
-----------------------

A pixel is addressed by signed integer coordinates (x, y) with x increasing
to the east and y increasing downwards. Positions are signed 16.8 fixed point
(24 bits): position ``X`` stands for ``X / 256`` pixels. The center of pixel
(x, y) is at ``(256*x + 128, 256*y + 128)``.

An edge is the triple (A, B, C), with A and B 25-bit two's complement and C
50-bit two's complement. Its value at position (X, Y) is

    ``E = A*X + B*Y + C   (mod 2^50)``

taken as a 50-bit two's complement number. Every sum and product in this
document is reduced modulo 2^50 in the same way, so the result is defined for
every input. Setup normally keeps ``|E|`` far below ``2^49``.

3.2 Top-left rule
-----------------

Edge k covers a sample when its value E is positive, or when E is zero and
the edge is a top or left edge. An edge is a top or left edge when

    ``A > 0``, or ``A = 0 and B > 0``.

A sample is inside the primitive when all three edges cover it.

3.3 Sample positions
--------------------

The sample table has 8 sample indices s (0 to 7) and 16 entries e (0 to 15).
Each element holds an offset (sx, sy), both signed 4-bit sixteenths of a
pixel (-8 to +7), measured from the pixel center. The table repeats over a
4x4 pixel grid aligned to footprints: pixel (i, j) of a footprint, with i and
j from 0 to 3, always uses entry ``e = 4*j + i``. Sample s of that pixel is at

    ``X = 256*x + 128 + 16*sx``, ``Y = 256*y + 128 + 16*sy``

where (x, y) is the pixel and (sx, sy) is element (s, e). With a sample count
N of 1, 2, 4 or 8, samples 0 to N-1 are evaluated and samples N to 7 are
never covered.

After either reset the configuration is N = 1 with every offset zero, so
sample 0 lies at the pixel center.

4. Stream interface
===================

4.1 Beats
---------

A stream beat is transferred in every cycle in which ``str_in_valid`` is
high. The sender may drive ``str_in_valid`` only while it holds a credit (see
4.3). ``str_in_type`` selects the beat format.

A primitive beat (``str_in_type`` = 0) carries one primitive. Edge k (0, 1,
2) occupies bits ``[100*k+99 : 100*k]``.

=============  ===========  =====================================
Field          Bits         Meaning
=============  ===========  =====================================
draw_id        331:324      Draw ID, returned in coverage
prim_id        323:308      Primitive ID, returned in coverage
sample_mask    307:300      API sample mask, bit s for sample s
edge k, C      100k+99:+50  C of edge k, 50 bits
edge k, B      100k+49:+25  B of edge k, 25 bits
edge k, A      100k+24:+0   A of edge k, 25 bits
=============  ===========  =====================================

A configuration beat (``str_in_type`` = 1) carries two sample indices of the
table. A configuration packet is four beats with beat indices 0, 1, 2 and 3,
in that order and with no primitive beat between them. Beat b carries sample
indices 2b and 2b+1.

=============  ==========  ===============================================
Field          Bits        Meaning
=============  ==========  ===============================================
(unused)       331:260     Zero; ignored by the engine
beat           259:258     Beat index b within the packet
count_log2     257:256     Sample count N = 2^count_log2
sample 2b+1    255:128     Offsets of sample 2b+1, entry e at [8e+7:8e]
sample 2b      127:0       Offsets of sample 2b, entry e at [8e+7:8e]
=============  ==========  ===============================================

Each 8-bit element is ``{sy[3:0], sx[3:0]}``. The packet's sample count is
taken from beat 0. Only a packet whose four beats arrive as 0, 1, 2, 3 is
complete. A configuration beat with an index other than the one expected
discards the partial packet, and a beat with index 0 always starts a new one.
A primitive beat between the beats of a packet discards it too. A discarded
packet has no effect and is still forwarded.

4.2 Sequence numbers
--------------------

Every primitive beat takes the next 16-bit primitive number, counting from 0
after ``str_rst_n`` and wrapping at 2^16. Configuration beats take no number.
A complete packet is tagged with the number that the next primitive will
take, and it applies to every footprint whose primitive number is at or
after its tag, up to the tag of a newer packet. The packet in force stays
in force until a newer packet applies, however many primitives follow. A
footprint evaluated with no packet since the last reset uses the reset
configuration. Setup and every
coarse rasterizer count primitives in the same way.

Numbers are compared modulo 2^16, always between the number S of a
footprint or marker and the number n of a primitive or packet tag. Because
at most 256 primitives are unretired (5.3), n never lies more than 256 after
S, while the lead bound of 5.2 lets S lie 2^15 or more after n. The compare
is therefore one-sided. A number n is after S when ``(n - S) mod 2^16``
lies between 1 and 2^14 - 1, and before S when it lies between 2^14 and
2^16 - 1. Before and after have this meaning throughout the document.

4.3 Credits and forwarding
--------------------------

The engine's west input buffer holds 5 beats. After ``str_rst_n`` the west
sender holds 5 credits and the engine holds 5 credits for its east receiver.
A sender spends one credit for each beat and regains one for each cycle in
which the receiver's credit line is high. The engine raises
``str_in_credit`` for one cycle for each beat that has left its input
buffer, once the beat is on its way east (it appears on ``str_out_valid``
at most one cycle later) and either written to the primitive buffer or
skipped.

Every beat, primitive or configuration, valid or discarded, is forwarded
unchanged on ``str_out_*`` in arrival order. A beat that finds an east credit
and no earlier beat waiting leaves on ``str_out_valid`` exactly 3 cycles after
it arrived (arrival in cycle t, ``str_out_valid`` high in cycle t+3).
Forwarding never waits for the local write of the beat.

When a beat can leave the input buffer at once, its credit is returned on
``str_in_credit`` two cycles after it arrived (arrival in cycle t,
``str_in_credit`` high in cycle t+2). A credit seen on ``str_out_credit`` in
cycle t can be spent on a beat that leaves in cycle t+3. With two abutted
engines the credit loop is therefore 5 cycles, which the 5 credits cover at
one beat per clock.

The last engine of a row has ``str_out_credit`` tied high. The engine then
counts a returned credit in every cycle, and its count never exceeds 5.

A primitive beat is skipped, that is forwarded but not written, when it is
already retired (5.3). Otherwise it is written to primitive buffer entry
``number mod 256``. A write waits while 256 primitives are unretired; the
input buffer then fills and credits to the west stop, but beats already in
the buffer are still forwarded.

5. Footprint interface
======================

5.1 Footprints and markers
--------------------------

=============  ==========  =============================================
Field          Bits        Meaning
=============  ==========  =============================================
retire         44          1: retire marker, 0: footprint
seq            43:28       Primitive number
fy             27:14       Footprint row, signed 14 bits
fx             13:0        Footprint column, signed 14 bits
=============  ==========  =============================================

A footprint covers the 4x4 pixels (4*fx + i, 4*fy + j), i and j from 0 to
3. It asks for the coverage of primitive ``seq``. A retire marker states that
no later footprint names a primitive before ``seq``. It evaluates nothing and
produces no coverage.

5.2 Rules for the coarse rasterizer
-----------------------------------

* Footprints and markers arrive with non-decreasing primitive numbers.
* A footprint or marker never names a primitive more than 2^15 - 1 numbers
  beyond the last primitive that has entered the stream (the lead bound).
* A retire marker is sent whenever 128 primitives have entered the stream
  without a footprint for this engine, and once, each time the coarse
  rasterizer has handled every primitive that it has received. That
  marker names the primitive that follows the last one received.
* While its next footprint or marker must wait for the lead bound, the
  coarse rasterizer sends a retire marker that names the last primitive
  that has entered the stream plus 2^15 - 1: once as the wait begins, and
  as every marker that the rule above asks for during the wait. The marker
  is true, since the next footprint lies beyond it.
* After each end of ``rst_n`` (7.2) the markers that are sent once are due
  again: the marker for having handled every primitive received, once the
  coarse rasterizer has handled them, and the marker of the rule above, at
  once, while its next footprint or marker waits for the lead bound.
* Every primitive reaches the coarse rasterizers no later than it enters the
  stream.
* ``fp_valid`` may fall and ``fp_data`` may change in any cycle without a
  transfer.

Only a footprint or marker moves the head of the read stage (5.3), and
the ring (5.3) and the configuration queue (5.5) hold the stream while the
head stays. These rules move the head past everything that holds the
stream: once the coarse rasterizer has handled the primitives that it has
received, its marker names a number at or after every primitive and
packet tag that has entered the stream, since a tag is at most one beyond
the last primitive to enter; while it waits for the lead bound, its
markers do the same. A marker lost to ``rst_n`` is sent again after the
reset.

5.3 Retirement and waiting
--------------------------

When a footprint or marker with number S reaches the head of the read
stage, every primitive before S is retired, even while the footprint waits
for primitive S. Because numbers at the head never decrease, S becomes the
retire point whenever it differs from the last one, even when it lies 2^15
or more beyond it, which the lead bound of 5.2 allows when primitives are
unretired. A footprint waits at the head until primitive S has been
written, so it may arrive before its primitive. A primitive that arrives
after a later footprint or marker has retired it is forwarded but not
written. At most 256 primitives are unretired.

Such a primitive can lie more than 2^15 before the retire point. With 256
primitives unretired and five beats waiting in the input buffer, a marker
that names the primitive 2^15 - 1 beyond the last one to enter the stream
lies 2^15 + 3 beyond the oldest waiting primitive, and more when beats are
still on their way from the west. The compare of 4.2 takes every such
primitive as before S.

5.4 Ring port arbitration
-------------------------

The primitive buffer has one port. When a write and a footprint read meet in
one cycle, the write goes first, unless that read has already lost one cycle
to a write, in which case the read goes first. A footprint whose primitive is
not yet written lets every write through. The order between a write of
entry n and a read of entry n is therefore fixed by the primitive numbers:
the read always returns the primitive that the footprint names.

5.5 Configuration order
-----------------------

The engine holds up to four packets in flops, in stream order. When a
footprint or marker with number S has reached the head of the read stage,
every packet with a tag at or before S is reduced to the newest of them,
including packets that arrive later with such a tag, so these packets never
hold the stream. A packet with the same tag as the newest held replaces it.
Any other packet whose tag is after the head's number takes a free place:
three wait beside the packet in force, four while the reset configuration
is in force. With four held, such a packet holds the stream until the
head's number reaches the tag of the second oldest, which lets the oldest
go. The coarse rasterizer sends a footprint or marker that reaches that
tag once it has handled the primitives that it has received, or at once
when its next footprint or marker must wait for the lead bound (5.2), so
every hold ends.

Each footprint is evaluated with the configuration that applies to its
primitive number (4.2), whichever order footprints and packets arrive in.

5.6 Ready
---------

``fp_ready`` comes from a register. The engine lowers it while the read stage
is blocked, while the output FIFO could not take every footprint in flight,
and while configuration broadcasts would push a footprint past its latency
bound. Its exact timing is free, within the throughput and latency figures of
section 8.

6. Coverage interface
=====================

6.1 Coverage beat
-----------------

Each footprint with at least one covered sample produces exactly one
coverage beat, in the order in which footprints were taken. Footprints with
no covered sample, footprints dropped after a reset and retire markers
produce none.

=============  ==========  ==============================================
Field          Bits        Meaning
=============  ==========  ==============================================
draw_id        255:248     From the primitive
prim_id        247:232     From the primitive
fy             231:218     From the footprint
fx             217:204     From the footprint
lane 3         203:153     Quad lane 3
lane 2         152:102     Quad lane 2
lane 1         101:51      Quad lane 1
lane 0         50:0        Quad lane 0
=============  ==========  ==============================================

A quad is 2x2 pixels. Quad q = 2*(j/2) + (i/2) holds pixel p = 2*(j mod 2) +
(i mod 2) of each of its four pixels. Each lane has the fields below.

=============  ==========  ==============================================
Field          Bits        Meaning
=============  ==========  ==============================================
valid          50          Lane holds a quad
quad           49:48       Quad index q
coverage       47:16       Bit 8*p + s: sample s of pixel p is covered
centroid       15:0        Bits [4p+3:4p]: centroid of pixel p
=============  ==========  ==============================================

Quads with at least one covered sample are packed into the lowest lanes in
increasing quad index. Lanes above them are all zero.

6.2 Coverage, mask and centroid
-------------------------------

Sample s of a pixel is covered when s < N, bit s of the primitive's sample
mask is set, and the sample is inside the primitive (3.2).

The centroid of a pixel is a 4-bit value ``{at_center, index[2:0]}``:

* All N samples covered: ``4'b1000`` (pixel center).
* Some covered: ``{0, s}`` for the covered sample s with the least
  ``sx*sx + sy*sy``, the lower index on a tie.
* None covered: ``4'b0000``.

6.3 Ready
---------

``cov_valid`` comes from a register. A beat stays on ``cov_data`` with
``cov_valid`` high until it is taken. ``cov_ready`` may change in any cycle.

7. Resets
=========

Both resets are synchronous and active low. The engine is in reset in every
cycle that follows a rising edge at which the reset was sampled low, up to and
including the cycle that ends with the edge at which it is sampled high. The
reset has ended in the cycle after that edge.

7.1 Row reset ``str_rst_n``
---------------------------

``str_rst_n`` reaches setup, every engine of the row and the coarse
rasterizers in the same cycle, and clears everything. While it is in reset
the engine drives ``str_in_credit``, ``str_out_valid``, ``fp_ready`` and
``cov_valid`` low and ignores ``str_in_valid``, ``str_out_credit`` and
``fp_valid``. In the first cycle after it ends, both credit counts are 5,
primitive numbering restarts at 0, the configuration is the reset one, and a
stream beat can be taken.

7.2 Engine reset ``rst_n``
--------------------------

``rst_n`` resets one engine alone while its row runs on. While it is in
reset:

* The stream pass-through keeps taking, forwarding and counting beats, and
  returns credits, but stores nothing: no beat is written and no packet is
  kept.
* ``fp_ready`` and ``cov_valid`` are low. Footprints and coverage in flight
  are lost.

After it ends:

* Every primitive whose beat arrived before the end is dropped. A footprint
  naming one of them is taken and produces no coverage, and a marker naming
  one has no effect.
* A footprint or marker with number S names such a primitive when
  ``(R - S) mod 2^16`` lies between 1 and 28,671, where R is the number of
  the first primitive to arrive after the end. Every other S counts as at or
  after R. This keeps a lead over R of up to 2^15 + 4,096, enough for the
  lead bound of 5.2 with a full ring and beats in flight from the west. The
  coarse rasterizer must therefore not present after the end a footprint or
  marker that lags R by more than 28,671. The rule applies until the first
  footprint or marker at or after R has been taken.
* A primitive whose beat arrives in the first cycle after the end, or later,
  is written as usual.
* Footprints and markers taken before the end are lost, so the coarse
  rasterizer sends its markers that are due again after the end (5.2).
* The configuration is the reset one until the next complete packet.
  Configuration beats that arrive after the end with an index other than 0
  (the rest of a packet cut by the reset) are discarded, because a packet is
  complete only as 0, 1, 2, 3.

8. Performance
==============

The figures below hold with ``cov_ready`` held high since the engine last
held no footprint, and east credits
returned as an engine returns them, two cycles after each beat (4.3). A
receiver that returns credits later slows the stream, and a beat that finds
no east credit on arrival waits for one.

==================================  =========================================
Figure                              Value
==================================  =========================================
Footprint rate                      One footprint per clock, less one clock
                                    for each primitive written
Footprint to coverage               At most 28 cycles, from the cycle of the
                                    footprint transfer to the cycle of the
                                    coverage transfer, for a footprint taken
                                    after the credits of its primitive and of
                                    the primitives of all earlier footprints
                                    were returned
West to east                        3 cycles, from the arrival cycle to the
                                    cycle with ``str_out_valid`` high
==================================  =========================================

With ``TILE_PIXELS`` = 8 the footprint rate is one footprint every two
clocks, and each primitive written can cost one clock more.

9. Tile ports
=============

``rast_tile`` evaluates one sample index for the 16 pixels of a footprint. It
sees the broadcast bus from the feeder, forwards it after exactly one
register to the tile above it, and returns 16 coverage bits.

=====================  =====  ====  ======  ====================================
Port                   Dir    Bits  Edge    Function
=====================  =====  ====  ======  ====================================
``clk``                in     1     west    Clock
``rst_n``              in     1     west    Tile reset, active low, synchronous
``tile_index``         in     3     west    Sample index s of this tile, static
``bc_in_valid``        in     1     south   Broadcast beat valid
``bc_in_type``         in     1     south   0 footprint, 1 configuration
``bc_in_active``       in     8     south   Bit s: tile s evaluates this beat
``bc_in_data``         in     303   south   Broadcast payload
``bc_out_valid``       out    1     north   ``bc_in_valid`` one cycle later
``bc_out_type``        out    1     north   ``bc_in_type`` one cycle later
``bc_out_active``      out    8     north   ``bc_in_active`` one cycle later
``bc_out_data``        out    303   north   ``bc_in_data`` one cycle later
``cov_valid``          out    1     east    Coverage of an active footprint
``cov_mask``           out    16    east    Bit e = 4*j + i: pixel (i, j)
``scan_en``            in     1     west    Scan shift enable
``test_mode``          in     1     west    Opens every clock gate
``scan_in``            in     2     west    Scan chain inputs
``scan_out``           out    2     west    Scan chain outputs
=====================  =====  ====  ======  ====================================

A footprint beat carries, for each edge k, the edge value at the center of
pixel (0, 0) of the footprint and the edge's A and B, with its top-left flag.

=============  ===========  ============================================
Field          Bits         Meaning
=============  ===========  ============================================
top_left k     300+k        Edge k is a top or left edge
edge k, E0     100k+99:+50  E at the center of pixel (0, 0), 50 bits
edge k, B      100k+49:+25  B, 25 bits
edge k, A      100k+24:+0   A, 25 bits
=============  ===========  ============================================

A configuration beat on the bus has the layout of bits 259:0 of a stream
configuration beat (4.1), with bits 302:260 zero and ``bc_in_active`` all
ones. The tile with index s keeps the offsets of sample s from the beat with
index s/2. The tile does not check the packet order: the feeder sends only
complete packets.

A footprint beat with ``bc_in_active[s]`` high in cycle t gives
``cov_valid`` high in cycle t+4 (t+5 with ``TILE_PIXELS`` = 8), with
``cov_mask`` bit e set when pixel e's sample s is inside the primitive by
the rule of 3.2. Mask and sample count are applied later, by the collector.
A beat with ``bc_in_active[s]`` low leaves the evaluator and coverage
registers of the tile unclocked. With ``TILE_PIXELS`` = 8, footprint beats
are at least two cycles apart.
