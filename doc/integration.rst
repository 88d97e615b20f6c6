.. ===========================================================================
.. integration.rst : placing and connecting the engine macro on the chip
.. ===========================================================================

=========================================
Cahors-RAST Engine: Integration Notes
=========================================

1. Design
=========

Cahors-RAST is delivered as the hard macro ``rast_engine``, which holds
eight hardened ``rast_tile`` partitions and seven SRAMs. The GPU carries
eight engines in two rows of four, one per graphics cluster. The engines of
a row abut, and the primitive stream enters each row at its west end and
passes from engine to engine. Ports, formats and port rules are given in the
Cahors-RAST Engine Interface Description, and the structure behind them in
the Cahors-RAST Engine Specification.

The present netlist is signed off at both levels on one build folder (run
26f): ``SIGNOFF PASS rast_engine: 29 passed`` at +6.0 ps setup at SS and
+1.3 ps hold at FF, and ``SIGNOFF PASS rast_tile: 27 passed``, both with
the locked limits compared. The stages of that folder up to the engine's
third ECO pass were built by earlier runs and found current by their
content stamps; no single ``make signoff`` from an empty build folder has
yet passed at both levels, so there is no release. The project's checks
on run 26f's engine (flat timing, clock tree, models, two abutted engines,
layout and scan flush) passed. Figures below name the run that made them;
those of the engine's layout are of run 26f unless another run is named.

The macro's main figures are listed below.

====================  ==================================================
Item                  Value
====================  ==================================================
Outline               441.126 x 259.470 um (1.70:1), core margin 1.35 um
Routing layers        M1 to M7, M7 partly left free (section 3)
Supply pins           ``VDD``, ``VSS`` as M7 straps (section 4)
Clock                 ``clk``, 1.125 GHz (888.9 ps), one domain
Modes                 ``func`` at 888.9 ps, ``shift`` at 10 ns
Corners               SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
====================  ==================================================

2. Abutment in a row
====================

2.1 Stream pins
---------------

Every stream pin on the west edge has a twin on the east edge at the same
y offset and on the same layer, so engines placed side by side, all in the
same orientation, connect pin to pin with no wire between them. The row
pitch is the macro width, 441.126 um. Each pin is 0.3 um deep from the die
edge, 0.024 um wide on M4 and 0.032 um wide on M6. The pairs are numbered k
from the top of the north band: the credit pair first, then valid, type and
data bits 331 down to 0. Pair k lies on the track of its layer nearest
y = 257.620 - 0.064 k um, on M4 for even k and M6 for odd k. The table below
gives the ends of the range, as placed by the engine's pin script and read
from its floorplan of the current commit.

=====  ========================  =========================  =====  =========
k      West pin                  East pin                   Layer  y (um)
=====  ========================  =========================  =====  =========
0      ``str_in_credit`` (out)   ``str_out_credit`` (in)    M4     257.628
1      ``str_in_valid``          ``str_out_valid``          M6     257.552
2      ``str_in_type``           ``str_out_type``           M4     257.484
3      ``str_in_data[331]``      ``str_out_data[331]``      M6     257.424
333    ``str_in_data[1]``        ``str_out_data[1]``        M6     236.304
334    ``str_in_data[0]``        ``str_out_data[0]``        M4     236.268
=====  ========================  =========================  =====  =========

The 335 pairs take 168 M4 and 167 M6 tracks between y 236.268 and
257.628 um. All 335 pairs had identical offsets and layers in the routed
engine and in its abstract (run 14).

Two abutted engines share one clock cycle between the output register of
the west engine and the input register of the east engine. Each side keeps
320 ps inside, so 222 ps remain for the difference between the two
engines' clock arrivals and their own variation (Specification, section 8).
Section 5 gives what this asks of the chip's clock tree. ``make
check-pair-timing`` times two abutted engines with their tiles flat, with
one clock port for both. On run 26f's final engine it read +301.8 ps
setup at SS and +38.2 ps hold at FF across the abutment (record 26); on
run 23's routed second-pass engine +315.6 ps and +60.8 ps (record 23).

2.2 Ends of a row
-----------------

The first engine of a row takes its west stream pins from setup, which
must meet the stream budgets of section 6 and start with 5 credits after
``str_rst_n`` (Interface Description, section 4.3). The last engine of a
row has ``str_out_credit`` tied high, which its credit counter takes as a
credit returned in every cycle, and its ``str_out_valid``, ``str_out_type``
and ``str_out_data`` may be left open.

2.3 Row reset
-------------

``str_rst_n`` is on the north edge (M5, x 219.804 um). It must reach setup,
every engine of the row and the coarse rasterizers in the same cycle
(Interface Description, section 7.1), so the chip delivers it through the
same number of register stages to each of them. Each engine samples it with
a budget of 40% of the period (section 6). Section 7 gives the sequence.

3. M7 corridors
===============

The cluster's buses may cross the engine on M7 in eight vertical corridor
halves, two over each tile column, which run the full height of the die.
The engine's own wires and straps stay out of them, and the abstract leaves
M7 open there and blocks it everywhere else. Between the two halves of a
column stands a spine of one VSS and one VDD strap, which feeds the tiles
and the south band below them.

The positions follow from the settings below, as the grid script computes
them:

* The corridor width is 35% of the die width shared by four columns,
  rounded up to the M7 pitch of 0.064 um: 38.656 um, split into two halves
  of 19.328 um (the grid script's corridor share).
* The spine is the M7 strap pair nearest the column's middle, with one strap
  width clear on each side: 2.720 um. The M7 straps are 0.544 um wide with
  0.544 um between VSS and VDD, repeat every 5.376 um and start 0.058 um
  from the core's west edge (``M7_STRAPS`` in the engine's settings).
* The tile columns are placed from the east edge, 88.56 um tiles with
  6.0 um channels snapped to 0.432 um steps, at x 61.344, 155.952, 250.560
  and 345.168 um (the engine's floorplan script).
* The outer edge of each half is rounded inward to the M7 track grid and one
  track further, which leaves 19.216 um a half.

The resulting corridors are listed below. The engine's power-grid stage
prints the same positions for the current commit.

======  ===================  ===================  ===================
Tiles   West half (um)       Spine (um)           East half (um)
======  ===================  ===================  ===================
0, 4    83.520 to 102.736    102.736 to 105.456   105.456 to 124.672
1, 5    180.288 to 199.504   199.504 to 202.224   202.224 to 221.440
2, 6    271.680 to 290.896   290.896 to 293.616   293.616 to 312.832
3, 7    368.448 to 387.664   387.664 to 390.384   390.384 to 409.600
======  ===================  ===================  ===================

The eight halves total 153.728 um, 34.8% of the die width, against the
specification's third of the M7 tracks. In run 26f's final engine 78.5% of
the M7 tracks were free in the final database and 34.5% in the abstract
(run 22: 80.4% and 34.5%).

4. Supply pins
==============

The engine's supply pins are its M7 straps outside the corridor halves,
0.544 um wide, from y 1.341 to 258.129 um. VSS straps are centred at
x = 1.408 + 5.376 n um and each VDD strap 1.088 um east of its VSS strap,
58 of each, the spines among them. The chip's grid connects to them from M8,
which the engine does not use. Inside, the M7 straps feed the M5 and M6 mesh
of the top and the tiles' own M6 strap pins, and the SRAMs' M4 rails are
reached from the M5 straps. Pin positions are read from the engine's
power-grid database of the current commit.

The tile's supply pins are horizontal M6 straps across its core, 0.288 um
wide at a pitch of 5.376 um (16 VDD and 17 VSS). They matter only inside the
engine.

The static IR-drop limit of 2% per rail (Specification, section 7.3) counts
from the engine's M7 pins. The drop of the chip's grid down to those pins
comes on top of it.

5. Clock
========

``clk`` is on the north edge at the middle of the die (M5, x 220.560 to
220.584 um), between ``str_rst_n`` and ``rst_n``. The engine's own tree
drives the eight tile clock pins and the top's registers, and each tile has
its own tree behind its pin. The specification limits the insertion delay
from the ``clk`` pin to the latest register to 595 ps at SS and the skew over
the registers of both levels to 100 ps (Specification, section 6.1). The
plan puts the mean at about 515 ps.

The measured figures are listed below, from the project's clock-tree
check on the final database with its extracted parasitics and the tiles'
routed netlists (run 26f, the signed-off engine of the present netlist),
and from the tile's own run.

===========================  ==============================  ===============
Figure                       Value at SS                     Run
===========================  ==============================  ===============
Tile, mean register arrival  250.3 ps behind its pin         09
Tile, port register skew     32.7 ps                         09
Engine, latest register      560.2 ps, limit 595             26f, final
Engine, spread, both levels  92.3 ps, limit 100 (FF:         26f, final
                             80.8 ps)
Engine, top's registers      mean 495.3 ps, late arrivals    26f, final
                             397.8 to 560.2 ps
Engine, tiles' registers     means 511.4 to 527.3 ps         26f, final
Engine, SRAM clock pins      395.3 to 529.1 ps               26f, final
Engine, tile clock pins      288.4 to 304.5 ps, slew 22 to   22, routed,
                             74 ps                           scratch session
===========================  ==============================  ===============

The engine's Liberty models carry its insertion delay at each corner as
clock-tree path arcs, so a chip tree can balance each engine's ``clk`` pin
against its other sinks. The engines are identical, so the chip's tree
should bring the ``clk`` pins of abutted engines to one arrival. Setup across
the stream hop leaves 222 ps for the difference between the mean register
arrivals of the two engines, which is the difference at their ``clk`` pins
plus the variation of their trees (the 5% derate on a mean of about 515 ps
is about 26 ps for each). Hold across the hop rests on the min delays inside
both engines, because each engine's constraints ask 0 ps outside, so a clock
that reaches the east engine later than the west one takes from that
margin. The project's check of two abutted engines reports both slacks
across the hop with no skew between the engines' ``clk`` pins: the setup
slack is what an east engine clocked early may take, the hold slack what
one clocked late may take. On run 26f's final engine it read +301.8 ps
and +38.2 ps; on run 23's routed second-pass engine +315.6 ps and
+60.8 ps (+399.1 and +144.9 ps on the credit return). The wires of the
hop's nets inside each engine may be missing from those paths, since the
timer lists them without parasitics at the pair's level (record 23).

6. Port budgets
===============

Every budget counts from the mean clock arrival at the engine's registers,
for which the constraints take the register nearest that mean as reference.
The
clock has 27 ps of setup and 8 ps of hold uncertainty, and every path
carries a 5% derate, 10% through the SRAMs. Inputs are driven by
``BUFx4_ASAP7_75t_R``. Outputs are loaded with 10 fF on the footprint and
coverage interfaces and 4 fF on the stream and scan outputs. The delays
outside the engine in each mode are listed below, and the minimum is 0 ps
everywhere.

=============  ==============================  ===========  =========  =========
Interface      Ports                           Edge, layer  ``func``   ``shift``
=============  ==============================  ===========  =========  =========
Stream in      ``str_in_valid``,               West,        540 ps     3 ns
               ``str_in_type``,                M4 and M6
               ``str_in_data``,
               ``str_out_credit`` (east)
Stream out     ``str_out_valid``,              East,        540 ps     3 ns
               ``str_out_type``,               M4 and M6
               ``str_out_data``,
               ``str_in_credit`` (west)
Footprint      ``fp_valid``, ``fp_data``       North, M5    360 ps     3 ns
               in, ``fp_ready`` out
Coverage       ``cov_valid``, ``cov_data``     South, M5    440 ps     3 ns
               out, ``cov_ready`` in
Resets         ``rst_n``, ``str_rst_n``        North, M5    355.6 ps   3 ns
Scan           ``scan_in``, ``scan_out``       South, M5    355.6 ps,  3 ns
                                                            hold only
Test enables   ``scan_en``, ``test_mode``      South, M5    held at 0  held at 1
=============  ==============================  ===========  =========  =========

The stream's 540 ps is stricter than the specification's 320 ps budget,
since it keeps 320 ps inside each engine of an abutted pair. The footprint
pins lie at x 19.98 to 37.64 um, 0.384 um apart (``fp_ready``, ``fp_valid``,
then ``fp_data`` from bit 44). The coverage pins run from ``cov_data[0]``
at x 266.172 um to ``cov_data[255]`` at 352.524 um, 0.336 um apart, with
``cov_valid`` and ``cov_ready`` in their middle.

The tile's budgets are the project's own and apply inside the engine only.
They are listed below.

=============  ===========================  ===========  =========  =========
Interface      Ports                        Edge, layer  ``func``   ``shift``
=============  ===========================  ===========  =========  =========
Broadcast in   ``bc_in_*``                  South, M5    560 ps     3 ns
Broadcast out  ``bc_out_*``                 North, M5    560 ps     3 ns
Coverage       ``cov_valid``, ``cov_mask``  East, M4     400 ps     3 ns
West pins      ``rst_n``, ``tile_index``,   West, M4     355.6 ps   3 ns
               ``scan_in``, ``scan_out``
=============  ===========================  ===========  =========  =========

7. Reset sequencing
===================

Both resets are synchronous and active low, sampled by ``clk``, so the clock
must run while they are low. An engine is in reset in every cycle after an
edge at which the reset was sampled low, up to the edge at which it is
sampled high (Interface Description, section 7). No port accepts a transfer
while the logic behind it is in reset.

At power-up, ``str_rst_n`` is held low at setup, at every engine of the row
and at the coarse rasterizers alike, and released in the same cycle at all
of them. ``rst_n`` may be held low with it, and if it ends later the engine behaves
as after ``rst_n`` alone. In the first cycle after ``str_rst_n`` ends, each
sender holds 5 credits, primitive numbering restarts at 0, the
configuration is one sample at the pixel centre, and a stream beat can be
taken.

``rst_n`` resets one engine while its row runs on. The stream pass-through
keeps forwarding, counting and returning credits but stores nothing, and
``fp_ready`` and ``cov_valid`` are low. After it ends, primitives that
arrived before the end are dropped, the configuration is the reset one
until the next complete packet, and the coarse rasterizer must not present
a footprint or marker that lags the next primitive by more than 28,671
numbers (Interface Description, section 7.2).

Inside the engine each tile takes its reset one cycle after the top's
registers, while no footprint can reach it (Specification, section 6.3).

8. Scan and test mode
=====================

Every flop is a scan flop without an asynchronous reset. The engine has 24
chains of at most 1,500 flops: chains 2s and 2s+1 run through tile s, and
chains 16 to 23 are the top's own. Run 14 flushed all 24 chains, 25,290
flops, through the routed netlist. The chains are stitched by location
after placement and reordered along the built tree, so their order is that
of the final netlist. The hand-off holds ``<level>_scan_chains.txt``, which
the scan flush script writes by tracing each chain through the final
netlists (the engine's with the tile's), with no shift simulated. For every
chain it gives the scan input and output ports, the number of flops and of
inversions between them, and the flops in shift order by their instance
paths as OpenSTA names them.

In ``shift`` (100 MHz), ``scan_en`` and ``test_mode`` are 1, every clock gate
is open and every port has 30% of the 10 ns period outside. In ``func`` both
are 0, ``scan_out`` carries no information, and setup from ``scan_in`` and
to ``scan_out`` is not timed, while their hold is (Specification, section
6.4). ``test_mode`` opens every clock gate and must be held low in
functional operation. The scan pins lie on the south edge on M5 between
x 62.3 and 264.3 um. The four chains of each tile column have their pins near the
column's west edge, or west of the coverage pins where those stand there,
and the top's chains with ``scan_en`` and ``test_mode`` follow the first
column's. Capture cycles are not constrained as a mode of their own.

9. Power
========

Power is the sign-off's figure at TT (0.70 V), on the routed netlist with
extracted parasitics, with the activity of the testbench's ``workload`` run,
a sustained stream at 8 samples without back-pressure. The figures are
listed below. They rest on the SRAMs' typical-only views and are estimates.

===============  ==========  ===========================================  =====
Level            Mode        Power                                        Run
===============  ==========  ===========================================  =====
``rast_tile``    ``func``    15.68 mW                                     23
``rast_engine``  ``func``    206.86 mW, with 15.68 mW for each tile and   22
                             the specification's 5 mW for each 256x128
                             SRAM and 3 mW for each 128x64
Both             ``shift``   Not measured                                 none
===============  ==========  ===========================================  =====

The static IR-drop limit of 2% per rail is shared as 0.5% in the tile and
1.5% in the engine (Specification, section 7.3). The tile's drop was 0.202%
on VDD and 0.184% on VSS (run 09). The engine's was 1.08% on VDD and 1.11%
on VSS (run 26f; run 22: 1.08% and 1.01%).

10. Views
=========

``make handoff`` (or ``make rast_tile-handoff`` and
``make rast_engine-handoff``) copies each level's final views into
``build/<level>/handoff/``, writes the netlist with supply pins from the
final database, and writes ``MANIFEST`` there with the commit,
whether the checkout was clean, the database that the final stage filled
(after the ECO or, where the ECO could not end, the routed one) and the
SHA-256 and size of every file. It rebuilds nothing and stops when a view
is missing or older than the final database. Both levels' hand-offs were
last built from run 26f's signed-off databases and views in a clean clone
at commit 7ab77e4 (record 26). Neither is a release, since no single
``make signoff`` from an empty build folder has passed at both levels.

The files of each level are listed below.

==================================  ===============================================
File                                Contents
==================================  ===============================================
``<level>.gds``                     Layout with fill. The engine's holds the
                                    tile's layout and empty SRAM cells, since
                                    the kit's SRAM models have no layout
``<level>.lef``                     Abstract with the pins as placed and M1 to M6
                                    blocked whole. The engine's blocks M7 outside
                                    the corridor halves, and the tile's leaves
                                    out the threshold implant layers
``<level>.v``                       Final netlist without supply pins, fill and
                                    taps. The engine's instantiates
                                    ``rast_tile``, ``fakeram_256x128`` and
                                    ``fakeregfile_128x64``
``<level>_pg.v``                    The same netlist with ``VDD`` and ``VSS``
``<level>.spef``                    Parasitics of the level's own nets
``<level>_<mode>_<corner>.sdc``     Constraints of ``func`` and ``shift`` as the
                                    sign-off reads them, one file for each of
                                    the corners ``slow``, ``typical`` and
                                    ``fast``, behind a header naming the mode
                                    and corner, with the budgets' reference
                                    register named (below)
``<level>_<corner>.lib``            Timing model at SS, TT and FF
``<level>_<corner>_min.lib``        Min clock-to-output of each model, for
                                    ``read_liberty -min``
``<level>_scan_chains.txt``         Scan chains traced in the final netlists,
                                    with ports, lengths, inversions and flops
                                    in shift order (section 8)
``MANIFEST``                        Commit, filled database, SHA-256 and size of
                                    every file
==================================  ===============================================

The platform has one set of extraction rules with one model, and the
sign-off extracts every corner with it, so one SPEF serves SS, TT and FF.
The models were written from it. A tile's nets are in the tile's own SPEF,
read at the engine with the tile instance's path.

Each Liberty model is written from the routed database and its SPEF, one
corner a session, with the functional constraints less the ports' driving
cells and the output loads, a 15 ps transition on every data input, and
the clock propagated from its pin. The engine's models are written from
its final netlist with each tile as its routed netlist and SPEF, in
OpenSTA, not over the tile's models, since a tile model's clock-to-output
follows the load alone and the engine's tile clock pins slew 22 to 74 ps.
Its setup and hold arcs carry the derates' share of each input's
requirement, since a level above derates a block's delay arcs but not its
check arcs. No model is written for ``shift``.

The specification asks the models to agree with flat timing of the routed
macros within 10 ps on every port path. The tile's models written by the
current view writer from run 09's routed tile differed by at most 4.8, 3.0
and 2.2 ps at SS, TT and FF (run 14). The engine's models of run 26f's
final database, written from the flat hierarchy, differ by at most 9.3,
3.3 and 4.4 ps (run 22's: 6.1, 4.5 and 4.8 ps, record 22); written over the
tile's models they differed by 10.8 ps at SS in run 22, on the scan
outputs of tile 7.

The committed constraints count the port budgets from the register
nearest the mean clock arrival, which a helper of the sign-off installation
finds in the session that reads them. Chip integration does not have that
helper, so the hand-off target reads the final layout at each corner as the
sign-off reads it (the level's netlist and SPEF, and for the engine the
tile's Liberty model of the corner), sources each mode's constraints with
the clock tree built, and writes them again with the register that the
helper chose named in its place and the clocks propagated, one file a mode
and corner. A second session reads each written file alone, with the
helper's procedures made to fail, and the target stops unless every port's
setup and hold slack equals that of the first session. ``::timing_view``
is left unset, since it drops the clock's driving cell and the output
loads, as for the models.

11. Open items
==============

The misses that remain, each with its figure, stand in the sign-off's
pending list, and every run is in the Runs table with its record. Section
1 gives the state of each level. There is no release. Flat timing of two
abutted engines has not run on a final engine.
