.. ===========================================================================
.. 16_engine_scan_order.rst : engine with scan chains ordered along the tree
.. ===========================================================================

Run 16: Engine with scan chains ordered along the clock tree
============================================================

Run 15's tree stage added hold buffers on 11,232 endpoints, most of them
shift paths. The scan stage stitches each chain by location, so
neighbouring flops often hang on different gate copies or taps, and each
shift path then sees the uncommon part of the tree with 5% OCV at FF.
Commit c984c4d reorders each chain once the tree is built, before hold
repair (``flow/rast_engine/scan_order.tcl``). A chain keeps its flops, its
head and its tail, and takes its flops in the order of a walk down the
tree: branches by their mean place in the stitched order, and the flops of
one leaf net in their stitched order. The chain report that the scan flush
check reads is written again (``5_2_scan_chains.rpt``).

The machine had been replaced again, so the build folder was empty. Both
levels were rebuilt from synthesis at commit c984c4d, whose stage inputs
up to the detailed route are those of every later commit of this run
(``make DESIGN=rast_engine scan``, ``cts`` and ``groute`` at eight
threads, ``route`` at twelve; the tile with ``make rast_tile-final-views``
at eight threads up to its early views and six after).

Tile
----

The rebuilt tile repeats run 09: +15.9 ps setup at SS and +9.2 ps hold at
FF in its final report. Its sign-off, run at commit 41124db with the
die-area goal of the RTL freeze added to its limits, ends::

    figures: ... die_area_um2=7842.9 core_area_um2=7465 cell_area_um2=4618.8 ... setup_slack_ns=0.015855 hold_slack_ns=0.009241 timed_endpoints=7082 ...
    SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Scan order
----------

The effect was measured at the tree stage of both levels, with and
without the reorder, on the same placed databases. The tile's pair ran
outside the flow (the tile's own tree script with the reorder sourced
before repair; the tile's flow is unchanged). The engine's pair is this
run's tree stage and a copy of it with the ``source`` line removed, run in
a scratch folder. Hold buffers are the instances named ``hold*`` in the
stage's database (at the engine 16 of them come from placement); the resizer's closing message (``RSZ-0032``) reported
6,831 for the engine without the reorder and 85 with it, which are not
the totals, so record 15's figure of 6,831 understates that run's count
too. Power is at SS with the timer's default activity, not the workload.
The table gives the figures.

==================================  ===========  ===========  ===========  ===========
Tree stage                          Tile before  Tile after   Engine bef.  Engine aft.
==================================  ===========  ===========  ===========  ===========
Leaf changes along the chains       448 + 451    56 + 54      9,207        1,436
Hold endpoints before repair        1,146        479          11,232       4,239
Hold buffers after repair           2,092        1,152        11,268       5,806
Hold buffer area (um2)              152.5        84.0         826.4        428.1
Hold buffer power (mW)              0.300        0.105        2.041        1.414
Total power (mW)                    74.6         65.9         170          162
Hold at FF after repair (ps)        +13.1        +12.4        -58.3        -14.3
Setup at SS after repair (ps)       +10.3        +10.4        -6.0         -5.3
Instances                           37,866       36,928       68,319       62,870
==================================  ===========  ===========  ===========  ===========

The engine's leaf changes are those of its eight own chains (16 to 23);
the 16 short chains ahead of the tiles fell from 384 to 149. The reordered
chains are longer: the engine's own chains run 4,672 to 6,519 um between
neighbours against 2,719 to 3,225 um stitched. Without the reorder the
engine's hold repair stopped at -58.3 ps (TNS -8,530 ps) on the output
FIFO's SRAM write data; with it, at -14.3 ps (TNS -451 ps) on the same
pins (``col_data`` into ``u_out_fifo.u_ram3``), which global route then
repairs.

Global route
------------

The global route had no overflow (783,366 um of wire; usage M2 25.2%, M3
15.5%, M4 20.4%, M5 7.0%, M6 12.2%, M7 0.4%). The stage took 4,321 s
against run 15's 4,820 s, peak 3.2 GB. The table gives its steps, setup at
SS and hold at FF.

=============================  ==========  ==========  =========================================
Step                           Setup (ps)  Hold (ps)   Note
=============================  ==========  ==========  =========================================
Tree stage                     -5.3        -14.3       placement parasitics
Global route, first            -89.5       -5.9        TNS -2,294 and -62 ps (run 15: -108.5, -49.2)
Slew repair                    --          --          56 violations, 65 buffers
Setup repair                   --          --          140 endpoints, 126 cells resized (109 Vt)
Hold, placement RC             --          --          165 endpoints, 296 buffers (run 15: 985)
Hold, global-route RC          --          --          218 endpoints, 250 buffers (run 15: 526)
End of stage                   -7.5        +12.5       TNS -7.5 ps; 63,466 instances, 77,603.7 um2
=============================  ==========  ==========  =========================================

Run 15 ended this stage at -3.0 ps and +14.2 ps with 71,452 instances and
78,185.4 um2. The one failing endpoint is the same, ``rst_n`` into
``cov_valid_reg``, now through two long-wire buffers of which the second
takes 223.6 ps at SS::

     2   23.14   21.46   26.22  948.04 v input390/Y (BUFx10_ASAP7_75t_SL)
     2   11.68   31.54   49.50  997.54 v _70541_/Y (AND2x4_ASAP7_75t_SL)
     1   41.25   17.66   43.49 1041.03 v wire15589/Y (BUFx12f_ASAP7_75t_SL)
     2   18.87   39.95  223.64 1264.67 v wire15588/Y (BUFx12f_ASAP7_75t_SL)
     1    0.81   23.92   80.59 1345.26 v _70542_/Y (OA211x2_ASAP7_75t_SL)
                                 -7.46   slack (VIOLATED)

Detailed route
--------------

The detailed route (``make DESIGN=rast_engine route THREADS=12``, alone on
the machine) took 6,163 s at a peak of 24.8 GB and ended with no
violation and no antenna violation. Run 13 took 2 h 3 min at eight
threads and 23.6 GB. The table gives its passes.

=====  ==========
Pass   Violations
=====  ==========
0      21,917
1      2,898
2      1,771
3-5    8, 7, 7
6      0
=====  ==========

.. image:: img/engine_run16_route.png
   :width: 600
   :alt: the routed rast_engine of run 16

Estimate against extraction
---------------------------

``make DESIGN=rast_engine rc-compare`` compares the global-route
database with the routed one, whose netlist is the same. Its sessions were
run outside make with the stage's settings, at two and eight threads; the
figures below are from its report. Both sides read the tile's early
views. A separate session on the routed database with the tile's final
views and min views, as the ECO reads them, gave the same worst slacks
(-105.3 ps setup, -40.0 ps hold, hold TNS -6,087 ps), so the change of
views does not account for the difference. The table gives the totals.

==============================  ==========  ==========
Figure                          Estimate    Extracted
==============================  ==========  ==========
Setup at SS, worst (ps)         +0.8        -105.3
Setup at SS, TNS (ps)           0           -295.7
Hold at FF, worst (ps)          +12.5       -40.0
Hold at FF, TNS (ps)            0           -6,058
Signal wire C, total (fF)       118,823     118,945
Signal wire R, total (kohm)     31,448      25,945
Clock wire C, total (fF)        6,436       5,884
Clock wire R, total (kohm)      2,332       1,855
==============================  ==========  ==========

The estimate's setup figure here (+0.8 ps) differs from the stage's own
report (-7.5 ps); the cause was not looked into. Over all 29,921 setup endpoints the slack moved by +1.6 ps on
average, and by 0.3 ps over all hold endpoints. The misses come from two
causes, each confined to a few nets.

Setup: ``rst_n`` into ``cov_valid_reg`` (-105.3 ps) and into
``engine_reset_n_reg`` (-74.5 ps). The next endpoint reads -21.7 ps
(``u_stream.oldest[0]`` into ``u_stream.middle_data[22]``). The reset
input crosses the die through two long-wire buffers, and the second stage
carries 51.7 fF, about 280 um of wire, from one ``BUFx12f``. Extracted, it
takes 323.2 ps against 223.6 ps estimated::

     1   51.72   13.10   35.78  993.38 v wire15589/Y (BUFx12f_ASAP7_75t_SL)
     2   14.62   50.85  323.20 1316.58 v wire15588/Y (BUFx12f_ASAP7_75t_SL)
     1    0.64   21.54   73.91 1390.49 v _70542_/Y (OA211x2_ASAP7_75t_SL)
                               -105.26   slack (VIOLATED)

Hold: the 200 worst endpoints lose 50.5 ps on average, 48.9 ps of it in
the clock. The worst, a pair of collector registers, is launched from
tap 6 and captured on tap 11. Its launch clock arrives 50 ps earlier than
estimated and its capture clock 4 ps later, which leaves 117 ps between
them at FF::

    1    2.57    8.97   35.34  124.09 ^ wire15690/Y (BUFx12f_ASAP7_75t_SL)      tap 6 trunk
    1    3.15   17.85  104.80  208.40 ^ wire15689/Y (BUFx12f_ASAP7_75t_SL)      tap 11 trunk
                                -39.98   slack (VIOLATED)

Both ``wire*`` buffers sit in the trunk. The slew repair of the tree
stage, which runs after the useful skew and before the clock network is
kept from repair, put them there, each at the far end of a trunk wire
(``clk_branch27`` at y 234.6 um drives ``wire15689`` at y 49.4 um, which
sits beside ``clk_trunk28``). The layers that these segments of about
185 um took were not traced.

By layer, the fit of extracted wire RC to routed length agrees with the
platform's values within a few percent for signal capacitance, and reads
29.7 ohm/um on M2 against 46.2 (the tile's fit gave the same). Across
all registers, the routed clock arrives 28.1 ps earlier at SS and 17.2
ps at FF on average, and the late arrivals spread over 367.8 ps against
317.0 ps estimated (tile pins included). Global route put about a third
more signal wire on M2 and M3 than the detailed route kept, which used
1.8 times the vias.

Figures by the run's ``rc_compare.rpt``:

.. code-block:: text

    class      C_estimate  C_extracted    ratio   coupling   R_estimate  R_extracted    ratio
    clock          6436.2       5883.9    0.914      46.9%      2331594      1855243    0.796
    signal       118823.4     118944.8    1.001      62.0%     31447502     25945272    0.825

    class    layer       c_fit    c_setrc      r_fit    r_setrc
    signal   M2         0.1834     0.1845      29.73      46.23
    signal   M3         0.1542     0.1540      31.32      36.33
    signal   M4         0.2004     0.1894      17.89      20.31
    signal   M5         0.1597     0.1716      18.76      19.30
    signal   M6         0.2183     0.1761      11.44      11.86
    signal   M7         0.1406     0.1470      12.10      12.53

On the tile of this build the same comparison gave -9.8 ps at worst on
the 200 worst setup endpoints and -6.1 ps on hold, with the routed clock
21.7 ps earlier at SS and 10.5 ps at FF almost evenly; the tile has no
long trunk or long single-buffer wire.

What follows
------------

The comparison does not support a general change of the wire RC: signal
capacitance agrees, and the estimate's resistance is pessimistic. It
points at long wires on a single buffer, which the estimate cannot place
on a layer. The next changes, not yet made or run, are:

- The tree stage's slew repair runs after the clock network is kept from
  repair, and the trunk chains place a buffer at least every
  ``CTS_TRUNK_SPACING`` along every segment, so that no trunk segment is
  left to the resizer.
- Repair at global route limits wire length (``repair_design
  -max_wire_length``), so that long signal nets are buffered in segments.
- The ``rst_n`` path confirms the finding of run 15 on the routed
  engine. A reset register near the south band takes ``rst_n`` once, and
  ``cov_valid_reg`` and ``engine_reset_n_reg`` read it; this is an RTL
  change with this record as its reason.
- The ECO's clock balance (commit 84de7c9) evens out the taps on the
  routed wires, which addresses the hold miss of this database; it was not
  run.

Not run
-------

The ECO, the final stage, the engine's views and its sign-off were not run
in this session. The scan flush check has not run on the reordered
chains; the reorder's own report and the hold repair's shift paths are
all that show them connected. Setup and hold of the ``shift`` mode were
not compared. The routed database exists in the build folder only.
