# ==============================================================================
# handoff_sdc.tcl : stand-alone hand-off SDC of one mode and corner
# ==============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/backend_settings.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT)
file delete -force $out

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set final    [dict get {tile 7_final top 8_eco} $::env(LEVEL)]
set database $build/$level/$final

# The top reads the tile's views from the same build folder
set corner_macro_libs [dict map {key libs} $corner_macro_libs {
  lmap lib $libs {regsub {^build/} $lib $build/}
}]

# One corner a session, because at_mean_arrival picks the register nearest
# the mean over every loaded corner
read_corner_libraries [list $corner]
read_db $database.odb
set ::clock_tree_built 1
read_spef $database.spef
set sdc constraints/${level}_$mode.sdc
read_constraints $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------
set source [open $sdc]
set text [read $source]
close $source

set references {}
foreach {line name} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+[^\]]+\]\s*$} $text] {
  if {[dict exists $references $name]} {
    error "$sdc sets $name by at_mean_arrival more than once"
  }
  set words [set ::$name]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    error "$sdc: $name holds '$words', with no reference pin"
  }
  set clock [lindex $words 1]
  set pin   [lindex $words 3]

  # The database's own name keeps the escapes (u_x\/y), which get_full_name
  # drops, and a flat netlist needs them
  set terminal [sta::sta_to_db_pin $pin]
  set pin_name [[$terminal getInst] getName]/[[$terminal getMTerm] getName]
  if {[get_pins -quiet $pin_name] ne $pin} {
    error "$sdc: reference pin $pin_name of $name is missing"
  }

  # Midway between the early and late arrival, as the mean is taken
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set arrival [expr {($early + $late) / 2}]
  set mean [mean_clock_arrival $clock]
  dict set references $name [dict create \
    line    [string trim $line] \
    words   "-clock $clock -reference_pin \[get_pins {$pin_name}\]" \
    comment [format "# At %s, %s budgets count from %s, where %s arrives at %.1f ps against a mean of %.1f ps" \
              $corner $name $pin_name $clock $arrival $mean]]
  puts [format "handoff_sdc: %s %s %s %s reference %s arrival %.1f ps mean %.1f ps" \
    $level $mode $corner $clock $pin_name $arrival $mean]
}
if {![dict size $references]} {
  error "$sdc has no at_mean_arrival reference to write out"
}

# ------------------------------------------------------------------------------
# Stand-alone text
# ------------------------------------------------------------------------------
set commit [exec git describe --always --dirty]
set conditions [dict get {SS "0.63 V, 100 C" TT "0.70 V, 25 C" FF "0.77 V, 0 C"} $corner]
set rule "# [string repeat = 78]"
set lines [split [string trimright $text \n] \n]
if {![regexp {^# =+$} [lindex $lines 0]] || ![regexp {^# \S+ : (.*)$} [lindex $lines 1] -> description] ||
    ![regexp {^# =+$} [lindex $lines 2]]} {
  error "$sdc does not begin with its ruled banner"
}
set written [list \
  $rule \
  "# [file tail $out] : $description, stand-alone" \
  $rule \
  "# Written by scripts/handoff_sdc.tcl from $sdc." \
  [format "# %-10s %s" database "$database.odb, $final.spef"] \
  [format "# %-10s %s" level $::env(LEVEL)] \
  [format "# %-10s %s" mode $mode] \
  [format "# %-10s %s" corner "$corner ($conditions)"] \
  [format "# %-10s %s" commit $commit] \
  "#" \
  "# Each port budget counts from the clock pin of the reference register named" \
  "# above it. A timer without -reference_pin can give the budget with -clock" \
  "# alone and add the clock's mean arrival stated there. Arrivals are midway" \
  "# between early and late, with the level's extracted parasitics." \
  $rule]

foreach line [lrange $lines 3 end] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  }
  set matched 0
  dict for {name reference} $references {
    if {[string trim $line] eq [dict get $reference line]} {
      lappend written [dict get $reference comment]
      set matched 1
    }
  }
  if {$matched} {
    continue
  }
  while {[regexp -indices {\{\*\}\$(\w+)} $line whole variable]} {
    set name [string range $line {*}$variable]
    if {![dict exists $references $name]} {
      error "$sdc: \{*\}\$$name is no reference that could be resolved"
    }
    set line [string replace $line {*}$whole [dict get $references $name words]]
  }
  lappend written $line
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set number 0
foreach line $written {
  incr number
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $line]} {
    error "[file tail $out] line $number still refers to sign-off's helper: $line"
  }
  if {[string match "#*" [string trim $line]]} {
    continue
  }
  if {[regexp {(^|[;\[\{])\s*source\M} $line]} {
    error "[file tail $out] line $number still sources a file: $line"
  }
  foreach name [dict keys $references] {
    if {[regexp "\\\$\{?$name\\M" $line]} {
      error "[file tail $out] line $number still reads \$$name: $line"
    }
  }
}

# Written whole or not at all
file mkdir [file dirname $out]
set sink [open $out.partial w]
puts $sink [join $written \n]
close $sink
file rename -force $out.partial $out
puts "handoff_sdc: wrote $out"
