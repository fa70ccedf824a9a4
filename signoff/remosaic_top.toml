# ==============================================================================
# remosaic_top.toml : sign-off configuration of the top level
# ==============================================================================

include  = ["signoff/remosaic_top.limits.toml", "signoff/remosaic_top.bumps.toml"]
design   = "designs/remosaic_top.json"
patience = 4

[files]
synth = "build/remosaic_top/orfs/results/asap7/remosaic_top/base/1_2_yosys.v"
odb   = "build/remosaic_top/7_final.odb"
gds   = "build/remosaic_top/7_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/remosaic_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/remosaic_top_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/remosaic_top_bist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "remosaic_tile"
lef  = "build/remosaic_tile/views/remosaic_tile.lef"
gds  = "build/remosaic_tile/7_final.gds"
lib  = { slow = "build/remosaic_tile/views/remosaic_tile_slow.lib", fast = "build/remosaic_tile/views/remosaic_tile_fast.lib", typical = "build/remosaic_tile/views/remosaic_tile_typical.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The RTL declares the scan ports and ties scan_out low. The flow swaps flops
# for scan flops at the floorplan and stitches the chains after global
# placement, so the netlists are compared with scan held off.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a top scan chain passes between reg_clk and clk flops"
