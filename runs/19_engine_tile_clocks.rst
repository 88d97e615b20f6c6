.. ===========================================================================
.. 19_engine_tile_clocks.rst : run 18's engine routed, ECO, swaps, sign-off
.. ===========================================================================

Run 19: Run 18's engine routed, with tile clock repeaters in the ECO
====================================================================

Run 18 (record 18) rebuilt the engine with the repeater windows up to
global route. This run took its global-route database, in the main build
folder, through detailed route, the ECO, the threshold swaps, the final
stage, the final views and a whole sign-off. The tile is that of run 16.
Stage commands: ``make DESIGN=rast_engine route THREADS=12``, ``eco
THREADS=12``, ``vt THREADS=8``, ``final THREADS=8`` and ``make -j4
DESIGN=rast_engine final-views THREADS=3``; the stamps of the earlier
stages were unchanged, so make redid none of them.

Changes ahead of the ECO
------------------------

Three findings on run 17's databases, from scratch sessions, went into
the ECO and the views before they ran.

- Tile clock pins (commit d5dcea6). The tree stage places each tile's
  driver at the head of the channel west of its column, in the north band,
  and trims its size to even out the tile pins (run 18: ``BUFx4f`` for
  tile 6, ``BUFx5``, ``BUFx8`` and ``BUFx10`` for others). On run 17's
  extracted final the clock pins of tiles 1 to 3, 141 um down the channel
  from their drivers, slewed 231 to 276 ps, and those of tiles 5 to 7 79
  to 121 ps. The tile was signed off with a ``BUFx4`` on its clock port,
  and its views' checks are scalars that do not follow the clock's slew,
  so only flat timing saw it: the FF hold misses inside and into tiles 1
  to 3 of record 17. The ECO now gives every tile driver ``BUFx16f`` and
  puts a second ``BUFx16f`` in the window where the channel west of each
  bottom-row tile crosses the gap between the rows
  (``flow/rast_engine/tile_clock.tcl``), before the routed clock balance.
  Both nets of a split clock take new names, so that the routed extraction
  is not read onto them, and the ECO's re-estimate uses the tree's wire
  layer for clock nets.
- Test enables (commit c330242). The 66 SE pins over the slew limit in run
  17 hung on nets of up to 86 loads that the ECO's slew repair had made:
  the placement estimate read 126 to 165 ps at those pins, routing 330 to
  425 ps. A second repair in the ECO (``flow/rast_engine/test_fanout.tcl``)
  holds every net from a clock gate's SE pin up through buffers to 24
  loads, with every other net dont_touch for it. On run 17's routed
  database it found 47 such nets and added 47 buffers.
- Timing views (commit bcd6019). ``write_timing_model`` counts a port's
  driver into the arcs from the port, and the level above drives it again.
  Scratch views of run 17's final database at SS, against the same flat
  figures: with the drivers (as in run 17) 23.9 ps in setup and 38.6 ps in
  hold; without them 14.1 and 12.5 ps; without them and with a 15 ps
  transition on every data input (``VIEW_INPUT_TRANSITION``) 8.5 and
  7.4 ps. The views are now written the last way. The 17 early checks left
  over (up to 22.2 ps) are scan outputs of tiles 1 to 3.

Detailed route
--------------

5,633 s at twelve threads, peak 24.7 GB, seven passes (23, 35, 14, 8, 2,
0 and 5 minutes) to no violation, and no antenna violation.

ECO
---

4,160 s at twelve threads, peak 28.2 GB. The table gives the steps with
the worst slacks of the stage's reports (SS setup, FF hold).

===================================  ==========  ==========  ==========================================
Step                                 Setup (ps)  Hold (ps)   Note
===================================  ==========  ==========  ==========================================
Routed database, extracted           -16.5       -30.6       TNS -174.2 and -2,412.7 ps
Tile clocks                          -16.5       -98.7       six drivers to BUFx16f, three window
                                                             repeaters; the tile pins now early
Clock balance, three rounds          -15.6       -14.4       tap and tile-pin groups 417.4-579.4 ps
                                                             became 493.4-523.0 ps; 13 delay buffers
                                                             added, 39 removed
Slew repair                          --          --          103 violations, 102 buffers on 100 nets
Test-enable fanout                   --          --          44 nets, 47 buffers on 24 nets
Setup repair (sizing only)           -15.6 to    --          25 endpoints, 9 cells swapped to a faster
                                     +10.2                   flavour
Hold repair, enables free            --          -14.4 to    243 endpoints, 177 buffers
                                                 +8.0
Legalisation and route               --          --          57,921 untouched cells locked; 729 nets
                                                             and 17 with a cut on their own pin routed
                                                             again; every one of 60,683 connected nets
                                                             has a wire
Routed and extracted (6_3_vt)        -11.7       +5.1        TNS -139.6 ps
===================================  ==========  ==========  ==========================================

The detailed route ran 5,727, 703, 630, 7, 2, 2 and 0 violations in its
seven passes (56 minutes). Run 17's ECO, on run 16's database, had needed
146 slew buffers and rerouted 1,019 nets; the repeaters of run 18 took the
crossing nets out of the slew repair.

The threshold swaps at a 5 ps margin took two rounds and 222 cells to
+5.2 ps setup at SS; at 10 ps (commit 761762d) three rounds and 343 cells
to +10.3 ps, with +5.1 ps hold at FF and none undone. The final report
reads +10.3 ps setup at SS and +5.1 ps hold at FF, 63,714 instances before
fill (77,608.1 um2).

On the extracted final database, in a scratch session, the tile clock pins
read 73 to 87 ps of slew at SS (tiles 1 to 3 and 5 to 7) and 22 ps
(tiles 0 and 4, whose drivers stand beside the pin), and the functional
mode at SS had no pin over the 320 ps slew limit.

.. image:: img/engine_run19_final.png
   :width: 600
   :alt: the final rast_engine of run 19 with fill

Sign-off
--------

``signoff run signoff/rast_engine.toml -j 10 --record`` at commit 0313726
(final database of commit 761762d's flow), with the tile's sign-off of run
16, took about 71 minutes. The last line::

    figures: ... setup_slack_ns=0.007859 hold_slack_ns=0.005133 timed_endpoints=59910 exceptions=6 excepted_endpoints=48 power_mw=206.88 wire_length_um=6.8679e+05 ...
    SIGNOFF FAIL rast_engine (not signed off): 26 passed; failed: drc, clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Slack, electrical (13 of 13), parasitics, routing, LVS (7 of 7), port skew
and every other check passed. What did not, in the command's words:

- clocks: ``nothing fails under the pending row
  rast_engine:clocks:slew/*: remove the row``; the clock-pin slew itself
  passed (run 17: 64.6 ps on one pin). The row is removed.
- ir: ``drop/VDD: 1.9599 % (at most 1.5), 13.7 mV at clk_branch27
  (341.874, 234.9)``; ``drop/VSS: 1.8001 %`` at ``clk_branch21``, the same
  stack of clock buffers as in run 17 (2.18% and 2.02%).
- drc: ``rule/M6.AUX.3: 2 of 'M6 may not bend' at (247.40, 141.81)`` and
  (247.50, 141.81), in the window of the channel west of tile 2, where
  the new tile-clock repeater stands; its wires were not looked at. The
  deck ran on 234 of 1,170 windows.

A first sign-off of this run's database with the swaps at a 5 ps margin
was stopped after flat timing read -0.2 ps setup at SS on two stream
inputs; the swaps were run again at 10 ps (commit 761762d).

Project checks
--------------

Run on the final database with ``make check-NAME THREADS=2``, beside the
sign-off. No driver lacks parasitics.

- ``flat-timing``: func SS setup +4.9 ps, hold passes; func FF hold
  -2.1 ps (6 endpoints), from the engine's broadcast registers into tiles
  1 and 3 (run 17: -4.7 ps on 30, inside tiles 1 to 3 as well).
- ``flat-timing-shift``: shift SS setup +6,467 ps; shift FF hold -2.1 ps on
  the same paths.
- ``models-engine``: 11.4 ps at SS (17 early checks of scan outputs of
  tiles 1 to 3, fails), 7.8 ps at TT and 5.4 ps at FF (pass); run 17: 38.6,
  24.2 and 16.7 ps.
- ``clock-tree``: at SS 117.3 ps spread over 25,308 registers (fails,
  limit 100); the engine's own 411.7 to 567.3 ps, tiles 1 to 3 means 540
  to 550 ps, tiles 4 to 6 488 to 496 ps; FF 77.1 ps (pass).
- ``layout-engine``: pass; 34.5% of the M7 tracks free in the abstract.
- ``scan-flush-engine``: pass in 2,263 s, 24 chains, 25,308 flops.

The hand-offs of both levels were built from a clean checkout of commit
0313726 (24 engine chains and 25,308 flops described in 11 s).
