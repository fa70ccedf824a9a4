# ==============================================================================
# remosaic_top_shift.sdc : top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Both clocks shift at 100 MHz from the tester, in phase. Paths between them
# are timed as synchronous paths, which keeps the hold check on the lockup
# latches where a chain passes from one domain to the other.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: scan enable and test mode high, BIST low
set_case_analysis 1 [get_ports scan_en]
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
# Register port crossings between reg_clk and clk
# ------------------------------------------------------------------------------
# Both clocks shift the chains here, so the register port's asynchronous
# crossings would be timed for hold like scan paths (-630 ps at SS). With
# scan_en held at 1 no flop captures its D pin, so the hold check is lifted
# on the receiving flops' D pins only. The chains' own reg_clk to clk paths
# run through the lockup latches into SI pins and stay timed.
set_false_path -hold -from [get_clocks reg_clk] \
  -to [get_pins {u_control/u_reg_file/access_*/D u_control/u_reg_file/u_request_sync/meta*/D}]
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins {u_control/u_reg_bridge/reg_rdata*/D u_control/u_reg_bridge/u_acknowledge_sync/meta*/D}]
