.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

Runs
====

Each run that decided something has a record beside this table. Slack is at
SS for setup and at FF for hold, in ps. Overflow is global-route overflow,
DRC the router's violation count. A dash means the stage was not reached.
Runs 03a, 04 and 07 were made with development copies of the scripts, so their
figures are not reproducible from one commit. Run 03b is the committed flow
of record 03, whose repair stage finished after that record was written.
Cell area includes macros at the engine and excludes fill at the tile.
Run 10's timing is that of its clock-tree stage; its global route stopped
on its overflow (GRT-0116). Run 11's timing is also that of its clock-tree
stage; its global route had no overflow and was stopped during hold repair.
Run 12 ran the tree stage alone in a clean clone of its commit, on run
11's earlier stages (record 11). Run 13 took run 12's stages as they were
and went on from global route; its timing is that of the routed database,
extracted at the start of its ECO stage, before repair. Run 14's ECO did
not end, so its final stage filled run 13's routed database; its figures
are those of the engine's sign-off (setup at SS, hold at FF, in the
functional mode), its DRC column the sign-off's DRC count. Run 15's figures are those of its
global route (start 15b, the resizer's estimate on placement parasitics);
it was not routed in detail. Run 16's
figures are those of its routed database extracted (``rc-compare``),
before any ECO; its global route ended at -7.5 ps and +12.5 ps by the
resizer's estimate.

===  =====================  ===========  ========  ===========  ========  ========  ========  =====  =====  ==========
No.  Run                    Commit       Level     Stage        WNS       TNS       Hold      Ovfl.  DRC    Cell area
===  =====================  ===========  ========  ===========  ========  ========  ========  =====  =====  ==========
01   Trial synthesis        393480b      tile      synthesis    --        --        --        --     --     4,202.9 um2
02   Tile placement         6df50c5      tile      placement    +8.5      0         -0.4      --     --     4,370.6 um2
03a  Engine, development    (build)      engine    placement    -16.5     -209.2    -13.3     --     --     76,455 um2
03b  Engine placement       cc93e34      engine    placement    -148.9    -3,583    -11.5     --     --     76,655 um2
04   Tile to GDS            (build)      tile      final        +15.6     0         +6.9      0      0      4,593 um2
05   Engine placement       2326f59      engine    placement    -20.5     -371.9    -13.3     --     --     76,375 um2
06   Tile, committed flow   11bb248      tile      final        +12.0     0         +9.8      0      0      4,599 um2
07   Engine clock trees     (build)      engine    clock tree   -612.7    -168,101  -475.4    --     --     77,169 um2
08   Engine, frozen RTL     fb9b5a6      engine    placement    +20.8     0         -12.9     --     --     76,481 um2
09   Tile, slew repaired    f14fea9      tile      final        +15.9     0         +9.2      0      0      4,651 um2
10   Engine, planned tree   e859ee4      engine    global rt.   -157.7    -10,784   -75.9     56     --     78,071 um2
11   Engine, enables fixed  f43560c      engine    global rt.   -10.3     -28.2     -99.4     0      --     78,009 um2
12   Engine, SRAM lead      169919e      engine    clock tree   -2.7      -5.2      -46.5     --     --     77,961 um2
13   Engine, routed         dfb3f9e      engine    det. route   -91.2     -1,035    -35.3     0      0      78,186 um2
14   Engine, sign-off fail  25e1a30      engine    final        -89.0     -980.1    -35.3     0      30     78,186 um2
15   Engine, rebuilt        d582fd6      engine    global rt.   -3.0      -3.0      +14.2     0      --     78,185 um2
16   Engine, scan order     c984c4d      engine    det. route   -105.3    -295.7    -40.0     0      0      77,604 um2
===  =====================  ===========  ========  ===========  ========  ========  ========  =====  =====  ==========

Open items
----------

The engine is not signed off. The specification, the interface description
and the design review's table (R1 to R9, S1 to S5, V1, L1 and L2) are
complete, and so are the reference model and the self-checking testbench.
All of the testbench's runs pass at both levels (15 of 15 in the engine's
sign-off of run 14), with coverage and mutants in CI, and a bench of the
tile alone runs at the tile's own ports. The RTL of both levels is built at
``TILE_PIXELS`` = 8, frozen at db34513 and changed at 72ccd09, 7d30b03 and
d582fd6. Constraints exist for ``func`` and ``shift``. The tile is taken
from RTL to GDS, LEF and Liberty at three corners and signed off (runs 09
and 14), and the engine from RTL to GDS and its first full sign-off (run
14). ``make signoff`` and the project's own checks, each with a self-test,
are in place. Every miss of a sign-off or a check below also stands in the
sign-off's pending list with its figure.

- Engine ECO (run 14). Its repair on the routed database reached -14.5 ps
  setup and +8.0 ps hold by its own estimate, but its detailed route
  stopped with ``DRT-1231`` (a pin without an access point) after 85
  minutes. Commit 7c0906b made the engine's ECO script lock the untouched
  cells while the new ones are legalised, compute every pin's access
  points before the detailed route and repair slew on the routed wires
  first. A trial of that script stopped with ``DRT-1231`` in the same pass
  (run 14). The cause was found later in 18 nets whose stored wire was cut
  on a gcell line inside their own pin shape. From commit bdfec6b the ECO
  routes such nets again and no longer runs a separate pin access step. A trial of it
  on run 14's routed database ended its detailed route with no violation,
  at -82.5 to +10.0 ps setup and -35.3 to +7.2 ps hold by the resizer's
  estimate, in 2.8 hours and 26.2 GB at four threads (record 15). That
  database was not extracted or signed off. The tile's ECO script has the
  same exposure and was left unchanged, since changing it rebuilds the
  signed-off tile. The engine's detailed route and ECO need about 26 GB
  and must run alone.

- Engine timing (run 14, no ECO). Setup misses by 89.0 ps at SS in the
  functional mode. The worst paths are the scan inputs' SI checks, with
  chain heads up to 381 um from their ports, and the primitive buffer's
  SRAM write data from the stream's oldest-entry register (-82.5 ps in
  flat timing). Hold misses by 35.3 ps at FF on 356 endpoints, from the
  feeder's registers into the broadcast registers. Setup from the scan
  inputs and to the scan outputs is no longer timed in the functional
  mode, because the scan ports carry no information there. The scan shift
  simulation traces what that rests on. Commit 7d30b03 keeps the stream's
  index and select in registers for the SRAM path. Run 15, with these
  constraints and the RTL of d582fd6, ends its global route at -3.0 ps
  setup (one endpoint, ``rst_n`` into ``cov_valid_reg``) and +14.2 ps hold
  by the resizer's estimate, and is not yet routed in detail.

- Engine slew (run 14). 53 pins exceed 320 ps, the worst at long-wire
  buffers' inputs (660 ps), because repair at global route did not see the
  routed wires. The ECO's slew repair on the routed wires (105 buffers in
  the trial of record 15) has not yet reached a sign-off.

- Engine clock tree (run 14). Clock-pin slew at TT reaches 105 ps against
  60 ps on 292 pins, all behind the tree's clock-gate copies, which drive
  up to 24 sinks with no buffer. Port skew is 58.0 ps against 44.4 ps at
  SS on 8 port registers. The project's check measures 612.7 ps insertion
  (limit 595) and 176.5 ps spread over all registers of both levels (limit
  100). From commit 3ecfce7 the gate copies take at most 16 sinks (run 15,
  1,062 copies), from d582fd6 useful skew is limited to 20 ps, and from
  84de7c9 the ECO evens out the taps and tile pins on the routed wires. On
  run 14's database that turned group means of 467.6 to 585.8 ps into
  513.8 to 540.0 ps. None of this is measured on a routed engine yet.

- Engine scan order and hold. Commit c984c4d reorders the engine's scan
  chains along the built clock tree before hold repair
  (``flow/rast_engine/scan_order.tcl``). Each chain keeps its flops, head
  and tail. In run 16 the tree stage's hold endpoints fell from 11,232 to
  4,239 and its hold buffers from 11,268 to 5,806 (826.4 to 428.1 um2);
  record 15's figure of 6,831 was the resizer's message, not the count.
  The scan flush check has not run on the reordered chains.

- Engine routed timing (run 16, before ECO). Extracted, the routed engine
  misses setup by 105.3 ps on ``rst_n`` into ``cov_valid_reg`` (and 74.5
  ps into ``engine_reset_n_reg``; the next endpoint -21.7 ps) and hold by
  40.0 ps on collector registers, where the tree stage's slew repair put
  long-wire buffers into two trunk chains before the clock network was
  kept from repair. Record 16 gives the comparison with the estimate and
  the changes that follow from it.

- Engine IR drop (run 14). VDD drops 3.59% and VSS 3.87% against 1.5%,
  worst in the south band under the M7 corridor between x 271 and 319 um.
  An output-FIFO SRAM sits there, and only M6 straps carry the supply
  across the 48 um without M7. The analysis puts each tile's current on
  one node at the tile's centre, which lies in a corridor as well (2.9 to
  3.2%). From commit 3ecfce7 each corridor is split in two halves around a
  VDD and a VSS strap over the column's middle (34.8% of M7 blocked). A
  probe with the macros' currents alone reads 0.53% against 3.22% on run
  14's grid. Not yet measured by the sign-off.

- Engine DRC (run 14). The deck ran 234 of 1,170 windows and found 30
  markers of ``M6.AUX.3`` ("M6 may not bend") at the core's south edge
  (y 1.55 um), in pairs 0.104 um apart at the M7 straps' pitch of
  5.376 um. The grid's lowest M6 strap crossed the core's edge and met its
  M5 straps in short vias whose M6 stood 7 nm proud. From commit 3ecfce7
  the first M6 pair lies inside the core, not yet checked by the deck.
  114,148 markers in 16 rules that stock blocks break too are not judged.
  The router's own check found no violation.

- Liberty views. The tile's views of run 09 miss the 10 ps tolerance by up
  to 25.7 ps at SS, and the engine's views of run 14, written the same
  way, by up to 78.3 ps at SS (scan inputs' hold) and 57.7 ps at TT.
  ``write_timing_model`` sets the derates aside, so the setup and hold arcs
  lack their 5% share, and it writes each clock-to-output arc at its max
  value. The routed views of both levels are now written by
  ``flow/timing_views.tcl``, which folds the share into the check arcs and
  writes a second library, ``<TOP>_<corner>_min.lib``, with the min
  clock-to-output. The engine reads the tile's min libraries with
  ``read_liberty -min`` from its ECO on, and so does the model check.
  Written by the committed flow from run 09's routed tile, the tile's
  views measured 4.8, 3.0 and 2.2 ps at SS, TT and FF in
  ``make check-models-tile`` (run 14). The engine's views have not been
  written with it yet. The early views keep ``write_timing_model``,
  because the engine was placed, clocked and routed on them. ``signoff``
  times a top by one Liberty file a corner and does not judge a block's
  views against its layout, so the project's flat timing stands in for the
  hold of the tile's outputs at the top.

- Flat shift-mode timing. In run 14 it left 22,548 registers unclocked.
  Commit 246a5fb found the cause in the kit's clock gates, which have a
  falling-only CLK-to-GCLK arc under the condition ``ENA + !ENA * SE``.
  With SE held at 1 in shift mode that condition is true, and this
  OpenSTA then disables the gate's unconditional arc, the only one that
  carries the rising edge. The flat session now reads the sequential
  libraries without that condition in shift mode. On the tile's synthesis
  netlist the unclocked registers in shift mode fell from 1,280 of 1,599
  to none. It has not been run on a routed engine yet, and until then the
  sign-off's own shift-mode timing of each level stands in.

- Engine scan chains. The engine holds 12,495 flops, so its own eight
  chains sit exactly at the 1,500-flop limit and 495 flops run ahead of
  the tiles' chains.

- Mutants left alive. Each was found unreachable or without a difference
  at the ports that the specification forbids.

  - The carry -1 flag of the coverage's zero test (tile 4, engine 1 and
    20). A Yosys SAT run over the evaluator found no input that reaches
    it, and its six flops in a tile serve no function.
  - A row's result clock gate stuck open (tile 5 and 104). This costs
    power only. The gate is closed for an inactive beat (Specification,
    section 6.2), but no port shows it.
  - ``test_mode`` stuck at 0 (tile 91, engine 99). Functional operation
    holds it low.
  - The output FIFO's bypass (engine 106). Latency grows by 2 cycles,
    inside the 28-cycle bound.
  - A north-row tile's ``bc_out_valid`` (engine 107), whose outputs the
    engine leaves open. The tile's own bench catches that fault at the
    tile's ports. The sign-off does not accept a bench that reaches inside
    the design.

- Reset lag. After ``rst_n``, a footprint may lag the arrival count by at
  most 28,671 primitives (Interface Description, section 7.2), a limit
  that the one-sided compares add.

- Duplicate scripts. The engine's route, ECO, final and view scripts and
  its clock-tree repair step repeat much of the shared scripts, and the
  ECO's clock balance repeats the tree stage's driver and load helpers
  (found by the duplicate check). They were not merged, because merging
  them would change the shared scripts' hashes and rebuild the signed-off
  tile. For the same reason ``flow/final_views.tcl`` still holds a branch
  for routed views that no level runs, since the tile's final views have
  their own script.
