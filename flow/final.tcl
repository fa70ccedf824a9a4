# ==============================================================================
# final.tcl : final checks, sign-off database, parasitics and reports
# ==============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/backend_settings.tcl

read_backend_stage $work/6_2_route.odb $report_corners
connect_supplies

# ------------------------------------------------------------------------------
# Row fill
# ------------------------------------------------------------------------------
# Every site of every row must hold a cell, filler or decap
set block [ord::get_db_block]
set covered {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} continue
  dict incr covered [$box yMin] [$box getDX]
}
set empty 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set used [expr {[dict exists $covered [$box yMin]] ? [dict get $covered [$box yMin]] : 0}]
  incr empty [expr {max(0, [$box dx] - $used)}]
}
set empty_um [expr {double($empty) / [$block getDbUnitsPerMicron]}]
set taps [llength [instances_of $tap_cell]]
puts [format "row fill: %.3f um of rows empty, %d taps" $empty_um $taps]
if {$empty > 0} {
  error "final: $empty_um um of rows hold no cell"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement -verbose
check_supplies
if {![design_is_routed]} {
  error "final: some nets are not routed"
}

# ------------------------------------------------------------------------------
# Sign-off database
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_stage $work/7_final.odb
write_def $work/7_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $work/7_final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
extract_routed_parasitics $work/7_final.spef

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
foreach corner $report_corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock slew at the registers' clock pins, held to 60 ps at TT
array set scene_keys {-scenes TT}
set typical [sta::parse_scenes_or_all scene_keys]
set clock_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set clock_slew [expr {max($clock_slew, [$vertex slew_scenes_string $edge $typical max 0 3])}]
    }
  }
}

# ------------------------------------------------------------------------------
# Power and drop
# ------------------------------------------------------------------------------
report_power -scene TT

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the top's grid (PSM-0021), so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {net volts} {VDD 0.70 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner TT
  analyze_power_grid -net $net -corner TT -error_file $work/reports/7_final_$net.rpt
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
# The router's count, read back from its report
set violations 0
set report [open $work/reports/6_2_route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report

record_stage 7_final [list \
  drc                    $violations \
  taps                   $taps \
  "clock insertion"      [clock_insertion clk] \
  "port register offset" [port_register_offset clk] \
  "block clock offset"   [block_clock_offset clk] \
  "clock slew TT"        [format "%.1f ps" $clock_slew]]

# The database is written either way, so that a miss can be read
if {[electrical_violations]} {
  error "final: [electrical_violations] pins over the slew or capacitance limit"
}
