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

*The routed `rast_tile` (run 06).*

**Status: not signed off.** The tile is routed to GDS by the committed flow
and passes 25 of its 26 sign-off checks; the one failure is a slew on 14
scan-enable pins (run 06). The engine is placed with positive setup slack
at SS on the frozen RTL (run 08), but its clock tree, routing and GDS are
not done, so it has not been signed off. Layout figures come from the runs named in the table;
bench, coverage and mutant figures from commit db34513.

The RTL is frozen at commit db34513. Later RTL changes need a reason
from a report, a review finding or a failing test. The outlines are:

| Level | Width | Height | Area |
|---|---|---|---|
| `rast_tile` | 88.56 um | 88.56 um | 7,842.9 um2 |
| `rast_engine` | 434.43 um | 251.64 um | 109,320.0 um2 |

## Targets and results

The table compares each target of the specification with the latest
measurement and names the run that gave it (records in `runs/`). Bench,
coverage and mutant figures come from `signoff run` on commit db34513.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS, tile | 888.9 ps, slack >= 0 | +12.0 ps setup at SS, +9.8 ps hold at FF, signed off with extracted parasitics | run 06 |
| Clock at SS, engine | 888.9 ps, slack >= 0 | +20.8 ps at placement on the frozen RTL; no clock tree meets the plan yet | runs 08, 07 |
| Footprint rate | >= 97% | 101.07% (`TILE_PIXELS` = 8) | bench, workload |
| Footprint to coverage | <= 28 cycles | 17 cycles in the workload, 21 worst over all runs | bench |
| West to east | <= 3 cycles | 3 cycles in every run | bench |
| Coverage of the RTL | >= 90% lines and branches | 100% and 100% at both levels | CI |
| Mutants caught | 85% of 30, 70% of 20 | tile 28/30 and 18/20, engine 28/30 and 16/20 | CI |
| Tile utilization | 58%, square | 58.48% placed, 88.56 x 88.56 um | run 06 |
| Engine outline | about 1.7:1 | 434.43 x 251.64 um (1.73:1) | run 05 |
| Channels between tiles | <= 10 um | 6.048 um between columns, 6.000 between rows, 6.264 east | run 05 |
| Identical pin offsets | stream west/east, broadcast south/north | 335 of 335 stream pairs, 313 of 313 broadcast pairs | runs 05, 06 |
| Free M7 tracks | >= 1/3 | 35.0% in corridors at placement; not measured routed | run 05 |
| SLVT share | <= 35% each level | tile 0.5%, engine 5.7% at placement | runs 05, 06 |
| Scan chains | <= 1,500 flops, flushed | tile 799 and 800, flushed; engine stitched (16 to 23 at 1,500), flushed on the placed netlist only | run 06 |
| Static IR drop | 0.5% tile, 1.5% engine | tile 0.204% VDD, 0.184% VSS; engine not measured | run 06 |
| Clock insertion, skew | <= 595 ps, <= 100 ps | tile mean 250 ps, port skew 33.3 ps; engine trees so far 455 to 1076 ps at the top's registers, spread 384 to 401 ps | runs 06, 07 |
| Liberty against flat timing | within 10 ps | tile views off by up to 34.8 ps at SS; engine views not written | run 06, pending |
| X after reset | no unknown control output | 5 of 5 Icarus runs pass | `make check-xcheck` |
| Sign-off | SIGNOFF PASS at both levels | tile FAIL (electrical slew only); engine not run | run 06 |

## Open and closed

Closed in this state of the repository: the specification, interface
description and review table (R1 to R9, S1 to S5 and V1); the reference
model and the self-checking testbench (twelve runs, all passing at both
levels, with coverage and mutants in CI); the RTL of both levels at
`TILE_PIXELS` = 8, frozen at db34513; constraints for `func` and `shift`;
the flow of both levels through placement, within 5% of the period at SS;
the tile's flow to GDS, LEF and Liberty at three corners; `make signoff`;
the project's own checks, each with a self-test.

Open, with their reasons (each stands in `signoff/pending` with its
figure):

- Engine clock tree (run 07). Every tree built so far is far slower than
  the plan's 290 ps to the tile pins: the stock tree with the SRAMs and
  tiles taken off the clock reached the top's registers at 455 to 840 ps at
  SS, and trees balanced branch by branch put the latest register at over
  1 ns with setup misses on clock-gate enables. The next tree needs a
  planned trunk on the upper layers. Routing, GDS and the engine's full
  sign-off wait on it, and with them flat timing, the engine's views, its
  scan flush on the routed netlist and its layout check.
- Tile slew: 14 scan-enable pins at up to 0.3496 ns against 0.32 ns after
  routing (run 06); the next run repairs slew with a margin before routing.
- Liberty views: the tile's views miss the 10 ps tolerance (34.8 ps at
  SS), because the view writer gives early arcs the late value and the
  views carry no 5% derate on setup and hold. The output-load part is fixed
  in the constraints (e9fe2e4) but not yet rebuilt.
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
| `make rast_engine-place` | Engine placement, after the tile's views |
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
