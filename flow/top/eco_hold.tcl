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
# register file's capture gate, 49.7 ps behind the mean at FF at global
# route against the limit of 47.15 ps). When a port register lies more than
# the trigger behind the mean, each gate whose port registers lie more than
# the target behind it is moved up its clock path, to the first net that
# reaches it early enough, and the buffers left without a load are taken
# out. The moved clock nets are routed again.
set gate_trigger 46.0
set gate_target  25.0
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
set latest 0.0
dict for {pin times} [port_registers $pins] {
  dict for {corner time} [dict get $pins $pin] {
    set latest [expr {max($latest, ($time - [dict get $means $corner]) * 1e12)}]
  }
}
puts [format "eco hold: latest port register %.1f ps behind the mean" $latest]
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
# Threshold swaps
# ------------------------------------------------------------------------------
# Hold misses of a few ps are mended first by giving cells on the data path
# a slower threshold (SLVT to LVT to RVT). The swapped cell keeps its
# footprint and pins, so no wire changes. The swap goes through the timer's
# replace_cell, because swapMaster behind its back crashed the next query. A swap stands only where it
# raises the endpoint's hold slack and leaves every path through the cell
# with the setup margin.
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [$inst getPlacementStatus]
}
# Sign-off read hold 6.9 ps lower than this session at FF on run 14's
# database after the setup swaps (-2.8 ps on s_axis_tvalid into u_input's
# stage registers, against +4.1 ps here), so the swaps aim at 10 ps
set swap_hold_target 10.0
set swap_setup_margin 5.0
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set slower [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $slower] ne "NULL"} {
        return $slower
      }
      return {}
    }
  }
  return {}
}
proc worst_pin_slack {inst side} {
  set worst Inf
  foreach pin [get_pins -of_objects [sta::find_instance [string map {\\ {}} [$inst getName]]]] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The registers that the port budgets count from keep their cells, because
# the timer loses an input delay's reference pin once its cell is replaced
set tried {}
foreach key [array names ::clock_arrival::chosen] {
  set label [join [lrange [split $key ,] 1 end] ,]
  set reference [sta::find_pin $label]
  dict set tried [sta::sta_to_db_inst [get_cells -of_objects $reference]] 1
  puts "eco hold: $label is a reference pin"
}
# The data path's cells into an endpoint, found backwards from the endpoint
# pin by following at each cell the input with the worst slack of the side
# (max or min) to its driver, up to and including the launching register.
# Clock cells, ports and blocks end the walk. This reads only pin slacks:
# walking the pins of a max path end found by find_timing_paths crashed the
# timer in run 14 (a vertex index out of range).
proc path_cells {end_name side} {
  set pin [sta::find_pin $end_name]
  set cells {}
  for {set step 0} {$step < 80} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    if {[llength [get_property $driver clocks]]} break
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_property $cell liberty_cell] name]
    if {![string match *_ASAP7_75t_* $master]} break
    lappend cells [sta::sta_to_db_inst $cell]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master]} break
    set worst {}
    set worst_slack Inf
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set slack [get_property $input slack_$side]
      if {[string is double -strict $slack] && $slack < $worst_slack} {
        set worst_slack $slack
        set worst $input
      }
    }
    if {$worst eq {}} break
    set pin $worst
  }
  return $cells
}
# Endpoint pins under a slack on one side, worst first, from the timer's
# endpoint report (reading path ends' objects crashed the timer in run 14)
proc failing_endpoints {side slack_max count} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -slack_max $slack_max -format end
  set report [sta::redirect_string_end]
  set names {}
  foreach line [split $report \n] {
    if {[llength $line] < 4 || [lindex $line 0] eq "Endpoint"} continue
    if {![string is double -strict [lindex $line end-1]] && ![string is double -strict [lindex $line end]]} continue
    set name [lindex $line 0]
    if {[sta::find_pin $name] eq "NULL" || [sta::find_pin $name] eq {}} continue
    lappend names $name
  }
  return $names
}
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} {
        return $faster
      }
      return {}
    }
  }
  return {}
}
proc slvt_share {} {
  set cells [logic_cells]
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / [llength $cells]}]
}

# ------------------------------------------------------------------------------
# Setup and slew swaps
# ------------------------------------------------------------------------------
# Run 14's final database missed setup by 28 ps at SS on gearbox paths from
# u_schedule's column selects into u_launch's bus registers, through chains
# of RVT wire buffers of 70 to 115 ps a stage, and 18 gearbox inputs were 4
# to 13 ps over the 320 ps slew limit. A faster threshold (RVT to LVT to
# SLVT) on those cells keeps footprint and pins, so no wire changes. A swap
# stands only where it raises the endpoint's setup slack and leaves the hold
# slack of every pin of the cell at 5 ps or where it was, while the SLVT
# share stays under 25% (the limit is 28%). The design's worst slacks are
# read only after all swaps (sta::worst_slack_cmd between replace_cell
# calls crashed the timer in run 14), and a fall below the start fails the
# stage.
set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
set swap_setup_target 5.0
set swap_hold_keep 5.0
set slvt_cap 25.0
set fast_tried $tried
set fast_swaps 0
proc try_faster {inst} {
  upvar fast_tried fast_tried fast_swaps fast_swaps
  global hold_floor swap_hold_keep
  if {[dict exists $fast_tried $inst]} {
    return 0
  }
  dict set fast_tried $inst 1
  set master [[$inst getMaster] getName]
  set faster [faster_master $master]
  if {$faster eq {}} {
    return 0
  }
  set inst_name [string map {\\ {}} [$inst getName]]
  set hold_pins_before [worst_pin_slack $inst min]
  replace_cell $inst_name [lindex [get_lib_cells */$faster] 0]
  set hold_pins_after [worst_pin_slack $inst min]
  if {$hold_pins_after >= min($swap_hold_keep, $hold_pins_before)} {
    incr fast_swaps
    return 1
  }
  replace_cell $inst_name [lindex [get_lib_cells */$master] 0]
  return 0
}

for {set round 0} {$round < 20} {incr round} {
  if {[slvt_share] >= $slvt_cap} break
  set ends [failing_endpoints max $swap_setup_target 300]
  if {![llength $ends]} break
  puts "eco hold: setup round $round, [llength $ends] endpoints under [format %.1f $swap_setup_target] ps"
  set work_list {}
  foreach end_name $ends {
    lappend work_list $end_name [path_cells $end_name max]
  }
  puts "eco hold: [expr {[llength $work_list] / 2}] paths read"
  set progress 0
  foreach {end_name cells} $work_list {
    foreach inst $cells {
      set setup_before [get_property [sta::find_pin $end_name] slack_max]
      if {$setup_before >= $swap_setup_target} break
      set master [[$inst getMaster] getName]
      if {![try_faster $inst]} continue
      set setup_after [get_property [sta::find_pin $end_name] slack_max]
      if {$setup_after > $setup_before} {
        set progress 1
        puts [format "eco hold: %s %s to %s for setup, %.1f to %.1f ps" [$inst getName] $master [[$inst getMaster] getName] $setup_before $setup_after]
      } else {
        replace_cell [string map {\\ {}} [$inst getName]] [lindex [get_lib_cells */$master] 0]
        incr fast_swaps -1
      }
    }
  }
  if {!$progress} break
}

# Drivers of the pins over the slew limit
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
for {set round 0} {$round < 4} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} break
  set progress 0
  puts "eco hold: slew round $round, [llength $pins] pins over the limit"
  foreach pin_name $pins {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq {}} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      # A driver made faster for setup may take one more step for slew
      if {[dict exists $fast_tried $inst] && ![dict exists $tried $inst]} {
        dict unset fast_tried $inst
      }
      if {![try_faster $inst]} continue
      if {[worst_pin_slack $inst max] >= $swap_setup_target} {
        set progress 1
        puts "eco hold: [$inst getName] $master to [[$inst getMaster] getName] for slew at $pin_name"
      } else {
        replace_cell [string map {\\ {}} [$inst getName]] [lindex [get_lib_cells */$master] 0]
        incr fast_swaps -1
      }
    }
  }
  if {!$progress} break
}
puts [format "eco hold: %d setup and slew swaps, setup %s ps, hold %s ps, %d slew and capacitance pins, SLVT %.1f%%" \
  $fast_swaps [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]] \
  [electrical_violations] [slvt_share]]
# The cells made faster are not made slower again by the hold swaps
set tried $fast_tried

# The design's worst setup slack after the hold swaps must stay at or above
# where it was before them (or zero), or the stage fails
set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
set swaps 0
for {set round 0} {$round < 20} {incr round} {
  set ends [failing_endpoints min $swap_hold_target 200]
  if {![llength $ends]} break

  # Paths go stale once a cell is swapped, so the endpoints and their
  # candidate cells are read out first
  set work_list {}
  foreach end_name $ends {
    lappend work_list $end_name [path_cells $end_name min]
  }

  set progress 0
  foreach {end_name cells} $work_list {
    foreach inst $cells {
      if {[dict exists $tried $inst]} continue
      dict set tried $inst 1
      set master [[$inst getMaster] getName]
      set slower [slower_master $master]
      if {$slower eq {}} continue
      set hold_before [get_property [sta::find_pin $end_name] slack_min]
      if {$hold_before >= $swap_hold_target} break
      set inst_name [string map {\\ {}} [$inst getName]]
      replace_cell $inst_name [lindex [get_lib_cells */$slower] 0]
      set hold_after [get_property [sta::find_pin $end_name] slack_min]
      set setup_after [worst_pin_slack $inst max]
      if {$hold_after > $hold_before && $setup_after >= $swap_setup_margin} {
        incr swaps
        set progress 1
        puts [format "eco hold: %s %s to %s, hold %.1f to %.1f ps" [$inst getName] $master $slower $hold_before $hold_after]
      } else {
        replace_cell $inst_name [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  if {!$progress} break
}
puts "eco hold: $swaps threshold swaps, hold [picoseconds [sta::worst_slack_cmd min]] ps, setup [picoseconds [sta::worst_slack_cmd max]] ps"

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# Only what the swaps left gets hold buffers, which need fill taken out and
# their nets routed
set added {}
if {[sta::worst_slack_cmd min] < 3e-12} {
  if {!$routing} {
    dict for {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set routing 1
  }
  set eco_hold_margin 8
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
  set_dont_use $hold_cells
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      lappend added $inst
    }
  }
}
puts "eco hold: [llength $added] cells added"

# ------------------------------------------------------------------------------
# Slew upsizing
# ------------------------------------------------------------------------------
# A driver already at SLVT whose loads stay over the slew limit (run 14:
# u_gearbox/_5227_, an AO221x1 at SLVT with ten loads, 4 to 13 ps over
# 320 ps) gets the next drive strength. The larger cell needs a wider place,
# so it is placed again like a new cell, and its nets are routed again.
proc stronger_master {name} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_.*)$} $name -> stem size tail]} {
    return {}
  }
  for {set next [expr {$size + 1}]} {$next <= 4 * $size} {incr next} {
    set candidate $stem$next$tail
    if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return {}
}
set resized {}
for {set round 0} {$round < 3} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} break
  puts "eco hold: upsizing round $round, [llength $pins] pins over the slew limit"
  set progress 0
  foreach pin_name $pins {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq {}} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[dict exists $resized $inst] && [dict get $resized $inst] == $round} continue
      set master [[$inst getMaster] getName]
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
      puts "eco hold: [$inst getName] $master to $stronger for slew at $pin_name"
    }
  }
  if {!$progress} break
}
foreach inst [dict keys $resized] {
  lappend added $inst
}
puts "eco hold: [dict size $resized] cells upsized, [electrical_violations] slew and capacitance pins"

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
      error "eco hold: no fill gap near [$inst getName]"
    }
    dict set used_runs $best 1
    foreach fill $best {
      dict set removed [lindex $fill 2] 1
    }
  }
  foreach fill [dict keys $removed] {
    odb::dbInst_destroy $fill
  }
  puts "eco hold: [dict size $removed] fill cells taken out for [llength $added] new cells"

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

  # Routing of the touched nets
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

  # The router can stop on a pin without an access point on a net that the
  # ECO did not touch (DRT-1231, run 14: a scan enable pin in the line
  # buffers). The wires of that pin's net are then destroyed too and the
  # route runs again, up to three times. The pin is read from the router's
  # own output, copied into a string as it prints (the stage's log did not
  # hold the line yet when the script read it in run 14).
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $work/reports/8_eco_route_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "eco hold: DRT-1231 without a pin name in the router's output"
    }
    set pin_name [lindex $pins end]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco hold: DRT-1231 on $pin_name, which the database does not hold"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco hold: DRT-1231 on $pin_name, net [$net getName] destroyed and routed again"
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    error "eco hold: $violations routing violations remain, see $work/reports/8_eco_route_drc.rpt"
  }
  if {[check_antennas -report_file $work/reports/8_eco_antennas.rpt]} {
    error "eco hold: antenna violations, see $work/reports/8_eco_antennas.rpt"
  }
  connect_supplies
}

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
