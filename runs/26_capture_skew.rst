.. ===========================================================================
.. 26_capture_skew.rst : late capture clocks after the ECO
.. ===========================================================================

Run 26: late capture clocks after the ECO
=========================================

Run 26 continues run 25b in its clone and build folder. The RTL commits of
this run (890b801 and later) change only checks, and synthesis gave the
netlist of 9a51311 byte for byte, so every stage up to the second ECO pass
was found current by its content stamp.

The third ECO pass (26a) read -39.2 ps setup and +8.8 ps hold on its
extraction, though its sizing had estimated +6.5 ps. The threshold swaps
reached -38.6 ps and stopped the stage. Sessions on that extraction
showed the cause of the slow convergence of all three passes: the
resizer judges each net that it touches on the placement estimate, and on
the collector's long paths that estimate is 100 to 120 ps too fast.

================================================  ============  ============
Path (third pass, worst endpoint)                 Extracted ps  Estimate ps
================================================  ============  ============
into ``pipe_half_key[164]``, data path            753.5         636.1
into ``pipe_half_key[72]``, data path             772.5         670.3
one wire of it (``place13145`` to ``_55102_``)    93            58
``local_select`` into ``u_ram1`` ``wd_in[11]``    661.9         548.0
into ``first_sum[0][78]``, data path              685.4         648.6
================================================  ============  ============

The capture clock of these paths is not early by itself: of the 55 ps
between the launch (late, 493 ps) and the capture (early, 438 ps), about
49 ps are the 5% clock derate on each side.

A new stage (26b, ``6_2_skew``, ``flow/rast_engine/capture_skew.tcl``)
puts delay buffers ahead of the clock pin of each register, and each clock
gate of registers, whose input is still below a 5 ps margin. It sizes each
chain on the extraction before any edit: enough for the margin, bounded by
the setup slack of the paths out of the registers that it moves and by
the hold of their data inputs (at most 20 ps below the floor, for the hold
repair after it to restore). No data net is resized. Every failing
collector and feeder register had 54 ps or more on its paths out; their
scan inputs had as little as 19.0 ps of hold.

How it ran
----------

- 26a: ``make signoff`` of 8c4fb6b in run 25's clone. The tile lane
  repeated ``SIGNOFF PASS rast_tile: 26 passed`` and its checks. The
  engine ran the third ECO pass (2,532 s, 31.9 GB): its repair began at
  -47.2 ps on 60 endpoints and estimated +6.5 ps, and its route ended
  with no violation. The threshold swaps (150 cells) reached -38.6 ps and
  stopped the stage (FLW-0112).
- 26b: the capture-skew stage, run alone with ``make DESIGN=rast_engine
  build/rast_engine/6_2_skew.odb THREADS=12``. Four starts stopped on
  faults of the new script before any edit was kept (times read as ns,
  a path of a freed search, dont_touch around the insertion, escaped
  names), each mended in its own commit. The fifth (hold margin 3 ps)
  routed clean in 1,849 s; its extraction read -10.0 ps setup at the
  three SRAM write-data pins and -1.4 ps hold at ``pipe_half_key[163]``'s
  scan input, behind a new hold buffer that the repair had judged at
  +3.2 ps. With hold below their floor the swaps kept none of 139 and
  stopped the stage.
- 26c: the stage again with an 8 ps hold margin (commit 828c0ca and
  e6010d5's swap rule), then ``make signoff`` of e6010d5 in the same
  clone: threshold swaps, final stage, views, sign-off and checks.

Results
-------

The stage of 26c placed 19 chains (26 delay buffers) and 17 hold
buffers, and routed 67 nets again (detailed route: 409, 274, 274, 4 and
0 violations; 1,751 s, 31.8 GB). The chains, from its log::

    pipe_half_key[164]_reg -39.2 ps, out 299.3 ps, hold 22.3 ps, 2 buffers
    pipe_half_key[72]_reg  -38.7 ps, out  70.7 ps, hold 65.9 ps, 2 buffers
    pipe_half_key[73]_reg  -28.4 ps, out  54.0 ps, hold 48.6 ps, 1 buffers
    first_sum[0][78]_reg   -18.2 ps, out 128.4 ps, hold 54.7 ps, 1 buffers
    u_output_gate.u_icg_t12 -2.4 ps, out 187.6 ps, hold 33.2 ps, 1 buffers
    ... (19 in all; the SRAM write-data pins left to the swaps)

Engine (setup at SS, hold at FF, each stage's own report):

=====================================  ==========  ==========  ==========
Stage                                  Setup ps    Hold ps     TNS ps
=====================================  ==========  ==========  ==========
Third ECO pass, extracted (26a)        -39.2       +8.8        -324.9
Swaps on it (26a, stopped)             -38.6       +8.8        -88.9
Capture skew, 3 ps margin, extracted   -10.0       -1.4        -17.6
Capture skew, 8 ps margin, extracted   -10.0       +3.2        -17.6
Threshold swaps (139 cells)            +7.3        +1.6        0
Final, with fill                       +7.3        +1.6        0
=====================================  ==========  ==========  ==========

.. image:: img/engine_run26_final.png
   :width: 600
   :alt: the final rast_engine of run 26 with fill

Sign-off and checks of 26c
--------------------------

``make signoff`` of e6010d5 ran the engine's sign-off with ``-j 10``
beside the engine's checks (four threads each). The tile lane repeated
``SIGNOFF PASS rast_tile: 26 passed`` and its checks. The engine's
sign-off took about 2,100 s and ended::

    figures: ... setup_slack_ns=0.007282 hold_slack_ns=0.00165 ... power_mw=210.54 ...
    SIGNOFF FAIL rast_engine (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed, among them slack (36 of 36), corners,
electrical, parasitics, routing, LVS, DRC (234 of 1,170 windows) and
IR (VDD 1.08%, VSS 1.11%, limit 1.5%). ``lock`` is not applicable
because the clone has no locked limits beside it. The ``clocks`` check
failed on clock-pin slew at TT::

    fail slew/func/TT: 68.707 ps (at most 60), u_collector.pipe_header[5]_reg/CLK; 98 of 14870 pins over

A session on the third ECO pass's extraction, before the capture-skew
edits, found the same leaves slow: 111 register clock pins over 90 ps at
SS, below eight ``ICGx4`` copies of the collector's pipe and table gates
and of the stream's held-beat gates, each driving 10 to 16 registers. The
slew comes from the tree stage and not from the chains. Every clock gate
of the engine is an ``ICGx4``.

Project checks (make targets, four threads):

==========================  ======  =========================================
Check                       Result  Figures
==========================  ======  =========================================
flat-timing                 pass    func: +1.0 ps setup at SS, +1.6 ps hold at FF
flat-timing-shift           pass    shift: +6,341.8 ps setup, +1.6 ps hold
clock-tree                  fail    SS: 120.7 ps spread (limit 100), latest
                                    588.5 ps (limit 595); FF: 80.0 ps, pass
models-engine               pass    worst view difference 9.3, 3.3, 4.4 ps
pair-timing                 pass    +301.8 ps setup at SS, +38.2 ps hold at FF
                                    across the abutment
layout-engine               pass    SLVT 10.2%, M7 free 34.5% (abstract)
==========================  ======  =========================================

The clock-tree miss is the chains': the engine's registers spread from
467.8 to 588.5 ps by their late arrivals at SS. The capture-skew stage
did not bound a moved register's clock. Commit 47ccf04 bounds it (the
late clock of every moved register within 95 ps of the earliest engine
register, at 30 ps a buffer), and commit 6414c40 gives each clock gate
whose registers slew over 85 ps at SS the next larger gate (``ICGx5``).

The engine's scan-flush check on 26c's final netlist passed later (24
chains, 27,662 scan flops with the tiles', 1,896 s).

26d: the spread bound and larger gates
--------------------------------------

The stage of 6414c40, started alone in a second clone of the same build
(``make DESIGN=rast_engine build/rast_engine/6_2_skew.odb THREADS=12``),
read the earliest engine register at 467.9 ps and allowed moved clocks up
to 562.9 ps. It placed 19 chains of 24 delay buffers, made twelve
``ICGx4`` gates ``ICGx5`` (their registers at 85.7 to 106.8 ps of slew at
SS), added 12 hold buffers (8.1 ps on the estimate) and routed 93 nets
again with no violation (2,594 s). The bound cut the chains of
``pipe_half_key[72]`` and ``[73]`` (clocks at 514.5 and 514.8 ps) to one
buffer each. On its extraction setup read -10.0 ps (TNS -26.9 ps) and
hold +3.5 ps; the threshold swaps (141 cells) left -9.3 ps at
``pipe_half_key[72]`` (from ``gather_valid[2]``) and stopped the stage.

That register needs a later clock than the 95 ps spread lets one buffer
more give it, or a shorter path. Neither was tried in the session: moving
the earliest registers later would raise the spread's low end, and the
path itself runs about 250 um from the gather registers to the pipe
registers, which placement spread over the die.

To see what the stage of 6414c40 does to the clock, 26d's capture-skew
database was filled as the final one without the swaps (``make
DESIGN=rast_engine final-views rast_engine_FINAL_SOURCE=6_2_skew``, a
diagnostic run, not a candidate for sign-off), and then checked:

==============================================  =========================================
Check on that database                          Result
==============================================  =========================================
``signoff run ... --only clocks,slack``         clocks 10 of 10 pass (clock-pin slew
                                                included); slack fails, -10.0 ps at an
                                                SRAM write-data pin (no swaps)
``make check-clock-tree``                       pass: SS 92.7 ps spread, 560.6 ps latest;
                                                FF 80.7 ps
==============================================  =========================================

The larger gates clear the slew miss of 26c and the bound keeps the
spread within 100 ps, so what stands between this layout and sign-off
is the -9.3 ps left at ``pipe_half_key[72]`` after the swaps.

26e: a repeater on the slowest wire
-----------------------------------

On 26d's extraction the path into ``pipe_half_key[72]`` spends 93.3 ps
in one wire: a ``BUFx12f`` (``place13145``) at x = 318 um drives two
gates of the collector at x = 183 um over 180 um of wire (M2 10.8 um, M3
34.3, M4 34.8, M5 9.9, M6 91.6), and the far gates see 282 ps of slew at
SS. The ECO passes judged that net on the placement estimate (58 ps, the
table above). Of the wires on the worst paths of the 24 endpoints under
the 5 ps margin, the next slowest took 65.1 ps, on a net of about 40
loads. Commit acd3ca0 (with 596e99f's fix to find the new cell) makes
the capture-skew stage put a ``BUFx6f`` halfway along each data wire of a
failing path slower than 80 ps at SS, driving the loads within 15 um of
its slowest one.

Run 26e is the stage of that commit in 26d's clone, then ``make
DESIGN=rast_engine final-views`` (threshold swaps, final stage, views)
and the engine's sign-off and checks. The sign-off ran in the main
checkout with ``build`` linked to the clone's build folder, so that the
locked limits were compared.

- Stage: the same 19 chains (24 delay buffers) and twelve ``ICGx5`` gates
  as 26d, one repeater (``wire_repeater_024980`` on ``net13144``, at
  (250.7, 22.2) um), hold buffers to 8.1 ps on the estimate, 95 nets
  routed again (violations 843, 295, 276, 4, 0; 2,469 s, 32.5 GB).
- Extraction: -10.0 ps setup (TNS -17.6 ps, at the SRAM write-data pins)
  and +1.3 ps hold. The threshold swaps (142 cells) gave +6.0 ps and
  +1.3 ps, the final stage the same.

Sign-off of 26e (``signoff run signoff/rast_engine.toml -j 10``, about 2,290 s)::

    figures: ... cell_area_um2=11036 ... power_mw=84.229 ... setup_slack_ns=0.005966 hold_slack_ns=0.001265 ...
    SIGNOFF FAIL rast_engine (not signed off): 27 passed; failed: levels, record; open: clocks; not applicable: frozen, antenna, rebuilt, faults

- ``lock`` passed (2 of 2), and so did slack (36 of 36), corners, LVS,
  DRC, IR, routing and the function checks.
- ``clocks`` (open, under its pending row): clock-pin slew at TT 71.7 ps
  against 60 ps at 10 of 14,870 pins, all below
  ``u_collector.u_pipe_gate.u_icg_t4``, an ``ICGx5`` whose output itself
  slewed 60.7 ps at TT (13 loads over 37 um, 110 um of wire). Three more
  gates' registers lay at 57.6 to 58.2 ps.
- ``levels``: the clone's build folder held no sign-off of the tile on
  the same GDS (26d's clone had been copied without it). ``record``: the
  engine's figures differ from the recorded ones of run 22 (cell area
  11,036 against 9,383 um2, 54,266 synthesised cells against 45,716), and
  without the tile's run its power (84.2 mW) left out the tiles'.

Project checks on 26e's final engine (``make check-NAME
TIMING_THREADS=4``):

==========================  ======  =========================================
Check                       Result  Figures
==========================  ======  =========================================
clock-tree                  pass    SS: 95.3 ps spread, 563.1 ps latest;
                                    FF: 80.8 ps, 364.3 ps
flat-timing                 pass    func: +1.1 ps setup at SS, +1.3 ps hold
flat-timing-shift           pass    +6,341.9 ps setup, +1.3 ps hold
models-engine               pass    worst view difference 9.3, 3.3, 4.4 ps
pair-timing                 pass    +301.8 ps setup, +38.2 ps hold
layout-engine               pass    M7 free 34.5% (abstract)
scan-flush-engine           fail    the clone's build folder had no chain
                                    report (not copied); not a scan fault
==========================  ======  =========================================

26f: the strongest gate at the slowest leaves
---------------------------------------------

The stage kept, for each slow gate, the slew of the last register that it
read rather than the slowest one. Commit 5484c27 keeps the slowest, and
gives each gate over 95 ps at SS an ``ICGx8DC``, the kit's strongest
clock gate (2.592 um wide, about 0.6 of ``ICGx5``'s output slew at the
same load), and the others over 85 ps an ``ICGx5`` as before. Run 26f is
that stage in the same clone, then the threshold swaps, final stage and
views, the engine's sign-off and checks.

- Stage: five gates to ``ICGx8DC`` (``u_pipe_gate.u_icg_t4`` 107.7 ps,
  three collector table gates at 100.7 to 102.3 ps and
  ``g_held[1].u_icg_t6`` at 95.6 ps), seven to ``ICGx5``, the same 19
  chains and one repeater, hold to 8.1 ps on the estimate, 107 nets routed
  again (violations 997, 334, 309, 21, 0; 2,033 s, 32.2 GB).
- Extraction: -11.8 ps setup (TNS -29.5 ps) and +1.3 ps hold. The
  threshold swaps (148 cells in two rounds) gave +6.0 ps and +1.3 ps, the
  final stage the same (cell area before fill 79,276.3 um2, SLVT 10.2% of
  the engine's own cells).

.. image:: img/engine_run26f_final.png
   :width: 600
   :alt: the final rast_engine of run 26f with fill

The first sign-off of 26f passed every item of ``clocks`` and failed that
check only because the pending row for the clock-pin slew had nothing
left under it. That run was stopped, the engine's two clock rows were
removed from the pending list, and the sign-off was run again with
``--record``.

Sign-off of 26f (``signoff run signoff/rast_engine.toml -j 10 --record``
in the main checkout with the pending list of 55916a9, about 1,940 s)::

    figures: ... synth_cells=54266 ... cell_area_um2=11038 wire_length_um=1.021e+06 power_mw=210.55 period_ns=0.8889 setup_slack_ns=0.005978 hold_slack_ns=0.001265 timed_endpoints=69682 exceptions=6 excepted_endpoints=48
    SIGNOFF PASS rast_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- ``lock`` (2 of 2) and ``levels`` (1 of 1) passed: the tile's own
  sign-off on the same build folder, run from the main checkout while
  26f's stage ran, ended ``SIGNOFF PASS rast_tile: 27 passed`` and
  recorded its figures (commit 6329fec).
- ``clocks`` 10 of 10: clock-pin slew at TT 56.7 ps (limit 60), skew
  89.0 ps, latency 459.0 ps, port skew 41.7 ps (the sign-off's own
  figures, registers of the engine alone).
- ``ir``: VDD 1.08%, VSS 1.11% (limit 1.5%). ``slack`` 36 of 36, setup
  +6.0 ps at SS and hold +1.3 ps at FF. DRC passed on 234 of 1,170
  windows, LVS, routing, mutants (the same survivors) and every function
  check passed.
- ``record`` wrote the engine's 15 figures to ``runs/signoff.csv``, in
  place of run 22's.

Project checks on 26f's final engine (``make check-NAME
TIMING_THREADS=4``, beside the first sign-off):

==========================  ======  =========================================
Check                       Result  Figures
==========================  ======  =========================================
clock-tree                  pass    SS: 92.3 ps spread, 560.2 ps latest;
                                    FF: 80.8 ps, 364.3 ps
flat-timing                 pass    func: +5.9 ps setup at SS, +1.3 ps hold
flat-timing-shift           pass    +6,346.7 ps setup, +1.3 ps hold
models-engine               pass    worst view difference 9.3, 3.3, 4.4 ps
pair-timing                 pass    +301.8 ps setup, +38.2 ps hold
layout-engine               pass    SLVT 10.2%, M7 free 34.5% (abstract),
                                    78.5% (database)
scan-flush-engine           pass    24 chains, 1,265 s (chain reports of
                                    the tree stage copied from run 26c's
                                    build folder, the same stage database)
==========================  ======  =========================================

So the present netlist is signed off at both levels on one build folder.
That folder's stages up to the third ECO pass come from run 25b's
``make signoff`` in run 24's clone and were found current by their
content stamps; no ``make signoff`` from an empty build folder has yet
reached both sign-offs (pending row ``clean-make-signoff``).

``make handoff`` in 26f's clone at commit 7ab77e4 (clean tree) then
wrote both levels' hand-off folders from these final databases and
views; the engine's ``MANIFEST`` names ``6_3_vt.odb`` as the database
that the final stage filled.

The tile's own checks and the self-tests then ran in 26f's clone (``make
check-NAME TIMING_THREADS=3``): scan-flush-tile (2 chains, 29 s),
layout-tile (SLVT 0.4%), models-tile (4.8, 3.0 and 2.2 ps), xcheck (5 of
5), and the timing, pair, layout, scan and xcheck self-tests, each
catching its broken input. All passed.
