# ==============================================================================
# pins.tcl : tile pin sides and groups
# ==============================================================================

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Every pin is on the north edge. The column bus feeds the window spine, so
# it takes the middle of the edge. Configuration, reset and scan inputs sit
# to the west of it and the pixel and scan outputs to the east.
proc place_level_pins {} {
  set die_width  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set west_end   [expr {0.15 * $die_width}]
  set east_start [expr {0.85 * $die_width}]

  set_io_pin_constraint -region top:0-$west_end \
    -pin_names [port_names {rst_n cfg_* tile_index* scan_en test_mode scan_in*}]
  set_io_pin_constraint -region top:$west_end-$east_start \
    -pin_names [port_names {col_*}]
  set_io_pin_constraint -region top:$east_start-$die_width \
    -pin_names [port_names {pix_* scan_out*}]
  place_pins -hor_layers M4 -ver_layers $::pin_layers -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude bottom:*
}
