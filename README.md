# Cahors-RAST

Cahors-RAST is the programmable-sample-position multisample rasterizer of a
desktop GPU's graphics cluster. Each engine takes triangle edge equations
from setup and 4x4-pixel footprints from its coarse rasterizer, evaluates the
three edge functions at every sample with the top-left rule, and sends
per-sample coverage with a centroid for each pixel to shader dispatch. It is
hardened on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as an arrayable hard
macro: eight `rast_tile` partitions, one per sample index, under the
`rast_engine` top with seven SRAMs.

<img src="runs/img/engine_run16_route.png" width="480" alt="routed rast_engine">

*The routed `rast_engine`, 441.1 x 259.5 um, with its eight tiles and seven SRAMs (run 16, before its ECO).*

## Status

The tile is signed off. `signoff run` ends `SIGNOFF PASS rast_tile: 27
passed` on the layout of run 09 (commit f14fea9), and again in run 14
(commit 9a06685) with the tile's own bench added. The engine went through
its first full sign-off in run 14 (commit 25e1a30), on the routed database
of run 13 (commit dfb3f9e) because its ECO stage did not end. It ends
`SIGNOFF FAIL rast_engine: 22 passed; failed: equiv, rtl, ir, drc, slack,
clocks, electrical`.

Since run 14, commits 2caba0e and 169a533 changed the constraints, the
equivalence setup and the Liberty views, 7d30b03 and d582fd6 the stream's
RTL, 3ecfce7 and d582fd6 the supply grid and clock tree, and 7c0906b,
84de7c9 and bdfec6b the ECO, each for a miss of run 14. Run 15 rebuilt the
engine with them to global route (commit d582fd6, repeated exactly at
456d8aa), and an ECO trial with bdfec6b on run 14's database routed with
no violation. Commit c984c4d then reordered the engine's scan chains along
the clock tree, and 246a5fb lets flat shift-mode timing pass the clock
through the clock gates. Run 16 (commit c984c4d) rebuilt both levels and
routed the engine in detail with no violation. Extracted before any ECO,
it misses setup by 105.3 ps on the `rst_n` input's long wire and hold by
40.0 ps where two clock trunks hold long-wire buffers; the next setup
endpoint misses by 21.7 ps (record 16). The tile's sign-off at
commit 41124db ends `SIGNOFF PASS rast_tile: 27 passed`.

None of these changes has been signed off. Only SIGNOFF PASS at every
level, in one run of `make signoff` with the project's checks passing,
counts as signed off. **The design is not signed off.**

The RTL was frozen at commit db34513. Commit 72ccd09 changed the stream,
the output FIFO and the configuration queue, each for a clock-gate enable
that the tree-stage report of run 10 showed short (up to 166 ps). The
stream's entry gates no longer take the valid pin, the held beats no
longer take the freshness and reset terms, the FIFO's skid register no
longer takes `cov_ready`, and the queue compares tags with the retire
pointer of the cycle before, from registers. Commit 7d30b03 keeps the
stream's local index and a one-hot local select in registers, since flat
timing of run 14 read -82.5 ps at SS from the stream's oldest-entry
register into the primitive buffer's SRAM write data. Commit d582fd6 takes
the stream's capture select from registers, since the clock-tree stage of
run 15's first start clocked two stream registers 165 and 94 ps early for
the entry gates' enables. Each carries an assertion that holds the new
registers equal to the logic that they replace. Later RTL changes need a
reason from a report, a review finding or a failing test.

The outlines of the two levels are given below.

| Level | Outline | Area |
|---|---|---|
| `rast_tile` | 88.56 x 88.56 um | 7,842.9 um2 |
| `rast_engine` | 441.126 x 259.470 um | 114,459.0 um2 |

## Targets and results

The table compares each target of the specification with the latest
measurement, with the run and commit that gave it (records in `runs/`). For
bench and CI figures the commit is that of the RTL: 72ccd09 in the
sign-offs of run 14, d582fd6 in `make ci`.

| Target | Specification | Measured | Source | Commit |
|---|---|---|---|---|
| Clock at SS, tile | 888.9 ps, slack >= 0 | +15.9 ps setup at SS, +9.2 ps hold at FF, signed off with extracted parasitics (layout repeated in run 16, signed off again at 41124db) | runs 09, 16 | f14fea9, 41124db |
| Clock at SS, engine | 888.9 ps, slack >= 0 | -89.0 ps setup at SS, -35.3 ps hold at FF in the sign-off of the routed database without ECO (45 and 356 endpoints); the ECO's own estimate -14.5 and +8.0 ps, not routed; the rebuilt engine's global route -3.0 and +14.2 ps by the resizer's estimate; run 16's routed database, extracted before ECO, -105.3 and -40.0 ps (not a sign-off) | runs 14, 15, 16 | 25e1a30, d582fd6, c984c4d |
| Footprint rate | >= 97% | 101.07% (`TILE_PIXELS` = 8) | bench, workload | 72ccd09, d582fd6 |
| Footprint to coverage | <= 28 cycles | 17 cycles in the workload, 21 worst over all runs | bench | 72ccd09, d582fd6 |
| West to east | <= 3 cycles | 3 cycles in every run | bench | 72ccd09, d582fd6 |
| Coverage of the RTL | >= 90% lines and branches | 100% and 100% at both levels | CI, run 14 | 72ccd09, d582fd6 |
| Mutants caught | 85% of 30, 70% of 20 | tile 28/30 and 18/20; engine 28/30 and 17/20 | CI, run 14 | 72ccd09, d582fd6 |
| Tile utilization | 58%, square | 58.90% placed in an 86.40 um square core (within the rounding band) | run 09 | f14fea9 |
| Engine outline | about 1.7:1 | 441.126 x 259.470 um (1.70:1) | run 11 | f43560c |
| Channels between tiles | <= 10 um | 6.048 um between columns, 6.000 between rows, 6.048 east to the core edge | run 14 | 25e1a30 |
| Identical pin offsets | stream west/east, broadcast south/north | 335 of 335 stream pairs (routed engine and its abstract), 313 of 313 broadcast pairs | runs 14, 09 | 25e1a30, f14fea9 |
| Free M7 tracks | >= 1/3 | 82.8% of the engine's M7 tracks free in the routed database, 34.9% in its abstract; the grid of commit 3ecfce7 blocks 34.8% of them by design, not yet routed | run 14 | 25e1a30 |
| SLVT share | <= 35% each level | tile 0.4%, engine 7.2% routed | runs 09, 14 | f14fea9, 25e1a30 |
| Scan chains | <= 1,500 flops, flushed | tile 799 and 800, engine 24 chains of 25,290 flops (16 to 23 at 1,500), each flushed on the routed netlists | runs 09, 14 | f14fea9, 25e1a30 |
| Static IR drop | 0.5% tile, 1.5% engine | tile 0.202% VDD, 0.184% VSS; engine 3.59% VDD, 3.87% VSS (fails) | runs 09, 14 | f14fea9, 25e1a30 |
| Clock insertion, skew | <= 595 ps, <= 100 ps | tile mean 250.3 ps, port skew 32.7 ps; engine with its tiles 612.7 ps latest and 176.5 ps spread over all registers at SS (fails); port skew 58.0 ps against 44.4 (fails) | runs 09, 14 | f14fea9, 25e1a30 |
| Liberty against flat timing | within 10 ps | tile views of run 09 off by up to 25.7 ps at SS, engine views of run 14 by up to 78.3 ps; the tile's views from the committed writer, on the same routed tile: 4.8, 3.0 and 2.2 ps at SS, TT and FF (pass) | runs 09, 14, pending | f14fea9, 25e1a30; writer 169a533 |
| X after reset | no unknown control output | 5 of 5 Icarus runs pass | `make check-xcheck` | not recorded |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 passed, also at 41124db with the outline goal); engine SIGNOFF FAIL (22 passed; failed equiv, rtl, ir, drc, slack, clocks, electrical) | runs 09, 14, 16 | f14fea9, 25e1a30, 41124db |

## Open

Each miss stands with its figure in the pending list of the sign-off, and
its cause, fix and what remains are in the Open items section of the runs
table.

- Engine ECO, final views and second full sign-off, after run 16's detailed route; the fixes that record 16 names.
- Engine setup, hold and slew of run 14, with their fixes not yet routed.
- Engine clock tree: clock-pin slew, port skew, insertion delay and spread of run 14.
- Engine static IR drop and the `M6.AUX.3` DRC markers of run 14, with the grid of commit 3ecfce7 not yet measured.
- Engine Liberty views from the committed writer, not yet written.
- Flat shift-mode timing and the scan flush of the reordered chains, not yet run on a routed engine.
- Mutants left alive, the reset lag limit, the engine's chains at the 1,500-flop limit and the duplicate scripts not merged.

## Using the repository

The project needs the machine's tools: `signoff` (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU
make and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The main commands are listed below.

| Command | What it does |
|---|---|
| `make ci` | Testbench, coverage and mutants at both levels, the tile through global placement with its checks, early sign-off of both levels, floorplan checks |
| `make signoff` | Every level from RTL to GDS and views, `signoff run` on each, then the project's checks, except flat shift-mode timing, with their self-tests (hours, outside CI) |
| `make handoff` | Each level's hand-off in `build/<level>/handoff/` (one level: `make rast_tile-handoff`, `make rast_engine-handoff`) |
| `make rast_tile-final-views` | Tile from RTL to GDS, LEF and Liberty at SS, TT and FF |
| `make rast_tile-early-views` | Tile to global route and the early views that the engine is placed, clocked and routed against |
| `make rast_engine-place` | Engine placement, after the tile's early views |
| `make check-xcheck` | Four-state reset simulation of both levels (Icarus) |
| `make check-scan-flush-tile`, `check-scan-flush-engine` | Scan shift simulation through every chain of the routed netlists |
| `make check-flat-timing`, `check-flat-timing-shift` | Flat timing of the hierarchy in each mode |
| `make check-models`, `check-clock-tree` | Liberty views against flat timing, insertion delay and skew |
| `make check-layout-tile`, `check-layout-engine` | Utilization, channels, pin offsets, SLVT share and free M7 tracks |
| `signoff run signoff/rast_engine.toml --only design,bench` | The testbench on the RTL |
| `python3 model/make_cases.py` | Regenerates `tests/cases/` from the reference model |
| `python3 flow/ir_map.py VOLTAGES PNG --rail 0.7 --vdd 0.7` | Static IR-drop map from a voltage file of the `ir` check |

The self-test targets (`check-timing-selftest`, `check-scan-selftest`,
`check-xcheck-selftest`, `check-layout-selftest`, `check-floorplan-selftest`)
run the checks on broken inputs and pass only when they fail. `build/` is
not committed. Every result is rebuilt from committed files, a stage is
redone only when the content of its inputs changes, and runs repeat exactly
at a fixed `THREADS`.

## Hand-off

`make handoff` copies what the final stage and views wrote, rebuilds
nothing, and stops when an input is missing or older than the final
database. No hand-off has been built on the current commit yet. Each
level's folder holds:

- the GDS with fill and the LEF abstract
- the final netlist without and with supply pins (`<level>.v`, `<level>_pg.v`)
- the SPEF of the level's own nets
- the SDC of each mode (`func`, `shift`), as the sign-off reads them
- Liberty models, max and min, at SS, TT and FF
- a `MANIFEST` with the commit, the database that the final stage filled and the SHA-256 of every file

## Documents

- `doc/specification.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats and every rule seen at the ports
- `doc/integration.rst`: integration notes for chip integration
- `doc/design_review.rst`: faults found in the plan and in verification, and the runs that cover them
- `runs/runs.rst`: the table of runs, the open items and a record of each run
- `signoff/pending`: what is not met yet, with its figure
