# ==============================================================================
# config.mk : ORFS synthesis settings of the tile
# ==============================================================================

export DESIGN_NAME   = remosaic_tile
export PLATFORM      = asap7
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/remosaic_tile_func.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 943

# The lanes' multipliers and adders miss the clock with the stock full-adder
# map and RVT alone. Yosys's own adder mapping, no ABC in the coarse pass and
# three Vt flavours close them. LVT comes first, so flops and clock buffers
# are LVT and SLVT is taken only where the mapper needs it.
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
