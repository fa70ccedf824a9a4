# ==============================================================================
# remosaic_tile.limits.toml : specification limits of the tile
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Twice the planned 24,000 cells, since synthesis settings alone move the count
cells = 48000

# ------------------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------------------
# 3% at 1.25 times virus power is 2.4% at the simulated virus power, shared as
# 2.0% at the top and 0.4% in the tile because the two drops add.
[limits]
ir_drop_pct = 0.4

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline at the starting utilization of 58% on the frozen RTL's cells is
# 9,102 um2; one 0.576 um step of width is allowed for the track grid.
[[goal]]
figure = "die_area_um2"
max    = 9180
