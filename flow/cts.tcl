# ==============================================================================
# cts.tcl : clock tree, port budgets and timing repair
# ==============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/backend_settings.tcl

read_backend_stage $work/4_2_place.odb $repair_corners 0
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The budgets count from the registers' mean arrival, so the constraints are
# read again now that the tree is built
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup is repaired at SS, hold at SS and FF together
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks and record
# ------------------------------------------------------------------------------
connect_supplies
check_supplies
check_constraints
write_stage $work/5_cts.odb

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
record_stage 5_cts [list \
  "clock insertion"      [clock_insertion clk] \
  "port register offset" [port_register_offset clk]]
