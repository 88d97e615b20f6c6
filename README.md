# Cahors-RAST

Cahors-RAST is the programmable-sample-position multisample rasterizer of a
desktop GPU's graphics cluster. Each engine takes triangle edge equations
from setup and 4x4-pixel footprints from its coarse rasterizer, evaluates the
three edge functions at every sample with the top-left rule, and sends
per-sample coverage with a centroid for each pixel to shader dispatch. It is
hardened on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as an arrayable hard
macro: eight `rast_tile` partitions, one per sample index, under the
`rast_engine` top with seven SRAMs.

<img src="runs/img/tile_final.png" width="240" alt="routed rast_tile">

*The routed `rast_tile` (run 09).*

**Status: the tile is signed off; the engine has been signed off once in
full and fails.** `rast_tile` is routed to GDS by the committed flow and
`signoff run` ends `SIGNOFF PASS rast_tile: 27 passed` (layout of run 09,
commit f14fea9; run again in run 14 at commit 9a06685 with the tile's own
bench added). The engine carries the planned clock tree of the
specification, section 7.4 (runs 11 and 12), is routed in detail with no
DRC or antenna violation (run 13, commit dfb3f9e), and was taken to GDS and
through its first full sign-off in run 14 (commit 25e1a30) on that routed
database, since its ECO stage did not end. That sign-off ends
`SIGNOFF FAIL rast_engine: 22 passed; failed: equiv, rtl, ir, drc, slack,
clocks, electrical`: setup -89.0 ps and hold -35.3 ps, slew on 53 pins,
static IR drop of 3.59% against 1.5%, clock-pin slew and port skew, 30 DRC
markers of one rule at the south edge, and the equivalence of the tiles'
scan inputs (a configuration fault, fixed since) fail; LVS, the bench on
the netlist, crossings, power, the grid, routing and the rest pass. Layout figures come from the runs named in the table: the
tile's from run 09 (commit f14fea9), the engine's from runs 11 to 14
(commits f43560c, 169919e, dfb3f9e and 25e1a30); bench, coverage and
mutant figures from the sign-offs of run 14 (RTL of commit 72ccd09) and,
for the RTL of commit d582fd6, from `make ci`.

Commits after 25e1a30 change the flow's views, ECO and constraints, the
stream's RTL (7d30b03 and d582fd6), the engine's supply grid and clock
tree (3ecfce7, d582fd6) and its ECO (84de7c9, bdfec6b), each for a miss of
run 14; none of them has been signed off yet. Run 15 rebuilt the engine
with them from synthesis: its global route ends at -3.0 ps setup at SS (one
endpoint) and +14.2 ps hold at FF with no overflow, by the resizer's
estimate (start 15b, commit d582fd6). Its build was lost with its machine
before the detailed route; start 15c (commit 456d8aa) rebuilt it from an
empty build folder and repeated its clock-tree and global-route figures
exactly (-3.0 ps, +14.2 ps, 78,185.4 um2), and the tile rebuilt beside it
repeated run 09's (+15.9 ps setup, +9.2 ps hold). An ECO trial on run 14's routed database with the script of
commit bdfec6b routed in detail with no violation (record 15). The
engine's detailed route, ECO, final views and second full sign-off are the
next steps; see the open list.

The RTL was frozen at commit db34513. Commit 72ccd09 changed the stream,
the output FIFO and the configuration queue, each for a clock-gate enable
that the tree-stage report of run 10 showed short (up to 166 ps): the
stream's entry gates no longer take the valid pin, the held beats no
longer take the freshness and reset terms, the FIFO's skid register no
longer takes `cov_ready`, and the queue compares tags with the retire
pointer of the cycle before, from registers. Commit 7d30b03 keeps the
stream's local index and a one-hot local select in registers, since flat
timing of run 14 read -82.5 ps at SS from the stream's oldest-entry
register into the primitive buffer's SRAM write data; commit d582fd6 takes
the stream's capture select from registers, since the clock-tree stage of
run 15's first start clocked two stream registers 165 and 94 ps early for
the entry gates' enables. Each carries an assertion that holds the new
registers equal to the logic that they replace. Later RTL changes need a
reason from a report, a review finding or a failing test. The outlines
are:

| Level | Width | Height | Area |
|---|---|---|---|
| `rast_tile` | 88.56 um | 88.56 um | 7,842.9 um2 |
| `rast_engine` | 441.126 um | 259.470 um | 114,459.0 um2 |

## Targets and results

The table compares each target of the specification with the latest
measurement and names the run that gave it (records in `runs/`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS, tile | 888.9 ps, slack >= 0 | +15.9 ps setup at SS, +9.2 ps hold at FF, signed off with extracted parasitics | run 09 |
| Clock at SS, engine | 888.9 ps, slack >= 0 | -89.0 ps setup at SS, -35.3 ps hold at FF, signed off on the routed database without ECO (45 and 356 endpoints); the ECO's own estimate -14.5 and +8.0 ps, not routed; the rebuilt engine's global route -3.0 and +14.2 ps by the resizer's estimate | runs 14, 15 |
| Footprint rate | >= 97% | 101.07% (`TILE_PIXELS` = 8) | bench, workload |
| Footprint to coverage | <= 28 cycles | 17 cycles in the workload, 21 worst over all runs | bench |
| West to east | <= 3 cycles | 3 cycles in every run | bench |
| Coverage of the RTL | >= 90% lines and branches | 100% and 100% at both levels | CI, run 14 |
| Mutants caught | 85% of 30, 70% of 20 | tile 28/30 and 18/20; engine 28/30 and 17/20 | CI, run 14 |
| Tile utilization | 58%, square | 58.90% placed in an 86.40 um square core (within the rounding band) | run 09 |
| Engine outline | about 1.7:1 | 441.126 x 259.470 um (1.70:1) | run 11 |
| Channels between tiles | <= 10 um | 6.048 um between columns, 6.000 between rows, 6.048 east to the core edge | run 14 |
| Identical pin offsets | stream west/east, broadcast south/north | 335 of 335 stream pairs (routed engine and its abstract), 313 of 313 broadcast pairs | runs 14, 09 |
| Free M7 tracks | >= 1/3 | 82.8% of the engine's M7 tracks free in the routed database, 34.9% in its abstract; the grid of commit 3ecfce7 blocks 34.8% of them by design, not yet routed | run 14 |
| SLVT share | <= 35% each level | tile 0.4%, engine 7.2% routed | runs 09, 14 |
| Scan chains | <= 1,500 flops, flushed | tile 799 and 800, engine 24 chains of 25,290 flops (16 to 23 at 1,500), each flushed on the routed netlists | runs 09, 14 |
| Static IR drop | 0.5% tile, 1.5% engine | tile 0.202% VDD, 0.184% VSS; engine 3.59% VDD, 3.87% VSS (fails) | runs 09, 14 |
| Clock insertion, skew | <= 595 ps, <= 100 ps | tile mean 250.3 ps, port skew 32.7 ps; engine with its tiles 612.7 ps latest and 176.5 ps spread over all registers at SS (fails); port skew 58.0 ps against 44.4 (fails) | runs 09, 14 |
| Liberty against flat timing | within 10 ps | tile views of run 09 off by up to 25.7 ps at SS, engine views of run 14 by up to 78.3 ps; the tile's views from the committed writer, on the same routed tile: 4.8, 3.0 and 2.2 ps at SS, TT and FF (pass) | runs 09, 14, pending |
| X after reset | no unknown control output | 5 of 5 Icarus runs pass | `make check-xcheck` |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 passed); engine SIGNOFF FAIL (22 passed; failed equiv, rtl, ir, drc, slack, clocks, electrical) | runs 09, 14 |

## Open and closed

Closed in this state of the repository: the specification, interface
description and review table (R1 to R9, S1 to S5, V1, and L1 and L2); the reference
model and the self-checking testbench (all its runs passing at both
levels, 15 of 15 in the engine's sign-off of run 14, with coverage and mutants in CI), and a bench of the tile alone at
its own ports; the RTL of both levels at `TILE_PIXELS` = 8, frozen at
db34513 and changed at 72ccd09, 7d30b03 and d582fd6 for the reasons above; constraints for
`func` and `shift`; the tile from RTL to GDS, LEF and Liberty at three
corners, signed off (runs 09 and 14); the engine from RTL to GDS and its
first full sign-off (run 14); `make signoff`; the project's own checks,
each with a self-test.

Open, with their reasons (each miss of a sign-off or a check stands in
the pending list of the sign-off with its figure):

- Engine ECO (run 14). Its repair on the routed database reached -14.5 ps
  setup and +8.0 ps hold by its own estimate, but its detailed route
  stopped with `DRT-1231` (a pin without an access point) after 85 minutes.
  The engine's ECO script now locks the untouched cells while the new ones
  are legalised, computes every pin's access points before the detailed
  route and repairs slew on the routed wires first; a trial of that script
  stopped with `DRT-1231` in the same pass (run 14). The cause was found
  since: 18 nets whose stored wire was cut on a gcell line inside their own
  pin shape. From commit bdfec6b the ECO routes such nets again (and no
  longer runs a separate pin access step); a trial of it on run 14's
  routed database ended its detailed route with no violation, at -82.5 to
  +10.0 ps setup and -35.3 to +7.2 ps hold by the resizer's estimate, in
  2.8 hours and 26.2 GB at four threads (record 15). That database was not
  extracted or signed off. The tile's ECO script has the same exposure and
  was left unchanged, since changing it rebuilds the signed-off tile. The
  engine's detailed route and ECO need about 26 GB and must run alone.
- Engine timing (run 14, no ECO). Setup misses by 89.0 ps at SS in the
  functional mode, the worst on the scan inputs' SI checks (chain heads up
  to 381 um from their ports) and on the primitive buffer's SRAM write
  data from the stream's oldest-entry register (-82.5 ps in flat timing);
  hold misses by 35.3 ps at FF on 356 endpoints, the feeder's registers
  into the broadcast registers. Setup from the scan inputs and to the scan
  outputs is no longer timed in the functional mode, since the scan ports
  carry no information there; the scan shift simulation traces what that
  rests on. Commit 7d30b03 keeps the stream's index and select in
  registers for the SRAM path. Run 15, with these constraints and the RTL
  of d582fd6, ends its global route at -3.0 ps setup (one endpoint,
  `rst_n` into `cov_valid_reg`) and +14.2 ps hold by the resizer's
  estimate, not yet routed in detail.
- Engine slew (run 14): 53 pins over 320 ps, the worst at long-wire
  buffers' inputs (660 ps), since repair at global route did not see the
  routed wires. The ECO's slew repair on the routed wires (105 buffers in
  the trial of record 15) has not yet reached a sign-off.
- Engine clock tree (run 14). Clock-pin slew at TT reaches 105 ps against
  60 ps on 292 pins, all behind the tree's clock-gate copies, which drive
  up to 24 sinks with no buffer; port skew is 58.0 ps against 44.4 ps at
  SS on 8 port registers; the project's check measures 612.7 ps insertion
  (limit 595) and 176.5 ps spread over all registers of both levels
  (limit 100). From commit 3ecfce7 the gate copies take at most 16 sinks
  (run 15: 1,062 copies), from d582fd6 useful skew is limited to 20 ps,
  and from 84de7c9 the ECO evens out the taps and tile pins on the routed
  wires (on run 14's database, group means of 467.6 to 585.8 ps became
  513.8 to 540.0 ps). None of this is measured on a routed engine yet.
- Engine IR drop (run 14): 3.59% on VDD and 3.87% on VSS against 1.5%,
  worst in the south band under the M7 corridor between x 271 and 319 um,
  where an output-FIFO SRAM sits and only M6 straps carry the supply across
  the 48 um without M7. The analysis puts each tile's current on one node
  at the tile's centre, which lies in a corridor as well (2.9 to 3.2%).
  From commit 3ecfce7 each corridor is split in two halves around a VDD and
  a VSS strap over the column's middle (34.8% of M7 blocked); a probe with
  the macros' currents alone reads 0.53% against 3.22% on run 14's grid.
  Not yet measured by the sign-off.
- Engine DRC (run 14): 30 markers of `M6.AUX.3` ("M6 may not bend") at
  the core's south edge (y 1.55 um), in pairs 0.104 um apart at the M7
  straps' pitch of 5.376 um, on the 234 of 1,170 windows that the deck
  ran. Cause: the grid's lowest M6 strap crossed the core's edge and met
  its M5 straps in short vias whose M6 stood 7 nm proud; from commit
  3ecfce7 the first M6 pair lies inside the core, not yet checked by the
  deck. 114,148 markers in 16 rules that
  stock blocks break too are not judged. The router's own check found no
  violation.
- Liberty views. The tile's views of run 09 miss the 10 ps tolerance by up
  to 25.7 ps at SS, and the engine's views of run 14, written the same way,
  by up to 78.3 ps at SS (scan inputs' hold) and 57.7 ps at TT.
  `write_timing_model` sets the derates aside, so the setup and hold arcs
  lack their 5% share, and it writes each clock-to-output arc at its max
  value. The routed views of both levels are now written by
  `flow/timing_views.tcl`, which folds the share into the check arcs and
  writes a second library, `<TOP>_<corner>_min.lib`, with the min
  clock-to-output. The engine reads the tile's min libraries with
  `read_liberty -min` from its ECO on, and so does the model check.
  Written by the committed flow from run 09's routed tile, the tile's views
  measured 4.8, 3.0 and 2.2 ps at SS, TT and FF in `make
  check-models-tile` (run 14); the engine's views have not been written
  with it yet. The early views keep `write_timing_model`, since the
  engine was placed, clocked and routed on them. `signoff` times a top by
  one Liberty file a corner and does not judge a block's views against its
  layout, so the project's flat timing stands in for the hold of the
  tile's outputs at the top.
- Flat shift-mode timing cannot run: OpenSTA passes no clock edge through a
  clock gate whose test enable is held at 1. Sign-off's own shift timing of
  each level stands in.
- The engine holds 12,495 flops, so its own eight chains sit exactly at the
  1,500-flop limit and 495 flops run ahead of the tiles' chains.
- Mutants left alive, each found unreachable or without a difference at
  the ports that the specification forbids: the carry -1 flag of the
  coverage's zero test (tile 4, engine 1 and 20; a Yosys SAT run over the
  evaluator found no input that reaches it, and its six flops a tile serve
  no function), a row's result clock gate stuck open (tile 5 and 104,
  power only; the interface description says that gate is closed for an
  inactive beat, but no port shows it), `test_mode` stuck at 0 (tile 91,
  engine 99; functional operation holds it low), the output FIFO's bypass
  (engine 106; latency +2, inside the 28-cycle bound), and a north-row
  tile's `bc_out_valid` (engine 107), whose outputs the engine leaves open;
  the tile's own bench catches that fault at the tile's ports. The
  sign-off does not accept a bench that reaches inside the design.
- After `rst_n`, a footprint may lag the arrival count by at most 28,671
  primitives (interface 7.2), a limit that the one-sided compares add.
- The engine's route, ECO, final and view scripts and its clock-tree
  repair step repeat much of the shared scripts, and the ECO's clock
  balance repeats the tree stage's driver and load helpers (found by the
  duplicate check); they were not merged, because merging them would change the
  shared scripts' hashes and rebuild the signed-off tile. For the same
  reason `flow/final_views.tcl` still holds a branch for routed views that
  no level runs, since the tile's final views have their own script.

## Using the repository

The project needs the machine's tools: `signoff` (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU
make and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants at both levels, the tile through global placement with its checks, early sign-off of both levels, floorplan checks |
| `make signoff` | Every level from RTL to GDS and views, `signoff run` on each, then every check of the project with its self-test (hours; outside CI) |
| `make rast_tile-final-views` | Tile from RTL to GDS, LEF and Liberty at SS, TT and FF in `build/rast_tile/` |
| `make rast_tile-early-views` | Tile to global route and its early views in `build/rast_tile/6_1_views/`, which the engine is placed, clocked and routed against |
| `make rast_engine-place` | Engine placement, after the tile's early views |
| `make check-xcheck` | Four-state reset simulation of both levels (Icarus) |
| `make check-scan-flush-tile`, `check-scan-flush-engine` | Scan shift simulation through every chain of the routed netlists |
| `make check-flat-timing`, `check-models`, `check-clock-tree` | Flat timing of the hierarchy, the Liberty views against it, insertion delay and skew |
| `make check-layout-tile`, `check-layout-engine` | Utilization, channels, pin offsets, SLVT share and free M7 tracks |
| `signoff run signoff/rast_engine.toml --only design,bench` | The testbench on the RTL |
| `python3 model/make_cases.py` | Regenerates `tests/cases/` from the reference model |
| `python3 flow/ir_map.py VOLTAGES PNG --rail 0.7 --vdd 0.7` | Picture of a static IR-drop map from a voltage file of `signoff`'s `ir` check |

Each `check-*` target has a `*-selftest` twin that runs it on broken inputs
and passes only when the check fails. `build/` is not committed; every
result is rebuilt from committed files, and a stage is redone only when the
content of its inputs changes. Runs repeat exactly at a fixed `THREADS`.

## Documents

- `doc/specification.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats and every rule seen at the ports
- `doc/design_review.rst`: faults found in the plan and in verification, and the runs that cover them
- `runs/runs.rst`: the table of runs and a record of each
- `signoff/pending`: what is not met yet, with its figure
