.. ===========================================================================
.. 15_engine_rebuild.rst : the engine rebuilt with run 14's fixes
.. ===========================================================================

Run 15: Engine rebuilt from synthesis with run 14's fixes
==========================================================

Run 14 left the engine signed off once, failing setup, hold, slew, IR drop,
clock-pin slew and port skew, and DRC (record 14). Commits 7d30b03 to
bdfec6b change the RTL, the supply grid, the clock tree and the ECO for
those misses; every stage stamps them, so the engine started again from
synthesis. This record covers the starts of that rebuild and the trials of
the ECO on run 14's routed database. No part of run 15 has been routed in
detail or signed off.

What changed, and why
---------------------

- Commit 7d30b03 (RTL): the stream keeps its local index and a one-hot
  local select in registers. Reason: flat timing of run 14 gave -82.5 ps
  at SS from ``u_stream.oldest[2]`` into the primitive buffer's SRAM write
  data (record 14). An assertion (``local_index_tracks``) ties the
  registers to the value they replace.
- Commit 3ecfce7 (grid, tree): each M7 corridor is split into two halves
  around a VDD and a VSS strap at the column's middle, so that the
  south band and the tiles' centres are fed over M7 (run 14's IR drop of
  3.59%); the lowest M6 strap pair starts inside the core (the cause of run
  14's ``M6.AUX.3`` markers: the strap crossed the core edge and met its
  M5 straps in short vias whose M6 stood 7 nm proud); the tree's gate
  copies take at most 16 sinks (run 14's clock-pin slew: on its routed
  tree every copy of up to 20 sinks stayed under 60 ps at TT). A probe of
  the grid with the macros' currents alone gave 0.53% against 3.22% on run
  14's grid. The blocked share of M7 is 34.8%.
- Commit 84de7c9 (ECO): the ECO evens out the taps and tile pins of the
  tree on the routed wires, to the register-weighted mean (run 14's port
  skew and clock-tree spread).
- Commit d582fd6 (RTL, tree): the stream's capture select is a register
  (assertion ``capture_select_tracks``), and useful skew is limited to
  20 ps, since the first start below moved one register by 165 ps.
- Commit bdfec6b (ECO): nets whose stored wire is cut on a gcell line
  inside one of their own pin shapes are routed again (the cause of run
  14's ``DRT-1231`` stops, see below).

The bench passes 15 of 15 with 100% line and branch coverage and catches
28 of 30 and 17 of 20 mutants at the engine on the RTL of d582fd6 (the CI
target ``make ci``).

Starts
------

All with ``make rast_engine-groute THREADS=8``.

- 15a (stage inputs of commit 3ecfce7): stopped after the clock tree,
  whose useful-skew step had clocked two stream registers earlier for the
  entry gates' enables (``stream_reset_delayed_n`` by 165 ps and
  ``arrival_valid_raw`` by 94 ps; the enables were 163 and 211 ps short);
  commit d582fd6 takes the enables from registers and limits that step to
  20 ps. The comment in the stream's RTL that cites this start gives the
  moves (94 to 165 ps) as the enables' shortfall; it was left as it is,
  since any change to the RTL restarts the engine from synthesis.
- 15b (stage inputs of commit d582fd6, on the machine of that session):
  placement WNS -27.5 ps (``rst_n`` into ``cov_valid_reg``), hold -36.2 ps.
  Clock tree: 1,062 gate copies, no register moved for a gate's enable;
  after repair the top's registers are clocked at 487.3 to 540.1 ps (mean
  506.1) and the tile pins at 245.0 to 255.0 ps at SS; 6,831 hold buffers,
  on 11,232 hold endpoints, most of them shift paths. Global route with
  repair ended at **-3.0 ps setup at SS (one endpoint, ``rst_n`` into
  ``cov_valid_reg``), TNS -3.0 ps, +14.2 ps hold at FF, no overflow**
  (the resizer's figures on placement parasitics): before repair -108.5
  ps (TNS -2,179 ps), hold -49.2 ps; repair met 133 setup endpoints and
  added 985 and 526 hold buffers. Wirelength 769,498 um; usage M2 24.6%,
  M3 15.3%, M4 20.0%, M5 6.6%, M6 12.0%, M7 0.3%. Cell area 78,185.4
  um2, utilization 69.5%, cells 68.0% LVT, 5.8% SLVT and 26.2% RVT. Its
  machine was replaced before the detailed route, and its build folder and
  picture went with it; the figures above are those its logs gave.
- 15c (commit 456d8aa, whose stage inputs up to global route equal those
  of d582fd6), from an empty build folder on a new machine: the clock-tree
  stage repeats 15b's figures exactly (487.3 to 540.1 ps, mean 506.1; tile
  pins 245.0 to 255.0 ps; 6,831 hold buffers; 3,423 s), and its global
  route with repair ends with 15b's figures: -3.0 ps setup, TNS -3.0 ps,
  +14.2 ps hold, cell area 78,185.4 um2, utilization 69.5%, 4,820 s, peak
  3.3 GB. Its ``6_1_groute.rpt`` begins::

    instances                71452
    logic_cells              66187
    cell_area                78185.4 um2
    utilization              69.5 %
    setup_wns_slow           -3.0 ps
    setup_tns_slow           -3.0 ps
    hold_wns_fast            14.2 ps
    hold_tns_fast            0.0 ps

  The tile was rebuilt beside it from the same empty folder (``make rast_tile-final-views``, eight threads up to its global
  route and four after): its final report gives +15.9 ps setup at SS and
  +9.2 ps hold at FF, run 09's figures, and its router 0 violations.

The global-routed engine of 15c (DEF written from ``6_1_groute.odb`` and
drawn by ``flow/picture.py``; supply straps hidden, placement blockages of
the M7 corridors shown in cyan over the tiles):

.. image:: img/engine_run15_groute.png
   :width: 600
   :alt: the engine of run 15 after global route

ECO trials on run 14's routed database
--------------------------------------

Both trials ran outside the flow's build folder, on run 14's routed
database (commit 25e1a30 layout), with the ECO scripts of the commits
named.

- Clock balance (commit 84de7c9, 207 s, not routed): the group means of
  the taps and tile pins went from 467.6 to 585.8 ps to 513.8 to 540.0 ps
  in three rounds.
- Cut wires (commit bdfec6b, four threads): the router's ``DRT-1231``
  stops came from nets whose stored wire carries a zero-extension cut on a
  gcell line inside the net's own pin shape; 18 such nets stood in run
  14's database, all on the edges of the pass-2 workers (index 2 mod 7).
  With their wires destroyed before the incremental global route, the
  detailed route ended with **0 violations** (passes 0 and 1 took 58
  minutes each with 5,041 and 771 violations; about 281 M1 spacing markers
  lasted through passes 0 and 1 and were gone at the end). The stage took
  9,947 s with a peak of 26.2 GB. The resizer's estimates: setup -82.5 to
  +10.0 ps, hold -35.3 to +7.2 ps (367 buffers), slew 105 buffers. This
  database was not extracted nor signed off.

The tile's ECO script (shared by the tile) has the same exposure to cut
wires and was not changed, since changing it rebuilds the signed-off tile.

A probe of the static IR drop with every cell's current, taken from the
sign-off's power figures, gave 4.70% on run 14's grid where the sign-off
read 3.59%, so it does not stand for the sign-off and was not used; only
the macro-only probe above was.

Not yet done
------------

Detailed route, ECO (with the clock balance and the cut-wire fix), final
database, views and the full sign-off of the rebuilt engine, then the
project's flat timing, clock-tree, model and scan-flush checks on it. The
engine's detailed route and ECO each need about 26 GB and two to three
hours at eight threads or fewer, and run alone.
