.. ===========================================================================
.. 04_tile_first_signoff.rst : tile to GDS and its first full sign-off
.. ===========================================================================

Run 04: Tile to GDS, first full sign-off
========================================

The tile was taken from its placed database of run 02 through scan
stitching, clock tree, global and detailed route, the routed-database ECO
and the final stage with ``flow/backend.mk``, at eight threads. The stage
scripts were then still being written, and the ones committed in 11bb248
differ from those that ran only in comments and variable names, so the
database is not reproducible from one commit. The RTL was that of commit
b2b8c9e. It was signed off in full with
``signoff run signoff/rast_tile.toml -j 4`` on the same commit.

Stages
------

The table gives the figures that each stage reported at its end, at SS for
setup and FF for hold.

==================  ==========  ==========  =============================
Stage               Setup (ps)  Hold (ps)   Note
==================  ==========  ==========  =============================
Scan stitch         --          --          2 chains, 799 and 800 flops
Clock tree          +9.5        +11.6       mean insertion 251.3 ps, skew 72.3 ps
Global route        +6.8        +14.8       no overflow
Detailed route      --          --          0 violations, 0 antenna, 52.6 min
ECO, before repair  -12.5       +5.5        extracted parasitics
ECO, after skew     +16.8       -12.1       one register clocked a buffer early
Final               +15.6       +6.9        fill in all three flavours
==================  ==========  ==========  =============================

The routed database lost 28 ps of setup against global route, on the
broadcast output ``bc_out_data[244]`` and on paths into the row registers
behind the gated clock. The ECO stage clocks
``u_coverage.g_step[0].u_coverage_gate.enable_reg`` from the net above its
leaf buffer, which gives the gated paths the time they need, and then sizes
and swaps thresholds only, since buffers on routed nets stop the resizer
(``RSZ-0074``). It repaired hold with five buffers and routed 194 nets again.

Sign-off
--------

The run ended ``SIGNOFF FAIL rast_tile (not signed off): 25 passed;
failed: gatesim, record``. Every layout, timing and power check passed.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD  0.20957 % (at most 0.5), 1.47 mV at clkbuf_leaf_2_clk
         drop/VSS  0.21514 % (at most 0.5), 1.51 mV at place10644
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed3, ones: %Error:
         rast_collector.sv:428: Assertion failed in
         rast_engine_tb.dut.u_collector.tiles_in_step

The main figures are below.

=========================  ==========================================
Item                       Result
=========================  ==========================================
Setup, SS, func            +15.6 ps (output ``bc_out_data[244]``)
Hold, FF, func             +6.7 ps (``bc_in_active[5]`` to its output register)
Port register skew         30.1 ps at SS (at most 44.4)
IR drop                    0.210% VDD, 0.215% VSS (at most 0.5%)
Power, TT, workload        15.57 mW
Cells                      32,087 without buffers and ties
=========================  ==========================================

The IR figure replaces the estimate of run 02 (0.98% at a default
activity), which was not a sign-off measurement.

Causes and fixes
----------------

Every gate-level run failed at time 0, both on the synthesized and on the
final netlist, in an assertion of the engine's RTL around the tile
(``tiles_in_step``, ``credits_bounded``, ``skid_behind_output``). The
gate-level runs start from random register values, and a register copy of
the reset powered up high, so the assertions were enabled before any reset
had reached them. The same bench binary passes with zero initial values.
The assertions now start once a reset has been seen (commit 11bb248), which
changes no logic.

The ``record`` item needs a row in ``runs/signoff.csv``, which a run with
``--record`` writes.

Not checked here: the scan shift simulation, flat timing with the engine,
and the Liberty views against it, which need the routed engine.
