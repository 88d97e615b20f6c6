# Cahors-RAST

Cahors-RAST is the programmable-sample-position multisample rasterizer of a
desktop GPU's graphics cluster. Each engine takes triangle edge equations
from setup and 4x4-pixel footprints from its coarse rasterizer, evaluates the
three edge functions at every sample with the top-left rule, and sends
per-sample coverage with a centroid for each pixel to shader dispatch. It is
hardened on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as an arrayable hard
macro: eight `rast_tile` partitions, one per sample index, under the
`rast_engine` top with seven SRAMs.

<img src="runs/img/engine_run26f_final.png" width="480" alt="final rast_engine">

*The final `rast_engine` with fill, 441.1 x 259.5 um, with its eight tiles and seven SRAMs (run 26f, commit 5484c27).*

## Status

**The present netlist is signed off at both levels on one build folder,
but not yet by one `make signoff` from an empty build folder**, which is
what counts as the design's sign-off (pending row `clean-make-signoff`).
Run 26f's engine ended `SIGNOFF PASS rast_engine: 29 passed` and the tile,
on the same build folder, `SIGNOFF PASS rast_tile: 27 passed`, both with
the locked limits compared (record 26). Every project check of both
levels and every self-test passed on that build folder (record 26).
That folder's stages up to the engine's third ECO pass were built by
earlier `make signoff` runs (runs 24 to 26) and found current by their
content stamps. There is no release. This README's figures come from the
runs that each row names; its text is that of commit 3edd958 and later.

- RTL: the configuration queue keeps four packets in a ring of slots
  (three after the head beside the packet in force, four after a reset).
  A hold of the stream by a full ring or by a fifth packet ends with the
  next footprint or marker, which the rules of the coarse rasterizer
  (Interface Description, section 5.2) make due: a marker at the lead
  bound while the next footprint waits for it, and the once-only markers
  again after each end of `rst_n` (design review V5). A slot's samples are
  written in the cycle after the accept, under a registered enable, and a
  primitive is written with 255 unretired. The assertion `one_needed`
  holds only while a footprint is at the head (V6). The engine's bench
  passes 15 of 15 at 8fb5413, with the cases `marker_again`,
  `lead_packets`, `lead_ring` and `idle_data` and random `fp_data` in idle
  cycles; coverage and mutants (the same six survivors) pass at 76ecf5c
  and again in the sign-offs of runs 26c (e6010d5) and 26f (55916a9). The netlist is that of
  9a51311, since later RTL commits change only checks. CI passed on clean
  clones at 6329fec, 0fd326e and 33b0ac1 (7 of 7 each).
- Tile: unchanged by that RTL and signed off. `make signoff` from an empty
  build folder (run 23, flow of commit f1d08eb) rebuilt it to the same
  figures as runs 09 and 16 (+15.9 ps setup, +9.2 ps hold) and ended
  `SIGNOFF PASS rast_tile: 26 passed`; its own checks passed. Runs 24,
  25 and 26 repeated its sign-off and checks with the same result, and
  its sign-off beside run 26f, with the locked limits compared, ended
  `SIGNOFF PASS rast_tile: 27 passed` and recorded its figures (6329fec).
- Engine: signed off on run 26f's layout (record 26), the present
  netlist, `SIGNOFF PASS rast_engine: 29 passed` at +6.0 ps setup at SS
  and +1.3 ps hold at FF, clock-pin slew 56.7 ps at TT (limit 60), IR
  1.08% VDD and 1.11% VSS, with its figures recorded in
  `runs/signoff.csv`. The capture-skew stage after the third ECO pass
  (flow/rast_engine/capture_skew.tcl) delays the clocks of the last
  failing capture registers within a 95 ps spread (47ccf04), gives the
  slowest clock gates `ICGx5` or, over 95 ps of slew at SS, `ICGx8DC`
  (6414c40, 5484c27), and puts a repeater on a data wire of a failing
  path slower than 80 ps (acd3ca0; one wire of 93.3 ps). The project's
  checks on that engine passed: flat timing (+5.9 ps, +1.3 ps; shift
  +1.3 ps hold), clock tree (92.3 ps spread, 560.2 ps latest at SS),
  models (9.3, 3.3, 4.4 ps), pair timing (+301.8 ps, +38.2 ps), layout
  (SLVT 10.2%, M7 free 34.5%) and scan flush (24 chains). Runs 26c to 26e
  before it failed, in turn, on clock-pin slew and spread, on -9.3 ps
  setup, and on clock-pin slew below one `ICGx5` (record 26).
- Earlier engine layouts: run 22's, of the RTL before f670e91, passed its
  sign-off (`SIGNOFF PASS rast_engine: 29 passed`, +11.1 ps, +6.9 ps,
  record 22) with a first ECO pass taken from an older run's database.
  Run 23, from an empty build folder, stopped at the threshold swaps
  after its second ECO pass, and its third pass (23b) reached the final
  stage at +10.2 ps and +10.5 ps with no sign-off. Runs 24 and 25 (records
  24 and 25) routed the four-packet queue; run 25's ECO passes read
  -81.5, -47.2 and -39.2 ps on their extractions, because the ECO's sizing
  judges the nets that it touches on a placement estimate that was 100 to
  120 ps too fast on the collector's long paths (record 26).

The figures below are those of run 26f for the engine (the present
netlist) and of runs 09, 16, 23 and 26f's tile sign-off for the tile,
unless a row names another run. The engine's flow finds the queue's slots and gates by
query, so no ECO script changed for the new RTL; the capture-skew stage
(flow/rast_engine/capture_skew.tcl, from commit 14d7d43, as of 5484c27)
runs after the last ECO pass, and no script is left unused.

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
registers equal to the logic that they replace. Commits f670e91 and
a714150 replace the queue's two packets by a ring of four (a failing test
of a lost marker and of the lead bound, design review V2) and stop the
assertions in scan shift (V3); commit 3f8dd5d registers the ring's
same-tag compares, since run 24's tree stage read -65.8 ps at the slot
gates' enables behind them (same_tag_in_step holds them equal). Commit
80e8601 writes the slots' samples a cycle after the accept from a
registered enable (run 24's first ECO pass, -30.7 ps at the slot gates'
copies; samples_settled states that no broadcast reads them early), and
9a51311 mends the ring's room (V4, a failing test). Commit 890b801 moves
the assertion `one_needed` into the engine's checks (V6), which leaves the
netlist unchanged. Later RTL changes need a reason from a report, a review
finding or a failing test.

The outlines of the two levels are given below.

| Level | Outline | Area |
|---|---|---|
| `rast_tile` | 88.56 x 88.56 um | 7,842.9 um2 |
| `rast_engine` | 441.126 x 259.470 um | 114,459.0 um2 |

## Targets and results

The table compares each target of the specification with the latest
measurement, with the run and commit that gave it (records in `runs/`). For
bench and CI figures the commit is that of the RTL: 72ccd09 in the
sign-offs of run 14, d582fd6 in run 17's sign-off and in `make ci`.

| Target | Specification | Measured | Source | Commit |
|---|---|---|---|---|
| Clock at SS, tile | 888.9 ps, slack >= 0 | +15.9 ps setup at SS, +9.2 ps hold at FF, signed off with extracted parasitics (layout repeated in runs 16 and 23, signed off again at 41124db and in run 23's `make signoff`) | runs 09, 16, 23 | f14fea9, 41124db, f1d08eb |
| Clock at SS, engine | 888.9 ps, slack >= 0 | present netlist: +6.0 ps setup at SS, +1.3 ps hold at FF, signed off (36 of 36 slack items); flat timing +5.9 ps setup at SS, +1.3 ps hold at FF (func; shift +1.3 ps hold); run 22 (earlier RTL): +11.1 ps, +6.9 ps | runs 26f, 22 | 5484c27, 9f3a049 |
| Footprint rate | >= 97% | 102.23% (`TILE_PIXELS` = 8) with the ring's 256th write mended (101.07% before) | bench, workload | 7bf21fb (101.07%: 72ccd09, d582fd6, 3f8dd5d) |
| Footprint to coverage | <= 28 cycles | 17 cycles in the workload, 21 worst over all runs | bench | 72ccd09, d582fd6 |
| West to east | <= 3 cycles | 3 cycles in every run | bench | 72ccd09, d582fd6 |
| Coverage of the RTL | >= 90% lines and branches | 100% and 100% at both levels (engine 716 lines, 208 branches) | CI, run 14; sign-off's coverage check | 72ccd09, d582fd6, 7bf21fb |
| Mutants caught | 85% of 30, 70% of 20 | tile 28/30 and 18/20; engine 27/30 and 17/20 with the four-packet queue (28/30 before), the same survivors at 7bf21fb | CI, run 14; sign-off's mutants check | 72ccd09, d582fd6, 3487d19, 7bf21fb |
| Tile utilization | 58%, square | 58.90% placed in an 86.40 um square core (within the rounding band) | run 09 | f14fea9 |
| Engine outline | about 1.7:1 | 441.126 x 259.470 um (1.70:1) | run 11 | f43560c |
| Channels between tiles | <= 10 um | 6.048 um between columns, 6.000 between rows, 6.048 east to the core edge | run 14 | 25e1a30 |
| Identical pin offsets | stream west/east, broadcast south/north | 335 of 335 stream pairs (routed engine and its abstract), 313 of 313 broadcast pairs | runs 14, 09 | 25e1a30, f14fea9 |
| Free M7 tracks | >= 1/3 | 34.5% of the engine's M7 tracks free in its abstract, 78.5% in the final database | run 26f | 5484c27 |
| SLVT share | <= 35% each level | tile 0.4%, engine 10.2% | runs 09, 26f | f14fea9, 5484c27 |
| Scan chains | <= 1,500 flops, flushed | tile 799 and 800, engine 24 chains (the engine's own eight at 1,500, the rest reordered along the tree), each flushed on the final netlists | runs 09, 26f | f14fea9, 5484c27 |
| Static IR drop | 0.5% tile, 1.5% engine | tile 0.202% VDD, 0.184% VSS; engine 1.08% VDD, 1.11% VSS in run 26f's sign-off (run 22: 1.08% and 1.01%; run 19: 1.96% and 1.80%) | runs 09, 26f | f14fea9, 5484c27 |
| Clock insertion, skew | <= 595 ps, <= 100 ps | run 26f (present netlist): engine with its tiles 560.2 ps latest and 92.3 ps spread at SS, 80.8 ps at FF (project check); sign-off: clock-pin slew 56.7 ps at TT (limit 60), skew 89.0 ps, port skew 41.7 ps; tile mean 250.3 ps, port skew 32.7 ps | runs 09, 26f | f14fea9, 5484c27 |
| Liberty against flat timing | within 10 ps | tile 4.8, 3.0 and 2.2 ps at SS, TT and FF (pass); engine 9.3, 3.3 and 4.4 ps from the flat hierarchy (pass; run 22: 6.1, 4.5 and 4.8 ps) | runs 14, 26f | writer 169a533, flat writer of record 22 |
| X after reset | no unknown control output | 5 of 5 Icarus runs pass | `make check-xcheck` | not recorded |
| Sign-off | SIGNOFF PASS at both levels in one `make signoff` | present netlist on one build folder: tile SIGNOFF PASS (27 passed, lock compared), engine SIGNOFF PASS (29 passed, lock compared); not yet from one `make signoff` from an empty build folder, whose last try (run 23) stopped at the engine's threshold swaps; earlier: tile SIGNOFF PASS in runs 09, 16, 23 and 24, engine SIGNOFF PASS (29 passed) in run 22 of the RTL before f670e91 | runs 26f, 23, 22 | 5484c27, f1d08eb, 9f3a049 |

## Open

Each miss stands with its figure in the pending list of the sign-off, and
its cause, fix and what remains are in the Open items section of the runs
table.

- No `make signoff` from an empty build folder has reached both sign-offs (pending row `clean-make-signoff`). The present netlist's sign-offs (run 26f) ran on a build folder whose stages up to the engine's third ECO pass came from runs 24 to 26. A run from an empty folder takes about eight hours, longer than a session. No release.
- Mutants left alive (in the new queue, one that widens the count code of slot 0 changes no port; only the RTL assertion `count_in_step` sees it, and the mutation run compiles without assertions), the reset lag limit, the engine's chains at the 1,500-flop limit and the duplicate scripts not merged.

## Using the repository

The project needs the machine's tools: `signoff` (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU
make and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The main commands are listed below.

| Command | What it does |
|---|---|
| `make ci` | Testbench, coverage and mutants at both levels, the tile through global placement with its checks, early sign-off of both levels, floorplan checks |
| `make signoff` | Every level from RTL to GDS and views, `signoff run` on each, and the project's checks with their self-tests, in lanes side by side at pinned thread counts (tile 8, then 3 beside the engine; engine 12; engine sign-off 10); each sign-off records its figures in `runs/signoff.csv`; about eight hours, outside CI |
| `make handoff` | Each level's hand-off in `build/<level>/handoff/` (one level: `make rast_tile-handoff`, `make rast_engine-handoff`) |
| `make rast_tile-final-views` | Tile from RTL to GDS, LEF and Liberty at SS, TT and FF |
| `make rast_tile-early-views` | Tile to global route and the early views that the engine is placed, clocked and routed against |
| `make rast_engine-place` | Engine placement, after the tile's early views |
| `make check-xcheck` | Four-state reset simulation of both levels (Icarus) |
| `make check-scan-flush-tile`, `check-scan-flush-engine` | Scan shift simulation through every chain of the routed netlists |
| `make check-flat-timing`, `check-flat-timing-shift` | Flat timing of the hierarchy in each mode |
| `make check-models`, `check-clock-tree` | Liberty views against flat timing, insertion delay and skew |
| `make check-pair-timing` | Two abutted engines with their tiles timed flat: setup at SS and hold at FF across the stream hop and the credit return |
| `make check-layout-tile`, `check-layout-engine` | Utilization, channels, pin offsets, SLVT share and free M7 tracks |
| `signoff run signoff/rast_engine.toml --only design,bench` | The testbench on the RTL |
| `python3 model/make_cases.py` | Regenerates `tests/cases/` from the reference model |
| `python3 flow/ir_map.py VOLTAGES PNG --rail 0.7 --vdd 0.7` | Static IR-drop map from a voltage file of the `ir` check |

The self-test targets (`check-timing-selftest`, `check-pair-selftest`, `check-scan-selftest`,
`check-xcheck-selftest`, `check-layout-selftest`, `check-floorplan-selftest`)
run the checks on broken inputs and pass only when they fail. `build/` is
not committed. Every result is rebuilt from committed files, a stage is
redone only when the content of its inputs changes, and runs repeat exactly
at a fixed `THREADS`.

## Hand-off

`make handoff` copies what the final stage and views wrote, rebuilds
nothing, and stops when an input is missing or older than the final
database. Both levels' hand-offs were last built from run 26f's
signed-off final databases and views, in the clean clone of that run at
commit 7ab77e4 (`make handoff`, record 26); the engine's filled database
is that of its threshold-swap stage. Neither is a release. Each level's
folder holds:

- the GDS with fill and the LEF abstract
- the final netlist without and with supply pins (`<level>.v`, `<level>_pg.v`)
- the SPEF of the level's own nets
- the SDC of each mode (`func`, `shift`) at each corner, as the sign-off reads them, with the port budgets' reference register named in place of the sign-off's helper, so that each file stands alone (a second session must give every port the same slacks)
- Liberty models, max and min, at SS, TT and FF
- the scan chains traced in the final netlists, with ports, lengths, inversions and flops in shift order (`<level>_scan_chains.txt`)
- a `MANIFEST` with the commit, the database that the final stage filled and the SHA-256 of every file

## Documents

- `doc/specification.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats and every rule seen at the ports
- `doc/integration.rst`: integration notes for chip integration
- `doc/design_review.rst`: faults found in the plan and in verification, and the runs that cover them
- `runs/runs.rst`: the table of runs, the open items and a record of each run
- `signoff/pending`: what is not met yet, with its figure
