# ==============================================================================
# remosaic_top.limits.toml : specification limits of the top level
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Twice the planned 15,000 cells of the top's own logic
cells = 30000

# ------------------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------------------
# 3% at 1.25 times virus power is 2.4% at the simulated virus power, shared as
# 2.0% at the top and 0.4% in the tile because the two drops add.
[limits]
ir_drop_pct = 2.0

# The SRAM models carry no power, so each line buffer is taken at full access rate
[power]
macro_mw.fakeram_256x128 = 3.5

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "bist"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "reg_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Input and output streams
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "s_axis_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "m_axis_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Scan shift and stuck-at capture, both on the tester's clock
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Test and status ports at core speed
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------
# 2.1 Gpixel/s at 1.06 GHz, from the workload run's FIGURE pixels_per_kilocycle
[[goal]]
figure = "bench_pixels_per_kilocycle"
min    = 1981

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# A strip of 5.5 to 1 on the height of the frozen tile row and bus channel,
# 174.7 um, is 961 x 174.7 um.
[[goal]]
figure = "die_area_um2"
max    = 168000
