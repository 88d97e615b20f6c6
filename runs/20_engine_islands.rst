.. ===========================================================================
.. 20_engine_islands.rst : ECO with the channel-head buffers moved
.. ===========================================================================

Run 20: ECO with the channel-head clock buffers moved and the tile clocks on M5
===============================================================================

This run took run 19's routed database (``6_route.odb``, unchanged in the
main build folder) through the ECO of commit d3b3dbe, then the final stage
from the ECO's database, and the sign-off's IR check alone. The threshold
swaps stopped, so there was no whole sign-off. The tile is that of run 16.
Stage commands: ``make DESIGN=rast_engine eco THREADS=12``, ``vt
THREADS=8`` (stopped, below), ``final THREADS=8
rast_engine_FINAL_SOURCE=6_2_eco``, and ``signoff run
signoff/rast_engine.toml --only ir -j 4 --out build/signoff_run20_ir``.

Findings on run 19 that went into it
------------------------------------

Each was read from run 19's final database, its GDS and its sign-off
reports in scratch sessions.

- ``M6.AUX.3``. The two markers sit on the grid's own via between the M5
  stripe in tile 2's window and the M6 strap (``VIA56_3_2_66_58``, M6
  enclosure 141.808 to 142.042 um, flush with the strap's lower edge). In
  the GDS that via cell also held a second M6 box, 2 nm longer at each
  end: the tile's GDS has a via of the same name with that enclosure, and
  the stream merge (the flow's ``def2stream.py``, which reads each block's
  GDS into the layout of the DEF) adds a cell's shapes to the cell of the
  same name already there. The 2 nm step below the strap is the bend. The
  repeater in the window is not involved. Commit d3b3dbe renames the
  block's ``VIA_`` cells after the block before the merge
  (``flow/rast_engine/macro_gds.py``). A scratch merge of run 19's final
  DEF with the renamed tile GDS keeps the engine's via with its one M6 box,
  and ``rast_tile_VIA_VIA56_3_2_66_58`` under the tile. The deck has not
  yet run on a merged GDS of this kind.
- IR drop. The worst instance of both rails sat on rows 863 to 869 over
  the head of the channel west of tile 7: those rows are 1.944 um wide
  between the tiles' halos and fed only at their ends. By the sign-off's
  power of each instance, that head held 136 uW, six ``BUFx16f`` among
  it (``clk_branch21``, ``27`` and ``29``, ``clk_trunk1``, and the tile
  drivers of tiles 3 and 7), and dropped 13.7 mV; the heads west of tiles
  2 and 6, with 76 and 80 uW, dropped 3.3 and 6.8 mV on VDD.
- Tile clock layers. Every tile clock net of run 19, the routed stage's
  and the ECO's alike, ran down its channel on M3 (global-route guides on
  M3, then the wire). The router gives the clock layers (M4 and up) only
  to clock nets without a register clock pin, and a tile's ``clk`` is a
  register clock in its views. The balance had estimated the new nets on
  M5.
- Tile latency. On run 19's clock-tree report the tiles' mean register
  arrival lay 229.0 ps behind their pins at 22 ps of pin slew and 236.4 to
  237.0 ps at 73 to 87 ps, against the 250 ps that the balance used; and
  the engine's late arrivals spread 27 ps below and 58 ps above their mean
  while each tile's spread 38 ps below and 14 ps above.

Changes (commit d3b3dbe)
------------------------

- ``macro_gds.py`` before the merge (above).
- The ECO closes M3 in the ten channel columns (the channels' hard
  placement blockages) to the nets that it routes again, with
  ``set_global_routing_region_adjustment``.
- Every tile clock net takes a new name, so that all eight pins are
  balanced on the placement estimate and routed again.
- The balance counts a tile's mean as its pin's arrival plus
  ``ECO_TILE_LATENCY`` (232 ps) less ``ECO_TILE_LAG`` (20 ps).
- ``flow/rast_engine/clock_islands.tcl``: each ``BUFx16f`` or ``BUFx12f``
  that drives a clock net from a row shorter than 5 um moves to the
  nearest full row within 5 um, the buffers of one island 3 um apart, and
  the legaliser places them.
- ``ECO_HOLD_MARGIN`` from 8 to 12 ps, for the tile views' error at the
  tile inputs that flat timing showed in run 19.

ECO
---

4,762 s at twelve threads, peak 28.4 GB.

===================================  ==========  ==========  ==========================================
Step                                 Setup (ps)  Hold (ps)   Note
===================================  ==========  ==========  ==========================================
Routed database, extracted           -16.5       -30.6       as in run 19
Tile clocks and islands              -16.5       -98.7       six drivers to BUFx16f, three window
                                                             repeaters; 25 buffers moved off the
                                                             rows of 8 channel heads and feet
Clock balance, three rounds          -18.9       -12.1       groups 379.4-579.4 ps became
                                                             476.7-501.8 ps; 34 delay buffers added,
                                                             66 removed
Slew repair                          --          --          103 violations, 102 buffers on 100 nets
Test-enable fanout                   --          --          44 nets, 47 buffers
Setup repair (sizing only)           -18.9 to    --          172 endpoints, 45 cells resized (40 to
                                     +10.0                   another flavour)
Hold repair, enables free            --          to +12.0    143 endpoints, 171 buffers
Legalisation and route               --          --          57,838 untouched cells locked; 947 nets
                                                             and 17 with a cut on their own pin routed
                                                             again; all 60,671 connected nets wired
Routed and extracted (6_3_vt)        -17.0       -9.2        TNS -59.0 and -166.5 ps
===================================  ==========  ==========  ==========================================

The detailed route ran 6,065, 707, 607, 9 and 0 violations in five
passes. With M3 closed in the channels, the global router put every tile
clock net on M5 (tile 1's, for one: M5 down the channel with M4 jogs).

The threshold swaps stopped with ``FLW-0112`` (setup -17.0 ps after their
first round, no cell swapped, 184 swaps undone for hold). The final stage
then filled the ECO's database directly: 63,702 instances before fill,
setup -17.0 ps at SS, hold -9.2 ps at FF.

Where the extraction departs from the ECO's estimate, from the extracted
database in a scratch session (``report_checks -format
full_clock_expanded``):

- Hold -9.2 ps at FF, ``u_collector.pipe_header[49]_reg`` to
  ``col_data[253]_reg`` and ten like it: the launch clock runs through
  ``clk_branch27`` and ``clk_trunk28``, the capture clock through
  ``clk_branch29`` and ``clk_trunk30`` (57.3 ps in that stage alone), 80 ps
  later. All four are buffers that the ECO had just moved, whose nets the
  balance and the repairs judged on the extraction of their old wires.
  Commit 52e0888 renamed those nets, so that they would be estimated and
  routed afresh; run 21 (record 21) did worse, and the change is taken out
  again.
- Setup -17.0 ps at SS, ``u_stream.oldest[0]_reg`` to
  ``u_stream.middle_data[43]_reg`` inside one tap, with the last driver
  (``OAI22x1``) on a 17 fF net at 239 ps of slew.

Clock pins of the tiles at SS on the extracted database: slew 22 ps
(tiles 0 and 4), 52 to 74 ps elsewhere (run 19: 73 to 87 ps); arrival
278.7 to 324.5 ps (run 19: 251.5 to 313.2 ps).

.. image:: img/engine_run20_final.png
   :width: 600
   :alt: the final rast_engine of run 20 with fill

IR drop
-------

The sign-off's IR check alone, on this final database::

    FAIL  ir           2 of 3 items passed, 1070 s
            fail pending/drop/*: nothing fails under the pending row rast_engine:ir:drop/*: remove the row

Both rails pass: VDD 1.08% (7.54 mV, worst at ``u_out_fifo.u_ram1``) and
VSS 1.01% (7.04 mV), against 1.5% (run 19: 1.96% and 1.80%). The check
fails only on its pending row, which is now removed. The drop map of VDD
(2 um bins; white is no drop, full yellow 2.5% of the supply; grey the
tiles and SRAMs):

.. image:: img/engine_run20_ir_vdd.png
   :width: 600
   :alt: VDD drop map of run 20

Project checks
--------------

``make check-clock-tree THREADS=2`` on this final database: at SS 120.4 ps
of spread over 25,308 registers (fails, limit 100; run 19: 117.3 ps),
latest 573.6 ps. The engine's own registers spread 119.5 ps (386.2 to
572.7 ps early to late), the tiles' means 507.7 to 559.1 ps (tiles 1, 3
and 7 at 557 to 559 ps). At FF 83.0 ps (pass; run 19: 77.1 ps). No other
project check ran on this database.

Outcome
-------

The island move closes the IR drop, and the renamed via cells remove the
cause of the ``M6.AUX.3`` markers. The balance made the clock tree no
better, and the moved buffers' stale parasitics cost 27 ps of setup and
21 ps of hold against the ECO's own estimate, so this database is not for
sign-off. Run 21 repeated the ECO with the moved buffers' nets renamed
(record 21).
