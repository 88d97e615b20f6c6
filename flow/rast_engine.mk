# ============================================================================
# rast_engine.mk : engine flow settings
# ============================================================================

# Hardened tile and SRAM views. The engine is placed, clocked and routed
# against the tile's early views (after its tree and global route) and
# closes against the routed tile's views from its ECO on; the two
# abstracts must be equal. The routed tile's min views give the min
# clock-to-output there.
TILE_EARLY         = build/rast_tile/6_1_views
TILE_FINAL         = build/rast_tile/6_views
KIT_MACROS         = $(FLOW_HOME)/platforms/asap7
MACRO_LEFS         = $(KIT_MACROS)/lef/fakeram_256x128.lef \
                     $(KIT_MACROS)/lef/fakeregfile_128x64.lef \
                     $(TILE_EARLY)/rast_tile.lef
MACRO_LEF_PAIRS    = $(TILE_EARLY)/rast_tile.lef:$(TILE_FINAL)/rast_tile.lef
SRAM_LIBS          = $(KIT_MACROS)/lib/NLDM/fakeram_256x128.lib \
                     $(KIT_MACROS)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LIBS_slow    = $(SRAM_LIBS) $(TILE_EARLY)/rast_tile_SS.lib
MACRO_LIBS_typical = $(SRAM_LIBS) $(TILE_EARLY)/rast_tile_TT.lib
MACRO_LIBS_fast    = $(SRAM_LIBS) $(TILE_EARLY)/rast_tile_FF.lib
MACRO_LIBS_FINAL_slow    = $(SRAM_LIBS) $(TILE_FINAL)/rast_tile_SS.lib
MACRO_LIBS_FINAL_typical = $(SRAM_LIBS) $(TILE_FINAL)/rast_tile_TT.lib
MACRO_LIBS_FINAL_fast    = $(SRAM_LIBS) $(TILE_FINAL)/rast_tile_FF.lib
MACRO_MIN_LIBS_FINAL     = $(TILE_FINAL)/rast_tile_SS_min.lib \
                           $(TILE_FINAL)/rast_tile_TT_min.lib \
                           $(TILE_FINAL)/rast_tile_FF_min.lib

# Synthesis, with the SRAMs read from their models as black boxes
SYNTH_FLAVOURS     = L SL
ABC_SCRIPT         = speed
BLACKBOXES         = rast_tile
MACRO_MODELS       = rtl/macro_models/fakeram_256x128.v \
                     rtl/macro_models/fakeregfile_128x64.v

# Floorplan
TAP_DISTANCE       = 25

# Power grid: width, spacing, pitch and offset from the core origin, in um
# The first M6 pair lies wholly inside the core: a strap across the core's
# edge met its M5 straps in a short via that bent the strap (M6.AUX.3, run 14)
M5_STRAPS          = 0.12  0.072 5.376 0.042
M6_STRAPS          = 0.288 0.096 5.376 0.442
M7_STRAPS          = 0.544 0.544 5.376 0.058

# Routing layers
MIN_ROUTING_LAYER  = M2
MIN_CLOCK_LAYER    = M4
MAX_ROUTING_LAYER  = M7

# Placement
PLACE_DENSITY      = 0.60

# Scan: the top's own chains from the first, their flop limit, row height
# of the stitch order in um, pin buffer
SCAN_FIRST_CHAIN       = 16
SCAN_CHAINS            = 8
SCAN_MAX_FLOPS         = 1500
SCAN_ROW               = 4.32
SCAN_BUFFER            = BUFx4_ASAP7_75t_L
SCAN_SETTINGS          = SCAN_FIRST_CHAIN SCAN_MAX_FLOPS SCAN_ROW

# Clock tree: buffers, wire layer for its estimate, sink clusters (sinks,
# um) and slew in ps
CTS_BUFFERS            = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER        = BUFx16f_ASAP7_75t_L
CTS_WIRE_LAYER         = M5
CTS_CLUSTER_SIZE       = 30
CTS_CLUSTER_DIAMETER   = 40
CTS_MAX_SLEW           = 80

# Planned trunk: the top's registers are grouped by square regions (um),
# and a region with fewer registers joins its neighbour; each region takes a
# tap buffer, fed by a chain of trunk buffers placed every so many um along
# the bands and the channels. The tree builder builds below the taps and the
# clock gates only, from a root buffer of its own.
CTS_TAP_PITCH          = 40
CTS_TAP_MIN_SINKS      = 100
CTS_TRUNK_SPACING      = 80
CTS_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
CTS_TAP_BUFFER         = BUFx16f_ASAP7_75t_L
CTS_LOCAL_ROOT_BUFFER  = BUFx12f_ASAP7_75t_L

# Clock gate copies: sinks of each copy, and its size. At 24 sinks the
# routed copies drove up to 105 ps of clock slew at TT (run 14); every copy
# of up to 20 sinks stayed under 60 ps.
CTS_GATE_SINKS         = 16
CTS_GATE_MASTER        = ICGx4_ASAP7_75t_R

# Balance, in ps at the slow corner: the tile's mean register arrival behind
# its pin, the tile pin driver and the sizes it may take to trim its pin's
# arrival, the lead of each SRAM clock pin on its nearest register, the
# delay buffer and a first estimate of its stage delay, the rounds of each
# pass, and the share of the leaf nets that every earlier leaf is brought
# up to
CTS_TILE_LATENCY       = 250
CTS_TILE_BUFFER        = BUFx16f_ASAP7_75t_L
CTS_TRIM_BUFFERS       = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                         BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L
CTS_SRAM_LEAD          = 30
CTS_DELAY_BUFFER       = BUFx4_ASAP7_75t_L
CTS_DELAY_ESTIMATE     = 24
CTS_BALANCE_ROUNDS     = 4
CTS_LEAF_SHARE         = 0.75
CTS_SETTINGS           = CTS_TAP_PITCH CTS_TAP_MIN_SINKS CTS_TRUNK_SPACING CTS_TRUNK_BUFFER \
                         CTS_GATE_SINKS CTS_GATE_MASTER \
                         CTS_TAP_BUFFER CTS_LOCAL_ROOT_BUFFER CTS_TILE_LATENCY CTS_TILE_BUFFER \
                         CTS_TRIM_BUFFERS CTS_SRAM_LEAD \
                         CTS_DELAY_BUFFER CTS_DELAY_ESTIMATE CTS_BALANCE_ROUNDS CTS_LEAF_SHARE \
                         CTS_SKEW_MARGIN CTS_SKEW_LIMIT CTS_SETUP_ITERATIONS CTS_HOLD_ITERATIONS

# Useful skew: a register that launches a failing clock-gate enable is
# clocked earlier by what the enable needs plus the margin, within what its
# own inputs give up with the margin and the limit, in ps. The registers of
# both levels must lie within 100 ps of each other, and a register moved by
# 165 ps in run 15 alone broke that, so the limit is small.
CTS_SKEW_MARGIN        = 20
CTS_SKEW_LIMIT         = 20

# Slew and capacitance repair margins in percent, for the routed wires
SLEW_MARGIN            = 20
CAP_MARGIN             = 10

# Timing repair margins in ps, and the hold repair's iterations after the
# tree, since global route repairs again
SETUP_MARGIN           = 10
HOLD_MARGIN            = 15
CTS_SETUP_ITERATIONS   = 600
CTS_HOLD_ITERATIONS    = 8000

# Routing: global-route capacity adjustment by layer, repair iterations at
# global route (hold: on placement parasitics, then a bounded pass on
# global-route parasitics), detailed-route passes. In run 10 every overflow lay in the
# south band east, at 0.25, 0.10 (1,155 after 10 rounds) and 0.05 (56 after
# 50); the floorplan now clears that spot, and 0.10 keeps more room for the
# detailed router than 0.05, where nothing else overflowed.
ROUTE_ADJUSTMENT       = M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10
# With global-route parasitics a setup move took about 15 s in run 13's
# first start (WNS -93.6 to -46.8 ps in its first 40 moves, then a scan
# path that sizing does not reach), so that pass is short and the routed
# database's repair follows; the hold pass on placement parasitics is not
# bounded in effect.
ROUTE_SETUP_ITERATIONS = 40
ROUTE_HOLD_ITERATIONS  = 8000
ROUTE_HOLD_GR_ITERATIONS = 60
ROUTE_END_ITERATION    = 64
# Each net from one band to the other takes a repeater of this kind in a
# window between the tile rows (flow/rast_engine/array_repeaters.tcl), the
# kind that drove run 16's reset wire.
ARRAY_REPEATER_BUFFER  = BUFx12f_ASAP7_75t_SL
GROUTE_SETTINGS        = ROUTE_SETUP_ITERATIONS ROUTE_HOLD_ITERATIONS ROUTE_HOLD_GR_ITERATIONS CTS_WIRE_LAYER \
                         ARRAY_REPEATER_BUFFER

# Routed-database repair: registers clocked one buffer early, margins in ps,
# rounds of the clock balance, a tile's register count, its weight in the
# balance's mean, and the fanout limit of the clock gates' test enables.
# The hold margin covers the tile views' error at the tile inputs: run 19's
# engine read +5.1 ps of hold at FF where flat timing read -2.1 ps on six
# paths into tiles 1 and 3, with 8 ps here.
ECO_EARLY_REGISTERS    =
ECO_SETUP_MARGIN       = 10
ECO_HOLD_MARGIN        = 12
ECO_CLOCK_ROUNDS       = 3
ECO_TILE_REGISTERS     = 1599
ECO_TEST_FANOUT        = 24
# Clock balance on the routed database, in ps at SS: a tile's mean register
# arrival behind its pin (run 19's extracted final: 229.0 ps at 22 ps of pin
# slew, 236.4 to 237.0 ps at 73 to 87 ps), and the lag of each tile's mean
# behind the target (flow/rast_engine/clock_balance.tcl)
ECO_TILE_LATENCY       = 232
ECO_TILE_LAG           = 20
# Clock buffers off the short rows at the channel heads
# (flow/rast_engine/clock_islands.tcl): the masters moved, the row width in
# um under which a row is short, how far a full row may lie, and the spacing
# of the moved buffers along it
ECO_ISLAND_MASTERS     = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
ECO_ISLAND_ROW         = 5
ECO_ISLAND_REACH       = 5
ECO_ISLAND_SPREAD      = 3
# Three ECO passes: the second repairs the first's database on its own
# extraction (flow/rast_engine/eco.tcl), and advances there the leaves whose
# registers' mean lies more than ECO_LEAF_EXCESS ps behind the balance's
# target (flow/rast_engine/clock_balance.tcl); the third repairs the
# second's database on its own extraction with the clock left as it is
ECO_PASSES             = 3
ECO_LEAF_EXCESS        = 30
ECO_SETTINGS           = ECO_CLOCK_ROUNDS ECO_TILE_REGISTERS ECO_TILE_LATENCY ECO_TILE_LAG \
                         CTS_DELAY_BUFFER CTS_DELAY_ESTIMATE CTS_TILE_BUFFER CTS_WIRE_LAYER \
                         ECO_TEST_FANOUT ECO_ISLAND_MASTERS ECO_ISLAND_ROW ECO_ISLAND_REACH \
                         ECO_ISLAND_SPREAD ECO_PASSES ECO_LEAF_EXCESS

# Fill, in each flavour, since a gap takes the filler of its neighbours'
# flavour. The kit's SRAM models have no layout, so their GDS cells stay
# empty; the tile's routed GDS is merged in.
FILL_CELLS             = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                         FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
MACRO_GDS              = build/rast_tile/6_final.gds
GDS_ALLOW_EMPTY        = fake.*
FINAL_SETTINGS         = MACRO_GDS GDS_ALLOW_EMPTY

# Late capture clocks after the ECO (flow/rast_engine/capture_skew.tcl):
# setup margin at SS and hold floor at FF in ps, the hold in ps that a
# chain may take from a data input below the floor for the hold repair to
# restore, and at most this many delay buffers ahead of one register. The
# hold margin covers the estimate of the repair's new nets: with 3 ps, run
# 25's stage ended at +3.2 ps on the estimate and -1.4 ps extracted, at a
# scan input behind a new hold buffer. A buffer's gain is the delay buffer's
# early delay at SS (27.3 ps rise in the library, less 5% derate) and its
# cost the late delay at FF (15.3 ps, plus 5% and its wire), from the
# third ECO pass's extraction of run 25.
SKEW_SETUP_MARGIN      = 5
SKEW_HOLD_MARGIN       = 8
SKEW_HOLD_DEBT         = 20
SKEW_BUFFER_GAIN       = 25
SKEW_BUFFER_COST       = 17
SKEW_MAX_BUFFERS       = 3
# A buffer's late delay at SS with its wire (28.7 ps with the derate), and
# the most that a moved register's late clock may lie above the earliest
# engine register, 5 ps inside the 100 ps spread of both levels: in run 26c
# the chains without this bound took the latest register to 588.5 ps
# against an earliest of 467.8 ps (120.7 ps, clock-tree check at SS).
SKEW_BUFFER_LATE       = 30
SKEW_SPREAD            = 95
# The slew at SS above which a clock gate's registers take a larger gate
# (run 26c: 105.4 ps at SS was 68.7 ps at TT, against 60 ps there)
SKEW_CLOCK_SLEW        = 85
# Above this slew at SS (ps), at a gate's slowest register, the gate takes
# ICGx8DC. In run 26e, which read the slew at one register over the first
# bound, the gates read at 99.5 to 106.8 ps gave 57.8 to 71.7 ps at TT as
# ICGx5, those read at 85.7 to 95.0 ps under 57 ps.
SKEW_CLOCK_SLEW_LARGE  = 95
# A data wire on a failing path slower than this at SS (ps) gets a
# repeater halfway to its slowest load, driving the loads within the reach
# (um) of that one (run 26d: one wire of 93.3 ps, the next 65.1 ps)
SKEW_WIRE_DELAY        = 80
SKEW_WIRE_REACH        = 15
SKEW_WIRE_BUFFER       = BUFx6f_ASAP7_75t_SL
SKEW_SETTINGS          = SKEW_WIRE_DELAY SKEW_WIRE_REACH SKEW_WIRE_BUFFER SKEW_CLOCK_SLEW SKEW_CLOCK_SLEW_LARGE SKEW_SETUP_MARGIN SKEW_HOLD_MARGIN SKEW_HOLD_DEBT SKEW_BUFFER_GAIN SKEW_BUFFER_COST \
                         SKEW_MAX_BUFFERS SKEW_BUFFER_LATE SKEW_SPREAD

# Threshold swaps on the ECO's routed database (flow/rast_engine/vt_swap.tcl):
# setup margin at SS and hold floor at FF in ps, and rounds. The final stage
# fills their database. With a margin of 5 ps, run 19's stream inputs came
# out at +5.2 ps here and at -0.2 ps in flat timing with the tiles' netlists,
# whose mean register arrival sets the port budgets there.
VT_SETUP_MARGIN        = 10
VT_HOLD_MARGIN         = 1
VT_ROUNDS              = 10
VT_SETTINGS            = VT_SETUP_MARGIN VT_HOLD_MARGIN VT_ROUNDS

# Timing views: the transition in ps on every data input in place of the
# constraints' drivers (flow/rast_engine/final_views.tcl)
VIEW_INPUT_TRANSITION  = 15
# The timing views come from the flat hierarchy, each tile as its routed
# netlist and parasitics (flow/rast_engine/flat_views.tcl), in OpenSTA
VIEW_TILE_NETLIST      = build/rast_tile/6_final.v
VIEW_TILE_SPEF         = build/rast_tile/6_final.spef
VIEW_SRAM_LIBS         = $(SRAM_LIBS)
VIEWS_TIMER            = sta -no_init -no_splash -threads $(THREADS) -exit
VIEWS_TIMING_SCRIPT    = flow/rast_engine/flat_views.tcl
VIEWS_INPUTS           = flow/rast_engine/flat_views.tcl flow/checks/timing_session.tcl \
                         $(VIEW_TILE_NETLIST) $(VIEW_TILE_SPEF) $(VIEW_SRAM_LIBS)
VIEWS_SETTINGS         = VIEW_INPUT_TRANSITION VIEW_TILE_NETLIST VIEW_TILE_SPEF
rast_engine_FINAL_SOURCE = 6_3_vt
