# ==============================================================================
# remosaic_tile.toml : sign-off configuration of the tile
# ==============================================================================

include = "signoff/remosaic_tile.limits.toml"
design  = "designs/remosaic_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb   = "build/tile/6_final.odb"
gds   = "build/tile/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/remosaic_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/remosaic_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The tile holds no SRAM, but the top's bench that tests it does
[[macro]]
name = "fakeram_256x128"
