.. ===========================================================================
.. 22_engine_second_pass.rst : second ECO pass on its own extraction
.. ===========================================================================

Run 22: a second ECO pass on the first pass's own extraction
============================================================

This run took run 20's ECO database (``6_2_eco.odb``, the first pass, made
by the flow of commit d3b3dbe on run 19's routed database) through the
second ECO pass of commit 9f3a049, then the threshold swaps, the final
stage, the views, a whole sign-off and the project's checks. The tile is
that of run 16. Stage commands, one after the other: ``make
DESIGN=rast_engine eco THREADS=12``, ``vt THREADS=8``, ``final
THREADS=8``, ``make -j4 DESIGN=rast_engine final-views THREADS=3``; then
``signoff run signoff/rast_engine.toml --out build/signoff/rast_engine -j
10 --record`` beside ``make check-NAME THREADS=2`` in two queues.

Commit 9f3a049 changes the ECO script, its clock balance and the engine's
settings, which are inputs of the first pass too. The first pass's stamp
was written again by hand over run 20's database instead of running that
pass again. The first pass of commit 9f3a049 can differ from run 20's in
one way only: in its second and third rounds the balance's chain walk may
now take back a delay buffer that its first round added. Run 20's log
does not show whether a group would have asked for that (its rounds 1
and 2 added 9 and 7 buffers and removed none), so this run's first pass
is run 20's, not a rerun of commit 9f3a049's. A clean ``make signoff``
runs the first pass again.

Findings on run 20 that went into it
------------------------------------

Read from run 20's final database and its extraction in scratch sessions,
arrival of the rising edge at SS with the constraints' derates:

- The taps below the buffers that run 20's ECO moved came out early:
  ``clk_tap11`` (registers' mean 461.3 ps) and ``clk_tap7`` (464.3 ps),
  against 485 to 512 ps for the other 27 taps. Their trunks run through
  ``clk_trunk28`` and ``clk_trunk22``, moved at the south channel foot
  west of tile 7, whose nets the first pass had balanced on the
  extraction of their old wires.
- The latest registers of the engine, twelve of ``u_out_fifo`` at 570.7
  to 572.7 ps, hang on one leaf of ``clk_tap10``
  (``clkbuf_1_1__f_clk_tap10_out_regs``), which the tree stage had put
  behind three of its delay buffers (``clk_delay_32916048`` to
  ``clk_delay_33116050``); the tap's mean is 508.8 ps. No tap-level
  balance can reach them.
- Tile pins arrived 278.7 to 324.5 ps (tiles 1, 3 and 7 latest), so the
  tiles' means spread 507.7 to 559.1 ps.

Changes (commit 9f3a049)
------------------------

- ``ECO_PASSES = 2``: a second ECO stage (``6_2_eco2``) reads the first
  pass's database, extracts it, and runs the balance, slew, test-enable,
  setup and hold repairs on that extraction. It makes no tile-clock edit
  and no useful-skew move of its own. The threshold swaps and the final
  stage take its database.
- On extracted wires, a leaf whose registers' mean lies more than
  ``ECO_LEAF_EXCESS`` (30 ps) behind the balance's target moves up its own
  chain of delay buffers by the excess in buffers.
- The balance's chain walk counts the ECO's own delay buffers
  (``clk_eco_delay_*``) as well as the tree stage's.

Second ECO pass
---------------

3,392 s at twelve threads, peak 28.2 GB (run 20's first pass: 4,762 s,
28.4 GB). The extraction of the first pass's database took 61 s.

===================================  ==========  ==========  ==========================================
Step                                 Setup (ps)  Hold (ps)   Note
===================================  ==========  ==========  ==========================================
First pass's database, extracted     -17.0       -9.2        as in run 20
Clock island step                    -17.0       -9.2        one buffer (``clk_trunk22``) 0.27 um
                                                             back off a short row, where the first
                                                             pass's legaliser had left it
Clock balance, three rounds          -24.6       -8.6        groups 461.3-533.6 ps became
                                                             494.9-521.6 ps; 18 delay buffers added,
                                                             4 removed; TNS -1,383.7 ps
Late leaves                          --          --          one: the ``clk_tap10`` leaf, 62.5 ps
                                                             behind the target, 2 of its 3 delay
                                                             buffers removed
Slew repair                          --          --          13 violations, 12 buffers, 1 resized
Test-enable fanout                   --          --          98 nets, none over 24 loads
Setup repair (sizing only)           to +10.1    --          602 endpoints, 154 cells resized (145 to
                                                             another flavour)
Hold repair, enables free            --          to +12.0    138 endpoints, 124 buffers
Legalisation and route               --          --          58,109 untouched cells locked; 693 nets
                                                             and 3 with a cut on their own pin routed
                                                             again; all 60,819 connected nets wired
Routed and extracted (6_3_vt)        +11.1       +6.9        TNS 0 and 0
===================================  ==========  ==========  ==========================================

The detailed route ran 2,245, 346, 309 and 0 violations in four passes.
The threshold swaps found nothing below their 10 ps margin (0 cells
swapped), and the final stage filled their database: 63,850 instances
before fill, 77,621 um2 of cells, setup +11.1 ps at SS and hold +6.9 ps at
FF.

.. image:: img/engine_run22_final.png
   :width: 600
   :alt: the final rast_engine of run 22 with fill

Sign-off
--------

``signoff run signoff/rast_engine.toml --out build/signoff/rast_engine -j
10 --record`` on this final database, in the working tree of commit
9f3a049 with the stale ``M6.AUX.3`` pending row taken out, and with the
tile's sign-off of run 16, took 3,620 s. The last lines::

    figures: ... setup_slack_ns=0.011076 hold_slack_ns=0.006862 timed_endpoints=59910 exceptions=6 excepted_endpoints=48 power_mw=206.86 wire_length_um=6.8723e+05 ...
    SIGNOFF PASS rast_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check that applies passed, among them slack (36 of 36), corners,
electrical (13 of 13), parasitics, routing, LVS (7 of 7), clocks (10 of
10, port skew and clock-pin slew among them), IR and DRC:

- ``ir``: VDD 1.08% (7.54 mV), VSS 1.01% (7.09 mV), against 1.5% (run 19:
  1.96% and 1.80%).
- ``drc``: 3 of 3 items passed; the deck ran on 234 of the die's 1,170
  windows, as in runs 17 and 19. One of them (window 193, a strip from
  y = 141.4 to 147.5 um across the die) holds the spot of run 19's two
  ``M6.AUX.3`` markers (247.4, 141.8 um) with its M6, V5 and M5 shapes, read
  from the window's GDS in a scratch KLayout session; the deck found no
  marker there, so the renamed via cells (commit d3b3dbe) have now passed
  the deck at that via.
- ``record``: the figures went into ``runs/signoff.csv`` (setup +11.1 ps,
  hold +6.9 ps, 206.86 mW).

The drop map of VDD (2 um bins; white is no drop, full yellow 2.5% of
the supply; grey the tiles and SRAMs), by ``flow/ir_map.py`` from the
sign-off's voltage file:

.. image:: img/engine_run22_ir_vdd.png
   :width: 600
   :alt: VDD drop map of run 22

Project checks
--------------

Run on the final database with ``make check-NAME THREADS=2``, in two
queues beside the sign-off. No driver lacks parasitics.

- ``clock-tree``: at SS 75.1 ps spread over all 25,308 registers of both
  levels (pass, limit 100; run 19: 117.3 ps, run 20: 120.4 ps), latest
  553.3 ps (limit 595); the engine's own registers 59.6 ps (413.0 to
  544.0 ps by their early and late arrivals), the tiles' means 517.4 to
  538.8 ps. FF: 58.1 ps, insertion 362.2 ps (pass).
- ``flat-timing``: func SS setup +7.6 ps, func FF hold +6.6 ps (pass; run
  19: -2.1 ps hold on six endpoints into tiles 1 and 3).
- ``flat-timing-shift``: shift SS setup +6,492.1 ps, shift FF hold +6.6 ps
  (pass).
- ``models-engine``: SS fails by 0.8 ps: 4 of 4,004 port paths over
  10 ps, the worst 10.8 ps, all the early clock-to-output of
  ``scan_out[14]`` and ``scan_out[15]``, which tile 7 drives; the view is
  the earlier, so it is pessimistic for hold at the level above. TT 7.6 ps
  and FF 5.4 ps pass (run 19: 11.4, 7.8 and 5.4 ps). Tile 7's clock pin
  slews 74.0 ps at SS on this database (tiles 0 and 4: 22 ps, the others
  52 to 70 ps), and the tile's views give a clock-to-output that depends on
  the load alone, not on the slew at the clock pin.
- ``layout-engine``: pass; 34.5% of the M7 tracks free in the abstract,
  80.4% in the database; SLVT 6.8%.
- ``scan-flush-engine``: pass in 2,166 s, 24 chains, 25,308 flops.

The clock pins of the tiles at SS, from the extracted final database in a
scratch session: arrival 288.4 to 304.5 ps (run 20: 278.7 to 324.5 ps),
slew as above.

Engine views from the flat hierarchy
------------------------------------

After the checks above, the engine's timing views were written again from
the same final database by ``flow/rast_engine/flat_views.tcl`` (in OpenSTA,
the engine's final netlist with each tile as its routed netlist and SPEF,
in place of the tile's views), with ``make -j4 DESIGN=rast_engine
final-views THREADS=3`` (5.8 minutes; 4.6 GB at most a corner), and
``make check-models-engine THREADS=4`` ran again:

=======  ==========================  ==========================
Corner   Over the tile's views (ps)  From the flat hierarchy (ps)
=======  ==========================  ==========================
SS       10.8 (fails, 4 paths)       6.1 (pass)
TT       7.6                         4.5
FF       5.4                         4.8
=======  ==========================  ==========================

The early clock-to-output of every output now matches flat timing (0.0 ps
worst at each corner); what is left is the setup and hold of the inputs,
from the 15 ps transition that the views give every data input. The layout
and its sign-off are unchanged.

Hand-off
--------

``make rast_engine-handoff`` in the clean tree of commit f1d08eb (19 lines
of manifest; the tile's hand-off of record 19 stands, its layout being
unchanged). Excerpt of ``build/rast_engine/handoff/MANIFEST``::

    design     rast_engine
    commit     f1d08eb8158708526f9f024e6753a6831624d4b5 clean
    filled     build/rast_engine/6_3_vt.odb
    7af290c1...4446c02   199786150  build/rast_engine/handoff/rast_engine.gds
    99389956...434e964f     169029  build/rast_engine/handoff/rast_engine.lef
    d7965aa7...350c23af     901375  build/rast_engine/handoff/rast_engine_SS.lib
