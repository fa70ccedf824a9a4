# ==============================================================================
# backend.tcl : corners, stage loading and run records
# ==============================================================================

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The same Liberty set that sign-off reads. The FF corner has a second
# SIMPLE RVT file with the same library name, so the file list is written
# out rather than globbed.
set liberty_parts {
  AO     211120.lib.gz
  INVBUF 220122.lib.gz
  OA     211120.lib.gz
  SEQ    220123.lib
  SIMPLE 211120.lib.gz
}

# The FF files lack a few arcs of the SS ones (HAxp5 to SN, the xp5 XORs),
# which STA-1111 reports once per cell and corner
suppress_message STA 1111

proc read_corner_libraries {corners} {
  global platform vt_flavors liberty_parts corner_macro_libs
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_flavors {
      foreach {part date} $liberty_parts {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_$date
      }
    }
    foreach lib [dict get $corner_macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# ------------------------------------------------------------------------------
# Stage loading
# ------------------------------------------------------------------------------
# Every stage after the tree reads the constraints with the tree built, so
# that the port budgets count from the registers' mean clock arrival. Global
# route picks the reference register on placement parasitics: picked on
# none, it sat 49.7 ps after the mean there (run 22), where the clock tree
# stage had picked one 2.3 ps before it, and port paths missed setup by up
# to 83 ps that they did not miss on the tree's reference. Stages that read
# SPEF keep the pick on no parasitics, since the estimate and SPEF in one
# session stop the timer (EST-0104 in run 22's ECO); the ECO measures its
# reference against sign-off's (eco_common.tcl).
proc read_backend_stage {odb corners {tree_built 1} {pick_on_placement 0}} {
  global constraints platform signal_layers clock_layers
  read_corner_libraries $corners
  read_db $odb
  set ::clock_tree_built [expr {$tree_built && !$pick_on_placement}]
  read_constraints $constraints
  source $platform/setRC.tcl
  clock_wire_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $::backend_dont_use
  if {$tree_built && $pick_on_placement} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $constraints
  }
}

# Extra hold margin at macro inputs for repair, as a hold uncertainty on
# each macro's clock pin. It is taken off again before a stage reports.
proc macro_hold_margins {state} {
  if {![info exists ::macro_hold_margins]} return
  foreach {master pin margin} $::macro_hold_margins {
    foreach inst [instances_of $master] {
      set_clock_uncertainty -hold [expr {$state eq "on" ? $margin : 0}] [get_pins [$inst getName]/$pin]
    }
  }
}

# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 at 19 ohm/um
proc clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# The kit has one set of extraction rules, read back at every corner.
# Extraction drops the router's patches, so the database must be written
# before this.
proc extract_routed_parasitics {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc worst_slack_at {corner side} {
  return [picoseconds [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc negative_slack_at {corner side} {
  return [picoseconds [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# Standard cell area without fill, decap and taps, as sign-off counts it
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Logic, taps and macros over the core, without fill and decap
proc placed_utilization {} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap] || [$master isBlock]} {
      lappend fixed $inst
    }
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [expr {100.0 * ([cell_area [logic_cells]] + [cell_area $fixed]) / $core_area}]
}

proc slvt_share {cells} {
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max(1, [llength $cells])}]
}

# Mean clock arrival at the registers, in ps, at each loaded corner
proc clock_insertion {clock} {
  set arrivals {}
  foreach corner [sta::scenes] {
    dict set arrivals $corner [format %.1f [mean_clock_arrival $clock $corner]]
  }
  return $arrivals
}

# Largest distance, in ps, of a port register's clock arrival from the
# mean arrival of all registers, over the loaded corners. Port registers
# end a checked path from an input other than a clock, or start a path to
# an output, as sign-off counts them. Bounds set by set_max_delay do not
# count.
proc port_register_offset {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set registers [port_registers $pins]
  set worst 0.0
  foreach pin [dict keys $registers] {
    dict for {corner time} [dict get $pins $pin] {
      set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
    }
  }
  return [format "%.1f ps over %d registers" $worst [dict size $registers]]
}

# Register clock pins, among those measured, that end a checked path from an
# input or start a path to an output
proc port_registers {pins} {
  set registers {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -endpoint_path_count 1 -group_path_count 100000] {
    if {[$end is_path_delay] || ![$end is_check]} continue
    set pin [[$end target_clk_path] pin]
    if {[dict exists $pins $pin]} {
      dict set registers $pin 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -endpoint_path_count 1 -group_path_count 100000] {
    if {[$end is_path_delay]} continue
    foreach pin [[$end path] pins] {
      if {[dict exists $pins $pin]} {
        dict set registers $pin 1
        break
      }
    }
  }
  return $registers
}

# Register clock nets reached from the clock port through buffers alone,
# each with its driver's location: {net x y ...}
proc register_leaf_nets {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend found $net $x $y
    }
  }
  return $found
}

# Largest distance, in ps, between a hardened block's register clock and
# the mean arrival of the level's own registers: the arrival at the block's
# clock pin plus the insertion delay that its views record
proc block_clock_offset {clock} {
  global hardened_blocks
  if {![llength $hardened_blocks]} {
    return "-"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set worst 0.0
  foreach {master pin views} $hardened_blocks {
    foreach inst [instances_of $master] {
      set vertex [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0]
      set arrivals [dict get [::clock_arrival::at_vertex $vertex rise 1] $name]
      dict for {corner time} $arrivals {
        set role [dict get {SS slow TT typical FF fast} $corner]
        set source [open $views/${master}_$role.insertion]
        set insertion [string trim [read $source]]
        close $source
        set offset [expr {$time * 1e12 + $insertion - [dict get $means $corner] * 1e12}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
      }
    }
  }
  return [format "%.1f ps" $worst]
}

# Pins over the Liberty's slew or capacitance limit, at any loaded corner
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# ------------------------------------------------------------------------------
# Run record
# ------------------------------------------------------------------------------
# One short text file a stage under reports/, with the figures that the
# run table needs. Figures that a stage has not got yet are written as "-".
proc record_stage {stage {figures {}}} {
  global work
  set cells [logic_cells]
  set lines {}
  lappend lines [format "%-22s %s" stage $stage]
  lappend lines [format "%-22s %s ps" "setup wns SS" [worst_slack_at SS max]]
  lappend lines [format "%-22s %s ps" "setup tns SS" [negative_slack_at SS max]]
  foreach corner [sta::scenes] {
    lappend lines [format "%-22s %s ps" "hold wns $corner" [worst_slack_at $corner min]]
  }
  foreach corner [sta::scenes] {
    lappend lines [format "%-22s %s ps" "hold tns $corner" [negative_slack_at $corner min]]
  }
  foreach key {overflow drc} {
    lappend lines [format "%-22s %s" $key [expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}]]
  }
  lappend lines [format "%-22s %d" "logic cells" [llength $cells]]
  lappend lines [format "%-22s %.1f um2" "cell area" [cell_area $cells]]
  lappend lines [format "%-22s %.1f %%" utilization [placed_utilization]]
  lappend lines [format "%-22s %.1f %%" "slvt cells" [slvt_share $cells]]
  lappend lines [format "%-22s %d" "slew and cap pins" [electrical_violations]]
  dict for {key value} $figures {
    if {$key ni {overflow drc}} {
      lappend lines [format "%-22s %s" $key $value]
    }
  }

  file mkdir $work/reports
  set out [open $work/reports/$stage.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# write_timing_model gives a view's inputs no max_transition, so the level
# above checked no slew at a tile pin: run 15's top drove tile pins at up to
# 1,503 ps, and flat timing missed setup by 147.7 ps behind one of them.
# Every input of the written view gets the cells' own limit (320 ps in the
# ASAP7 Liberty at every corner), which the level above then repairs to and
# sign-off checks. Returns the number of input pins and buses given it.
set view_input_slew_limit 320.0

# The view's SDC: the level's constraints without the port drivers, because
# write_timing_model adds the clock port's driver to every arc, and with the
# input slew budget. write_timing_model writes scalar setup and hold checks
# at the slew that each input has in the session, so without a transition
# every input was characterised at 0 ps. Run 16's flat timing read 96 ps
# more delay inside tile 7 behind cfg_data[4] (181 ps at the pin, a hold
# buffer first) than the view held, and missed setup by 10.8 ps where
# sign-off, on the view, read +74.1 ps. The setup checks are therefore
# written at the budget (the view_input_slew_limit that the view's inputs
# then carry as max_transition, so the level above must keep to it), and
# the hold checks at 0 ps, the fast end. Clock inputs keep their ideal edge,
# as the insertion that the level above balances to is read the same way.
proc write_view_constraints {source_sdc target_sdc limit_ps} {
  set source [open $source_sdc]
  set text [read $source]
  close $source
  set target [open $target_sdc w]
  set drivers 0
  foreach line [split $text \n] {
    if {[string match set_driving_cell* $line]} {
      incr drivers
      continue
    }
    puts $target $line
  }
  if {$drivers == 0} {
    close $target
    error "write_view_constraints: $source_sdc has no set_driving_cell to take out"
  }
  puts $target ""
  puts $target "# Input slew budget of the view (flow/backend.tcl, write_view_constraints)"
  puts $target "set_input_transition -max $limit_ps \[all_inputs -no_clocks\]"
  puts $target "set_input_transition -min 0 \[all_inputs -no_clocks\]"
  close $target
}

proc add_input_slew_limit {path limit_ps} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "add_input_slew_limit: no time_unit of 1ps or 1ns in $path"
  }
  set value [expr {$unit eq "ps" ? $limit_ps : $limit_ps / 1000.0}]
  set count 0
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*max_transition\s*:} $line]} {
      error "add_input_slew_limit: $path already has a max_transition"
    }
    lappend lines $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
      lappend lines "${indent}max_transition : [format %.4f $value];"
      incr count
    }
  }
  if {$count == 0} {
    error "add_input_slew_limit: no input pin in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "add_input_slew_limit: $count inputs of $path limited to $limit_ps ps"
  return $count
}

# Hold cells on paths within the limit of their setup margin take the least
# delay that keeps their hold margin. Repair inserts one kind of hold cell,
# the one with the most delay, where a port input or scan hop often needs
# far less.
proc downsize_hold_cells {setup_limit hold_margin candidates} {
  set changed 0
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![string match HB* $master]} continue
    set output [get_pins $name/Y]
    if {[get_property $output slack_max] >= $setup_limit} continue
    set kept $master
    foreach candidate $candidates {
      if {$candidate eq $master} break
      replace_cell $name $candidate
      if {[get_property $output slack_min] >= $hold_margin} {
        set kept $candidate
        break
      }
    }
    if {$kept ne $master} {
      incr changed
    } else {
      replace_cell $name $master
    }
  }
  puts "downsize_hold_cells: $changed hold cells made smaller"
  return $changed
}
