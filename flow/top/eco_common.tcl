# ==============================================================================
# eco_common.tcl : procedures of the top's two ECO steps
# ==============================================================================
# Sourced by flow/top/eco_route.tcl (edits that need wires, and the route)
# and flow/top/eco_hold.tcl (threshold swaps on the routed database).

# ------------------------------------------------------------------------------
# Clock structure
# ------------------------------------------------------------------------------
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

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The port budgets count from a reference register (at_mean_arrival in the
# constraints). With the three corners loaded, as here, that is the register
# whose worst offset from the mean over the corners is least; sign-off loads
# one corner at a time and takes the register nearest that corner's mean.
# A port path's slack here then differs from sign-off's by the difference of
# the two registers' arrivals (probe on run 14's database after the setup
# swaps: this session's register lay 21.7, 15.9 and 11.7 ps after sign-off's
# at SS, TT and FF, and sign-off read hold 11.1 ps lower at FF on
# s_axis_tvalid into u_input, -2.8 against +8.3 ps). This returns that
# difference at each corner, in ps, positive where this session's register
# is the later one.
proc port_reference_differences {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set session {}
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set session $::clock_arrival::chosen($key)
  }
  if {$session eq {}} {
    error "eco: no reference register of $name in this session"
  }
  set session_times [dict get [::clock_arrival::at_vertex [lindex [$session vertices] 0] rise 1] $name]
  set differences {}
  dict for {corner mean} $means {
    set best {}
    set best_offset Inf
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      set offset [expr {abs([dict get $rising $name $corner] - $mean)}]
      if {$offset < $best_offset} {
        set best_offset $offset
        set best [list [sta::get_full_name $pin] [dict get $rising $name $corner]]
      }
    }
    if {$best eq {}} {
      error "eco: no register of $name at $corner"
    }
    set difference [expr {([dict get $session_times $corner] - [lindex $best 1]) * 1e12}]
    puts [format "eco: %s reference at %s: this session's %.1f ps, alone %s at %.1f ps, difference %.1f ps" \
      $name $corner [expr {[dict get $session_times $corner] * 1e12}] [lindex $best 0] \
      [expr {[lindex $best 1] * 1e12}] $difference]
    dict set differences $corner $difference
  }
  return $differences
}

# Endpoints under their target, as a dict of endpoint to target in ps. Every
# endpoint has the base target. With sign-off's reference register earlier
# by d (d > 0), an input's data arrives d earlier there: its hold reads d
# lower and its setup d higher. An output's required time moves the same
# way: its setup reads d lower and its hold d higher. So input paths at a
# corner get base + d for hold and base - d for setup, output paths the
# reverse, each with the corner's own d.
proc endpoint_targets {side base differences count} {
  set targets {}
  foreach end_name [failing_endpoints $side $base $count] {
    dict set targets $end_name $base
  }
  dict for {corner d} $differences {
    set sign [expr {$side eq "min" ? 1.0 : -1.0}]
    foreach {options target} [list \
      [list -from [all_inputs -no_clocks] -scenes $corner] [expr {$base + $sign * $d}] \
      [list -to [all_outputs] -scenes $corner]  [expr {$base - $sign * $d}]] {
      if {$target <= $base} continue
      foreach end_name [failing_endpoints $side $target $count $options] {
        if {![dict exists $targets $end_name] || [dict get $targets $end_name] < $target} {
          dict set targets $end_name $target
        }
      }
    }
  }
  return $targets
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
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

# ------------------------------------------------------------------------------
# Timing queries
# ------------------------------------------------------------------------------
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
proc failing_endpoints {side slack_max count {options {}}} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -slack_max $slack_max -format end {*}$options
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
# Pins over the slew limit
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

# ------------------------------------------------------------------------------
# Clock slew at the registers
# ------------------------------------------------------------------------------
# Register clock pins whose slew at TT exceeds limit (ps), as
# {pin_name slew} pairs, worst first. The same measure as the final stage's
# report: the larger of the rising and falling slew at each clock pin.
proc clock_slew_pins {limit} {
  array set scene_keys {-scenes TT}
  set typical [sta::parse_scenes_or_all scene_keys]
  set over {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 3])}]
      }
    }
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Whether an endpoint's hold lies under base as sign-off would read it: at
# any corner, or on its paths from inputs under base plus that corner's
# difference (endpoint_targets). Reads only the timer's endpoint report.
proc hold_short {end_name base differences} {
  if {[llength [failing_endpoints min $base 1 [list -to $end_name]]]} {
    return 1
  }
  dict for {corner d} $differences {
    if {$d <= 0} continue
    set options [list -from [all_inputs -no_clocks] -to $end_name -scenes $corner]
    if {[llength [failing_endpoints min [expr {$base + $d}] 1 $options]]} {
      return 1
    }
  }
  return 0
}
