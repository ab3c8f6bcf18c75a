# -----------------------------------------------------------------------------
# rast_tile_1ghz.toml: sign-off of the rasterizer tile, 1 GHz grade
# -----------------------------------------------------------------------------

include = ["signoff/rast_tile_1ghz.limits.toml", "signoff/rast_tile_common.toml"]
design  = "designs/rast_tile_1ghz.json"

[files]
synth = "build/synth/rast_tile.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func_1ghz.sdc"]

# Scan shift at 100 MHz, with the grade's crossing bounds
[[mode]]
name = "shift"
sdc  = ["constraints/shift_1ghz.sdc"]

# =============================================================================
# Goals of release 1.4
# =============================================================================
[[goal]]
figure = "power_mw"
max    = 98.0

[[goal]]
figure = "cell_area_um2"
max    = 13000

[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
