# ==============================================================================
# flat_timing.tcl : timing across the hierarchy, top and eight tiles flat
# ==============================================================================
# Usage: MODE=func CORNER=SS TOP_NET=top.v TILE_NET=tile.v TOP_SPEF=top.spef \
#          TILE_SPEF=tile.spef [SDC="file ..."] sta -exit scripts/flat_timing.tcl
# Netlists are written from each level's final database, SPEF from sign-off's
# own extraction of that level at the same corner. Exits 1 on negative slack
# or on a register that no clock reaches.

foreach name {MODE CORNER TOP_NET TILE_NET TOP_SPEF TILE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "flat_timing: $name is not set"
    exit 2
  }
  if {[string match *_NET $name] || [string match *_SPEF $name]} {
    if {![file exists $::env($name)]} {
      puts stderr "flat_timing: $::env($name) does not exist"
      exit 2
    }
  }
}
set mode   $env(MODE)
set corner $env(CORNER)

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
# The FF corner has a second SIMPLE RVT file with the same library name, so
# the files are named as the back end names them
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set parts {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {L R SL} {
  foreach {part date} $parts {
    read_liberty $lib_dir/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_$date
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# ------------------------------------------------------------------------------
# Flat design and parasitics
# ------------------------------------------------------------------------------
read_verilog $env(TILE_NET)
read_verilog $env(TOP_NET)
link_design remosaic_top

read_spef $env(TOP_SPEF)
set tiles [get_cells -hierarchical -filter "ref_name == remosaic_tile"]
if {[llength $tiles] != 8} {
  puts stderr "flat_timing: expected 8 tile instances, found [llength $tiles]"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $env(TILE_SPEF)
}

set ::clock_tree_built 1
if {[info exists env(SDC)]} {
  set sdc_files $env(SDC)
} else {
  set sdc_files constraints/remosaic_top_$mode.sdc
  if {$mode eq "shift"} {
    lappend sdc_files constraints/flat_shift.sdc
  }
}

# Port budgets count from the mean clock arrival at the registers
# (at_mean_arrival of /opt/signoff/sdc.tcl). Sign-off reads the top with the
# tiles as macros, so its mean is that of the top's registers, and the
# block's clock insertion in the hand-off notes is that mean. A flat session
# would count the tiles' 43,344 registers too, whose mean arrives 73 to 85 ps
# after the top's, and move every port budget by that much. Flat timing
# therefore reads a session copy of each SDC in which at_mean_arrival is
# replaced by flat_mean_arrival: the same choice, the register nearest the
# mean at the session's corner, over the top's registers only. The mode's
# SDC must have at least one such call.
proc flat_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set kept {}
  dict for {pin corners} $pins {
    if {![string match u_tile* [sta::get_full_name $pin]]} {
      dict set kept $pin $corners
    }
  }
  if {[dict size $kept] == 0} {
    error "flat_mean_arrival: no top register is clocked by $name"
  }
  set sums {}
  dict for {pin corners} $kept {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner values} $sums {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  set ranked {}
  dict for {pin corners} $kept {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {[llength $ranked] == 0} {
    error "flat_mean_arrival: every top register of $name is clocked inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "flat_timing: %s port budgets refer to %s, %.1f ps from the top's mean" \
    $name $label [expr {$off * 1e12}]]
  return [list -clock $name -reference_pin $pin]
}

set flat_out [expr {[info exists env(FLAT_OUT)] ? $env(FLAT_OUT) : "build/flat"}]
set session_dir [file join $flat_out sdc_${mode}_$corner]
file mkdir $session_dir
foreach sdc $sdc_files {
  set source [open $sdc]
  set text [read $source]
  close $source
  set calls [regsub -all {\[at_mean_arrival } $text {[flat_mean_arrival } text]
  if {$sdc eq [lindex $sdc_files 0] && $calls == 0} {
    puts stderr "flat_timing: $sdc has no at_mean_arrival call to refer to the top's registers"
    exit 1
  }
  set copy [file join $session_dir [file tail $sdc]]
  set sink [open $copy w]
  puts -nonewline $sink $text
  close $sink
  read_sdc $copy
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clocked registers
# ------------------------------------------------------------------------------
# A register counts as clocked only when both clock edges reach its clock pin.
# An ICG whose ENA or SE is held at 1 still passes the falling edge, and its
# registers then keep a clock but have no rising arrival. all_registers also
# returns the line buffers' clock pins, which count with the top's.
set registers {top 0 tile 0}
set clocked   {top 0 tile 0}
set unclocked {}
set arrivals  {top {} tile {}}
foreach pin [all_registers -clock_pins] {
  set name  [get_full_name $pin]
  set level [expr {[string match u_tile*/* $name] ? "tile" : "top"}]
  dict incr registers $level
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set rise   [get_property $pin arrival_max_rise]
  set fall   [get_property $pin arrival_max_fall]
  if {[llength $clocks] == 0 ||
      ![string is double -strict $rise] || abs($rise) > 1e6 ||
      ![string is double -strict $fall] || abs($fall) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict incr clocked $level
  if {"clk" in $clocks} {
    dict lappend arrivals $level $rise
  }
}
foreach level {top tile} {
  puts [format "flat_timing: %s registers %d, clocked %d" \
    $level [dict get $registers $level] [dict get $clocked $level]]
}
if {[llength $unclocked] > 0} {
  puts stderr [format "flat_timing: %d registers have no clock arrival, among them %s" \
    [llength $unclocked] [join [lrange [lsort $unclocked] 0 4] " "]]
}

# ------------------------------------------------------------------------------
# Clock arrival at the top's and the tiles' registers
# ------------------------------------------------------------------------------
foreach level {top tile} {
  set values [dict get $arrivals $level]
  if {[llength $values] == 0} {
    puts stderr "flat_timing: no $level register is clocked by clk"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $level $mean
  puts [format "flat_timing: %s clk arrival over %d registers, min %.1f mean %.1f max %.1f ps" \
    $level [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
puts [format "flat_timing: tile registers against the top's, mean offset %.1f ps" \
  [expr {[dict get $means tile] - [dict get $means top]}]]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "flat_timing: mode %s corner %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
set failures {}
if {[llength $unclocked] > 0} {
  lappend failures "unclocked registers"
}
if {$setup < 0} {
  lappend failures setup
}
if {$hold < 0} {
  lappend failures hold
}
if {[llength $failures] > 0} {
  puts stderr "flat_timing: FAIL on [join $failures {, }]"
  exit 1
}
