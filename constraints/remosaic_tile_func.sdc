# ==============================================================================
# remosaic_tile_func.sdc : tile constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: scan enable and test mode held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The budgets follow the broadcast pipeline. Inputs come from the repeater
# bank at the centre end of the tile's group, up to about 280 um of buffered
# wire away, and are registered at the tile's north edge. The top keeps
# 560 ps of the 943 ps cycle for the bank's clock-to-output and that wire,
# which leaves the tile 943 - 560 - 28 = 355 ps from pin to flip-flop.
# pix_* leave flip-flops and run to the output unit south of the line
# buffers, up to about 400 um away. The top keeps 600 ps for that, which
# leaves the tile 943 - 600 - 28 = 315 ps from clock to pin.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Broadcast and configuration inputs
set broadcast_inputs [get_ports {rst_n col_valid col_first col_last col_row_phase[*] col_white[*] col_raw[*] cfg_write cfg_addr[*] cfg_data[*] tile_index[*]}]
set_input_delay {*}$core_clock -max 560 $broadcast_inputs
set_input_delay {*}$core_clock -min 0   $broadcast_inputs

# Pixel outputs
set pixel_outputs [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_clock -max 600 $pixel_outputs
set_output_delay {*}$core_clock -min 0   $pixel_outputs

# Test ports, on the same budgets as the broadcast
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core_clock -max 560 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs
set_output_delay {*}$core_clock -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]
