# ============================================================================
# rast_tile.toml : sign-off configuration of the sample tile
# ============================================================================

include  = "signoff/rast_tile.limits.toml"
design   = "designs/rast_tile.json"
patience = 3

[files]
synth = "build/rast_tile/1_synth.v"
odb   = "build/rast_tile/6_final.odb"
gds   = "build/rast_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rast_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tile's budgets are the project's own. A broadcast hop leaves 300 ps
# inside each of its two tiles, and coverage leaves 462 ps inside the tile.
[[timing.port]]
name      = ["bc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = ["cov_*"]
modes     = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Memories of the engine, simulated around the tile
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Bench of the tile alone
# ----------------------------------------------------------------------------

# The engine leaves the north row's broadcast outputs open, so the tile's own
# ports are checked here as well, with resets in mid-traffic.
[[extra_bench]]
top      = "rast_tile_tb"
files    = ["tb/rast_tile_tb.sv"]
plusargs = ["+tile=0 +seed=1", "+tile=5 +seed=2", "+tile=2 +seed=3", "+tile=7 +seed=4"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and chains stitched after placement"
