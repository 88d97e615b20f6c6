# ============================================================================
# rast_engine.toml : sign-off configuration of the engine
# ============================================================================

include  = "signoff/rast_engine.limits.toml"
design   = "designs/rast_engine.json"
patience = 4

[files]
synth = "build/rast_engine/1_synth.v"
odb   = "build/rast_engine/6_final.odb"
gds   = "build/rast_engine/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rast_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories and the hardened tile
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "rast_tile"
lef  = "build/rast_tile/6_views/rast_tile.lef"
gds  = "build/rast_tile/6_final.gds"
lib  = { slow = "build/rast_tile/6_views/rast_tile_SS.lib", typical = "build/rast_tile/6_views/rast_tile_TT.lib", fast = "build/rast_tile/6_views/rast_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and chains stitched after placement; the tiles' scan inputs, on the engine's scan inputs in the synthesised netlist, are rewired into the chains then, and with scan_en at 0 no tile reads them (the scan shift simulation traces every SE pin to scan_en)"
