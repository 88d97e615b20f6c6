.. ===========================================================================
.. 13_engine_route.rst : engine global route with bounded repair
.. ===========================================================================

Run 13: Engine global route and detailed route
==============================================

Run 12 left the engine's tree with -2.7 ps setup and -46.5 ps hold, and
run 11 had shown that repair at global route is the slowest step of the
engine's flow. With global-route parasitics every move of the resizer
routes its nets again. In this run's first start a setup move took about
15 s, later up to 27 s, and run 11's hold repair had taken about 4 s a
round against 1,710 endpoints.

Commit dfb3f9e changes the global-route stage:

- Setup repair on global-route parasitics stops after 40 moves
  (``ROUTE_SETUP_ITERATIONS``). The first start went from -93.6 to
  -46.8 ps in its first 40 moves and then stalled on a scan path.
- The bulk of hold repair runs on placement parasitics, with the clock
  wires at the resistance of the layer that the tree was built for, and a
  pass on global-route parasitics follows.
- The router's incremental mode is open during the pass on placement
  parasitics. In the second start it was not, and the legaliser crashed
  in ``GlobalRouter::addDirtyNet`` (signal 11) on the new buffers' nets.

The engine was built with ``make rast_engine-final-views THREADS=8`` from
commit dfb3f9e, on the stages of run 12 (same stamps), against the tile's
views of run 09.

Global route
------------

The first pass had no overflow after seven extra rounds, at an adjustment
of 0.10 on M2 to M7 (830,020 um of wire, 15.7% of the tracks). The table
gives the stage's figures, at SS for setup and FF for hold, with
global-route parasitics unless noted.

========================  ==========  ==========  ==================================================
Step                      Setup (ps)  Hold (ps)   Note
========================  ==========  ==========  ==================================================
Tree (run 12)             -2.7        -46.5       placement parasitics
Global route, first       -141.2      -44.5       TNS -9,473 ps, 0 overflow
After slew repair         -93.6       --          77 buffers on 68 nets
After 40 setup moves      -18.6       --          14 endpoints, 722 cells resized (680 Vt swaps)
Hold, placement RC        --          +15.0       1,297 endpoints, 1,276 buffers, 2.5 minutes
Hold, global-route RC     --          +12.9       518 endpoints at the 15 ps margin, 538 buffers
End of stage              -46.3       +13.0       72,070 instances, 78,186 um2, SLVT 7.2%
========================  ==========  ==========  ==================================================

The first pass's worst path ran from a feeder digit register through a
placement buffer with 88 loads (98 fF) and a 263 ps wire to the next
gate. Slew repair took most of it.

The hold buffers cost setup on the primitive buffer's SRAM write data.
The worst path at the end of the stage runs from ``u_stream.oldest[1]``
through three placement buffers of 40 to 77 loads and two hold buffers
into ``u_prim_buffer.u_ram0``'s data input (-46.3 ps). Two clock-gate
enables from ``cov_ready`` miss by 20.4 ps.

The pass on global-route parasitics started from -4.4 ps and was positive
after 20 rounds, but kept inserting buffers for the 15 ps margin for
another 35 minutes, since ``-max_iterations`` did not bound it. A margin
of its own for that pass would end it sooner.

Detailed route
--------------

The detailed route took 2 h 3 min with eight threads (peak 23.6 GB) and
ended with no violation. The router's passes ran as follows.

=====  ==========  ==========
Pass   Minutes     Violations
=====  ==========  ==========
0      39.7        19,669
1      42.5        2,613
2      18.6        1,614
3      8.3         49
4      0.7         11
5      0.3         11
6      5.3         0
=====  ==========  ==========

``check_antennas`` found no net or pin violation. Extracted from the
routed wires, at the start of the ECO stage, the engine misses setup by
91.2 ps (TNS -1,035.4 ps) and hold by 35.3 ps (TNS -3,092.3 ps), both
worse than global route had estimated (-46.3 and +13.0 ps).

.. image:: img/engine_run13_route.png
   :width: 600
   :alt: the routed rast_engine

The ECO stage's repair, in its own session on the extracted parasitics,
reached -14.5 ps setup by sizing (4 endpoints left, the worst the scan
input's SI check at ``str_out_data[245]``) and +8.0 ps hold with 340
buffers. Its detailed route of the 2,938 changed nets had not ended when
this record was written, so these figures are the repair's own estimate.
Fill, GDS, the engine's views and its sign-off have not run.

Not checked
-----------

The engine's floorplan check ran again on run 11's placed database, which
run 13 shares: 335 of 335 stream pin pairs at one offset and layer, and
35.1% of the M7 tracks in the corridors. The engine's RTL checks ran again
(``signoff run --only lock,design,bench,coverage,mutants``) with the
figures of run 11. Nothing after global route has been timed.

A global-route trial on the tree's database, outside the flow, with
adjustments of 0.30 on M2, 0.25 on M3, 0.15 on M4 and 0.10 above, had no
overflow either (832,581 um of wire) and moved demand from M2 and M3 to
M4 to M6. It was not carried into a detailed route.
