.. ===========================================================================
.. 09_tile_slew_fix.rst : tile to GDS with slew repair on the scan enable
.. ===========================================================================

Run 09: Tile to GDS, slew repaired with the enables free
========================================================

The tile was rebuilt from its RTL to its views with
``make rast_tile-final-views THREADS=8`` on a new machine, from the
working tree committed as f14fea9 (every stage's inputs hash alike there), so every stage ran. Two changes
since run 06 reach the tile:

- Slew repair with the scan enable free. The functional constraints hold
  ``scan_en`` and ``test_mode`` at 0, and a constant net has no transition
  in the timer, so ``repair_design`` never saw the scan-enable tree after
  the scan stage; run 06 failed sign-off on 14 scan-enable pins at up to
  0.3632 ns against 0.32 ns. Every repair of slew, capacitance and fanout
  now lifts the case analysis on both ports first, with margins of 20% on
  slew and 10% on capacitance (``repair_design_free``).
- The views are written from constraints without a driving cell on the
  clock (commit e9fe2e4), and early views are written after global route
  (``make rast_tile-early-views``), for the engine to start from.

Stages
------

Setup at SS, hold at FF, as each stage reported at its end.

==================  ==========  ==========  ==================================
Stage               Setup (ps)  Hold (ps)   Note
==================  ==========  ==========  ==================================
Placement           +2.9        -0.4        59.3% with taps, 3.3 min
Scan stitch         --          --          2 chains, 799 and 800 flops
Clock tree          +10.3       +13.1       mean insertion 250.3 ps at SS
Global route        +10.1       +14.4       no overflow, 8.8 min
Detailed route      --          --          0 violations, 0 antenna, 43.7 min
ECO, before repair  +6.5        +9.8        extracted parasitics
ECO, after skew     +16.1       +2.6        one register clocked a buffer early
Final               +15.9       +9.2        fill in all three flavours
==================  ==========  ==========  ==================================

The ECO stage moved the same register as runs 04 and 06 one buffer up its
clock path, repaired hold, and routed 6 nets again with 0 violations in
21 minutes. The abstract written after global route and the one written
from the final database were compared with ``cmp`` and are equal, so the
engine can be placed against the early one.

Sign-off
--------

The database was signed off in full with
``signoff run signoff/rast_tile.toml -j 5 --record`` once the pending row
for the scan-enable slew was taken out (a first run with the row in place
failed only because nothing failed under it). The run ended
``SIGNOFF PASS rast_tile: 26 passed``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   14 of 14 items passed
         slew/func/SS : 0 pins over; worst _39421_/A2 0.2688 ns (at most 0.32)
   PASS  clocks       10 of 10 items passed
         slew/func/TT : 59.474 ps (at most 60)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rast_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

=========================  ==========================================
Item                       Result
=========================  ==========================================
Setup, SS, func            +15.9 ps (``bc_out_data[133]_reg`` to ``g_row[1].u_row.base[1][63]_reg/D``)
Hold, FF, func and shift   +9.2 ps (a scan path into ``bc_out_data[39]_reg/SI``)
Port register skew         32.7 ps at SS (at most 44.4)
Clock slew                 59.5 ps at TT (at most 60)
Signal slew                0.2738 ns worst, at FF (at most 0.32)
IR drop                    0.202% VDD, 0.184% VSS (at most 0.5%)
Power, TT, workload        15.68 mW
Coverage, mutants          100% of 109 lines and 27 branches; 28 of 30 and 18 of 20
=========================  ==========================================

The clock slew stands 0.5 ps inside its limit at TT; it is the tile's
closest margin.

Own checks
----------

- ``make check-layout-tile``: PASS (utilization at placement 58.90% in
  the 86.40 um core, within the rounding band of the 58% target; 313 of
  313 broadcast pin pairs at one offset in the database and the abstract;
  SLVT share 0.4%, 130 of 37,005 logic cells).
- ``make check-scan-flush-tile``: PASS, chains of 799 and 800 flops
  flushed through the routed netlist.
- ``make check-models-tile``: FAIL. Of 2,604 port paths, 1,940 differ by
  more than 10 ps at SS (worst 25.7 ps), 1,911 at TT (20.1 ps) and 792 at
  FF (17.1 ps). Run 06 reached 34.8 ps at SS; the part that the clock
  port's driving cell added is gone, and what remains is the view writer's
  one value for the early and the late arc and the absence of a derate on
  setup and hold arcs. The item stays pending.
