# ==============================================================================
# config.mk : ORFS synthesis settings of the top
# ==============================================================================

export DESIGN_NAME   = remosaic_top
export PLATFORM      = asap7
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/remosaic_top_func.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The tile is a black box, read from its placed abstract
TILE_VIEWS = $(PROJECT_DIR)/build/remosaic_tile/abstract
export ADDITIONAL_LEFS = $(TILE_VIEWS)/remosaic_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/remosaic_tile_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
