# ============================================================================
# rast_tile.mk : sample tile flow settings
# ============================================================================

# Synthesis
SYNTH_FLAVOURS    = L
ABC_SCRIPT        = speed

# Floorplan
CORE_UTILIZATION  = 0.58
CORE_MARGIN       = 1.08
TAP_DISTANCE      = 25

# Power grid: width, spacing, pitch and offset from the core origin, in um
M5_STRAPS         = 0.12 0.072 2.688 0.312
M6_STRAPS         = 0.288 0.096 5.376 0.072

# Routing layers
MIN_ROUTING_LAYER = M2
MIN_CLOCK_LAYER   = M4
MAX_ROUTING_LAYER = M6

# Placement
PLACE_DENSITY     = 0.66

# Scan: chains, column width of the stitch order in um, pin buffer
SCAN_CHAINS          = 2
SCAN_COLUMN          = 4.32
SCAN_BUFFER          = BUFx4_ASAP7_75t_L

# Clock tree: buffers, wire layer for its estimate, sink clusters (sinks,
# um) and slew in ps
CTS_BUFFERS          = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_L
CTS_WIRE_LAYER       = M5
CTS_CLUSTER_SIZE     = 30
CTS_CLUSTER_DIAMETER = 40
CTS_MAX_SLEW         = 80

# Slew and capacitance repair margins in percent, for the routed wires
SLEW_MARGIN          = 20
CAP_MARGIN           = 10

# Timing repair margins in ps
SETUP_MARGIN         = 10
HOLD_MARGIN          = 15

# Routing: global-route capacity adjustment by layer, detailed-route passes
ROUTE_ADJUSTMENT     = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25
ROUTE_END_ITERATION  = 64

# Routed-database repair: registers clocked one buffer early, margins in ps
ECO_EARLY_REGISTERS  = u_coverage.g_step[0].u_coverage_gate.enable_reg
ECO_SETUP_MARGIN     = 10
ECO_HOLD_MARGIN      = 8

# Fill, in each flavour, since a gap takes the filler of its neighbours' flavour
FILL_CELLS           = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                       FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
