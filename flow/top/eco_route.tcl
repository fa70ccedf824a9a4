# ==============================================================================
# eco_route.tcl : edits of the routed top that need wires, and their route
# ==============================================================================
# The first of the top's two ECO steps. It reads the final database and
# makes the edits that change footprints or connections: clock gates of late
# port registers moved up their clock path, hold buffers where the threshold
# swaps of the second step (flow/top/eco_hold.tcl) cannot reach, and larger
# drivers where a driver already at SLVT leaves its loads over the slew
# limit. After the edits the whole top is routed again from its guides.
# The routed database is written as 8_eco_route.odb with its parasitics;
# the second step swaps thresholds on it, which changes no wire.

source flow/common.tcl
source flow/backend.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl
source flow/top/eco_common.tcl
file mkdir $work/reports

read_backend_stage $work/7_final.odb $report_corners
foreach corner [sta::scenes] {
  read_spef -corner $corner $work/7_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

puts "eco route: before, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"
set differences [port_reference_differences clk]

set before {}
foreach inst [$block getInsts] {
  dict set before $inst [$inst getPlacementStatus]
}

# ------------------------------------------------------------------------------
# Late clock gates of port registers
# ------------------------------------------------------------------------------
# A clock gate far from the leaf that clocks it gets repeaters on that wire
# after the tree is balanced, and its registers arrive late (run 13: the
# register file's capture gate, 49.7 ps behind the mean at FF at global
# route against the limit of 47.15 ps). When a port register lies more than
# the trigger behind the mean, each gate whose port registers lie more than
# the target behind it is moved up its clock path, to the first net that
# reaches it early enough, and the buffers left without a load are taken
# out. The moved clock nets are routed again.
set gate_trigger 46.0
set gate_target  25.0

lassign [::clock_arrival::measure clk] name pins means
set late_gates {}
set latest 0.0
dict for {pin times} [port_registers $pins] {
  dict for {corner time} [dict get $pins $pin] {
    set latest [expr {max($latest, ($time - [dict get $means $corner]) * 1e12)}]
  }
}
puts [format "eco route: latest port register %.1f ps behind the mean" $latest]
if {$latest <= $gate_trigger} {
  set port_pins {}
} else {
  set port_pins [port_registers $pins]
}
set routing 0
dict for {pin times} $port_pins {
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
if {[dict size $late_gates]} {
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set routing 1
}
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
  puts [format "eco route: %s %.1f ps late, clocked from %s" [$gate getName] $offset [$chosen getName]]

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
# The threshold swaps of the second step raised hold by 3 to 10 ps an
# endpoint in run 14. Hold buffers go in here only where an endpoint's hold,
# as sign-off would read it (port paths against sign-off's reference
# register, eco_common.tcl), lies more than 10 ps under zero. They aim at
# 8 ps plus the difference at FF, where hold binds.
set added {}
set deep_misses [endpoint_targets min -10.0 $differences 100]
puts "eco route: [dict size $deep_misses] hold endpoints more than 10 ps under zero as sign-off counts port paths"
if {[dict size $deep_misses]} {
  if {!$routing} {
    dict for {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set routing 1
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin [expr {8.0 + max(0.0, [dict get $differences FF])}] -setup_margin 0
  set_dont_use $hold_cells
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      lappend added $inst
    }
  }
}
puts "eco route: [llength $added] cells added"

# ------------------------------------------------------------------------------
# Slew upsizing
# ------------------------------------------------------------------------------
# A driver already at SLVT whose loads stay over the slew limit (run 14:
# u_gearbox/_5227_, an AO221x1 at SLVT with ten loads, 4 to 13 ps over
# 320 ps) gets the next drive strength. The larger cell needs a wider place,
# so it is placed again like a new cell, and its nets are routed again.
# A driver below SLVT is left to the threshold swaps of the second step,
# which keep its footprint.
set resized {}
for {set round 0} {$round < 3} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} break
  puts "eco route: upsizing round $round, [llength $pins] pins over the slew limit"
  set progress 0
  foreach pin_name $pins {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq {}} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[dict exists $resized $inst] && [dict get $resized $inst] == $round} continue
      set master [[$inst getMaster] getName]
      if {![string match *_SL $master]} continue
      set stronger [stronger_master $master]
      if {$stronger eq {}} continue
      if {!$routing} {
        dict for {layer adjustment} $layer_adjustments {
          set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -start_incremental
        set routing 1
      }
      replace_cell [string map {\\ {}} [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
      dict set resized $inst $round
      set progress 1
      puts "eco route: [$inst getName] $master to $stronger for slew at $pin_name"
    }
  }
  if {!$progress} break
}
foreach inst [dict keys $resized] {
  lappend added $inst
}
puts "eco route: [dict size $resized] cells upsized, [electrical_violations] slew and capacitance pins"

set violations 0
if {$routing} {

  # Fill around the new cells
  # Taking all of the fill out and placing it again ran for over 35 minutes
  # (run 11). For each new cell the nearest run of abutting fill cells that is
  # at least twice the cell's width comes out, within four rows, the legaliser
  # places the new cells in those gaps with every other cell locked, and the
  # gaps left over are filled again.
  set fill_masters {}
  foreach name $fill_cells {
    dict set fill_masters $name 1
  }
  set fill_by_row {}
  foreach inst [$block getInsts] {
    if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set runs_by_row {}
  dict for {y fills} $fill_by_row {
    set runs {}
    set run {}
    set run_end -1
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x0 x1 inst
      if {$x0 != $run_end && [llength $run]} {
        lappend runs $run
        set run {}
      }
      lappend run $fill
      set run_end $x1
    }
    if {[llength $run]} {
      lappend runs $run
    }
    dict set runs_by_row $y $runs
  }

  set row_height [expr {int(0.27 * [$block getDbUnitsPerMicron])}]
  set removed {}
  set used_runs {}
  foreach inst $added {
    set box [$inst getBBox]
    set need [expr {2 * [$box getDX]}]
    set best {}
    set best_distance Inf
    dict for {y runs} $runs_by_row {
      if {abs($y - [$box yMin]) > 4 * $row_height} continue
      foreach run $runs {
        if {[dict exists $used_runs $run]} continue
        set x0 [lindex $run 0 0]
        set x1 [lindex $run end 1]
        if {$x1 - $x0 < $need} continue
        set distance [expr {abs(($x0 + $x1) / 2 - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $run
        }
      }
    }
    if {$best eq {}} {
      error "eco route: no fill gap near [$inst getName]"
    }
    dict set used_runs $best 1
    foreach fill $best {
      dict set removed [lindex $fill 2] 1
    }
  }
  foreach fill [dict keys $removed] {
    odb::dbInst_destroy $fill
  }
  puts "eco route: [dict size $removed] fill cells taken out for [llength $added] new cells"

  dict for {inst status} $before {
    if {[dict exists $removed $inst] || [dict exists $resized $inst]} continue
    if {$status ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $before {
    if {[dict exists $removed $inst] || [dict exists $resized $inst]} continue
    $inst setPlacementStatus $status
  }
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose
  global_route -end_incremental

  # Route
  # A detailed route that keeps the existing wires stopped with DRT-1231 (a
  # pin without an access point) on a scan enable pin of the line buffers,
  # on a net that the ECO had not touched, about ten minutes in (run 14);
  # with that net's wires destroyed and the route run again in the same
  # session, the route started from 989 violations and had not converged
  # after 45 minutes. Pin access is then computed around the other nets'
  # wires. Here every signal and clock wire is destroyed and the top is
  # routed again from the guides, which the incremental global route has
  # brought up to date for the edited nets: the same problem as the full
  # route of the routed stage (run 14: 57 minutes, no violation left). The
  # wires differ from the final stage's, so the second step reads their
  # new parasitics before any swap.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco route: wires of $destroyed nets destroyed, [llength $added] cells added or resized"
  detailed_route \
    -output_drc $work/reports/8_eco_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    error "eco route: $violations routing violations remain, see $work/reports/8_eco_route_drc.rpt"
  }
  if {[check_antennas -report_file $work/reports/8_eco_antennas.rpt]} {
    error "eco route: antenna violations, see $work/reports/8_eco_antennas.rpt"
  }
  connect_supplies
}


if {![design_is_routed]} {
  error "eco route: some nets are not routed"
}
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_stage $work/8_eco_route.odb
if {$routing} {
  extract_routed_parasitics $work/8_eco_route.spef
} else {
  file copy -force $work/7_final.spef $work/8_eco_route.spef
}
puts "eco route: after, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps,\
  [electrical_violations] slew and capacitance pins"
record_stage 8_eco_route [list \
  drc                    $violations \
  "hold buffers"         [llength $added] \
  "clock insertion"      [clock_insertion clk] \
  "port register offset" [port_register_offset clk] \
  "block clock offset"   [block_clock_offset clk]]
