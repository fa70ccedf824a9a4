# ==============================================================================
# remosaic_top_capture.sdc : top constraints, stuck-at capture mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Both clocks come from the tester at the shift period, in phase
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Capture mode: test mode high, BIST low. scan_en stays free, so that its
# switch between the last shift edge and the capture edge is timed to every
# SE pin, and rst_n reaches the core reset past its synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_mode]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The line buffers have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------
set register_in  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack}]
set_input_delay  {*}$register_clock -max 4000 $register_in
set_input_delay  {*}$register_clock -min 0    $register_in
set_output_delay {*}$register_clock -max 4000 $register_out
set_output_delay {*}$register_clock -min 0    $register_out

# ------------------------------------------------------------------------------
# Streams, reset, test and status ports
# ------------------------------------------------------------------------------
set core_in  [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready scan_en test_mode bist_mode scan_in[*]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast scan_out[*] bist_done bist_fail}]
set_input_delay  {*}$core_clock -max 4000 $core_in
set_input_delay  {*}$core_clock -min 0    $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0    $core_out

# ------------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ------------------------------------------------------------------------------
# The test procedure pulses one capture clock per pattern, clk or reg_clk,
# never both, so no path between the domains launches and captures in the
# same capture cycle. Its data is set by the last shift edge, and the bound
# of one tester period covers the gap between that edge and the capture.
# The hold check is lifted. The chains' own paths between the domains
# (through the lockup latches) are timed in phase in the shift mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
