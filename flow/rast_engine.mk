# ============================================================================
# rast_engine.mk : engine flow settings
# ============================================================================

# Hardened tile and SRAM views, the tile's from its routed database
TILE_BUILD         = build/rast_tile/6_views
KIT_MACROS         = $(FLOW_HOME)/platforms/asap7
MACRO_LEFS         = $(KIT_MACROS)/lef/fakeram_256x128.lef \
                     $(KIT_MACROS)/lef/fakeregfile_128x64.lef \
                     $(TILE_BUILD)/rast_tile.lef
SRAM_LIBS          = $(KIT_MACROS)/lib/NLDM/fakeram_256x128.lib \
                     $(KIT_MACROS)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LIBS_slow    = $(SRAM_LIBS) $(TILE_BUILD)/rast_tile_SS.lib
MACRO_LIBS_typical = $(SRAM_LIBS) $(TILE_BUILD)/rast_tile_TT.lib
MACRO_LIBS_fast    = $(SRAM_LIBS) $(TILE_BUILD)/rast_tile_FF.lib

# Synthesis, with the SRAMs read from their models as black boxes
SYNTH_FLAVOURS     = L SL
ABC_SCRIPT         = speed
BLACKBOXES         = rast_tile
MACRO_MODELS       = rtl/macro_models/fakeram_256x128.v \
                     rtl/macro_models/fakeregfile_128x64.v

# Floorplan
TAP_DISTANCE       = 25

# Power grid: width, spacing, pitch and offset from the core origin, in um
M5_STRAPS          = 0.12  0.072 5.376 0.042
M6_STRAPS          = 0.288 0.096 5.376 0.058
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
