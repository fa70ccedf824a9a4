# ==============================================================================
# eco_hold.tcl : hold buffers on the routed top
# ==============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl
file mkdir $work/reports

read_backend_stage $work/7_final.odb $report_corners
foreach corner [sta::scenes] {
  read_spef -corner $corner $work/7_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

puts "eco hold: before, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"
report_checks -path_delay min -digits 1

# ------------------------------------------------------------------------------
# Late clock gates of port registers
# ------------------------------------------------------------------------------
# A clock gate far from the leaf that clocks it gets repeaters on that wire
# after the tree is balanced, and its registers arrive late (run 13: the
# register file's capture gate, 49.7 ps behind the mean at FF against the
# limit of 47.15 ps). Each gate whose port registers lie more than the
# target behind the mean is moved up its clock path, to the first net that
# reaches it early enough, and the buffers left without a load are taken out.
set gate_target 25.0
proc clock_arrival_ps {pin_name} {
  set vertex [lindex [[sta::find_pin [string map {\\ {}} $pin_name]] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
}
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

lassign [::clock_arrival::measure clk] name pins means
set late_gates {}
dict for {pin times} [port_registers $pins] {
  set offset 0.0
  dict for {corner time} [dict get $pins $pin] {
    set offset [expr {max($offset, ($time - [dict get $means $corner]) * 1e12)}]
  }
  if {$offset <= $gate_target} continue
  set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
  if {$gate eq {}} continue
  set worst [expr {[dict exists $late_gates $gate] ? max([dict get $late_gates $gate], $offset) : $offset}]
  dict set late_gates $gate $worst
}

set clock_nets {}
dict for {gate offset} $late_gates {
  set need [expr {$offset - $gate_target}]
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  set arrival [clock_arrival_ps [$gate getName]/CLK]
  set net $old_net
  set chosen {}
  for {set level 0} {$level < 4} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL"} break
    set source [clock_arrival_ps [[$upstream getInst] getName]/[[$upstream getMTerm] getName]]
    set saved Inf
    dict for {corner time} $arrival {
      set saved [expr {min($saved, ($time - [dict get $source $corner]) * 1e12)}]
    }
    set chosen $net
    if {$saved >= $need + 5.0} break
  }
  if {$chosen eq {}} continue
  $clock_pin disconnect
  $clock_pin connect $chosen
  dict set clock_nets $chosen 1
  puts [format "eco hold: %s %.1f ps late, clocked from %s" [$gate getName] $offset [$chosen getName]]

  # Buffers left without a load
  set net $old_net
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# scan_en is released from case analysis here, because no sign-off mode
# switches it while flat timing times it into the SE pins (run 11: -13.3 ps
# at FF) and the tester does switch it between shift and capture.
unset_case_analysis [get_ports scan_en]
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [$inst getPlacementStatus]
}

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set eco_hold_margin 10
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
set_dont_use $hold_cells

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend added $inst
  }
}
puts "eco hold: [llength $added] cells added"

# ------------------------------------------------------------------------------
# Fill around the new cells
# ------------------------------------------------------------------------------
# Taking all of the fill out and placing it again ran for over 35 minutes
# (run 11). Only the fill in a window around each new cell comes out, the
# legaliser places the new cells in those gaps with every other cell locked,
# and the gaps left over are filled again.
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {int(3.0 * $dbu)}]
set rows   [expr {int(0.27 * $dbu * 1.5)}]
set fill_masters {}
foreach name $fill_cells {
  dict set fill_masters $name 1
}
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    dict lappend fill_by_row [[$inst getBBox] yMin] $inst
  }
}
set removed {}
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  dict for {y fills} $fill_by_row {
    if {abs($y - [$box yMin]) > $rows} continue
    foreach fill $fills {
      if {[dict exists $removed $fill]} continue
      set fill_box [$fill getBBox]
      if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1} {
        dict set removed $fill 1
      }
    }
  }
}
foreach fill [dict keys $removed] {
  odb::dbInst_destroy $fill
}
puts "eco hold: [dict size $removed] fill cells taken out"

dict for {inst status} $before {
  if {[dict exists $removed $inst]} continue
  if {$status ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $before {
  if {[dict exists $removed $inst]} continue
  $inst setPlacementStatus $status
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set touched $clock_nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched $net 1
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco hold: [dict size $touched] nets rerouted"

detailed_route \
  -output_drc $work/reports/8_eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "eco hold: $violations routing violations remain, see $work/reports/8_eco_route_drc.rpt"
}
if {[check_antennas -report_file $work/reports/8_eco_antennas.rpt]} {
  error "eco hold: antenna violations, see $work/reports/8_eco_antennas.rpt"
}
connect_supplies

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Every site of every row must hold a cell, filler or decap
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr covered [$box yMin] [$box getDX]
}
set empty 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set used [expr {[dict exists $covered [$box yMin]] ? [dict get $covered [$box yMin]] : 0}]
  incr empty [expr {max(0, [$box dx] - $used)}]
}
if {$empty > 0} {
  error "eco hold: [expr {double($empty) / [$block getDbUnitsPerMicron]}] um of rows hold no cell"
}
check_placement -verbose
check_supplies
if {![design_is_routed]} {
  error "eco hold: some nets are not routed"
}

# ------------------------------------------------------------------------------
# Sign-off database
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_stage $work/8_eco.odb
write_def $work/8_eco.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $work/8_eco.v

extract_routed_parasitics $work/8_eco.spef
foreach corner $report_corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

record_stage 8_eco [list \
  drc                    $violations \
  "hold buffers"         [llength $added] \
  "clock insertion"      [clock_insertion clk] \
  "port register offset" [port_register_offset clk] \
  "block clock offset"   [block_clock_offset clk]]

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [electrical_violations]} {
  error "eco hold: setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps,\
    [electrical_violations] slew and capacitance violations after the edit"
}
