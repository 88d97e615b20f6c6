.. ===========================================================================
.. 03_engine_place.rst : first placements of the engine
.. ===========================================================================

Run 03: Engine placement
========================

The engine was first placed with development copies of the stage scripts in
the build folder, on the tile's views from run 02, and the fixes they called
for went into the committed flow. The committed flow was then run on commit
d18fe46 (``make rast_engine-place THREADS=8`` in a clean clone, which also
rebuilt the tile through its views).

Floorplan
---------

The 88.56 um tile sets the outline. The west region, which holds the three
primitive buffer SRAMs mirrored so that their pins face east, and the tile
array set the width, so the die is 434.430 x 251.640 um (1.73:1) with a
1.35 um margin. The table below gives the main sizes.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Tile columns (x)       54.432, 149.040, 243.648, 338.256 um
Tile rows (y)          43.2, 137.76 um
Channels               6.048 um between columns, 6.000 between
                       rows, 6.264 east of the last column
Bands                  north 23.76 um, south 41.85 um, west 53.08 um
M7 corridors           4 x 38.016 um, 35.0% of the M7 tracks
=====================  ==========================================

Causes and fixes
----------------

The development placements, each a single run, gave the worst setup slacks
below at SS with ideal clocks.

=====================================================  ============  ============
Development run                                        WNS           TNS
=====================================================  ============  ============
First synthesis, earlier RTL and floorplan             -571.9 ps     -184,396 ps
Current RTL, the tile's views, flow order as committed -297.5 ps     -8,271 ps
Second repair after legalization                       -175.2 ps     -1,979 ps
Per-tile reset registers, equal FIFO gaps              -16.5 ps      -209.2 ps
=====================================================  ============  ============

The address paths of the primitive buffer failed at -253.6 ps from
``u_cfg_queue.current_reg`` at (142.0, 195.8) to an SRAM at (24.1, 1.4), so
the SRAMs were moved up level with the tile tops. Tie cells landed in macro
halos without rows (``PSM-0039 Unconnected instance ... /VDD``) and were
moved onto rows. After global placement 662 cells sat inside keep-outs, and
legalization moved some of them by 73 to 94 um
(``place16122 (319.9,134.2)->(319.9,40.5)``), which took the slack from
-15.5 ps at the end of repair to -297.5 ps, so placement now repairs once
more after legalization. The worst remaining path was the merged reset flop
that drove all eight tiles:

.. code-block:: text

   engine_reset_n_reg -> u_tile7/rst_n   -297.46   (217 ps wire stage, 433 ps slew)

Each tile now has its own reset register, kept apart in synthesis. The last
development run was made with that change made by hand in a copy of the
netlist. Its remaining worst paths ran from the ``str_rst_n`` pin at the
north centre to output-stage flops in the south band, 250 um away.

Committed flow
--------------

The committed run's synthesized netlist holds 46,896 cells, of which 2,103
are buffers and 2 ties (44,791 logic cells, against the bar of 54,000), and
the eight reset registers ``g_tile_reset[0..7].reset_n_reg``. Global
placement ended at -542.1 ps (TNS -149,920 ps) before repair, with 49,834
logic cells at 71.1% of the core including the tiles and SRAMs.

Repair after global placement (``repair_design``, then ``repair_timing``
on 1,580 violating endpoints) took the worst slack to -358.7 ps at its
first iteration and had not finished when this record was written, about
20 minutes into the stage on a loaded machine. The committed flow has
therefore not yet shown the engine within 5% of the period at placement;
the last development run, with the same fixes, reached -16.5 ps.

Not checked: the committed run's legal placement, its early sign-off and the
floorplan check on it, hold, clock trees and everything after.

Committed flow, end of repair
-----------------------------

The repair stage of the committed run (the clone was at commit cc93e34,
which differs from d18fe46 only in how synthesis calls Yosys's ``proc``)
finished 34 minutes after it started. It ended at -148.9 ps (TNS -3,583.4
ps, hold -11.5 ps), with 51,031 logic cells and 7.5% SLVT. Every failing
endpoint was in the output stage, reached from the ``str_rst_n`` pin. Run
05 gives the cause and the fix.
