# ==============================================================================
# tile_clock.tcl : balanced clock trunk to the tile clock pins
# ==============================================================================

# The trunk runs in the bus channel. From the clock port it goes to a split
# point midway between the two groups' pin centres, along each side to its
# group centre, to the middle of each pair of tiles, and from there to the
# two tile pins. Branches of one level have the same length, so the eight
# pins are reached together. The sourcing stage has taken the tile clock
# pins off the clock net before the register tree was built.
set block      [ord::get_db_block]
set trunk_cell BUFx12_ASAP7_75t_L
set pair_cell  BUFx8_ASAP7_75t_L
set repeater_spacing 100.0

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# ------------------------------------------------------------------------------
# Tile pins
# ------------------------------------------------------------------------------
# Sorted west to east: the first four form the west group
set pins {}
foreach inst [instances_of remosaic_tile] {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
}
set pins [lsort -real -index 0 $pins]
if {[llength $pins] != 8} {
  error "tile clock: expected 8 tile clock pins, found [llength $pins]"
}

# The trunk runs a third of the way up the channel above the tile pins
set pin_y   [lindex $pins 0 1]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set trunk_y [expr {$pin_y + ($die_top - $pin_y) / 3.0}]

proc mean_x {items} {
  set sum 0.0
  foreach item $items {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  return [expr {$sum / [llength $items]}]
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [ord::dbu_to_microns [$port_box xMin]]

set groups [dict create west [lrange $pins 0 3] east [lrange $pins 4 7]]
set split_x [expr {([mean_x [dict get $groups west]] + [mean_x [dict get $groups east]]) / 2.0}]

# The register tree hangs on the port net by these pins
set register_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

set root_net  [trunk_buffer tile_clock_root  $trunk_cell $port_x  $trunk_y $port_net]
set split_net [trunk_buffer tile_clock_split $trunk_cell $split_x $trunk_y $root_net]

dict for {side members} $groups {
  set group_x   [mean_x $members]
  set repeaters [expr {int(ceil(abs($group_x - $split_x) / $repeater_spacing)) - 1}]
  set step      [expr {($group_x - $split_x) / ($repeaters + 1)}]
  set net $split_net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set net [trunk_buffer tile_clock_${side}_$index $trunk_cell [expr {$split_x + $index * $step}] $trunk_y $net]
  }
  set group_net [trunk_buffer tile_clock_${side}_group $trunk_cell $group_x $trunk_y $net]

  foreach pair {0 1} {
    set tiles  [lrange $members [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_net [trunk_buffer tile_clock_${side}_pair$pair $pair_cell [mean_x $tiles] $trunk_y $group_net]
    foreach tile $tiles {
      [lindex $tile 2] connect $pair_net
    }
  }
}
detailed_placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# A tile's registers are clocked its own insertion delay after its clock pin,
# so the pins must lead the top's registers by that much. The side that is
# early gets one delay buffer at a time at its root, at the slow corner.
set delay_cell   BUFx4_ASAP7_75t_L
set tile_views   [lindex $hardened_blocks 2]
set source       [open $tile_views/remosaic_tile_slow.insertion]
set insertion    [string trim [read $source]]
close $source

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name registers means
  set register_mean [expr {[dict get $means SS] * 1e12}]
  set pin_sum 0.0
  foreach tile $pins {
    set vertex [lindex [[sta::find_pin "[[[lindex $tile 2] getInst] getName]/clk"] vertices] 0]
    set pin_sum [expr {$pin_sum + [dict get [::clock_arrival::at_vertex $vertex rise 1] clk SS] * 1e12}]
  }
  set lead [expr {$register_mean - $pin_sum / 8 - $insertion}]
  puts [format "tile clock: registers %.1f ps, tile registers %.1f ps" $register_mean [expr {$pin_sum / 8 + $insertion}]]
  if {abs($lead) < 12.0} {
    break
  }

  # In front of the register tree or of the trunk, whichever is early
  if {$lead < 0} {
    set loads $register_roots
  } else {
    set loads tile_clock_root/A
  }
  set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
  insert_buffer -buffer_cell $delay_cell -net $net -load_pins [get_pins $loads] \
    -buffer_name tile_clock_delay_$round
}
detailed_placement
