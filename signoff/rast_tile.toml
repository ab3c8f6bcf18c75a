# -----------------------------------------------------------------------------
# rast_tile.toml: sign-off of the rasterizer tile, 900 MHz grade
# -----------------------------------------------------------------------------

include = ["signoff/rast_tile.limits.toml", "signoff/rast_tile_common.toml"]
design  = "design.json"

[files]
synth = "build/synth/rast_tile.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

# Scan shift at 100 MHz, with the grade's crossing bounds
[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Goals of release 1.4
# =============================================================================
# One layout, built to the 1 GHz grade, serves both grades. At 900 MHz it
# carries the speed grade's area and its power goal scaled to 900 MHz.
[[goal]]
figure = "power_mw"
max    = 90.0

[[goal]]
figure = "cell_area_um2"
max    = 13000

[[goal]]
figure = "setup_slack_ns"
min    = 0.040

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
