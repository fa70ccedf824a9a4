# ==============================================================================
# remosaic_top_bist.sdc : top constraints, line-buffer BIST mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 943  [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# BIST mode: BIST requested, scan and test mode held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports bist_mode]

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
# Input stream
# ------------------------------------------------------------------------------
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay  {*}$core_clock -max 425 $stream_in
set_input_delay  {*}$core_clock -min 0   $stream_in
set_output_delay {*}$core_clock -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0   [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# Output stream
# ------------------------------------------------------------------------------
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_clock -max 380 $stream_out
set_output_delay {*}$core_clock -min 0   $stream_out
set_input_delay  {*}$core_clock -max 425 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports m_axis_tready]

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------
set register_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack}]
set_input_delay  {*}$register_clock -max 2500 $register_in
set_input_delay  {*}$register_clock -min 0    $register_in
set_output_delay {*}$register_clock -max 2500 $register_out
set_output_delay {*}$register_clock -min 0    $register_out

# ------------------------------------------------------------------------------
# Test and status ports
# ------------------------------------------------------------------------------
set test_in [get_ports {scan_en test_mode bist_mode scan_in[*]}]
set_input_delay  {*}$core_clock -max 425 $test_in
set_input_delay  {*}$core_clock -min 0   $test_in
set status_out [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$core_clock -max 380 $status_out
set_output_delay {*}$core_clock -min 0   $status_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and reg_rst_n are asynchronous, but in this mode each reaches only the
# first stage of its own synchronizer, so the budget of its interface bounds it
# and its hold check stays.
set_input_delay  {*}$core_clock     -max 425  [get_ports rst_n]
set_input_delay  {*}$core_clock     -min 0    [get_ports rst_n]
set_input_delay  {*}$register_clock -max 2500 [get_ports reg_rst_n]
set_input_delay  {*}$register_clock -min 0    [get_ports reg_rst_n]

# ------------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ------------------------------------------------------------------------------
# The request and acknowledge cross through two-flop synchronizers, and the
# request fields and read data are held stable while they cross. Each
# crossing is bounded to one core period so that every bit of a field lands
# within one cycle of the others, well inside the synchronizers' two cycles.
# The clocks are asynchronous, so there is no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
