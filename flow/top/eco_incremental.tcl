# ==============================================================================
# eco_incremental.tcl : route of the nets that an ECO changed
# ==============================================================================

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------
# Names, not handles: a repair can give a cell a new handle (run 16)
proc eco_instance_key {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# Instances by name, and each net's pins with the master and place of every
# connected cell, so that a resize or a move changes the nets on the cell
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [eco_instance_key $inst]
  }
  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[dict get $instances [$inst getName]]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return [dict create instances $instances connections $connections]
}

# Instances added, removed, resized or moved since the snapshot
proc eco_instance_changes {snapshot} {
  set before [dict get $snapshot instances]
  set changes {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      lappend changes "added $name ([[$inst getMaster] getName])"
      continue
    }
    lassign [dict get $before $name] master x y orient
    lassign [eco_instance_key $inst] new_master new_x new_y new_orient
    if {$master ne $new_master} {
      lappend changes "resized $name ($master to $new_master)"
    }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      lappend changes "moved $name"
    }
  }
  dict for {name key} $before {
    if {![dict exists $seen $name]} {
      lappend changes "removed $name ([lindex $key 0])"
    }
  }
  return $changes
}

# Nets whose pin connections differ from the snapshot, new nets included
proc eco_changed_nets {snapshot} {
  set after [dict get [eco_snapshot] connections]
  set before [dict get $snapshot connections]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Pin access failures
# ------------------------------------------------------------------------------
# The net of the pin that the router names in a pin-access error (DRT-1231,
# DRT-0073), or {} where the text names none
proc eco_access_failure_net {text} {
  set block [ord::get_db_block]
  foreach pattern {
    {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point}
    {DRT-0073\]\s+No access point for\s+(\S+?)\.?\s*$}
  } {
    if {![regexp -line $pattern $text -> pin_name]} continue
    set split [string last / $pin_name]
    if {$split < 0} {
      set bterm [$block findBTerm $pin_name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [list $pin_name [$bterm getNet]]
      }
      continue
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list $pin_name [$iterm getNet]]
    }
  }
  return {}
}

# ------------------------------------------------------------------------------
# Guides over the pins
# ------------------------------------------------------------------------------
# The grid lines that enclose low and high, one gcell wider on each side
proc eco_gcell_span {lines low high} {
  set first 0
  set last [expr {[llength $lines] - 1}]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $low} {
      set first $i
    }
    if {[lindex $lines $i] <= $high} {
      set last $i
    }
  }
  return [list [lindex $lines [expr {max($first - 1, 0)}]] [lindex $lines [expr {$last + 2}]]]
}

# Guides a net over the gcells of its pins' bounding box on every routing
# layer from M1 up to top_layer
proc eco_guide_over_pins {net top_layer} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set box [$net getTermBBox]
  lassign [eco_gcell_span [$grid getGridX] [$box xMin] [$box xMax]] x_low x_high
  lassign [eco_gcell_span [$grid getGridY] [$box yMin] [$box yMax]] y_low y_high
  if {$x_high eq ""} {
    set x_high [$die xMax]
  }
  if {$y_high eq ""} {
    set y_high [$die yMax]
  }
  set guide_box [odb::new_Rect $x_low $y_low $x_high $y_high]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    odb::dbGuide_create $net $layer $layer $guide_box 0
  }
}

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
# Copies the wire of a held net into special wiring of the same shapes and
# returns it, or NULL for a net without wires. The router reads only the
# special wiring of a special net.
proc eco_hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return NULL
  }
  # One iterator for every net, since deleting SWIG objects corrupted the heap
  global eco_wire_paths
  if {![info exists eco_wire_paths]} {
    set eco_wire_paths [list [odb::dbWirePathItr] [odb::dbWirePath] [odb::dbWirePathShape]]
  }
  lassign $eco_wire_paths paths path path_shape
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y COREWIRE
        continue
      }
      # The router takes a special box as a centre line and a width, and
      # stops on a box with both sides odd, so such a patch grows by 1 nm
      set x_max [$shape xMax]
      if {[$shape getDX] % 2 && [$shape getDY] % 2} {
        incr x_max
      }
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max [$shape yMax] COREWIRE
    }
  }
  return $special
}

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------
# Destroys the wires of every net whose connections changed since the
# snapshot, ends the incremental global route (started before the edits) and
# routes them with every other wire kept. A pin that the router cannot reach
# (DRT-1231, which stopped run 14's route on an untouched scan enable net)
# puts its net on the access list beside the report, and the stage stops;
# when it runs again, the listed nets lose their wires and are routed with
# the changed ones, up to the retry count. The retry takes a new session,
# because a second detailed_route in one session, with other nets to route,
# stopped on DRT-0218 (run 23). Returns the re-routed nets as {name reason}
# pairs, also written to report.
proc eco_route_changed {snapshot metal_only report drc_report {retries 4}} {
  set block [ord::get_db_block]

  set changes [eco_instance_changes $snapshot]
  puts "eco incremental: [llength $changes] instances added, removed, resized or moved"
  if {$metal_only && [llength $changes]} {
    foreach change [lrange $changes 0 49] {
      puts "eco incremental: $change"
    }
    error "eco incremental: metal-only ECO, but [llength $changes] instances were added, removed, resized or moved"
  }

  # Changed nets
  set rerouted {}
  set routed {}
  foreach name [eco_changed_nets $snapshot] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [list $name changed]
    dict set routed $name 1
  }
  puts "eco incremental: [llength $rerouted] nets changed, their wires destroyed"

  # Nets of pins without access in earlier runs
  set access_list [file rootname $report]_access.txt
  set access_nets {}
  if {[file exists $access_list]} {
    set source [open $access_list]
    set lines [split [string trim [read $source]] \n]
    close $source
    foreach line $lines {
      lassign [split $line \t] name pin_name
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco incremental: $name of $access_list is not a net"
      }
      lappend access_nets $name
      if {[dict exists $routed $name]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      # The incremental global route guides only nets whose connections it
      # saw change, so one pin of a listed net is connected again. Where its
      # pins stay in their gcells it still gets no guides from there, and is
      # guided over its pins below.
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
      lappend rerouted [list $name [expr {$pin_name eq "unrouted" ? "unrouted in an earlier attempt" : "pin access at $pin_name"}]]
      dict set routed $name 1
    }
  }
  puts "eco incremental: [llength $access_nets] nets added for pin access: $access_nets"
  global_route -end_incremental

  # Nets that the global router kept
  # The incremental global route re-routes a dirty net only where one of its
  # pins lands in another gcell or on another layer, and guides only those.
  # A bit moved to the tie cell beside it stays in its gcell, so its net had
  # no guides, and the detailed router left it without wires and without a
  # message (revision[1] on run 22's top). Such a net is guided over the
  # gcells of its pins.
  global signal_layers
  set kept {}
  foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} continue
    eco_guide_over_pins $net [lindex [split $signal_layers -] end]
    lappend kept $name
  }
  puts "eco incremental: [llength $kept] nets kept by the global router, guided over their pins: $kept"

  # Held nets
  # Every other signal net is held: marked special for the route, so that
  # the router routes only the changed nets. With all wires open to it, the
  # router's first pass swept the whole die and held 25 GB after 10% of it,
  # where the full route takes 30 GB. The router ignores the ordinary wire
  # of a special net, so each held wire is also copied into special wiring,
  # which the router keeps clear of. Without it, the revision change on run
  # 22's top ran revision[0] and revision[1] over the wires of 48 held nets
  # (two more shorts in LVS). The router still destroys the wires of special
  # nets when it writes the database, so each held wire is copied to the
  # net's global wire first and put back after. A held net's guides go,
  # since the last global route's need not reach its pins (DRT-0218 on 20
  # nets of run 20's database). The stored access points go too: with them
  # the router crashed while writing its own back (dbITerm::setAccessPoint).
  set held {}
  set holds {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $routed [$net getName]]} continue
    if {[$net getGlobalWire] ne "NULL"} {
      error "eco incremental: [$net getName] already has a global wire"
    }
    if {[llength [$net getSWires]]} {
      error "eco incremental: [$net getName] already has special wiring"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $net 1]
      $copy append $wire
    }
    dict set holds $net [eco_hold_wire $net]
    $net setSpecial
    $net clearGuides
    lappend held $net
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  puts "eco incremental: [llength $held] nets held, [dict size $routed] routed"

  # Route
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $drc_report \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  foreach net $held {
    set special [dict get $holds $net]
    if {$special ne "NULL"} {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }

  # Pin without access
  if {$failed} {
    set found [eco_access_failure_net "$log\n$message"]
    if {$found eq {}} {
      error "eco incremental: detailed route failed without a pin-access error: $message"
    }
    lassign $found pin_name net
    if {[dict exists $routed [$net getName]]} {
      error "eco incremental: no access point at $pin_name, whose net [$net getName] was routed afresh"
    }
    if {[llength $access_nets] >= $retries} {
      error "eco incremental: no access point at $pin_name after $retries nets were added for pin access"
    }
    set output [open $access_list a]
    puts $output "[$net getName]\t$pin_name"
    close $output
    error "eco incremental: no access point at $pin_name, [$net getName] added to $access_list,\
      run the stage again to route it with the changed nets"
  }

  set output [open $report w]
  foreach item $rerouted {
    puts $output [join $item \t]
  }
  close $output
  puts "eco incremental: [llength $rerouted] nets re-routed, listed in $report"
  return $rerouted
}

# ------------------------------------------------------------------------------
# Untouched endpoints
# ------------------------------------------------------------------------------
# The worst endpoints of one side as {pin slack} pairs, worst first
proc eco_worst_endpoints {side count} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format end
  set text [sta::redirect_string_end]
  set ends {}
  foreach line [split $text \n] {
    set fields [regsub -all {\([^)]*\)} $line {}]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields end]]} continue
    if {[sta::find_pin [lindex $fields 0]] in {NULL {}}} continue
    lappend ends [list [lindex $fields 0] [lindex $fields end]]
  }
  return [lsort -real -index 1 $ends]
}

# Endpoints that a re-routed net reaches: the fan-out of every pin on it,
# so a net's driver, whose load changed, counts with its whole fan-out
proc eco_touched_endpoints {net_names} {
  set touched {}
  foreach name $net_names {
    set net [get_nets -quiet $name]
    if {$net eq {}} continue
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} continue
    foreach pin [get_fanout -from $pins -endpoints_only -flat] {
      dict set touched [get_full_name $pin] 1
    }
  }
  return $touched
}

# Worst slack of the endpoints outside touched, before and after, and the
# largest change of any such endpoint among the worst of either reading
proc eco_untouched_slack {before after touched} {
  set worst_before {}
  set worst_after {}
  set slack_before {}
  foreach item $before {
    lassign $item pin slack
    if {[dict exists $touched $pin]} continue
    dict set slack_before $pin $slack
    if {$worst_before eq {}} {
      set worst_before $item
    }
  }
  set largest 0.0
  set compared 0
  foreach item $after {
    lassign $item pin slack
    if {[dict exists $touched $pin]} continue
    if {$worst_after eq {}} {
      set worst_after $item
    }
    if {[dict exists $slack_before $pin]} {
      set largest [expr {max($largest, abs($slack - [dict get $slack_before $pin]))}]
      incr compared
    }
  }
  return [list $worst_before $worst_after $compared $largest]
}

proc eco_peak_memory_gb {} {
  set source [open /proc/self/status]
  set text [read $source]
  close $source
  if {![regexp {VmHWM:\s+(\d+) kB} $text -> kilobytes]} {
    error "eco incremental: no VmHWM in /proc/self/status"
  }
  return [format %.1f [expr {$kilobytes / 1048576.0}]]
}

# ------------------------------------------------------------------------------
# Stand-alone ECO session
# ------------------------------------------------------------------------------
# Reads a routed database and its parasitics, takes the snapshot and the
# worst endpoints, and starts the incremental global route. The edits come
# between this and eco_session_end.
proc eco_session_begin {odb spef} {
  global report_corners layer_adjustments eco_session
  set eco_session [dict create start [clock seconds]]
  read_backend_stage $odb $report_corners
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
  puts "eco incremental: before, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"
  dict set eco_session snapshot [eco_snapshot]
  dict set eco_session max [eco_worst_endpoints max 500]
  dict set eco_session min [eco_worst_endpoints min 500]
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Routes the changed nets, checks the route, writes the database and its
# parasitics, and reports the untouched endpoints, the time and the memory
proc eco_session_end {metal_only odb name} {
  global work eco_session
  set rerouted [eco_route_changed [dict get $eco_session snapshot] $metal_only \
    $work/reports/${name}_rerouted.txt $work/reports/${name}_drc.rpt]
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    error "eco incremental: $violations routing violations remain, see $work/reports/${name}_drc.rpt"
  }
  if {[check_antennas -report_file $work/reports/${name}_antennas.rpt]} {
    error "eco incremental: antenna violations, see $work/reports/${name}_antennas.rpt"
  }
  connect_supplies
  if {![design_is_routed -verbose]} {
    set access_list $work/reports/${name}_rerouted_access.txt
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    if {[llength $unrouted] && [llength $unrouted] <= 8} {
      set output [open $access_list a]
      foreach net_name $unrouted {
        puts $output "$net_name\tunrouted"
      }
      close $output
    }
    error "eco incremental: nets not routed: $unrouted, added to $access_list for the next attempt"
  }
  check_placement -verbose
  check_supplies

  # Written before extraction, which drops the router's patches
  write_stage $odb
  extract_routed_parasitics [file rootname $odb].spef
  puts "eco incremental: after, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

  set touched [eco_touched_endpoints [lmap item $rerouted {lindex $item 0}]]
  set lines {}
  foreach side {max min} {
    lassign [eco_untouched_slack [dict get $eco_session $side] [eco_worst_endpoints $side 500] $touched] \
      worst_before worst_after compared largest
    lappend lines [format "untouched %s: worst before %s, after %s, %d endpoints compared, largest change %.2f ps" \
      $side $worst_before $worst_after $compared $largest]
  }
  lappend lines "re-routed nets: [llength $rerouted], endpoints in their fan-out: [dict size $touched]"
  lappend lines "routing violations: $violations"
  lappend lines "time: [expr {[clock seconds] - [dict get $eco_session start]}] s"
  lappend lines "peak memory: [eco_peak_memory_gb] GB"
  set output [open $work/reports/${name}_summary.txt w]
  foreach line $lines {
    puts "eco incremental: $line"
    puts $output $line
  }
  close $output
}
