# ==============================================================================
# eco.tcl : port buffers on the routed database, then its views
# ==============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/backend_settings.tcl

# The edit and the views share this file and are chosen by ECO_STAGE
set eco_stage $::env(ECO_STAGE)
file mkdir $work/reports

# Signal ports whose net reaches a cell that Liberty does not call a buffer
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
      if {$cell eq "" || ![$cell is_buffer]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc port_names {bterms} {
  return [lmap bterm $bterms {$bterm getName}]
}

# Fill and decap as master and location, to compare before and after
proc fill_layout {} {
  global fill_cells
  set layout {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
      dict set layout [concat $master [$inst getLocation]] 1
    }
  }
  return $layout
}

if {$eco_stage eq "edit"} {

  read_backend_stage $work/7_final.odb $report_corners
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set ports [unbuffered_ports]
  puts "port buffers: [llength $ports] ports meet logic unbuffered: [port_names $ports]"

  # A database whose ports are all buffered is written out unchanged
  set violations "-"
  set fill_figure unchanged
  if {[llength $ports]} {

    # --------------------------------------------------------------------------
    # Fill out, incremental global route
    # --------------------------------------------------------------------------
    # The rows are full, so fill and decap come out for the legaliser and go
    # back in the same gaps once the buffers stand
    set fill_before [fill_layout]
    remove_fillers

    dict for {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # --------------------------------------------------------------------------
    # Port buffers
    # --------------------------------------------------------------------------
    # An input's loads move behind the buffer. An output keeps its driver and
    # loads, and only the port moves to the buffer's output.
    set port_buffer BUFx2_ASAP7_75t_L
    set master [[ord::get_db] findMaster $port_buffer]
    set width  [$master getWidth]
    set height [$master getHeight]
    set core   [$block getCoreArea]

    set buffers {}
    foreach bterm $ports {
      set name     [string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
      set net      [$bterm getNet]
      set buffer   [odb::dbInst_create $block $master port_buffer_$name]
      set buffered [odb::dbNet_create $block port_net_$name]
      $buffered setSigType SIGNAL

      switch [$bterm getIoType] {
        INPUT {
          foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $buffered
          }
        }
        OUTPUT {
          $bterm disconnect
          $bterm connect $buffered
        }
        default {
          error "eco: [$bterm getName] is [$bterm getIoType], which takes no port buffer"
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered

      # Start at the port, inside the core, for the legaliser to snap
      set pin [$bterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
    }
    connect_supplies

    # --------------------------------------------------------------------------
    # Legalisation of the new cells alone
    # --------------------------------------------------------------------------
    set statuses {}
    foreach inst [$block getInsts] {
      if {$inst in $buffers} continue
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst status} $statuses {
      $inst setPlacementStatus $status
    }

    foreach buffer $buffers bterm $ports {
      set pin [$bterm getBBox]
      lassign [$buffer getLocation] x y
      set distance [expr {double(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / $dbu}]
      puts [format "port buffers: %-14s %s at (%.3f, %.3f), %.1f um from the pin" \
        [$bterm getName] [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance]
    }

    # --------------------------------------------------------------------------
    # Fill
    # --------------------------------------------------------------------------
    # Fill goes back ahead of the router, as in the flow, because decap added
    # after routing can break M1 spacing to the wires beside it
    filler_placement $fill_cells
    connect_supplies
    check_placement -verbose
    set fill_after [fill_layout]
    set fill_changed 0
    foreach {one other} [list $fill_before $fill_after $fill_after $fill_before] {
      foreach key [dict keys $one] {
        if {![dict exists $other $key]} {
          incr fill_changed
        }
      }
    }
    set fill_figure "[dict size $fill_before] before, [dict size $fill_after] after, $fill_changed changed"
    puts "port buffers: fill cells $fill_figure"

    # --------------------------------------------------------------------------
    # Routing
    # --------------------------------------------------------------------------
    # The changed nets get new guides and every other net keeps its own
    global_route -end_incremental

    # Every signal wire is destroyed and the block is routed again from the
    # guides. With the old wires kept, the router stopped with DRT-1231 (a pin
    # without access point) on a different untouched net in each of two runs,
    # ten minutes in each time. A full route from the guides kept setup and
    # hold within 2 ps.
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "port buffers: $destroyed signal wires destroyed, guides kept"

    detailed_route \
      -output_drc $work/reports/8_eco_route_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
    set violations [drt::detailed_route_num_drvs]

    if {[check_antennas -report_file $work/reports/8_eco_antennas.rpt]} {
      error "eco: antenna violations, see $work/reports/8_eco_antennas.rpt"
    }
    if {$violations} {
      error "eco: $violations routing violations remain, see $work/reports/8_eco_route_drc.rpt"
    }
    connect_supplies
  }

  # ----------------------------------------------------------------------------
  # Checks
  # ----------------------------------------------------------------------------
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
    error "eco: [expr {double($empty) / $dbu}] um of rows hold no cell"
  }

  check_placement -verbose
  check_supplies
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
  set left [unbuffered_ports]
  if {[llength $left]} {
    error "eco: ports still meet logic unbuffered: [port_names $left]"
  }

  # ----------------------------------------------------------------------------
  # Sign-off database
  # ----------------------------------------------------------------------------
  # Written before extraction, which drops the router's patches
  write_stage $work/8_eco.odb
  write_def $work/8_eco.def
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $work/8_eco.v

  # ----------------------------------------------------------------------------
  # Parasitics and timing
  # ----------------------------------------------------------------------------
  extract_routed_parasitics $work/8_eco.spef

  foreach corner $report_corners {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
  }
  foreach bterm $ports {
    report_checks -through [get_ports [$bterm getName]] -path_delay max -scenes SS -digits 1
    report_checks -through [get_ports [$bterm getName]] -path_delay min -scenes FF -digits 1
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

  # ----------------------------------------------------------------------------
  # Power and drop
  # ----------------------------------------------------------------------------
  report_power -scene TT
  foreach {net volts} {VDD 0.70 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner TT
    analyze_power_grid -net $net -corner TT -error_file $work/reports/8_eco_$net.rpt
  }

  # ----------------------------------------------------------------------------
  # Record
  # ----------------------------------------------------------------------------
  record_stage 8_eco [list \
    drc                    $violations \
    "port buffers"         [expr {[llength $ports] ? [port_names $ports] : "none needed"}] \
    "fill cells"           $fill_figure \
    "clock insertion"      [clock_insertion clk] \
    "port register offset" [port_register_offset clk] \
    "clock slew TT"        [format "%.1f ps" $clock_slew]]

  # The edit must leave timing met, or the stage is not stamped
  if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    error "eco: setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps after the edit"
  }

} elseif {$eco_stage eq "views"} {

  # The flow's views.tcl reads 7_final by name, so its calls are repeated
  # here on the ECO database. One corner a session, because with several
  # loaded every view gets the slow corner's clock-to-output.
  set corner $::env(CORNER)
  set role   [dict get {SS slow TT typical FF fast} $corner]
  set views  $work/views
  file mkdir $views

  read_corner_libraries [list $corner]
  read_db $work/8_eco.odb

  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------
  # Without the port drivers and with the input slew budget
  # (write_view_constraints in flow/backend.tcl)
  write_view_constraints $constraints $views/${level}_views_$corner.sdc $view_input_slew_limit

  set ::clock_tree_built 1
  read_spef $work/8_eco.spef
  read_constraints $views/${level}_views_$corner.sdc
  set_propagated_clock [all_clocks]

  # ----------------------------------------------------------------------------
  # Views
  # ----------------------------------------------------------------------------
  write_timing_model -library_name ${level}_$role $views/${level}_$role.lib
  add_input_slew_limit $views/${level}_$role.lib $view_input_slew_limit

  # The top reaches the tile's clock pin early by this much
  set insertion [open $views/${level}_$role.insertion w]
  puts $insertion [format "%.1f" [mean_clock_arrival clk]]
  close $insertion

  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
  }

} else {
  error "eco.tcl: ECO_STAGE is edit or views, not $eco_stage"
}
