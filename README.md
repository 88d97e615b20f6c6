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

**Status: the tile is signed off; the engine is not.** `rast_tile` is
routed to GDS by the committed flow and `signoff run` ends
`SIGNOFF PASS rast_tile: 26 passed` (run 09, commit f14fea9). The engine
carries the planned clock tree of the specification, section 7.4, with
its SRAM clocks leading their registers (run 12, commit 169919e), and
passes global route with no overflow. Its repair there, on global-route
parasitics, leaves -46.3 ps setup and +13.0 ps hold (run 13, commit
dfb3f9e). It is routed in detail with no DRC or antenna violation
(run 13). Extracted, the routed engine misses setup by 91.2 ps and hold
by 35.3 ps before its ECO, which had not ended when this state was
recorded. The engine has not been signed off. Layout figures come from the runs
named in the table: the tile's from run 09 (commit f14fea9), the engine's
from runs 11 to 13 (commits f43560c, 169919e and dfb3f9e); bench,
coverage and mutant figures from the tile's sign-off of run 09 on the RTL
of commit db34513 and, for the engine, from `signoff run --only
lock,design,bench,coverage,mutants` on the RTL of commit 72ccd09, run
again in run 13 with the same figures.

The RTL was frozen at commit db34513. Commit 72ccd09 changed the stream,
the output FIFO and the configuration queue, each for a clock-gate enable
that the tree-stage report of run 10 showed short (up to 166 ps): the
stream's entry gates no longer take the valid pin, the held beats no
longer take the freshness and reset terms, the FIFO's skid register no
longer takes `cov_ready`, and the queue compares tags with the retire
pointer of the cycle before, from registers. Later RTL changes need a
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
| Clock at SS, engine | 888.9 ps, slack >= 0 | -91.2 ps setup, -35.3 ps hold on the routed database before ECO (extracted); -46.3 and +13.0 ps estimated at global route | run 13 |
| Footprint rate | >= 97% | 101.07% (`TILE_PIXELS` = 8) | bench, workload |
| Footprint to coverage | <= 28 cycles | 17 cycles in the workload, 21 worst over all runs | bench |
| West to east | <= 3 cycles | 3 cycles in every run | bench |
| Coverage of the RTL | >= 90% lines and branches | 100% and 100% at both levels | CI, run 09 |
| Mutants caught | 85% of 30, 70% of 20 | tile 28/30 and 18/20 (run 09); engine 28/30 and 17/20 (RTL of 72ccd09) | CI, run 09 |
| Tile utilization | 58%, square | 58.90% placed in an 86.40 um square core (within the rounding band) | run 09 |
| Engine outline | about 1.7:1 | 441.126 x 259.470 um (1.70:1) | run 11 |
| Channels between tiles | <= 10 um | 6.048 um between columns, 6.000 between rows, 6.048 east (floorplan log) | run 11 |
| Identical pin offsets | stream west/east, broadcast south/north | 335 of 335 stream pairs, 313 of 313 broadcast pairs | runs 11, 09 |
| Free M7 tracks | >= 1/3 | 35.1% in corridors at placement; not measured routed | run 11 |
| SLVT share | <= 35% each level | tile 0.4% routed, engine 7.2% after global route | runs 09, 13 |
| Scan chains | <= 1,500 flops, flushed | tile 799 and 800, flushed on the routed netlist; engine stitched (16 to 23 at 1,500), flushed on the placed netlist only | runs 09, 08 |
| Static IR drop | 0.5% tile, 1.5% engine | tile 0.202% VDD, 0.184% VSS; engine not measured | run 09 |
| Clock insertion, skew | <= 595 ps, <= 100 ps | tile mean 250.3 ps, port skew 32.7 ps; engine tree: tile pins 247.0 to 258.1 ps, the top's registers 467.5 to 551.0 ps by estimate at SS (three clocked up to 50 ps early on purpose); not measured routed | runs 09, 11 |
| Liberty against flat timing | within 10 ps | tile views off by up to 25.7 ps at SS; engine views not written | run 09, pending |
| X after reset | no unknown control output | 5 of 5 Icarus runs pass | `make check-xcheck` |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; engine not run | run 09 |

## Open and closed

Closed in this state of the repository: the specification, interface
description and review table (R1 to R9, S1 to S5 and V1); the reference
model and the self-checking testbench (twelve runs, all passing at both
levels, with coverage and mutants in CI); the RTL of both levels at
`TILE_PIXELS` = 8, frozen at db34513 and changed at 72ccd09 for the
reasons above; constraints for `func` and `shift`;
the tile from RTL to GDS, LEF and Liberty at three corners, signed off
(run 09); the engine's flow through its detailed route; `make signoff`; the
project's own checks, each with a self-test.

Open, with their reasons (each stands in `signoff/pending` with its
figure):

- Engine timing (run 13). Extracted, the routed engine misses setup by
  91.2 ps (TNS -1,035 ps) and hold by 35.3 ps (TNS -3,092 ps). At global
  route the worst path ran from the stream's oldest-entry register through
  three placement buffers of 40 to 77 loads and two hold buffers into a
  primitive-buffer SRAM's write data, and two clock-gate enables from
  `cov_ready` missed by 20.4 ps. The routed paths have not been read yet.
- Engine routing. The detailed route of run 13 ended with no DRC or
  antenna violation. Its ECO against the routed tile's views had not ended
  when this state was recorded. Fill, GDS, the engine's views and its full
  sign-off have not run, and with them flat timing of the hierarchy, the
  Liberty views of the engine, the engine's scan flush on the routed
  netlist and its layout check.
- Repair at global route is slow at the engine's size, since each move
  routes its nets again: 15 to 27 s a setup move, and the hold pass on
  global-route parasitics kept buffering toward its 15 ps margin for 35
  minutes after its slack was positive (run 13).
- Liberty views: the tile's views miss the 10 ps tolerance by up to
  25.7 ps at SS (run 09). `write_timing_model` sets the derates aside, so
  the setup and hold arcs lack their 5% share, and it writes each
  clock-to-output arc at its max value. A trial writer outside the flow
  folds the share into the check arcs and writes a second library with
  the min clock-to-output for `read_liberty -min`; the model check then
  measured 4.8, 3.0 and 2.2 ps at SS, TT and FF on the same routed
  netlist. It changes the inputs of every stage of both levels, so it is
  not in the flow yet. `signoff` times a top by one Liberty file a corner
  and does not judge a block's views against its layout, so the project's
  flat timing stands in for the hold of the tile's outputs at the top.
- Flat shift-mode timing cannot run: OpenSTA passes no clock edge through a
  clock gate whose test enable is held at 1. Sign-off's own shift timing of
  each level stands in.
- The engine holds 12,495 flops, so its own eight chains sit exactly at the
  1,500-flop limit and 495 flops run ahead of the tiles' chains.
- Mutants left alive, each judged unreachable or without a difference that
  the specification forbids: the carry -1 flag entry (a sum of exactly
  -2^31 cannot occur), clock-gate enables stuck at 1 (power only),
  `test_mode` stuck at 0, the input buffer's full test (a legal sender
  never overruns it), the output FIFO's bypass (latency +2, inside the
  bound), and a tile's `bc_out_valid` during reset, which the engine's
  ports cannot see.
- After `rst_n`, a footprint may lag the arrival count by at most 28,671
  primitives (interface 7.2), a limit that the one-sided compares add.
- The engine's route, final and view scripts and its clock-tree repair step
  repeat much of the shared scripts (found by the duplicate check); they
  were not merged, because merging them would change the shared scripts'
  hashes and rebuild the signed-off tile.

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

Each `check-*` target has a `*-selftest` twin that runs it on broken inputs
and passes only when the check fails. `build/` is not committed; every
result is rebuilt from committed files, and a stage is redone only when the
content of its inputs changes. Runs repeat exactly at a fixed `THREADS`.

## Documents

- `doc/specification.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats and every rule seen at the ports
- `doc/design_review.rst`: faults found in the plan and in verification, and the runs that cover them
- `runs/runs.rst`: the table of runs and a record of each
- `signoff/pending`, `tb/pending`: what is not met yet, with its figure
