.. ===========================================================================
.. specification.rst : engine specification, floorplan and clocking
.. ===========================================================================

=======================================
Cahors-RAST Engine: Specification
=======================================

1. Design
=========

Cahors-RAST is the multisample rasterizer of the GPU's graphics cluster. An
engine takes triangle edge equations from setup and 4x4-pixel footprints
from its coarse rasterizer, evaluates the three edge functions at every
sample of each footprint, and sends per-sample coverage with a centroid for
each pixel to shader dispatch. The GPU carries eight engines in two rows of
four. Primitives enter a row at its west end and pass from engine to engine,
so the engine is built as a hard macro whose stream pins abut those of its
neighbours.

The engine is implemented on ASAP7 at 1.125 GHz (888.9 ps) at the SS corner
(0.63 V, 100 C), with hold also checked at FF. It is hardened in two levels,
listed in the table below.

============  ===============  ==================================================
Level         Module           Contents
============  ===============  ==================================================
Partition     ``rast_tile``    One sample index for all 16 pixels of a footprint
Top           ``rast_engine``  Stream path, footprint input, primitive buffer,
                               configuration queue, feeder, broadcast heads,
                               collector, output FIFO, eight ``rast_tile``
============  ===============  ==================================================

Ports, formats and every rule that can be seen at the ports are given in the
Cahors-RAST Engine Interface Description. This document gives the structure
behind them and derives the sizes and margins of the implementation.

2. Operation
============

2.1 Data flow
-------------

Primitive beats arrive on the west stream port. Each is forwarded east
unchanged three cycles later and written into the primitive buffer at entry
``number mod 256``. Configuration packets are forwarded too, and complete
packets wait in the configuration queue with the number of the primitive
that follows them.

A footprint names a primitive by its number. At the head of the read stage
it retires every earlier primitive, waits until its own primitive is
written, and reads it from the primitive buffer. The feeder evaluates the
three edges at the center of the footprint's first pixel, marks top and left
edges, and sends one broadcast beat. When the footprint needs a newer
configuration than the tiles hold, the feeder first sends that packet's four
beats.

Each broadcast head register drives one column of two tiles. Tile c (samples
0 to 3, south row) evaluates its sample for all 16 pixels and forwards the
beat after one register to tile c+4 above it. The collector realigns the two
rows, merges the eight coverage slices, applies the sample count and the API
sample mask, picks each pixel's centroid, packs non-empty quads into the low
lanes and drops empty footprints. Coverage beats leave through the output
FIFO.

2.2 Edge arithmetic
-------------------

With X0 = 1024*fx + 128 and Y0 = 1024*fy + 128, the feeder computes
``E0 = A*X0 + B*Y0 + C`` for each edge. Sample s of pixel (i, j) then has

    ``E = E0 + 16*(A*(16*i + sx) + B*(16*j + sy))``

Because ``16*i + sx`` and ``16*j + sy`` are 7-bit signed constants of the
configuration, each of the 48 multiply-adds in a tile is two 25x7 products
and a three-input add, followed by a 50-bit add of which only the sign and
the zero flag are kept. This is the incremental linear interpolation of
"Proposed OpenGL GPU Architecture and Implementation of Line Rasterization
Algorithm" (A. I. S. Khalil, Cairo University, 2015, section 5.4), taken
from the footprint origin rather than from pixel to pixel, so no error
accumulates.

2.3 Throughput
--------------

The engine takes one footprint per clock. The primitive buffer has one port,
so every primitive written costs one read slot. The footprint rate is
therefore one per clock less one clock for each primitive written. With
``TILE_PIXELS`` = 8 a tile evaluates half a footprint per clock and the rate
halves.

``TILE_PIXELS`` is 8. Trial synthesis put the tile at 54,827 cells with 16
pixels and 34,316 with 8, and 8 is nearer the planned 24,000 (run 01). At 8
pixels a primitive write can take a ring slot that no footprint needs, so the
rate figure of section 9, which charges every write, can exceed 100%.

3. Sequencing and configuration
===============================

3.1 Primitive numbers and retirement
------------------------------------

Only primitive beats are numbered, so the 256 ring entries hold exactly the
256 primitives that may be unretired. The retire pointer R is the number of
the last footprint or marker that reached the head of the read stage, and
the write pointer W is the number of the next primitive to be written. A
primitive beat with a number before R is skipped. Otherwise it is written
when ``W - R < 256``, and waits while the ring is full. The rules of the
coarse rasterizer (Interface Description, section 5.2) make a footprint or
marker due that frees a full ring, whatever footprints it has still to
send.

Retirement happens at the head of the read stage, after every earlier read
has been granted, so no entry is freed while a read of it is pending. A
footprint waiting at the head for primitive S has set R to S, so the ring
cannot be full while it waits and its primitive can always be written.

3.2 Configuration queue
-----------------------

A complete packet is tagged with the number of the next primitive. The queue
holds four packets in flops, in four slots used as a ring in stream order.
A slot takes a packet's tag and count in the cycle that the packet is
accepted and its samples in the next cycle, from the stream's four held
beats. A broadcast reads a slot two cycles after the slot's write at the
earliest, so it never sees a packet's samples before they have landed.
Packets whose tag is at or before the head's number are reduced to the
newest of them, because no later footprint can use an older one; the older
places are dropped in one cycle by moving the ring's start. The queue
compares tags with the head's number of the cycle before, from registers,
so a reduction comes one cycle after the head passes a tag; the number only
grows, so a late reduction can only hold the stream one cycle longer. A
packet whose tag lies after the head's number takes the next free slot, so
three such packets wait beside the packet in force, and four while the
reset configuration is in force. The next such packet, unless it repeats
the newest tag, holds the stream until the head reaches the tag of the
second oldest packet. Only a footprint or marker for this engine moves the
head. The coarse rasterizer sends a marker that reaches every tag in the
stream once it has handled the primitives that it has received, at once
when its next footprint must wait for the lead bound, and again after each
end of ``rst_n`` (Interface Description, section 5.2), so every such hold
ends. A footprint uses the newest packet whose tag is at or before its
number, or the reset configuration when there is none.

The feeder keeps the last configuration it broadcast. When the footprint at
its input needs a newer one, it sends that packet (four beats) before the
footprint. Packets that were overtaken before any footprint needed them are
never broadcast.

3.3 Resets
----------

``str_rst_n`` clears the whole engine. ``rst_n`` clears everything but the
stream pass-through, which keeps forwarding, counting primitives and
returning credits. When ``rst_n`` ends, R and W are set to the number of the
next primitive to arrive, so every primitive that arrived earlier is skipped
as already retired, and footprints that name one of them are dropped. The
tiles and the collector return to the reset configuration. The explicit beat
index of configuration beats lets a packet that the reset cut be discarded.

4. Units and pipeline
=====================

The units are listed below in data-flow order with their cycles at
``TILE_PIXELS`` = 16 and no back-pressure.

==================  ===================================================  ======
Unit                Function                                             Cycles
==================  ===================================================  ======
Footprint input     Skid register, read-stage head, retirement             1
Primitive buffer    Three 256x128 SRAMs read as one 384-bit entry,         2
                    read register
Feeder              E0 products and sums, top-left flags, broadcast        3
                    register
Broadcast head      Feeder register to the head under each column          1
Sample tile         Input (chain) register, two multiply-add stages,       4
                    coverage register
North row           One chain register                                     1
Coverage gather     Channel wires into collector registers                 1
Collector           Merge, mask, centroid, quad packing                  up to 4
Output stage        Output FIFO bypassed when empty, output register       1
Total                                                                    up to 18
==================  ===================================================  ======

The latency limit is 28 cycles from the footprint transfer to the coverage
transfer. Two footprints that need two different new packets can be taken in
consecutive cycles before ``fp_ready`` falls. The feeder then sends the first
packet (4), the first footprint, the second packet (4) and the second
footprint, which leaves the feeder 8 cycles later than it would otherwise.
With one read slot lost to a write, the worst case is 18 + 8 + 1 = 27
cycles. ``fp_ready`` falls after a footprint that needs a broadcast, so a
third one cannot queue behind them. With ``TILE_PIXELS`` = 8 the tile takes
one cycle more and the engine takes at most one footprint every two clocks,
which gives 28.

5. Memories
===========

All SRAMs are the platform's macros behind wrappers. Each macro has a
behavioral model written for the project, because the platform's models OR
their writes (``fakeram_256x128``) or have the wrong ports
(``fakeregfile_128x64``). The views are typical only, so timing through them
carries a 10% derate and figures that rest on them are estimates.

=============================  ======================  ========  ==============  =====
Instance                       Macro                   Words     Use             Power
=============================  ======================  ========  ==============  =====
``u_prim_buffer/u_ram0..2``    ``fakeram_256x128``     256x128   Primitive ring  5 mW
``u_out_fifo/u_ram0..3``       ``fakeregfile_128x64``  128x64    Output FIFO     3 mW
=============================  ======================  ========  ==============  =====

6. Clocks, resets and test
==========================

6.1 Clock
---------

There is one clock, ``clk``, with the modes listed below.

=========  ========  ===================  ========================================
Mode       Period    Uncertainty          Conditions
=========  ========  ===================  ========================================
``func``   888.9 ps  27 ps setup, 8 hold  ``scan_en`` = 0, ``test_mode`` = 0
``shift``  10 ns     27 ps setup, 8 hold  ``scan_en`` = 1, ``test_mode`` = 1
=========  ========  ===================  ========================================

``clk`` enters at the middle of the north edge. The engine's tree drives the
eight tile clock pins and the top's registers, and each tile has its own
tree behind its pin. Insertion delay from the engine pin to any register
must stay within 595 ps at SS and skew within 100 ps. The budget is set for
the latest register: 290 ps to the tile pins plus 225 ps in the tile gives a
mean of 515 ps, and a spread of 50 ps puts the latest register at 565 ps, or
593 ps with the 5% late derate. The top's own registers are balanced to the
same mean.

6.2 Clock gating
----------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind a wrapper, with the test
enable driven by ``scan_en`` or ``test_mode``. A tile whose index is at or
above a footprint's sample count gates its evaluator and coverage registers
for that footprint, stage by stage, because each stage carries its own copy
of the beat's active bit. The chain register and the offset registers are
clocked for every configuration beat, so a later packet can raise the
count. Since the south row holds samples 0 to 3, a gated tile never has to
forward to an active one.

6.3 Resets
----------

Both resets are synchronous and active low. The flops that face the ports
take the reset as it arrives. The rest of the engine takes a registered copy,
which the port flops cover, so the ports behave as the interface description
states. Of the output stage only ``cov_valid`` takes the pins, so that no
pin has to reach the output FIFO's pointers across the die in one cycle.
Each tile has its own reset register beside it, loaded from the engine's
copy, so the tiles enter and leave reset one cycle after the rest of the
engine, while no footprint can reach them.

6.4 Scan
--------

Every flop is a scan flop (``SDFH``), which has no asynchronous reset. Each
tile has two chains and the top has eight, 24 engine chains in all, each of
at most 1,500 flops. Chains 2s and 2s+1 run through ``u_tile<s>``. Scan
ports stand in the RTL with outputs tied low, and chains are stitched by
location after placement.

In the functional mode the scan ports carry no information: every SE pin
follows ``scan_en``, which that mode holds at 0, and each scan input
reaches only SI pins. The engine's functional constraints therefore leave
setup from ``scan_in`` and to ``scan_out`` untimed and keep their hold
checks; the chain heads and tails lie up to 381 um from their ports. The
scan shift simulation of the routed netlists traces both conditions.

The engine's test enable, ``scan_en`` or ``test_mode``, reaches the SE pin
of every clock gate through a tree of buffers, which the ECO stage holds
to 24 loads a net: in run 17 that stage's slew repair left nets of up to
86 loads there, estimated at 126 to 165 ps, whose far SE pins slewed 330
to 425 ps once routed.

7. Floorplan
============

7.1 Tile
--------

The tile is square, at 58% utilization, routed on M1 to M6. The plan
estimated 24,000 cells a tile at about 0.11 um2 each, a side of about
69 um. Synthesis gives about 34,000, and the sizes below are derived from
the measured figures. The table below compares the plan's estimate with the
trial synthesis of run 01 (RTL of commit 393480b) and with the synthesis
statistics (``1_synth_stat.rpt``) of the tile's RTL as it stands since
run 09, whose 34,108 cells the tile's sign-off of run 14 also counted.

===============  ================  ============  ==================
Figure           Plan, estimated   Run 01        Measured, run 09
===============  ================  ============  ==================
Cells            24,000            34,316        34,108
Flops            --                1,599         1,599
Cell area        about 2,640 um2   4,202.9 um2   4,210.1 um2
Mean cell area   0.11 um2          0.122 um2     0.123 um2
===============  ================  ============  ==================

The arithmetic sets the size. At ``TILE_PIXELS`` = 8 a tile holds 24
evaluators, one for each edge at the four pixels of two pixel rows, which
perform a footprint's 48 multiply-adds in two clocks. Each evaluator forms
two Booth products and the row base in carry-save form, so XOR, XNOR and
majority cells make up 10,307 of the cells and 38% of the area. Of the
1,599 flops, 313 form the broadcast chain register (303 data bits, 8 active
bits, valid and type), 660 the operand copies of each pixel row that keep
the broadcast's fanout to one row, 312 the evaluators' result registers and
256 the tile's sample offsets.

Every flop becomes a scan flop, ``SDFHx1`` (1.35 um wide) for ``DFFHQNx1``
(1.08 um), which adds 0.073 um2 a flop and brings the tile to 4,326.7 um2.
At 58% that needs 7,460 um2 of core. The side is a whole number of 2.16 um
steps, so the core is 86.40 um square (320 rows of 0.27 um, 1,600 sites of
0.054 um) at 58.0%, and the die is 88.56 um with a 1.08 um margin. Repair
and the clock tree add buffers, and the placed tile of run 09 stood at
58.90%.

The broadcast input pins lie on the south edge on M5 and the output
pins on the north edge at the same x offsets, so a tile's output feeds the
tile above it straight across the channel. Coverage pins are on the east
edge on M4. Clock, reset, tile index and scan pins are on the west edge. The
power pins are the M6 straps.

7.2 Engine
----------

The engine is routed on M1 to M7. The eight tiles stand in two rows of
four, all in R0, with 6 um channels that hold no cells, and a 6 um channel
east of the last column for its coverage pins. Where each column's east
channel crosses the channel between the rows, a 6 x 6 um window keeps its
rows under a soft blockage: global placement leaves it empty, legalisation
may put buffers and tie cells there beside the tiles' corner pins, and each
net that runs from the north band to the south band, or back, takes a
repeater there at global route, since no other cell stands on its way
across the array. With 88.56 um tiles the tile
array is 4 x 88.56 + 4 x 6 = 378.2 um wide and 2 x 88.56 + 6 = 183.1 um
tall. The west region for the primitive buffer SRAMs and the bands north and
south of the array bring the die to 441.13 x 259.47 um (1.70:1), derived in
the floorplan script from the tile's abstract, the synthesized area and the
aspect ratio.

The plan estimated 18,000 cells for the top's own logic. Synthesis of the
RTL of commit d582fd6 (``1_synth_stat.rpt``) gives 45,716 standard cells
with 6,833.9 um2, besides the seven SRAMs and the eight tiles, and the
sign-off of run 14 counted 47,834 cells on the RTL of commit 72ccd09.
Registers make most of the difference, since 12,516 flops hold 53.4% of
that area. The report is of the flattened netlist and gives cell types only, so
the table below counts the flops of each unit by their names in the
synthesized netlist.

====================  ======  ================================================
Unit                  Flops   Main registers
====================  ======  ================================================
Collector             4,002   Centroid distance table, configuration copy,
                              merge, mask and packing stages
Stream path           3,184   Five-beat input buffer, middle and output
                              registers, first three beats of a packet
Configuration queue   2,095   Two packets of 1,024 offset bits
Broadcast heads       1,249   Four 303-bit head registers with active bits
Feeder                901     Edge products and the broadcast register
Output FIFO           538     Skid and output registers
Primitive buffer      395     Read register
Footprint input       142     Skid register and primitive numbers
Resets                10      Registered copies of both resets
Total                 12,516
====================  ======  ================================================

Scan adds no cells in synthesis, since each flop is swapped for its scan
twin at the floorplan, but it adds 912 um2, so the top's cells take
7,746 um2. The outline does not follow from that area. The two tile rows
and the bands set the height, 259.47 um, and the aspect ratio sets the
width, 441.13 um. The core less the tiles, their channels and the SRAMs
with their halos leaves 35,982 um2, which the synthesized top fills to
21.5%. The floorplan script allows the top's cells 20% of growth at 50%
density, so their area would set the width only beyond about 15,000 um2.
After the clock tree and repair, the global route of run 15 holds
78,185.4 um2 of cells, tiles and SRAMs, 69.5% of the core.

The size limits of the sign-off keep the plan's estimates doubled (48,000
cells a tile and 36,000 at the top), and a synthesized netlist may hold
1.5 times that without its buffers and ties. Both levels passed that check
in run 14.

The south band keeps 14 um between the output FIFO SRAMs'
halos and the south row, for the broadcast wires to the tiles' input pins,
and the four SRAMs move east or west as a group until none stands within
4 um of a coverage channel's foot (run 10 overflowed above the fourth SRAM
at the foot west of the last column, with 6 um there).
The arrangement is drawn below.

.. code-block:: text

    north edge: fp_*, clk, rst_n, str_rst_n
   +-----------+------------------------------------------------------+
   | stream in |  north band: stream crossing, middle register        |  str_out_*
   | fp input  +------------------------------------------------------+
   | ring ctl  |  tile 4     tile 5     tile 6     tile 7              |
   | prim RAM  |                                                      |
   | x3, pins  |  tile 0     tile 1     tile 2     tile 3              |
   | east      +------------------------------------------------------+
   | feeder    |  south band: broadcast heads, collector, output FIFO |
   +-----------+------------------------------------------------------+
    south edge: cov_*, scan_*, test_mode

The west region holds the primitive buffer SRAMs in two columns, two of
them stacked, mirrored so that their pins face east toward the footprint
input and the feeder. West and east stream pins sit at identical offsets on
identical layers (M4 and M6), so abutted engines connect pin to pin.

7.3 Power
---------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps outside the
corridors that serve as the engine's power pins and feed the tiles' M6
pins. At least a third of the engine's M7 tracks are left free for the
cluster's buses, as vertical corridors with routing blockages over the tile
columns. Each column's corridor is split into two halves of 19.2 um around
a spine of one VDD and one VSS strap over the column's middle, so that the
tiles' M6 straps and the south band below them are fed at mid-span. With
one corridor over the whole middle of each column (run 14), the tiles'
centres and the output FIFO SRAM below one of them lay about 20 um of M6
from the nearest M7 strap, and their static drop was 2.9 to 3.6%. The first
M6 strap pair lies wholly inside the core, since a strap across the core's
edge meets its M5 straps in short vias that bend it. Static IR drop is limited to 2% per rail across both levels, split
as 0.5% in the tile and 1.5% in the engine. The SRAMs are counted at 5 mW for
each 256x128 and 3 mW for each 128x64. SLVT cells are at most 35% of each
level's cells.

7.4 Engine clock tree
---------------------

The tree builder's own trees could not meet the budget of 6.1 at the
engine (run 07), so the engine's tree is planned by its own stage script
and the tree builder builds only the small trees at its leaves:

- Taps. The top's registers are grouped by 40 um squares, and a square
  with fewer than 100 registers joins its nearest neighbour. Each group
  takes a tap buffer at its centre, and the tree builder builds a tree
  below each tap and nothing above it.
- Clock gates. Each gate is copied for each group of at most 16 of its
  sinks within one tap's region, at a size (``ICGx4``) that drives them
  without a tree of its own, so that its clock pin leads its registers by
  the gate's delay alone. The copies share the gate's enable and test
  enable. The RTL keeps one ``ICGx1`` gate behind each wrapper; the copies
  and the size are the layout's.
- Trunk. Chains of buffers run from a root buffer at the clock pin along a
  spine just north of the array, down the west region, and down the
  channel nearest each south destination and along a spine south of the
  array. No buffer stands over the array, its channels or a macro; a
  chain places one on each side of such a keepout. The taps' chains share
  their common start and leave it through a branch buffer. The tiles'
  chains form a tree of their own without branch buffers, since the tile
  pins set the earliest point of the tree: each tile's driver stands at
  the head of the channel west of its column, or beside the pin in the
  west region, and reaches the pin with one wire.
- Balance, at SS with estimated wires: the tile pins are brought to the
  latest of them by delay buffers and then by sizing each tile's driver;
  the taps to the latest tap's mean register arrival; the taps together
  or the tiles together until the top's mean meets the tile pins' mean
  plus the tile's own mean latency; each gate's branch, outermost gates
  first, ahead of the gate's clock pin; and last each leaf below the
  75th percentile of the leaves. The SRAM clock pins each take a buffer
  fed from the clock path of their nearest free register, at the net,
  no higher than the tap, that brings the SRAM pin nearest 30 ps ahead of
  that register: the SRAM models ask 50 ps of hold, and buffers below a
  leaf clocked the output FIFO's SRAMs 127 ps after their write-data
  registers at FF (run 11).
- Useful skew. A gate's enable reaches copies across the die and is
  captured the gate's delay before its registers. A register that launches
  a failing enable path is clocked from an earlier net of its own clock
  path, by what the enable needs and at most what its own inputs can give
  up, with a margin of 20 ps and at most 20 ps; a register below a gate
  stays below it. The registers of both levels must lie within 100 ps, so
  the stream's gate enables come from registers through one multiplexer
  and need no more than that (the first start of run 15 moved two
  registers, by 165 and 94 ps, with a limit of 250 ps).
- Routed balance. The ECO stage measures each tap's mean register arrival
  and each tile pin, plus the tile's own mean latency, on the extracted
  wires, and brings each toward the mean of all registers of both levels:
  an early one takes delay buffers ahead of it, and a late one is fed from
  higher up its own chain of delay buffers. On run 14's routed tree the
  taps of the west region and the north band had come out about 50 ps
  later than those of the south band.
- Tile clock pins. Ahead of the routed balance, the ECO stage gives every
  tile driver the tile buffer (``BUFx16f``) and puts a second one in the
  window where the channel west of each bottom-row tile crosses the gap
  between the rows, so that no tile pin hangs on a 141 um wire down the
  channel. On run 17's extracted final those pins slewed 231 to 276 ps and
  the trimmed top-row drivers' pins 79 to 121 ps; the tile was signed off
  with a ``BUFx4`` on its clock port, and its views' scalar checks do not
  follow the clock's slew, so only flat timing showed the hold misses
  that followed inside and into tiles 1 to 3. The router gives a leaf
  clock net, and a tile's clock pin is a register clock in its views, the
  signal layers, and run 19's tile nets ran down the channels on M3, about
  twice M5's resistance: the ECO stage closes M3 in the channel columns to
  the nets that it routes again, so that the tile nets take M5, the layer
  that the balance estimates them on. Every tile net takes a new name, so
  that the balance reads all eight pins on that one estimate; a tile's
  mean is held 20 ps behind the balance's target, since the engine's own
  late arrivals reach further above their mean (58 ps in run 19) than
  below it (27 ps), and a tile's the other way (14 and 38 ps).
- Channel heads. The rows over each channel's ends, between the tiles'
  halos, are 1.944 um wide and fed only at their ends. The tree stage puts
  trunk, branch and tile driver buffers there, and run 19's sign-off found
  both rails' worst drop (1.96% and 1.80%) where six ``BUFx16f`` shared
  one such head. The ECO stage moves each ``BUFx16f`` or ``BUFx12f`` of the
  clock from a row shorter than 5 um to the nearest full row, within
  5 um, 3 um apart along it.
- Second ECO pass. A moved buffer keeps the extraction of its old wires
  until it is routed again, and the first pass's balance and repairs
  judged the moved buffers on it: run 20's estimate read +10.0 ps of setup
  and +12.0 ps of hold, its extraction -17.0 and -9.2 ps, with the taps
  below the moved buffers about 30 ps early. The engine's ECO therefore
  runs twice, the second time on the first pass's routed result and its
  own extraction, with no tile-clock edit of its own (its island step
  moved one buffer, which the first pass's legaliser had put back 0.27 um
  onto a short row, in run 22). The second pass also advances a leaf whose
  registers' mean lies more than 30 ps behind the balance's target up its
  own chain of the tree stage's delay buffers: on run 20's extracted
  result one leaf of ``clk_tap10``, behind three such buffers, sat 62.5 ps
  behind it (run 22) and set the top of the engine's spread.
- Third ECO pass. In run 23 the second pass advanced the ``clk_tap10``
  leaf of the output FIFO's address and data registers (two delay buffers
  removed) beside the branch to that FIFO's SRAM clock, and judged the
  change on estimated clock wires: its estimate read +10.0 ps of setup and
  +12.0 ps of hold, its extraction -4.3 and -20.8 ps, the hold misses at
  the SRAMs' address and data pins. A third pass repairs the second's
  routed result on its own extraction and leaves the clock as it is (no
  island move, balance or leaf advance), so that only data-path cells
  change and the estimate rests on extracted clock wires.
- Late capture clocks. The resizer judges each net that it touches on the
  placement estimate, which on the collector's long paths was 100 to
  120 ps faster than the extraction (run 26), so the ECO passes close
  such paths only in part. After the last pass, each register, and each
  clock gate of registers, whose input is still below a 5 ps margin at SS
  takes a chain of delay buffers ahead of its clock pin, sized on the
  extraction before any edit: enough for the margin, at most three, and
  bounded by the setup slack of the paths out of the registers that it
  moves and by the hold of their data inputs at FF, at most 20 ps of which
  a hold repair with an 8 ps margin restores on their short branches. No
  data net is resized by the chains. Each chain also keeps the delayed
  registers' late clock at SS within 95 ps of the earliest engine
  register, inside the 100 ps spread of both levels that the clock-tree
  check measures (30 ps a buffer). The same stage gives each clock gate
  whose registers' clock pins slew over 85 ps at SS a larger gate
  (``ICGx5``, or ``ICGx8DC`` over 95 ps, judged at its slowest register),
  since the tree stage leaves every gate an ``ICGx4``, and
  puts a repeater halfway along each data wire of a failing path that is
  slower than 80 ps at SS on the extraction, driving the loads within
  15 um of its slowest one (run 26d: one wire of 93.3 ps, 180 um from a
  ``BUFx12f`` to two gates of the collector).
- Kept from repair. Once balanced, every net and cell of the clock network
  is marked dont_touch for the tree stage's repairs and every later stage,
  since repair had put long-wire buffers into trunk chains and moved trunk
  buffers to SLVT (run 10). The repair ahead of the useful skew leaves it
  alone too, and the useful skew alone edits it then: in run 16 that repair
  put long-wire buffers into the trunk chains of two taps after the
  balance, and collector registers came out 117 ps apart at FF.

7.5 Early views
---------------

The engine is placed, clocked and routed against the tile's early views,
written after the tile's tree and global route with placement parasitics,
and closes against the routed tile's views from its ECO stage on. The
abstracts of both block M1 to M6 whole and leave out the threshold implant
layers, so they are equal for one floorplan; the engine's ECO stage
compares them and stops if they differ.

Timing views are written one corner a session. The early views come from
``write_timing_model`` alone. In the routed views the setup and hold arcs
also carry the derates' share of each input's requirement, because a top
derates a block's delay arcs but not its check arcs, and a second library
for each corner (``rast_tile_SS_min.lib`` and so on) holds the min
clock-to-output, which the engine reads with ``read_liberty -min`` from
its ECO stage on. The engine's own routed views are written from its final
netlist with each tile as its routed netlist and parasitics, in OpenSTA:
a tile view's clock-to-output follows the output load alone, not the slew
at the tile's clock pin, and over the tile's views run 22's SS view gave
the scan outputs of tile 7 (74 ps of slew at its clock pin) a
clock-to-output 10.8 ps earlier than flat timing.

8. Timing budgets
=================

A path between two blocks shares one cycle of 888.9 - 27 = 861.9 ps after
uncertainty. Each boundary is split by the internal share of each side, and
each side's constraints give the outside the complement.

=====================  ========  ===========  =========================================
Boundary               Inside    Port delay   Derivation
=====================  ========  ===========  =========================================
Stream, engine to      320 ps    540 ps       320 + 320 inside, 222 ps left for skew,
engine                                        OCV and the abutted pins
Footprint in           --        360 ps       The specification's budget
Coverage out           --        440 ps       The specification's budget
Resets                 --        40% (356)    The specification's budget
Tile broadcast         300 ps    560 ps       300 + 300 + 5 wire + 27 + 100 skew +
                                              40 OCV = 772 ps within the cycle
Tile coverage out      --        400 ps       Channel wire and the collector's input
Scan in ``shift``      --        30% (3 ns)   The specification's budget
=====================  ========  ===========  =========================================

The tile-to-tile hop is short, so its hold is fixed inside the tile, at the
input.

9. Verification
===============

The reference model defines coverage, the top-left rule, the centroid,
quad packing and the sequencing rules. It writes the inputs and expected
results of each test. The self-checking testbench is written from this
specification and the interface description, independently of the RTL. Its
``workload`` run is a sustained stream at 8 samples with no back-pressure.
It prints the figures listed below, which the specification bounds.

=======================================  ==========================================  ===========
Figure                                   Meaning                                     Limit
=======================================  ==========================================  ===========
``FIGURE footprint_rate_pct``            100 * footprints * (16 / ``TILE_PIXELS``)   at least 97
                                         / (window clocks - primitives written)
``FIGURE footprint_latency_cycles``      Longest footprint-to-coverage latency       at most 28
``FIGURE stream_latency_cycles``         Longest west-to-east latency                at most 3
=======================================  ==========================================  ===========
