# ==============================================================================
# pins.tcl : top pin sides and groups
# ==============================================================================

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The centre section lies between the tile groups and the bus channel above
# the tile row, both taken from the placed tiles
proc tile_row_bounds {} {
  set block [ord::get_db_block]
  set middle [expr {[[$block getDieArea] dx] / 2}]
  set centre_west 0
  set centre_east [[$block getDieArea] dx]
  set row_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "remosaic_tile"} continue
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set centre_west [expr {max($centre_west, [$box xMax])}]
    } else {
      set centre_east [expr {min($centre_east, [$box xMin])}]
    }
    set row_top [expr {max($row_top, [$box yMax])}]
  }
  return [list [ord::dbu_to_microns $centre_west] [ord::dbu_to_microns $centre_east] [ord::dbu_to_microns $row_top]]
}

# The input stream, clock and reset enter at the north edge over the centre
# and the output stream leaves at the south edge under it. The clock enters
# at the middle of the north edge, above the split point of the tile trunk
# and the register tree's root: in run 11 it entered 135 um east of the
# middle and eleven repeaters carried it to the root (170 ps at FF). Register, scan,
# test and BIST pins are on the west edge, level with the bus channel that
# carries their wires to the centre.
proc place_level_pins {} {
  lassign [tile_row_bounds] centre_west centre_east row_top
  set die [[ord::get_db_block] getDieArea]
  set die_width  [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]

  set middle [expr {$die_width / 2}]
  set_io_pin_constraint -region top:[expr {$middle - 1}]-[expr {$middle + 1}] \
    -pin_names [port_names {clk}]
  set_io_pin_constraint -region top:$centre_west-$centre_east \
    -pin_names [port_names {rst_n s_axis_*}]
  set_io_pin_constraint -region bottom:$centre_west-$centre_east \
    -pin_names [port_names {m_axis_*}]
  set_io_pin_constraint -region left:$row_top-$die_height \
    -pin_names [port_names {reg_* scan_* test_mode bist_*}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
    -exclude right:* -exclude top:0-$centre_west -exclude top:$centre_east-$die_width \
    -exclude bottom:0-$centre_west -exclude bottom:$centre_east-$die_width
}
