.. ===========================================================================
.. 06_tile_committed_flow.rst : tile to GDS with the committed flow
.. ===========================================================================

Run 06: Tile to GDS with the committed flow
===========================================

The tile was rebuilt from its RTL to its views with
``make DESIGN=rast_tile final-views THREADS=6`` in a copy of the repository
at commit 11bb248, after the one change of the tile's RTL in that commit
(the row's register array written per element). Synthesis gave 34,108
cells, 208 fewer than before the change, so every stage ran again. The
database is the one that the committed scripts make, and its views are
the ones the engine reads.

Stages
------

The table gives the figures that each stage reported at its end, at SS for
setup and FF for hold.

==================  ==========  ==========  =============================
Stage               Setup (ps)  Hold (ps)   Note
==================  ==========  ==========  =============================
Placement           +2.9        -0.4        58.9% with taps
Scan stitch         --          --          2 chains, 799 and 800 flops
Clock tree          +9.8        +12.3       mean insertion 250.4 ps at SS
Global route        +10.4       +14.6       no overflow, 10.4 min
Detailed route      --          --          0 violations, 0 antenna, 82.9 min
ECO, before repair  -2.4        +9.2        extracted parasitics
ECO, after skew     +11.9       +1.3        one register clocked a buffer early
Final               +12.1       +9.8        fill in all three flavours
==================  ==========  ==========  =============================

The ECO stage moved the same register as in run 04, repaired hold with one
buffer and routed 6 nets again, with 0 violations. Detailed routing took
83 minutes at six threads against 53 at eight in run 04. The stages ran one
after the other in about 2 h 45 min on a machine that other runs shared.

Sign-off
--------

The database was signed off in full with
``signoff run signoff/rast_tile.toml -j 6 --record`` on the RTL, bench and
cases of commit db34513, whose tile RTL is that of 11bb248. The run ended
``SIGNOFF FAIL rast_tile (not signed off): 25 passed; failed: electrical``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 14 pins over; worst
         g_row[0].u_row.result[112]_reg/SE 0.3496 ns (at most 0.32)

The main figures are below.

=========================  ==========================================
Item                       Result
=========================  ==========================================
Setup, SS, func            +12.0 ps (``bc_in_active[0]`` to ``g_row[0].u_row.load_reg``)
Hold, FF, func             +9.8 ps (a scan path into ``bc_out_data[220]_reg``)
Port register skew         33.3 ps at SS (at most 44.4)
Clock slew                 58.2 ps at TT (at most 60)
IR drop                    0.204% VDD, 0.184% VSS (at most 0.5%)
Power, TT, workload        15.69 mW
Cells                      31,998 without buffers and ties
Coverage, mutants          100% of lines and branches; 28 of 30 and 18 of 20
=========================  ==========================================

Cause and fix
-------------

The only failing items are slews on the scan-enable pins of 13 to 15 row
registers, up to 0.3632 ns at FF against 0.32 ns. The flow repairs slew
with estimated wires before routing, and the routed scan-enable tree came
out slower; run 04, with the same scripts, passed at 0.2845 ns. The routed
ECO stage sizes cells only. The next tile run repairs slew with a margin
before routing. The item stands in ``signoff/pending``.

The run wrote its figures to ``runs/signoff.csv``, which later runs are
compared against.

The project's own checks on this database: the layout check passed (58.48%
placed utilization, 313 of 313 broadcast pin pairs at one offset and layer
in the database and in the LEF, SLVT 0.5%), the scan flush passed (799
inverted and 800 flops), and the Liberty views failed their 10 ps tolerance
against the routed tile, by up to 34.8 ps at SS, 24.5 at TT and 18.8 at FF
on 2,574, 1,936 and 1,325 of 2,604 port paths. Three causes were found:
the view writer gives the early clock-to-output arcs the late value, it
counted the 4 fF output load into the late arcs (up to 12.7 ps, removed from
the constraints for the next views in e9fe2e4), and the views carry no 5%
derate on their setup and hold arcs, which the engine then times without
it.

The layout picture below is the one that the final stage writes.

.. image:: img/tile_final.png
   :width: 400
   :alt: routed rast_tile

Not checked here: the engine around the tile (flat timing, the Liberty
views against it and the clock tree across both levels), which needs the
routed engine.
