# ==============================================================================
# eco_capture.tcl : capture-mode hold misses of a routed level
# ==============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/backend_settings.tcl
source flow/top/eco_common.tcl
file mkdir $work/reports

# One corner a session, as sign-off reads it, so that the port budgets
# refer to the register that sign-off takes at this corner
set corner      $::env(CORNER)
set database    [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$work/7_final.odb"}]
set parasitics  [file rootname $database].spef
set constraints constraints/${level}_capture.sdc
read_backend_stage $database [list $corner]
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "eco capture: no $parasitics, placement parasitics"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

puts "eco capture: $corner setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

# ------------------------------------------------------------------------------
# Hold endpoints under the aim
# ------------------------------------------------------------------------------
# Each line holds the endpoint, its hold slack in ps and the net that drives
# it, separated by tabs, since names can hold backslashes. The top's eco_route.tcl reads them and puts one chain of hold cells in
# front of the endpoints of each net.
set capture_aim 8.0
set out [open $work/reports/8_eco_capture_$corner.txt w]
set count 0
foreach end_name [failing_endpoints min $capture_aim 2000] {
  set pin [get_pins $end_name]
  set net [get_full_name [get_nets -of_objects $pin]]
  puts $out [format "%s\t%.1f\t%s" $end_name [get_property $pin slack_min] $net]
  incr count
}
close $out
puts "eco capture: $count hold endpoints under $capture_aim ps at $corner"
