# ==============================================================================
# settings.tcl : tile settings shared by the stages
# ==============================================================================

set level       remosaic_tile
set work        build/remosaic_tile
set netlist     $work/orfs/results/asap7/remosaic_tile/base/1_2_yosys.v
set constraints constraints/remosaic_tile_func.sdc
set macro_lefs  {}
set macro_libs  {}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set utilization 0.58
set aspect      2.0
set core_margin 1.08

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set signal_layers M2-M6
set clock_layers  M4-M6
set pin_layers    {M3 M5}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density 0.66
# Inputs held by case analysis in the functional mode
set case_ports   {scan_en test_mode}
