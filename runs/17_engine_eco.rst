.. ===========================================================================
.. 17_engine_eco.rst : run 16's engine through ECO, swaps and sign-off
.. ===========================================================================

Run 17: ECO, threshold swaps and sign-off of run 16's engine
============================================================

The build folder still held run 16's routed engine and the tile of runs 09
and 16, so this run started from run 16's detailed route (same stamps) and
went on through the ECO, a new threshold-swap stage, the final stage, the
final views and a whole sign-off. Stage commands: ``make DESIGN=rast_engine
eco THREADS=10``, ``vt THREADS=8``, ``final THREADS=8`` and
``make -j4 DESIGN=rast_engine final-views THREADS=3``.

ECO
---

The first start (commit 3438343) stopped 230 s in, in the routed clock
balance's first ``insert_buffer``, with ``EST-0104 inconsistent parasitics
state``: the balance removed delay buffers through odb (``balance_advance``)
between insertions, which left the estimator's parasitics stale. Commit
f4d64d1 makes every group's delay buffers first and the removals after
them. The second start ran 6,561 s at ten threads, peak 28.3 GB. The table
gives its steps with the worst slacks from the stage's reports (SS setup,
FF hold).

===================================  ==========  ==========  ==========================================
Step                                 Setup (ps)  Hold (ps)   Note
===================================  ==========  ==========  ==========================================
Routed database, extracted           -105.3      -40.0       TNS -295.7 and -6,087 ps (record 16)
Clock balance, three rounds          -53.4       -15.8       tap and tile-pin groups 469.3-572.6 ps
                                                             became 506.8-536.3 ps; 19 delay buffers
                                                             added, 26 removed
Slew repair                          --          --          146 violations, 139 buffers on 143 nets
Setup repair (sizing only)           -23.9 to    --          15 endpoints, 9 cells resized, 1 pin swap,
                                     +10.4                   on placement estimates of changed nets
Hold repair, enables free            --          -15.8 to    277 endpoints, 144 buffers
                                                 +8.0
Legalisation and route               --          --          58,163 untouched cells locked; 1,009 nets
                                                             and 10 with a cut on their own pin
                                                             routed again
Routed and extracted (6_3_vt)        -8.4        +1.3        TNS -20.1 ps, four endpoints
===================================  ==========  ==========  ==========================================

The reset paths of record 16 left the list before the setup repair: after
the balance the worst slack was -53.4 ps, and the setup repair's first
worst endpoint was ``u_collector.pipe_half_key[137]`` at -23.9 ps. Which
step took them (the balance retimed every tap, and
the slew repair buffered 143 nets) was not traced. After the route the
reset path from ``str_rst_n`` into ``cov_valid_reg`` read -6.4 ps, one of
the four endpoints below zero. The detailed route ran
5,699, 725, 637, 6, 5, 5 and 0 violations in its seven passes (40, 28, 8,
6, 1, 0 and 3 minutes).

The routed database had two faults that the stage did not stop on:

- The balance marks its delay buffers dont_touch as it makes them, and
  ``global_connect`` skips such a cell (``ODB-0383``): 19 buffers, 38
  supply pins on no net. The final stage now lifts the marks around the
  connection and stops on an open supply pin (commit f4d64d1); on the ECO's
  database that check reported the 38 pins.
- The router's incremental mode opened after the balance, so the
  balance's 19 new nets had no guides and were never routed. The sign-off
  found them (below). Commit 6edf511 opens the mode before any edit, and
  a new check (``routed_nets.tcl``) stops the ECO and the final stage on a
  connected net without a wire: it passes on run 16's routed database
  (60,604 nets) and fails on this run's final database (19 of 61,012).

Threshold swaps
---------------

A cell of the same size in a faster flavour has the same outline and pins,
so a swap on a routed database routes nothing again. Commit e2316d1 adds
the stage ``6_3_vt`` (``flow/rast_engine/vt_swap.tcl``), which the final
stage fills: on the ECO's extraction it swaps the cells of the worst setup
paths below 5 ps one flavour faster and keeps a swap only while hold at FF
stays at 1 ps or more. Its first trial named the flavours in the wrong
order (L to R, which is slower): setup went from -8.4 to -202.1 ps and back
over five rounds and 820 swaps, to +5.1 ps. With R to L and L to SL, and
no clock gate or clock driver taken, one round swapped 92 cells: setup
+5.1 ps at SS, hold +1.3 ps at FF, TNS 0.

The final report reads +5.1 ps setup at SS and +1.3 ps hold at FF, with
63,874 instances before fill (77,663.1 um2).

Sign-off
--------

``signoff run signoff/rast_engine.toml -j 10 --record`` at commit e2316d1,
with the tile's sign-off of run 16 (commit 41124db), took 4,375 s. The
table gives each check that did not pass, in the command's words.

=============  ======  =================================================================
Check          Result  What failed, in the command's words
=============  ======  =================================================================
parasitics     fail    SS, TT, FF: 19 of 61012 loaded nets have no or partial
                       parasitics: ``clk_eco_delay_net_1722947`` and 18 more
routing        fail    opens: 19 of 62316 signal nets open, the same nets
lvs            fail    opens: 19 of 62318 nets open, the same nets
electrical     open    slew in both modes: 89 pins over at SS, worst ``wire15531/A``
                       0.6294 ns (at most 0.32); 92 at FF
clocks         fail    slew at TT in both modes: 64.562 ps (at most 60),
                       ``u_stream.credit_return_reg/CLK``, 1 of 12516 pins over;
                       the port-skew row of the pending list has nothing under it
ir             open    drop/VDD 2.1839 % (at most 1.5), 15.3 mV at ``clk_branch29``
                       (341.874, 234.9); drop/VSS 2.0179 % at ``clk_branch20``
slack          fail    the three pending rows (setup, output setup, hold) have
                       nothing under them; every slack item passed
drc            fail    the pending row ``rule/M6.AUX.3`` has nothing under it (234 of
                       1,170 windows; 123,900 markers in 17 rules that stock blocks
                       break too, not judged)
=============  ======  =================================================================

Every other check passed or had nothing to judge: lock, size, design,
bench (15 of 15), coverage, structure, crossings, equiv, gatesim,
placement, grid, rtl, corners, mutants, power, macros, exceptions,
constrained, sdc, levels and goals. The last line::

    figures: ... setup_slack_ns=0.005797 hold_slack_ns=0.001307 timed_endpoints=59890 exceptions=6 excepted_endpoints=48 power_mw=207.41 wire_length_um=6.9004e+05 ...
    SIGNOFF FAIL rast_engine (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, slack, clocks; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack, port skew and DRC fail only on rows of the pending list that had
nothing left under them; those rows are removed. Setup and hold pass with
the 19 unrouted nets at no wire delay, so the branches behind the balance's 19 delay
buffers are early by those wires' delay, which was not measured. The slew failures are the 23 inputs
of long-wire buffers at the band edges, on nets that cross the tile
array, and 66 clock-gate SE pins whose test-enable nets the ECO buffered
on placement estimates (440 ps routed). A repair_design on the extracted
final database, in a scratch session, fixed 60 of the 92 pins of the
flow's report and left 32 SE pins at 320 to 346 ps; it was not kept.

The drop map of VDD (2 um bins, white for none, red and black towards
2.5%) shows one hot spot at the head of the channel between columns 2 and
3 (341.9, 234.9 um), where the trunk's branch buffers ``clk_branch29`` and
``clk_branch20`` stand, and about 1% or less elsewhere:

.. image:: img/engine_run17_ir_vdd.png
   :width: 600
   :alt: VDD drop map of run 17's engine

.. image:: img/engine_run17_final.png
   :width: 600
   :alt: the final rast_engine of run 17 with fill

Project checks
--------------

Run on the final database with ``make check-NAME THREADS=2``, beside the
sign-off. Each reads the 19 unrouted nets as drivers without parasitics
and fails on them, and the figures below stand beside that.

- ``flat-timing``: func SS setup +5.1 ps, hold +20.2 ps; func FF hold
  -4.7 ps (30 endpoints), from the engine's broadcast registers into
  ``u_tile2/bc_out_data`` and inside tiles 1 to 3 into their
  ``bc_out_data`` registers' SI pins.
- ``flat-timing-shift``: shift SS setup +6,264 ps, hold +20.2 ps, no
  register unclocked; shift FF hold -4.7 ps on the same paths.
- ``models-engine``: the engine's Liberty views, written by the committed
  writer for the first time, differ from flat timing by up to 38.6 ps at
  SS, 24.2 at TT and 16.7 at FF (301, 204 and 8 of 4,004 port paths over
  10 ps). The views' setup checks read about 22 ps pessimistic on the
  stream inputs, and the scan inputs' hold up to 38.6 ps. Not looked into.
- ``clock-tree``: at SS the latest of 25,308 registers at 558.3 ps, spread
  97.0 ps (the engine's own 417.7 to 558.3 ps, the tiles' 400.1 to
  548.2 ps).
- ``layout-engine``: pass; 34.5% of the M7 tracks free in the abstract,
  80.2% in the database, SLVT 6.7%, no cell in the channels.
- ``scan-flush-engine``: pass in 2,307 s, 24 chains and 25,308 flops
  through the final netlists, the engine's chains reordered along the
  tree (run 16); chains 16 to 23 at 1,500 flops.
