# ==============================================================================
# route.tcl : global route with repair, then detailed route
# ==============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/backend_settings.tcl

# The two stages share this file and are chosen by ROUTE_STAGE
set route_stage $::env(ROUTE_STAGE)
file mkdir $work/reports

proc reroute_moved_cells {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

if {$route_stage eq "global"} {

  read_backend_stage $work/5_cts.odb $repair_corners

  # ----------------------------------------------------------------------------
  # Global route
  # ----------------------------------------------------------------------------
  # The route stops on overflow, and the report names the congested tiles
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $work/reports/6_1_congestion.rpt -verbose
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing

  # ----------------------------------------------------------------------------
  # Repair on routed parasitics
  # ----------------------------------------------------------------------------
  repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
  reroute_moved_cells
  estimate_parasitics -global_routing

  # Hold buffers and the reroute after them move setup slack, so the two
  # repairs alternate until both are met
  for {set round 0} {$round < 5} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    reroute_moved_cells
    estimate_parasitics -global_routing
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
      break
    }
  }

  # Timing repair can remove or clone buffers on the scan enable tree, which
  # no timing check protects (35 scan enable pins of the top's register file
  # reached 430 ps). The electrical repair then runs once more.
  if {[electrical_violations]} {
    repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
    reroute_moved_cells
    estimate_parasitics -global_routing
  }

  # ----------------------------------------------------------------------------
  # Antennas
  # ----------------------------------------------------------------------------
  # The ASAP7 technology has no antenna rules and the library no diode, so
  # the check is expected to find nothing. A violation stops the stage.
  if {[check_antennas -report_file $work/reports/6_1_antennas.rpt]} {
    error "global route: antenna violations, see $work/reports/6_1_antennas.rpt"
  }

  # ----------------------------------------------------------------------------
  # Checks and record
  # ----------------------------------------------------------------------------
  estimate_parasitics -global_routing
  check_placement -verbose
  connect_supplies
  check_supplies
  check_constraints
  write_stage $work/6_1_grt.odb

  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  report_clock_skew -setup
  record_stage 6_1_grt [list \
    overflow               0 \
    "clock insertion"      [clock_insertion clk] \
    "port register offset" [port_register_offset clk] \
    "block clock offset"   [block_clock_offset clk]]

  # A run that misses here is stopped ahead of detailed route, which gains
  # 20 to 40 ps of setup at most
  if {[worst_slack_at SS max] < -$route_setup_limit || [sta::worst_slack_cmd min] < 0 || [electrical_violations]} {
    error "global route: setup [worst_slack_at SS max] ps at SS, hold [picoseconds [sta::worst_slack_cmd min]] ps,\
      [electrical_violations] slew and capacitance violations, not routed further"
  }

} elseif {$route_stage eq "detail"} {

  read_backend_stage $work/6_1_grt.odb $repair_corners

  # ----------------------------------------------------------------------------
  # Fill
  # ----------------------------------------------------------------------------
  # Filler and decap go in ahead of the router, because decap cells added
  # after routing can break M1 spacing to the wires beside them
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose

  # ----------------------------------------------------------------------------
  # Detailed route
  # ----------------------------------------------------------------------------
  detailed_route \
    -output_drc $work/reports/6_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]

  if {[check_antennas -report_file $work/reports/6_2_antennas.rpt]} {
    error "detailed route: antenna violations, see $work/reports/6_2_antennas.rpt"
  }
  if {![design_is_routed]} {
    error "detailed route: some nets are not routed"
  }

  # ----------------------------------------------------------------------------
  # Checks and record
  # ----------------------------------------------------------------------------
  check_supplies
  write_stage $work/6_2_route.odb

  extract_routed_parasitics $work/6_2_route.spef
  report_checks -path_delay max -format full_clock_expanded -digits 1
  record_stage 6_2_route [list \
    drc                    $violations \
    "clock insertion"      [clock_insertion clk] \
    "port register offset" [port_register_offset clk] \
    "block clock offset"   [block_clock_offset clk]]
  if {$violations} {
    error "detailed route: $violations violations remain, see $work/reports/6_2_route_drc.rpt"
  }

} else {
  error "route.tcl: ROUTE_STAGE is global or detail, not $route_stage"
}
