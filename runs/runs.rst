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
resizer's estimate. Run 17 took run 16's routed database through the ECO
and the threshold swaps; its figures are those of its final report, its
DRC column the sign-off's DRC count. Run 18's figures are those of its
global route (the resizer's estimate), with the stage inputs of commit
46cb85a, which later commits up to 6edf511 keep. Run 19 took run 18's global
route through detailed route, the ECO with commits d5dcea6 and c330242,
the threshold swaps of commit 761762d and the final stage; its figures
are those of its final report, its DRC column the sign-off's DRC count.
Run 20 took run 19's routed database through the ECO of commit d3b3dbe;
its threshold swaps stopped on the setup miss, so its figures are those
of the final stage, which filled the ECO's database, and no DRC ran.
Run 21 repeated that ECO with commit 52e0888; its figures are those of
its ECO database extracted, ahead of the threshold swaps, which stopped.
Run 22 took run 20's ECO database through the second ECO pass of commit
9f3a049, the threshold swaps and the final stage; its figures are those
of its final report, its DRC column the sign-off's DRC count.
Run 23 is ``make signoff`` from an empty build folder at the flow of
f1d08eb; its engine stopped at the threshold swaps, so its engine figures
are those of the second ECO pass extracted, and its tile's are those of
its final report (tile: +15.9 ps, +9.2 ps, SIGNOFF PASS). Its rerun with
the third ECO pass of commit 876ab7a (23b) is recorded in the same record;
its figures are those of its final report, and no sign-off ran on it.
Run 24 is the engine with the four-packet configuration queue: 24a is
``make signoff`` of 3487d19 from an empty build folder, whose engine was
stopped after its tree stage (figures of that stage); 24b is the engine
started again at 3f8dd5d, whose figures are those of the last stage that
it reached in the session (record 24).
Run 25 writes the queue's slot samples from a registered enable: 25a is
``make signoff`` of 80e8601 in run 24's clone, whose engine was stopped in
its tree stage for the ring fix of 9a51311 (figures of its placement);
25b is ``make signoff`` of 9a51311, whose figures are those of the last
stage that it reached in the session (record 25).
Run 26 goes on from 25b's build folder with the same netlist: 26a is the
third ECO pass and its threshold swaps, 26b the first clean start of the
capture-skew stage, 26c that stage with an 8 ps hold margin, then
``make signoff`` of e6010d5, and 26d the stage with the spread bound and
larger clock gates of 6414c40, in a second clone; 26e adds a repeater on
the slowest data wire (acd3ca0) and 26f the strongest clock gate at the
slowest leaves (5484c27), each with the threshold swaps, final stage,
views, the engine's sign-off and checks in that clone (record 26).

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
17   Engine, ECO, sign-off  e2316d1      engine    final        +5.1      0         +1.3      0      0      77,663 um2
18   Engine, windows        6edf511      engine    global rt.   -11.8     -12.7     +11.3     0      --     77,566 um2
19   Engine, tile clocks    761762d      engine    final        +10.3     0         +5.1      0      2      77,608 um2
20   Engine, islands        d3b3dbe      engine    final        -17.0     -59.0     -9.2      0      --     77,608 um2
21   Engine, moved nets     52e0888      engine    ECO          -36.4     -4,310    -24.8     0      --     77,599 um2
22   Engine, second pass    9f3a049      engine    final        +11.1     0         +6.9      0      0      77,621 um2
23   Clean make signoff     f1d08eb      engine    ECO          -4.3      -14.6     -20.8     0      --     77,625 um2
23b  Third ECO pass         876ab7a      engine    final        +10.2     0         +10.5     0      --     77,644 um2
24a  Queue RTL, 1st start   3487d19      engine    clock tree   -65.8     -3,045.6  -10.4     --     --     78,941 um2
24b  Queue RTL, restarted   3f8dd5d      engine    ECO          -30.7     -292.7    -25.2     0      0      --
25a  Sample write           80e8601      engine    placement    -27.3     -43.5     -34.5     --     --     77,880 um2
25b  Ring room              9a51311      engine    ECO          -47.2     -357.3    -4.0      0      0      --
26a  Third ECO pass         8c4fb6b      engine    VT swaps     -38.6     -88.9     +8.8      0      0      79,270 um2
26b  Capture skew           262df1f      engine    skew         -10.0     -17.6     -1.4      0      0      --
26c  Skew, 8 ps hold        e6010d5      engine    final        +7.3      0         +1.6      0      0      79,274 um2
26d  Skew bounded, ICGx5    6414c40      engine    VT swaps     -9.3      -9.3      +1.6      0      0      --
26e  Wire repeater          596e99f      engine    final        +6.0      0         +1.3      0      0      79,276 um2
26f  ICGx8DC, sign-off      5484c27      engine    final        +6.0      0         +1.3      0      0      79,276 um2
===  =====================  ===========  ========  ===========  ========  ========  ========  =====  =====  ==========

Open items
----------

The engine of the present netlist passed its sign-off on run 26f's
layout, and the tile on the same build folder; the committed flow has not
yet reproduced both from an empty build folder (run 23). The specification, the interface description
and the design review's table (R1 to R9, S1 to S5, V1, L1 and L2) are
complete, and so are the reference model and the self-checking testbench.
All of the testbench's runs pass at both levels (15 of 15 in the engine's
sign-off of run 14), with coverage and mutants in CI, and a bench of the
tile alone runs at the tile's own ports. The RTL of both levels is built at
``TILE_PIXELS`` = 8, frozen at db34513 and changed at 72ccd09, 7d30b03 and
d582fd6. Constraints exist for ``func`` and ``shift``. The tile is taken
from RTL to GDS, LEF and Liberty at three corners and signed off (runs 09
and 14), and the engine from RTL to GDS, through its first full
sign-off (run 14, fail) to SIGNOFF PASS (run 22). ``make signoff`` and the project's own checks, each with a self-test,
are in place. Every miss of a sign-off or a check below also stands in the
sign-off's pending list with its figure.

- Configuration queue (runs 24 and 25). The queue keeps four packets in
  a ring (commits f670e91, a714150 and 3f8dd5d; design review V2 and V3),
  and no layout of it has reached the final stage. Run 24's first ECO
  pass read -30.7 ps setup and -25.2 ps hold on extraction, 22 of 29
  setup misses at the slot gates' enables, computed in the accept cycle
  and spread over 92 to 97 gate copies (record 24). Commit 80e8601 writes
  the samples a cycle later under a registered enable, and 9a51311 mends
  the ring's room (design review V4). Run 25b routed clean at -118.2 ps
  and -27.9 ps extracted, mostly the feeder's first sums clocked 161 ps
  before their launch; the sample gates' enables read -25.4 ps, through
  a chain of slew buffers. Its first ECO pass read -81.5 ps and -1.9 ps
  on its extraction and its second -47.2 ps and -4.0 ps, at collector
  leaves clocked early and at the feeder's first sums, none at a slot or
  sample gate (record 25). The queue's hold of the stream ends under the
  amended rules of the coarse rasterizer (Interface Description 5.2,
  design review V5), so it is no longer open.

- Engine of the present netlist (run 26). The third ECO pass read
  -39.2 ps on its extraction; the ECO's sizing judges the nets that it
  touches on a placement estimate that was 100 to 120 ps too fast on the
  collector's long paths. A capture-skew stage after the last pass took
  the final stage to +7.3 ps setup and +1.6 ps hold (26c). Its sign-off
  failed on clock-pin slew at TT (68.7 ps against 60, 98 pins below eight
  slow ``ICGx4`` copies from the tree stage), and the clock-tree check on
  the spread (120.7 ps against 100, from the stage's chains). Flat
  timing, pair timing (+301.8 ps and +38.2 ps across the abutment, on a
  final engine for the first time), models and layout passed. Commits
  47ccf04 and 6414c40 bound the chains by the spread and enlarge slow
  gates; with them (26d) the swaps left -9.3 ps at ``pipe_half_key[72]``,
  whose chain the bound cut to one buffer. That path spent 93.3 ps in one
  wire, which the stage now drives from a repeater halfway along (26e:
  +6.0 ps, +1.3 ps); 26e's sign-off still found 10 clock pins at 71.7 ps
  at TT below one ``ICGx5``, and gates over 95 ps at SS now take an
  ``ICGx8DC`` (26f). Run 26f's engine ended ``SIGNOFF PASS rast_engine:
  29 passed`` (+6.0 ps setup, +1.3 ps hold, clock-pin slew 56.7 ps at TT,
  IR 1.08% and 1.11%), with the tile's ``SIGNOFF PASS rast_tile: 27
  passed`` on the same build folder and every project check passing
  (record 26).

- Clean ``make signoff`` (run 23). From an empty build folder, the tile
  repeated runs 09 and 16 to the figure and passed its sign-off and
  checks, but the engine's second ECO pass left -4.3 ps setup and -20.8 ps
  hold on extraction, and the threshold swaps stopped (record 23). The
  hold misses lie at the output FIFO's SRAM pins, behind a ``clk_tap10``
  leaf that the second pass had advanced on estimated clock wires.
  Commit 876ab7a adds a third ECO pass that repairs the second's result
  on its own extraction with the clock left as it is. In the same build
  folder it gave +10.2 ps setup and +10.5 ps hold extracted and in the
  final report (run 23b), but the engine's sign-off and checks had not
  run when this table was written. So no clean ``make signoff`` has
  reached both sign-offs yet, and the design is not signed off.

- Engine sign-off (run 22). Run 22 (record 22) took run 20's ECO
  database through a second ECO pass on its own extraction (commit
  9f3a049), the threshold swaps (none needed), the final stage and a
  whole sign-off: ``SIGNOFF PASS rast_engine: 29 passed`` at +11.1 ps
  setup and +6.9 ps hold, with IR at 1.08% and 1.01% and no DRC marker.
  Its first pass is run 20's database under a stamp written again by hand
  (record 22), so a clean ``make signoff`` has not yet reproduced it; a
  run from an empty build folder takes longer than a session (about eight
  hours, most of it the engine's route and two ECO passes).

- Two abutted engines. ``make check-pair-timing`` times two engines with
  their tiles flat across the stream hop and the credit return. On run
  23's routed second-pass engine it read +315.6 ps setup at SS and
  +60.8 ps hold at FF across the hop; the hop's nets are listed without
  parasitics at the pair's level, so their wires inside each engine may
  be missing from those paths. On the final engines of runs 26c and 26f
  it read +301.8 ps setup and +38.2 ps hold (pass).

- Engine clock tree. On run 26f's final engine the check passed: 92.3 ps
  spread and 560.2 ps latest at SS, 80.8 ps at FF. On run 26c's it failed
  at SS (120.7 ps spread, 588.5 ps latest), from the capture-skew stage's
  chains before they were bounded (record 26). On run 22's it read 75.1 ps spread over all
  25,308 registers at SS and 553.3 ps latest (pass; run 19: 117.3 ps, run
  20: 120.4 ps), and 58.1 ps at FF. Run 20 had moved clock buffers off the
  channel heads and balanced them on the extraction of their old wires;
  run 22's second pass balanced them on their own routed wires and took
  back two of the tree stage's delay buffers ahead of one late leaf of
  ``clk_tap10``.

- Flat timing. Run 26f (present netlist): func SS setup +5.9 ps, FF hold
  +1.3 ps; shift SS setup +6,346.7 ps, FF hold +1.3 ps (pass). Run 22: func SS setup +7.6 ps, FF hold +6.6 ps; shift SS
  setup +6,492.1 ps, FF hold +6.6 ps (pass; run 19 missed FF hold by
  2.1 ps on six endpoints into tiles 1 and 3, with an ECO hold margin of
  8 ps against 12 now).

- Liberty views. The tile's views from ``flow/timing_views.tcl`` measured
  4.8, 3.0 and 2.2 ps at SS, TT and FF (run 14, pass). The engine's, now
  written from the flat hierarchy (``flow/rast_engine/flat_views.tcl``),
  measure 6.1, 4.5 and 4.8 ps on run 22's final database and 9.3, 3.3
  and 4.4 ps on run 26f's (pass); written
  over the tile's views they measured 10.8, 7.6 and 5.4 ps, SS failing on
  tile 7's scan outputs, whose clock pin slews 74 ps while a tile view's
  clock-to-output follows the load alone (record 22). ``signoff`` times a
  top by one Liberty file a corner and does not judge a block's views
  against its layout, so the project's check stands in for that.

- Engine DRC. Run 14's deck found 30 markers of ``M6.AUX.3`` at the core's
  south edge; commit 3ecfce7 moved the first M6 pair inside the core, and
  run 17's deck found none. Run 19's two markers in tile 2's window came
  from the stream merge, which added the tile's via cell of the same name,
  with an M6 enclosure 2 nm longer, to the engine's grid via there; the
  final stage renames the tile's via cells first (commit d3b3dbe, record
  20). Run 22's deck (234 of 1,170 windows, one of them over that via)
  found no marker.

- Engine scan chains. The engine holds 14,886 flops with the
  four-packet queue (run 25b's scan stage), so its own eight chains sit
  exactly at the 1,500-flop limit and 2,886 flops run ahead of the
  tiles' chains, 180 or 181 on each.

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
