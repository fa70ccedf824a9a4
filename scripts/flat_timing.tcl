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
foreach sdc $sdc_files {
  read_sdc $sdc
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
