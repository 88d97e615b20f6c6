# Cahors-RAST

Cahors-RAST is the programmable-sample-position multisample rasterizer of a
desktop GPU's graphics cluster. Each engine takes triangle edge equations
from setup and 4x4-pixel footprints from its coarse rasterizer, evaluates the
three edge functions at every sample with the top-left rule, and sends
per-sample coverage with a centroid for each pixel to shader dispatch. It is
hardened on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as an arrayable hard
macro: eight `rast_tile` partitions, one per sample index, under the
`rast_engine` top with seven SRAMs.

<img src="runs/img/engine_run22_final.png" width="480" alt="final rast_engine">

*The final `rast_engine` with fill, 441.1 x 259.5 um, with its eight tiles and seven SRAMs (run 22, commit 9f3a049).*

## Status

**The design is not signed off.** Only SIGNOFF PASS at every level, in one
run of `make signoff` with the project's checks passing, counts, and no
such run exists yet. There is no release.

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
  and again in run 26c's sign-off at e6010d5. The netlist is that of
  9a51311, since later RTL commits change only checks. CI passed on clean
  clones at 0993c04 and ba243da.
- Tile: unchanged by that RTL and signed off. `make signoff` from an empty
  build folder (run 23, flow of commit f1d08eb) rebuilt it to the same
  figures as runs 09 and 16 (+15.9 ps setup, +9.2 ps hold) and ended
  `SIGNOFF PASS rast_tile: 26 passed`; its own checks passed. Runs 24,
  25 and 26 repeated its sign-off and checks with the same result.
- Engine: not signed off. Run 26c (record 26), `make signoff` of e6010d5
  on run 25's routed engine (the present netlist), reached the final
  stage at +7.3 ps setup at SS and +1.6 ps hold at FF, with a new
  capture-skew stage after the third ECO pass. Its sign-off ended
  `SIGNOFF FAIL rast_engine: 27 passed; failed: clocks`: clock-pin slew at
  TT 68.7 ps against 60 ps at 98 of 14,870 pins, below eight clock-gate
  copies that the tree stage left slow. Slack, corners, LVS, DRC, IR
  (1.08% and 1.11%) and the function checks passed. Of the project's
  checks, flat timing (+1.0 ps setup, +1.6 ps hold), pair timing
  (+301.8 ps, +38.2 ps), models, layout and scan flush passed; the clock tree failed
  at SS (120.7 ps spread against 100, from the stage's chains). Commits
  47ccf04 and 6414c40 bound the chains by the spread and enlarge the slow
  gates. With them (run 26d) the threshold swaps left -9.3 ps setup at
  `pipe_half_key[72]`, whose chain the bound cut to one buffer, and the
  stage stopped before the final stage. A diagnostic final database of
  26d without the swaps passed the sign-off's clocks check (10 of 10) and
  the clock-tree check (92.7 ps spread at SS), so that setup miss is what
  remains.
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

The figures below are those of run 22 for the engine, of the RTL before
commit f670e91, and of runs 09, 16 and 23 for the tile, unless a row names
another run. The engine's flow finds the queue's slots and gates by
query, so no ECO script changed for the new RTL; the capture-skew stage
(flow/rast_engine/capture_skew.tcl, from commit 14d7d43) runs after the
last ECO pass, and no script is left unused.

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
| Clock at SS, engine | 888.9 ps, slack >= 0 | present netlist: sign-off slack passes (36 of 36; +7.3 ps setup, +1.6 ps hold); flat timing +1.0 ps setup at SS, +1.6 ps hold at FF (func and shift); run 22 (earlier RTL): +11.1 ps, +6.9 ps | runs 26c, 22 | e6010d5, 9f3a049 |
| Footprint rate | >= 97% | 102.23% (`TILE_PIXELS` = 8) with the ring's 256th write mended (101.07% before) | bench, workload | 7bf21fb (101.07%: 72ccd09, d582fd6, 3f8dd5d) |
| Footprint to coverage | <= 28 cycles | 17 cycles in the workload, 21 worst over all runs | bench | 72ccd09, d582fd6 |
| West to east | <= 3 cycles | 3 cycles in every run | bench | 72ccd09, d582fd6 |
| Coverage of the RTL | >= 90% lines and branches | 100% and 100% at both levels (engine 716 lines, 208 branches) | CI, run 14; sign-off's coverage check | 72ccd09, d582fd6, 7bf21fb |
| Mutants caught | 85% of 30, 70% of 20 | tile 28/30 and 18/20; engine 27/30 and 17/20 with the four-packet queue (28/30 before), the same survivors at 7bf21fb | CI, run 14; sign-off's mutants check | 72ccd09, d582fd6, 3487d19, 7bf21fb |
| Tile utilization | 58%, square | 58.90% placed in an 86.40 um square core (within the rounding band) | run 09 | f14fea9 |
| Engine outline | about 1.7:1 | 441.126 x 259.470 um (1.70:1) | run 11 | f43560c |
| Channels between tiles | <= 10 um | 6.048 um between columns, 6.000 between rows, 6.048 east to the core edge | run 14 | 25e1a30 |
| Identical pin offsets | stream west/east, broadcast south/north | 335 of 335 stream pairs (routed engine and its abstract), 313 of 313 broadcast pairs | runs 14, 09 | 25e1a30, f14fea9 |
| Free M7 tracks | >= 1/3 | 34.5% of the engine's M7 tracks free in its abstract, 80.4% in the final database | run 22 | 9f3a049 |
| SLVT share | <= 35% each level | tile 0.4%, engine 6.8% | runs 09, 22 | f14fea9, 9f3a049 |
| Scan chains | <= 1,500 flops, flushed | tile 799 and 800, engine 24 chains of 25,308 flops (16 to 23 at 1,500, reordered along the tree), each flushed on the final netlists | runs 09, 22 | f14fea9, 9f3a049 |
| Static IR drop | 0.5% tile, 1.5% engine | tile 0.202% VDD, 0.184% VSS; engine 1.08% VDD, 1.11% VSS in run 26c's sign-off (run 22: 1.08% and 1.01%; run 19: 1.96% and 1.80%) | runs 09, 22, 26c | f14fea9, 9f3a049, e6010d5 |
| Clock insertion, skew | <= 595 ps, <= 100 ps | run 26c (present netlist): 588.5 ps latest and 120.7 ps spread at SS (fail), 80.0 ps at FF; tile mean 250.3 ps, port skew 32.7 ps; run 22: engine with its tiles 553.3 ps latest and 75.1 ps spread over all 25,308 registers at SS (FF: 58.1 ps); port skew and clock-pin slew pass in run 22's sign-off, clock-pin slew fails in run 26c's (68.7 ps at TT) | runs 09, 22, 26c | f14fea9, 9f3a049, e6010d5 |
| Liberty against flat timing | within 10 ps | tile 4.8, 3.0 and 2.2 ps at SS, TT and FF (pass); engine 6.1, 4.5 and 4.8 ps from the flat hierarchy (pass; over the tile's views 10.8 ps at SS) | runs 14, 22 | writer 169a533, flat writer of record 22 |
| X after reset | no unknown control output | 5 of 5 Icarus runs pass | `make check-xcheck` | not recorded |
| Sign-off | SIGNOFF PASS at both levels in one `make signoff` | tile SIGNOFF PASS (27 passed, also at 41124db with the outline goal, and 26 in run 23's `make signoff`, where the lock was out of reach, and again in run 24); engine SIGNOFF PASS (29 passed) on a first ECO pass kept from run 20, of the RTL before f670e91; run 23's engine stopped at the threshold swaps (-4.3 ps, -20.8 ps); run 24's engine, of the four-packet queue, passed its first ECO pass (-30.7 ps setup, -25.2 ps hold, extracted) with no sign-off; run 26c's engine, of the present netlist, SIGNOFF FAIL (27 passed; clocks: clock-pin slew 68.7 ps at TT against 60 ps) with the clock-tree check failing (120.7 ps spread) | runs 09, 16, 22, 23, 24, 26c | f14fea9, 41124db, 9f3a049, f1d08eb, 3f8dd5d, e6010d5 |

## Open

Each miss stands with its figure in the pending list of the sign-off, and
its cause, fix and what remains are in the Open items section of the runs
table.

- The engine of the present netlist is not signed off (run 26c, record 26): its sign-off failed on clock-pin slew at TT (68.7 ps against 60 ps, 98 pins below eight `ICGx4` clock-gate copies left slow by the tree stage), and the clock-tree check failed at SS (120.7 ps spread against 100 ps, from the capture-skew stage's chains, which did not bound a register's clock). The fixes (47ccf04, 6414c40) left -9.3 ps setup at the threshold swaps (run 26d) and have not reached a sign-off. No clean `make signoff` from an empty build folder has reached both sign-offs; run 26c ran in run 25's build folder. No release.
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
database. The engine's hand-off was last built from run 22's signed-off
final database and its flat-hierarchy views in the clean tree of commit
f1d08eb (record 22), the tile's from a clean checkout of commit 0313726
(record 19). Neither is a release. Each level's folder holds:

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
