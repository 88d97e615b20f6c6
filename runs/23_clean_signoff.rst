.. ===========================================================================
.. 23_clean_signoff.rst : make signoff from an empty build folder
.. ===========================================================================

Run 23: ``make signoff`` from an empty build folder
===================================================

The machine had been replaced, so the build folder was empty. This run is
``make signoff`` in a clean clone of main with its own empty build folder,
to learn whether the flow reproduces run 22's signed-off engine without any
database carried over. The stage inputs of every commit of this run up to
876ab7a are those of commit f1d08eb (the flow of run 22, with the engine's
views written from the flat hierarchy); the commits between them changed
``tests/signoff.sh``, the hand-off, a new project check and documents only.

How it ran
----------

- ``make signoff`` now runs in lanes (commits f30b753 and 10c0d72): the
  tile to its early views at eight threads beside the engine's synthesis;
  then the tile's route, ECO, final stage and views at three threads, its
  sign-off at ``-j 3`` and its own checks, beside the engine's placement,
  tree, global and detailed route at twelve; then the engine's ECO, final
  stage and views at twelve once the tile is routed; then the engine's
  sign-off at ``-j 10`` beside its checks. Both sign-offs run with
  ``--record``.
- Started at commit f30b753. Its script held the engine's ECO until the
  tile's sign-off and checks had ended, so once the engine was routed the
  run was stopped (nothing was lost but the tile's sign-off in progress)
  and ``make signoff`` started again in the same clone at commit 437eb93,
  which waits for the routed tile alone. Every stage that had ended was
  found current by its content stamp and not run again.
- It stopped at the engine's threshold-swap stage (below). That ``make
  signoff`` ended ``signoff_steps: 11 passed, 10 failed``: the engine's
  layout failed, and its sign-off and eight checks were recorded as not
  run.

Stage times on this machine (seconds; peak memory in GB where large):

=======================  ==========  ==========  ===========================
Stage                    Tile        Engine      Note
=======================  ==========  ==========  ===========================
Synthesis                94          59
Floorplan, grid          20          78
Global placement         99          398
Placement repair         49          171
Scan                     31          39
Clock tree               107         1,661       engine 2.5 GB
Global route             231         723         engine 3.3 GB
Detailed route           2,994       2,484       tile 3 threads, 12.1 GB;
                                                 engine 12 threads, 24.7 GB
ECO, first pass          1,523       2,179       engine 28.6 GB
ECO, second pass         --          2,205       engine 28.9 GB
Final stage, views       138         --
Sign-off                 1,362       --          tile ``-j 3``
=======================  ==========  ==========  ===========================

The engine's clock-tree and global-route stages took 28 and 12 minutes,
against 57 and 72 in record 16 on the machine of that time.

Tile
----

The tile repeats runs 09 and 16 to the figure: its final report reads
+15.9 ps setup at SS and +9.2 ps hold at FF, and its sign-off ends::

    figures: ... die_area_um2=7842.9 core_area_um2=7465 cell_area_um2=4618.8 ... power_mw=15.678 period_ns=0.8889 setup_slack_ns=0.015855 hold_slack_ns=0.009241 timed_endpoints=7082 ...
    SIGNOFF PASS rast_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

.. image:: img/tile_run23_final.png
   :width: 400
   :alt: the final rast_tile of run 23

``lock`` is not applicable there because the clone lies where the locked
limits are not reachable from it; ``signoff lock`` in the main checkout
reads ``LOCK PASS`` (0 of 2 locked files missing or changed). The tile's
checks in the run passed: scan flush (43 s), scan self-test, layout,
Liberty models against flat timing, the four-state reset run (5 of 5) and
its self-test.

Engine
------

=====================================  ==========  ==========  ==========================================
Step (resizer's figures; ECO steps     Setup (ps)  Hold (ps)   Note
extracted unless said)
=====================================  ==========  ==========  ==========================================
Clock-tree stage                       +12.8       -5.3        62,665 instances
Global route                           -11.8       +11.3       63,411 instances, no overflow; run 18
                                                               read the same figures
Detailed route, extracted              -16.5       -30.6       21,475 to 0 violations in seven passes
First pass: clock steps                -33.3       +0.4        tile clocks (6 drivers, 3 repeaters),
                                                               25 island buffers, balance 379.4-579.4
                                                               to 470.7-500.6 ps in three rounds
First pass: repairs                    --          --          slew 102 buffers; test enables 47
                                                               buffers; setup 247 endpoints, 65
                                                               resized; hold 111 endpoints, 135
                                                               buffers; 891 + 17 nets routed again
First pass, extracted                  -11.3       -14.0       TNS -36.1 and -1,139.9 ps
Second pass: clock steps               -11.3       -13.2       1 island buffer; balance 433.9-538.0 to
                                                               477.3-508.3 ps; three late leaves
                                                               advanced, 5 delay buffers removed
Second pass: repairs (estimate)        to +10.0    to +12.0    slew 8 buffers; setup 34 endpoints, 12
                                                               resized; hold 247 endpoints, 262
                                                               buffers; 650 nets routed again
Second pass, extracted (6_3_vt)        -4.3        -20.8       TNS -14.6 and -671.6 ps
=====================================  ==========  ==========  ==========================================

The threshold-swap stage found the setup miss below its margin, undid
113 swaps for hold, and stopped::

    [INFO FLW-0111] VT swaps: 0 cells, 113 undone for hold; setup -4.3 ps at SS, hold -20.8 ps at FF
    [ERROR FLW-0112] VT swaps left setup at -4.3 ps

Cause
-----

Read from the second pass's database with its extraction in a scratch
session (``report_checks`` at FF and SS with the functional constraints):

- The hold misses all lie at the output FIFO's SRAM pins: ``raddr_in``,
  ``waddr_in`` and ``wdata_in`` of ``u_out_fifo.u_ram1`` and ``u_ram2``
  (-20.85 ps at ``u_ram1`` ``raddr_in[1]``, 40 endpoints below -7.4 ps).
  The worst path launches at ``u_out_fifo.read_address[1]_reg``, clocked
  at 263.3 ps through ``clk_delay_32916048`` and the leaf buffer
  ``clkbuf_1_1__f_clk_tap10_out_regs``; the SRAM's clock leaves the same
  delay buffer for ``clk_u_out_fifo_u_ram1_u_macro_rclk`` (70.5 ps into
  25.3 fF) and reaches ``rclk`` at 354.9 ps, against 50 ps of the SRAM's
  hold time.
- The second pass had advanced that leaf: ``clkbuf_1_1__f_clk_tap10_out_regs
  52.7 ps behind the target, 2 of 2 delay buffers removed``. The address
  registers thereby launch two delay buffers earlier while the SRAM's
  clock stays where it was. The pass judged its hold repair (262 buffers,
  estimate +12.0 ps) on estimated wires for the clock nets that the
  advance had changed; extracted, the FIFO's SRAM inputs miss by up to
  20.8 ps.
- The setup miss (-4.3 ps) is ``u_feeder.x_digits[15]_reg`` into
  ``u_feeder.first_sum[0][80]_reg``, launched at 509.5 ps and captured at
  404.3 ps, through a 43-load long-wire buffer and an ``OA21x2`` of
  121.7 ps.

Run 22's second pass had advanced the same leaf (2 of its 3 buffers there)
and passed; run 22's first pass was run 20's and not this run's, so the two
second passes started from different databases.

Change (commit 876ab7a)
-----------------------

``ECO_PASSES = 3``: a third ECO pass (``6_2_eco3``) repairs the second
pass's routed result on its own extraction, as the second repairs the
first's, and leaves the clock as it is: no island move, no balance and no
leaf advance. Only data-path cells then change, and the pass's estimate
rests on extracted clock wires. The threshold swaps and the final stage
take its database.

Rerun with the third pass
-------------------------

``make signoff`` was started again at commit 876ab7a in the same clone.
The change reaches the ECO's script and settings, so all three passes ran.
The first and second passes repeated their figures exactly (-11.3/-14.0 ps
and -4.3/-20.8 ps extracted; 2,211 s and 1,987 s). The third pass took
1,684 s at twelve threads, peak 28.5 GB:

=====================================  ==========  ==========  ==========================================
Step                                   Setup (ps)  Hold (ps)   Note
=====================================  ==========  ==========  ==========================================
Second pass's database, extracted      -4.3        -20.8       as above
Repairs (estimate)                     to +10.3    to +12.0    slew 3 violations; setup 35 endpoints, 21
                                                               resized (19 to another flavour); hold 144
                                                               endpoints, 267 buffers; 573 nets routed
                                                               again, 882 to 0 violations in seven
                                                               passes
Third pass, extracted (6_3_vt)         +10.2       +10.5       TNS 0 and 0; 64,191 instances, 77,644 um2
=====================================  ==========  ==========  ==========================================

The estimate and the extraction now agree within 1.5 ps, against 24.8
and 32.8 ps in the second pass. The threshold swaps found nothing to do
(``VT swaps: 0 cells, 0 undone for hold; setup 10.2 ps at SS, hold 10.5 ps
at FF``) and the final stage filled their database (+10.2 ps, +10.5 ps in
its report).

.. image:: img/engine_run23_final.png
   :width: 600
   :alt: the final rast_engine of run 23 with fill

The engine's views, sign-off and checks were still to run when this
session's work had to land, so the run stopped there, with the final
database in the build folder. Whether ``make signoff`` of commit 876ab7a
ends with SIGNOFF PASS at both levels is not known yet.

Other work of this run
----------------------

- Flat timing of two abutted engines (``make check-pair-timing``, commit
  dad5e1c, reading of nets that leave an engine changed in the commit of
  this record). On this run's second-pass engine (its routed netlist and
  extraction, which failed the threshold swaps above) and its routed tile,
  the check read across the stream hop +315.6 ps setup at SS and +60.8 ps
  hold at FF, and across the credit return +399.1 ps at SS and +144.9 ps
  at FF, with one clock port for both engines. The timer lists the
  drivers of the 1,234 nets that leave an engine (617 a copy) without
  parasitics, since those nets continue at the pair's level with no wire;
  the check reports them apart, and their wires inside the engine may be
  left out of the hop's paths (not measured). Its self-test (the east
  engine clocked through 20 buffers) failed as it should, on hold across
  the hop (-282.9 ps at FF). A development run on the global-route netlist
  without the engine's parasitics had read +469.8 and +4.8 ps. Neither
  engine is a final database.
- The hand-off's constraints stand alone (commit 437eb93): one file a mode
  and corner, with the register that the sign-off's helper chooses named
  in its place. On this run's tile, all six files gave every one of the
  2,612 port slacks of the session with the helper; a file naming another
  register gave 2,604 different slacks and failed, and the committed SDC
  (which still names the helper) failed the text test.
